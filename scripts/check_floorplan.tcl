# Floorplan and scan check

set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/global_place.odb"}]
set limits_file signoff/stage2_checker.limits.toml

# Targets
set target_utilization 0.56
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.01
set min_channel 14.0
set router_gap 2.0
set keep_out 1.0
set pin_groups {
    west  {layers {M4 M6} prefixes {lane_ fault_ inval_}}
    east  {layers {M4 M6} prefixes {m_axi_}}
    south {layers {M5 M7} prefixes {s_axil_ cfg_phase clk rst_n cfg_rst_n scan_}}
}

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc judge {ok message} {
    if {$ok} {
        puts "pass: $message"
    } else {
        fail $message
    }
}

proc open_database {path} {
    puts "Reading $path"
    if {![file exists $path]} {
        error "$path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no design"
    }
    return [$chip getBlock]
}

proc microns {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

proc box_microns {block box} {
    list [microns $block [$box xMin]] [microns $block [$box yMin]] \
        [microns $block [$box xMax]] [microns $block [$box yMax]]
}

proc instance_area {block insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
    return $area
}

proc overlap {low_a high_a low_b high_b} {
    expr {min($high_a, $high_b) - max($low_a, $low_b)}
}

# Read the top signal layer that the specification allows
puts "Reading $limits_file"
set limits [open $limits_file]
set top_layer ""
foreach line [split [read $limits] "\n"] {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits
if {$top_layer eq ""} {
    error "$limits_file gives no routing top_layer"
}

# Check the starting utilization of the netlist as it enters placement:
# scan flip-flops, clock gates, taps and macros, before any repair buffer
set block [open_database $placed_odb]
lassign [box_microns $block [$block getCoreArea]] left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set utilization [expr {[instance_area $block [$block getInsts]] / $core_area}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization at placement %.2f %% of %.0f um2, target %.0f %%" \
        [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]

# Check the outline
set tech [[$block getDataBase] getTech]
lassign [box_microns $block [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_microns $block [$block getCoreArea]] left bottom right top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_height / $die_width}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "outline %.3f x %.3f um, %.3f times as tall as wide, target %.1f" \
        $die_width $die_height $aspect $target_aspect]

# Collect the macros and the standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts [format "Found %d macros and %d standard cells" [llength $macros] [llength $cells]]
judge [expr {[llength $macros] == 20}] "[llength $macros] macros, expected 20"

# Check macro orientation: pins lie on the west edge in R0 and the east edge in MY
set boxes {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "$name is turned to $orient, so its pins leave the west or east edge"
    }
    dict set boxes $inst [box_microns $block [$inst getBBox]]
}

# Measure the free space on each side of a macro, up to the core edge
proc clearance {inst side} {
    global boxes left bottom right top
    lassign [dict get $boxes $inst] x_min y_min x_max y_max
    switch $side {
        west  { set space [expr {$x_min - $left}] }
        east  { set space [expr {$right - $x_max}] }
        south { set space [expr {$y_min - $bottom}] }
        north { set space [expr {$top - $y_max}] }
    }
    dict for {other box} $boxes {
        if {$other eq $inst} continue
        lassign $box other_x_min other_y_min other_x_max other_y_max
        switch $side {
            west  { set beside [expr {$other_x_min < $x_min}]; set gap [expr {$x_min - $other_x_max}] }
            east  { set beside [expr {$other_x_max > $x_max}]; set gap [expr {$other_x_min - $x_max}] }
            south { set beside [expr {$other_y_min < $y_min}]; set gap [expr {$y_min - $other_y_max}] }
            north { set beside [expr {$other_y_max > $y_max}]; set gap [expr {$other_y_min - $y_max}] }
        }
        if {$side in {west east}} {
            set facing [expr {[overlap $y_min $y_max $other_y_min $other_y_max] > 0}]
        } else {
            set facing [expr {[overlap $x_min $x_max $other_x_min $other_x_max] > 0}]
        }
        if {$beside && $facing} {
            set space [expr {min($space, $gap)}]
        }
    }
    return $space
}

# Check the channels: each side is flush or leaves room for tapped rows, and
# the pin edge faces such a channel. A gap of up to 2 um holds no rows, since
# the tap cell halo covers it, and only gives the router room at stacked
# macros.
set bad_channels 0
set blocked_pins 0
dict for {inst box} $boxes {
    set name [string map {\\ {}} [$inst getName]]
    foreach side {west east south north} {
        set space [clearance $inst $side]
        if {$space < -1e-6} {
            fail [format "%s overlaps another macro or leaves the core on its %s side" $name $side]
            incr bad_channels
        } elseif {$space > $router_gap && $space < $min_channel} {
            fail [format "%s leaves a %.2f um channel on its %s side" $name $space $side]
            incr bad_channels
        }
    }
    set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    set space [clearance $inst $pin_side]
    if {$space < $min_channel} {
        fail [format "%s has its pins %s against %.2f um of space" $name $pin_side $space]
        incr blocked_pins
    }
}
judge [expr {$bad_channels == 0}] "every macro side is flush, within $router_gap um, or has a channel of at least $min_channel um"
judge [expr {$blocked_pins == 0}] "every macro faces its pins to a channel of at least $min_channel um"

# Check the keep-outs: rows stop short of every macro
set crossing_rows 0
foreach row [$block getRows] {
    lassign [box_microns $block [$row getBBox]] x_min y_min x_max y_max
    dict for {macro box} $boxes {
        lassign $box macro_x_min macro_y_min macro_x_max macro_y_max
        if {[overlap $x_min $x_max [expr {$macro_x_min - $keep_out}] [expr {$macro_x_max + $keep_out}]] > 1e-6
            && [overlap $y_min $y_max [expr {$macro_y_min - $keep_out}] [expr {$macro_y_max + $keep_out}]] > 1e-6} {
            incr crossing_rows
            if {$crossing_rows <= 5} {
                fail "row [$row getName] comes within $keep_out um of [string map {\\ {}} [$macro getName]]"
            }
        }
    }
}
judge [expr {$crossing_rows == 0}] "$crossing_rows rows within $keep_out um of a macro"

# Find the edge and layer of each pin
proc pin_place {bterm} {
    global block die_left die_bottom die_right die_top
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box_microns $block $shape] x_min y_min x_max y_max
            set layer [[$shape getTechLayer] getName]
            set x [expr {($x_min + $x_max) / 2}]
            set y [expr {($y_min + $y_max) / 2}]
            if {abs($x_min - $die_left) < 1e-3} { return [list west $layer $y] }
            if {abs($x_max - $die_right) < 1e-3} { return [list east $layer $y] }
            if {abs($y_min - $die_bottom) < 1e-3} { return [list south $layer $x] }
            if {abs($y_max - $die_top) < 1e-3} { return [list north $layer $x] }
            return [list inside $layer $x]
        }
    }
    return {unplaced {} 0}
}

# Check pin sides and layers by group, and the order of every bus
set misplaced 0
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side group} $pin_groups {
        foreach prefix [dict get $group prefixes] {
            if {[string match $prefix* $name]} { set expected $side }
        }
    }
    lassign [pin_place $bterm] side layer position
    if {$side eq "unplaced"} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "$name is not placed"
        }
        continue
    }
    if {$expected eq ""} {
        fail "$name belongs to no pin group"
        incr misplaced
        continue
    }
    if {$side ne $expected || $layer ni [dict get $pin_groups $expected layers]} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "$name is on the $side edge in $layer, expected the $expected edge in [dict get $pin_groups $expected layers]"
        }
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $position]
    }
}
judge [expr {$misplaced == 0}] "$misplaced pins off their group's edge or layers"
set unordered {}
dict for {bus bits} $buses {
    set positions [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
    if {$positions ne [lsort -real -increasing $positions] && $positions ne [lsort -real -decreasing $positions]} {
        lappend unordered $bus
    }
}
judge [expr {[llength $unordered] == 0}] "every bus is placed in bit order[expr {[llength $unordered] ? ": not $unordered" : ""}]"

# Check routing layers: pins and wires of signal nets, and the flow's setting
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
judge [expr {$high_shapes == 0}] "$high_shapes signal pins or wires above $top_layer"
set flow_top [$block getMaxRoutingLayer]
judge [expr {$flow_top > 0 && $flow_top <= $top_level}] \
    "the flow routes signals up to routing level $flow_top, at most $top_layer (level $top_level)"

# Check the scan flip-flops
set scan_flops {}
set plain_flops {}
set clock_gates {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain_flops $inst
    } elseif {[string match ICG* $master]} {
        lappend clock_gates $inst
    }
}
judge [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
    "[llength $scan_flops] scan flip-flops, [llength $plain_flops] flip-flops or latches without scan"

# Follow scan_en through buffers to the pins that it reaches
set reached {}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    fail "the design has no scan_en port"
} else {
    set pending [list [$scan_port getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
}
set loose {}
foreach inst [concat $scan_flops $clock_gates] {
    if {![dict exists $reached [$inst getName]/SE]} {
        lappend loose [$inst getName]
    }
}
set gated [expr {[llength $scan_flops] + [llength $clock_gates]}]
judge [expr {[llength $loose] == 0}] \
    "scan_en reaches [expr {$gated - [llength $loose]}] of $gated SE pins of flip-flops and clock gates[expr {[llength $loose] ? ", not [lrange $loose 0 4]" : ""}]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
