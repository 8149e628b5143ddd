# Synthesis settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = stage2_checker
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Memories
MACRO_NAMES = fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Behavioural models that share a macro's name stay black boxes, so that synthesis keeps the Liberty view.
export SYNTH_BLACKBOXES = $(MACRO_NAMES)

# Library corner and threshold voltages
# The first voltage named gives the flip-flops, clock gates and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock full and half adder map and ABC inside synth give slow carry chains at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# Clock gates
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
