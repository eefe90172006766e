06: top grid pitch and hold margin
==================================

Two changes were tried on a copy of the top of run 05, each judged by
sign-off's ``ir`` and ``slack`` checks alone.

.. list-table::
   :header-rows: 1

   * - Change
     - IR drop, VSS
     - Hold at FF
     - Setup at SS (flow)
   * - run 05
     - 2.24%
     - -0.5 ps
     - +18.3 ps
   * - M5 straps in the spine at 2.7 um instead of 5.4 um
     - 1.36%
     - -6.7 ps (10 endpoints)
     - +25.7 ps
   * - and the routing stage's hold margin from 5 to 15 ps
     - 
     - -8.1 ps (8 endpoints)
     - +31.8 ps

The denser straps bring the drop well inside the top's 2.2%, and were kept.
The larger margin did not help: the failing endpoints are all the slices'
``lkp_rsp_ready`` inputs, and the flow's own timing at global route already
saw them as met, so repair never worked on them. The flow's final timing on
its own extraction shows -0.2 ps there against sign-off's -8.1 ps. The fix
needs a hold repair on the routed database with extracted parasitics, as an
ECO stage. The margin went back to 5 ps.
