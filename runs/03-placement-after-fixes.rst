03: both levels after the constraint and RTL fixes
==================================================

With the three fixes of run 02, both levels place with positive slack at SS,
with scan flip-flops and clock gates in: +25.1 ps in the slice and +42.7 ps in
the top. The floorplan check passes on both, including the scan chains
through the new gates (16 chains through the slices and 4 of the top's own,
32 gates on the scan enable tree).

The top then routed and finished with +18.3 ps of setup at SS and +1.2 ps of
hold at FF in the flow's own timing, no router violations and 428 gcell edges
over the adjusted capacity, none over the real one. One more flow problem
showed on the way: the router warns on reading the constraints that the slice
scan inputs are tied by case analysis (STA-3793), which is intended. The
tools folder now lists that message as known.

.. list-table::
   :header-rows: 1

   * - Top, revision A
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - run 02, final
     - -45.5
     - -63.8
     - -0.9
   * - run 03, placement
     - +42.7
     - 0
     - 
   * - run 03, final
     - +18.3
     - 0
     - +1.2
