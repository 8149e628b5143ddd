# Stage-2 ownership checker

This block sits in an IOMMU and checks every fetch that the IOMMU makes from
guest-owned memory. It translates the guest physical address through the
guest's stage-2 tables and then checks the host page against the host's
ownership table. Four lanes each take one lookup a cycle; a lookup that hits
in the TLB and in the ownership cache is answered in 8 cycles. It is one flat
ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros.

<img src="runs/routed.png" alt="routed layout" width="240">

The picture shows the routed design of commit 7aff5bc: the TLB banks across
the north, the ownership banks across the south with the gap for the
south-edge pins, the walk cache on the east and the fault queue on the west
(grey macros; flip-flops dark blue, other cells light blue).

The design is **not signed off**. The RTL is frozen at commit 164d5ad
(`runs/2026-12-22-rtl-freeze.rst`). The full design has been routed, filled
and streamed to GDS, and `signoff` has run every check in both modes on that
layout. The checks that still fail, and the project's own targets that are
missed, are listed in `signoff/pending` with their figures.

## Targets and results

Figures are from the second routed layout (commit 7aff5bc) unless the source
column says otherwise. "Flow" figures come from the flow's own extraction
and scripts, "sign-off" figures from `signoff run`.

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | sign-off, bench run `workload` |
| hit latency | at most 8 cycles | 8 | sign-off, bench run `workload` |
| line and branch coverage | at least 90% | 100% of lines, 99.7% of branches | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off |
| cells | the planned size, as sign-off's size check reads it | 84,496 synthesized, 77,895 of them logic, at `WALKS` = 8; passed | sign-off |
| standard-cell area | | 16,370 um2 routed; 15,410 um2 of cells and taps at placement | sign-off; flow |
| die | 1.6:1, 56% at floorplan | 201.528 x 322.38 um, 64,969 um2; 61.7% utilization routed | sign-off |
| setup slack, SS and FF, both modes | not negative | +2.5 ps at SS (func), +179.8 ps at FF | sign-off |
| hold slack, SS and FF, both modes | not negative | +4.1 ps at SS; **-2.0 ps at FF** on 9 endpoints | sign-off |
| clock insertion at SS | at most 350 ps (420 ps to `cfg_clk`) | **362.1 ps**; `cfg_clk` 369.3 ps; 259.7 ps at FF | flow, `make clock-report` |
| clock skew, every register and macro clock pin | at most 80 ps at SS and FF | **87.7 ps** at SS, 67.8 ps at FF | flow, `make clock-report` |
| macro clock pins | up to 35 ps early at SS, never late | 20 of 22 met; **two tag macros 1.7 and 14.5 ps late** | flow, `make clock-report` |
| clock slew | at most 60 ps at TT | **87.2 ps** on 11 of 24,347 pins | sign-off |
| data slew | at most 320 ps | **367.4 ps**, 288 pins over at SS | sign-off |
| hold buffers | under 10% of cell area | 3.21% | flow, `make cell-shares` |
| SLVT share | at most 25% of cells | 6.70% | flow, `make cell-shares` |
| static IR drop | at most 2% per rail | 1.07% (7.5 mV) | sign-off |
| DRC, LVS, routing | none | 0 judged DRC markers on 139 of 693 windows; LVS and routing passed | sign-off |
| power on `workload` | | 145.5 mW, 129.3 mW of it in the macros' Liberty power | sign-off |
| scan chains | eight of nearly equal length | 8 chains, 24,341 flip-flops, shift simulation passed | `make scan-sim` |
| four-state power-up | no unknown control output after reset | passed | `make four-state` |

Misses are in bold and listed in `signoff/pending`. The sign-off run
(`signoff run signoff/stage2_checker.toml -j 8 --record` on a copy of the
layout) ended in SIGNOFF FAIL with 25 checks passed and `slack`, `clocks` and
`electrical` failed. Its figures are in `runs/signoff.csv`, and the record is
`runs/2026-12-22-second-layout.rst`.

## Outline

Placement of the second layout measured 38,158 um2 of cells, taps and macros
(22,748 um2 of it macros) in the 63,603 um2 core, 60% utilization. At 56%
utilization in a 1.6:1 outline that area needs a core of 68,139 um2, about
206.4 x 330.2 um, and with the 1.08 um margin on each side a die of about
208.5 x 332.4 um (69,300 um2). The layouts so far use the outline derived
from the synthesized area (core 198.99 x 319.68 um, die 201.15 x 321.84 um,
64,738 um2), which routed without overflow at 62% final utilization.

## Known weaknesses

- The DRC deck ran on 139 of the die's 693 windows, as sign-off samples them.
  The SRAM macros have typical timing views only, so paths through them are
  estimates at SS and FF.
- The ECO upsizes clock drivers by a slow-corner slew threshold that stands in
  for the 60 ps limit at TT, and 11 pins still miss it. Its choice of a tap
  for a late macro clock pin looks only 60 um around the pin.
- The scan shift simulation is two-state and without delays, with `scan_en`
  held high, so it checks neither capture nor hold on the shift paths.
- The AXI read master issues at most one read every second cycle.
- Flow code repeats itself in three places, left as it is so that the stages
  of the signed-off layout keep their inputs: `flow/cts.tcl` holds its own
  copy of the clock arrival procedures in `flow/clock_arrival.tcl` and of the
  tap search in `flow/eco.tcl`, and `flow/final.tcl` repeats the net renaming
  of `flow/route_extract.tcl`, where it now finds nothing to rename.
- Two further ECO runs that repaired slew stopped in the router on a pin
  without access point (DRT-1231); see `runs/2026-12-22-second-layout.rst`.
- CI runs the function checks, the four-state simulation and the flow through
  global placement; the layout checks run only in `make signoff`.

## Using the repository

| command | what it does |
|---|---|
| `make check` | what CI runs: the bench, coverage and mutants through sign-off, the four-state simulation, the flow through global placement, early sign-off of the constraints, and the floorplan check |
| `make bench` | the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage reruns only when the content of its inputs changes |
| `make four-state` | the four-state power-up simulation in Icarus |
| `make scan-sim` | the scan shift simulation of the latest stitched netlist, in Verilator |
| `make route`, `make final` | the back end: scan chains, clock tree, routing, the routed ECO, fill and GDS |
| `make views` | the hand-off views in `build/flow/views`: Liberty for the slow and fast corners (one session each), LEF, netlist, SPEF and SDC |
| `make clock-report`, `make cell-shares` | clock insertion, skew and macro clock arrival at each corner; hold-cell area, SLVT share and utilization |
| `make model` | the protocol models (outside CI; needs `rumur`) |
| `make runs/placed.png`, `make runs/routed.png` | the layout pictures, drawn from the placed and the final database |
| `make signoff` | every stage to GDS and the views, then the project's clock, cell-share, scan and four-state scripts and the full sign-off run (hours, outside CI) |

The test command is `make check` (CI calls it through `.ci/run`).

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
