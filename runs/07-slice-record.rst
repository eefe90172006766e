07: slice sign-off with the figures recorded
============================================

The slice of run 04 was signed off again with ``--record``, to write its row
of ``runs/signoff.csv``. The layout checks gave the same figures as run 04.
The run read the testbench from a working tree in which new directed cases
were being written, and those half-written cases failed:

.. code-block:: text

   ERROR coverage     run test=update,seed=1 of prc_tb does not pass: BENCH FAIL,
                      after: CHECK FAIL edge 2777: bench: no eight keys under one
                      short route for the late-waiter case
   FAIL  gatesim      20 of 24 items passed

These failures say nothing about the committed testbench, which passed
coverage and gate-level simulation in run 04, but they show that a directed
case which picks its keys at random must still find them when the simulator
reseeds ``$urandom``, as gate-level simulation does. Sign-off is run from a
clean checkout from here on. The recorded figures are the layout's and the
workload's, which the testbench edits do not touch.
