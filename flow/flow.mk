# Synthesis and placement targets

# Settings of the release being built, with release 1.0's as defaults: the
# build folder, the RTL sources (shell patterns, expanded when a stage runs,
# so that generated sources count) and the layout settings file that the
# stages read after flow/settings.tcl (outline and macro positions).
FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/*.v
FLOW_SETTINGS ?=
FLOW_VIEWS ?= views
export FLOW_DIR := $(FLOW_BUILD)
export FLOW_SETTINGS
FLOW_ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS_WORK)/results/asap7/stage2_checker/base
FLOW_OPENROAD := openroad -threads 4 -no_init -exit

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flip-flops must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(FLOW_ORFS_WORK) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	"VERILOG_FILES=$$(for file in $(FLOW_RTL); do echo $(CURDIR)/$$file; done | LC_ALL=C sort | tr '\n' ' ')"

.PHONY: synth floorplan place ci-place flow-force

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/scan_replace.odb
place: $(FLOW_BUILD)/reports/timing.rpt
ci-place: $(FLOW_BUILD)/reports/ci_place.rpt

# Each stage reruns only when the content of one of its inputs changed. The
# .inputs file holds their hashes and keeps its date while they are the same.
define flow_inputs
	@mkdir -p $(FLOW_BUILD)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(FLOW_BUILD)/synth.inputs: flow-force
	$(call flow_inputs,$(FLOW_RTL) flow/config.mk flow/synth.tcl constraints/func.sdc)

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.inputs
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@
	mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/reports
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/1_synth.v
	cp $(FLOW_ORFS_WORK)/reports/asap7/stage2_checker/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# OpenROAD stages, each from the one before
FLOW_STAGES := floorplan macro_place pin_place tapcell pdn scan_replace global_place repair_design detail_place repair_timing
FLOW_PREVIOUS_floorplan := synth
FLOW_PREVIOUS_macro_place := floorplan
FLOW_PREVIOUS_pin_place := macro_place
FLOW_PREVIOUS_pdn := tapcell
FLOW_PREVIOUS_tapcell := pin_place
FLOW_PREVIOUS_scan_replace := pdn
FLOW_PREVIOUS_global_place := scan_replace
FLOW_PREVIOUS_repair_design := global_place
FLOW_PREVIOUS_detail_place := repair_design
FLOW_PREVIOUS_repair_timing := detail_place

define flow_stage
$(FLOW_BUILD)/$(1).inputs: $(FLOW_BUILD)/$(FLOW_PREVIOUS_$(1)).odb flow-force
	$$(call flow_inputs,flow/$(1).tcl flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_BUILD)/$(FLOW_PREVIOUS_$(1)).odb)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# Reports
$(FLOW_BUILD)/report_timing.inputs: $(FLOW_BUILD)/repair_timing.odb flow-force
	$(call flow_inputs,flow/report_timing.tcl flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_BUILD)/repair_timing.odb)

$(FLOW_BUILD)/reports/timing.rpt: $(FLOW_BUILD)/report_timing.inputs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/report_timing.log flow/report_timing.tcl

# The CI check runs every time, since it must fail on every bad landing.
$(FLOW_BUILD)/reports/ci_place.rpt: $(FLOW_BUILD)/global_place.odb flow-force
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/ci_place.log flow/ci_place.tcl

flow-force:
