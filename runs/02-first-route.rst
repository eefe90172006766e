02: first clock tree, route and GDS
===================================

The slice went from placement to GDS in about a minute and a half, with the
tree's mean register arrival at 240.5 ps at SS and the largest clock-pin slew
at 50.7 ps. Sign-off's slack, electrical, placement and routing checks passed
on it after one fix. The first attempt failed ``electrical`` on 52 slew
violations of up to 304 ps on the ``scan_en`` tree, because the constraints
hold ``scan_en`` constant in both modes and repair never saw that net. Routing
now lifts that case for its design repair.

The top reached GDS with no router violations but missed setup by 45.5 ps.
The paths had three causes, none of them in the layout:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst
     - Cause
     - Fix
   * - ``rst_n``, ``hresetn`` to the synchronizers
     - -124 ps
     - the one-period bound was counted from an input delay at the mean
       register arrival, which adds the top's 500 ps tree
     - a zero input delay on the ideal clock under the same bound (b5b4225)
   * - ``tcam_rsp_valid``, ``tcam_req_ready`` to clock-gate enables
     - -35 ps
     - a gate's clock arrives about 150 ps before its registers
     - plain enables on the TCAM port registers (04eeb80)
   * - ``scan_in`` into slices 2 and 3 in functional mode
     - -57 ps at global route
     - 320 ps across the die
     - slice chain inputs and outputs gated with ``scan_en`` (04eeb80)

The top's run also stopped at the flow's own constraint check on 39 AHB-Lite
inputs that the slave never reads, which the timer lists as unconstrained
endpoints once the tree is built. The check now sets aside inputs that drive
nothing, by name. Hold repair at the top's global route put in about 3,000
buffers. The fakeram macro has no GDS on this machine, so sign-off's DRC and
LVS take it as a black box by its LEF pins.
