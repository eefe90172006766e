01: first placement of both levels
==================================

The first full synthesis of the slice gave 22,421 cells, 6,313 flip-flops and
3,504 um2 of cell area at 16 miss entries. The outline was derived from that
area at 51% (revision A) and 56% (revision B): a slice of 126.144 by 153.36 um,
139.32 um high in revision B. Both revisions of the slice placed with positive
slack (+26.7 and +15.8 ps at SS).

The top did not fit the planned spine. With 30.24 um, global routing at
placement had 1,754 gcell edges over capacity, mostly on M4 around the merge
table between columns 1 and 2. At 44.28 um it had 6, so the spine was widened
and the block is 356.4 um high. The south edge of revision B then moves by
14.04 um, 3.94% of the block height. An exact 4% would need a slice too narrow
for the macro row.

.. list-table::
   :header-rows: 1

   * - Spine
     - gcells over capacity
     - Block height
   * - 30.24 um
     - 1,754
     - about 342 um
   * - 44.28 um
     - 6
     - 356.4 um

The top's worst paths (-108.8 ps) ran from slice 7's scan output to the top's
``scan_out`` pins, which the functional constraints hold to the 320 ps lookup
budget across about 500 um. The fix is in run 02. Not run here: IR drop, DRC
and sign-off of either level.
