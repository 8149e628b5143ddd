# ECO timing pass on its own extraction

source flow/backend_load.tcl
source flow/clock_lib.tcl
source eco/route_round.tcl
open_stage route

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
report_stage_timing "Timing on the routed layout"

# Repair on the ECO's own parasitics, and route what this pass changed
global_route -start_incremental
eco_repair
report_stage_timing "Timing after repair"
eco_route $flow_dir/route.odb $flow_dir/reports/eco_timing_drc.rpt

save_stage eco_timing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_timing.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_timing.spef
}
report_stage_timing "Timing on the routed layout after the timing pass"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
