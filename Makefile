# Stage-2 ownership checker build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/stage2_checker.toml

.PHONY: all lint bench model signoff release ci check check-floorplan four-state scan-sim clean

all: place

# Check the RTL with Verilator
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Irtl --top-module stage2_checker tb/macros/*.v rtl/*.v

# Run the testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model model

# Rebuild release 1.0 and the ECO of release 1.1 to GDS and their hand-off
# views, then run the full sign-off of each beside the project's own layout
# checks (hours, outside CI)
SIGNOFF_CORES ?= 7
export SIGNOFF_CORES
signoff: final views eco eco-views
	mkdir -p build/signoff
	bash scripts/signoff_all.sh frozen & frozen=$$!; \
	bash scripts/signoff_all.sh eco; eco=$$?; \
	wait $$frozen; frozen=$$?; \
	echo "make signoff: release 1.0 status $$frozen, release 1.1 status $$eco"; \
	[ $$frozen -eq 0 ] && [ $$eco -eq 0 ]

# Judge both built layouts against the release bars, which compare their
# figures with runs/signoff.csv, so run it after make signoff
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j $(SIGNOFF_CORES) & frozen=$$!; \
	signoff run $(ECO_CONFIG) --release --out build/signoff/eco_release -j $(SIGNOFF_CORES); eco=$$?; \
	wait $$frozen; frozen=$$?; \
	echo "make release: release 1.0 status $$frozen, release 1.1 status $$eco"; \
	[ $$frozen -eq 0 ] && [ $$eco -eq 0 ]

# Run what CI runs
ci:
	bash .ci/run

clean:
	rm -rf build/flow build/eco build/signoff

-include flow/flow.mk
-include flow/backend.mk
-include eco/eco.mk
-include area/area.mk

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl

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
