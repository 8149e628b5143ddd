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

# Bring the clk gates and leaves whose registers the routed layout clocks
# after the insertion goal back under it, by as many delay buffers less as
# that takes or, where none is left, the next larger cell, and the earliest
# ones up by a delay buffer more. The configuration gate and its leaves keep
# their own limit.
source flow/clock_lib.tcl
set insertion_goal 330.0
set spread_goal 62.0
set pad_delay 22.0
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set config_gate u_clock_reset.u_cfg_gate.u_icg
set eco_pads 0
set clock_ladders {
    ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
proc first_pad {iterm} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    expr {[clock_level $driver] eq "pad" ? $driver : ""}
}
set sinks {}
foreach sink [$block getInsts] {
    set level [clock_level $sink]
    if {$level ni {gate leaf} || [$sink getName] eq $config_gate} continue
    set input [$sink findITerm [expr {$level eq "gate" ? "CLK" : "A"}]]
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream ne "NULL" && [[$upstream getInst] getName] eq $config_gate} continue
    set latest 0.0
    foreach load [[[$sink findITerm [expr {$level eq "gate" ? "GCLK" : "Y"}]] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set time [slow_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$time ne ""} {
            set latest [expr {max($latest, $time)}]
        }
    }
    lappend sinks [list $sink $input $latest]
}
set latest [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 2}]]
set ceiling [expr {min($latest, $insertion_goal)}]
set faster 0
set slower 0
set removed 0
foreach entry $sinks {
    lassign $entry sink input time
    if {$time > $ceiling} {
        set count [expr {int(ceil(($time - $ceiling) / $pad_delay))}]
        while {$count > 0 && [set pad [first_pad $input]] ne ""} {
            set net [$input getNet]
            $input disconnect
            $input connect [[$pad findITerm A] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            incr count -1
            incr removed
        }
        if {$count > 0 && [dict exists $clock_ladders [[$sink getMaster] getName]]} {
            $sink swapMaster [[ord::get_db] findMaster [dict get $clock_ladders [[$sink getMaster] getName]]]
        }
        incr faster
    } elseif {$time < $ceiling - $spread_goal} {
        set box [$sink getBBox]
        set pad [odb::dbInst_create $block $pad_master clock_pad_eco_$eco_pads]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_pad_eco_${eco_pads}_net]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $input connect $net
        incr eco_pads
        incr slower
    }
}
puts [format "Registers below %d clk gates and leaves up to %.1f ps at the slow corner: %d made faster (%d delay buffers removed), %d delayed" \
    [llength $sinks] $latest $faster $removed $slower]
report_stage_timing "Timing after the clock edits"

# Move each macro clock pin that the routed layout put outside its window
# (at most 30 ps early, at least 3 ps) back to 17 ps early, by adding or
# taking away delay buffers in front of its own buffer, about 22 ps each
set macro_goal -17.0
set retuned 0
foreach inst [$block getInsts] {
    if {[clock_level $inst] ne "macro"} continue
    set macro_pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} continue
    set macro [$macro_pin getInst]
    set pin_name "[$macro getName]/[[$macro_pin getMTerm] getName]"
    set offset [expr {[slow_arrival $pin_name] - [neighbour_arrival $macro slow]}]
    if {$offset <= -3.0 && $offset >= -30.0} {
        puts [format "  %-56s %6.1f ps at the slow corner, kept" $pin_name $offset]
        continue
    }
    set change [expr {int(round(($macro_goal - $offset) / $pad_delay))}]
    set input [$inst findITerm A]
    set done 0
    while {$change < 0} {
        set feed [$input getNet]
        set feeder [[$feed getFirstOutput] getInst]
        if {[clock_level $feeder] ni {macro_pad pad}} break
        $input disconnect
        $input connect [[$feeder findITerm A] getNet]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $feed
        incr change
        incr done -1
    }
    set box [$inst getBBox]
    while {$change > 0} {
        set feed [$input getNet]
        set pad [odb::dbInst_create $block $pad_master clock_pad_eco_$eco_pads]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_pad_eco_${eco_pads}_net]
        $net setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $input connect $net
        incr eco_pads
        incr change -1
        incr done
    }
    puts [format "  %-56s %6.1f ps at the slow corner, %+d delay buffers" $pin_name $offset $done]
    incr retuned
}
puts "Retuned $retuned macro clock pins"

# Repair slew and load on the routed parasitics, then setup at the slow
# corner, then hold at both with the HB delay cells allowed. The hold margin
# covers what routing the new cells costs. Clock cells keep their size here
# except where the clock step above chose a larger one.
set clock_masters {}
foreach inst [$block getInsts] {
    if {[clock_level $inst] ne ""} {
        dict set clock_masters [$inst getName] [$inst getMaster]
    }
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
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
        set failed [catch {detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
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
