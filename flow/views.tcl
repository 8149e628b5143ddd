# Hand-off views of the routed block, one corner a session

source flow/backend_load.tcl
set corner [lindex [dict keys $corner_processes] 0]
set views_dir $flow_dir/views
file mkdir $views_dir
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# Drop the input driving cell for the timing model. write_timing_model counts
# it into every arc, which would make the block's hold look better at the top.
set source [open constraints/func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set views_sdc [open $views_dir/views_$corner.sdc w]
puts $views_sdc $text
close $views_sdc
read_sdc $views_dir/views_$corner.sdc
read_spef $flow_dir/final.spef
report_stage_timing "Timing of the $corner view"

# Write the Liberty model of this corner
write_timing_model -library_name stage2_checker_$corner $views_dir/stage2_checker_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/stage2_checker.lef
    write_verilog $views_dir/stage2_checker.v
    file copy -force $flow_dir/final.spef $views_dir/stage2_checker.spef
    file copy -force constraints/func.sdc $views_dir/stage2_checker.sdc
}
puts "Wrote the $corner views to $views_dir"
