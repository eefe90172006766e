Integration notes
=================

These notes are for the team that places ``prc_top`` in the chip. The block is
delivered in two outline revisions from one RTL. Revision A ships on the first
stepping and revision B on the second, where the ingress parser south of the
block grows by a tunnel-header stage and the block's south edge moves north by
about 4% of its height. Only the outline and the south-edge pin y positions
change between them.

Views
-----

``make handoff`` builds, for the revision that ``REVISION`` names (A by
default), the views of both levels and gathers them under
``build/handoff/rev<revision>/<level>/``.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - layout
     - ``prc_slice.gds``
     - ``prc_top.gds``
   * - abstract
     - ``prc_slice.lef``
     - ``prc_top.lef``
   * - timing, SS, TT and FF
     - ``prc_slice_ss.lib``, ``prc_slice_tt.lib``, ``prc_slice_ff.lib``
     - ``prc_top_ss.lib``, ``prc_top_tt.lib``, ``prc_top_ff.lib``
   * - netlist
     - ``prc_slice.v``
     - ``prc_top.v``
   * - parasitics
     - ``prc_slice.spef``
     - ``prc_top.spef``
   * - constraints, functional and shift
     - ``prc_slice_func.sdc``, ``prc_slice_shift.sdc``
     - ``prc_top_func.sdc``, ``prc_top_shift.sdc``
   * - pin order (pin, edge, layer, centre in um)
     - ``prc_slice_pins.txt``
     - ``prc_top_pins.txt``

The timing views are written one corner to a session from the routed and
extracted layout, with the functional constraints without the driving cell, so
that no arc counts the clock port's driver. The top's views time the slices by
their own views, so a path inside a slice is in the slice's view only. Flat
timing of the whole block (``make flat-timing``) reads each slice copy's
netlist and parasitics.

Pins
----

The outline is wide. Lookup pins of slices 0 to 3 sit on the north edge and
those of slices 4 to 7 on the south edge, each group above or below its own
slice. Search, update, AHB-Lite, clocks, resets and scan pins sit on the west
edge. The east edge has no pins. Revision B keeps every north, east and west
pin where revision A has it, and keeps the order and x positions of the south
pins. ``make compare-pins`` checks this between the two revisions.

Clocks and resets
-----------------

``clk`` (1.25 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. Both
must run while their reset is asserted. ``rst_n`` is synchronized for
assertion as well as release and takes effect two or three ``clk`` cycles
after the pin changes. ``hresetn`` is the AHB-Lite bus's reset, which must be
released synchronously to ``hclk``, with the timing of the bus's other inputs,
and takes effect at the first ``hclk`` edge that samples it.

Port budgets are 320 ps for lookups, 440 ps for the TCAM, 360 ps for updates
and 1.25 ns for AHB-Lite, each counted from the mean clock arrival at the
block's port registers. The block's timing views publish that arrival.

TCAM contract
-------------

The TCAM controller outside the block must change the forwarding table before
it offers the update that reports the change, and must answer every search
transferred after the update's acceptance from the changed table. After a
core reset it must deliver every answer it still owes within 256 cycles. The
interface description gives the full rules.

Power
-----

The block takes its supplies on M8 and M9 from a bump array on M9. M1 to M7
carry signals, and M7 also carries supply straps under the M9 straps. Static IR drop is held to 3% per rail, shared as 2.2% from the
bumps to the slice pins and 0.8% inside the slice, with 5 mW taken for each of
the 32 SRAM macros.

Test
----

``scan_en`` selects shift mode, with 20 chains at up to 100 MHz. Chain 4c+k
runs through slice c and then slice c+4. Chains 16 to 19 hold the top's own
flip-flops. The synchronizers are on no chain.
