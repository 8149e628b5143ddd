# Final database, DEF and extracted timing

source flow/backend_load.tcl
open_stage fill

# Rename each net that shares its name with an instance
rename_instance_nets

# Write the database and the DEF first, since extraction drops the router's patches
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Extract once and read the result into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}

utl::teeFileBegin $flow_dir/reports/final_timing.rpt
report_stage_timing "Timing on the extracted layout"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -fields {fanout cap slew}
report_design_area
utl::teeFileEnd
