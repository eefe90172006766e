# Ipswich-PRC: prefix result cache

The prefix result cache sits in front of the external TCAM that holds an edge
router's forwarding table. Eight identical slices, one for each 800GbE
pipeline, answer destination lookups from a four-way cache of prefix ranges in
five cycles, and a shared top merges their misses into TCAM searches, returns
the answers as fills and applies route updates. It is built in ASAP7 at
1.25 GHz as two hardened levels, the slice `prc_slice` (placed eight times)
and the top `prc_top`, in two outline revisions from one RTL.

![Revision A of prc_top after routing](doc/images/prc_top_revA.png)

*Revision A of `prc_top` after routing (run 12 of `runs/`, commit e856f4b,
drawn by `make picture-top`): eight slices about the spine, lookup pins on the
north and south edges, search, update, AHB-Lite, clock, reset and scan pins on
the west edge.*

**Status: signed off.** Both levels end in SIGNOFF PASS in both outline
revisions (run 13): the slice with 27 checks passed and the top with 29,
`levels` among them. `signoff/pending` is empty. The project's own checks
(flat timing, scan shift simulation, IR split, floorplan, scan and Vt) pass
in both revisions. The open items below are weaknesses of the checks and
the estimates that sign-off's figures rest on. The RTL is frozen (see the
specification).

## Targets and results

Each figure names its run. `runs/table.rst` gives the commit that each run
was built from, and a record of what it decided. Sign-off runs are
`signoff run signoff/NAME.toml -D revision=A|B`. Run 13 is the whole sign-off
of all four configurations from clean checkouts (the slices from commit
9d9d7ac, the tops from commit 951a4f7), on the layouts of run 12: revision A
of commit e856f4b and revision B of commit 9a5fb0d. Revision B rebuilt by the
later flow gives the same DEF and netlist at both levels. `runs/13-signoff-pass.rst`
and `runs/12-signoff-all.rst` give the details.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| setup at SS with OCV, slice | slack >= 0 | +37.7 ps | +25.5 ps | run 13, sign-off |
| setup at SS with OCV, top | slack >= 0 | +5.3 ps | +21.1 ps | run 13, sign-off |
| hold at FF, slice | slack >= 0 | +7.9 ps | +8.5 ps | run 13, sign-off |
| hold at FF, top | slack >= 0 | +9.1 ps | +8.0 ps | run 13, sign-off |
| flat timing, func and shift, SS and FF | slack >= 0 | setup +8.6 ps, hold +8.7 ps | setup +10.1 ps, hold +5.1 ps | `make flat-timing`, run 12 layouts |
| lookups per slice with writes pending | >= 1190 per us | 1190.48 per us | same RTL | bench `workload` |
| hit latency | <= 7 cycles | 5 cycles | same RTL | bench, every run |
| update acknowledgement | <= 10 cycles | 7 cycles | same RTL | bench, longest over the runs |
| SLVT share | <= 28% of cells | 8.9% (slice) | | `scripts/check_vt.py`, final slice netlist, run 12 |
| slice utilization | 51% (A), 56% (B) | 52.5% placed | 57.7% placed | floorplan check, run 12 layouts |
| channels between slices | <= 10 um | 8.64 um | 8.64 um | floorplan check |
| static IR drop inside the slice | <= 0.8% | 0.37% | 0.36% | run 13, sign-off (SRAMs at 5 mW each, estimate) |
| static IR drop, top, with the slices' own power | <= 2.2% | 1.53% | 1.73% | run 13, sign-off |
| IR drop of both levels added | <= 3% per rail | 1.90% (VDD) | 2.09% (VDD) | `make ir-split` on the reports of run 13 |
| scan chains shift end to end, every flop in its place | every chain | 4 (slice), 20 (top) | 4, 20 | `make scan-shift-slice scan-shift-top` of commit a432dfe, run 12 layouts |
| revision B pins on north, east and west edges | none moved | | none moved (1,396 pins) | `make compare-pins` |
| mutants caught, all modules | >= 26 of 30 | slice 27, top 26 | same RTL | run 13, sign-off `mutants` (slice on the bench of 9d9d7ac, top on that of 0b8929e, which also gives the slice 27) |
| coverage, lines and branches | >= 90% | slice 100%, top 99.8% and 99.7% | same RTL | sign-off `coverage` |
| slice cells | about 26,000 | 22,616 synthesized, 29,719 placed with buffers (B) | | run 12 |
| top's own cells | about 16,000 | 22,201 synthesized | | run 12 |

The SRAM macro's timing view is typical only, so every path through it carries
sign-off's 10% derate and is an estimate. Its power is taken at the 5 mW a
macro that the specification gives, and the fakeram macro has no layout on
this machine, so DRC and LVS take it as a black box by its LEF pins.

## Open items

- Mutants: the top passes with 26 of 30, the bar itself, so one more
  survivor in a later draw would fail it. Seven survivors stand at the two
  levels (`runs/13-signoff-pass.rst` lists each with its reason). Two slice
  survivors, a late flag cleared on a repeat search and the no-install mark
  of a fill, have no case that tells them apart, and neither has a finished
  miss entry's turn, which costs one cycle that the specification does not
  time. Three are out of reach of a short run or redundant: a counter carry
  (65,536 events), the slice's fill length check behind the top's own, and
  a column register that follows its input within the reset.
- The slice's equivalence proof of one mutant (an update kind compare)
  times out on a loaded machine, so the slice counts 26 there instead of 27.
- The pseudo-LRU victim check gives each set its own random sequence from
  the bench's seed. One tree bit's mutant survived a 13-step sequence and is
  caught by the 17-step one, so the check depends on the sequence, and only
  seed 1 (the one sign-off runs) was tried against mutants.
- The scan shift simulation runs without cell delays, so it shows each chain's
  connections, length, inversion and flop order, and leaves shift timing to
  static timing of the shift mode.
- The bench's check of an AHB-Lite access in the first cycle after `hresetn`
  rises was not seen to fail: run against the earlier slave, which passed
  `hresetn` through a synchronizer, it still passed.
- The bench doesn't check which free miss entry a miss takes or when the
  pseudo-LRU tree is read for a fill's victim. It checks the exact victim in
  every set of every slice, but no case was written to tell the time of that
  read apart.

## Using the repository

The RTL is in `rtl/`, the testbench and its reference model in `tb/`, the
constraints by mode in `constraints/`, the layout flow in `flow/`, the
sign-off configuration in `signoff/`, the protocol models in `model/` and the
documents in `doc/` (specification, interface, floorplan, integration notes,
protocol models and the design review).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with the flow's checks, equivalence of the placed slice with the RTL, early sign-off of both levels, and the floorplan, scan and Vt checks |
| `make bench` | every testbench run in Verilator |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make model` | the two protocol models (needs rumur; outside CI) |
| `make synth-slice synth-top` | synthesis |
| `make place-slice place-top` | floorplan, power grid, scan and placement |
| `make gds-slice gds-top` | clock tree, routing, hold repair on the extracted layout, fill and GDS |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs and pin order of both levels, in `build/handoff/` |
| `make signoff` | both levels rebuilt to GDS, the sign-off command at each level, then the project's own checks |
| `make flat-timing`, `make scan-shift-slice scan-shift-top`, `make ir-split` | the project's own checks of what sign-off doesn't measure |
| `make REVISION=B ...` | the same for outline revision B |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and can be a link to a
cache folder.
