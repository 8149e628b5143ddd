# Clock tree

source flow/backend_load.tcl
open_stage scan_stitch 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set clock_vt SL

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Take the macro clock pins off clk. The tree builder would put them on a
# tree of their own, far from the registers they exchange data with.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "Took [llength $macro_pins] macro clock pins off clk"

# Size each clock gate for the registers behind it
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICGx4_* [[$inst getMaster] getName]]} continue
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 32} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "Sized $resized clock gates with more than 32 registers to [$gate_master getName]"

# Run the trunk from the south pin to the root in the centre of the core,
# with a repeater halfway
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [microns [$pin_box xMin]]
set root_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk [list \
    clock_trunk_south [microns [expr {[$core yMin] + 0.5 * $dbu}]] \
    clock_trunk_middle [expr {$root_y / 2.0}] \
    clock_root $root_y]
set sinks [$clock_net getITerms]
set driven $clock_net
foreach {name y} $trunk {
    set inst [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_$clock_vt] $name]
    $inst setLocation [expr {round($trunk_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driven
    set driven [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $driven
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
}
detailed_placement
foreach {name y} $trunk {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "Trunk from (%.1f, 0) to the root at (%.1f, %.1f) um" $trunk_x $trunk_x $root_y]

# Leave cfg_clk out while the tree is built. The builder finds no latency on
# a generated clock and delays its gate by half a period to match.
delete_generated_clock [get_clocks cfg_clk]

# Build the tree below the root
set clock_buffers [lmap size {8 12f 16f} {string cat BUFx$size _ASAP7_75t_$clock_vt}]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# Time the tree with the SDC read again, so that the port budgets count from
# the propagated clock
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

# Arrival of a rising clk edge at a pin at the slow corner, midway between
# early and late, in ps
proc slow_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk \^ } [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Mean slow-corner arrival at the registers that drive a macro and take its outputs
proc neighbour_arrival {inst} {
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set times {}
    foreach register [lsort -unique $registers] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {![llength $clock_pin]} continue
        set time [slow_arrival $clock_pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Collect the ungated nets of the tree, with the arrival at their driver
proc ungated_taps {} {
    global block
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set upstream $inst
        set gated 0
        while {$upstream ne "NULL" && [$upstream getName] ne "clock_root"} {
            if {[string match ICG* [[$upstream getMaster] getName]]} {
                set gated 1
                break
            }
            set input [[$upstream findITerm A] getNet]
            set upstream "NULL"
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upstream [$iterm getInst]
                }
            }
        }
        if {$gated || $upstream eq "NULL"} continue
        set time [slow_arrival "[$inst getName]/Y"]
        set box [$inst getBBox]
        lappend taps [list $net $time [microns [$box xMin]] [microns [$box yMin]]]
    }
    return $taps
}

# Hang each macro clock pin back on the register tree through a buffer of
# its own beside the pin, tapped where the buffer output lands about 15 ps
# ahead of the registers the macro exchanges data with. That gives the macro
# inputs hold margin within the 35 ps allowed.
set macro_lead 15.0
set buffer_delay 25.0
set macro_buffer [$db findMaster BUFx4f_ASAP7_75t_$clock_vt]
set taps [ungated_taps]
puts "Found [llength $taps] ungated clock nets to tap"
set hung {}
set index 0
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set target [expr {[neighbour_arrival $inst] - $macro_lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
    set buffer_x [expr {$pin_x + $side * 1.5}]

    # Pick the tap whose arrival, plus the buffer and the wire to it, lands nearest the target
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net time x y
        if {$time eq ""} continue
        set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
        set cost [expr {abs($time + $buffer_delay + 0.1 * $distance - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set output [odb::dbNet_create $block clock_macro_$index]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lappend hung [list $pin_name $target $buffer]
    incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max

# Report each macro clock pin against its target
foreach entry $hung {
    lassign $entry pin_name target buffer
    set time [slow_arrival $pin_name]
    puts [format "  %-56s target %6.1f  arrival %6.1f ps at the slow corner" $pin_name $target $time]
}

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage_timing "Timing after the clock tree"

# Repair setup at the slow corner, then hold at both corners with the HB
# delay cells allowed
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "Timing after repair"
report_design_area

save_stage cts
