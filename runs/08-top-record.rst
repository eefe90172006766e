08: top sign-off with the figures recorded
==========================================

The top with the denser spine straps of run 06 was signed off from a clean
checkout of commit 3073da7 with ``--record``. It gave SIGNOFF FAIL only on the
record check, which asked for its pending row to be removed once the figures
were written. Everything else passed or was open as listed:

.. code-block:: text

   OPEN  slack    fail hold/func/FF: -0.006722 ns, lkp1_rsp_ready to u_slice1/lkp_rsp_ready;
                  10 of 18559 endpoints miss
   OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  drc      fail rule/M7.W.2: 635; fail rule/V6.S.1-2-3: 18196
   OPEN  levels   fail prc_slice: build/signoff/prc_slice-A/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 08
   * - setup at SS
     - +23.8 ps
     - +31.5 ps
   * - hold at FF
     - -0.5 ps
     - -6.7 ps
   * - static IR drop
     - 2.24% (top's own power)
     - 2.06% (with 41.8 mW for each slice)
   * - coverage, lines and branches
     - 
     - 99.8%, 99.7%
   * - mutants, all and control
     - 56.7%, 
     - 80%, 70%

The drop now counts each slice at the power of its own run, 341 mW in all
against 6.9 mW for the top's cells alone, and still passes with the denser
straps. The mutant figures differ from run 05 because run 05 read a
testbench still being edited.
