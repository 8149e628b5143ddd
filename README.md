# Stage-2 ownership checker

This block sits in an IOMMU and checks every fetch that the IOMMU makes from
guest-owned memory. It translates the guest physical address through the
guest's stage-2 tables and then checks the host page against the host's
ownership table. Four lanes each take one lookup a cycle; a lookup that hits
in the TLB and in the ownership cache is answered in 8 cycles. It is one flat
ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros, in a fixed outline of
207.468 x 332.100 um.

<img src="runs/routed.png" alt="routed layout" width="240">

The picture shows the third routed layout: the TLB banks across the north,
the ownership banks across the south with the gap for the south-edge pins,
the walk cache on the east and the fault queue on the west (grey macros;
flip-flops dark blue, other cells light blue, white where the rows hold only
filler).

<img src="runs/eco.png" alt="release 1.1 ECO layout" width="240">

Release 1.1's ECO layout (`make runs/eco.png`, drawn from the ECO's final
database of the run of commit c0da695; the clean-clone run of commit 07f3941
draws the same file byte for byte) shows in red the cells that release
1.0 lacks (the patch's copied cones, new registers and port cells, and the
buffers of its repair rounds), most of them beside the walk cache on the
east.

Release 1.0 is **signed off**: `signoff run signoff/stage2_checker.toml`
gave SIGNOFF PASS with `--record` (29 checks passed) and with `--release`
(30 passed, nothing open) on the third layout, and the project's own clock,
cell-share, scan-shift and four-state scripts passed
(`runs/2026-12-22-clean-signoff.rst`). Not applicable, with sign-off's
reasons: `frozen` (nothing is frozen), `antenna` (the kit has no antenna
rules), `levels` (no hardened block), `faults` (no fault list).

Release 1.1, the read master change made as an ECO on release 1.0's layout,
is **signed off**: from a fresh clone of commit 07f3941 with an empty build
folder, `make signoff` gave SIGNOFF PASS with `--record` for both
configurations (release 1.0: 29 passed; release 1.1: 30 passed, frozen among
them), the project's scripts passed on both layouts (5 of 5 each), and
`make release` then gave SIGNOFF PASS with `--release` for both (1.0: 30
passed, 18 of 18 recorded figures matched; 1.1: 31 passed, 19 of 19 matched),
with `runs/signoff.csv` unchanged (`runs/2026-12-23-clean-release.rst`). The
bench's `reads_per_kcycle` rose from 500 to 675 (goal 600), setup is
+4.482 ps at SS and hold +4.347 ps at FF by sign-off, and `clk` insertion is
337.6 ps with 64.3 ps of skew at SS
(`runs/2026-12-23-read-master-eco-layout.rst`). The first ECO layout failed
sign-off (`runs/2026-12-22-read-master-eco.rst`).

An area audit of release 1.1 (`runs/2026-12-23-area-audit.rst`) found no
release 2.0 worth building. The crossbars of crossings 2 and 3 hold 38% of
the flip-flops, but the 8-cycle hit needs two of each sender's three queue
entries at every receiver, so only the third can be shared. With that and a
three-entry TLB bank input queue, synthesized with release 1.0's script, the
placed area falls by 762 um2 and the die would be 2.0% smaller, short of the
3% that a new layout needs. The plan's section *Crossbar storage* gives the
derivation, and `area/` holds the synthesized sketch.

The RTL is frozen at commit 164d5ad (`runs/2026-12-22-rtl-freeze.rst`). The
third layout was built from a fresh clone with an empty build folder, to GDS
and the hand-off views, in the fixed outline of 56% starting utilization.
`signoff/pending` lists what is still open.

## Targets and results

Every figure comes from the third layout, built from a fresh clone of
commit 691dfdf with an empty build folder (RTL of commit 164d5ad, flow equal
to commit 5e6ac59, views equal to the committed ones) and signed off at
commit 131ec0a (record `runs/2026-12-22-clean-signoff.rst`). "Flow" figures
come from the flow's own extraction and scripts, "sign-off" figures from
`signoff run ... --record` (figures in `runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | sign-off, bench run `workload` |
| hit latency | at most 8 cycles | 8 | sign-off, bench run `workload` |
| cells | the planned size, as sign-off's size check reads it | 84,496 synthesized; 100,874 standard cells routed | sign-off; flow, `make cell-shares` |
| standard-cell area | | 17,105.1 um2 | sign-off |
| die | at most 69,300 um2, 1.6:1, 56% at placement | 207.468 x 332.100 um, 68,900.1 um2; 55.98% at placement, 59.26% routed | sign-off; flow, `make cell-shares` |
| setup slack, SS and FF, both modes | not negative | +5.1 ps at SS, +155.5 ps at FF | sign-off (worst +5.054 ps); flow extraction per corner |
| hold slack, SS and FF, both modes | not negative | +11.8 ps at SS, +4.1 ps at FF | sign-off (worst +4.062 ps); flow extraction per corner |
| clock insertion | at most 350 ps at SS (420 ps to `cfg_clk` flip-flops) | 337.8 ps; `cfg_clk` 337.0 ps; 247.2 ps at FF | flow, `make clock-report` |
| clock skew, every register and SRAM clock pin | at most 80 ps at SS and FF | 67.0 ps at SS, 57.6 ps at FF | flow, `make clock-report` |
| macro clock pins | inside their window at SS (up to 35 ps early, never late) | 22 of 22, 3.2 to 27.9 ps early | flow, `make clock-report` |
| clock slew | at most 60 ps at TT | 47.2 ps, 0 of 24,345 pins over | sign-off |
| port register skew against the mean arrival | at most 44.45 ps (`clk`) | 21.9 ps at SS, 14.6 ps at FF | sign-off |
| data slew and capacitance | at most 320 ps | 269.3 ps worst at SS, 0 pins over at any corner | sign-off |
| static IR drop | at most 2% per rail | VDD 0.97% (6.76 mV), VSS 1.08% (7.56 mV) | sign-off |
| DRC, LVS, routing | none | 0 DRC violations on the sampled windows; LVS 7 of 7 items; 0 router violations, opens or shorts | sign-off |
| power on `workload` at TT | | 147.5 mW, 129.3 mW of it in the macros' Liberty power | sign-off |
| coverage, mutants | at least 90%; 85% and 70% | 100% of lines, 99.7% of branches; 100% of mutants caught | sign-off |
| hold buffers | under 10% of cell area | 9,206 cells, 939.6 um2, 5.49% | flow, `make cell-shares` |
| SLVT share | at most 25% of cells | 6.79% | flow, `make cell-shares` |
| scan chains | eight | 8 chains, 24,341 flip-flops; shift simulation passed | `make scan-sim` |
| four-state power-up | no unknown control output after reset | passed | `make four-state` |

### Release 1.1

Figures of the second ECO layout (record
`runs/2026-12-23-read-master-eco-layout.rst`), from the clean-clone
`make signoff` of commit c0da695: "flow" figures from the ECO's own
extraction and the project's scripts on that run, "sign-off" figures from
`signoff run signoff/stage2_checker_eco.toml --record`.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| address handshakes per 1,000 cycles in `miss_storm`, with the misses spread across the four TLB banks (`bench_reads_per_kcycle`) | at least 600, the plan's figure for two entries | 500 | 675 | sign-off, bench run `miss_storm` |
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | 4,000 | sign-off, bench run `workload` |
| hit latency | at most 8 cycles | 8 | 8 | sign-off, bench run `workload` |
| setup slack, SS and FF, both modes | not negative | +5.1 ps at SS | +4.5 ps at SS, +160.1 ps at FF; sign-off +4.482 ps (func, SS), +159.6 ps (func, FF), shift +827 ps | flow; sign-off |
| hold slack, SS and FF, both modes | not negative | +4.1 ps at FF | +11.7 ps at SS, +4.3 ps at FF; sign-off +22.7 ps (SS), +4.347 ps (FF), the same in shift | flow; sign-off |
| clock insertion | at most 350 ps at SS (420 ps to `cfg_clk`) | 337.8 ps | 337.6 ps; `cfg_clk` 337.4 ps; 247.2 ps at FF | flow, clock report |
| clock skew, every register and SRAM clock pin | at most 80 ps at SS and FF | 67.0 ps at SS | 64.3 ps at SS, 55.7 ps at FF | flow, clock report |
| macro clock pins | up to 35 ps early at SS, never late | 22 of 22 | 22 of 22, 3.5 to 26.1 ps early | flow, clock report |
| hold buffers | under 10% of cell area | 5.49% | 9,215 cells, 940.5 um2, 5.48% | flow, cell shares |
| SLVT share | at most 25% of cells | 6.79% | 7.06% | flow, cell shares |
| utilization | 56% at placement, unchanged outline | 55.98% placed, 59.26% routed | outline and placement frozen; 59.33% routed | sign-off frozen; flow, cell shares |
| scan chains | eight | 24,341 flip-flops, spread 3 | 8 chains, 24,396 flip-flops, 3,049 to 3,050 long; shift simulation passed | scan shift script |
| four-state power-up | no unknown control output after reset | passed | passed (patched RTL) | four-state script |
| equivalence, RTL, gate-level runs | pass | pass | PASS (equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24) | sign-off |
| static IR drop | at most 2% per rail | VDD 0.97%, VSS 1.08% | VDD 0.97% (6.76 mV), VSS 1.08% (7.57 mV) | sign-off |
| DRC, LVS, routing | none | none | 0 DRC violations on the sampled windows; LVS 7 of 7; 0 router violations, opens or shorts | sign-off |
| data slew and capacitance | at most 320 ps | 269.3 ps | 271.8 ps worst at SS, 0 pins over | sign-off |
| port register skew, clock slew | 44.45 ps; 60 ps at TT | 21.9 ps; 47.2 ps | 21.4 ps at SS; 47.1 ps, 0 of 24,400 pins over | sign-off |
| power on `workload` at TT | | 147.5 mW | 147.8 mW | sign-off |

## Releases

Tags do not travel with the branch, so each release is named by its commit.

| release | commit | what changed | verdict | run |
|---|---|---|---|---|
| 1.0 | 876b760 (design, flow and views of 131ec0a) | the third layout | SIGNOFF PASS with `--record` (29 passed) and `--release` (30 passed, 18 of 18 recorded figures matched) | `runs/2026-12-22-clean-signoff.rst`; repeated in `runs/2026-12-23-clean-release.rst` |
| 1.1 | 07f3941 (ECO stages and views of c0da695) | the AXI read master takes a read every cycle, as an ECO on 1.0's routed layout (second ECO layout) | SIGNOFF PASS with `--record` (30 passed) and `--release` (31 passed, 19 of 19 recorded figures matched) from a clean clone of 07f3941, project scripts 5 of 5 | `runs/2026-12-23-clean-release.rst` |

Release 1.0 holds the frozen RTL, the constraints, the flow and the hand-off
abstract and Liberty models in `views/` of the third layout. It stays
buildable as it is: `make final` and `make views` rebuild it from a fresh
clone (about 2 h 20 min to GDS with `ROUTE_THREADS=8`), and
`signoff/stage2_checker.toml` judges it. Release 1.1 changes nothing of it.
Its RTL and testbench changes are the patches in `eco/`, which
`make eco-source` applies to a copy in `build/eco/src`; `make eco` runs the
ECO's stages on release 1.0's final database and `make eco-views` writes its
views, whose LEF and Liberty are committed in `views/1.1/`.
`signoff/stage2_checker_eco.toml` judges the patched copy and the ECO's
layout against the same limits, with a frozen table and its own goals.

## Known weaknesses

- The DRC deck runs on a sample of the die's windows, as sign-off chooses
  them, and asap7 has no LVS deck, so LVS compares connectivity and port
  labels only.
- The SRAM macros have typical timing views only, so paths through them are
  estimates at SS and FF (they carry a 10% derate).
- The clock stage balances on placement estimates that put every clock wire
  at M5 resistance. After routing, the upper tree was about 20 ps faster and
  the nets from the H tree to the groups up to 30 ps slower, so the ECO took
  38 delay buffers out again (`runs/2026-12-22-third-layout.rst`).
- The ECO's own routing took back 2.1 ps of setup at SS, so a second timing
  pass on the routed layout (`flow/eco_timing.tcl`) follows it. It repeats
  the ECO's routing code, as `flow/eco.tcl` repeats the tree stage's saving
  and restoring of clock cell sizes; both were written after the tree stage's
  inputs were fixed for the clean run and are left as they are.
- In the second timing pass the ECO's list of nets to reroute came out empty
  although three cells changed width and two moved; the router rerouted
  their nets itself (0 violations), and sign-off's routing and LVS checks
  judged the result.
- Hold repair on global-route parasitics to a 10 ps margin took 4,845 hold
  buffers and about 40 minutes; hold cells are 5.49% of the cell area.
- The scan shift simulation is two-state and without delays, with `scan_en`
  held high, so it checks neither capture nor hold on the shift paths.
- Release 1.0's AXI read master issues at most one read every second cycle;
  release 1.1 removes that limit.
- Release 1.1's netlist patch finds the changed registers, and checks the
  patched database, by simulating both netlists on 2,048 random values per
  register, port and macro output and by comparing each cone's support; only
  sign-off's equivalence check proves the result. Random values alone missed
  25 walker registers in a trial run, which sign-off's check found. Because
  the walker's read arbiter and state registers read `rd_req_ready`, the
  patch copies about 1,100 cells, not only the read master's.
- Release 1.1's repair rounds on the routed database see the nets that they
  change without wires, so each routed result fell short of the repair's
  figure (by 9.9 ps and 7.6 ps at SS), and rebuffering there fails in
  OpenROAD (RSZ-0074, then a crash), so the last 2.7 ps were taken by two
  threshold swaps (`eco/swap.tcl`). Release 1.1's setup margin at SS is
  +4.5 ps.
- Sign-off's RTL-to-netlist check of release 1.0 rests 30 of its 77,711
  compare points, in `u_fault_queue.source_data_q`, on 20,000 random cycles
  instead of a proof, as its own note says.
- CI runs the function checks (without the goals, which need the routed die
  area), the four-state simulation, the flow through global placement, early
  sign-off and the floorplan check, in about 14 minutes at `CI_CORES=4`
  (`runs/2026-12-22-ci-time.rst`), and with release 1.1's patched copy added, 927 s at the default 8 cores (all 8 steps passed); the layout checks run only in
  `make signoff`.
- `write_timing_model` leaves every derate out; `flow/views.tcl` adds them
  to each arc afterwards from the flat block's own timing
  (`runs/2026-12-22-views.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make check` | what CI runs: the bench, coverage and mutants through sign-off beside the four-state simulation and the flow through global placement, then early sign-off of the constraints and the floorplan check, then the same function checks and four-state simulation on release 1.1's patched copy |
| `make bench` | the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage reruns only when the content of its inputs changes |
| `make four-state` | the four-state power-up simulation in Icarus |
| `make scan-sim` | the scan shift simulation of the latest stitched netlist, in Verilator |
| `make route`, `make final` | the back end: scan chains, clock tree, routing, the routed ECO, fill and GDS |
| `make views` | the hand-off views in `build/flow/views`: derated Liberty for the slow and fast corners (one session each), LEF, netlist, SPEF per corner and SDC per mode |
| `make views-check`, `make views-commit` | hold the models to the flat block's timing on 92 arcs a corner; copy the LEF and the models into `views/`, which sign-off holds to the built ones |
| `make slew-sources` | the driver, net and stage behind each slew miss in a sign-off report |
| `make clock-report`, `make cell-shares` | clock insertion, skew and macro clock arrival at each corner; hold-cell area, SLVT share and utilization |
| `make model` | the protocol models (outside CI; needs `rumur`) |
| `make runs/placed.png`, `make runs/routed.png` | the layout pictures, drawn from the placed and the final database |
| `make eco-source`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`; its bench, coverage and mutants through `signoff/stage2_checker_eco.toml` |
| `make eco`, `make eco-views` | the ECO's stages on release 1.0's final database, to GDS in `build/eco/flow`, and its views; `make eco-views-commit` copies the LEF and Liberty into `views/1.1/` |
| `make area-synth`, `make area-bench` | the audit's crossbar sketch (`area/`, not a release) synthesized with release 1.0's script, and release 1.1's bench run on it; `python3 scripts/area_audit.py NETLIST` splits a synthesized netlist by unit and register group |
| `make signoff` | both releases to GDS and their views, then the full sign-off run of each with `--record` beside the project's clock, cell-share, scan and four-state scripts on each layout (hours, outside CI) |
| `make release` | both sign-off runs with the release bars, after `make signoff` |

The test command is `make check` (CI calls it through `.ci/run`).

The flow's per-release settings have release 1.0's values as defaults:
`FLOW_BUILD` (build folder, `build/flow`), `FLOW_RTL` (source patterns,
`rtl/*.v`), `FLOW_VIEWS` (`views`) and `FLOW_SETTINGS`, a Tcl file read after
`flow/settings.tcl`, which holds 1.0's outline and macro positions. A clean
clone of the commit that brought them in rebuilt both releases with equal
views and SIGNOFF PASS (`runs/2026-12-23-flow-settings-rebuild.rst`).

Needed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off. Make `build/` a link to a folder outside the checkout if you want
builds to survive a fresh checkout.

## Documents

- `doc/plan.rst`: the design plan, pipeline, memories, clocking and floorplan.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome of
  requests that meet.
- `doc/integration.rst`: pins, budgets, clocks, supply and views for the SoC.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs.
- `doc/models.rst`: the protocol models.
- `runs/`: a record of each run that decided something.
