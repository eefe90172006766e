# Ipswich-PRC: prefix result cache

The prefix result cache sits in front of the external TCAM that holds an edge
router's forwarding table. Eight identical slices, one for each 800GbE
pipeline, answer destination lookups from a four-way cache of prefix ranges in
five cycles, and a shared top merges their misses into TCAM searches, returns
the answers as fills and applies route updates. It is built in ASAP7 at
1.25 GHz as two hardened levels, the slice `prc_slice` (placed eight times)
and the top `prc_top`, in two outline revisions from one RTL.

![Revision A of prc_top after routing](doc/images/prc_top_revA.png)

*Revision A of `prc_top` after routing (run 03 of `runs/`, drawn by `make picture-top`): eight slices about
the spine, lookup pins on the north and south edges, search, update, AHB-Lite,
clock, reset and scan pins on the west edge.*

**Status: not signed off.** Neither level has reached SIGNOFF PASS. What is
open is listed in `signoff/pending` and below.

## Targets and results

Each figure names its run. `runs/table.rst` gives the commit that each run
was built from, and a record of what it decided. Sign-off runs are
`signoff run signoff/NAME.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with OCV, slice | 0.8 ns, slack >= 0 | +43.3 ps | run 04, sign-off |
| core clock, setup at SS with OCV, top | 0.8 ns, slack >= 0 | +31.5 ps | run 08, sign-off |
| hold at FF, slice | slack >= 0 | +8.5 ps | run 04, sign-off |
| hold at FF, top | slack >= 0 | **-6.7 ps** (10 endpoints) | run 08, sign-off, open |
| lookups per slice with writes pending | >= 1190 per us | 1190.48 per us | bench `workload`, run 04 |
| hit latency | <= 7 cycles | 5 cycles | bench, every run |
| update acknowledgement | <= 10 cycles | 7 cycles | bench, longest over the runs |
| SLVT share | <= 28% of cells | 13.1% (slice) | `scripts/check_vt.py`, run 04 layout |
| slice utilization, revision A | 51% | 52.4% placed, 53.9% final | floorplan check, run 03; sign-off, run 04 |
| slice utilization, revision B | 56% | 57.7% placed | run 01 |
| channels between slices | <= 10 um | 8.64 um | floorplan check, run 03 |
| static IR drop inside the slice | <= 0.8% | 0.43% | run 04, sign-off (SRAMs at 5 mW each, estimate) |
| static IR drop, top, with the slices' own power | <= 2.2% | 2.06% | run 08, sign-off (2.24% in run 05 before the denser spine straps) |
| revision B pins on north, east and west edges | none moved | none moved (1,396 pins) | `make compare-pins`, run 01 |
| slice cells | about 26,000 | 22,421 synthesized, 28,528 placed with buffers | run 04 |
| top's own cells | about 16,000 | 22,262 synthesized | synthesis, commit 355833a |

The SRAM macro's timing view is typical only, so every path through it carries
sign-off's 10% derate and is an estimate. Its power is taken at the 5 mW a
macro that the specification gives.

## Open items

- Mutants: the bench catches 19 of 30 mutants over all modules in the slice
  (17 in run 04) and 24 of 30 at the top (run 08), against 26 needed. Most survivors change the pseudo-LRU victim or the way a fill takes,
  which costs hits but never gives a wrong answer, and no directed test checks
  eviction yet.
- Top hold at FF: the slices' `lkp_rsp_ready` inputs miss by up to 6.7 ps at
  sign-off, while the flow's own timing sees them met, so they need a hold
  repair on the routed database with extracted parasitics (runs 06 and 08).
- Top DRC: the grid's stacked vias from M6 to M9 break M7's maximum width and
  V6 spacing (run 08).
- The top's `levels` check waits for the slice's own PASS.
- The four-state simulation (`make bench-four-state`) passes 10 of 12 runs.
  `missfill` and `split` stop because the bench drives an unknown key into an
  accepted lookup. The two-state bench and the gate-level runs at sign-off
  pass. The layouts of runs 04 to 07 predate the RTL change that fixed the
  other ten (an unknown set address reaching the pending-clear map).
- Flat timing across both levels, the scan shift simulation and a check of the
  IR split between the levels have not been written or run.
- Revision B has been placed (run 01) but not routed or signed off.

## Using the repository

The RTL is in `rtl/`, the testbench and its reference model in `tb/`, the
constraints by mode in `constraints/`, the layout flow in `flow/`, the
sign-off configuration in `signoff/`, the protocol models in `model/` and the
documents in `doc/` (specification, interface, floorplan, integration notes,
protocol models and the design review).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the slice through placement with the flow's checks, equivalence of the placed slice with the RTL, early sign-off of both levels, and the floorplan, scan and Vt checks |
| `make bench` | every testbench run in Verilator |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make model` | the two protocol models (needs rumur; outside CI) |
| `make synth-slice synth-top` | synthesis |
| `make place-slice place-top` | floorplan, power grid, scan and placement |
| `make gds-slice gds-top` | clock tree, routing, fill and GDS |
| `make REVISION=B ...` | the same for outline revision B |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file and can be a link to a
cache folder.
