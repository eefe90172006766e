21: release run of release 1.2
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
50535b2, standing beside the locked limits, with an empty build folder:
synthesis once, then both revisions side by side on cores 0 to 6 and 7 to
13, each rebuilding release 1.0's slice and top to GDS, applying the ECO of
release 1.2 to that top, and running ``signoff run --release`` at the slice,
at release 1.0's top and at the ECO top, one after the other, then the
project's own checks on both tops; last the comparison of revision B's pins
against revision A's and of the ECO top's LEF and pin order against release
1.0's. It started at 23:16 UTC and took 11,959 s. Every figure below comes
from this run unless it says otherwise.

Commit 50535b2 differs from commit b30bc95 (run 20, stopped at the session
limit) in documents only; the inputs of every stage are those of run 19's
ECO layouts.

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
   ok   revision A prc_top.lef of release 1.2 equals release 1.0's
   ok   revision A prc_top_pins.txt of release 1.2 equals release 1.0's
   ok   revision B prc_top.lef of release 1.2 equals release 1.0's
   ok   revision B prc_top_pins.txt of release 1.2 equals release 1.0's
   signoff: both revisions took 11959 s

Each of the six reports (sign-off 1.6d) has ``"release": true`` and nothing
in ``not_run``. The ``lock`` check compared the locked limits at every
configuration, the 1.4 GHz grade's among them, and passed ("0 of 9 locked
files are missing or changed"). The ``record`` check compared every main
figure with runs/signoff.csv and passed at all six. ``signoff/pending`` is
empty.

Checks of the ECO top in revision A, in the order they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  structure    7 of 7 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  placement    4 of 4 items passed, 278 s
   PASS  crossings    6 of 6 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 489 s
   PASS  electrical   13 of 13 items passed, 491 s
   PASS  corners      11 of 11 items passed, 494 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  grid         7 of 7 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 563 s
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  bench        16 of 16 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  macros       7 of 7 items passed, 728 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  routing      6 of 6 items passed, 962 s
   PASS  exceptions   3 of 3 items passed, 1242 s
   PASS  clocks       16 of 16 items passed, 1243 s
   PASS  constrained  19 of 19 items passed, 1243 s
   PASS  sdc          23 of 23 items passed, 1245 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 3417 s
   PASS  drc          3 of 3 items passed, 3774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 608 s
   PASS  record       18 of 18 items passed, 0 s

Checks of the ECO top in revision B:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  frozen       7 of 7 items passed, 300 s
   PASS  bench        16 of 16 items passed, 447 s
   PASS  rtl          6 of 6 items passed, 447 s
   PASS  placement    4 of 4 items passed, 454 s
   PASS  grid         7 of 7 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 541 s
   PASS  parasitics   3 of 3 items passed, 588 s
   PASS  electrical   13 of 13 items passed, 590 s
   PASS  slack        36 of 36 items passed, 593 s
   PASS  corners      11 of 11 items passed, 594 s
   PASS  macros       7 of 7 items passed, 724 s
   PASS  power        4 of 4 items passed, 740 s
   PASS  lvs          7 of 7 items passed, 752 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1444 s
   PASS  exceptions   3 of 3 items passed, 1475 s
   PASS  clocks       16 of 16 items passed, 1476 s
   PASS  constrained  19 of 19 items passed, 1476 s
   PASS  sdc          23 of 23 items passed, 1484 s
   PASS  routing      6 of 6 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 3490 s
   PASS  drc          3 of 3 items passed, 3755 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 605 s
   PASS  record       18 of 18 items passed, 0 s

Items of the ECO top's report in revision A (revision B's differ only where
the table below says):

.. code-block:: text

   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes;
           0 frozen.except names that match no change
   goals: cells_added 186 (at most 190), cells_removed 0 (at most 0),
          cells_moved 0 (at most 0), die_area_um2 1.9153e+05 (at most 1.92e+05)
   crossings: other/hresetn 39 crossings; synchroniser/u_ahb_slave.request$* 3;
              qualified/u_ahb_slave.request_index* 44; unlisted/func 0
   mutants: all 26 of 30 caught (86.7%, at least 85); control 18 of 20 (90%)
   faults: 12 of 12 planted faults caught by the bench
   drc: 0 wires, vias or pins of the database missing from the GDS, 0 cells
        differ; deck of 258 rules on 389 of the die's 1944 windows

The crossing table shows ``hresetn`` reaching 39 flip-flops, all of the AHB
slave; the request's index, write bit and data are none of them.

Release 1.0 against release 1.2
-------------------------------

Sign-off's figures and the project's own checks, both releases from this
run. Release 1.0's top figures equal runs 15, 18 and 20's; release 1.2's
layout figures equal run 19's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 A
     - 1.2 A
     - 1.0 B
     - 1.2 B
   * - setup at SS with OCV
     - +5.3 ps
     - +5.5 ps
     - +21.1 ps
     - +18.9 ps
   * - hold at FF
     - +9.1 ps
     - +9.4 ps
     - +8.0 ps
     - +8.1 ps
   * - power on the workload, slices included
     - 338.9 mW
     - 339.0 mW
     - 339.3 mW
     - 339.4 mW
   * - top's cell area without macros
     - 5,502.9 um2
     - 5,526.0 um2
     - 5,592.0 um2
     - 5,615.2 um2
   * - top's placed cells
     - 32,517
     - 32,703
     - 33,790
     - 33,976
   * - top's synthesized cells
     - 22,201
     - 22,521
     - 22,201
     - 22,521
   * - cells added, removed, resized, moved (frozen)
     -
     - 186, 0, 0, 0
     -
     - 186, 0, 1, 0
   * - nets rerouted (frozen)
     -
     - 310
     -
     - 312
   * - IR drop, top, and both levels added
     - 1.53%, 1.90%
     - 1.53%, 1.90%
     - 1.73%, 2.09%
     - 1.73%, 2.09%
   * - flat timing, setup at SS and hold at FF
     - +8.6 ps, +8.7 ps
     - +5.1 ps, +7.3 ps
     - +10.1 ps, +5.1 ps
     - +9.1 ps, +4.9 ps
   * - SLVT share, top and block
     - 10.2%, 8.7%
     - 10.1%, 8.7%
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

The slices passed with setup +37.7 ps and +25.5 ps and hold +7.9 ps and
+8.5 ps, and with 27 of 30 mutants caught (control 20 of 20): survivors 17
(the update kind compare whose equivalence proof can stay undecided on a
loaded machine; README, Open items), 26 and 29, none proved equivalent in
this run, and mutant 9 set aside by sign-off's rule and redrawn. Run 18
caught 28.

The synthesized netlist of the ECO top has 22,521 cells here and 22,408 in
runs/signoff.csv, which run 19 wrote: run 19's sign-off read a netlist
synthesized before the last change to the ECO top's SDC (its record of
inputs names an SDC of another content). The layout stages take that SDC but
not this netlist, so they ran again and synthesis did not. This run
synthesized it from the committed inputs; the ``record`` check allows 448
cells of difference and passed. The layout, which the ECO builds from
release 1.0's routed top and the patch logic and not from this netlist, is
the same in both runs: each revision's DEF and final netlist are byte for
byte those that run 19 built.

Not run
-------

Nothing of ``make signoff`` was skipped. CI is recorded in the README.
