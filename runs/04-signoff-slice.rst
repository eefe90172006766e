04: first whole sign-off of the slice
=====================================

``signoff run signoff/prc_slice.toml`` on the revision A slice of run 03 gave
SIGNOFF FAIL with 26 checks passed and two failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1343 s
           fail all: 56.667 % (at least 85), 17 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prc_slice-A

Everything else passed, among it bench, gatesim (24 runs), coverage (100% of
lines and branches), equivalence and the RTL check, crossings, slack in both
modes at SS, TT and FF (setup +43.3 ps, hold +8.5 ps), clocks, electrical,
DRC (0 violations beyond the 19,688 markers of rules that stock blocks break
too, on 42 of 208 windows) and LVS (the SRAM as a black box), and static IR
drop (0.43% against the slice's 0.8%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (synthesis)
     - 22,421
   * - registers
     - 6,313
   * - utilization
     - 53.9%
   * - clock latency, SS
     - 239 ps
   * - port skew
     - 14 ps
   * - power on the workload
     - 41.8 mW (34.0 mW of it the four SRAMs at 5 mW each, estimated)

The control mutants passed (85%). Of the thirteen surviving mutants over all
modules, most change the pseudo-LRU victim or the way a fill goes to, which
costs hits but never gives a wrong answer. The bench checks answers, not
which line is evicted, so it can't see them. Others are a late-slot flag, a
recheck term and an ``fu_kind`` compare. They need directed tests. The record
check needs a run with ``--record`` once the figures settle.
