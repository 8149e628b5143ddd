# Stage-2 ownership checker

This block sits in an IOMMU and checks every fetch that the IOMMU makes from
guest-owned memory. It translates the guest physical address through the
guest's stage-2 tables and then checks the host page against the host's
ownership table. Four lanes each take one lookup a cycle; a lookup that hits
in the TLB and in the ownership cache is answered in 8 cycles. It is one flat
ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros, in a fixed outline of
207.468 x 332.100 um.

<img src="runs/routed.png" alt="routed layout" width="240">

The picture shows release 1.2's routed layout (`make runs/routed.png`, drawn
from the final database of the run of commit 7321cc0): the TLB banks
across the north, the ownership banks across the south with the gap for the
south-edge pins, the walk cache on the east and the fault queue on the west
(grey macros; flip-flops dark blue, other cells light blue, white where the
rows hold only filler).

Release 1.2 is **signed off**: a fresh clone of commit 7321cc0 with an empty build
folder built the layout and views (`make -j2 final views ROUTE_THREADS=12`,
2 h 48 min), and after its views were committed (commit 4d7cc06, no flow
input changed) `make signoff` gave SIGNOFF PASS with `--record` (29 checks
passed) and the project's clock, cell-share, scan-shift and four-state
scripts passed (5 of 5), and `make release` gave SIGNOFF PASS with `--release` (30
passed, 20 of 20 recorded figures matched)
(`runs/2026-12-24-release-1.2.rst`). Not applicable, with sign-off's
reasons: `frozen` (nothing is frozen), `antenna` (the kit has no antenna
rules), `levels` (no hardened block), `faults` (no fault list).

Releases 1.0 and 1.1 are **withdrawn**. Both have two defects that release
1.2 mends. The walker loaded its copy of the ownership table base only while
no lookup at all was in flight, so with lookups arriving in every cycle from
before `ENABLE` was set, at power-up or after `cfg_rst_n` alone, the copy kept
the reset value 0 and every line read went to the wrong table. The bench runs
`config` and `cfg_reset` now check this, and both fail on the RTL of release
1.1 (a lookup that the written table allows answered ownership fault). And
the AXI4-Lite budgets counted from the mean `cfg_clk` arrival, 37.4 ps (SS)
and 22.5 ps (FF) later than the `clk` edge at which the SoC's master
launches, so hold on those inputs was checked as if the SoC's data changed
that much later than it can: release 1.0's fast model needs hold beyond the
mean `clk` arrival on 37 AXI4-Lite inputs (up to 11.3 ps), release 1.1's on
39 (`python3 scripts/hold_arcs.py`).

The RTL was frozen at commit 164d5ad (`runs/2026-12-22-rtl-freeze.rst`) and
has changed twice since, each time for a failing bench check: release 1.1's
read master, and release 1.2's reload of the walker's copy of the base.
`signoff/pending` lists what is still open.


## Targets and results

Every figure comes from release 1.2's layout, built from a fresh clone of
commit 7321cc0 with an empty build folder and signed off with the views of
commit 4d7cc06 (record `runs/2026-12-24-release-1.2.rst`). "Flow" figures
come from the flow's own extraction and the project's scripts on that run,
"sign-off" figures from `signoff run signoff/stage2_checker.toml --record`
(figures in `runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | sign-off, bench run `workload` |
| hit latency | at most 8 cycles | 8 | sign-off, bench run `workload` |
| address handshakes per 1,000 cycles in `miss_storm`, with the misses spread across the four TLB banks (`bench_reads_per_kcycle`) | at least 600, the plan's figure for two entries | 675 | sign-off, bench run `miss_storm` |
| cells | the planned size, as sign-off's size check reads it | 85,061 synthesized; 100,439 standard cells routed | sign-off; flow, `make cell-shares` |
| standard-cell area | | 17,018.9 um2 | sign-off |
| die | at most 69,300 um2, 1.6:1, 56% at placement | 207.468 x 332.100 um, 68,900.1 um2; 56% at placement, 59.13% routed | sign-off; flow, `make cell-shares` |
| setup slack, SS and FF, both modes | not negative | +4.529 ps at SS, +192.9 ps at FF; shift +829.8 ps | sign-off |
| hold slack, SS and FF, both modes | not negative | +16.8 ps at SS, +4.074 ps at FF, the same in shift | sign-off |
| clock insertion | at most 350 ps at SS (420 ps to `cfg_clk` flip-flops) | 333.8 ps; `cfg_clk` 345.3 ps; 242.5 ps at FF | flow, `make clock-report` |
| clock skew, every register and SRAM clock pin | at most 80 ps at SS and FF | 49.3 ps at SS, 39.7 ps at FF | flow, `make clock-report` |
| macro clock pins | inside their window at SS (up to 35 ps early, never late) | 22 of 22, 4.3 to 24.8 ps early | flow, `make clock-report` |
| clock slew | at most 60 ps at TT | 36.9 ps, 0 of 24,438 pins over | sign-off |
| port register skew against the mean arrival | at most 44.45 ps (`clk`), 88.9 ps (`cfg_clk`) | 13.4 ps at SS, 8.5 ps at FF; `cfg_clk` 3.0 ps | sign-off |
| AXI4-Lite budgets from the mean `clk` arrival | 890 ps of 1,778 ps, minimum delay 0 ps | met at SS and FF; no input of either model needs hold beyond the mean `clk` arrival (worst `m_axi_arready`, 28.3 ps inside it at FF) | sign-off; `scripts/hold_arcs.py` on the views |
| data slew and capacitance | at most 320 ps | 268.6 ps worst at SS, 0 pins over at any corner | sign-off |
| static IR drop | at most 2% per rail | VDD 1.12% (7.87 mV), VSS 1.11% (7.76 mV) | sign-off |
| DRC, LVS, routing | none | 0 DRC violations on the sampled windows; LVS 7 of 7 items; 0 router violations, opens or shorts | sign-off |
| equivalence, RTL, gate-level runs | pass | equivalence 6 of 6 (every output, register and macro input proved), RTL 7 of 7, gate-level 24 of 24 | sign-off |
| power on `workload` at TT | | 147.4 mW, 129.3 mW of it in the macros' Liberty power | sign-off |
| coverage, mutants | at least 90%; 85% and 70% | 100% of lines, 99.7% of branches; 100% of mutants caught | sign-off |
| hold buffers | under 10% of cell area | 8,443 cells, 861.7 um2, 5.06% | flow, `make cell-shares` |
| SLVT share | at most 25% of cells | 9.92% | flow, `make cell-shares` |
| scan chains | eight | 8 chains, 24,436 flip-flops, 3,054 to 3,055 long; shift simulation passed | scan shift script |
| four-state power-up | no unknown control output after reset | passed | four-state script |

## Releases

Tags do not travel with the branch, so each release is named by its commit.

| release | commit | what changed | verdict | run |
|---|---|---|---|---|
| 1.0 | 876b760 (design, flow and views of 131ec0a) | the third layout | withdrawn: the walker's copy of the table base and the AXI4-Lite budgets (see above); it had SIGNOFF PASS with `--record` and `--release` | `runs/2026-12-22-clean-signoff.rst`, `runs/2026-12-23-clean-release.rst` |
| 1.1 | 07f3941 (ECO stages and views of c0da695) | the AXI read master takes a read every cycle, as an ECO on 1.0's routed layout | withdrawn for the same two defects; it had SIGNOFF PASS with `--record` and `--release` | `runs/2026-12-23-clean-release.rst` |
| 1.2 | bdf98cb (design and flow of 7321cc0, views of 4d7cc06) | the walker reloads its copy of the table base while no lookup accepted with `ENABLE` set is in flight; the AXI4-Lite budgets count from `clk`; release 1.1's read master; a new layout of the whole block in 1.0's outline, flow and settings | SIGNOFF PASS with `--record` (29 passed) and `--release` (30 passed, 20 of 20 recorded figures matched); project scripts 5 of 5 | `runs/2026-12-24-release-1.2.rst` |

Release 1.2 is what the repository builds. `rtl/` holds its RTL, `tb/` the
frozen testbench, to which `make bench-source` applies release 1.1's
testbench patch (`eco/testbench.patch`), and `make final views` builds the
layout and views in `build/flow`, which `signoff/stage2_checker.toml`
judges. Releases 1.0 and 1.1 build only at their own commits: `make final
views` at 876b760 gives 1.0, and `make signoff` at 07f3941 gives both, 1.1
as an ECO on 1.0's routed layout. The ECO's stages, patches and sign-off
configuration (`eco/`, `signoff/stage2_checker_eco.toml` and its frozen
table) stay in the tree outside the build and CI, and `views/1.1/` and
`runs/eco.png` keep release 1.1's LEF, Liberty models and layout picture.
An area audit of release 1.1 found no smaller release worth a new layout
(`runs/2026-12-23-area-audit.rst`); its sketch in `area/` runs at commit
7ed50e7.

## Known weaknesses

- The DRC deck runs on a sample of the die's windows (143 in release 1.2's
  run), as sign-off chooses them, and asap7 has no LVS deck, so LVS compares
  connectivity and port labels only.
- The SRAM macros have typical timing views only, so paths through them are
  estimates at SS and FF (they carry a 10% derate).
- The flow's repair sessions load both corners, and with both loaded OpenSTA
  gives `cfg_clk` the other corner's latency up to its clock gate. Paths
  between `clk` and `cfg_clk` therefore read wrong in the flow: its hold
  repair padded the AXI4-Lite inputs far beyond need (their fast-model hold
  arcs lie 127 ps or more inside the mean `clk` arrival) and the path from
  the `cfg_rst_n` synchronizer into `fault_clear_q` with four hold buffers,
  and after the routed ECO the flow read -21.4 ps of setup at SS on that
  path, where one-corner timing gave -2.2 ps as the worst of the block
  (`runs/2026-12-24-release-1.2.rst`). Sign-off times one corner at a time
  and passed; the flow's own figures for such paths are not to be trusted.
- The clock stage balances on placement estimates that put every clock wire
  at M5 resistance, so the routed ECO takes delay buffers out again (22 in
  release 1.2's run).
- The routed ECO's own routing took back setup (to -2.2 ps at SS, one
  corner), so a second timing pass on the routed layout (`flow/eco_timing.tcl`)
  follows it and ended at +4.5 ps. It repeats the ECO's routing code, as
  `flow/eco.tcl` repeats the tree stage's saving and restoring of clock cell
  sizes.
- In the second timing pass the list of nets to reroute came out empty
  although 7 cells were resized and 3 hold buffers inserted; the router
  routed their 26 unwired nets itself (0 violations), and sign-off's routing
  and LVS checks judged the result.
- Hold repair on global-route parasitics to a 10 ps margin took 4,541 hold
  buffers and most of the stage's 71 minutes; hold cells are 5.06% of the
  cell area.
- The scan shift simulation is two-state and without delays, with `scan_en`
  held high, so it checks neither capture nor hold on the shift paths.
- The constraints' two-cycle AXI4-Lite paths hold only if the SoC's master
  changes and samples the port at the `clk` edges chosen by `cfg_phase`, as
  the integration notes ask. `make check-axil-paths` checks the block's half
  (only `cfg_clk` registers meet the port); nothing here can check the SoC's.
- Sign-off's RTL-to-netlist check rests 30 of its 77,996 compare points, in
  `u_fault_queue.source_data_q`, on 20,000 random cycles instead of a proof,
  as its own note says.
- The release's sign-off ran on a layout built from commit 7321cc0, with the
  views then committed (4d7cc06) and the layout's own outputs compared with
  them; no second clean run of the final commit was made.
- CI runs the function checks (without the goals, which need the routed die
  area), the four-state simulation, the flow through global placement, early
  sign-off, the floorplan check and the AXI4-Lite port register check; the
  layout checks run only in `make signoff`.
- `write_timing_model` leaves every derate out; `flow/views.tcl` adds them
  to each arc afterwards from the flat block's own timing
  (`runs/2026-12-22-views.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make check` | what CI runs: the testbench copy, then the bench, coverage and mutants through sign-off beside the four-state simulation and the flow through global placement, then early sign-off of the constraints, the floorplan check and the AXI4-Lite port register check |
| `make bench-source`, `make bench` | the release's testbench in `build/bench/tb` (the frozen testbench with `eco/testbench.patch`); the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage reruns only when the content of its inputs changes |
| `make four-state` | the four-state power-up simulation in Icarus |
| `make scan-sim` | the scan shift simulation of the latest stitched netlist, in Verilator |
| `make route`, `make final` | the back end: scan chains, clock tree, routing, the routed ECO, fill and GDS |
| `make views` | the hand-off views in `build/flow/views`: derated Liberty for the slow and fast corners (one session each), LEF, netlist, SPEF per corner and SDC per mode |
| `make views-check`, `make views-commit` | hold the models to the flat block's timing on 92 arcs a corner; copy the LEF and the models into `views/`, which sign-off holds to the built ones |
| `python3 scripts/hold_arcs.py MODEL MEAN` | the inputs of a Liberty model whose hold arc lies beyond the mean `clk` arrival `MEAN` (ps), by interface; exits 1 if there is one |
| `make check-axil-paths` | fails if an AXI4-Lite input reaches a `clk` register or an output, or a `clk` register reaches an AXI4-Lite output (the structural half of the proof for the port's two-cycle paths) |
| `make slew-sources` | the driver, net and stage behind each slew miss in a sign-off report |
| `make clock-report`, `make cell-shares` | clock insertion, skew and macro clock arrival at each corner; hold-cell area, SLVT share and utilization |
| `make model` | the protocol models (outside CI; needs `rumur`) |
| `make runs/placed.png`, `make runs/routed.png` | the layout pictures, drawn from the placed and the final database |
| `make signoff` | the release to GDS and its views, then the full sign-off run with `--record` beside the project's clock, cell-share, scan and four-state scripts (hours, outside CI) |
| `make release` | the sign-off run with the release bars, after `make signoff` |

The test command is `make check` (CI calls it through `.ci/run`).

The flow's per-release settings have release 1.0's outline and macro
positions as defaults, which release 1.2 keeps: `FLOW_BUILD` (build folder,
`build/flow`), `FLOW_RTL` (source patterns, `rtl/*.v`), `FLOW_VIEWS`
(`views`) and `FLOW_SETTINGS`, a Tcl file read after `flow/settings.tcl`.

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
