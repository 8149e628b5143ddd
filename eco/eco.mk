# Release 1.1: the read master change as an ECO on the signed-off layout

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CONFIG := signoff/stage2_checker_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-bench

# Patch a copy of the frozen RTL and testbench. Files whose content is
# unchanged keep their dates, so later stages see only real changes.
eco-source:
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r rtl tb $(ECO_BUILD)/src.new/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SOURCE)
	@rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/src.new

# Run the patched testbench, coverage and mutants through the ECO's sign-off configuration
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# Each ECO stage reruns only when the content of one of its inputs changed
ECO_FLOW := $(ECO_BUILD)/flow
define eco_inputs
	@mkdir -p $(ECO_FLOW)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco $(notdir $(basename $@)) changed"; fi
endef

# Synthesize the patched RTL with the frozen synthesis script and settings
ECO_ORFS_WORK := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/stage2_checker/base
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(ECO_ORFS_WORK) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	"VERILOG_FILES=$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.v | sort | tr '\n' ' ')"

$(ECO_FLOW)/synth.inputs: eco-source flow-force
	$(call eco_inputs,$(ECO_SOURCE)/rtl/*.v flow/config.mk flow/synth.tcl constraints/func.sdc)

$(ECO_FLOW)/synth/1_synth.v: $(ECO_FLOW)/synth.inputs
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	mkdir -p $(ECO_FLOW)/synth $(ECO_FLOW)/reports
	cp $(ECO_ORFS_WORK)/reports/asap7/stage2_checker/base/synth_stat.txt $(ECO_FLOW)/reports/synth_stat.txt
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_FLOW)/synth/1_synth.v

# ECO stages on the signed-off layout, each from the one before
ECO_START := build/flow/final.odb
ECO_OPENROAD = BACKEND_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) openroad -no_init -exit

$(ECO_FLOW)/netlist.inputs: $(ECO_FLOW)/synth/1_synth.v $(ECO_START) flow-force
	$(call eco_inputs,eco/netlist_patch.py build/flow/synth/1_synth.v $(ECO_FLOW)/synth/1_synth.v $(ECO_START))

$(ECO_FLOW)/netlist.odb: $(ECO_FLOW)/netlist.inputs
	ECO_OLD_NETLIST=build/flow/synth/1_synth.v ECO_NEW_NETLIST=$(ECO_FLOW)/synth/1_synth.v \
		ECO_START_ODB=$(ECO_START) ECO_OUT_ODB=$@ ECO_REPORT=$(ECO_FLOW)/reports/netlist_patch.rpt \
		ECO_CLOCK_PLAN=$(ECO_FLOW)/clock_plan.txt \
		openroad -python -no_init -exit eco/netlist_patch.py 2>&1 | tee $(ECO_FLOW)/logs/netlist.log; \
		test $${PIPESTATUS[0]} -eq 0

# Placement, clock and scan of the new cells
$(ECO_FLOW)/place.inputs: $(ECO_FLOW)/netlist.odb flow-force
	$(call eco_inputs,eco/place.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/netlist.odb $(ECO_FLOW)/clock_plan.txt)

$(ECO_FLOW)/place.odb: $(ECO_FLOW)/place.inputs
	$(ECO_OPENROAD) -threads 4 -log $(ECO_FLOW)/logs/place.log eco/place.tcl

# Repair and routing, then a timing pass on the ECO's own extraction
$(ECO_FLOW)/route.inputs: $(ECO_FLOW)/place.odb flow-force
	$(call eco_inputs,eco/route.tcl eco/route_round.tcl flow/clock_lib.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/place.odb $(ECO_START) build/flow/final.spef)

$(ECO_FLOW)/route.odb: $(ECO_FLOW)/route.inputs
	$(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW)/logs/route.log eco/route.tcl

$(ECO_FLOW)/eco_timing.inputs: $(ECO_FLOW)/route.odb flow-force
	$(call eco_inputs,eco/timing.tcl eco/route_round.tcl flow/clock_lib.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/route.odb)

$(ECO_FLOW)/eco_timing.odb: $(ECO_FLOW)/eco_timing.inputs
	$(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW)/logs/eco_timing.log eco/timing.tcl

# One more repair and routing round on the timing pass's extraction
$(ECO_FLOW)/eco_fix.inputs: $(ECO_FLOW)/eco_timing.odb flow-force
	$(call eco_inputs,eco/fix.tcl eco/route_round.tcl flow/clock_lib.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/eco_timing.odb)

$(ECO_FLOW)/eco_fix.odb: $(ECO_FLOW)/eco_fix.inputs
	$(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW)/logs/eco_fix.log eco/fix.tcl

# Route again the nets that the last routing round left with violations
$(ECO_FLOW)/eco_clean.inputs: $(ECO_FLOW)/eco_fix.odb flow-force
	$(call eco_inputs,eco/clean.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/eco_fix.odb)

$(ECO_FLOW)/eco_clean.odb: $(ECO_FLOW)/eco_clean.inputs
	$(ECO_OPENROAD) -threads $(ROUTE_THREADS) -log $(ECO_FLOW)/logs/eco_clean.log eco/clean.tcl

# Threshold swaps on the worst paths, which change no wire
$(ECO_FLOW)/eco_swap.inputs: $(ECO_FLOW)/eco_clean.odb flow-force
	$(call eco_inputs,eco/swap.tcl flow/clock_lib.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/eco_clean.odb $(ECO_FLOW)/eco_fix.spef)

$(ECO_FLOW)/eco_swap.odb: $(ECO_FLOW)/eco_swap.inputs
	$(ECO_OPENROAD) -threads 4 -log $(ECO_FLOW)/logs/eco_swap.log eco/swap.tcl

# Fill, then the final database with the frozen flow's own stage
$(ECO_FLOW)/fill.inputs: $(ECO_FLOW)/eco_swap.odb flow-force
	$(call eco_inputs,eco/fill.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/eco_swap.odb)

$(ECO_FLOW)/fill.odb: $(ECO_FLOW)/fill.inputs
	$(ECO_OPENROAD) -threads 4 -log $(ECO_FLOW)/logs/fill.log eco/fill.tcl

$(ECO_FLOW)/final.inputs: $(ECO_FLOW)/fill.odb flow-force
	$(call eco_inputs,flow/final.tcl flow/backend_load.tcl constraints/func.sdc $(ECO_FLOW)/fill.odb)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.inputs
	$(ECO_OPENROAD) -threads 4 -log $(ECO_FLOW)/logs/final.log flow/final.tcl

$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb
	@test -f $@

# Stream the GDS as the frozen flow does, with LEF paths from the ECO's folder
$(ECO_FLOW)/klayout.lyt: $(BACKEND_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO_FLOW)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ --lef-files $(BACKEND_LEFS) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(ECO_FLOW)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=stage2_checker \
		-rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(BACKEND_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_FLOW)/logs/gds.log
	@if grep -q '^\[ERROR\]' $(ECO_FLOW)/logs/gds.log; then rm -f $@; echo "GDS merge failed"; exit 1; fi

.PHONY: eco eco-frozen eco-views eco-views-commit
eco: $(ECO_FLOW)/final.gds eco-frozen

# List the start cells that the ECO removed or moved for sign-off's frozen check
eco-frozen: $(ECO_FLOW)/final.odb
	openroad -no_init -exit -log $(ECO_FLOW)/logs/frozen_except.log eco/frozen_except.tcl

# Hand-off views of release 1.1, one corner a session
ECO_VIEWS := $(ECO_FLOW)/views/stage2_checker_slow.lib $(ECO_FLOW)/views/stage2_checker_fast.lib
eco-views: $(ECO_VIEWS)

$(ECO_FLOW)/views/stage2_checker_%.lib: $(ECO_FLOW)/final.odb flow/views.tcl flow/backend_load.tcl constraints/func.sdc constraints/shift.sdc
	BACKEND_CORNER=$* $(ECO_OPENROAD) -threads 4 -log $(ECO_FLOW)/logs/views_$*.log flow/views.tcl

eco-views-commit: $(ECO_VIEWS)
	mkdir -p views/1.1
	cp $(ECO_FLOW)/views/stage2_checker.lef $(ECO_VIEWS) views/1.1/

# Draw the ECO's layout with the cells that release 1.0 lacks in red
runs/eco.png: $(ECO_FLOW)/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_START=$(ECO_START) PICTURE_BOXES=$(ECO_FLOW)/reports/eco_boxes.txt \
		openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_FLOW)/reports/eco_boxes.txt $@ eco
