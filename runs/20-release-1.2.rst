20: release run of release 1.2
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
b30bc95, standing beside the locked limits, with an empty build folder:
synthesis once, then both revisions side by side on cores 0 to 6 and 7 to
13, each rebuilding release 1.0's slice and top to GDS, applying the ECO of
release 1.2 to that top, and running ``signoff run --release`` at the slice,
at release 1.0's top and at the ECO top, one after the other, then the
project's own checks on both tops. It started at 19:08 and was stopped at
about 22:10 UTC, when the session had to end, while the ECO tops' sign-off
was still running. Every
figure below comes from this run unless it says otherwise.

Commit b30bc95 differs from the inputs of run 19's layouts in the ECO
top's cells-added goal (190), runs/signoff.csv (written by run 19) and
documents.

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-A: 32 passed; not applicable: frozen, antenna
   (prc_top_eco-A: no verdict, the run was stopped; 29 checks had ended)
   SIGNOFF PASS prc_slice-B: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS prc_top-B: 32 passed; not applicable: frozen, antenna
   (prc_top_eco-B: no verdict, the run was stopped; 29 checks had ended)

Each report shown has ``"release": true`` and nothing in ``not_run``, and
``lock`` compared the locked limits, the 1.4 GHz grade's among them. Release
1.0's figures equal run 18's: setup +37.7 and +25.5 ps at the slices, +5.3
and +21.1 ps at the tops, hold +7.9, +8.5, +9.1 and +8.0 ps.


Checks of the ECO top in revision A that had ended:

.. code-block:: text

   PASS lock 2 of 2 items passed, 1 s
   PASS rebuilt 3 of 3 items passed, 6 s
   PASS size 2 of 2 items passed, 63 s
   PASS structure 7 of 7 items passed, 76 s
   N/A antenna the kit has no antenna rules
   PASS design 14 of 14 items passed, 79 s
   PASS equiv 6 of 6 items passed, 227 s
   PASS frozen 7 of 7 items passed, 239 s
   PASS placement 4 of 4 items passed, 279 s
   PASS crossings 6 of 6 items passed, 503 s
   PASS grid 7 of 7 items passed, 515 s
   PASS macros 7 of 7 items passed, 546 s
   PASS coverage 3 of 3 items passed, 592 s
   PASS bench 16 of 16 items passed, 596 s
   PASS parasitics 3 of 3 items passed, 608 s
   PASS electrical 13 of 13 items passed, 608 s
   PASS corners 11 of 11 items passed, 610 s
   PASS slack 36 of 36 items passed, 611 s
   PASS lvs 7 of 7 items passed, 850 s
   PASS power 4 of 4 items passed, 942 s
   PASS rtl 6 of 6 items passed, 949 s
   PASS routing 6 of 6 items passed, 1414 s
   PASS exceptions 3 of 3 items passed, 1590 s
   PASS constrained 19 of 19 items passed, 1591 s
   PASS clocks 16 of 16 items passed, 1591 s
   PASS sdc 23 of 23 items passed, 1593 s
   PASS gatesim 24 of 24 items passed, 1631 s
   PASS ir 2 of 2 items passed, 1674 s
   PASS mutants 2 of 2 items passed, 3795 s

Checks of the ECO top in revision B that had ended:

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   PASS rebuilt 3 of 3 items passed, 6 s
   PASS size 2 of 2 items passed, 52 s
   PASS structure 7 of 7 items passed, 58 s
   PASS design 14 of 14 items passed, 68 s
   N/A antenna the kit has no antenna rules
   PASS crossings 6 of 6 items passed, 157 s
   PASS placement 4 of 4 items passed, 216 s
   PASS equiv 6 of 6 items passed, 226 s
   PASS frozen 7 of 7 items passed, 359 s
   PASS bench 16 of 16 items passed, 632 s
   PASS rtl 6 of 6 items passed, 647 s
   PASS grid 7 of 7 items passed, 758 s
   PASS macros 7 of 7 items passed, 802 s
   PASS parasitics 3 of 3 items passed, 818 s
   PASS electrical 13 of 13 items passed, 819 s
   PASS slack 36 of 36 items passed, 822 s
   PASS corners 11 of 11 items passed, 823 s
   PASS coverage 3 of 3 items passed, 847 s
   PASS lvs 7 of 7 items passed, 902 s
   PASS power 4 of 4 items passed, 1188 s
   PASS exceptions 3 of 3 items passed, 1606 s
   PASS clocks 16 of 16 items passed, 1606 s
   PASS constrained 19 of 19 items passed, 1606 s
   PASS sdc 23 of 23 items passed, 1608 s
   PASS routing 6 of 6 items passed, 1676 s
   PASS ir 2 of 2 items passed, 1708 s
   PASS gatesim 24 of 24 items passed, 1710 s
   PASS mutants 2 of 2 items passed, 3840 s

No check of the ECO top had failed when the run was stopped. Still to come
were ``drc``, ``goals``, ``faults``, ``levels`` and ``record`` at both ECO
tops, then the project's own checks of both releases' layouts (floorplan
and scan checks, scan shift, flat timing, IR split, view read-back, Vt
shares) and the pin comparisons. Run 19 ran all of these on the same ECO
layouts: ``drc`` and ``faults`` (12 of 12) passed, ``goals`` missed only the
cells-added goal that commit 9bf8270 raised, ``levels`` failed only on that
run's slice reports, and the project's own checks of the ECO top passed.
The release 1.0 tops and the slices passed in full here.

Not run
-------

The rest of the ECO tops' sign-off and the project's own checks above,
because the session had to end while they ran. Release 1.2 is therefore not
yet signed off with the release bars; the next session starts the release
run again first.
