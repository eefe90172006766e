Floorplan and power
===================

The block is wide and low. Eight copies of one hardened slice stand in two
rows of four on either side of a horizontal spine, which holds the top's own
logic. The south row (slices 4 to 7) is placed as the slice is drawn (R0), and
the north row (slices 0 to 3) is the same abstract mirrored about the x axis
(MX). Both rows therefore have their lookup edge on the die edge and their
search, fill, update, clock, reset and scan pins on the spine. Slice s+4 stands
directly below slice s, so that chain 4c+k can run from slice c into slice c+4
across the spine. A strip of standard-cell rows along the north and south die
edges holds the top's buffers for the lookup ports.

.. code-block:: text

   north edge: lookup pins of slices 0..3
   +--strip-------------------------------------------------+
   | slice 0 (MX) | slice 1 (MX) | slice 2 (MX) | slice 3 (MX) |
   W==================== spine (top logic) ===================+
   | slice 4 (R0) | slice 5 (R0) | slice 6 (R0) | slice 7 (R0) |
   +--strip-------------------------------------------------+
   south edge: lookup pins of slices 4..7

Search, TCAM, update, AHB-Lite, clock, reset and scan pins sit on the west
edge, within the spine. The east edge has no pins.

The scripts in ``flow/`` build this outline for revision A or B from the few
numbers in ``flow/common/outline.tcl``. They find the SRAMs, the slices and
the ports by query, so a new netlist needs no new coordinates.

Slice
-----

The four ways stand in one row across the middle of the slice, in facing
pairs. The ``fakeram_256x128`` has all its pins on its west edge on M4, so way 0
is mirrored (MY) to face way 1 (R0) across channel A, and way 2 (MY) faces way 3
(R0) across channel B. The backs of ways 1 and 2 enclose the centre column. No
macro is turned by 90 degrees, because its M4 pins would then face north or
south, away from the channels.

Facing pins of one index sit at the same height, so a write-data bit reaches
both macros of a pair with one M4 wire across the channel. Read data leaves at
the south end of each pin column and meets the compare logic in the south band,
beside the lookup pins. Address and write data enter at the north end from the
miss table and writer in the north band, next to the spine pins.

.. list-table:: Slice outline, revision A
   :header-rows: 1

   * - Item
     - Value (um)
   * - die
     - 126.144 x 153.360
   * - core inset on every side
     - 0.540
   * - SRAM row, bottom edge
     - 34.560
   * - channels A and B (macro edge to macro edge)
     - 17.408
   * - centre column
     - 20.864
   * - keep-out around each SRAM, free of rows
     - 1.080

Channel width comes from its wires. Each channel carries about 400 vertical
wires: 256 read-data bits south to the compare, and 128 write-data bits with
the address and controls from the north. At half of the M3 and M5 tracks
(0.036 and 0.048 um pitch) that is 24 wires a micron, so a channel needs
16.5 um. We set 17.28 um, a whole number of 0.432 um steps, and the macro grid
rounds it to 17.408. The hold buffers that the SRAM inputs will need at the
fast corner go in the same channels.

.. figure:: images/prc_slice_revA.png
   :width: 48%

   Revision A of ``prc_slice`` after routing, drawn by ``make picture-slice``
   from the layout of run 14. The wires on M1 to M4 and the fill
   cells are hidden. The four ways stand across the middle, with channels A
   and B between the facing pairs and the centre column between ways 1 and 2.
   The spine pins are on the north edge and the lookup pins on the south edge,
   and the M5 and M6 buses cross the channels between the two bands of logic.

.. figure:: images/prc_slice_revB.png
   :width: 48%

   Revision B of ``prc_slice``, drawn in the same way from run 14. It keeps
   revision A's width and is 14.04 um lower.

Slice pins are on M5, on tracks clear of the M5 supply straps by 0.1 um, and
spread evenly across the core in a fixed order.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports, west to east
     - Count
   * - south (lookup)
     - ``lkp_req_valid``, ``_ready``, ``_tag``, ``_key``, then ``lkp_rsp_valid``,
       ``_ready``, ``_tag``, ``_hit``, ``_result``
     - 130
   * - north (spine)
     - search, status, scan, ``rst_n``, ``clk``, then fill and update
     - 224

Top
---

.. figure:: images/prc_top_revA.png
   :width: 100%

   Revision A of ``prc_top`` after routing, drawn by ``make picture-top`` from
   the layout of run 14: the eight slices about the spine, the
   lookup pins on the north and south edges, and the search, update, AHB-Lite,
   clock, reset and scan pins on the west edge.

.. list-table:: Block outline
   :header-rows: 1

   * - Item
     - Revision A (um)
     - Revision B (um)
   * - die, lower left to upper right
     - (0, 0) to (537.408, 356.400)
     - (0, 14.040) to (537.408, 356.400)
   * - slice
     - 126.144 x 153.360
     - 126.144 x 139.320
   * - south row, bottom edge
     - 2.700
     - 16.740
   * - spine
     - 156.060 to 200.340
     - 156.060 to 214.380
   * - north row, bottom edge
     - 200.340
     - 214.380
   * - channel between slices
     - 8.640
     - 8.640
   * - west and east margins
     - 3.456
     - 3.456
   * - port-buffer strips, four rows each
     - 2.160
     - 2.160

Revision B keeps the die's coordinates and moves its lower edge, so every pin
that stays put keeps its numbers too.

The channels between slices hold no rows. The rows stop 4.32 um from a slice in
x and 0.54 um in y, so the top's cells sit only in the spine and in the strips.
The channels carry the spine's M5 straps down to the strips.

Each lookup pin of the top is placed on the die edge at the x of the slice pin
it feeds, moved to the nearest M5 track clear of the top's straps, so the wire
runs straight across the strip through its port buffer. The 356 west pins
alternate between M4 and M6 and are spread over the spine band of revision A,
1.08 um in from its ends. That band lies inside the spine of revision B as
well, so no west pin moves.

Sizes
-----

The sizes follow from a few stated numbers. The cell area and flop count come
from the first synthesis of the full slice RTL (22,420 cells, of which 6,313
flops and 340 clock gates). The spine height comes from the first placement of
the top.

.. list-table:: Stated numbers
   :header-rows: 1

   * - Number
     - Value
     - Reason
   * - slice cell area
     - 3,504.4 um2
     - first synthesis, before scan
   * - slice flops
     - 6,313
     - each grows by 0.0729 um2 as a scan flop
   * - utilization, revision A and B
     - 51 % and 56 %
     - the specification's targets
   * - slice height, revision A
     - 153.36 um (284 row pairs)
     - leaves the centre column wider than a channel, see below
   * - spine height
     - 44.28 um (82 row pairs)
     - the top's global route at placement, see below
   * - strip height
     - 2.16 um (4 rows)
     - 130 port buffers per slice use under a tenth of the three free rows
   * - core inset
     - 0.54 um (one row pair)
     - keeps rails and cells off the die edge
   * - channel between slices
     - 8.64 um
     - under the specification's 10 um, room for the spine's M5 straps
   * - taps and end caps
     - 0.5 % of the core
     - taps at the tap placer's 25 um setting, end caps on every row piece

Every size is rounded to its grid. Heights are whole row pairs (0.54 um), so a
mirrored slice lands on the top's row pattern. Widths and x positions are whole
steps of 1.728 um, the common multiple of the site (0.054) and the M3, M5 and
M7 pitches, so a slice's tracks line up with the top's wherever it stands. SRAM
origins are whole steps of 0.432 um in x and 2.16 um in y, which puts every
SRAM pin on an M4 track.

The placed area of the slice is the cell area, the scan growth and the four
SRAMs: 3,504.4 + 6,313 x 0.0729 + 4 x 16.72 x 84 = 9,582.5 um2.

The slice of revision A is 153.36 um high. Its core is then 152.28 um high and
must hold 9,582.5 / (0.51 - 0.005) = 18,975 um2, so it is 124.6 um wide and the
slice 126.144 um. Revision B keeps that width: its core must hold
9,582.5 / 0.555 = 17,266 um2, which takes 138.06 um of core height, and the
slice becomes 139.32 um. The south edge moves by 153.36 - 139.32 = 14.04 um,
3.94 % of the block height of 356.40 um.

The shift hardly depends on the slice height. At equal width and area the
slice of revision B is shorter by 1 - 0.51/0.56 = 0.0893 of its height h, and
the block is H = 2h + spine + 2 strips + 2 insets = 2h + 49.68 um high, so

.. code-block:: text

   shift / H = 0.0893 h / (2 h + 49.68)

which is 3.8 % at 150 um and 3.9 % at 160 um, and reaches 4 % only at 214 um.
A slice that tall would be 90 um wide, too narrow for its macro row, which
needs 122 um with its three 17.28 um gaps. We therefore chose the height by the
macro row: at 153.36 um the centre column is 20.9 um, a little wider than a
channel, and the shift is about 4 % as the specification asks. The script
stops if a change of the stated numbers takes it outside 3.5 to 4.5 %.

The spine first had 30.24 um, from a count of the wires at its busiest cut (515
against 1,102 M4 and M6 tracks). The top's netlist, with its merge table and
arbiter root at the centre of the spine, overflowed that height in global
route, mostly on M4 between columns 1 and 2 (1,754 gcells over capacity). At
44.28 um the same global route leaves 6 gcells over capacity. Both figures are
from the first placement of the top, revision A, before any clock tree.

The block width is 2 x 3.456 + 4 x 126.144 + 3 x 8.64 = 537.408 um. An early
estimate of 8,000 flops had given a slice of 128 x 150 um and a block of about
540 x 335 um; the synthesized slice has 6,313 flops, which makes it slightly
narrower.

A larger netlist at the same outline raises the utilization, and the floorplan
check reports it. Changing the cell area here moves every size and both
abstracts, and is done only with a new derivation.

Revision B
----------

Revision B makes the slice 14.04 um shorter and keeps its width, its pin order
and every pin's x position. The south row keeps its spine edge and moves its
south edge up with the die. The north row keeps its place against the north
edge and gives up 14.04 um at its spine edge, so the spine grows to 58.32 um.
Tracks, straps and the pins kept clear of them are all set from absolute
coordinates, so the die's new lower edge moves none of them.

Power grid
----------

The slice grid has M1 and M2 rails on every row, vertical M5 straps and
horizontal M6 straps (both pairs every 5.4 um), and its supply pins on M6. Over
each SRAM a denser M5 grid (every 2.16 um) crosses the macro's horizontal M4
supply bars. The core straps run up to the macro edge, so that the last rail
below each SRAM still has its vias.

The top grid has the same rails and M5 and M6 straps in the spine and the
strips, and M8 and M9 straps (1.6 um wide and 1.0 um apart, pairs every 10.8 um) over the whole
die. The supply pins are on M9, where the bump array lands. Under each M9 strap
runs an M7 strap 0.544 um wide, centred, which takes the current down from M8
to the M6 straps of the spine and to the M6 supply pins of every slice. The
M7 straps take 10% of M7's tracks, which is the top's signal layer over the
slices. A first grid joined M9 to M6 by stacked vias alone, whose M7 landings
were as wide as the M9 strap and broke M7's 0.64 um maximum width, and whose
V6 cuts stood too close. The V6 cuts under the M7 straps are spread to a
pitch of 0.34 by 0.08 um for the same reason.

.. list-table:: Routing and supply layers
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Grid
     - Supply pins
   * - slice
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
     - M6
   * - top
     - M2 to M7
     - M4 to M7
     - M1, M2, M5, M6, M7, M8, M9
     - M9

The specification allows 3 % static drop per rail over both levels. We give
0.8 % to the slice, from its M6 pins to its cells and SRAMs, and 2.2 % to the
top, from the bumps to the slice pins, because the top's M8 and M9 carry the
current of all eight slices and M9 is thin. Each SRAM is taken at 5 mW, which
is 160 mW for the block's 32 macros. Sign-off analyses each level's drop with
its own supplies ideal at its pins, and ``make ir-split`` adds the two per
rail.

Scan
----

Synthesis maps every flop to DFFHQN. After the floorplan, each is replaced by
the SDFH of the same drive and threshold voltage, with its scan enable on
``scan_en``. The synchronizer stages stay as they are and are never on a chain.
SDFH has only a QN output, so every flop on a chain inverts the bit shifted
through it, and a pattern that leaves a chain of n flops comes out inverted n
times.

The chains are stitched after a first global placement. Each clock domain gets
chains in proportion to its flops, at least one. The flops of a domain are cut
into equal strips by x, one per chain, and each strip is walked as a U: down
the west half and back up the east half, row band by row band, so that both
ends of a chain are near the spine. The chain order is written to
``scan_chains.txt`` in the build folder.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Route
   * - slice
     - ``scan_in[k]`` to ``scan_out[k]``, k = 0..3
     - the slice's flops, 1,578 or 1,579 each
   * - top
     - chain 4c+k, c = 0..3
     - slice c chain k, then slice c+4 chain k (wired in the RTL)
   * - top
     - chains 16 to 19
     - the top's own flops; the ``hclk`` flops form one chain of their own

The functional SDC holds ``scan_en`` at 0, so a repair would leave its net
alone. The flow lifts that case, adds the port buffers and repairs the design,
which builds a buffer tree for ``scan_en``, and then reads the SDC again.

Placement
---------

Each stage runs in a session of its own and writes a database and a DEF:
``1_floorplan``, ``2_pdn``, ``3_1_place_first`` (for the scan order),
``3_2_scan``, ``3_3_place_global`` (timing-driven, after the port buffers),
``3_4_place_resized`` and ``3_place``. All timing is at the slow corner with
the SDC's 5 % derates. After the timing-driven placement the flow stops on any
gap that ``check_setup`` reports, a supply pin without its net, a broken grid,
or a macro that is turned, unfixed, outside the core or overlapping another.
Any warning while the SDC is read, such as a name that matches nothing, also
stops it.

The top is placed with the slice's abstract: its LEF, written from the placed
slice, and its Liberty views, each written in a session of one corner from the
SDC without its driving cells.

.. list-table:: First placement of the full slice netlist, slow corner, ideal clocks
   :header-rows: 1

   * - Revision
     - Utilization after floorplan
     - Utilization placed
     - WNS (ps)
     - TNS (ps)
     - gcells over capacity
   * - A
     - 50.8 %
     - 52.4 %
     - +26.7
     - 0
     - 0
   * - B
     - 55.9 %
     - 57.7 %
     - +15.8
     - 0
     - 11

These are estimates: wires come from placement, the clock is ideal and the SRAM
has only a typical view.

Checks
------

``scripts/check_floorplan.tcl`` reads a placed DEF with the flow's settings and
the level's limits, and fails on any of these:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outline
     - die as derived for the revision
   * - utilization (slice)
     - from 1 point under to 5 points over the target, placement repair included
   * - macros
     - four SRAMs in one row, way order west to east, orientations MY R0 MY R0;
       at the top, eight slices on their lookup ports, north row MX, south row
       R0, channels at most 10 um
   * - keep-outs
     - no cell within an SRAM's keep-out or a slice's row margin
   * - pin sides
     - slice lookup pins south, all others north; at the top, lookup pins on
       their own slice's edge and within its width, all others west within the
       spine band of revision A, none east
   * - port strips
     - every cell on a lookup port lies in its strip
   * - layers
     - signal pins at or below the level's top layer, supply pins and grid at or
       below its supply layer, and the flow's routing layers equal to the limits
   * - scan
     - every flop but the synchronizer stages is a scan flop on exactly one
       chain, each chain runs from its input to its output within one clock
       domain, at the top chain 4c+k passes slice c and then slice c+4, and no
       chain ends on a synchronizer stage
   * - scan enable
     - the port drives one buffer, and a tree of repeaters alone reaches every
       scan enable pin
   * - pins against the other revision
     - at the top, north and west pins unmoved and south pins at the same x; for
       the slice, every pin at the same x

``make compare-pins`` builds both revisions of the top and runs the last check
between their final DEFs. It then compares the pin order and the LEF of both
levels that ``views/`` keeps, revision B against A, and runs the same
comparison on small cases in ``tests/cases/pins``, each of which must fail but
the good one.
