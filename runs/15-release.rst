15: release run of release 1.0
==============================

Release 1.0 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 7ae266a, with an empty build folder: synthesis once,
then both revisions side by side (layout with four threads, then
``signoff run --release`` at the slice and at the top, then the project's
own checks), and last the pin comparison of revision B against revision A.
Commit 7ae266a's RTL, constraints, flow and tool scripts, testbench,
sign-off configuration, runs/signoff.csv and views equal those of commit
61080df (run 14); it differs from it in documents only. Every figure below
comes from this run unless it says otherwise.

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-A: 31 passed; not applicable: lock, frozen, antenna
   signoff: revision A passed
   SIGNOFF PASS prc_slice-B: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-B: 31 passed; not applicable: lock, frozen, antenna
   signoff: revision B passed
   check_views: PASS prc_slice revision B against A, 4 items
   check_views: PASS prc_top revision B against A, 5 items
   signoff: both revisions took 6523 s

Each report has ``"release": true`` and nothing in ``not_run``; the
``record`` check compared every main figure with runs/signoff.csv and
passed at all four configurations. ``signoff/pending`` is empty.

The lock check
--------------

The clone stood in a folder with no locked limits beside it, so sign-off's
``lock`` check had nothing to compare and was not applicable ("there is no
../shared/lock, so nothing was compared"). In run 14 it passed. After the
run, ``signoff lock`` in the working tree, whose ``signoff/`` folder equals
commit 7ae266a's, ended ``LOCK PASS`` (0 of 2 locked files missing or
changed). The lock was therefore compared once, outside the release run,
and not inside it.

Figures against run 14
----------------------

The reports of this run and of run 14 were compared input by input and
figure by figure:

- Inputs: each report lists the content hash of every file that sign-off
  read (40 at a slice, 54 at a top). All are equal to run 14's except the
  GDS files, whose library and structure records carry the time they were
  written. The layout viewer's database comparison found the same drawn
  content in all four GDS files of the two runs (it reported a difference
  between revision A's and revision B's slice, as it must).
- Figures: every figure is equal to run 14's except the bench's simulation
  time (33.9 to 36.5 s in run 14, 36.6 to 41.2 s here) and the slice's
  mutant count (below).

So the layouts, timing, power, IR drop, DRC, LVS, coverage, faults and
rebuilt views of release 1.0 are those of run 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice A
     - slice B
     - top A
     - top B
   * - setup slack, SS (ps)
     - +37.7
     - +25.5
     - +5.3
     - +21.1
   * - hold slack, FF (ps)
     - +7.9
     - +8.5
     - +9.1
     - +8.0
   * - static IR drop (% of VDD)
     - 0.37
     - 0.36
     - 1.53
     - 1.73
   * - power (mW)
     - 41.54
     - 41.58
     - 338.92
     - 339.32
   * - die area (um2)
     - 19,345
     - 17,574
     - 191,532
     - 183,987
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - planted reset faults
     -
     -
     - 9 of 9
     - 9 of 9

The slice's mutant count
------------------------

At both slices 27 of 30 mutants were caught (90%, bar 85%), against 28 in
run 14. The difference is mutant 17, the update kind compare of the miss
table (``fu_kind[0]`` stuck at 0 in ``fu_kind == 2'd2``). In run 14 its
equivalence proof ended "equivalent"; here the proof stopped at its frame
limit without a decision ("Reached limit on the number of timeframes"), so
sign-off counts it as a survivor. This is the weakness that the README
lists: on a loaded machine that proof can stay undecided, and the count then
drops by one. The other two survivors are run 14's (the accept counter's
reset value and the no-install term of a fill's mark). The top's survivors
are run 14's four of the whole draw and four of the control draw.

The project's own checks
------------------------

.. code-block:: text

   flat_timing func SS: PASS setup 8.6 ps (TNS 0.00, 0 ends), hold 16.0 ps (TNS 0.00, 0 ends)     (revision A)
   flat_timing func FF: PASS setup 160.3 ps (TNS 0.00, 0 ends), hold 8.7 ps (TNS 0.00, 0 ends)
   ir_split: PASS, worst rail 1.8993 % of 3 %
   check_views: PASS prc_slice revision A, 22 items
   check_views: PASS prc_top revision A, 34 items
   flat_timing func SS: PASS setup 10.1 ps (TNS 0.00, 0 ends), hold 19.9 ps (TNS 0.00, 0 ends)    (revision B)
   flat_timing func FF: PASS setup 151.1 ps (TNS 0.00, 0 ends), hold 5.1 ps (TNS 0.00, 0 ends)
   ir_split: PASS, worst rail 2.0874 % of 3 %
   check_views: PASS prc_slice revision B, 22 items
   check_views: PASS prc_top revision B, 34 items

The floorplan and scan checks of both levels, the scan shift simulation of
both levels (4 chains in the slice, 20 at the top, every chain passing) and
the Vt shares passed in both revisions, with run 14's figures: SLVT
8.5%, 10.2% and 8.7% of the block's 264,365 cells in revision A; 9.4%,
9.2% and 9.4% of 271,542 in revision B (limit 28%).

Other runs of this session
--------------------------

On the same commit's RTL and bench, one core beside the release run:

- ``make model``, one thread: messages, 2,618,888 states in 126 s, and
  pipeline, 8,667,715 states in 468 s, both "No error found". The time-out
  was raised to 2,400 s for the single thread (``MODEL_TIMEOUT=2400``).
- ``make bench-four-state``: all twelve runs BENCH PASS in the four-state
  simulator (3.3 to 8.1 s each), with the same figures as in Verilator
  (1190.48 lookups per us, hit latency 5, acknowledgement at most 7).
- The two premise checks of the bench's first update after a core reset,
  each planted in a scratch clone and run in the four-state simulator
  (``reset_core``): a slice writer that drops every fill made "slice 0 did
  not cache ... before the first update after a core reset" fail in all
  eight slices, and a second update before the planned one made "another
  update came before the first one after a core reset" fail. Both premise
  checks are now seen to fail.

Integration run on the tag
--------------------------

``.ci/run`` passed (exit 0, 1,931 s) on a fresh clone of the tag ``v1.0``
(commit 983e27b), with an empty HOME and eight cores: slice mutants 28 of 30
(the update kind compare proved equivalent there), control 20 of 20; top
mutants 26 of 30, control 16 of 20; the slice through placement, its
equivalence with the RTL, the floorplan, scan and Vt checks, early sign-off
of both levels, and the IR split, view and pin checks on their own cases.

Not landed
----------

A further revision of the bench (late lookups in every waiting slot of
every slice, stalled response ports in every slice) stays outside the
release and is not committed. Run on its own in a scratch clone, it passed
every run in the four-state simulator with seeds 1, 2 and 3, kept coverage
at 100% (slice) and 99.8% / 99.7% (top), caught the nine planted reset
faults, and raised the top's control mutants from 16 to 18 of 20 (the free
slot taken in ``u_slice5`` and the response's waiting flag in ``u_slice3``
are now caught; the whole draw stays at 26 of 30) with the slice at 28 of
30. Its gate-level simulation was started and stopped unfinished when the
session's time ran short, so it was not run; until it is, the bench of the
release stands.
