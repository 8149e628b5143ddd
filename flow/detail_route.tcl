# Detailed routing

source flow/backend_load.tcl
open_stage global_route

# Route on M2 to M7 as set when the stage opens, leaving M8 and M9 to the
# power mesh
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -output_maze $flow_dir/reports/maze.log \
    -drc_report_iter_step 10 -verbose 1
puts "Router violations: [drt::detailed_route_num_drvs]"
check_antennas
report_design_area

save_stage detail_route
