05: first whole sign-off of the top
===================================

``signoff run signoff/prc_top.toml`` on the revision A top of run 03 (commit
01c78df) gave SIGNOFF FAIL with 23 checks passed. Bench, gate-level
simulation, coverage, equivalence, crossings (44 listed), clocks, electrical,
routing, LVS, power, setup in both modes (+23.8 ps) and the bench goals
passed. These failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 39 unread inputs not listed under [[allow]]
   FAIL  slack        fail hold/func/FF: -0.000463 ns, lkp6_rsp_ready to u_slice6/lkp_rsp_ready
   FAIL  ir           fail drop/VSS: 2.2374 % (at most 2.2), 15.7 mV at clkbuf_leaf_91_clk (209.115, 198.18)
   FAIL  drc          fail rule/M7.W.2: 632 of 'Max. horizontal width of M7 : 640nm'
                      fail rule/V6.S.1-2-3: 18124 of 'Min. spacing between V6 : 45nm'
   FAIL  mutants      fail all: 56.667 % (at least 85), 17 of 30 caught
   FAIL  levels       fail prc_slice: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for prc_top-A

The unread inputs are AHB-Lite fields that the slave has no use for, and are
now listed with that reason. The drop sat on the spine's top row, where the
rails are fed through one stack of small vias at each M5 strap. The DRC
markers are all in the grid's stacked vias from M6 to M9: the M7 landing of a
stack is as wide as the 1.6 um M9 strap, over M7's 640 nm limit, and the V6
cuts stand closer than 45 nm. Both need a change in how the grid joins M6 to
M9, which run 06 did not try. The hold miss is on the lookup response-ready
inputs, from the pin through the port buffer into the slice, at the fast
corner.

``levels`` follows from the slice's own run (04), which is not PASS. The
deck took 50 minutes on 389 of 1,944 windows.
