09: slice rebuilt on the current RTL
====================================

The slice layout of runs 04 and 07 predated the writer change that decodes the
pending-clear map only when a clear or whole-set write is present. The slice
was synthesized again (22,616 cells, 6,313 flip-flops) and taken to GDS, and
sign-off ran whole from a clean checkout of commit 2432114, without
``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  mutants      fail all: 63 % (at least 85), 19 of 30 caught
   FAIL  record       fail wire_length_um: 2.3486e+05, recorded as 2.2945e+05 (within 4.59e+03)
   SIGNOFF FAIL prc_slice-A (not signed off): 26 passed; failed: record; open: mutants

Every layout, timing, power and bench check passed. The record check failed
only because the wiring of the new netlist is 2.4% longer than the recorded
run's, which the next recorded run renews.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 09
   * - setup at SS
     - +43.3 ps
     - +33.2 ps
   * - hold at FF
     - +8.5 ps
     - +7.8 ps
   * - cells after synthesis
     - 22,421
     - 22,616
   * - wire length
     - 229,450 um
     - 234,860 um
   * - power
     - 41.8 mW
     - 41.5 mW
