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

# Give a macro clock pin one delay buffer more or less where the routed
# layout moved it out of its window (at most 30 ps early, at least 3 ps)
source flow/clock_lib.tcl
set retuned 0
foreach inst [$block getInsts] {
    if {[clock_level $inst] ne "macro"} continue
    set output [[$inst findITerm Y] getNet]
    set macro_pin ""
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} continue
    set macro [$macro_pin getInst]
    set pin_name "[$macro getName]/[[$macro_pin getMTerm] getName]"
    set offset [expr {[slow_arrival $pin_name] - [neighbour_arrival $macro slow]}]
    set input [$inst findITerm A]
    set feed [$input getNet]
    set feeder [[$feed getFirstOutput] getInst]
    if {$offset > -3.0 && [clock_level $feeder] eq "macro_pad"} {
        $input disconnect
        $input connect [[$feeder findITerm A] getNet]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $feed
        puts [format "  %-56s %6.1f ps at the slow corner, one delay buffer removed" $pin_name $offset]
        incr retuned
    } elseif {$offset < -30.0} {
        set box [$inst getBBox]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [$inst getName]_eco_pad]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$inst getName]_eco_pad_net]
        $net setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $input connect $net
        puts [format "  %-56s %6.1f ps at the slow corner, one delay buffer added" $pin_name $offset]
        incr retuned
    } else {
        puts [format "  %-56s %6.1f ps at the slow corner, kept" $pin_name $offset]
    }
}
puts "Retuned $retuned macro clock pins"

# Repair slew and load on the routed parasitics, then setup at the slow
# corner, then hold at both with the HB delay cells allowed. The hold margin
# covers what routing the new cells costs. No clock cell is resized here.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 4 -verbose

# Lock the cells that kept their master, so that only new and resized ones
# move when the rows are legalized. New cells keep a site clear on each
# side, so that no neighbour's pin loses its access point.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_before($name)]} continue
    if {[lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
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
# and route again, up to three times.
proc route_eco {} {
    global flow_dir block
    foreach attempt {1 2 3} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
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
    error "ECO routing failed three times on pins without access point"
}
route_eco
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
