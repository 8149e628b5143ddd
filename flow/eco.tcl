# Timing ECO on the routed layout

source flow/backend_load.tcl
open_stage route_extract
set block [ord::get_db_block]

# Read the routed layout's parasitics into both corners
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route_extract.spef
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

# Follow every edit with the guides
global_route -start_incremental

# Move each macro clock pin that lands late, or more than 30 ps early, against
# the registers it exchanges data with to the tap of the register tree that
# brings it nearest 17 ps early. The clock tree stage aims there too, but
# its placement estimates missed by up to 20 ps once routed.
source flow/clock_arrival.tcl
set macro_goal -17.0
set macro_reach 60.0
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_(root|branch|group|leaf|pad)} [$inst getName]]} continue
    set gated 0
    set upstream $inst
    while {$upstream ne "NULL" && [$upstream getName] ne "clock_root"} {
        if {[string match ICG* [[$upstream getMaster] getName]]} {
            set gated 1
            break
        }
        set upstream [[[[$upstream findITerm A] getNet] getFirstOutput] getInst]
    }
    if {$gated} continue
    set box [$inst getBBox]
    lappend taps [list [[$inst findITerm Y] getNet] [slow_arrival "[$inst getName]/Y"] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match clock_macro_* [$inst getName]] || [string match clock_macro_pad_* [$inst getName]]} continue
    set macro_pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} continue
    set macro [$macro_pin getInst]
    set pin_name "[$macro getName]/[[$macro_pin getMTerm] getName]"
    set arrival [slow_arrival $pin_name]
    set offset [expr {$arrival - [neighbour_arrival $macro]}]
    if {$offset <= -3.0 && $offset >= -30.0} {
        puts [format "  %-56s offset %6.1f ps at the slow corner, kept" $pin_name $offset]
        continue
    }

    # Find the tap above the buffer and its delay pads
    set first $inst
    while {[string match clock_macro_pad_* [[[[[$first findITerm A] getNet] getFirstOutput] getInst] getName]]} {
        set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    }
    set tap_net [[$first findITerm A] getNet]
    set tap_driver [[$tap_net getFirstOutput] getInst]
    set tap_time [slow_arrival "[$tap_driver getName]/Y"]
    set box [$first getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set box [$tap_driver getBBox]
    set reach_now [expr {abs([$box xMin] / double($dbu) - $x) + abs([$box yMin] / double($dbu) - $y)}]

    # Take the tap whose arrival moves the pin nearest the goal
    set best ""
    set best_error [expr {abs($offset - $macro_goal)}]
    foreach tap $taps {
        lassign $tap net time tap_x tap_y
        if {$time eq "" || $net eq $tap_net} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $macro_reach} continue
        set predicted [expr {$offset + $time - $tap_time + 0.1 * ($distance - $reach_now)}]
        if {$predicted > -5.0 || $predicted < -30.0} continue
        set error [expr {abs($predicted - $macro_goal)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    puts [format "  %-56s offset %6.1f ps at the slow corner%s" $pin_name $offset \
        [expr {$best eq "" ? ", no better tap" : [format ", moved to %s (expected %.1f ps off the goal)" [$best getName] $best_error]}]]
    if {$best ne ""} {
        set input [$first findITerm A]
        $input disconnect
        $input connect $best
        incr moved
    }
}
puts "Moved $moved macro clock pins to other taps"

# Upsize the last stage of the clock tree where its registers see slow edges.
# Sign-off limits clock slew to 60 ps at the typical corner. On the first
# routed layout the pins over that limit were those over about 72 ps here at
# the slow corner, all below 13 leaf buffers and clock gates.
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx4_ASAP7_75t_(\w+)$} $master -> vt]} {
        set output GCLK
        set bigger ICGx5_ASAP7_75t_$vt
    } elseif {[regexp {^BUFx4f_ASAP7_75t_(\w+)$} $master -> vt] && [string match clock_leaf_* [$inst getName]]} {
        set output Y
        set bigger BUFx12f_ASAP7_75t_$vt
    } else {
        continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 72.0} {
        replace_cell [$inst getName] $bigger
        puts [format "  %-40s %s to %s, clock slew %.1f ps at the slow corner" [$inst getName] $master $bigger $worst]
        incr upsized
    }
}
puts "Upsized $upsized clock drivers"

# Repair setup at the slow corner, then hold at both with the HB delay cells
# allowed. The guides follow each edit.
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

# Save before measuring, since extraction drops the router's patches
save_stage eco

# Measure the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
report_stage_timing "Timing on the routed layout after the ECO"
report_design_area
