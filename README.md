# Stage-2 ownership checker

This block sits in an IOMMU and checks every fetch that the IOMMU makes from
guest-owned memory. It translates the guest physical address through the
guest's stage-2 tables and then checks the host page against the host's
ownership table. Four lanes each take one lookup a cycle; a lookup that hits
in the TLB and in the ownership cache is answered in 8 cycles. It is one flat
ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros.

<img src="runs/placed.png" alt="placed layout" width="240">

The picture shows the placed design: the TLB banks across the north, the
ownership banks across the south with the gap for the south-edge pins, the
walk cache on the east and the fault queue on the west (grey macros; flip-flops
dark blue, other cells light blue).

The design is **not signed off**. It has been taken through placement; the
clock tree, routing and the full sign-off run are still open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1,000 cycles | at least 4,000 | 4,000 | bench run `workload` (ca1e2b5) |
| hit latency | at most 8 cycles | 8 | bench run `workload` (ca1e2b5) |
| cells (planned size) | 48,000 estimate, 96,000 ceiling | 88,384 at 16 walk contexts, 84,359 at 8 | first synthesis (d090bbb); first placement (164d5ad) |
| outline | 1.6:1, 56% utilization | 201.15 x 321.84 um die, 55.99% at floorplan | first placement (164d5ad) |
| placed setup slack at SS | better than -45 ps | WNS +6.5 ps, TNS 0 | first placement (164d5ad) |
| SLVT share | at most 25% of cells | 6.0% after placement | first placement (164d5ad) |
| clock insertion, skew | 350 ps (420 ps divided), 80 ps | not run yet | |
| hold buffers | under 10% of cell area | not run yet | |
| setup and hold at SS and FF, routed | no negative slack | not run yet | |
| static IR drop | 2% per rail | not run yet | |

## Using the repository

| command | what it does |
|---|---|
| `make check` | what CI runs: the bench and mutants through sign-off, the flow through global placement, early sign-off of the constraints, and the floorplan check |
| `make bench` | the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage reruns only when the content of its inputs changes |
| `make model` | the protocol models (outside CI; needs `rumur`) |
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
