# Timing ECO on the routed layout

source flow/backend_load.tcl
open_stage detail_route
set block [ord::get_db_block]

# Extract the routed wires into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_before.spef
}
report_stage_timing "Timing on the routed layout before the ECO"

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# Repair setup at the slow corner, then hold at both with the HB delay cells
# allowed. The guides follow each edit.
global_route -start_incremental
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 3 -verbose

# Lock the cells that kept their master, so that only new and resized ones
# move when the rows are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_before($name)]} continue
    if {[lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or whose cells moved
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {[lindex $cell_before($inst_name) 0] ne [[$inst getMaster] getName]
                || [lindex $cell_before($inst_name) 1] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Removed the wires of $rerouted nets"
global_route -end_incremental

# Count the signal nets left to route
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "Signal nets without wires before routing: $unrouted"

# Route the changed nets again
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "Router violations: [drt::detailed_route_num_drvs]"

# Measure the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_after.spef
}
report_stage_timing "Timing on the routed layout after the ECO"
report_design_area

save_stage eco
