# Clock tree

source flow/backend_load.tcl
source flow/clock_lib.tcl
open_stage scan_stitch 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set config_gate u_clock_reset.u_cfg_gate.u_icg
set clock_vt SL
set cluster_size 16
set cluster_span 30.0
set tile_sinks 12
set group_span 40.0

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
    set net [odb::dbNet_create $block ${name}_net]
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

# Split placed items {x y iterm} into groups of at most size whose bounding
# box spans at most span um, halving across the longer side each time
proc bisect {items size {span 1e9}} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [bisect [lrange $sorted $half end] $size $span]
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

# Run the trunk from a buffer at the south pin straight to the root in the
# centre of the core. One long M6 and M7 run is faster than a repeater
# halfway, and the root's input slew stays within limits.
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
foreach {name y} [list clock_trunk [expr {$core_bottom + 0.5}] clock_root $root_y] {
    set root_net [make_buffer $name BUFx24_ASAP7_75t_$clock_vt $trunk_x $y $root_net]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
puts [format "Trunk from the clk pin at x %.1f um to the root at y %.1f um" $trunk_x $root_y]

# Split every clock gate but the configuration gate into one gate for each
# cluster of at most 16 registers within 30 um, each placed at its cluster.
# A gate then drives its registers with no buffer behind it. The copies share
# the enable and test enable.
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
    foreach cluster [bisect $registers $cluster_size $cluster_span] {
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
# leaf buffers in the same clusters, in place of a gate stage
set leaves 0
foreach net [list [[[$block findInst $config_gate] findITerm GCLK] getNet] $root_net] {
    lassign [net_sinks $net] registers gates
    foreach cluster [bisect $registers $cluster_size $cluster_span] {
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

# Buffer the gates and leaves in groups of at most 12 within 40 um, by tiles
# of 26 by 41 um
lassign [net_sinks $root_net] registers gates
set groups 0
foreach tile [tiles [concat $registers $gates] 8 8] {
    foreach group [bisect $tile $tile_sinks $group_span] {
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
    quarters BUFx24_ASAP7_75t_$clock_vt]
proc branch {net region depth items} {
    global tree_levels branches last_branches
    if {$depth == [llength $tree_levels] / 2} {
        reconnect $items $net
        lappend last_branches [list $net $region]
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
set last_branches {}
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
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

proc refresh_timing {} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Worst slew in ps at the sink pins of a clock cell's output net
proc output_slew {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Size the gates, leaves, groups and branches up the ladder of their kind
# until the slew at every sink is inside the target at the slow corner.
# Sign-off limits clock slew to 60 ps at the typical corner. Where the cell
# sets the edge the typical slew is 0.69 times the slow one (library tables),
# and where the wire does up to 0.96 times (second layout, sign-off against
# the flow's extraction), so 55 ps here keeps every pin inside 60 ps typical.
set slew_target 55.0
set ladders [list \
    gate [list ICGx4_ASAP7_75t_$clock_vt ICGx5_ASAP7_75t_$clock_vt] \
    leaf [list BUFx4f_ASAP7_75t_$clock_vt BUFx6f_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt] \
    group [list BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt BUFx24_ASAP7_75t_$clock_vt]]
proc size_clock_cells {} {
    global block db ladders slew_target
    foreach round {1 2 3} {
        refresh_timing
        set upsized 0
        set over 0
        foreach inst [$block getInsts] {
            set level [clock_level $inst]
            if {![dict exists $ladders $level]} continue
            if {[output_slew $inst] <= $slew_target} continue
            set ladder [dict get $ladders $level]
            set step [lsearch $ladder [[$inst getMaster] getName]]
            if {$step < 0 || $step == [llength $ladder] - 1} {
                puts [format "  %-40s %s, slew %.1f ps at its largest size" [$inst getName] \
                    [[$inst getMaster] getName] [output_slew $inst]]
                incr over
                continue
            }
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
            incr upsized
        }
        puts "Slew sizing round $round: upsized $upsized clock cells, $over at their largest size over $slew_target ps"
        if {!$upsized} break
    }
}
size_clock_cells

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

# The gates and leaf buffers of clk that the groups drive, with the latest
# register arrival below each. The configuration gate feeds cfg_clk, which
# has a limit of its own, so it is neither padded nor counted.
proc upper_sinks {} {
    global block config_gate
    set found {}
    foreach inst [$block getInsts] {
        if {[clock_level $inst] ne "group"} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $config_gate} continue
            lappend found [list $iterm [latest_below [$iterm getInst]]]
        }
    }
    return $found
}

# The delay buffers in front of a gate or leaf, nearest first
proc pads_above {iterm} {
    set found {}
    set net [$iterm getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[clock_level $driver] ne "pad"} break
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# Add a delay buffer in front of a gate or leaf, or take the nearest away
proc add_pad {iterm} {
    global pad_master pads
    lassign [place_of $iterm] x y
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [make_buffer clock_pad_$pads $pad_master $x $y $net]
    incr pads
}
proc remove_pad {iterm} {
    set pad [lindex [pads_above $iterm] 0]
    set net [$iterm getNet]
    set upstream [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $iterm connect $upstream
}

# Balance the gates and leaves of clk to a goal at the 95th percentile of
# their latest register arrivals. Those above it get a larger cell, those
# below it delay buffers, about 25 ps each at the slow corner. Later rounds
# add or take away one buffer where a gate is still off by more than half of
# that.
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 25.0
set pads 0
set upper [upper_sinks]
set times [lsort -real [lmap entry $upper {lindex $entry 1}]]
set goal [lindex $times [expr {int(0.95 * ([llength $times] - 1))}]]
puts [format "Registers below %d gates and leaves from %.1f to %.1f ps at the slow corner, goal %.1f ps" \
    [llength $times] [lindex $times 0] [lindex $times end] $goal]
set faster 0
foreach entry $upper {
    lassign $entry iterm time
    if {$time <= $goal + 3.0} continue
    set inst [$iterm getInst]
    set ladder [dict get $ladders [clock_level $inst]]
    set step [lsearch $ladder [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
        $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
        incr faster
    }
}
puts "Upsized $faster late gates and leaves"
foreach entry $upper {
    lassign $entry iterm time
    set count [expr {int(($goal - $time) / $pad_delay + 0.5)}]
    for {set step 0} {$step < $count} {incr step} {
        add_pad $iterm
    }
}
refresh_timing
foreach round {1 2} {
    set added 0
    set removed 0
    set upper [upper_sinks]
    foreach entry $upper {
        lassign $entry iterm time
        if {$time > $goal + $pad_delay / 2.0 && [llength [pads_above $iterm]]} {
            remove_pad $iterm
            incr removed
        } elseif {$time < $goal - $pad_delay / 2.0} {
            add_pad $iterm
            incr added
        }
    }
    set times [lsort -real [lmap entry $upper {lindex $entry 1}]]
    puts [format "Round %d: registers below the gates and leaves from %.1f to %.1f ps, %d delay buffers added, %d removed" \
        $round [lindex $times 0] [lindex $times end] $added $removed]
    refresh_timing
}
puts "Inserted $pads delay buffers below the groups"

# Drive a macro buffer from a branch net through a number of delay buffers,
# replacing the ones it had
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

# The last H tree branch whose region holds a place, or the nearest one
proc branch_at {x y} {
    global last_branches
    set best ""
    set best_distance 1e9
    foreach entry $last_branches {
        lassign $entry net region
        lassign $region x0 y0 x1 y1
        set distance [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
        if {[inside [list $x $y] $region]} {
            return $net
        }
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Take each macro clock pin into the tree as a sink of the last H tree level,
# through a buffer beside the pin and delay buffers that bring it the planned
# lead ahead of the registers it exchanges data with. The lead and its
# derivation are in the plan's clock section.
set macro_lead 17.0
set macro_pads 0
set macro_buffer [$db findMaster BUFx4f_ASAP7_75t_$clock_vt]
set hung {}
set index 0
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    lassign [place_of $iterm] pin_x pin_y
    set buffer_x [expr {$pin_x + ([$inst getOrient] eq "MY" ? 1.5 : -1.5)}]
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_macro_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    hang $buffer [branch_at $buffer_x $pin_y] 0 $buffer_x $pin_y
    lappend hung [list $iterm $buffer $buffer_x $pin_y 0]
    incr index
}
foreach round {1 2 3} {
    refresh_timing
    set next {}
    set worst 0.0
    foreach entry $hung {
        lassign $entry iterm buffer x y count
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set error [expr {[neighbour_arrival $inst slow] - $macro_lead - [slow_arrival $pin_name]}]
        set worst [expr {max($worst, abs($error))}]
        set count [expr {max(0, $count + int(round($error / $pad_delay)))}]
        hang $buffer [branch_at $x $y] $count $x $y
        lappend next [list $iterm $buffer $x $y $count]
    }
    set hung $next
    puts [format "Macro round %d: worst error %.1f ps against the planned lead" $round $worst]
}
refresh_timing
foreach entry $hung {
    lassign $entry iterm buffer x y count
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts [format "  %-56s %d delay buffers, %6.1f ps ahead of its registers at the slow corner" $pin_name $count \
        [expr {[neighbour_arrival $inst slow] - [slow_arrival $pin_name]}]]
}
puts "Took [llength $hung] macro clock pins into the tree with $macro_pads delay buffers"

report_clock_levels slow
report_clock_levels fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage_timing "Timing after the clock tree"

# Repair the slew and load of the enables that the split gates share, then
# setup at the slow corner, then hold at both corners with the HB delay
# cells allowed. The tree's cells then get their own size back, since a
# resized gate moves its registers' clock. dont_touch would stop repair from
# buffering the gates' enables.
set clock_masters {}
foreach inst [$block getInsts] {
    if {[clock_level $inst] ne ""} {
        dict set clock_masters [$inst getName] [$inst getMaster]
    }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
allow_hold_cells
repair_timing -hold -hold_margin 5 -verbose
set restored 0
dict for {name master} $clock_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "Restored the size of $restored clock tree cells after repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "Timing after repair"
report_design_area
report_clock_levels slow

save_stage cts
