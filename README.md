# Ipswich-PRC: prefix result cache

The prefix result cache sits in front of the external TCAM that holds an edge
router's forwarding table. Eight identical slices, one for each 800GbE
pipeline, answer destination lookups from a four-way cache of prefix ranges in
five cycles, and a shared top merges their misses into TCAM searches, returns
the answers as fills and applies route updates. It is built in ASAP7 at
1.25 GHz as two hardened levels, the slice `prc_slice` (placed eight times)
and the top `prc_top`, in two outline revisions from one RTL.

![Revision A of prc_top after routing](doc/images/prc_top_revA.png)

*Revision A of `prc_top` after routing (drawn by `make picture-top` from
run 14's layout, whose DEF the release run rebuilt with the same content):
eight slices about the spine, lookup pins on the north and south edges,
search, update, AHB-Lite, clock, reset and scan pins on the west edge.*

**Release 1.0, commit 7ae266a: signed off.** `make signoff
SIGNOFF_FLAGS=--release`, on a fresh clone of commit 7ae266a with an empty
build folder, rebuilt both levels in both revisions and ended in SIGNOFF
PASS at all four configurations with sign-off's release bars, and the
project's own checks (flat timing, scan shift simulation, IR split,
floorplan, scan and Vt checks, view read-back and pin comparison) passed in
both revisions, in 6,523 s (run 15, `runs/15-release.rst`). Commit
983e27b, which records that run, differs from 7ae266a in documents only
(`runs/`, this README and the release note); a working copy may carry the
tag `v1.0` on it, which a clone does not hold. Run 18 below signed release
1.0 off again, with the later bench revision and the lock compared.
`signoff/pending` is empty. The hand-off views are built and checked, the
small ones are kept in `views/`, and `doc/release.rst` describes the
release. The open items below are
weaknesses of the checks and the estimates that the figures rest on. The RTL
is frozen (see the specification). Release 1.0 keeps a fault of the AHB
slave under an asynchronous fabric reset, which release 1.2 mends.

**Release 1.1 (search limit), an ECO on release 1.0's routed top, commit
a34da91: signed off.** `SEARCH_LIMIT` at 0x020 caps the searches open at the
TCAM (`doc/release_1_1.rst`). `make` rebuilds release 1.0 unchanged and
applies the patches in `eco/` and the ECO stages in `flow/prc_top_eco/`.
`make signoff SIGNOFF_FLAGS=--release`, on a fresh clone of commit a34da91
beside the locked limits with an empty build folder, rebuilt release 1.0,
applied the ECO and ended in SIGNOFF PASS with sign-off's release bars at
both slices, both release 1.0 tops and both ECO tops, with the `lock` check
compared at each; the project's own checks (floorplan and scan checks, scan
shift simulation, flat timing, IR split, view read-back, Vt shares and pin
comparison) passed on both releases' layouts, in 9,339 s (run 18,
`runs/18-release-1.1.rst`). The ECO top: setup +8.3 ps and +18.9 ps, hold
+9.5 ps and +8.0 ps, 339.0 mW and 339.4 mW (revisions A and B), 178 cells
added, none removed or moved, one resized in revision B, 278 and 285 nets
rerouted; its LEF and pin order equal release 1.0's. Run 18 gives both
releases' figures side by side. CI (`.ci/run`) passed on a clean clone of
commit a34da91 in 3,326 s. Release 1.1 keeps release 1.0's fault of the AHB
slave under an asynchronous fabric reset.

**Release 1.2 (fabric reset mend), an ECO on release 1.0's routed top,
commit 50535b2: signed off.** Release 1.2 is release 1.1 with the AHB
slave's request fields loaded whatever `hresetn` is, so that a fabric reset
asserted at any time, as AHB-Lite allows, passes the core either no access
or the whole one (`doc/release_1_2.rst`). Releases 1.0 and 1.1 keep the
fault: there an assertion inside the setup and hold window of the `hclk`
edge that raises a request to the core registers can make the core write a
register with the fields of two accesses. `make` rebuilds release 1.0
unchanged and applies the patches in `eco/` and the ECO stages in
`flow/prc_top_eco/`, which now build release 1.2; release 1.1's patches,
stages and views are those of commit a34da91, where `make` builds them.
`make signoff SIGNOFF_FLAGS=--release`, on a fresh clone of commit 50535b2
beside the locked limits with an empty build folder, rebuilt release 1.0,
applied the ECO and ended in SIGNOFF PASS with sign-off's release bars at
both slices, both release 1.0 tops and both ECO tops, with the `lock` check
compared at each; the project's own checks passed on both releases' layouts,
in 11,959 s (run 21, `runs/21-release-1.2.rst`). The ECO top: setup +5.5 ps
and +18.9 ps, hold +9.4 ps and +8.1 ps, 339.0 mW and 339.4 mW (revisions A
and B), 186 cells added, none removed or moved, none and one resized, 310
and 312 nets rerouted; its LEF and pin order equal release 1.0's. The mend
is tested by the slave's own testbench (`make bench-slave-reset`), which
release 1.2's slave passes and release 1.0's and 1.1's fail, and sign-off's
crossing table shows `hresetn` reaching none of the request field
flip-flops. Run 19 (`runs/19-record-1.2.rst`) built the same layouts and
recorded the figures; run 20 was an earlier release run that the session
limit stopped before the ECO tops' last checks. CI (`.ci/run`) passed on a
clean clone of commit 9c7c809, with an empty HOME, in 3,324 s.

## Targets and results

Every figure is release 1.0's, from its release run, run 15
(`runs/15-release.rst`), on the layouts that commit 7ae266a builds. They
equal those of run 14 (`runs/14-closure.rst`, commit 61080df), which built
the same layouts with `--record`, and of run 18, except the slice's mutant
count (27 of 30 in run 15, 28 in runs 14 and 18; see Open items). Release
1.1's figures are in run 18's record and release 1.2's in run 21's.
`runs/table.rst` lists every run.
Sign-off runs are `signoff run signoff/NAME.toml -D revision=A|B`.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| setup at SS with OCV, slice | slack >= 0 | +37.7 ps | +25.5 ps | sign-off |
| setup at SS with OCV, top | slack >= 0 | +5.3 ps | +21.1 ps | sign-off |
| hold at FF, slice | slack >= 0 | +7.9 ps | +8.5 ps | sign-off |
| hold at FF, top | slack >= 0 | +9.1 ps | +8.0 ps | sign-off |
| flat timing, func and shift, SS and FF | slack >= 0 | setup +8.6 ps, hold +8.7 ps | setup +10.1 ps, hold +5.1 ps | `make flat-timing` |
| lookups per slice with writes pending | >= 1190 per us | 1190.48 per us | same RTL | bench `workload` |
| hit latency | <= 7 cycles | 5 cycles | same RTL | bench, every run |
| update acknowledgement | <= 10 cycles | 7 cycles | same RTL | bench, longest over the runs |
| SLVT share | <= 28% of cells | slice 8.5%, top 10.2%, block 8.7% | 9.4%, 9.2%, 9.4% | `scripts/check_vt.py` on the final netlists |
| slice utilization | 51% (A), 56% (B) | 52.5% placed | 57.7% placed | floorplan check (after placement; 54.1% and 59.9% routed, sign-off) |
| outline, slice | <= 19,400 um2 | 19,345 um2 | 17,574 um2 | sign-off `goals` |
| outline, block | <= 192,000 um2 | 191,532 um2 | 183,987 um2 | sign-off `goals` |
| channels between slices | <= 10 um | 8.64 um | 8.64 um | floorplan check |
| static IR drop inside the slice | <= 0.8% | 0.37% | 0.36% | sign-off (SRAMs at 5 mW each, estimate) |
| static IR drop, top, with the slices' own power | <= 2.2% | 1.53% | 1.73% | sign-off |
| IR drop of both levels added | <= 3% per rail | 1.90% (worst rail) | 2.09% (worst rail) | `make ir-split` |
| scan chains shift end to end, every flop in its place | every chain | 4 (slice), 20 (top) | 4, 20 | `make scan-shift-slice scan-shift-top` |
| revision B pins on north, east and west edges | none moved | | none moved (1,396 pins) | `make compare-pins` (DEFs, pin order, LEF) |
| hand-off views read back | every item | slice 22, top 34 items | 22, 34 | `make check-views` |
| mutants caught, all modules | >= 26 of 30 | slice 27 (28 in run 14), top 26 | slice 27, top 26 | sign-off `mutants` |
| planted reset faults caught | every one | 9 of 9 | 9 of 9 | sign-off `faults` |
| coverage, lines and branches | >= 90% | slice 100%, top 99.8% and 99.7% | same RTL | sign-off `coverage` |
| slice cells | about 26,000 | 22,616 synthesized, 28,981 placed | 29,719 placed | sign-off |
| top's own cells | planned 22,200 (estimate 16,000) | 22,201 synthesized | | synthesis |
| block as placed | about 224,000 cells, 32 SRAMs | 264,365 cells, 32 SRAMs | 271,542 | `scripts/check_vt.py --block` |

The SRAM macro's timing view is typical only, so every path through it carries
sign-off's 10% derate and is an estimate. Its power is taken at the 5 mW a
macro that the specification gives, and the fakeram macro has no layout on
this machine, so DRC and LVS take it as a black box by its LEF pins.

## Open items

- Mutants: the top passes with 26 of 30, the bar itself, so one more
  survivor in a later draw would fail it. Six survivors stand at the two
  levels (`runs/14-closure.rst` lists each with its reason). The
  slice's no-install mark of a fill can't be seen at the ports (the run
  record gives the steps), a finished miss entry's turn costs one cycle that
  the specification does not time, and three are out of reach of a short
  run or redundant: a counter carry (65,536 epoch changes), the slice's fill
  length check behind the top's own, and a column register that follows its
  input within the reset. The slice's accept counter's reset value is
  restarted by the reset sweep before a port can see it.
- The slice's equivalence proof of one mutant (an update kind compare) can
  stay undecided on a loaded machine, and the mutant then counts as a
  survivor: it did in the release run (27 of 30 at both slices, against 28
  in run 14, bar 26).
- The pseudo-LRU victim check gives each set its own random sequence from
  the bench's seed, and only seed 1 (the one sign-off runs) was tried
  against mutants.
- The scan shift simulation runs without cell delays, so it shows each chain's
  connections, length, inversion and flop order, and leaves shift timing to
  static timing of the shift mode.
- The bench doesn't check which free miss entry a miss takes or when the
  pseudo-LRU tree is read for a fill's victim.
- The thinnest margins are on the ready inputs of the lookup response and
  TCAM ports (top setup +5.3 ps in revision A, flat hold +5.1 ps in revision
  B). The run record gives the paths and the causes; the fix at the cause
  would change the frozen slice RTL and was not made.
- In revision B the mean clock arrival at the top's registers lies 11.8 ps
  before the middle of the insertion that its timing view publishes; the
  integration notes give the mean that the port budgets count from.
- Release 1.0's release run (run 15) had no locked limits beside its
  clone, so its `lock` check was not applicable; run 18 compared the lock
  at all six configurations and passed.
- The bench's twelve runs take about 40 s in sign-off.
- The bench revision with late lookups in every waiting slot and stalled
  response ports in every slice has landed after its gate-level simulation
  passed on release 1.0's netlists of both levels and revisions; every
  configuration passed sign-off with it in run 18.
- Release 1.1: release 1.0's bench, unchanged, fails on the new RTL and
  netlists at exactly one check, its read of 0x020 as unmapped
  (`runs/16-eco-search-limit.rst`); the bench of release 1.1 replaces that
  read. Flat timing of release 1.1's ECO top in revision A was +0.8 ps,
  because the output budgets' reference register moved (run 17); release
  1.2's is +5.1 ps (runs 19 and 21). The search-limit
  cases check at the ports the cycle of a search that a freed entry lets
  go, and that a write is in force by its completion (a raise's first
  released search is valid before it); the write's own cycle S + 3 lies
  inside the crossing and is not checked. No mutant of sign-off's draw lies
  in the search-limit logic (the draw at the ECO top equals release 1.0's),
  so the mutant bar says nothing about the new logic; the planted faults
  and the bench's cases are what test it (run 18).
- Release 1.2: the mend is tested by the slave's own testbench, not by
  sign-off's bench, which can't reach the request fields, and a simulation
  can't show metastability. The testbench checks edges 120 to 719 of one
  seed in CI, each copy sees `hresetn` low at one edge only, and the core
  side never resets. Sign-off lists `hresetn` with the scheme "other", which
  it prints as not verified; its crossing table of the final netlist shows
  `hresetn` reaching only the slave's 39 own flip-flops (runs 19 and 21). No planted
  fault of sign-off's `faults` list covers the mend, since sign-off's bench
  can't see it; the slave's testbench fails on release 1.0's and 1.1's
  slaves instead. The ECO top's Liberty files carry no hold arc on
  `hresetn` (the release note gives the reason and the check that stands in).
  Flat timing of the ECO top uses release 1.0's constraints, which time the
  assertion for hold as well.
- The ECO top's synthesized netlist, which sign-off reads as the
  synthesis result, is built by `make synth-eco`, which `make signoff` runs
  first; the ECO's layout stages don't read it. Run 19's sign-off, started
  after a change to the ECO top's SDC without `make synth-eco`, read the
  older netlist (22,408 cells against 22,521 in run 21; run 21's record
  gives the details).
- The slice is tested at its own ports by its own testbench
  (`tests/slice_reset/`, `make bench-slice-reset`), which drives one slice
  as the top does and asserts `rst_n` at each cycle from an update's arrival
  to three cycles past its `upd_done`, with nothing counted and with 1 to 6
  hits counted at a stalled response port, for set clears and epoch changes.
  After each reset it requires no `upd_done`, response, count or search
  without a cause, one `upd_done` at the specified cycle for the next
  update, and no unknown control output in the four-state simulator. It
  passes with 8 and with 16 miss entries, and a copy whose done flag keeps
  its value through a core reset (`tests/faults/slice_done_kept_by_reset.patch`)
  fails it, in CI. Sign-off's bench passes with that fault, in Verilator
  (CI) and in the four-state simulator (its twelve runs, tried once). At the
  top's ports the fault would show only as an acknowledgement that comes
  before a counted hit has left, at the first update that finds hits counted
  in a slice after a core reset asserted in the cycle of that slice's
  `upd_done` (worked out from the RTL, not simulated).
  The testbench gives both sizes the same stimulus, with at most seven
  lookups in flight, and uses one IPv4 range only. Hit latency, repeat
  searches, marks, late lookups, the ready throttle and scan are left to
  sign-off's bench. The reset value of the slice's count of hits still to
  leave can't be seen at any output, because every update loads the count
  before it is read, and a copy without that reset passes the testbench.
- The views in `views/` are copies of build outputs. Sign-off's `rebuilt`
  check compares the Liberty files with each run's; the LEF, pin order and
  SDCs are compared by `make compare-pins` and `make check-views` only.

## Using the repository

The RTL is in `rtl/`, the testbench and its reference model in `tb/`, the
AHB slave's and the slice's own testbenches, the planted faults and the cases
of the project's own checks in `tests/`, the
constraints by mode in `constraints/`, the layout flow in `flow/`, the
sign-off configuration in `signoff/`, the protocol models in `model/` and the
documents in `doc/` (specification, interface, floorplan, integration notes,
protocol models and the design review).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with the flow's checks, equivalence of the placed slice with the RTL, early sign-off of both levels, the floorplan, scan and Vt checks, the IR split, view and pin checks on their own cases, release 1.2's function checks, equivalence and early sign-off, and the AHB slave's and the slice's own testbenches |
| `make bench` | every testbench run in Verilator |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make bench-slave-reset` | the AHB slave's own testbench, `hresetn` asserted at one edge in each of 600 copies, on release 1.2's slave (must pass) and release 1.0's (must fail) |
| `make bench-slice-reset` | the slice's own testbench, `rst_n` asserted at each cycle of an update's life, with 8 and 16 miss entries (must pass) and on a copy with a planted fault (must fail) |
| `make model` | the two protocol models (needs rumur; outside CI) |
| `make synth-slice synth-top` | synthesis |
| `make place-slice place-top` | floorplan, power grid, scan and placement |
| `make gds-slice gds-top` | clock tree, routing, hold repair on the extracted layout, fill and GDS |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs and pin order of both levels, in `build/handoff/` |
| `make views` | the small views (LEF, Liberty, pin order, SDCs) of both levels into `views/`, which the repository keeps |
| `make check-views`, `make compare-pins` | the views read back as an integrator reads them, and revision B's pins against revision A's |
| `make signoff` | both revisions side by side: both levels rebuilt to GDS and the release 1.2 ECO applied, the sign-off command at each level and at the ECO top, then the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` is passed on) |
| `make eco-gds eco-views`, `make handoff-eco`, `make compare-pins-eco` | the release 1.2 ECO top, its views, and its pins against release 1.0's |
| `make top-units`, `make spine-congestion`, `make picture-slice picture-top` | the top's size by unit, the spine's global-route usage, the layout pictures |
| `make flat-timing`, `make scan-shift-slice scan-shift-top`, `make ir-split` | the project's own checks of what sign-off doesn't measure |
| `make REVISION=B ...` | the same for outline revision B (targets of one revision) |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and can be a link to a
cache folder.
