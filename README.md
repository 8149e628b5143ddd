# Stage-2 ownership checker

This block sits in an IOMMU and checks every fetch that the IOMMU makes from
guest-owned memory. It translates the guest physical address through the
guest's stage-2 tables and then checks the host page against the host's
ownership table. Four lanes each take one lookup a cycle; a lookup that hits
in the TLB and in the ownership cache is answered in 8 cycles. It is one flat
ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros.

<img src="runs/placed.png" alt="placed layout" width="240">

The picture shows the placed design of the first placement (commit 164d5ad): the TLB banks across the north, the
ownership banks across the south with the gap for the south-edge pins, the
walk cache on the east and the fault queue on the west (grey macros; flip-flops
dark blue, other cells light blue).

The design is **not signed off**. It has been routed, filled and streamed to
GDS once (commit c3a53da), but the full sign-off run has not been made, and the
RTL is not frozen yet. On that layout, with the flow's own extraction, setup
WNS at SS is -34.8 ps (TNS -424.6 ps), hold WNS at FF is -1.3 ps, and the router
left 4 spacing markers at the TLB tag macros.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | bench run `workload` (ca1e2b5) |
| hit latency | at most 8 cycles | 8 | bench run `workload` (ca1e2b5) |
| cells (planned size) | 48,000 estimate, 96,000 ceiling | 88,384 at 16 walk contexts, 84,359 at 8 (`WALKS` = 8) | first synthesis (d090bbb); first placement (164d5ad) |
| cell area after synthesis | | 12,913 um2 (Liberty) | first synthesis (d090bbb) |
| outline | 1.6:1, 56% utilization | 201.15 x 321.84 um die, 55.99% at floorplan | first placement (164d5ad) |
| placed setup slack at SS | better than -45 ps | WNS +6.5 ps, TNS 0 | first placement (164d5ad) |
| clock insertion at SS | at most 350 ps (420 ps to `cfg_clk`) | 366.9 ps (**missed**); `cfg_clk` 384.7 ps | clock tree (8728527) |
| clock skew, every register and macro clock pin | at most 80 ps | 56.5 ps at SS, 44.1 ps at FF | clock tree (8728527) |
| macro clock pins early | at most 35 ps at SS | 1 to 32 ps | clock tree (8728527) |
| hold buffers | under 10% of cell area | 2.92% | clock tree (8728527) |
| SLVT share | at most 25% of cells | 7.88% | clock tree (8728527) |
| global routing | no overflow | 0 overflow; setup WNS -1.7 ps at SS, hold WNS +2.0 ps at FF | global route (8728527) |
| setup and hold at SS and FF, routed, extracted | no negative slack | setup -34.8 ps at SS, hold -1.3 ps at FF (flow's extraction, **missed**); clock insertion 347.7 ps and skew 79.3 ps at SS | final (c3a53da) |
| DRC, LVS, static IR drop (2% per rail) | | not run yet | |

Figures from the clock tree on are the flow's own, with placement or global
route parasitics; only the sign-off run, which has not been made, judges the
routed design. Open items and known weaknesses:

- One macro clock pin (ownership bank 1's tag) is 8.9 ps late at SS on the
  extracted layout, against the rule of never late (listed in `signoff/pending`).
  Insertion, 366.9 ps on placement estimates, is 347.7 ps on the routed layout.

- The scan shift simulation traced all eight chains but did not finish its
  pattern in Icarus (listed in `signoff/pending`).
- Synthesis merges the sweep registers of the eight banks into one flip-flop
  each, so one register drives macro addresses across the die. It meets
  timing so far, but the registers should be kept apart per bank.
- The worst routed setup path starts at the merged sweep register; the
  router's 4 markers come from tag macros placed directly on their descriptor
  macros. Both need a rerun from synthesis or macro placement.
- The views for integration and the full sign-off run in both modes have not
  run.

## Using the repository

| command | what it does |
|---|---|
| `make check` | what CI runs: the bench and mutants through sign-off, the flow through global placement, early sign-off of the constraints, and the floorplan check |
| `make bench` | the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage reruns only when the content of its inputs changes |
| `make four-state` | the four-state power-up simulation in Icarus |
| `make scan-sim` | the scan shift simulation of the stitched netlist |
| `make route`, `make final` | the back end: scan chains, clock tree, routing, fill and GDS |
| `make model` | the protocol models (outside CI; needs `rumur`) |
| `make runs/placed.png` | the layout picture above, drawn from the placed database |
| `make signoff` | every stage and the full sign-off run (hours) |

The test command is `make check` (CI calls it through `.ci/run`).

Needed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off. Make `build/` a link to a folder outside the checkout if you want
builds to survive a fresh checkout.

## Documents

- `doc/plan.rst`: the design plan, pipeline, memories, clocking and floorplan.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome of
  requests that meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs.
- `doc/models.rst`: the protocol models.
- `runs/`: a record of each run that decided something.
