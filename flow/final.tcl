# Final database, DEF and extracted timing

source flow/backend_load.tcl
open_stage fill

# Rename each net that shares its name with an instance, such as a clock
# buffer and the net it drives. The SPEF reader takes that net's nodes for
# pins of the instance and drops their parasitics (STA-1652).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "Renamed $renamed nets that shared a name with an instance"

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
