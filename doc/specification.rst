Prefix result cache: specification
==================================

The prefix result cache sits in front of the external TCAM that holds the edge
router's forwarding table. Eight identical slices each serve one 800GbE
pipeline. A slice looks a key up in its own four-way cache and answers a hit in
five cycles. Misses go through the shared top, which merges equal searches
across slices, talks to the TCAM and returns fill words to the slices. Route
updates enter at the top and invalidate what they could have changed. The block
is built in ASAP7 at 1.25 GHz as two hardened levels, the slice (``prc_slice``,
placed eight times) and the top (``prc_top``).

What is seen at the ports and registers is in the interface description. This
page says how the block works inside, and why it is built that way.

Cached ranges
-------------

The TCAM answers a search with the result of the longest matching route and a
range length. The range is the shortest prefix of the key that no more
specific route overlaps, and it is never shorter than the index (24
destination bits for IPv4, 48 for IPv6). Every key inside the range has the
same answer, so we cache the range rather than the key. Because the range is
never shorter than the index, every key in it maps to the same set, and because
it is the shortest that no other route splits, two cached ranges never
overlap.

For example, with routes 10.1.0.0/16 and 10.1.2.128/25 in the table, a search
for 10.1.2.7 returns the /16's result with length 25 (the range
10.1.2.0/25), and a search for 10.1.3.9 returns the same result with length 24.

The index prefix of a key is its VRF, its family and its first 24 or 48
destination bits. The set is a fixed hash of the index prefix:

.. code-block:: text

   dest48  = family ? key[63:16] : {key[63:40], 24'h0}
   x[63:0] = {3'b000, key[76:65], family, dest48}
   set     = x[63:56] ^ x[55:48] ^ x[47:40] ^ x[39:32]
           ^ x[31:24] ^ x[23:16] ^ x[15:8]  ^ x[7:0]

The slices, the update engine, the reference model and the testbench all use
this function (``prc_hash``). Neighbouring /24 prefixes of one VRF fall in
neighbouring sets.

Cache word
----------

Each way is one ``fakeram_256x128`` macro. A word holds one range in 121 of its
128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 120
     - valid
     - the word holds a range
   * - 119:43
     - tag
     - key with the destination bits beyond the length cleared
   * - 42:36
     - length
     - range length in destination bits
   * - 35:32
     - epoch
     - route epoch when the range was installed
   * - 31:0
     - result
     - next hop or ECMP group pointer and class
   * - 127:121
     - 
     - written as 0

A way hits when it is valid, its epoch equals the current epoch, and the key
equals the tag in the VRF, the family and the first ``length`` destination
bits. The lowest hitting way is taken. Ranges in the table never overlap, but
a set can still hold one range twice (a late request's repeat search, or a
merged search that brings back a range the slice already holds), and between
an update's acceptance and its clear it can briefly hold the old range beside
a new, narrower one. The first costs a way and nothing else. In the second
both results are allowed until the acknowledgement, and the clear removes both
lines. A length outside 24 to 32 (IPv4) or 48 to 64 (IPv6)
is stored as 32 or 64, which makes the range the searched address alone.

Slice
-----

A slice holds four ways and four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - lookup pipeline
     - request register, hash, SRAM read, four masked compares, way select
   * - miss table
     - ``MISS_ENTRIES`` outstanding searches with a shared pool of waiting
       requests
   * - writer
     - write-slot scheduling, fills, set clears, reset and epoch sweeps, tree
       pseudo-LRU
   * - response merger
     - hits in order, TCAM answers in free cycles, one response port

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - request captured in flip-flops at the port
   * - L1
     - hash; set index through the writer's multiplexer straight to the four
       macros, whose own input register ends the stage
   * - L2
     - SRAM read; read data captured beside the macro pins
   * - L3
     - mask decode, four compares, valid, epoch and pending-clear checks
   * - L4
     - way select, pseudo-LRU update, pending-clear and epoch recheck, miss
       dispatch to the miss table
   * - L5
     - response merger and output register

A hit is at the port five cycles after acceptance, which leaves two of the
seven allowed cycles for wire stages found at placement. The SRAM read costs
218 ps clock to output in the macro's typical-only view, about 240 ps with the
10% derate that sign-off applies to such a view, so the read data is
registered before the compare. Putting an address register between the hash
and the macros would cost a sixth cycle, so the hash drives the macro pins
through the writer's multiplexer instead.

Write slots
~~~~~~~~~~~

Each macro has one read-write port, and a lookup reads all four ways at one
address, so a write takes the whole cycle. While lookups are offered, the
scheduler gives the writer at most one cycle in 21, which keeps acceptance at
20 in 21 (1.19 G lookups/s). With no lookup offered, the writer takes any free
cycle. ``lkp_req_ready`` comes from a flip-flop, so the scheduler decides one
cycle ahead. Fills, set clears and sweep writes share the slots. A miss table
entry with answers still to send also asks for slots, because the cycle that a
slot takes from the lookups is a free cycle at the response port (see below).

A set clear never waits and is never refused. A 256-bit pending-clear map, a
bit for each set, turns every hit in a marked set into a miss from the cycle the
clear arrives until the set has been written invalid. A clear or an epoch
change takes effect at the end of the cycle in which it arrives. L3 checks
the map, and L4 checks it and the epoch again, so a lookup that read the set
before the clear arrived can't hit after it. The bit of a set falls at the
end of the cycle in which the macros are written, not when the write is
scheduled, because a lookup that read the set in the cycle before is then in
L3 and must still miss.

The writer takes any cycle with L0 empty. After 20 accepted lookups in a row,
``lkp_req_ready`` goes low for one cycle if any write is pending (a sweep, a
clear, a fill, or a miss answer waiting for a free response cycle), and a
natural gap in the lookups, any cycle in which no lookup is accepted,
restarts the count. Sweeps, clears and fills take
the slots in turn, and clears go lowest set first. A sweep or clear write also
resets the set's pseudo-LRU row.

Pseudo-LRU is a tree of three bits for each set, in flip-flops. Bit 0 names
the half that holds the victim (1 for ways 2 and 3), bit 1 the victim among
ways 0 and 1, and bit 2 the victim among ways 2 and 3. A hit at L4 and a fill
when it is written both make their way most recent, so the tree then points
away from it. A sweep or clear write sets the row to 0, which names way 0.
A way is free for a fill when it is invalid or holds an older epoch, as the
missing lookup read the set. The fill takes the lowest-numbered free way, and
the way the tree names when none is free. The tree is read when the fill
reaches the head of the write queue, one cycle before it is written, so hits
between the miss and the fill count.

For example, after a sweep, four ranges of one set, each missed after the one
before was installed, go to ways 0, 1, 2 and 3 in that order. A hit on way 0 then leaves the tree
naming way 2, so the fifth range replaces way 2.

Miss table
~~~~~~~~~~

There is at most one entry for an index prefix in a slice. A miss whose index
prefix has an entry joins that entry's waiting list. Otherwise it takes the
lowest-numbered free entry, which sends one search to the top. Entries that wait to search take
turns: the next search comes from the lowest-numbered waiting entry above the
one that searched last, or from the lowest-numbered waiting entry when there is
none above it. Each waiting request holds its tag,
the destination bits beyond the index (16 bits) and a late flag.

The answer comes back as a fill, matched to the entry by index prefix. It
carries the searched key, the range and the result. Waiting requests inside
the range are answered with it. Requests outside it stay in the same entry,
because more specific routes can split one index prefix into several ranges.
Once the entry's fill has been written or dropped, it searches again with the
first of them instead of retiring, so a split prefix never needs a second
entry. An entry retires only when no request waits on it, its fill has been
written or dropped, and every lookup that read the set before that write has
left the pipeline.

An update marks every entry it overlaps (see the update engine). A marked
entry's answer goes to the requests that waited before the mark and is not
installed. A lookup that joins a marked entry is flagged late. It is not
answered from the current search, and the entry searches again for it, with the
mark cleared, after the current answer has been handled. This keeps one search
for each prefix in each slice, so an old answer and a new one for the same
prefix can never be confused.

A search that repeats a prefix (a split range or late requests) is flagged as a
repeat, and the top never merges it into a search that is already open. This
keeps a lightly loaded slice from starving another one whose key keeps landing
outside the ranges returned.

Lookups between L0 and L4 will each need an entry or a waiting slot when they
reach L4. ``lkp_req_ready`` is therefore low unless the free entries and the
free waiting slots each exceed the number of lookups that will be in flight
in the next cycle, counting the one in L4, so an accepted lookup always finds
room. A waiting slot is kept until its answer has left the response port. The
same count, with the hits queued and the one in the L4 register, must stay
below the eight places of the response queue.

Updates mark only entries whose search has left. An entry that has not sent
its search yet will send it after the update was accepted, so the TCAM answers
it from the new table. A fill is dropped, and its credit returned, if it
carries ``fu_noinstall``, if its entry is marked, or if no entry of its prefix
is searching. The last happens only around a core reset. A fill is written
with the slice's own current epoch at its write slot, never with the epoch
that was current when it was sent. Otherwise a fill that arrives before an
epoch change, and is written after that change's sweep has passed its set,
would carry the old epoch, and could hit again after the epoch wraps.

A fill is written in a cycle with no lookup in L2, so the only lookup that read
the set before the write is the one then in L3. It passes L4 in the next
cycle, and at the end of that cycle the entry decides to retire or to search
again. A lookup that joins in between is answered from the held answer when
the entry is unmarked and the key is inside the range, and otherwise waits for
the next search. That search uses the key of the lowest-numbered remaining
waiting slot, and clears the mark and every remaining late flag.

Size of the miss table
~~~~~~~~~~~~~~~~~~~~~~

``MISS_ENTRIES`` sets how many searches a slice can have outstanding. The
slice keeps its full lookup rate while at least six entries and six waiting
slots are free (up to ``MISS_ENTRIES`` - 6 outstanding searches), and the
parameter moves the slice's size more than any other. Each
entry brings two waiting slots and costs about 780 cells in synthesis, about
900 once placed. Trial syntheses of the slice (commit 355833a) gave:

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells, synthesis
     - Flip-flops
     - Cells placed
   * - 8
     - 16,403
     - 4,742
     - about 19,000 (estimate)
   * - 12
     - 19,289
     - 5,545
     - about 22,400 (estimate)
   * - 16
     - 22,421
     - 6,313
     - 26,012 (placed, revision A, without taps)
   * - 24
     - 28,807
     - 7,932
     - about 33,400 (estimate)

We keep 16, which comes nearest the estimate of 26,000 cells a slice as
placed. The clock tree and the hold buffers for the SRAM inputs add about
2,500 cells more after placement (28,528 in the routed slice of run 04).

Response merger
~~~~~~~~~~~~~~~

Hits have priority at the response port. Answers from the TCAM leave in cycles
without a hit, one in every cycle in which the port can take a response and no
hit is waiting, so the answers that one fill gives to several waiting requests
leave on consecutive cycles when no lookup hits meanwhile. Under a full hit load the only such cycles are the write slots,
so an entry with answers to send asks for slots until it has sent them. This
bounds the hit latency at five cycles with the port ready, and still lets every
answer out. Hits that meet a stalled port wait in a response queue, and
``lkp_req_ready`` falls before the queue could overflow.

Ports to the top
~~~~~~~~~~~~~~~~

A slice's lookup ports (``lkp_*``) are the block's lookup ports of the same
slice number, and its clock, reset and scan ports are covered in Clocks,
resets and modes. The other ports connect the slice to the top. Directions are
seen from the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``srch_valid``
     - output
     - 1
     - a search, high for one cycle
   * - ``srch_key``
     - output
     - 77
     - key of a lookup waiting on the miss entry, in the layout of the lookup
       key (for IPv4 the destination bits after the first 32 are 0)
   * - ``srch_repeat``
     - output
     - 1
     - the entry has searched its index prefix before, so the top does not
       merge the search
   * - ``srch_credit``
     - input
     - 1
     - one search credit returned
   * - ``fu_valid``
     - input
     - 1
     - a message on the fill and update channel, high for one cycle
   * - ``fu_kind``
     - input
     - 2
     - kind of message
   * - ``fu_key``
     - input
     - 77
     - searched key of a fill, or key of the route of an update
   * - ``fu_length``
     - input
     - 7
     - range length of a fill, or length of the route of an epoch change
   * - ``fu_result``
     - input
     - 32
     - result of a fill
   * - ``fu_noinstall``
     - input
     - 1
     - the fill's merge entry was marked, so the fill is not installed
   * - ``fu_epoch``
     - input
     - 4
     - new epoch of an epoch change
   * - ``fu_credit``
     - output
     - 1
     - one fill credit returned
   * - ``upd_done``
     - output
     - 1
     - a set clear or an epoch change is done
   * - ``sweep_done``
     - output
     - 1
     - a sweep has written every set invalid
   * - ``sweep_epoch``
     - output
     - 4
     - epoch with which the current or last sweep began
   * - ``cnt_hit``
     - output
     - 1
     - a hit response has left the lookup response port
   * - ``cnt_miss``
     - output
     - 1
     - a miss response has left the lookup response port

A search is ``srch_valid`` high for one cycle, with ``srch_key`` and
``srch_repeat`` in the same cycle, and searches can follow in consecutive
cycles. The slice holds the search credits, four after a core reset. It
spends one on each search and sends no search without one. The top's column
stage keeps a queue for each slice that is as deep as that, and pulses
``srch_credit`` for one cycle when a search leaves the queue, which returns
one credit.

The fill and update channel has no ready. A message is ``fu_valid`` high for
one cycle, and the slice takes one in every cycle in which it is high. Fills
wait for their write slots in the slice's write queue, which holds four. The
top holds the fill credits, a count for each slice that starts at the queue's
depth after a core reset, and sends a fill only when every slice that the fill
goes to holds a credit. ``fu_credit`` is high for one cycle after a fill has
left the write queue, written or dropped, and returns one credit. Set clears
and epoch changes take no credit, because they never enter the queue.

.. list-table::
   :header-rows: 1

   * - ``fu_kind``
     - Message
     - Fields used
   * - 0
     - fill
     - ``fu_key``, ``fu_length``, ``fu_result`` and ``fu_noinstall``
   * - 1
     - set clear
     - ``fu_key``, whose index prefix gives the set (by its hash) and the
       miss entry to mark
   * - 2
     - epoch change
     - ``fu_epoch``, the new epoch, and ``fu_key`` and ``fu_length``, the
       route whose overlapping miss entries are marked
   * - 3
     - not used
     - none (the slice ignores the message, and returns no credit and no
       ``upd_done``)

The slice ignores the fields that a kind does not use, ``fu_epoch`` of a fill
among them. A fill with ``fu_noinstall`` set also marks its miss entry, and is
then handled as the answer of a marked entry (see Miss table).

``upd_done`` is high for one cycle for each set clear and each epoch change,
at the time given in Route-update engine. ``sweep_done`` is high for one cycle,
the cycle after a sweep has written its last set (set 255). A sweep starts
when the slice leaves reset and with each epoch change. An epoch change that
arrives during a sweep starts it again from set 0, so only the newer sweep
reports. ``sweep_epoch`` holds the epoch with which the current or last sweep
began (0 after reset), and the top counts a ``sweep_done`` only when
``sweep_epoch`` equals its own epoch. An idle slice sweeps a set each cycle, so
``sweep_done`` is first valid 256 cycles after the edge that takes an epoch
change, and 255 cycles after the first edge that samples ``rst_n`` high.

``cnt_hit`` is high for one cycle, the cycle after a response with
``lkp_rsp_hit`` set has been taken at the lookup response port, and
``cnt_miss`` is high the cycle after one with ``lkp_rsp_hit`` clear. A lookup
that missed is therefore counted once, when its answer leaves the slice.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - search arbiter
     - a 2-to-1 stage in each column for its north and south slice, then a
       4-to-1 round robin at the centre
   * - merge table
     - 32 outstanding TCAM searches, one per identifier, merged across slices
       by index prefix, each with a slice mask and a no-install mark
   * - fill return
     - TCAM answer to merge entry, fill broadcast to the slices in its mask
   * - route-update engine
     - set clear or epoch change, marking, acknowledgement
   * - registers
     - AHB-Lite slave on ``hclk``, counters and control in the core domain

A search from a slice joins the lowest-numbered merge entry of the same index
prefix that is open, unmarked and still waiting for its answer, unless the
search is a repeat. Otherwise it takes the lowest free entry, whose number is
the TCAM identifier. The identifier is freed when its fill is sent, and an
answer for an identifier that is not waiting is dropped. Fills leave in the
order their answers arrived, to every slice of the mask at once, once each of
those slices holds a credit. An update message goes ahead of any fill on the
channel, and no fill is sent in that cycle or the next, so that the marks it
sets are seen by every later fill. Fills, clears and epoch changes reach each slice on one
ordered channel, which never stalls, because fills are sent only against
credits for the slice's write queue.

Search limit
~~~~~~~~~~~~

Release 1.1 adds the core register ``SEARCH_LIMIT`` at 0x020, the most merge
entries that may be open at once (1 to 32, 32 after a core reset). The merge
table counts its open entries in a 6-bit register: up when a search opens an
entry in the act stage, down when an entry's fill is issued. An entry is
released only after its answer was set, which needs it open, so the count
always equals the number of open entries. One cycle ahead, the table compares
the next count with the limit and registers the result, ``at_limit``, which
holds the act stage exactly where a full table holds it in release 1.0: a
search that would open an entry and one that would join an open entry both
wait, and the searches behind them wait too. With the limit at 32, ``at_limit``
is high exactly when all 32 entries are open, so the block is release 1.0
cycle for cycle.

The act stage takes the lowest free entry. While fewer entries than the limit
*L* are open, at most *L* - 1 of the entries 0 to *L* - 1 are open, so the
lowest free entry is below *L*, and every entry opened under a limit has an
identifier below it. Entries opened before a lowering keep their identifiers,
and up to four of them can still be in the search queue (two entries) and in
the TCAM port's output and skid registers.

The write crosses as every core register write does, now with bits 5:0 of
``hwdata`` held across the crossing in place of bit 0 alone. Counting from
cycle *S*, in which the core registers take the synchronized request:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - What happens
   * - *S*
     - index, write bit and data are captured
   * - *S* + 1
     - the write is made: a value from 1 to 32 is stored at the end of the
       cycle, any other value is dropped
   * - *S* + 2
     - the limit compare reads the new value; the acknowledge is high
   * - *S* + 3
     - the act stage is held or released by the new limit
   * - *S* + 2 and later
     - the acknowledge reaches the AHB slave through its synchronizer, and
       the write completes at least two ``hclk`` cycles later

The count moves in the cycle after the event, and the act stage sees it one
cycle later still, which matches the open flags of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event in cycle *t*
     - First cycle with the new count in force
   * - a search opens an entry
     - *t* + 1: a second search can act only if the count is still below
       the limit
   * - a fill is issued and frees its entry
     - *t* + 1: a search waiting at the limit acts in this cycle, as a
       search waiting on a full table does in release 1.0

At the ports, with the edges counted as in the cycle tables of the section
Route-update engine (``tcam_req_ready`` high and no update offered), a
search that waits at the limit or on a full table follows the answer that
frees an entry:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Search that waited at the limit
   * - *r*
     - the TCAM port takes the answer
   * - *r* + 3
     - the answer's fill is on the channel to the slices, and its entry is
       free and counted out
   * - *r* + 4
     - the merge table opens an entry for the waiting search
   * - *r* + 5
     - ``tcam_req_valid``

Cycle *S* lies inside the crossing and can't be seen at the ports. There,
a write is in force when it completes: the acknowledge of *S* + 2 takes at
least two ``hclk`` cycles (5 ns at the fabric clock's 400 MHz) to complete
the write, and the limit acts at *S* + 3, one core cycle (0.8 ns) later.
So a search that a raise lets go is valid before the write completes, and a
search opened after a lowering completes has an identifier below the new
limit.

A core reset clears the count and ``at_limit`` and returns the limit to 32. A
fabric reset alone leaves all three.

Size of the top
~~~~~~~~~~~~~~~

The requirements estimate 16,000 cells for the top's own logic. It
synthesizes to 22,201 cells (8,362 flip-flops and 124 clock gates), and we
plan with 22,200. The table gives each unit synthesized alone with the top's
settings (``make top-units``). A unit alone has no delays on its ports and is
mapped for area there, so the sum, 22,661, is 2% above the top synthesized
whole.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Flip-flops each
   * - merge table
     - 1
     - 10,281
     - 3,215
   * - column (2-to-1 stage, queues, channel and status registers)
     - 4
     - 1,524
     - 868
   * - registers and counters
     - 1
     - 3,360
     - 706
   * - fill return
     - 1
     - 1,177
     - 470
   * - TCAM ports
     - 1
     - 698
     - 213
   * - centre arbiter
     - 1
     - 367
     - 86
   * - update ports
     - 1
     - 224
     - 97
   * - route-update engine
     - 1
     - 205
     - 29
   * - AHB-Lite slave
     - 1
     - 197
     - 56
   * - reset registers
     - 1
     - 56
     - 18

Three units exceed what the estimate left for them. The merge table is almost
half the top. Each of its 32 entries keeps the whole 77-bit key and the slice
mask in flip-flops, because every search and every update is compared with all
32 keys in one cycle and the kit has no memory with a compare port. The 32
comparators and the read of a fill's key and mask by identifier take most of
its other cells. Each column holds two four-deep queues of 78-bit searches and
the 123-bit channel register, which is the register stage that the spine's
length needs (see Timing budgets). The registers hold 20 event counters of 32
bits with their incrementers.

As placed, revision A's block holds 264,365 cells without taps and fill:
eight slices of 28,981 and the top's 32,517, against the requirements'
estimate of 224,000. Revision B's holds 271,542 (slices of 29,719 and a top
of 33,790). Placement adds the clock trees, the hold buffers in front of the
SRAMs and the buffers along the spine. The block has 32 SRAM macros. The
counts come from the final netlists of the layouts that the sign-off runs
judge (``scripts/check_vt.py --block``).

Route-update engine
~~~~~~~~~~~~~~~~~~~

An update whose length is at least the index length clears one set in every
slice, the hash of its index prefix. A shorter update changes the epoch, which
retires every line at once. Either kind marks every merge entry and every slice
miss entry that it overlaps: same VRF and family, and equal in the first *n*
destination bits, where *n* is the shorter of the update's length and the
index length. A fill is dropped at its write slot if its entry has been marked
since the fill arrived, so an answer from before an update is never written
after it. The entry stays open until then, so the mark is still there to see.

Each slice counts the hits that passed its checks before an update was applied
there and have not yet left its response port: the hit in the output register,
those in the response queue, and the one leaving L4 in the cycle the update
arrives. Hits still in L3 or L4 are not counted, because the L4 recheck turns
them into misses. The slice pulses ``upd_done`` the cycle after the last
counted hit has been taken, or the cycle after the update if none is counted,
and the engine acknowledges once every slice has pulsed.

The acknowledgement path is counted in edges from the edge *u* at which the
west pins accept the update. The input register takes the update at *u* and
drives the centre, where the merge entries are marked and the message enters
the channel at *u* + 1. The column registers take it at *u* + 2. Each slice
takes it at *u* + 3, and a slice with nothing counted raises ``upd_done`` at
that edge. The column status register takes the pulse at *u* + 4.
``upd_ack_valid`` is first valid at the west pin at edge *u* + 5, 5 cycles
after the accepting edge. Each cycle that a slice waits for a counted hit to
leave adds one.
The limit of 10 leaves five cycles for those hits, and with every response
port ready they leave within two.

Two marks decide whether an answer is installed: the merge entry's, sent with
the fill as ``fu_noinstall``, and the slice's own miss-entry mark. A slice
drops the fill if either is set. The cycles below count from the edges at
which the ports accept a lookup (cycle *a*) and an update (cycle *u*), with the
block otherwise idle and every port ready, and output cycles are the edges at
which the output is first valid, as at the interface.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Search of a lookup that misses and opens a miss entry
   * - *a* + 4
     - L4 finds the miss and the entry is opened
   * - *a* + 6
     - the entry's search is loaded into the slice's search register
       (the search has left the slice)
   * - *a* + 9
     - the search is in the centre arbiter's register
   * - *a* + 11
     - the merge table opens an entry for it
   * - *a* + 12
     - ``tcam_req_valid``

The merge table's compare stage takes a search or an update in one cycle, not
both, so a search that would be compared in the cycle in which the update
marks (a lookup at *a* = *u* - 8) waits one cycle there and reaches
``tcam_req_valid`` at *a* + 13. The update marks every merge entry opened by
cycle *u* + 1, and its message,
which reaches the slices in cycle *u* + 3, marks every miss entry whose search
left the slice by cycle *u* + 2. So with one lookup and one update:

.. list-table::
   :header-rows: 1

   * - Lookup accepted
     - Merge mark
     - Slice mark
     - Answer installed
     - Answer from
   * - *a* <= *u* - 10
     - set
     - set
     - no
     - the table that the TCAM held when it took the search
   * - *u* - 9 <= *a* <= *u* - 4
     - clear
     - set
     - no
     - the new table
   * - *a* >= *u* - 3
     - clear
     - clear
     - yes
     - the new table

The table is written for an update that clears a set. After an epoch
change the sweep writes every set invalid in an order that the interface does
not give, so an answer installed behind one can be removed again before a
later lookup reads it.

In the middle row only the slice's mark is set: the search was on its way
through the top when the update was accepted, so the TCAM answers it from the
new table, but the slice can't tell that from a search that left earlier and
drops the fill. A later lookup of the same key misses and searches again. The
same holds across slices. If a slice's search joins a merge entry that another
slice opened after the update, each slice installs the answer or not by its own
mark. For example, with the TCAM holding its answer, a lookup accepted in
slice 0 at *u* - 6 and one of the same key accepted in slice 1 at *u* - 2 share
one search, and only slice 1 installs its answer.

The reverse never happens, because a slice in a merge entry's mask sent its
search before the merge mark was set, and the update message reaches that
slice two cycles later, ahead of any fill (no fill leaves in the cycle of an
update message or the next), while its entry is still searching. So every fill
that carries ``fu_noinstall`` also finds its slice's entry marked. Both marks
are kept: the merge mark keeps searches from joining a marked entry, and the
slice mark holds back late joiners.

A lookup that joins a marked entry is answered by exactly one more search. If
the first answer is transferred at ``tcam_rsp`` in cycle *t*, the entry sends
its repeat search, which reaches ``tcam_req_valid`` in cycle *t* + 18, and the
late lookup's answer is at the response port 9 cycles after the answer to the
repeat search is transferred. Every answer leaves the port 9 cycles after its
TCAM answer is transferred in an idle block. The TCAM receives two searches for
the prefix in all, and the second answer, which no mark holds back, is
installed.

The epoch is 4 bits, so a line could hit again after 16 changes. Every change
starts a sweep in each slice that writes every set invalid through the write
slots. The engine moves the epoch to a value only when a sweep that began after
that value was last current has finished in every slice, and holds
``upd_req_ready`` low until then. Routes shorter than the index are rare, so
this costs nothing in normal service.

The forwarding table is changed before the update is offered. Without that
rule a search sent after the acknowledgement could read the old table, and no
later update would come to remove its answer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - core
     - ``clk``
     - 0.8 ns
     - slices and all top logic but the AHB slave
   * - fabric
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - AHB-Lite slave

``rst_n`` is synchronized in each domain that uses it through two
flip-flops, for assertion as well as release (``prc_sync``). No flip-flop has
an asynchronous reset, because no ASAP7 scan flip-flop has one. The core reset
is then registered once for each column, and that register is the reset of
the column's slices and of the ports in front of them. A port's ready and valid
are gated by the same registered reset as the logic behind it, so both enter
and leave reset in the same cycle and the far side never sees a handshake
change half-way through a cycle.

``hresetn`` is the fabric bus's own reset, which AHB-Lite asserts at any time
and releases synchronously to ``hclk``. The AHB slave's state machine takes it
as a synchronous reset without a synchronizer, so the slave leaves reset in the
same cycle as the bus master and serves a transfer that starts in the first
cycle after the release. An assertion can come inside the setup and hold
window of the edge at which the slave raises its request to the core
registers, and each flip-flop then resolves on its own. The request's index,
write bit and data are therefore loaded at that edge whatever ``hresetn`` is,
and only the request flip-flop itself sees the reset, so the core gets either
no access or the whole access. The top's functional and shift constraints
drop the hold check of the assertion and keep its setup check, which bounds
how far apart the slave's flip-flops see it.

After the core reset each slice sweeps all 256 sets invalid before any port
accepts a transfer, because the SRAMs power up with arbitrary contents. The
TCAM is not reset with the block and may still owe answers. During the sweep
``tcam_rsp_ready`` is high, every answer is discarded and no search is sent,
and the interface requires the TCAM to deliver what it owes within those 256
cycles, so identifiers can be reused safely.

The AHB slave keeps its own synchronized copy of the core reset and answers
accesses to core-domain registers with ERROR while it is asserted, so the
fabric bus never waits on a held core. Control registers and counters live in
the core domain and are reached through a request and acknowledge handshake
across the crossing.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Every flip-flop is on a scan chain except the
synchronizers. Clock gates (``ICGx1_ASAP7_75t_R`` through ``prc_clock_gate``,
test enable on ``scan_en``) cover the miss table, the pseudo-LRU rows, the
merge table and the pipeline stages. The slice has four chains. At the top each
north slice's chain k continues into the south slice of the same column, and
the top's own flip-flops form four more chains.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) the usable period is about 660 ps after
24 ps of uncertainty, flip-flop overheads and 5% OCV. In order of risk, the
paths to watch are SRAM hold (50 ps on every macro input at every corner, about
five buffers an input), the 77-bit compares and way select, the address path
from the L0 register through the hash and the writer's multiplexer to four
macros, the spine, and the ports. At a port, 320 ps outside leaves about 450
ps from the pin to the first flip-flop and from the last flip-flop to the pin.

Port budgets count from the mean clock arrival at the registers. The slice's
tree was planned for an insertion delay of about 250 ps at the slow corner and
came out shorter: its registers' mean arrival is 209.7 ps in revision A and
207.2 ps in revision B after an ideal edge at its pin, with its port registers
within 30 ps of that mean. Its timing views publish the earliest and latest
arrival (``make check-views``). The top's tree delivers ``clk`` to the eight slice pins through a
balanced trunk along the spine and delays its own registers to the same total.

The TCAM and update ports are registered beside their west pins, on an early
branch of ``clk``, because a path from the centre of the spine to a pin and
back does not fit the 440 ps and 360 ps budgets. A buffered wire crosses the
full width in about 300 ps at the slow corner, so one register stage at each
slice's spine edge, one at each column stage and one at the centre suffice.

Floorplan and power
-------------------

The floorplan, its derived sizes, the power grid and the split of the IR-drop
limit between the levels are in the floorplan description.

RTL freeze
----------

The RTL is frozen from commit ea9c17b, whose RTL was last changed in commit
2432114 (the AHB slave's reset). Both levels have been routed, extracted and
timed on it in both outline revisions. A later change to ``rtl/`` needs a
reason from a sign-off or layout report, a review case or a failing test, and
the commit that makes it names that reason.

Releases 1.1 and 1.2 do not change ``rtl/``. Their changes, the search limit
and in release 1.2 the request fields' load under a fabric reset, are a patch
in ``eco/``, which ``make`` applies to a copy of the RTL for the ECO on the
routed top of release 1.0, so that ``make`` still rebuilds release 1.0
exactly.
