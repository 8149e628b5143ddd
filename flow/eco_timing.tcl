# Second timing pass on the routed layout

source flow/backend_load.tcl
open_stage eco
set block [ord::get_db_block]

# Read the routed layout's parasitics into both corners
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
report_stage_timing "Timing on the routed layout after the ECO"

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

source flow/clock_lib.tcl

# Repair setup at the slow corner, then hold at both, on the parasitics of
# the ECO's own routing, which took back setup slack that the first pass had
# repaired. Clock cells keep their size.
set clock_masters {}
foreach inst [$block getInsts] {
    if {[clock_level $inst] ne ""} {
        dict set clock_masters [$inst getName] [$inst getMaster]
    }
}
repair_timing -setup -setup_margin 4 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 4 -verbose
set restored 0
dict for {name master} $clock_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "Restored the size of $restored clock tree cells after repair"

# Lock the cells that kept their width, so that only new and wider ones
# move when the rows are legalized. New cells keep a site clear on each
# side, so that no neighbour's pin loses its access point.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_before($name)]} continue
    set old_width [[[ord::get_db] findMaster [lindex $cell_before($name) 0]] getWidth]
    if {$old_width == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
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

# Route the changed nets again. Where the router finds a pin without an
# access point (DRT-1231), remove the wires of every net on that pin's cell
# and route again. After two such rounds, route every net again from its
# guides, as the first detailed route did.
proc route_eco {} {
    global flow_dir block
    foreach attempt {1 2 3} {
        if {$attempt == 3} {
            set cleared 0
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
            puts "Attempt 3: removed the wires of all $cleared signal nets"
        }
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $flow_dir/reports/eco_timing_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt == 3} {
            error "ECO routing failed: $message"
        }
        set cleared 0
        foreach {match pin} $pins {
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "ECO routing failed on $pin, which names no instance"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "Attempt $attempt: [expr {[llength $pins] / 2}] pins without access point, removed the wires of $cleared nets"
    }
}
route_eco
puts "Router violations: [drt::detailed_route_num_drvs]"

# Save before measuring, since extraction drops the router's patches
save_stage eco_timing

# Measure the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_timing.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_timing.spef
}
report_stage_timing "Timing on the routed layout after the second pass"
report_design_area
