Integration notes
=================

``prc_top`` is a hard block of 537.408 um by 356.400 um in revision A. It holds
eight copies of the hardened slice ``prc_slice`` in two rows about a horizontal
spine with the top's own logic. Lookup pins of slices 0 to 3 sit on the north
edge and those of slices 4 to 7 on the south edge. Search, update, AHB-Lite,
clocks, resets and scan sit on the west edge, and the east edge has no pins.
Revision A ships on the first stepping and revision B on the second, both from
one RTL. Revision B gives up 14.04 um at the south edge, and its south pins
move north with it (see `Revision B`_).

Views
-----

``make handoff REVISION=A`` (or ``B``) gathers the views of both levels in
``build/handoff/rev<revision>/<level>/``. It builds whatever is missing, from
synthesis to the timing views. The small views are also kept in the
repository under ``views/rev<revision>/<level>/``, written by ``make views``.
Their first line names the command and the commit that wrote them.

.. list-table::
   :header-rows: 1

   * - View
     - File, for each level
     - In ``views/``
   * - layout
     - ``<level>.gds``
     - no
   * - abstract
     - ``<level>.lef``
     - yes
   * - timing at SS, TT and FF
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - yes
   * - netlist
     - ``<level>.v``
     - no
   * - parasitics
     - ``<level>.spef``
     - no
   * - constraints, functional and shift
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - yes
   * - pin order (pin, edge, layer, centre in um)
     - ``<level>_pins.txt``
     - yes

The timing views come from the routed and extracted layout, one corner a
session, under the functional SDC without its driving cells, so that no arc
counts the clock port's driver. Every arc is taken from the clock pin and
includes the block's own clock insertion. Early arcs stand in the timing
groups that carry an ``sdf_cond``, late arcs in those without. The views
cover functional mode only. Shift timing is in the shift SDC, to be read with
the netlist and parasitics.

The top's views treat the slice as a black box timed by the slice's own views,
so a path inside a slice appears in the slice's views alone. For flat timing,
read each of the eight slice copies (``u_slice0`` to ``u_slice7``) with the
slice's netlist and parasitics, as ``make flat-timing`` does.

``make check-views`` reads the views back for both levels of one revision. It
compares the LEF with the pin order and the final DEF, the Liberty pins with
the netlist, and the netlist with the RTL, and it checks the port budgets
below against the slow view. Both levels of both revisions pass every item.

Pins
----

Every signal pin lies on the die edge, in the die coordinates of the final
DEF. The pin order lists them edge by edge, north, east, south and then west,
each edge by position. On the north and south edges a pin sits at the x of the
slice pin it feeds, so each slice's group lies within that slice's width.

.. list-table:: Pins of ``prc_top``
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order along the edge
   * - north
     - 520
     - M5
     - slices 0 to 3, west to east, each ``req_valid``, ``req_ready``,
       ``req_tag``, ``req_key``, ``rsp_valid``, ``rsp_ready``, ``rsp_tag``,
       ``rsp_hit``, ``rsp_result``
   * - south
     - 520
     - M5
     - slices 4 to 7, in the same order
   * - west
     - 356
     - M4 and M6, alternating
     - south to north from y = 157.26 um: scan, AHB-Lite, ``hclk``,
       ``hresetn``, ``rst_n``, ``clk``, TCAM search and return, route update
   * - east
     - 0
     -
     -

An excerpt of the pin order of revision A:

.. code-block:: text

   lkp0_req_valid north M5 4.908 356.358
   lkp0_req_ready north M5 5.772 356.358
   lkp4_req_valid south M5 4.860 0.042
   scan_en west M4 0.042 157.260
   scan_in[0] west M6 0.035 157.264
   upd_ack_ready west M6 0.035 199.184

The slice has 224 pins on its north (spine) edge and 130 lookup pins on its
south edge, all on M5. The north row is placed mirrored, so its lookup edge
also faces the die edge.

Clocks and port budgets
-----------------------

``clk`` runs at 1.25 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
Each port is given a budget outside the block at the slow corner (SS, 0.63 V,
100 C). The budget counts from the mean clock arrival at the block's own
registers, which the SDC takes as the register nearest that mean. An input
must arrive within its budget after that arrival, and an output is valid
within the period less its budget.

.. list-table:: Port budgets of ``prc_top``, from the functional SDC
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out (ps)
   * - ``lkp<s>_*``
     - ``clk``
     - 320
   * - ``tcam_*``
     - ``clk``
     - 440
   * - ``upd_*``
     - ``clk``
     - 360
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 320
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 320
   * - AHB-Lite, ``hresetn`` included
     - ``hclk``
     - 1250
   * - ``rst_n``
     - ``clk``
     - 800 from the pin to every synchronizer, clock latency aside, no hold
       check

Both SDCs hold ``scan_en`` at 0 in functional mode, and the ends of the slice
chains (``scan_in[15:0]``, ``scan_out[15:0]``) are gated with it, so the
timing views have no arcs on them. The AHB-Lite inputs that the slave never
reads (``hburst``, ``hprot``, ``htrans[0]`` and ``hwdata[31:1]``) have none
either.

The views state the clock insertion on each clock pin as the earliest and the
latest register arrival (``min_clock_tree_path`` and ``max_clock_tree_path``).
The table gives them for an ideal clock edge at the pin, with the mean
arrival that the budgets count from, measured on the netlist and parasitics
by ``make check-views``.

.. list-table:: Clock insertion at SS (ps)
   :header-rows: 1

   * - Level and clock
     - Revision A, early to late
     - Revision A, mean
     - Revision B, early to late
     - Revision B, mean
   * - ``prc_top``, ``clk``
     - 430.2 to 501.9
     - 466.4
     - 411.1 to 481.8
     - 434.6
   * - ``prc_top``, ``hclk``
     - 45.0 to 48.4
     - 46.7
     - 49.5 to 54.2
     - 52.4
   * - ``prc_slice``, ``clk``
     - 187.8 to 232.9
     - 209.7
     - 190.1 to 230.1
     - 207.2

Read against the slow view at the worst corner of its tables, and counted
from the measured mean, the tightest ports are the lookup inputs, with 1.6 ps
to spare in revision A (``lkp1_rsp_ready``) and 12.1 ps in revision B
(``lkp0_req_valid``), both at the largest clock transition of the tables
(156 ps and 158 ps). Sign-off times the same ports on the extracted layout
with the real transitions, with a worst setup slack of +5.3 ps (A) and
+21.1 ps (B) over the whole top (run record "14: closure of both revisions from one commit").

Resets
------

Both resets are active low, and both clocks must run while they are asserted.
``rst_n`` may fall and rise at any time, and must stay low for at least two
``clk`` cycles, because a shorter pulse can fall between two edges and never
be sampled. The block synchronizes it in each clock
domain, for assertion as well as release, so it takes effect two or three
cycles of that clock after the pin changes. After its release every slice
sweeps its 256 sets for 256 ``clk`` cycles, and the first lookup or search can
be transferred in the cycle after the sweep. ``hresetn`` is the AHB-Lite bus's
own reset. It may be asserted at any time, must be released synchronously to
``hclk`` with the timing of the bus's other inputs, and takes effect at the
first ``hclk`` edge that samples it. In releases 1.0 and 1.1 an assertion
inside the setup and hold window of the ``hclk`` edge at which the AHB slave
passes an access to the core can make the core write a register with the
fields of two accesses, so there ``hresetn`` should be asserted synchronously
too. Release 1.2 takes the assertion at any time. A transfer whose address phase falls in the first cycle after its
release is served. Accesses to core-domain registers get ERROR until the
slave's own copy of the core reset is released, at most 64 ``clk`` cycles
after ``rst_n`` rises. The interface description (Interface of the prefix
result cache, section Resets) gives what each reset does on its own.

TCAM contract
-------------

The TCAM controller outside the block must change its forwarding table before
it offers the update that reports the change on ``upd_req``, and must answer
every search transferred after that update's acceptance from the changed
table. After ``rst_n`` rises, it must deliver every answer it still owes within
the 256 cycles in which the block discards answers. The identifiers
``tcam_req_id`` range from 0 to 31, and one is reused only after its answer has
been transferred. In release 1.1 every search opened after a write to
``SEARCH_LIMIT`` has taken effect carries an identifier below the limit, and
up to four opened before it may follow with higher ones (see `Release 1.1`_).
The interface description (section TCAM search and return) gives the full
rules.

Power
-----

The top's supply pins ``VDD`` and ``VSS`` are M9 straps, 1.6 um wide in pairs
every 10.8 um over the whole die, where the bump array lands. The slice's
supply pins are M6 straps every 5.4 um. Sign-off takes each level's supplies as
ideal at its own pins, so the drop of the two levels adds, and the chip's grid
and bumps above the M9 straps come on top. The specification allows 3% per
rail in all, shared as 2.2% from the top's pins to the slice pins and 0.8%
inside the slice.

.. list-table:: Static IR drop, worst rail (VDD), and power on the bench workload
   :header-rows: 1

   * - Figure
     - Limit
     - Revision A
     - Revision B
   * - inside the slice
     - 0.8%
     - 0.37%
     - 0.36%
   * - top, to the slice pins
     - 2.2%
     - 1.53%
     - 1.73%
   * - both levels added (``make ir-split``)
     - 3%
     - 1.90%
     - 2.09%
   * - power of the block
     -
     - 338.9 mW
     - 339.3 mW

The figures are those of the run record "14: closure of both revisions from one commit".

Scan
----

``scan_en`` high selects shift on both clocks, at up to 100 MHz. There are 20
chains from ``scan_in[k]`` to ``scan_out[k]``. Chain 4c+k (c and k from 0 to 3)
runs through chain k of slice c and then chain k of slice c+4. Chains 16 to 18
hold the top's ``clk`` flip-flops and chain 19 its ``hclk`` flip-flops, so
chain 19 counts against ``hclk``. The synchronizer stages are on no chain. Every
scan flip-flop passes its bit inverted, so a pattern that leaves a chain of n
flip-flops comes out inverted n times. The order of each chain, flip-flop by
flip-flop, is written to ``scan_chains.txt`` in each level's layout folder.

.. list-table:: Chain lengths, both revisions
   :header-rows: 1

   * - Chains
     - Flip-flops
   * - slice chains 0, 1, 2 and 3
     - 1,578, 1,578, 1,578 and 1,579
   * - top chains 4c+k
     - twice the slice chain k
   * - top chains 16, 17, 18 and 19
     - 2,767, 2,767, 2,768 and 52 (release 1.1: 2,785, 2,767, 2,768 and 57)

Release 1.1
-----------

Release 1.1 adds one register, ``SEARCH_LIMIT`` at 0x020, which caps the
number of searches open at the TCAM (interface description, sections
AHB-Lite registers and TCAM search and return). It is built as an ECO on the
routed top of release 1.0 in each revision. The slices are release 1.0's, and
the top keeps its pins, pin order, outline, placement and clock tree, so its
LEF and pin order equal release 1.0's and a chip floorplanned with release 1.0
takes the new views without a change. ``make compare-pins-eco`` checks this.
``make views-eco`` writes the small views into ``views/rev<revision>/prc_top_eco/``
and ``make handoff-eco`` gathers every view of the patched top in
``build/handoff/eco/rev<revision>/``.

The register holds 32 after a core reset, which is release 1.0's behaviour.
Where the TCAM is shared or has fewer search contexts, software writes the
limit after the core reset and before the first lookup, then reads it back,
because a value outside 1 to 32 is dropped with an OKAY response. A fabric
reset keeps it. The limit may be changed under traffic. Up to four searches
opened before the write can still be sent after it with identifiers at or
above the new limit, so a TCAM context that is taken away must keep
answering until those have been answered. A read of 0x020 tells the releases
apart, because release 1.0 answers it with ERROR.

The 23 new flip-flops join the existing chains next to their own units. The
18 on ``clk`` follow ``u_registers.data`` and
``u_merge_table.u_tcam_queue.full`` on chain 16, which grows to 2,785
flip-flops, and the five on ``hclk`` follow ``u_ahb_slave.request_data`` on
chain 19, which grows to 57. The other chains are unchanged. The order of
each chain is written to ``scan_chains.txt`` in
``build/prc_top_eco/layout/rev<revision>/``.

Release 1.2
-----------

Release 1.2 is release 1.1 with the AHB slave's request fields loaded
whatever ``hresetn`` is, so that a fabric reset asserted at any time passes
the core either no access or the whole access (specification, section
Clocks, resets and modes). It is built the same way, as an ECO on the routed
top of release 1.0, and adds no flip-flop, port or register. Its LEF, pin
order, scan chains and programming equal release 1.1's, and its views are in
the same places. Its SDCs add one exception, which drops the hold check of
the assertion of ``hresetn``.

Estimates
---------

Three figures rest on a stand-in for the SRAM macro ``fakeram_256x128``, of
which the block has 32. Its timing view is typical only, so both SDCs derate
its cells by 10% each way, and every arc of the slice's views that passes
through an SRAM is an estimate. Its power is taken as 5 mW a macro, 160 mW in
all, in the IR drop figures above. It has no layout on this machine, so its
cell is empty in both GDS files, DRC and LVS took it as a black box at its LEF
pins, and the chip's merge must supply its layout.

Revision B
----------

Revision B keeps the die coordinates of revision A and moves the south edge
north by 14.04 um, 3.94% of the block height. The die runs from (0, 14.04) to
(537.408, 356.400), and the slice becomes 126.144 um by 139.320 um. North,
east and west pins do not move, and south pins keep their order and x
positions. Their y grows from 0.042 to 14.082 um. ``make compare-pins``
confirms this on the final DEFs (1,396 of 1,396 pins) and on the pin order
files in ``views/``.

The top's LEF of revision B has the size of its own die, 537.408 um by
342.360 um, and ``ORIGIN 0 -14.04`` with the same ``FOREIGN`` offset, so its
lower left corner is the placement point while its pin shapes keep the die
coordinates of the DEF and the GDS. Placed 14.04 um higher than revision A,
it puts every north, east and west pin where revision A has it.

In revision B the mean arrival of ``clk`` at the top's registers (434.6 ps)
lies 11.8 ps before the middle of the published insertion (446.4 ps), against
0.3 ps in revision A. The budgets count from the mean, so a chip that
balances the block's clock pin to the middle of the published range leaves
the inputs 11.8 ps less than their budgets and the outputs 11.8 ps more. The
tightest input, ``lkp0_req_valid``, then has 0.3 ps left in the slow view.

The slice's views of revision B pass every item.
