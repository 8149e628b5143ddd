# ECO placement, clock and scan

source flow/backend_load.tcl
open_stage netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Take out the filler, which the new cells need room from
remove_fillers

# Note the start cells, which stay where they are
set start_cells {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_cells $inst
    } else {
        dict set start_cells [$inst getName] 1
    }
}
puts "eco place: [llength $new_cells] new cells to place"

# Put each new cell at the centre of the placed cells that it connects to,
# over signal nets of at most 24 pins, and repeat for cells that connect
# only to new ones
proc neighbour_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                incr sum_x [$box xMin]
                incr sum_y [$box yMin]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_cells
foreach pass {1 2 3 4 5 6} {
    set left {}
    set spots {}
    foreach inst $unplaced {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend left $inst
        } else {
            lappend spots $inst $centre
        }
    }
    foreach {inst centre} $spots {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    puts "eco place: pass $pass placed [expr {[llength $spots] / 2}], [llength $left] left"
    set unplaced $left
    if {![llength $unplaced]} break
}
if {[llength $unplaced]} {
    error "eco place: [llength $unplaced] new cells connect to nothing placed"
}

# Split each new clock gate like its start neighbour, one copy for every
# 13 registers at most, so that each copy drives a leaf of its own
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set plan [open $flow_dir/clock_plan.txt]
set plan_lines [split [string trim [read $plan]] "\n"]
close $plan

set gate_copies {}
foreach line $plan_lines {
    lassign $line what name how reference
    if {$what ne "gate"} continue
    set gate [$block findInst $name]
    set gclk [[$gate findITerm GCLK] getNet]
    set flops [lmap iterm [$gclk getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : [$iterm getInst]}
    }]
    set groups [expr {([llength $flops] + 12) / 13}]
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set size [expr {([llength $flops] + $groups - 1) / $groups}]
    set copies {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {$group == 0} {
            set copy $gate
            set net $gclk
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}__split_$group]
            foreach pin {ENA} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block eco_gated_clock_${name}_$group]
            [$copy findITerm GCLK] connect $net
            foreach flop $members {
                [$flop findITerm CLK] disconnect
                [$flop findITerm CLK] connect $net
            }
        }
        $copy setLocation {*}[centre_of $members]
        $copy setPlacementStatus PLACED
        lappend copies $copy
    }
    dict set gate_copies $name [list $reference $copies]
    puts "eco clock: $name drives [llength $flops] registers in $groups copies"
}

# Trace a clock pin up to the clock port. A register behind the
# configuration clock gate is in the cfg_clk domain.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return clk
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {[string match {u_clock_reset.u_cfg_gate*} [$driver getName]]} {
            return cfg_clk
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# Hang each new gate copy on the clock net of the nearest start clock gate of
# the same domain, and take that gate's scan enable. Place each other new
# register beside a start register of its module with the same clock, and
# hang it on that register's leaf, which the tree has timed for the module.
set start_gates {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend start_gates [clock_domain $inst] $inst
    }
}

proc nearest {insts location} {
    set best ""
    foreach inst $insts {
        set gap [distance [$inst getLocation] $location]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    return $best
}

foreach {name entry} $gate_copies {
    lassign $entry reference copies
    set domain [clock_domain [$block findInst $reference]]
    foreach copy $copies {
        lassign [nearest [dict get $start_gates $domain] [$copy getLocation]] best gap
        [$copy findITerm CLK] connect [[$best findITerm CLK] getNet]
        [$copy findITerm SE] connect [[$best findITerm SE] getNet]
        puts "eco clock: [$copy getName] on [[[$best findITerm CLK] getNet] getName] beside [$best getName], [expr {$gap / 1000.0}] um apart"
    }
}

foreach line $plan_lines {
    lassign $line what name how reference
    if {$what ne "flop" || $how ne "like"} continue
    set flop [$block findInst $name]
    set like [$block findInst $reference]
    [$flop findITerm CLK] connect [[$like findITerm CLK] getNet]
    $flop setLocation {*}[$like getLocation]
    puts "eco clock: $name on [[[$like findITerm CLK] getNet] getName] beside $reference"
}

# Find each scan element's predecessor through the hold buffers on its
# scan input
proc scan_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DLL* $master] || [string match scan_in_buffer_* [$driver getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chain_of {}
set next_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set input [$inst findITerm SI]
    } elseif {[string match DLL* $master]} {
        set input [$inst findITerm D]
    } else {
        continue
    }
    if {[$input getNet] eq "NULL"} continue
    set source [scan_source [$input getNet]]
    if {$source ne ""} {
        dict set next_of [$source getName] $inst
    }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set element [dict get $next_of scan_in_buffer_$chain]
    set length 0
    while {1} {
        if {[string match SDF* [[$element getMaster] getName]]} {
            dict set chain_of [$element getName] $chain
            incr length
        }
        if {![dict exists $next_of [$element getName]]} break
        set element [dict get $next_of [$element getName]]
    }
    lappend lengths $length
}
set spread_before [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "eco scan: chain lengths before $lengths"

# Stitch each new register in ahead of the nearest register of its clock
# domain whose predecessor shares that domain, in a chain that it leaves no
# further from the shortest than the chains were apart before
set new_flops {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
set candidates {}
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} continue
    if {[clock_domain $inst] ne "clk" || [clock_domain $source] ne "clk"} continue
    lappend candidates $inst $chain
}
puts "eco scan: [expr {[llength $candidates] / 2}] clk registers can take a new one ahead of them"
set scan_enable [[[lindex $candidates 0] findITerm SE] getNet]
set taken {}
foreach flop $new_flops {
    if {[clock_domain $flop] ne "clk"} {
        error "eco scan: new register [$flop getName] is not in the clk domain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    foreach {inst chain} $candidates {
        if {[lindex $lengths $chain] + 1 - $shortest > max($spread_before, 1) || [dict exists $taken [$inst getName]]} continue
        set gap [distance [$inst getLocation] [$flop getLocation]]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_chain $chain
            set best_gap $gap
        }
    }
    set scan_input [$best findITerm SI]
    set feed [$scan_input getNet]
    [$flop findITerm SI] connect $feed
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    dict set taken [$best getName] 1
    lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
    puts "eco scan: [$flop getName] into chain $best_chain ahead of [$best getName], [expr {$best_gap / 1000.0}] um apart"
}
set spread_after [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "eco scan: chain lengths after $lengths, spread $spread_after (was $spread_before)"
if {$spread_after > max($spread_before, 1)} {
    error "eco scan: chains are less balanced than before"
}

# Legalize the new cells around the locked start cells
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
save_stage place
