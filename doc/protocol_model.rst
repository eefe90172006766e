Protocol models
===============

The miss table, the merge table, the fill return and the update engine
together decide whether an old result can reach a port, so their protocol is
checked in Murphi before their RTL is written. There are two models, both
checked with rumur. ``model/messages.m`` holds the messages between two slices
and the top. ``model/pipeline.m`` holds one slice cycle by cycle, with its
tables, against a top that keeps the rules the first model checks. ``make
model`` generates, compiles and runs both (rumur's C with ``-O2 -mcx16``) and
fails if either reports an error, crashes, runs past five minutes or prints no
summary. It is not part of CI.

How results are judged
----------------------

Neither model carries result values. Instead, each copy of a TCAM answer (in a
merge entry, on the fill channel, in a miss entry, in a line, in the response
path) carries its age, the number of route updates that changed the
forwarding table under its prefix since the TCAM read it, saturating at 2. An
update changes the table before it is offered, as the interface requires, and
every copy under its prefix ages by one at that moment. A result of age 1 is
acceptable only while the update that aged it is still unacknowledged, and a
line or fill of age 1 is acceptable only until that update has been applied in
the slice. Every key is in one of two index prefixes (P0, P1), and the table
always splits each prefix into two ranges, the lower and upper half. An answer
covers the half of the searched key.

Message model
-------------

The message model holds two slices, the merge table, the TCAM and the update
engine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - slice 0
     - one lookup tag, keys in both prefixes, a line for each range of P1, two
       miss entries with waiting lookups, a write queue of one fill (one fill
       credit), a search channel with one credit
   * - slice 1
     - search traffic on P0 only: it opens an entry when it has none for P0,
       searches, takes fills and updates like slice 0, and after each fill
       either searches again (as a repeat, for either half) or retires
   * - merge table
     - two entries (identifiers), each with a slice mask and a mark
   * - TCAM
     - reads the table at some point after a search arrives and answers the
       identifiers in any order
   * - update engine
     - one update per run: a route at least as long as the index clears one
       prefix's set, a shorter one bumps the epoch and covers both prefixes or
       neither
   * - fill and update channel
     - one ordered channel to each slice, two places deep

The rules are those of the specification's miss table, top and route-update
engine sections, made precise where the model needed it (see the findings).
A search joins a merge entry only if it is not a repeat, the entry is
unmarked, its prefix is equal and its TCAM answer has not arrived. A merge
entry stays open until its fill has gone to every slice in its mask, and each
fill carries the entry's mark at the time it is sent as ``fu_noinstall``. The
engine marks merge entries when it accepts the update and sends the clear or
bump to each slice afterwards. A slice marks its overlapping entries when it
applies the message, and a fill is dropped at its write slot if it carries
``fu_noinstall`` or its entry was marked after it arrived. A message that the
receiving state does not expect, such as a fill for a prefix with no searching
entry, stops the run with an error.

Search limit
~~~~~~~~~~~~

Release 1.1 adds the search limit of the specification's "Search limit"
section. The message model holds it as ``search_limit``, from 1 to the number
of merge entries (two), and a rule may write it to the other value in any
state. A search opens a merge entry, or joins one, only while fewer entries are
open than the limit. An entry is open from the search that opens it until its
last fill is sent, so the count is taken from the entry states and needs no
register of its own. Entries opened before a write are left alone and go on to
the TCAM and to their fills.

The invariant "no merge entry opened at the limit" holds the number of open
entries to the limit plus ``excess``, the entries that were open above the
limit when it was last written and are still open. A write sets ``excess`` and
every freed entry takes one off it. While ``excess`` is above zero no entry can
be opened, so every entry freed then is one from before the write. Once those
have been answered, no more entries are open than the limit allows, which is
the search contract of the interface section "TCAM search and return" at this
level. The deadlock invariant calls the same guard functions as the two act
rules, so a guard that holds a search for good is reported there.

Because the limit write is enabled in every state, rumur's stuck-state check
can no longer fire in this model, and the "no deadlock" invariant is the only
deadlock check left in it. Before the limit was added the model let a search
join an entry with both entries open. The specification's act stage holds that
join in release 1.0 as well, so the model now does the same.

The runs below used rumur 2025.02.02 with one thread, pinned to two cores,
the generated C compiled with ``-O2 -mcx16``. The changed copies were kept
outside the repository.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - before the limit
     - 2,618,888
     - 11,198,364
     - 107 s
     - no error
   * - with the limit, as it stands
     - 5,237,776
     - 27,383,704
     - 260 s
     - no error
   * - opens allowed while the count equals the limit
     - 5,121
     - 14,269
     - 0 s
     - no merge entry opened at the limit
   * - opens held one entry below the limit
     - 87
     - 125
     - 0 s
     - no deadlock
   * - joins allowed at the limit
     - 5,237,776
     - 27,415,664
     - 262 s
     - none (see below)

The trace of the first changed copy is short. Slice 0 misses on P1 and slice 1
on P0, both searches are sent, slice 0's opens an entry, the limit is written
to 1, and slice 1's search opens the second entry.

The run as it stands leaves 40 s of the five-minute limit with one thread.
Some of the contract is not in the model:

* The merge entries are a scalarset, so identifiers have no order. The model
  can't state that an entry opened under a limit has an identifier below it,
  or that the lowest free entry is taken. That rests on the counting argument
  in the specification and on the testbench.
* Holding a join at the limit changes no reachable state. The changed copy
  that allows the join reaches the same 5,237,776 states. The slices' searches interleave freely and have no common act stage,
  so a join held at the limit reaches the same state as one made before the
  limit was written. The rule that later searches wait behind a held one is a
  matter of order and timing and is left to the testbench.
* The model is untimed. A write takes effect at once, with no ``at_limit``
  register and none of the cycles between the write and the act stage. There
  is no search queue or TCAM output register, so the searches still sent after
  a lowering are the entries waiting for the TCAM, two at most here.
* A fill goes to the slices of a mask one at a time and the entry is freed
  after the last, where the specification sends it to all of them at once.
* The pipeline model has no merge table and takes no part in this.

Pipeline model
--------------

The pipeline model is one slice, one rule firing per clock cycle. The top is
its environment. Between two cycles at most one message arrives on the fill
and update channel, and it is taken at the clock edge ahead of that cycle's
logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - pipeline
     - L0 (acceptance), L1, L2 (read), L3 (compare against the registered
       pending-clear map and epoch), L4 (recheck, then hit or miss dispatch),
       L5 (output register)
   * - response path
     - output register and a queue of two hits; hits in order, and a miss
       answer only in a cycle with no hit to send
   * - lines
     - one way for each set, and prefix *p* in set *p*; only set 0 stores
       lines, set 1 takes clears and sweep writes without contents
   * - miss table
     - two entries and two waiting slots, late flags, held answers, a search
       register that the top takes in the next cycle
   * - writer
     - a write only in a cycle with no lookup in L2: a queued fill, a clear of
       a pending set, or the next set of a sweep, in any order
   * - epoch
     - one bit in the slice and the engine, with the engine's rule that a
       value is used again only after a sweep that began after it was last
       current has finished
   * - top
     - two updates per run; fills no older than the message model allows, and
       marked ``fu_noinstall`` whenever older than an update applied here;
       a repeat search gets its own range back, a first search may get the
       other half (merged at the top into another slice's search)

``lkp_req_ready`` is a flip-flop. It is set at the end of a cycle only if the
free entries, the free waiting slots and the free queue places each exceed the
number of lookups that will be in L1 to L4 in the next cycle. An entry whose
fill was written or dropped decides to retire or to search again at the end of
the following cycle, after the lookup that read the set before the write has
passed L4.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Property
     - Message model
     - Pipeline model
   * - no fill of an age older than an applied update is installed
     - at every write
     - at every write
   * - no line that can hit is older than an applied update
     - invariant
     - invariant
   * - no hit leaves with a result older than an acknowledged update
     - at every hit taken
     - at every hit taken
   * - a lookup accepted after the update was applied in its slice, or after
       its acknowledgement, gets no older answer (hit or miss)
     - at every answer
     - not checked
   * - every accepted lookup is answered exactly once
     - waiting lookups always have their entry; no answer without a waiter
     - every tag in flight is held in exactly one place
   * - one miss entry per prefix in a slice, one search per prefix
     - invariant
     - invariant
   * - no merge entry is opened while as many are open as the search limit
       allows
     - invariant
     - not modelled
   * - a first search never brings back a range that is already installed
     - not checked
     - at every write
   * - hits leave in order
     - not checked
     - at every hit taken
   * - no deadlock
     - every state with work left has a protocol step enabled without new
       lookups, updates or limit writes
     - from every state with no update open, a drain (no new lookups or
       updates, response port ready, the top answering at once) empties the
       slice within 16 cycles

Results
-------

The pipeline model's figures are from the last ``make model`` run on the
files as they stand, with four threads on a shared machine. The message
model's are from the single-threaded run after the search limit was added
(see Search limit above). The time limit for each model is 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 5,237,776
     - 27,383,704
     - 260 s
     - no error
   * - pipeline model
     - 8,667,715
     - 42,000,410
     - 162 s
     - no error

Most checks were seen to fail on a changed copy of a model, kept outside the
repository. The table lists each change and the first error it gave. In the
message model only the three checks named there were tried this way. The
make target was seen to fail on the copy without ``fu_noinstall``.

.. list-table::
   :header-rows: 1

   * - Change
     - Error
   * - merge join allowed into a marked entry
     - answer older than the lookup
   * - ``fu_noinstall`` never set
     - stale answer installed
   * - merge entry retired after its first fill
     - no deadlock
   * - fill written with the epoch it arrived with
     - no old line can hit
   * - L3 compares against the map after the write
     - old hit after acknowledgement
   * - fill not dropped when marked after arrival
     - stale answer installed
   * - no recheck at L4
     - old hit after acknowledgement
   * - hit in the output register not counted for the update
     - old hit after acknowledgement
   * - entry retires in the cycle of its write
     - range installed twice
   * - a miss skips an entry whose fill was written and opens another
     - one miss entry per prefix
   * - an answered waiter keeps its slot after its answer has left
     - every lookup in flight is held exactly once
   * - ready ignores the lookup in L4
     - none (see below)
   * - response queue served last in, first out
     - none (see below)

What the models leave out
-------------------------

Both models ran past five minutes at the size first planned (two lookup tags
in each slice, both prefixes cached, a 2-bit epoch and any number of updates),
so they were cut down as follows.

* The message model has one lookup tag, so a lookup never joins another in the
  same slice there. Joins, late waiters and held answers are in the pipeline
  model. Slice 1 has no lookups or lines, only P0 searches, and slice 0 caches
  only P1. The model takes one update per run and has no epoch values or
  sweeps: a bump invalidates every line at once, and the epoch rule is in the
  pipeline model. Response order and timing are not modelled.
* The pipeline model has two tags, so at most two lookups are in flight. That
  also bounds the waiting slots, and the ready reservation can't be broken in
  this configuration: the changed copy that ignores L4 gives no error. The
  reservation failed in an earlier three-tag run (finding F2), so the
  testbench run that fills the miss table must cover it. For the same reason
  the response queue never holds two hits, and the hit order check can't
  fail there. Hit order rests on the testbench. Other cuts: one way for
  each set and only set 0 stores lines, no pseudo-LRU, a 1-bit epoch (it wraps
  after two bumps), two updates per run, search credits taken at once, no
  bubbles requested by waiting answers (the environment may simply offer
  nothing), and no check of miss answers against the update order.
* Neither model has resets, the 1-in-21 slot ratio, hash collisions between
  prefixes, or ranges that cover a whole index prefix. A table change that
  turns one range into two can leave two valid lines with different words in
  a set until the clear is applied (F9). That was found by reasoning and is
  not in the models.
* Neither checks fairness: a run in which a lookup is overtaken forever is not
  reported.

Findings
--------

F1, fill epoch
   A fill that arrives before an epoch bump whose route does not overlap it
   is not dropped. Written with ``fu_epoch`` after the bump's sweep has passed
   its set, it keeps the old epoch, survives, and hits again once the epoch
   wraps. The message model found it with the epoch cut to one bit, and a
   copy of the pipeline model with the old rule repeats it: a lookup on (P0, lower) misses and searches, a
   bump that covers neither prefix is offered, the fill arrives, the bump is
   applied and the sweep writes set 0, a bump covering both is offered, the
   fill is written with epoch 0, the sweep finishes, and the second bump
   wraps the epoch to 0 with the line valid. The rule is now that a fill is
   written with the slice's own current epoch at its write slot. On the RTL,
   with a 4-bit epoch, the same sequence needs 16 bumps, each accepted as soon
   as ``upd_req_ready`` allows.

F2, ready reservation
   The reservation must count the lookup in L4 too. A model that counted only
   L1 to L3 lost a lookup with the response port stalled: three lookups on
   (P0, lower) accepted in cycles 0, 3 and 4, and the third reached L4 with
   both waiting slots held by the first two. Answered waiters keep their slot
   until their answer has left.

F3, pending-clear map
   The bit of a set falls at the end of the cycle in which the set is written,
   and L3 compares against the registered map. If L3 sees the map after the
   write, a lookup that read the old line in the cycle before the write hits,
   passes L4 after the update was applied, so it is not counted, and leaves
   after the acknowledgement (second table above).

F4, merge table
   The merge join, merge retire, ``fu_noinstall`` and marking rules given in
   the message model section were not stated precisely before. With them the
   message model finds no error, and each of the three changed copies fails.

F5, fill without an entry
   A fill always finds its entry searching, so the drop of a fill with no
   entry happens only around a reset.

F6, retire timing
   The entry decides at the end of the cycle after its write slot. An entry
   that retires in the write cycle lets the lookup then in L3 open a second
   search, and the range is installed twice.

F7, repeat search after an early mark
   An update applied after an entry's search left the slice, but before the
   top took it, marks the entry although its answer is fresh. A lookup that
   read the set before the fill's write then joins as late, forces a repeat
   search, and the range is installed a second time. The words are equal, so
   this is accepted. Two ways with the same range are legal, the lowest is
   taken, and the testbench's reference model must allow it.

F8, range returned through a merge
   A first search merged into another slice's search for the other half
   brings back a range that the slice may already hold. Same outcome as F7.

F9, overlapping ranges
   Between an update's acceptance and its acknowledgement a key can hit
   either of two valid lines with different words. Both results are
   acceptable in that window.

F10, hits counted before an update
   The hits counted are those in the output register and the response queue
   when the update is taken, including one that left L4 in that cycle. Hits
   still in L3 or L4 become misses at the L4 recheck.
