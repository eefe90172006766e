18: release run of release 1.1
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
a34da91, standing beside the locked limits, with an empty build folder:
synthesis once, then both revisions side by side, each rebuilding release
1.0's slice and top to GDS, applying the search-limit ECO to that top, and
running ``signoff run --release`` at the slice, at release 1.0's top and at
the ECO top, one after the other, then the project's own checks on both
tops; last the comparison of revision B's pins against revision A's and of
the ECO top's LEF and pin order against release 1.0's. It took 9,339 s.
Every figure below comes from this run unless it says otherwise.

Commit a34da91 differs from commit a04dcbd (run 17) in the bench patch of
release 1.1 (``eco/tb.patch``, below), the order of the tops in ``make
signoff`` (one after the other), CI's package list (patch), the ECO top's
rows in runs/signoff.csv (written by run 17) and documents. ``rtl/``,
``tb/``, the constraints, the flow, the ECO stages and ``eco/rtl.patch`` are
those of run 17.

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-A: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS prc_top_eco-A: 33 passed; not applicable: antenna
   signoff: revision A passed
   SIGNOFF PASS prc_slice-B: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-B: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS prc_top_eco-B: 33 passed; not applicable: antenna
   signoff: revision B passed
   check_views: PASS prc_slice revision B against A, 4 items
   check_views: PASS prc_top revision B against A, 5 items
   ok   revision A prc_top.lef of release 1.1 equals release 1.0's
   ok   revision A prc_top_pins.txt of release 1.1 equals release 1.0's
   ok   revision B prc_top.lef of release 1.1 equals release 1.0's
   ok   revision B prc_top_pins.txt of release 1.1 equals release 1.0's
   signoff: both revisions took 9339 s

Each of the six reports has ``"release": true`` and nothing in ``not_run``.
The ``lock`` check compared the locked limits at every configuration and
passed ("0 of 2 locked files are missing or changed"; the ECO top's
configuration includes the locked top limits unchanged). The ``record`` check compared every main figure
with runs/signoff.csv and passed at all six. ``signoff/pending`` is empty.

Excerpt of the ECO top's report in revision A:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  bench        16 of 16 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 3065 s
   PASS  drc          3 of 3 items passed, 3215 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 518 s
   PASS  record       18 of 18 items passed, 0 s
   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes;
           0 frozen.except names that match no change
   goals: cells_added 178 (at most 180), cells_removed 0 (at most 0),
          cells_moved 0 (at most 0), die_area_um2 1.9153e+05 (at most 1.92e+05)

Release 1.0 against release 1.1
-------------------------------

Sign-off's figures and the project's own checks, both releases from this
run. Release 1.0's figures equal run 15's (its release run) and run 17's;
release 1.1's equal run 17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 A
     - 1.1 A
     - 1.0 B
     - 1.1 B
   * - setup at SS with OCV
     - +5.3 ps
     - +8.3 ps
     - +21.1 ps
     - +18.9 ps
   * - hold at FF
     - +9.1 ps
     - +9.5 ps
     - +8.0 ps
     - +8.0 ps
   * - power on the workload, slices included
     - 338.9 mW
     - 339.0 mW
     - 339.3 mW
     - 339.4 mW
   * - top's cell area without macros
     - 5,502.9 um2
     - 5,524.9 um2
     - 5,592.0 um2
     - 5,614.0 um2
   * - top's placed cells
     - 32,517
     - 32,695
     - 33,790
     - 33,968
   * - top's synthesized cells
     - 22,201
     - 22,328
     - 22,201
     - 22,328
   * - cells added, removed, resized, moved (frozen)
     -
     - 178, 0, 0, 0
     -
     - 178, 0, 1, 0
   * - nets rerouted (frozen)
     -
     - 278
     -
     - 285
   * - IR drop, top, and both levels added
     - 1.53%, 1.90%
     - 1.53%, 1.90%
     - 1.73%, 2.09%
     - 1.73%, 2.09%
   * - flat timing, setup at SS and hold at FF
     - +8.6 ps, +8.7 ps
     - +0.8 ps, +7.4 ps
     - +10.1 ps, +5.1 ps
     - +9.9 ps, +4.6 ps
   * - SLVT share, top and block
     - 10.2%, 8.7%
     - 10.2%, 8.7%
     - 9.2%, 9.4%
     - 9.2%, 9.4%
   * - scan chains 16 to 19 (lengths)
     - 2,767, 2,767, 2,768, 52
     - 2,785, 2,767, 2,768, 57
     - same as A
     - same as A
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26, 18
     - 26, 18

The ECO's cost in revision A is 178 cells (22 um2 of cell area) and
0.05 mW, and no slack at sign-off (setup gained 3.0 ps, hold 0.4 ps); in
revision B it is 178 cells and one resized, 22 um2, 0.04 mW and 2.2 ps of
setup, with hold unchanged. Flat timing of the ECO top in revision A is +0.8 ps against
+8.6 ps, because the output budgets' reference register moved (run 17 gives
the path); it passes.

The slices passed with 28 of 30 mutants caught (one more proved equivalent,
one set aside by sign-off's rule and redrawn); run 15 caught 27, when the
equivalence proof of one mutant stayed undecided.

Mutants of the new logic
------------------------

Sign-off's draw at the ECO top is the same 30 and 20 mutants as at release
1.0's top: none of them lies in the search-limit logic, and the survivors are
release 1.0's (runs/14 gives each with its reason). The new logic is
exercised by the twelve planted faults (three of the search limit, two of
the patched slave's first access) and by the bench's search-limit cases. A
merge table whose ``at_limit`` lets a waiting search go one cycle late
after a freed entry passed the bench of run 17 and fails the bench of this
commit in the ``registers`` run (a search valid 6 cycles after the answer
where the specification gives 5); it was made by hand in a scratch copy and
is not part of the repository.

Not run
-------

Nothing of ``make signoff`` was skipped. CI is recorded in the README.
