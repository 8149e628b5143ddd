# Scan, clock tree, routing and GDS targets

BACKEND_BUILD := $(FLOW_BUILD)
BACKEND_OPENROAD := openroad -threads 4 -no_init -exit

# Detailed routing may take 8 threads when nothing else runs beside it
ROUTE_THREADS ?= 4

.PHONY: scan cts route final views clock-report cell-shares backend-force

scan: $(BACKEND_BUILD)/scan_stitch.odb
cts: $(BACKEND_BUILD)/cts.odb
route: $(BACKEND_BUILD)/detail_route.odb
final: $(BACKEND_BUILD)/final.gds

# Each stage reruns only when the content of one of its inputs changed. The
# .inputs file holds their hashes and keeps its date while they are the same.
define backend_inputs
	@mkdir -p $(BACKEND_BUILD)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# OpenROAD stages, each from the one before
BACKEND_STAGES := scan_stitch cts global_route detail_route route_extract eco eco_timing fill final
BACKEND_PREVIOUS_scan_stitch := repair_timing
BACKEND_PREVIOUS_cts := scan_stitch
BACKEND_PREVIOUS_global_route := cts
BACKEND_PREVIOUS_detail_route := global_route
BACKEND_PREVIOUS_route_extract := detail_route
BACKEND_PREVIOUS_eco := route_extract
BACKEND_PREVIOUS_eco_timing := eco
BACKEND_PREVIOUS_fill := eco_timing
BACKEND_PREVIOUS_final := fill
BACKEND_THREADS_detail_route = $(ROUTE_THREADS)
BACKEND_THREADS_eco = $(ROUTE_THREADS)
BACKEND_THREADS_eco_timing = $(ROUTE_THREADS)
BACKEND_SOURCES_eco := flow/clock_lib.tcl
BACKEND_SOURCES_cts := flow/clock_lib.tcl
BACKEND_SOURCES_global_route := flow/clock_lib.tcl
BACKEND_SOURCES_eco_timing := flow/clock_lib.tcl

define backend_stage
$(BACKEND_BUILD)/$(1).inputs: $(BACKEND_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb backend-force
	$$(call backend_inputs,flow/$(1).tcl flow/backend_load.tcl $(BACKEND_SOURCES_$(1)) constraints/func.sdc $(BACKEND_BUILD)/$(BACKEND_PREVIOUS_$(1)).odb)

$(BACKEND_BUILD)/$(1).odb: $(BACKEND_BUILD)/$(1).inputs
	openroad -threads $(or $(BACKEND_THREADS_$(1)),4) -no_init -exit -log $(BACKEND_BUILD)/logs/$(1).log flow/$(1).tcl
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# The final stage writes the DEF beside its database. The recipe makes make
# read the DEF's new date, so that the GDS follows it.
$(BACKEND_BUILD)/final.def: $(BACKEND_BUILD)/final.odb
	@test -f $@

# Stream the GDS with the platform's layer map. KLayout finds the LEF files
# relative to the DEF, so the technology file is written beside it. The
# fakeram and fakeregfile macros have no layout in the kit.
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64,$(BACKEND_PLATFORM)/lef/$(macro).lef)
BACKEND_GDS := $(foreach vt,L R SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BACKEND_BUILD)/klayout.lyt: $(BACKEND_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ --lef-files $(BACKEND_LEFS) --reference-dir $(BACKEND_BUILD)

$(BACKEND_BUILD)/final.gds: $(BACKEND_BUILD)/final.def $(BACKEND_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=stage2_checker \
		-rd in_def=$(BACKEND_BUILD)/final.def -rd in_files="$(BACKEND_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(BACKEND_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BACKEND_BUILD)/logs/gds.log
	@if grep -q '^\[ERROR\]' $(BACKEND_BUILD)/logs/gds.log; then rm -f $@; echo "GDS merge failed"; exit 1; fi

# Hand-off views: Liberty and SPEF for each corner in a session of its own,
# since with both loaded the fast model gets slow delays. The slow session
# also writes the abstract, the netlist and the SDC of each mode.
.PHONY: views-check views-commit
BACKEND_VIEWS := $(BACKEND_BUILD)/views/stage2_checker_slow.lib $(BACKEND_BUILD)/views/stage2_checker_fast.lib
views: $(BACKEND_VIEWS)

$(BACKEND_BUILD)/views/stage2_checker_%.lib: $(BACKEND_BUILD)/final.odb flow/views.tcl flow/backend_load.tcl constraints/func.sdc constraints/shift.sdc
	BACKEND_CORNER=$* $(BACKEND_OPENROAD) -log $(BACKEND_BUILD)/logs/views_$*.log flow/views.tcl

# Compare each model with the flat block's timing at its corner, and read the abstract
views-check: $(BACKEND_VIEWS)
	BACKEND_CORNER=slow $(BACKEND_OPENROAD) -log $(BACKEND_BUILD)/logs/views_check_slow.log scripts/check_views.tcl
	BACKEND_CORNER=fast $(BACKEND_OPENROAD) -log $(BACKEND_BUILD)/logs/views_check_fast.log scripts/check_views.tcl

# Copy the abstract and the models into views/, which sign-off holds to the built ones
views-commit: $(BACKEND_VIEWS)
	cp $(BACKEND_BUILD)/views/stage2_checker.lef $(BACKEND_VIEWS) $(FLOW_VIEWS)/

# Clock tree figures at each corner, one corner a session. Give CLOCK_ODB
# and CLOCK_SPEF to measure the routed and extracted layout instead.
CLOCK_ODB ?= $(BACKEND_BUILD)/cts.odb
CLOCK_SPEF ?=
clock-report: $(CLOCK_ODB)
	status=0; for corner in slow fast; do \
		CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(BACKEND_OPENROAD) \
			-log $(BACKEND_BUILD)/logs/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Hold-buffer area, SLVT share and utilization
cell-shares: $(BACKEND_BUILD)/final.odb
	SHARES_ODB=$< $(BACKEND_OPENROAD) -log $(BACKEND_BUILD)/logs/cell_shares.log scripts/cell_shares.tcl

# Draw the routed design
runs/routed.png: $(BACKEND_BUILD)/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(BACKEND_BUILD)/reports/routed_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BACKEND_BUILD)/reports/routed_boxes.txt $@ routed

backend-force:

# Drivers, loads and wire lengths of the pins in a sign-off slew report, and
# the stage that made each driver
SLEW_REPORT ?= build/signoff/full_r5/timing/func/SS/max_slew.rpt
SLEW_ODB ?= $(BACKEND_BUILD)/final.odb
SLEW_PARASITICS ?= $(BACKEND_BUILD)/final.spef
SLEW_LOG ?= $(BACKEND_BUILD)/logs/slew_sources.log
SLEW_STAGES ?= $(foreach stage,global_place repair_design repair_timing scan_stitch cts global_route detail_route eco,$(stage)=$(BACKEND_BUILD)/$(stage).odb)
.PHONY: slew-sources
slew-sources:
	SLEW_REPORT=$(SLEW_REPORT) SLEW_ODB=$(SLEW_ODB) SLEW_PARASITICS=$(SLEW_PARASITICS) SLEW_STAGES="$(SLEW_STAGES)" \
		$(BACKEND_OPENROAD) -log $(SLEW_LOG) scripts/slew_sources.tcl
