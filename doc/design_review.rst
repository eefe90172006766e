Design review
=============

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Cases 1 to 12 came from the first round
and were fixed in the plan. Cases 13 to 17 came from the second round and are
fixed in the specification and the interface description. Case 18 was found
later, while the test of an access in the first cycle after each reset was
written, and changed the interface. Cases 19 to 22 came from a reading of the
signed-off design for the hand-off to chip integration. Cases 23 to 27 came
from the review of the plan for release 1.1's search limit. The last column
names the testbench run (``+test=NAME``), the protocol model or the layout run
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Fifteen of 16 miss entries busy, then lookups on six new prefixes back
       to back. Ready comes from a flip-flop, so five of them reach L4 with no
       entry or waiting slot, and are lost or stall the pipeline.
     - high
     - ``lkp_req_ready`` is low unless free entries and free waiting slots
       each exceed the lookups between L0 and L4, counting the one in L4.
     - run ``missfill`` (the pipeline model has too few tags to show it)
   * - 2
     - An index prefix split into several ranges. The answer covers some
       waiting requests, the rest need a new entry, and the table is full.
     - high
     - The entry keeps its outside requests and searches again with the first
       of them once its fill is written or dropped.
     - message model; run ``split``
   * - 3
     - A fill from before an update waits in the write queue while the update
       is applied, and is written up to 20 cycles later under the new epoch.
     - high
     - At its write slot a fill is dropped if its entry was marked since it
       arrived. Entries stay open until then.
     - both models; run ``update``
   * - 4
     - Set clears every seven cycles against one write slot in 21 overflow a
       short pending-clear list.
     - high
     - A 256-bit pending-clear map per slice. A clear never waits and is never
       refused.
     - run ``clears``
   * - 5
     - The kit's fakeram model ORs each write into the word, so sweeps and
       clears can't clear a line and power-up X survives.
     - medium
     - The project's own model of ``fakeram_256x128`` in RTL and netlist
       simulation, named as the macro's model at sign-off.
     - every run; gate-level runs at sign-off
   * - 6
     - TCAM and update outputs launched at the spine centre take about 405 ps
       to the west pin against 336 ps.
     - high
     - Interface registers beside the west pins on an early branch of
       ``clk``.
     - placed timing of the top at SS
   * - 7
     - A 24 um spine has about 875 M4 and M6 tracks for about 655 wires at
       the busiest cut.
     - high
     - Slice drawn taller, spine about 30 um, column 2-to-1 stages, fills
       and updates on one channel.
     - global route of the top (not yet run)
   * - 8
     - Clock latency to a far slice's port registers is several hundred
       picoseconds, so port and spine paths miss.
     - medium
     - Budgets from the mean arrival, slice insertion delay about 250 ps with
       port registers within 30 ps, the top's trunk balanced to it.
     - flat timing across both levels (not yet run)
   * - 9
     - An address register between the hash and the macros makes the hit six
       cycles.
     - medium
     - The hash drives the macro pins through the writer's multiplexer.
     - run ``latency``; placed timing of the slice
   * - 10
     - ``rst_n`` falls with requests valid. The top resets a cycle before the
       slices, so ports accept transfers that are then lost, and an AHB access
       waits on a held core.
     - high
     - Ports gated by the reset of the logic behind them (see 13). ERROR for
       core-domain registers while the core is in reset.
     - runs ``reset_core`` and ``reset_fabric``
   * - 11
     - After a core reset alone the TCAM still owes answers, identifiers are
       reused and an old answer is installed for a new key.
     - high
     - During the 256-cycle sweep answers are discarded and no search is
       sent. The TCAM must deliver what it owes within those cycles.
     - run ``reset_core``
   * - 12
     - A pre-update hit waits at a stalled response port, the
       acknowledgement is given and the old hit leaves after it.
     - medium
     - Each slice counts hits checked before the update and not yet taken.
       The acknowledgement waits for every count to reach zero. L4 rechecks
       the pending-clear map.
     - run ``update``; message model
   * - 13
     - ``rst_n`` falls close to a ``clk`` edge. The synchronizer asserts at
       once and gates ready and valid at an arbitrary point in the cycle,
       while the TCAM side, which is not reset, is still sampling them.
     - high
     - ``rst_n`` is synchronized for assertion as well as release. Each port
       is gated by the same registered reset as the logic behind it.
     - run ``reset_core``; crossings check at sign-off
   * - 14
     - The user changes the TCAM after the acknowledgement. A search sent
       between the two reads the old table and its answer is installed, and
       no later update removes it.
     - high
     - The interface requires the table to be changed before the update is
       offered, and every search after acceptance to be answered from the new
       table.
     - run ``update`` (the bench's TCAM keeps the rule)
   * - 15
     - A slice has a marked entry for a prefix and opens a second one for the
       same prefix. The answers can't be told apart, and the older one goes
       to a lookup accepted after the acknowledgement.
     - high
     - One search for an index prefix in each slice. Later requests wait in the
       marked entry and are served by a further search.
     - message model; run ``update``
   * - 16
     - A lightly loaded slice keeps opening merge entries in a split /24 and
       another slice's key keeps joining them, so that key is never searched.
     - medium
     - A repeated search is never merged into an open entry.
     - run ``split``
   * - 17
     - Twelve lookups wait on one range, and the TCAM answer then releases
       twelve responses ahead of a steady stream of hits. Hit latency rises to
       17 cycles and the acknowledgement to 21.
     - high
     - Hits have priority. Answers use cycles without a hit, and an entry with
       answers to send asks for write slots, which are such cycles.
     - run ``latency``; pipeline model
   * - 18
     - A bus master leaves reset with the slave and starts a transfer in the
       first ``hclk`` cycle after ``hresetn`` rises. The slave's synchronizer
       still holds it in reset for three edges, so the read gets OKAY with
       stale data and a write is lost.
     - medium
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       requires, and the slave takes it as a synchronous reset without a
       synchronizer. ``hreadyout`` and ``hresp`` come from registers that reset
       to ready and OKAY.
     - run ``reset_fabric``
   * - 19
     - A lookup's search is on its way through the top when an update is
       accepted. The merge table opens its entry after the marking, so the
       fill carries no no-install mark, but the slice marked its entry when
       the update arrived. Which mark decides, and is anything stale
       installed?
     - medium
     - Either mark drops the fill. With only the slice's mark set the answer
       comes from the new table and is not installed, which costs one miss;
       the merge mark never stands alone. The specification gives the search
       path and the outcome for every offset between lookup and update.
     - run ``update`` (17 offsets and a case across slices)
   * - 20
     - A lookup joins an entry with both marks set. How many searches does
       it cause, and when is it answered? No test had made a lookup late.
     - low
     - Exactly one more search, 18 cycles after the first answer, and the
       late lookup's answer 9 cycles after the repeat's; the second answer
       is installed. Stated in the specification.
     - run ``update``
   * - 21
     - The top synthesizes to 22,201 cells against the estimate of 16,000,
       and the block to 264,365 cells as placed against 224,000.
     - low
     - The specification gives the top's size by unit and names the three
       units over the estimate (merge table, columns, counters) and why. The
       plan is corrected to 22,200; nothing is padded or cut.
     - ``make top-units``, ``scripts/check_vt.py --block``
   * - 22
     - Revision B's top LEF, read back against its DEF, has revision A's size
       and its origin at 0, 0, so its south pins stand 14.04 um inside the
       outline.
     - high
     - The abstract of a die that starts above 0 gets the die's size and an
       ``ORIGIN`` and ``FOREIGN`` offset of 0 -14.04.
     - ``make check-views``, ``make compare-pins``
   * - 23
     - Joins at the limit. Release 1.0 holds a search that would join an open
       entry while no entry is free, so "a join needs no entry" and "at 32
       the block is release 1.0" cannot both hold.
     - medium
     - A join waits at the limit exactly as at a full table, so at 32 the
       block is release 1.0 cycle for cycle. Stated in the specification and
       the interface.
     - release 1.0's bench unchanged on the new RTL and on the ECO's
       synthesized and routed netlists (every check passes but its read of
       0x020, which release 1.1 maps); the search-limit cases of run
       ``registers`` (a join waiting at a
       limit below 32, and joining above it)
   * - 24
     - Identifiers after lowering. Searches already opened and waiting in
       the queue or the TCAM port's registers leave with identifiers at or
       above a new, lower limit.
     - medium
     - The contract counts them: up to four may follow the write, and every
       search opened after it has an identifier below the limit.
     - the search-limit cases of runs ``registers`` and ``reset_fabric``
       (lowering with ``tcam_req_ready`` held low)
   * - 25
     - The fabric clock is in the change. The slave carries one write-data
       bit across the crossing, so the wider data needs new ``hclk``
       flip-flops, and a chain must not mix clocks.
     - medium
     - The five new ``hclk`` flip-flops join chain 19, the eighteen new
       ``clk`` flip-flops chain 16, each on a clock leaf of its own unit.
     - scan shift simulation and scan check on the ECO's layouts
       (``make scan-shift-eco check-floorplan-eco``), sign-off's
       ``crossings``
   * - 26
     - Whole fan-in cones copied from a new synthesis would rebuild most of
       the merge table's comparators in the spine's most crowded area.
     - high
     - The patch is cut at flip-flop and clock-gate pins of release 1.0: the
       queue's full flag, its entry enables, the fill channel's enable and
       the registers' D inputs. Only the new logic is added.
     - sign-off's ``frozen`` figures (cells added, removed, moved, nets
       rerouted) in release 1.1's release run (run 18)
   * - 27
     - The ECO must start from the frozen design's own database, not from a
       copy kept in the repository or taken from history.
     - high
     - ``make`` rebuilds release 1.0 from unchanged RTL and scripts, applies
       the patches in ``eco/`` to a copy and runs the ECO stages on the
       rebuilt top, with a sign-off configuration of its own.
     - release 1.1's release run from a clean clone (run 18)
