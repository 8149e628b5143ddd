# ECO repair and routing

source flow/backend_load.tcl
source flow/clock_lib.tcl
source eco/route_round.tcl
open_stage place
set start_layout $::env(ECO_START)

# Time every net on placement estimates. The start layout's extraction would
# leave the new nets without wires, and repair would then see neither their
# length nor the loads they add to start nets (the first ECO layout lost
# 183 ps at SS between repair on those parasitics and its routed extraction).
# Release 1.0's routed layout reads +7.1 ps setup at SS and -2.0 ps hold at
# FF on these estimates.
estimate_parasitics -placement
report_stage_timing "Timing after placement, placement estimates"

# Repair and route what changed
global_route -start_incremental
eco_repair
report_stage_timing "Timing after repair"
eco_route $start_layout $flow_dir/reports/route_drc.rpt

# Save before measuring, since extraction drops the router's patches
save_stage route

# Measure the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
report_stage_timing "Timing on the routed layout"
