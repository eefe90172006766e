12: whole sign-off of both levels in both revisions
===================================================

Each configuration was signed off whole with ``--record``, from clean
checkouts: revision A from commit 351f439 (layouts of commit e856f4b),
revision B from commit 380f63d (layouts built by the flow of commit 9a5fb0d;
rebuilt afterwards by the flow of commit e856f4b, whose change names added
port buffers without brackets, both levels' final DEF and netlist came out the
same, line for line). The testbench in these runs is that of commit 380f63d. A first
run of the top of revision A was stopped by the kernel's out-of-memory killer
with four sign-off runs side by side, and a second was stopped because its
DRC, at three windows in parallel, would have run four hours. The third ran
with eight.

.. code-block:: text

   SIGNOFF OPEN prc_slice-A (not signed off): 26 passed; open: mutants
   SIGNOFF OPEN prc_slice-B (not signed off): 26 passed; open: mutants
   SIGNOFF OPEN prc_top-B (not signed off): 27 passed; open: mutants, levels
   SIGNOFF OPEN prc_top-A (not signed off): 27 passed; open: mutants, levels

A first slice run on the layout before commit e856f4b failed its parasitics
check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 2 of 29693 loaded nets have no or partial parasitics (unrouted or open?): fu_key[64], fu_key_64__port7145

Both nets were routed. The flow had named the buffer that it put back on that
port ``fu_key[64]_port_buffer``, and sign-off's extraction lost the nets of an
instance whose name looks like a bus bit. Commit e856f4b names such buffers
without brackets, and the rebuilt slice passes.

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
   * - DRC beyond a stock block's classes
     - none
     - none
     - none
     - none
   * - utilization (sign-off's measure, macros included)
     - 54.1%
     - 59.9%
     - 
     - 
   * - mutants caught, all modules
     - 19 of 30
     - 19 of 30
     - 24 of 30
     - 24 of 30

The project's own checks on the same layouts: flat timing passes in both
modes at SS and FF (revision A setup +8.6 ps and hold +8.7 ps, revision B
+10.1 ps and +5.1 ps), the scan shift simulation passes on all chains of both
levels, and the IR split adds 0.37% and 1.53% in revision A and 0.36%
and 1.73% in revision B (``make ir-split``), 1.90% and 2.09% in all, against
3%.

The whole run of the top of revision B reached its power and IR checks before
the slice's own run of revision B had ended, so it counted the top's cells
alone (6.7 mW) and read a drop of 0.22%. Those two checks were run again with
``--only power,ir --record`` once the slice's report stood, and counted each
slice at its own run's power (339.3 mW in all), which gives the 1.73% above.

The mutant figures of these runs come from the bench of commit 380f63d. The
bench of commit 7d6bf14, run with ``--only bench,coverage,gatesim,mutants``,
gives 25 of 30 in the slice (control 19 of 20) and 23 of 30 at the top (control passing), and passes bench, coverage and gate-level simulation at both levels.
