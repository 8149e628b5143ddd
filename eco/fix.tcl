# ECO timing fix: one more repair and routing round on the routed database,
# on the extraction of the round before. The timing pass's repair saw the
# nets that it changed without wires, so its routed result can still miss
# by a few ps; this round sees them routed. With nothing missed it saves
# the database unchanged.

source flow/backend_load.tcl
source flow/clock_lib.tcl
source eco/route_round.tcl
open_stage eco_timing

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_timing.spef
}
report_stage_timing "Timing on the timing pass's routed layout"
set worst 0.0
foreach corner {slow fast} {
    foreach kind {-max -min} {
        set worst [expr {min($worst, [sta::worst_slack -scene $corner $kind])}]
    }
}

if {$worst >= 0.0} {
    puts "eco fix: setup and hold are met at both corners, nothing to repair"
    file copy -force $flow_dir/reports/eco_timing_drc.rpt $flow_dir/reports/eco_fix_drc.rpt
    save_stage eco_fix
    file copy -force $flow_dir/eco_timing.spef $flow_dir/eco_fix.spef
    return
}

# This round sizes and swaps threshold voltages only. Rebuffering on the
# routed database builds its trees from global routes: with them loaded it
# stopped with RSZ-0074 (a net whose route reached 1 of its 3 pins), and
# without them it crashed in GlobalRouter::getPinGridPositions. The routing
# round's setup repair is therefore called without buffering or cloning here.
rename repair_timing eco_fix_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering -skip_gate_cloning
    }
    uplevel 1 [list eco_fix_repair_timing {*}$args]
}
puts "eco fix: worst slack [format %.1f [expr {$worst}]] ps, repairing"
global_route -start_incremental
eco_repair
report_stage_timing "Timing after repair"
eco_route $flow_dir/eco_timing.odb $flow_dir/reports/eco_fix_drc.rpt

# Save before measuring, since extraction drops the router's patches
save_stage eco_fix

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_fix.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_fix.spef
}
report_stage_timing "Timing on the routed layout after the fix round"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
