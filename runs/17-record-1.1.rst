17: record run of both releases
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
a04dcbd (with the locked limits beside it), from an empty build folder:
synthesis once, then both revisions side by side, each building release
1.0's slice and top and applying the search-limit ECO, then sign-off at the
slice, the release 1.0 top and the ECO top, and the project's own checks.
It took 8,582 s. The later commits before this record change CI, the order
of the tops in ``make signoff`` and documents only.

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS prc_top-A: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS prc_top_eco-A: 32 passed; not applicable: antenna, record
   signoff: revision A passed
   SIGNOFF PASS prc_slice-B: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS prc_top_eco-B: 32 passed; not applicable: antenna, record
   signoff: ir-split failed
   signoff: revision B failed
   signoff: both revisions took 8582 s

What failed
-----------

The four tops ran side by side, two in each revision, and the kernel's
out-of-memory killer ended release 1.0's top run of revision B (a 9.1 GB
process) after nine checks. That run left no report, so the IR split of
release 1.0 in revision B had nothing to read and failed. Every other check
of the run passed. ``make signoff`` now runs the two tops of a revision one
after the other. Release 1.0's top of revision B was therefore not signed
off with the new bench in this run; its layout is unchanged, and it passed
gate-level simulation of the new bench (run 16's session).

Release 1.0 against release 1.1
-------------------------------

Sign-off's figures, release 1.0 from runs/signoff.csv (run 14, equal in
run 15 and, for revision A, in this run), release 1.1 from this run:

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
     - 5,592 um2
     - 5,614.0 um2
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

The ECO's frozen check kept ports, pins, pin order, outline, placement and
clock tree in both revisions, with the 23 new flip-flops as the only clock
sinks added; its goals (cells added at most 180, none removed or moved)
passed. Its mutant, coverage, fault (twelve), gate-level, equivalence and
RTL checks passed on the patched RTL and bench. The scan shift simulation,
floorplan and scan check, flat timing, view read-back and Vt check passed on
the ECO's layouts, and ``make compare-pins-eco`` found no moved pin and the
LEF and pin order of both revisions equal to release 1.0's.

Flat timing of the ECO top in revision A fell to +0.8 ps, at the output
``tcam_req_key[9]``, which had +19.8 ps in release 1.0. The path itself did
not change (812.4 against 812.1 ps of arrival); its required time moved
18.8 ps earlier. The output budgets count from the register nearest the
mean clock arrival, and adding sinks to three clock leaves moved that
choice. Sign-off's own timing of the ECO top, which counts from the same
rule, gained 3 ps in revision A and lost 2.2 ps in revision B.

runs/signoff.csv gains the rows of ``prc_top_eco-A`` and ``prc_top_eco-B``;
the other rows did not change.

Not run
-------

Release 1.0's top of revision B (killed, above). The release run of both
releases, with sign-off's release bars, remains.
