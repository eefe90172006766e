16: the search-limit ECO on the routed top
==========================================

Release 1.1 adds ``SEARCH_LIMIT`` (specification, section Search limit) as an
ECO on the routed top of release 1.0. ``make`` rebuilds release 1.0 from
unchanged RTL, constraints and scripts; the rebuilt timing views of both
levels in both revisions equal the ones committed for release 1.0. The
change is ``eco/rtl.patch`` (and ``eco/tb.patch`` for the bench), applied to
a copy in ``build/eco``. The ECO stages are ``flow/prc_top_eco/``: ``patch``
(patch logic in, flip-flops on chains and clock leaves, legalized with every
other cell locked, changed nets routed incrementally), ``repair`` (timing
and electrical repair on the extracted patch, only where a check misses) and
``finish``. The figures below are the flow's own, at SS with OCV and at FF
with the input hold guard of the top's hold stage; sign-off's figures are in
run 17.

Where the patch is cut
----------------------

Synthesis names no combinational net of the top, so the patch is cut at pins
that survive it: flip-flop D and QN pins, clock-gate enables and ports. Each
changed unit's logic is a small module in ``flow/prc_top_eco/``, synthesized
alone and copied cell by cell, its flip-flops named as in the synthesis of
the patched RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cut
     - Cells (flip-flops)
   * - AHB slave
     - D of ``state[1:0]`` and ``error_out`` behind a decode of 0x020; write
       data bits 5:1 captured with the enable of bit 0, built from the
       state flip-flops
     - 36 (5)
   * - core registers
     - write data bits 5:1, ``SEARCH_LIMIT`` and the D of ``read_data[5:0]``
     - 52 (11)
   * - merge table
     - the queue's full flag: its functional loads read the limited queue
       ready, its D is held clear at the limit; open events from the two
       queue entries' clock-gate enables; release events from the fill
       channel's clock-gate enable without an update message
     - 79 (7)
   * - ports
     - buffers on ``hwdata[5:1]``, now read
     - 5

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS before repair (revision A)
     - Cause, and what followed
   * - 1: patch built for area, release taken from ``stage_valid``'s D,
       cells placed at the mean of all their neighbours
     - -1164.0 ps, ``u_reset.top_rst_n`` to ``at_limit``
     - The release event came through the fill return's reset and load
       logic and then a ripple of full adders, with a full adder's output
       driving a long wire (550 ps). Release taken from the fill channel's
       clock-gate enable instead, events made to select among values formed
       from registers, cells placed among their own unit only.
   * - 2: as 1 with those changes, late inputs at 450 ps
     - -121.3 ps, ``answered[3]`` through the act stage to ``open_count[5]``
     - The repair met setup (+1.7 ps) but its hold pass padded 1,232
       endpoints that met hold narrowly, with 934 buffers and 219 resized
       cells all over the top. The repair now runs only where the extracted
       patch misses. Sign-off then found 33 pins over the slew limit on the
       patch's nets, so the repair stage fixes the new nets' slews too;
       after that revision B ended at -0.3 ps.
   * - 3: events at 600 ps
     - -202.8 ps, ``open_count[1]`` to ``at_limit``
     - The events were fast, but the compare of the count with the limit
       came out 19 gates deep: the estimate that synthesis builds small logic
       by reads wires far shorter than the spine's.
   * - 4: patch logic synthesized against a 600 ps core clock, events at
       420 ps
     - +1.8 ps (A), +16.4 ps (B): release 1.0's own worst paths
     - Met before repair in both revisions. The repair fixes the slews of
       the new nets alone.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - cells added
     - 172 (23 flip-flops)
     - 172 (23 flip-flops)
   * - nets routed in the patch stage
     - 237, no router violation
     - 237, no router violation
   * - repair
     - 4 new inverters resized, 1 new cell moved, 17 nets routed again
     - 1 start cell resized (``_23936_``, to SLVT), 4 new inverters
       resized, 20 nets routed again
   * - start cells moved
     - 0
     - 0
   * - setup at SS, hold at FF (flow, final)
     - +1.8 ps, +5.6 ps
     - +16.4 ps, +4.1 ps
   * - release 1.0's top (flow, final)
     - +1.8 ps, +8.7 ps
     - +16.4 ps, +8.2 ps
   * - slew and load violations
     - 0
     - 0

The FF hold figures of release 1.1 include the hold guard of 10 ps on the
lookup inputs, which release 1.0's final report leaves out, so the two rows
are not comparable for hold; sign-off's figures in run 17 are.

The new flip-flops sit on chain 16 (18 on ``clk``) and chain 19 (5 on
``hclk``). The scan shift simulation passed on both revisions' final
netlists with every flop in its place (chain lengths 2,785 and 57), and the
floorplan and scan check passed on the final DEFs.

Release 1.0's bench on the new RTL
----------------------------------

Release 1.0's bench, unchanged, was run by sign-off's bench and gatesim
checks on the patched RTL and on the ECO's synthesized and final netlists
of revision A (``-D copy=build/eco_bench10``, made with ``ECO_TB_PATCH=``).
Eleven of its twelve runs pass on all three, from every start state. The
``registers`` run fails at one check and no other:

.. code-block:: text

   CHECK FAIL edge 1677: unmapped address ( read 020, hsize 2) got OKAY, expected ERROR
   run registers: 2178 core cycles, 1 core resets, 51 fabric transfers (10 ERROR)

That read is the change itself: release 1.1 maps 0x020. The bench of
release 1.1 reads ``SEARCH_LIMIT`` there and keeps an unmapped read at
0x024. Sign-off's bench also allows at most twelve runs, so the search-limit
cases run after the ``registers`` and ``reset_fabric`` runs' own cases
rather than as runs of their own.

Not run here
------------

Revision B's netlists were not simulated with release 1.0's unchanged
bench. DRC ran on revision A's ECO layout only (passed, 3,238 s); both
revisions' DRC is in run 17.
