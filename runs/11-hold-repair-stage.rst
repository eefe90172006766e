11: hold repair moved to the extracted layout; revision B routed
================================================================

Rebuilding the top of revision A after a change to the slice's placement
gave a flow setup slack of -30.8 ps at SS, TNS -3,275 ps, with 5,523 hold
buffers from the route stage. The worst paths ran from the slices'
``lkp_rsp_*`` outputs to the top's pins through eight hold buffers, although
the same path had 122 ps of hold slack at FF once extracted:

.. code-block:: text

   timing 4_cts SS: setup 11.0 ps
   timing 5_1_global SS: setup -39.9 ps, hold -9.7 ps; FF hold -37.9 ps, tns -20245.4 ps
   Inserted 6026 hold buffers.
   timing 6_final SS: setup -30.8 ps, tns -3274.7 ps

The global routes of the top's long clock wires read the registers' latest
clock arrival at 638 ps, against 564 ps after the tree and 548 ps extracted
(SS). Hold repair on those routes padded every path that ends on a late
register or starts in a slice. The top's route stage now repairs setup only,
and a new stage after routing extracts the layout and repairs hold where any
corner is below 4 ps, with the lookup inputs' hold guard (10 ps) applied there
alone. The slice's hold was met with margin, and the slice passed through that
stage unchanged.

Revision B of both levels was routed for the first time. Its slice failed
sign-off's electrical group on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lkp_req_valid

Setup repair in placement had removed that port's buffer. Every stage that
repairs timing now puts missing port buffers back.

.. list-table:: Sign-off slack group, commit 9a5fb0d
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - top A
     - +5.3 ps
     - +9.1 ps
   * - top B
     - +21.1 ps
     - +8.0 ps

Flat timing on the same layouts passes in both modes: revision A +8.6 ps
setup at SS and +8.7 ps hold at FF, revision B +10.1 ps and +5.1 ps.
