14: closure of both revisions from one commit
=============================================

Both levels in both revisions were rebuilt from an empty build folder and
signed off whole by ``make signoff SIGNOFF_FLAGS=--record``, from a clean
checkout of commit 61080df (layout, sign-off at each level, then the
project's own checks). Every figure below comes from that run unless it says
otherwise. Before it, a reading of the signed-off design for the hand-off
found the items that the sections below work through. The outline joined the
locked limits as a goal on die area (slice 19,400 um2, block 192,000 um2).

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS prc_slice-B: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS prc_top-A: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS prc_top-B: 31 passed; not applicable: frozen, antenna, record
   signoff: revision A passed
   signoff: revision B passed
   signoff: both revisions took 6764 s

What changed
------------

* Specification: the route-update engine gives the search path and the two
  update marks cycle by cycle, and the size of the top by unit.
* Bench: the two marks at 17 offsets and across slices, a late lookup's
  searches and answer cycle, and nine faults planted at each reset's first
  access, which sign-off's ``faults`` check plants (9 of 9 caught).
* Flow: revision B's top LEF gets its true size and an origin (see Views).
* Checks: the read-back of the hand-off views (``make check-views``), the
  pin comparison on the kept views (``make compare-pins``), the SLVT share of
  the top and of the block as placed, and the spine's global-route usage.
* Views of both levels and revisions are kept in ``views/``, and each
  configuration compares its three Liberty files with the rebuilt ones.

No file of ``rtl/`` or ``constraints/`` changed. The layouts equal those of
run 12 in every recorded figure; a slice rebuilt from an empty folder gave
the same DEF byte for byte, and the redrawn picture of the top is identical
to the committed one.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - slice mutants, all / control
     - 27 / 19
     - 28 / 20
   * - top mutants, all / control
     - 26 / 16
     - 26 / 16
   * - planted faults caught
     - none planted
     - 9 of 9
   * - revision B top LEF outline
     - 537.408 x 356.4 from 0, 0
     - 537.408 x 342.36, origin 0 -14.04
   * - views read back
     - not checked
     - every item passes, both levels and revisions
   * - top's planned size
     - 16,000 cells (estimate)
     - 22,200 cells, the synthesized 22,201

Marks and late lookups
----------------------

An update leaves two marks on the searches it overlaps: the merge entry's,
which a fill carries as ``fu_noinstall``, and the slice's own miss-entry
mark. A slice drops a fill if either is set. The slice's mutant that leaves
out the no-install term (``fill_target & fu_noinstall`` in the mark's next
state) survived run 13, so the cases in which one mark is set alone were
worked out from the RTL and then measured in a simulation of the block with
one lookup and one update at chosen offsets. With the lookup accepted in
cycle *a* and the update in cycle *u*:

.. list-table::
   :header-rows: 1

   * - *a* - *u*
     - Search at ``tcam_req``, from *u*
     - ``fu_noinstall``
     - Slice mark
     - Later lookup of the key
   * - -14
     - -1
     - 1
     - set
     - miss
   * - -13 to -10
     - 0 to +3
     - 1
     - set
     - miss
   * - -9 to -4
     - +4 to +9
     - 0
     - set
     - miss
   * - -3 to -1
     - +10 to +12
     - 0
     - clear
     - hit

The third row is the case with the slice's mark alone: the search left the
slice before the update message arrived (cycle *u* + 3) but reached the merge
table after the marking (cycle *u* + 1), so the TCAM answers it from the new
table and the slice still drops it. The same happens across slices: a
lookup in slice 0 at *u* - 4 and one of the same key in slice 1 at *u* + 3
shared one search, and only slice 1 installed the answer (a later lookup hit
in slice 1 and missed in slice 0). Nothing stale is installed in either case;
the cost is one more miss. The specification now gives the search path and
these outcomes cycle by cycle (Route-update engine).

The reverse case, the merge mark without the slice's, can't occur:

1. A fill reaches only the slices in its merge entry's mask, and a slice
   joins the mask only through a search that it sent.
2. A slice has at most one entry for an index prefix and one search out for
   it, so the fill finds that entry searching.
3. The merge entry is marked only if it was opened by cycle *u* + 1. A
   search opens or joins a merge entry at least five cycles after it leaves
   its slice, so every slice in the mask sent its search by cycle *u* - 4.
4. The update message reaches every slice in cycle *u* + 3, and no fill
   leaves the top in the cycle of an update message or the next, so the
   message arrives before the fill, while the entry is still searching.
5. A searching entry that an update overlaps is marked (entries waiting to
   search are not, and none of those is in a mask).

So every fill that carries ``fu_noinstall`` finds its slice's entry marked,
and the no-install term in the slice's mark and in the writer's drop can't
change anything at the ports. The mutant that removes it stays a survivor,
and the term stays, because it costs nothing and guards the slice against a
top that breaks rule 4.

The bench, written from the specification's new table, checks 17 offsets
from -14 to +3 in a spread of slices: the search's cycle at the TCAM port,
the answer, and whether a later lookup of the key hits. It found that a
search compared in the update's marking cycle (*a* = *u* - 8) waits one cycle
in the merge table, which the specification now states. That check fails when
the merge table is made to take a search in the marking cycle (a scratch copy
of the RTL, run ``update``):

.. code-block:: text

   CHECK FAIL edge 1082: update marks, a - u = -8: the search reached tcam_req_valid 12 cycles after the lookup was accepted, expected 13

A lookup that joins a marked entry is flagged late and waits for one more
search. In the simulation the repeat search reached ``tcam_req_valid``
18 cycles after the first answer was transferred, the late lookup's answer
left the response port 9 cycles after the repeat's answer, and a later
lookup of the key hit. The bench now checks these counts and cycles. The
slice's surviving mutant of run 13 that never clears the late flag leaves the
lookup waiting while the entry searches again without end, and is now caught;
no bench case had made a lookup late before this run.

First access after each reset
-----------------------------

The bench's check of an AHB-Lite transfer in the first ``hclk`` cycle after
``hresetn`` rises had never been seen to fail. The faults it exists for are
now patches of ``rtl/`` in ``tests/faults/``, and sign-off's ``faults`` check
plants each in a copy of the project and runs the bench, which must fail on
it while it passes on the real RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the patched RTL does
   * - ``ahb_first_access_ignored``
     - the slave decodes transfers only from the second cycle after
       ``hresetn`` rises, so the first is answered from the reset state
   * - ``ahb_first_access_dropped``
     - a core-domain access in that first cycle gets OKAY at once and never
       reaches the core
   * - ``first_lookup_dropped``, ``first_lookup_stale``
     - a slice loses, or does not load the key and tag of, the lookup it
       accepts in the first cycle with ``lkp_req_ready`` high after the
       reset sweep
   * - ``first_search_dropped``, ``first_search_stale``
     - the first search after a core reset never shows ``tcam_req_valid``,
       or carries the key and identifier held before the reset
   * - ``first_update_dropped``
     - the first update accepted after a core reset is neither applied nor
       acknowledged
   * - ``first_clear_ignored``, ``first_clear_unwritten``
     - each slice ignores the first set clear after a core reset, or clears
       its pending bit without writing the set

.. code-block:: text

   PASS  faults       9 of 9 items passed

The bench was extended from the interface description until every fault
failed it: the first lookup, search, update and set clear after the core
reset's sweep are checked for their answer, key, acknowledgement and effect
in the run ``reset_core``, and the first AHB-Lite transfer after
``hresetn`` (ID, a core register read, and a write read back) in the run
``reset_fabric``.

SLVT share and size
-------------------

``scripts/check_vt.py`` now also judges the top's final netlist and the block
as placed, counting the slice's cells once for each of the eight copies that
the top holds (taps, fill and decaps left out). It fails on an all-SLVT copy
of the slice and on a top that places no copy of the block it is given.

.. list-table:: SLVT share of cells, limit 28%
   :header-rows: 1

   * - Netlist
     - Revision A
     - Revision B
   * - slice, final
     - 8.5% of 28,981
     - 9.4% of 29,719
   * - top, final
     - 10.2% of 32,517
     - 9.2% of 33,790
   * - block as placed (top and eight slices)
     - 8.7% of 264,365
     - 9.4% of 271,542

The top synthesizes to 22,201 cells against the estimate of 16,000. Each
unit synthesized alone (``make top-units``) gives the breakdown that the
specification now holds: the merge table 10,281 cells, four columns of
1,524, the registers and counters 3,360, and the rest under 1,200 each. The
merge table keeps all 32 keys of 77 bits in flip-flops for a compare in one
cycle, the columns hold two four-deep search queues and the 123-bit channel
register, and the counters are 20 of 32 bits. The plan is corrected to
22,200 cells. As placed the block has 264,365 cells (A) and 271,542 (B),
against the estimate of 224,000; nothing was padded or cut.

Views
-----

``make check-views`` reads back both levels' views of a revision, and on its
first run failed on revision B's top:

.. code-block:: text

   FAIL prc_top revision B, 5 of 34 items failed

Four items were the LEF's outline: it said ``SIZE 537.408 BY 356.4`` from the
origin, while the die runs from y = 14.04 um, so the 520 south pins stood
inside the outline. The abstract now gets the die's own size and an
``ORIGIN`` and ``FOREIGN`` offset of 0 -14.04, which keeps the pins in the
die coordinates of the DEF and the GDS. The fifth was the check's own rule
that the middle of the published clock insertion must equal the mean
register arrival, which the budgets count from, within 5 ps. In revision B
the mean (434.6 ps) lies 11.8 ps before the middle of the published 411.1 to
481.8 ps. Liberty publishes the earliest and latest arrival, not a mean, so
the rule now asks the mean to lie inside that range, the budgets are counted
from the measured mean, and the integration notes give the mean of each
level and revision. Both levels of both revisions now pass every item, and
``make compare-pins`` passes on the final DEFs (1,396 of 1,396 pins) and on
the kept pin order and LEF of both levels.

The pictures of the routed slice in both revisions are in the floorplan
description, drawn by ``make picture-slice`` with the wires of M1 to M4 and
the fill hidden.

Thin margins
------------

The worst setup path at SS and the worst hold path at FF of each level, and of
flat timing, were read from sign-off's timing reports (``--only timing`` on the
layouts of this run) and from ``make flat-timing``. Delays are in ps; a level's
input delay counts from the register that sign-off's helper takes as the mean
clock arrival.

.. list-table::
   :header-rows: 1

   * - Check
     - Start, end
     - Main stages
     - Slack
   * - slice A, setup SS
     - ``lkp_rsp_ready`` to ``u_response.queue_count[2]``
     - input delay 360, port buffer 17, hold buffer 38, select logic 78, two
       full adders of the queue count 73, XOR and AND 89, setup 33
     - +37.7
   * - slice B, setup SS
     - ``lkp_rsp_ready`` to ``u_response.u_out.q[6]``
     - input delay 360, port buffer 17, the output register's load select
       (AO21, NAND2, OR3, a buffer for 15 loads) 128, data multiplexer 155,
       setup 39
     - +25.5
   * - slice A, hold FF
     - ``fu_result[1]`` to ``u_writer.queue[0].u_slot.q[18]``
     - input delay 0, port buffer 12, hold buffer 27, hold 6
     - +7.9
   * - slice B, hold FF
     - ``u_miss_table.entries[6].u_answer.q[45]`` to the scan input of
       ``u_writer.queue[1].u_slot.q[54]``
     - clock to output 38, no cell between, hold 5
     - +8.5
   * - top A, setup SS
     - ``lkp4_rsp_ready`` to ``u_slice4/lkp_rsp_ready``
     - reference arrival 543, input delay 320, strip buffer 17, hold buffer 30;
       slice clock pin at 277, the slice view's setup 136
     - +5.3
   * - top B, setup SS
     - ``lkp3_rsp_ready`` to ``u_slice3/lkp_rsp_ready``
     - reference arrival 494, input delay 320, strip buffer 17; the slice
       view's setup 152
     - +21.1
   * - top A, hold FF
     - ``scan_in[19]`` to the scan input of ``u_ahb_slave.hrdata[21]`` (fabric
       clock)
     - input delay 0, port buffer 22, hold 7
     - +9.1
   * - top B, hold FF
     - ``lkp5_rsp_ready`` to ``u_slice5/lkp_rsp_ready``
     - input delay 0, strip buffer 9; the slice view's hold 94
     - +8.0
   * - flat A, setup SS
     - ``lkp0_rsp_ready`` to ``u_slice0/u_response.queue_count[3]``
     - reference arrival 530, input delay 320, strip buffer 17, top hold buffer
       30, slice port buffer 18, slice hold buffer 39, select logic 48, buffer
       29, queue-count adder 157; capture register clocked at 459, setup 34
     - +8.6
   * - flat B, setup SS
     - ``tcam_req_ready`` to ``u_tcam_ports.u_request_skid.skid_data[46]``
     - reference arrival 497, input delay 440, port buffer 21, buffer 22, hold
       buffer 46, select logic 40, buffer 31, AO32 52, setup 18
     - +10.1
   * - flat A, hold FF
     - ``scan_in[19]`` to the scan input of ``u_ahb_slave.hrdata[21]``
     - as at the top
     - +8.7
   * - flat B, hold FF
     - ``lkp5_rsp_ready`` to ``u_slice5/u_response.queue_count[0]``
     - reference arrival 285, strip buffer 9, slice buffers 18, logic 52;
       capture register clocked at 336, hold 8
     - +5.1

Every thin margin but two scan-input holds lies on a port's ready input: the
lookup response port's ``lkp_rsp_ready`` at both levels and in flat timing,
and the TCAM port's ``tcam_req_ready`` in flat timing of revision B. The causes:

* ``lkp_rsp_ready`` decides in the same cycle whether the output register
  takes a new response, so it selects the next value of the response queue's
  count (a 4-bit add and subtract) and of the output register's 41 bits. The
  slice's path from the pin is 200 to 300 ps at SS, the longest input path of
  the slice, and the slice's own setup margin on it (+37.7 and +25.5 ps) is its
  worst.
* The ready inputs have a minimum input delay of 0, so their short paths are
  padded for hold at FF, at the slice pin and again at the top (30 and 39 ps at
  SS on ``lkp0_rsp_ready``). A buffer sized for hold at FF takes twice its
  delay at SS.
* The top counts its input budgets from one reference register (543 ps at SS in
  revision A). The slices' registers on the ready path sit on early leaves of
  the slice tree (459 ps in flat timing), and the launch and capture clock paths
  share the top's trunk, on which the 5% OCV costs about 29 ps without a
  reconvergence credit, because the input's launch point is the reference
  register and not a common clock pin.

A fix at the last two causes was tried on revision A's routed top. The two
hold buffers in front of ``u_slice4`` and ``u_slice0`` were swapped for their
SLVT twins (same footprint, no new routing) and sign-off's slack check was run
on the result:

.. list-table::
   :header-rows: 1

   * - Top A
     - Setup SS, worst
     - Hold FF, ``lkp4_rsp_ready``
   * - as routed (RVT hold buffers)
     - +5.3 ps (``lkp4_rsp_ready``)
     - +15.0 ps
   * - SLVT hold buffers on ``lkp4`` and ``lkp0``
     - +8.5 ps (``lkp1_rsp_ready``, which has no hold buffer)
     - not measured

The gain is 3 ps, because the ready inputs without a hold buffer stand at
+8.5 ps, so the change was not taken. A real fix is at the first cause: a
response port whose ready is registered, or a queue count computed for both
values of ready ahead of the edge. Either changes the frozen slice RTL, and
neither was made. The margins are positive at every corner in both revisions.

The global route of the spine band (between the two slice rows, over the whole
width) was read from each top's saved global route by ``make
spine-congestion``. Usage is given against the capacity after the flow's layer
adjustments. The router reported every such edge with free tracks left
(GRT-9010), so the real capacity is not exceeded anywhere.

.. code-block:: text

   revision A: spine band 156.060 to 200.340 um, 77 gcell rows of 941 columns
   layer   capacity     usage     worst   over_90  over_100  worst gcell (x, y um)
   M2       1069917    609103      114%      6540       139  237.69, 199.50
   M3       1147223    482012      107%      1197         3  238.26, 178.41
   M4        860074    493252      125%      9810       228  249.09, 178.98
   M5        860475    394571      100%      3904         0  264.48, 163.02
   M6        644585    429511      112%     12153        74  238.26, 174.42
   M7        645337    308840      100%      2642         0  2.28, 156.18

   revision B: spine band 156.060 to 214.380 um, 101 gcell rows of 941 columns
   M2       1403972    727777      107%      5577        14  216.03, 175.35
   M3       1504799    602121      100%      1156         0  227.43, 168.51
   M4       1129200    568678      117%      8049        51  226.86, 186.75
   M5       1128675    506069      100%      4927         0  231.99, 174.21
   M6        846900    508891      122%     12568         6  229.71, 186.18
   M7        846481    399829      100%      3637         0  2.28, 156.54

The crowded gcells are at the centre of the spine (x = 216 to 265 um), where the
merge table, the arbiter and the fill return sit, and not along the spine's
length. No thin path crosses them: the worst paths are at the ports.

Figures
-------

``runs/signoff.csv`` came out unchanged by ``--record``: every recorded
figure equals run 13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice A
     - slice B
     - top A
     - top B
   * - setup at SS
     - +37.7 ps
     - +25.5 ps
     - +5.3 ps
     - +21.1 ps
   * - hold at FF
     - +7.9 ps
     - +8.5 ps
     - +9.1 ps
     - +8.0 ps
   * - worst static drop
     - 0.37%
     - 0.36%
     - 1.53%
     - 1.73%
   * - die area (goal)
     - 19,345 um2 (19,400)
     - 17,574 um2 (19,400)
     - 191,532 um2 (192,000)
     - 183,987 um2 (192,000)
   * - power, bench workload
     - 41.5 mW
     - 41.6 mW
     - 338.9 mW
     - 339.3 mW
   * - mutants caught, all / control
     - 28 / 20
     - 28 / 20
     - 26 / 16
     - 26 / 16
   * - planted faults caught
     - 
     - 
     - 9 of 9
     - 9 of 9

The project's own checks in the same run, both revisions:

.. code-block:: text

   revision A
   flat_timing func SS: PASS setup 8.6 ps (TNS 0.00, 0 ends), hold 16.0 ps (TNS 0.00, 0 ends)
   flat_timing func FF: PASS setup 160.3 ps (TNS 0.00, 0 ends), hold 8.7 ps (TNS 0.00, 0 ends)
   flat_timing shift SS: PASS setup 556.3 ps (TNS 0.00, 0 ends), hold 16.0 ps (TNS 0.00, 0 ends)
   flat_timing shift FF: PASS setup 688.5 ps (TNS 0.00, 0 ends), hold 8.7 ps (TNS 0.00, 0 ends)
   ir_split: PASS, worst rail 1.8993 % of 3 %
   check_views: PASS prc_slice revision A, 22 items
   check_views: PASS prc_top revision A, 34 items
   block as placed, build/prc_top/layout/revA/prc_top.v + 8 x prc_slice: SLVT 23112 of 264365 cells, 8.7% (limit 28%)

   revision B
   flat_timing func SS: PASS setup 10.1 ps (TNS 0.00, 0 ends), hold 19.9 ps (TNS 0.00, 0 ends)
   flat_timing func FF: PASS setup 151.1 ps (TNS 0.00, 0 ends), hold 5.1 ps (TNS 0.00, 0 ends)
   flat_timing shift SS: PASS setup 570.6 ps (TNS 0.00, 0 ends), hold 19.9 ps (TNS 0.00, 0 ends)
   flat_timing shift FF: PASS setup 693.5 ps (TNS 0.00, 0 ends), hold 5.1 ps (TNS 0.00, 0 ends)
   ir_split: PASS, worst rail 2.0874 % of 3 %
   check_views: PASS prc_slice revision B, 22 items
   check_views: PASS prc_top revision B, 34 items
   block as placed, build/prc_top/layout/revB/prc_top.v + 8 x prc_slice: SLVT 25450 of 271542 cells, 9.4% (limit 28%)

   pins of revision B against A
   check_floorplan: all checks pass for build/prc_top/layout/revB/6_final.def
   check_views: PASS prc_slice revision B against A, 4 items
   check_views: PASS prc_top revision B against A, 5 items

The floorplan and scan checks of both levels and the scan shift simulation
of every chain (4 in the slice, 20 at the top) passed in both revisions.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no test catches it
   * - slice
     - the accept counter's reset value
     - the reset sweep restarts the count before a port can see it
   * - slice
     - the no-install term of a fill's mark
     - can't be seen at the ports (see Marks and late lookups)
   * - top
     - the slice's fill length check
     - redundant at the top, whose fill return checks the TCAM's length first
   * - top
     - a counter carry (``BUMPS``)
     - needs 65,536 epoch changes
   * - top
     - a column register's reset
     - the register follows its input within the reset, so only a one-cycle
       core reset could show it
   * - top
     - a finished miss entry's turn
     - costs one cycle of an entry's retirement, which the specification does
       not time

The late flag that is never cleared on a repeat search, a survivor of run 13,
is now caught. The top's control set misses four: the late flag never set in
``u_slice5``, a pending hit count held, the crossing's ready held at 1, and a
counter carry.

What was not run again
----------------------

The protocol models (``make model``) were not run in this session; no
file of ``rtl/`` changed since they last passed. The bench in the four-state
simulator (``make bench-four-state``) was not run either, and the new cases
were built in Verilator only. Two premise checks of the new cases (the key
was not cached before, no other update came first after a core reset) were
not seen to fail. The timed mark cases use set clears only: after an epoch
change the sweep may remove an installed answer before the later lookup, in
an order that the interface does not give, which the specification now says. The Vt experiment on revision A's
top was judged by sign-off's ``slack`` check alone.

Release run
-----------

Sign-off refuses ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release run came after. It ran ``signoff run --release`` at each
configuration from a checkout of commit 8c0aef4, whose sign-off inputs equal
those of 61080df (only ``tools/README.rst`` differs), on run 14's layouts,
with four runs side by side and an integration run beside them:

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS prc_slice-B: 30 passed; not applicable: frozen, antenna, levels, faults

The two top runs were stopped by the kernel's out-of-memory killer about 15
minutes in (``Out of memory: Killed process 1941 (python3)``), after their
first checks had passed. Four sign-off runs and an integration run side by
side were more than the machine's 47 GB; two side by side had fitted in
run 14. The tops' release runs, and ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of the release commit, remain to be run before the tag.

The integration run (``.ci/run``) passed on a fresh clone of commit 859b78f,
whose sign-off inputs equal those of 61080df, with the same mutant counts as
run 14 at both levels.
