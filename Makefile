# Stage-2 ownership checker build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/stage2_checker.toml

.PHONY: all lint bench bench-source check-axil-paths model signoff release ci check check-floorplan four-state scan-sim clean

all: place

# Check the RTL with Verilator
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Irtl --top-module stage2_checker tb/macros/*.v rtl/*.v

# The release's testbench: the frozen testbench files with the read master's
# patch applied, in build/bench/tb. Files whose content is unchanged keep
# their dates.
BENCH_SOURCE := build/bench
bench-source:
	@rm -rf $(BENCH_SOURCE)/new
	@mkdir -p $(BENCH_SOURCE)/new/tb $(BENCH_SOURCE)/tb
	@cp tb/axi_memory.sv tb/stage2_checker_tb.sv $(BENCH_SOURCE)/new/tb/
	@patch -s -p1 -d $(BENCH_SOURCE)/new < eco/testbench.patch
	@rsync -rc $(BENCH_SOURCE)/new/tb/ $(BENCH_SOURCE)/tb/
	@rm -rf $(BENCH_SOURCE)/new

# Run the testbench through sign-off
bench: bench-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model model

# Build the release to GDS and its hand-off views, then run the full sign-off
# with --record beside the project's own layout checks (hours, outside CI)
SIGNOFF_CORES ?= 12
export SIGNOFF_CORES
signoff: final views bench-source
	mkdir -p build/signoff
	bash scripts/signoff_all.sh release

# Judge the built layout against the release bars, which compare its figures
# with runs/signoff.csv, so run it after make signoff
release: bench-source
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j $(SIGNOFF_CORES)

# Run what CI runs
ci:
	bash .ci/run

clean:
	rm -rf build/flow build/eco build/signoff

-include flow/flow.mk
-include flow/backend.mk

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl

# Hold the AXI4-Lite port's two-cycle paths to cfg_clk registers alone, on
# the synthesized netlist (or the database in AXIL_ODB)
check-axil-paths: build/flow/synth.odb
	openroad -threads 4 -no_init -exit scripts/check_axil_paths.tcl

# CI checks: function, flow through global placement, early sign-off, floorplan
check:
	bash scripts/check_all.sh

# Draw the placed design for the README
runs/placed.png: build/flow/repair_timing.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_BOXES=build/flow/reports/placed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/reports/placed_boxes.txt $@ placed

# Four-state power-up simulation: no control output unknown after reset
four-state:
	bash scripts/four_state_sim.sh

# Scan shift simulation of the latest stage database after stitching
scan-sim:
	bash scripts/scan_shift_sim.sh
