19: layout and record run of release 1.2's ECO top
==================================================

Release 1.2 mends a fault that releases 1.0 and 1.1 share: the AHB slave
raised its request to the core registers and loaded the request's fields at
the same ``hclk`` edge, both under ``hresetn``, so an asynchronous assertion
inside that edge's window could send the core a request made of two accesses.
The fields now load with no term of ``hresetn`` (commits 4b5d004 and 4a583ee;
the specification, section Clocks, resets and modes, gives the design).

The build folder was empty (the machine was new), so release 1.0's slice and
top were rebuilt from commit 4158e9e's unchanged inputs, in a few minutes a
revision. The ECO stages then ran on them with the inputs of commit aa762a0,
which are those of every later commit. Sign-off ran at both slices and then
at the ECO top with ``--record``, revisions side by side on cores 0 to 6 and
7 to 13, six jobs each.

ECO in the flow
---------------

The patch stage added 179 cells (174 of the three patch netlists and five
port buffers) and rerouted 264 nets in each revision, against 178 cells in
release 1.1's. The AHB slave's patch now has 43 cells, five of them
flip-flops. The repair stage resized five
cells in revision A and seven in revision B, moved none and added none.
Sign-off counts against release 1.0's top: 186 cells added, none removed or
moved, none resized in revision A and one in revision B (the others were
new cells), and 310 and 312 nets rerouted. The
flow's own timing of the final layouts:

.. code-block:: text

   revision A  timing 6_final SS: setup 1.8 ps, hold 26.2 ps
               timing 6_final FF: setup 152.4 ps, hold 5.6 ps
   revision B  timing 6_final SS: setup 16.4 ps, hold 12.0 ps
               timing 6_final FF: setup 140.1 ps, hold 4.1 ps

In revision B the repair stage reported hold -1.8 ps after its resizing, on
the path from ``lkp5_rsp_ready`` into slice 5. The final stage, with the
parasitics of the routed result, gives +4.1 ps on the same path, as before
the repair. The two reports differ in the input's reference arrival (278.7 ps
against 284.6 ps), so the stage's figure counted the port budget from another
clock arrival; sign-off's figure is below.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL prc_slice-A (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL prc_slice-B (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL prc_top_eco-A (not signed off): 30 passed; failed: levels, goals; not applicable: antenna, record
   SIGNOFF FAIL prc_top_eco-B (not signed off): 30 passed; failed: levels, goals; not applicable: antenna, record

The slices' ``lock`` failed because the working copy then lacked the
locked limits of the 1.4 GHz grade and had an edit in a locked make file;
both were set right before the ECO top's runs, whose ``lock`` passed. The
ECO top's ``levels`` failed on those slice reports. ``goals`` failed on
``cells_added``: 186 as sign-off counts them, against the goal of 180 that
release 1.1's patch was given (178). Commit 9bf8270 sets the goal to 190.
Every other check passed in both revisions, among them ``frozen`` (ports,
pins, pin order, outline, placement and clock tree unchanged), ``equiv``,
``rtl``, ``crossings``, ``constrained``, ``exceptions``, ``sdc``, ``slack``,
``gatesim``, ``mutants`` (26 of 30, the four survivors of release 1.1),
``faults`` (12 of 12, the three search-limit faults regenerated over the new
patch) and ``drc``. The record wrote runs/signoff.csv, committed as b30bc95.

The revision B run was killed by the out-of-memory killer 40 minutes in,
while CI ran beside the two sign-off runs, and was started again alone; the
figures are from the second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 A (run 18)
     - 1.2 A
     - 1.1 B (run 18)
     - 1.2 B
   * - setup at SS with OCV
     - +8.3 ps
     - +5.5 ps
     - +18.9 ps
     - +18.9 ps
   * - hold at FF
     - +9.5 ps
     - +9.4 ps
     - +8.0 ps
     - +8.1 ps
   * - power on the workload
     - 339.0 mW
     - 339.0 mW
     - 339.4 mW
     - 339.4 mW
   * - top's cell area without macros
     - 5,524.9 um2
     - 5,526.0 um2
     - 5,614.0 um2
     - 5,615.2 um2
   * - cells added (frozen)
     - 178
     - 186
     - 178
     - 186
   * - exceptions, excepted endpoints
     - 14, 192
     - 15, 270
     - 14, 192
     - 15, 270

The new exception is the hold check of ``hresetn``'s falling edge. Its 78
excepted endpoints are twice the 39 flip-flops that ``hresetn`` reaches.

Where the fabric reset reaches
------------------------------

Sign-off's crossing table of the final netlist (``crossings/crossings.tsv``)
lists ``hresetn`` as an asynchronous input in both revisions and names every
flip-flop it reaches: the slave's two state bits, two low-count bits,
``request``, ``ready_out``, ``error_out`` and the 32 bits of ``hrdata``. No
request field (``request_index``, ``request_write``, ``request_data``) and
no core-domain flip-flop is among them. Sign-off prints the entry as "listed
with a reason, and not verified", because its scheme is "other".

The project's own checks
------------------------

On core 14 alone, after the layouts: the floorplan check, the scan shift
simulation of all 20 chains, the view read-back of the ECO top (34 items)
and flat timing passed in both revisions. Flat timing uses release 1.0's
constraints, which still time the assertion for hold:

.. code-block:: text

   revision A  flat_timing func SS: PASS setup 5.1 ps, hold 16.0 ps
               flat_timing func FF: PASS setup 159.6 ps, hold 7.3 ps
   revision B  flat_timing func SS: PASS setup 9.1 ps, hold 19.9 ps
               flat_timing func FF: PASS setup 151.2 ps, hold 4.9 ps

``make bench-slave-reset`` passed: release 1.2's slave held its fields at
all 600 reset edges (45 request rises), and release 1.0's slave failed at
edge 132, where the request rises. Release 1.1's slave, from commit
a34da91's patch in a scratch copy, failed at edge 126.

Not run
-------

The IR split and the Vt shares of the ECO top were not run here; the
release run has them.
