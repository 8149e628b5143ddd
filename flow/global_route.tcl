# Global routing

source flow/backend_load.tcl
open_stage cts
set congestion_report $flow_dir/reports/congestion.rpt

# Keep a quarter of every layer's tracks back for the detailed router, as
# the platform does
set_global_routing_layer_adjustment M2-M7 0.25

# Route every net, and stop on overflow
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing "Timing on the global routes"

# Repair slew, capacitance and long wires on the routed estimates
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup, then hold at both corners with the HB delay cells allowed
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 2 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# The kit's technology LEF has no antenna rules, so this finds nothing to repair
check_antennas

estimate_parasitics -global_routing
report_stage_timing "Timing after repair on the global routes"
report_design_area

save_stage global_route
