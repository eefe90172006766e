Interface of the prefix result cache
====================================

The block answers destination lookups for eight packet pipelines from a cache of
prefix ranges, and asks an external TCAM for what it does not hold. This page
states what is seen at the ports and registers of ``prc_top``. A testbench that
keeps to it needs nothing else. The internal organisation is in the
specification.

All handshakes are valid/ready. A transfer happens on a rising edge of its clock
where valid and ready are both high. The sender must not make valid depend on
ready, and must hold valid and the payload stable from the cycle it asserts
valid until the transfer. The block keeps the same rules for what it sends.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 
     - fabric clock for AHB-Lite, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low, asserted at any time and released
       synchronously to ``hclk``
   * - ``lkp<s>_req_valid``, ``_ready``
     - in, out
     - clk
     - lookup request handshake of slice s (0 to 7)
   * - ``lkp<s>_req_key[76:0]``
     - in
     - clk
     - lookup key
   * - ``lkp<s>_req_tag[7:0]``
     - in
     - clk
     - requester's tag, returned with the response
   * - ``lkp<s>_rsp_valid``, ``_ready``
     - out, in
     - clk
     - lookup response handshake
   * - ``lkp<s>_rsp_tag[7:0]``
     - out
     - clk
     - tag of the request answered
   * - ``lkp<s>_rsp_hit``
     - out
     - clk
     - 1 when answered from the cache, 0 when answered from the TCAM
   * - ``lkp<s>_rsp_result[31:0]``
     - out
     - clk
     - result of the longest matching route
   * - ``tcam_req_valid``, ``_ready``
     - out, in
     - clk
     - TCAM search handshake
   * - ``tcam_req_key[76:0]``
     - out
     - clk
     - key searched
   * - ``tcam_req_id[4:0]``
     - out
     - clk
     - identifier of the search, 0 to 31
   * - ``tcam_rsp_valid``, ``_ready``
     - in, out
     - clk
     - TCAM answer handshake
   * - ``tcam_rsp_id[4:0]``
     - in
     - clk
     - identifier of the search answered
   * - ``tcam_rsp_result[31:0]``
     - in
     - clk
     - result of the longest matching route for the searched key
   * - ``tcam_rsp_length[6:0]``
     - in
     - clk
     - range length of the answer
   * - ``upd_req_valid``, ``_ready``
     - in, out
     - clk
     - route update handshake
   * - ``upd_req_key[76:0]``, ``upd_req_length[6:0]``
     - in
     - clk
     - the route that changed: key and prefix length
   * - ``upd_ack_valid``, ``_ready``
     - out, in
     - clk
     - acknowledgement of the update
   * - ``hsel`` to ``hrdata``
     - 
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, in, out
     - 
     - scan shift; ``scan_en`` must be 0 in functional operation

Keys and results
----------------

A key has 77 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 76:65
     - VRF
   * - 64
     - family, 0 for IPv4 and 1 for IPv6
   * - 63:0
     - the top 64 destination bits; an IPv4 address is in 63:32

Bits 31:0 of an IPv4 key are ignored. The result is 32 bits that the block
never interprets. A route is a VRF, a family, a prefix and a prefix length
(0 to 32 for IPv4, 0 to 64 for IPv6).

Lookups
-------

Each slice takes one lookup a cycle and answers each accepted lookup exactly
once, with its tag. The answer carries the result of the longest route in the
forwarding table that matches the key, as the TCAM gives it. ``_rsp_hit`` says
whether the answer came from the cache.

Timing and order:

* A hit is presented at ``lkp<s>_rsp`` 5 cycles after its request was accepted,
  counted from the accepting edge to the edge at which the response is first
  valid, when the response port has been ready and no earlier hit of the slice
  is still waiting. The limit is 7 cycles.
* Hits leave a slice in the order their requests were accepted. Answers from
  the TCAM leave in any order, and can overtake hits or be overtaken by them.
  A hit is never held back by an answer from the TCAM.
* Tags are only echoed. A tag may be reused once its response has been taken.
  Two outstanding lookups with one tag on one slice get their answers in any
  order, so the requester can't tell them apart.
* ``lkp<s>_req_ready`` comes from a flip-flop. While a slice has cache writes
  to make and lookups are offered every cycle, it is low in at most one cycle
  in 21. It is also low while the slice could not hold another outstanding
  miss or response (the miss table, its waiting slots or the response queue
  are full, counting the lookups already in the pipeline), during reset and
  during the sweep after reset.

Throughput is therefore 20 lookups in 21 cycles for each slice (1.19 G/s at
1.25 GHz) while responses are taken and at least six miss entries and six
waiting slots are free (up to ``MISS_ENTRIES`` - 6 outstanding searches, 10 of
16, and 26 waiting requests).

TCAM search and return
----------------------

The block sends at most one search for each of 32 identifiers. An identifier is
reused only after its answer has been transferred. The TCAM answers each search
once, in any order and after any delay, with the result and the range length.

In release 1.1 the ``SEARCH_LIMIT`` register caps the identifiers in use, for a
TCAM with fewer search contexts or one shared with another client. A search
counts against the limit from the cycle it is opened, which is before it is
sent, until its answer has been passed on to the slices, which is after the
answer's transfer. The contract is:

* Every search opened after a write to ``SEARCH_LIMIT`` has taken effect
  carries an identifier below the new limit. A write has taken effect by the
  time its AHB-Lite data phase ends.
* Up to four searches opened before the write (two in the search queue and two
  in the output register and skid buffer in front of ``tcam_req``) may still be
  sent after the write has completed, with identifiers at or above the new
  limit. They are answered and delivered as before.
* While as many searches are open as the limit allows, no search is opened.
  A lookup that would join a search already open waits as well, and every
  later search waits behind it, exactly as release 1.0 waits with all 32
  identifiers open. So once the searches opened before a lowering have been
  answered, at most ``SEARCH_LIMIT`` identifiers are outstanding at the TCAM.
* With the limit at 32, its value after reset, the block behaves cycle for
  cycle as release 1.0.

The range length is the length of the shortest prefix of the searched key that
no more specific route overlaps, and never shorter than the index length (24
destination bits for IPv4, 48 for IPv6). So every key in the range has the
same answer. Valid lengths are 24 to 32 for IPv4 and 48 to 64 for IPv6. The
block treats any other value as 32 or 64, so the answer is then cached for the
searched address alone.

Two rules bind the TCAM side:

* The forwarding table must be changed before the update that reports the
  change is offered on ``upd_req``. Every search transferred after that
  update has been accepted must be answered from the changed table.
* After ``rst_n`` rises, the TCAM must deliver every answer that it still owes
  within the 256 cycles in which the block discards answers (see Resets).

``tcam_rsp_ready`` can be low while the block is waiting to deliver an earlier
answer to the slices. ``tcam_req_valid`` and ``tcam_rsp_ready`` are low during
reset.

Route updates
-------------

An update reports that the route given by ``upd_req_key`` and
``upd_req_length`` has been added, removed or changed. Key bits beyond the
length are ignored. Updates are taken one at a time: ``upd_req_ready`` is low
from the accepting cycle until the acknowledgement has been transferred.

``upd_ack_valid`` rises at most 10 cycles after the update was accepted, counted
from the accepting edge to the edge at which it is first valid, while every
lookup response port is ready. From that edge on, no slice presents a hit whose
result the update changed. Lookups accepted after that edge never get a result
that the update changed, whether they hit or miss. Answers to lookups
accepted before it may still carry the old result, if they were waiting for a
search that the TCAM received before the update.

A route at least as long as the index costs a few misses in one set of each
slice. A shorter route empties every slice, and starts a sweep of all 256 sets
in each slice that takes about 5,400 cycles under full lookup load (256 cycles
when no lookups are offered). A new short route restarts the sweep. The block
can take 15 short routes in quick succession. After that, ``upd_req_ready``
stays low, for every kind of update, until the sweep started by the last of
them has finished in every slice.

``upd_req_ready`` is low during reset and during the sweep after reset.

AHB-Lite registers
------------------

The slave decodes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. Only single 32-bit accesses at word addresses are served (``hsize`` = 2,
``haddr[1:0]`` = 0). ``hburst`` and ``hprot`` are ignored. IDLE and BUSY
transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Register
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_4301
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``count_enable``, 1 after reset; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - bits 3:0 current epoch; bit 4 a sweep is running; bit 5 an update is
       pending, from its acceptance until its acknowledgement is transferred
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - writing 1 to bit 0 clears every counter; reads 0
   * - 0x010
     - ``SEARCHES``
     - RO
     - searches transferred on ``tcam_req``
   * - 0x014
     - ``MERGES``
     - RO
     - slice searches that joined a search already open
   * - 0x018
     - ``UPDATES``
     - RO
     - acknowledgements transferred on ``upd_ack``
   * - 0x01C
     - ``BUMPS``
     - RO
     - updates shorter than the index (epoch changes), counted as the update
       is applied, before its acknowledgement
   * - 0x020
     - ``SEARCH_LIMIT``
     - RW
     - bits 5:0, the most searches open at once, 1 to 32; 32 after a core
       reset; other bits read 0. Release 1.1 only: release 1.0 answers ERROR
   * - 0x100 + 8s
     - ``HITS<s>``
     - RO
     - hit responses transferred by slice s
   * - 0x104 + 8s
     - ``MISSES<s>``
     - RO
     - TCAM answers transferred by slice s

Counters are 32 bits wide, wrap, and count only while ``count_enable`` is 1.
``ID`` lives in the fabric domain and answers with no wait state. Every other
register lives in the core domain. An access to one is passed across the
clock crossing, and the slave inserts wait states (``hreadyout`` low) until
the core has answered. The number of wait states varies. A read returns the
value at one instant during those wait states.

ERROR is the usual two-cycle response (``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high). It is given for an address not in
the table, for ``hsize`` other than 2, for an unaligned address, and for an
access to a core-domain register while the core is in reset. A write to a
read-only register is ignored and answered OKAY.

``SEARCH_LIMIT`` takes bits 5:0 of a write and ignores bits 31:6. A value from
1 to 32 becomes the limit. A value of 0 or of 33 to 63 leaves the register as
it was. Either write is answered OKAY, so software reads the register back to
see what was taken. For example, writes of 0x0000_0104 and 0x0000_0020 set 4
and 32, and writes of 0, 0x0000_0021, 0x0000_003F and 0x0000_0040 change
nothing. Inside the core the new value governs the merge table from the second
core cycle after the register takes it, which is well before the acknowledge
returns across the crossing (see the specification's cycle table). The
register is best written before traffic starts. It may also be raised or
lowered under traffic, with the outcome given under the search contract above.

Release 1.0 answers an access to 0x020 with ERROR, like any unmapped address,
and release 1.1 answers OKAY, so a read of 0x020 tells the releases apart.

Resets
------

Both resets are active low, and the clocks must run during reset. The core
reset ``rst_n`` is asynchronous and must stay low for at least two ``clk``
cycles. The block synchronizes it, both as it falls and as it rises, so the
core logic takes it two to three ``clk`` cycles after the pin changes. The AHB
slave's copy in ``hclk`` follows later, as given below. The fabric reset ``hresetn`` is the AHB-Lite
bus's own, asserted at any time and released synchronously to ``hclk``, and
takes effect at the first rising edge of ``hclk`` that samples it.

A core reset (``rst_n`` low) on its own:

* empties every table, invalidates the cache and returns the epoch to 0;
* returns ``CTRL``, ``SEARCH_LIMIT`` (to 32) and every counter to their reset
  values;
* holds every ``clk`` port quiet: ``lkp<s>_req_ready``, ``lkp<s>_rsp_valid``,
  ``tcam_req_valid``, ``tcam_rsp_ready``, ``upd_req_ready`` and
  ``upd_ack_valid`` are 0 in the same cycle as the logic behind them enters
  reset, and stay 0 until it leaves;
* loses lookups, searches and updates that were accepted and not yet answered;
  a transfer on the pins in the two or three cycles before the reset takes
  effect is lost with them;
* leaves the AHB slave running. Accesses to core-domain registers get ERROR
  while the slave's own synchronized copy of the core reset is asserted. That
  copy is the core registers' ready level carried into ``hclk``, so it is
  asserted at most five ``clk`` cycles and then three ``hclk`` cycles after
  ``rst_n`` falls, and released within 64 cycles of ``clk`` after ``rst_n``
  rises. An access started later than that, and in particular one started
  after the sweep below, is served normally. An access started earlier may
  get ERROR or OKAY. An access that is waiting for the core when ``rst_n``
  falls ends with ERROR, unless the core registers answered it before their
  reset took effect. It then ends OKAY by the time the copy is asserted, a
  read with the value from before the reset, and a write made before the
  reset restored the reset values.

After the core reset ends, every slice writes all 256 sets invalid. For those
256 cycles ``tcam_rsp_ready`` is 1 and every answer transferred is discarded,
no search is sent, and no lookup or update is accepted. The first lookup or
search can be transferred in the cycle after the sweep. The update port opens
once every slice has reported the end of its sweep, three cycles later.

A fabric reset (``hresetn`` low) on its own resets only the AHB slave. The
slave takes ``hresetn`` at each rising edge of ``hclk``, so ``hreadyout`` is 1
and ``hresp`` OKAY from the first rising edge with ``hresetn`` low until the
first transfer after the reset. AHB-Lite has the master keep ``htrans`` IDLE
while ``hresetn`` is low, and ``hresetn`` must be released synchronously to
``hclk``, at the same timing as the bus's other inputs. A transfer under way
when the reset is asserted is abandoned. A write to a core-domain register that
was already passed to the core completes there, and one that was not is
dropped. The core keeps running and keeps ``CTRL``, ``SEARCH_LIMIT`` and the
counters. A transfer whose address phase is in the first cycle after
``hresetn`` rises is served normally, a write to ``SEARCH_LIMIT`` included.

Scan
----

``scan_en`` high shifts every flip-flop but the synchronizers along 20 chains,
at up to 100 MHz on both clocks. Chain 4c+k (c = 0 to 3, k = 0 to 3) runs
through slice c and then slice c+4. Chains 16 to 19 hold the flip-flops of the
top's own logic. In functional operation ``scan_en``
must be 0, and ``scan_in`` is ignored.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one address or
resource. "Free" means that the block may take either order and the testbench
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lookup of a key whose range is being written into the cache
     - The lookup hits if it was accepted after the write, and otherwise gets
       the TCAM's answer. Which of the two is free. The result is the same.
   * - Several lookups of one slice in one index prefix, while its search is
       outstanding
     - One search. Every lookup waits for it. Those inside the returned range
       get its answer, the others get a further search.
   * - Lookups on two or more slices in one index prefix
     - Usually one search, whose answer goes to every slice waiting on it. A
       slice can also send its own search. Free.
   * - Update while a search that it overlaps is outstanding (same VRF and
       family, and equal in the first *n* destination bits, where *n* is the
       shorter of the update's length and the index length)
     - The answer goes to the lookups that were waiting before the update, and
       is not cached. Lookups of that prefix after the update get a further
       search.
   * - Update while a fill of the same set waits to be written
     - The fill is dropped if the update overlaps it, and written otherwise.
       No hit after the acknowledgement carries a changed result.
   * - Update while hits on the changed route are waiting at a stalled
       response port
     - The acknowledgement waits until those hits have been transferred.
   * - Two updates
     - Never: the second waits for the first's acknowledgement.
   * - Sixteen epoch changes in quick succession
     - ``upd_req_ready`` stays low until the oldest epoch has been swept away.
   * - ``lkp<s>_rsp_ready`` low
     - The response is held. The slice stops accepting lookups before its
       response queue could overflow. Nothing is lost.
   * - ``tcam_req_ready`` low
     - Searches wait. Hits continue. Misses wait in the miss table, and
       ``lkp<s>_req_ready`` falls when it is full.
   * - ``upd_ack_ready`` low
     - The acknowledgement is held. No further update is accepted.
   * - AHB access while the core is in reset, or in its first cycles after
       reset
     - ERROR while the slave's copy of the core reset is asserted, and normal
       service once it is released (at most 64 ``clk`` cycles after
       ``rst_n`` rises). In between, either is allowed.
   * - Core reset while a core-domain register access is waiting
     - The access ends with ERROR, unless the core registers answered it
       before their reset took effect. It then ends OKAY, at most five
       ``clk`` cycles and three ``hclk`` cycles after ``rst_n`` falls (a read
       with the value from before the reset, a write made before the reset
       restored the reset values).
   * - Write that lowers ``SEARCH_LIMIT`` below the number of open searches,
       with ``tcam_req_ready`` high or low
     - Open searches are answered as before, including up to four opened and
       not yet sent, which leave with identifiers at or above the new limit.
       No search is opened until fewer than the new limit are open, and every
       one opened from then on has an identifier below it.
   * - Write that raises ``SEARCH_LIMIT`` while searches wait at the limit
     - The waiting search is opened once the new value has taken effect.
   * - Lookup whose search would join an open search while the limit is
       reached
     - It waits, and later searches wait behind it, until an open search has
       been answered and passed on.
