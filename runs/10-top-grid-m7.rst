10: top grid with M7 straps, and the fabric reset change
========================================================

Run 08 left two open items at the top: DRC markers in the grid's stacked vias
from M6 to M9, and hold at FF on the slices' ``lkp_rsp_ready`` inputs. This
run rebuilt the top of revision A (commit 27970b2) on the slice of run 09,
with the AHB slave now taking ``hresetn`` as a synchronous reset.

The stacked vias had M7 landings as wide as the 1.6 um M9 strap, against
M7's widest of 0.64 um, and the wide V6 via rule put its cuts 34 nm apart,
against 45 nm. The grid now has 0.544 um M7 straps centred under the M9
straps, joined M6 to M7 with the V6 cuts spread to a pitch of 0.34 by
0.08 um, then M7 to M8 and M8 to M9. The lookup inputs got a hold guard of
15 ps in the flow, because sign-off read them 9 ps worse than the flow.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row prc_top:drc:rule/M7.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row prc_top:drc:rule/V6.S.1-2-3: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*/FF: nothing fails under the pending row prc_top:slack:hold/*/FF: remove the row
   figures: setup_slack_ns=0.008885 hold_slack_ns=0.004973

Both DRC classes and the hold miss are gone. The worst drop fell from 2.06%
to 0.27% (VSS) and 0.25% (VDD), because the current now reaches M6 through
M7 straps and full via arrays instead of one stack at each crossing. The DRC
group ran 59 minutes on four cores. M7.W.5 (two markers) and M8.S.6 and
M8.S.8 appear as in run 08 and are within the classes of a stock block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - setup at SS
     - +31.5 ps
     - +8.9 ps
   * - hold at FF
     - -6.7 ps
     - +5.0 ps
   * - worst static drop
     - 2.06%
     - 0.27%
   * - DRC classes beyond a stock block
     - M7.W.2 (635), V6.S.1-2-3 (18,196)
     - none

Setup fell because the hold guard put delay on ports whose setup slack is
about 25 ps, and because ``tcam_req_ready`` into the request skid buffer got
hold buffers too. Run 11 moved the guard. The slack and DRC groups ran on
different builds of the same flow (the layout was rebuilt between them to
test the repair stage of run 11), with the same grid.
