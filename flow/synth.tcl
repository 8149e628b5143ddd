# Flat synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each bank's sweep registers apart. They take the same broadcast
# command in every bank, so opt_merge would otherwise leave one flip-flop to
# drive the macros of all four banks across the die (the worst setup path of
# the first routed layout started at such a merged register).
yosys proc
yosys flatten
select -set sweep_flops {w:*_bank.sweep_*_q} {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @sweep_flops
select -assert-min 16 @sweep_flops
select -clear

# Elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Stop on inferred memories that belong in macros
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name registers after the RTL
renames -wire
opt -purge

# Gate enabled registers
# SE is tied low here; the scan stage connects it to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
