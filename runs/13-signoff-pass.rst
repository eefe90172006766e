13: the slice signs off, and the bench reaches the mutant bar at the top
=========================================================================

The previous record left both levels open on the mutant bars alone. The
bench gained directed cases in two steps, each written from the
specification, and each level was then signed off whole with ``--record``
from a clean checkout: the slice in both revisions from commit 9d9d7ac and
the top in both revisions from commit 951a4f7. The layouts are those of
run 12 (revision A of commit e856f4b, revision B of commit 9a5fb0d); no
file of ``rtl/``, ``constraints/`` or ``flow/`` changed since.

.. code-block:: text

   SIGNOFF PASS prc_slice-A: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prc_slice-B: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prc_top-A: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS prc_top-B: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants
-------

An integration run of the previous commit failed because the slice's
pending mutant row no longer failed there: one mutant (an update kind
compare) that a loaded machine had left undecided was proved equivalent
and redrawn, and its replacement was caught, which gave 26 of 30. The
proof's time-out makes the count move with the load, so the bench needed
margin, not a row.

.. list-table::
   :header-rows: 1

   * - Bench
     - Slice, all / control
     - Top, all / control
     - Caught anew
   * - 7d6bf14 (run 12)
     - 25 or 26 / 19
     - 23 / 16
     - 
   * - 9d9d7ac
     - 27 / 19
     - 23 / 16
     - search order among more than eight waiting entries
   * - 0b8929e
     - 27 / 19
     - 26 / 16
     - answers one a cycle, a pseudo-LRU row's clock enable, a tree bit's update

The new cases: the exact order of the searches that leave a slice with
more than eight entries waiting, every miss entry and waiting slot of
every slice in use with answers out of order behind stalled response
ports, invalid and short answer lengths in both families, late lookups
around two updates, searches queued in the top across a core reset,
answers back to back behind stalled ports, the response port's answer
rate (one a cycle, which the specification now states), and the exact
pseudo-LRU victim in all 256 sets of every slice. Each was seen to fail
on a mutant or on a fault planted in a scratch copy of the RTL. Sign-off's
bench check takes 31 s for the twelve runs.

The survivors that stand, and why:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no test catches it
   * - slice
     - the accept counter's reset value
     - the reset sweep restarts the count before a port can see it
   * - slice
     - a late flag cleared on a repeat search
     - no case found from the specification that tells it apart
   * - slice
     - the no-install mark of a fill
     - no case found from the specification that tells it apart
   * - top
     - the slice's fill length check
     - redundant at the top, whose fill return checks the TCAM's length first
   * - top
     - a counter carry
     - needs 65,536 events
   * - top
     - a column register's reset
     - the register follows its input within the reset, so only a one-cycle core reset could show it
   * - top
     - a finished miss entry's turn
     - costs one cycle of an entry's retirement, which the specification does not time

Sign-off figures
----------------

The layouts did not change, and every figure that run 12 recorded came out
the same (``runs/signoff.csv`` is unchanged by the ``--record`` of these
runs). The top's power and IR checks counted each slice at its own run's
power in both revisions this time, since the slices' runs had ended first.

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
   * - power, bench workload
     - 41.5 mW
     - 41.6 mW
     - 338.9 mW
     - 339.3 mW
   * - mutants caught, all modules / control
     - 27 / 19
     - 27 / 19
     - 26 / 16
     - 26 / 16

The top's ``levels`` and ``mutants`` checks now pass (log of top A, then
the items of its ``report.json``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3675 s
   PASS  levels       1 of 1 items passed, 0 s

   mutants/all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   mutants/control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   levels/prc_slice: build/signoff/prc_slice-A/report.json says PASS

The slice's whole runs used the bench of 9d9d7ac. The bench of 0b8929e,
run on the slice with ``--only bench,coverage,gatesim,mutants``, passes all
four (27 of 30 and 19 of 20), and the integration run of commit 951a4f7 on
a fresh clone passed in 32 minutes with the same mutant counts at both
levels.

Checks added to the project's own
---------------------------------

The scan shift simulation now also checks each flop's place in its chain:
it samples every chain flop over the last 48 shift cycles and matches its
bits to its position in the stitched order, through the slice copies at
the top. A case that exchanges two flops of one chain passes the
end-to-end shift and fails the order check on that chain alone, at both
levels. Both levels pass in both revisions (``make scan-shift-slice
scan-shift-top``, 3 s and 18 s).

What was stopped
----------------

A first pair of top runs was stopped soon after it began: its pending list
still held the top's mutant row, which the bench of that commit no longer
fails, so the runs could only have ended in FAIL. The pending list was
emptied (commit 951a4f7) and the runs started again.

The IR split on these runs' reports (``make ir-split``) gives the same sums
as run 12:

.. code-block:: text

   VDD: slice 0.3737 % (2.62 mV at clkbuf_leaf_0_clk (48.276, 141.75)) + top 1.5256 % (10.7 mV at u_slice4 (66.528, 79.737)) = 1.8993 % (at most 3), ok
   ir_split: PASS, worst rail 1.8993 % of 3 %
   VDD: slice 0.3601 % (2.52 mV at clkbuf_leaf_1_clk (68.472, 33.21)) + top 1.7273 % (12.1 mV at u_slice0 (66.528, 284.763)) = 2.0874 % (at most 3), ok
   ir_split: PASS, worst rail 2.0874 % of 3 %

Flat timing, the floorplan, scan and Vt checks were not run again, since
the layouts are those of run 12.
