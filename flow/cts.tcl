# Clock tree

source flow/backend_load.tcl
open_stage scan_stitch 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set config_gate u_clock_reset.u_cfg_gate.u_icg
set clock_vt SL
set cluster_size 20
set tile_sinks 12

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

# Make a clock buffer at a place, driven from a net, and return its output net
proc make_buffer {name master x y input} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Move pins to another net
proc reconnect {items net} {
    foreach item $items {
        set iterm [lindex $item end]
        $iterm disconnect
        $iterm connect $net
    }
}

# Split placed items {x y iterm} into groups of at most size, halving across
# the longer side each time
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# The sinks of a net as placed items, registers and gates apart
proc net_sinks {net} {
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set item [concat [place_of $iterm] [list $iterm]]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $item
        } else {
            lappend registers $item
        }
    }
    list $registers $gates
}

# Take the macro clock pins off clk. They are hung back on the register tree
# once it is built.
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

# Run the trunk from the south pin to the root in the centre of the core,
# with a repeater halfway
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [microns [$pin_box xMin]]
set root_y [expr {$core_bottom + $core_height / 2.0}]
set sinks [$clock_net getITerms]
set root_net $clock_net
foreach {name y} [list clock_trunk_south [expr {$core_bottom + 0.5}] \
        clock_trunk_middle [expr {($core_bottom + $root_y) / 2.0}] clock_root $root_y] {
    set root_net [make_buffer $name BUFx24_ASAP7_75t_$clock_vt $trunk_x $y $root_net]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
puts [format "Trunk from the clk pin at x %.1f um to the root at y %.1f um" $trunk_x $root_y]

# Split every clock gate but the configuration gate into one gate for each
# cluster of at most 20 registers, each placed at its cluster. A gate then
# drives its registers with no buffer behind it, and is sized for that load
# as an ICGx4. The copies share the enable and test enable.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
set gates_before 0
set gates_after 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq $config_gate} continue
    incr gates_before
    set gated_net [[$inst findITerm GCLK] getNet]
    lassign [net_sinks $gated_net] registers gates
    if {![llength $registers]} continue
    set part 0
    foreach cluster [bisect $registers $cluster_size] {
        lassign [centroid $cluster] x y
        if {$part == 0} {
            set gate $inst
            $gate swapMaster $gate_master
            set net $gated_net
        } else {
            set gate [odb::dbInst_create $block $gate_master [$inst getName]_split_$part]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_split_$part]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            reconnect $cluster $net
        }
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        incr part
        incr gates_after
    }
}
puts "Split $gates_before clock gates into $gates_after, each driving at most $cluster_size registers"

# Give the registers of the configuration gate and the ungated registers
# leaf buffers in clusters of at most 20, in place of a gate stage
set leaves 0
foreach net [list [[[$block findInst $config_gate] findITerm GCLK] getNet] $root_net] {
    lassign [net_sinks $net] registers gates
    foreach cluster [bisect $registers $cluster_size] {
        lassign [centroid $cluster] x y
        reconnect $cluster [make_buffer clock_leaf_$leaves BUFx4f_ASAP7_75t_$clock_vt $x $y $net]
        incr leaves
    }
}
puts "Made $leaves leaf buffers for the configuration gate and the ungated registers"

# Group the sinks of the root net by tile
proc tiles {items columns rows} {
    global core_left core_bottom core_width core_height
    set found {}
    foreach item $items {
        lassign $item x y
        set column [expr {min($columns - 1, max(0, int(($x - $core_left) / $core_width * $columns)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $core_bottom) / $core_height * $rows)))}]
        dict lappend found "$column $row" $item
    }
    dict values $found
}

# Buffer the gates and leaves in groups of at most 12, by tiles of 25 by 40 um
lassign [net_sinks $root_net] registers gates
set groups 0
foreach tile [tiles [concat $registers $gates] 8 8] {
    foreach group [bisect $tile $tile_sinks] {
        lassign [centroid $group] x y
        reconnect $group [make_buffer clock_group_$groups BUFx12f_ASAP7_75t_$clock_vt $x $y $root_net]
        incr groups
    }
}
puts "Buffered the gates and leaves in $groups groups"

# Cut a region into halves across its longer side, or into quarters
proc halves {region} {
    lassign $region x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2.0}]
        return [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    }
    set middle [expr {($y0 + $y1) / 2.0}]
    list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
}
proc quarters {region} {
    concat {*}[lmap half [halves $region] {halves $half}]
}

# Drive the groups from an H tree: the core is cut in two halves, each half
# in quarters and each quarter in quarters again, with a buffer at the
# centre of every region that holds a group
proc inside {item region} {
    lassign $item x y
    lassign $region x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
set tree_levels [list halves BUFx24_ASAP7_75t_$clock_vt quarters BUFx24_ASAP7_75t_$clock_vt \
    quarters BUFx16f_ASAP7_75t_$clock_vt]
proc branch {net region depth items} {
    global tree_levels branches
    if {$depth == [llength $tree_levels] / 2} {
        reconnect $items $net
        return
    }
    lassign [lrange $tree_levels [expr {2 * $depth}] [expr {2 * $depth + 1}]] cut master
    foreach part [$cut $region] {
        set members {}
        foreach item $items {
            if {[inside $item $part]} {
                lappend members $item
            }
        }
        if {![llength $members]} continue
        lassign $part x0 y0 x1 y1
        dict incr branches $depth
        set name clock_branch[expr {$depth + 1}]_[dict get $branches $depth]
        set child [make_buffer $name $master [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $net]
        branch $child $part [expr {$depth + 1}] $members
    }
}
set branches {}
lassign [net_sinks $root_net] registers gates
set epsilon 0.001
branch $root_net [list $core_left $core_bottom [expr {$core_left + $core_width + $epsilon}] \
    [expr {$core_bottom + $core_height + $epsilon}]] 0 [concat $registers $gates]
dict for {depth count} $branches {
    puts "H tree level [expr {$depth + 1}]: $count buffers"
}
detailed_placement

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
            if {[regexp {^\S+ slow \S+ (clk|cfg_clk) \^ } [$path tag]]} {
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

# Latest arrival at the registers below a gate or a leaf buffer
proc latest_below {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set latest ""
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[regexp {^(ICG|BUF)} [[$sink getMaster] getName]]} {
            set time [latest_below $sink]
        } else {
            set time [slow_arrival "[$sink getName]/[[$iterm getMTerm] getName]"]
        }
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

# The gates and leaf buffers that the upper tree drives, with the latest
# register arrival below each
proc upper_sinks {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match clock_group_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend found [list $iterm [latest_below [$iterm getInst]]]
        }
    }
    return $found
}

# Delay the gates and leaves whose registers are clocked early, with a chain
# of small buffers in front of each, up to the 97th percentile of the latest
# arrivals below them. The few later ones are left as they are.
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 20.0
set pads 0
set goal ""
foreach round {1 2} {
    set upper [upper_sinks]
    set times [lsort -real [lmap entry $upper {lindex $entry 1}]]
    if {$goal eq ""} {
        set goal [lindex $times [expr {int(0.97 * ([llength $times] - 1))}]]
    }
    set padded 0
    foreach entry $upper {
        lassign $entry iterm time
        set count [expr {int(($goal - $time) / $pad_delay + 0.3)}]
        if {$count < 1} continue
        lassign [place_of $iterm] x y
        set net [$iterm getNet]
        $iterm disconnect
        for {set step 0} {$step < $count} {incr step} {
            set net [make_buffer clock_pad_$pads $pad_master $x $y $net]
            incr pads
        }
        $iterm connect $net
        incr padded
    }
    puts [format "Round %d: registers below %d gates and leaves from %.1f to %.1f ps at the slow corner, goal %.1f ps, delayed %d" \
        $round [llength $times] [lindex $times 0] [lindex $times end] $goal $padded]
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
}
puts "Inserted $pads delay buffers in the upper tree"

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
        if {![regexp {^clock_(root|branch|group|leaf|pad)} [$inst getName]]} continue
        set upstream $inst
        set gated 0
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
            [microns [$box xMin]] [microns [$box yMin]]]
    }
    return $taps
}

# Pick the latest tap within reach that the macro buffer, with the error
# seen so far, does not carry past the target, and the number of delay
# buffers that make up the rest
proc best_tap {taps target x y correction {reach 80.0}} {
    global buffer_delay pad_delay
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net time tap_x tap_y
        if {$time eq ""} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} continue
        set short [expr {$target - ($time + $buffer_delay + 0.1 * $distance + $correction)}]
        if {$short < -5.0 && $reach < 1000.0} continue
        set count [expr {int($short / $pad_delay + 0.5)}]
        set cost [expr {abs($short - $count * $pad_delay) + 0.05 * $distance + 2.0 * $count}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net [expr {max(0, $count)}] [expr {$target - $short + max(0, $count) * $pad_delay}]]
        }
    }
    if {$best eq "" && $reach < 1000.0} {
        return [best_tap $taps $target $x $y $correction 1e6]
    }
    return $best
}

# Drive a macro buffer from a tap through a number of delay buffers
proc hang {buffer tap count x y} {
    global pad_master macro_pads
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    while {$old ne "NULL" && [string match clock_macro_pad_* [$old getName]]} {
        set pad [[$old getFirstOutput] getInst]
        set upstream [[$pad findITerm A] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $old
        set old $upstream
    }
    set net $tap
    for {set step 0} {$step < $count} {incr step} {
        set net [make_buffer clock_macro_pad_$macro_pads $pad_master $x $y $net]
        incr macro_pads
    }
    $input connect $net
}

# Hang each macro clock pin back on the register tree through a buffer of
# its own beside the pin, tapped where the pin lands about 20 ps ahead of
# the registers the macro exchanges data with. That gives the macro inputs
# hold margin within the 35 ps allowed. Two more passes correct each choice
# by the error of the one before. With a lead of 15 ps, the extracted
# layout put the pins from 27 ps early to 9 ps late.
set macro_lead 20.0
set buffer_delay 25.0
set macro_pads 0
set macro_buffer [$db findMaster BUFx4f_ASAP7_75t_$clock_vt]
set taps [ungated_taps]
puts "Found [llength $taps] ungated clock nets to tap"
set hung {}
set index 0
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set target [expr {[neighbour_arrival $inst] - $macro_lead}]
    lassign [place_of $iterm] pin_x pin_y
    set buffer_x [expr {$pin_x + ([$inst getOrient] eq "MY" ? 1.5 : -1.5)}]
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [best_tap $taps $target $buffer_x $pin_y 0.0] tap count predicted
    hang $buffer $tap $count $buffer_x $pin_y
    lappend hung [list $pin_name $target $buffer $buffer_x $pin_y $predicted 0.0]
    incr index
}
foreach round {2 3} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
    set next {}
    foreach entry $hung {
        lassign $entry pin_name target buffer x y predicted correction
        set correction [expr {$correction + [slow_arrival $pin_name] - $predicted}]
        lassign [best_tap $taps $target $x $y $correction] tap count predicted
        hang $buffer $tap $count $x $y
        lappend next [list $pin_name $target $buffer $x $y $predicted $correction]
    }
    set hung $next
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max
foreach entry $hung {
    lassign $entry pin_name target
    puts [format "  %-56s target %6.1f  arrival %6.1f ps at the slow corner" $pin_name $target [slow_arrival $pin_name]]
}
puts "Hung [llength $hung] macro clock pins with $macro_pads delay buffers"

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage_timing "Timing after the clock tree"

# Repair the slew and load of the enables that the split gates share, then
# setup at the slow corner, then hold at both corners with the HB delay
# cells allowed
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "Timing after repair"
report_design_area

save_stage cts
