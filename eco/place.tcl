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
        set driver [net_driver $net]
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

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

# A new register of a second entry, NAME1_q, has a twin NAME_q in the start
# layout: the register that holds the same field of the first entry. It is
# placed beside its twin and clocked like it, so that the two entries see
# the same clock arrival and the same wires to the outputs they share.
proc base_name {name} {
    set cut [string last {$} $name]
    if {$cut < 0} {
        return $name
    }
    return [string range $name 0 [expr {$cut - 1}]]
}
set start_registers {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        dict set start_registers [base_name [$inst getName]] $inst
    }
}
proc twin_of {inst} {
    global start_registers
    if {![regexp {^(.*)1_q((?:\\\[\d+\\\])?)$} [base_name [$inst getName]] -> stem index]} {
        return ""
    }
    set key "${stem}_q$index"
    if {[dict exists $start_registers $key]} {
        return [dict get $start_registers $key]
    }
    return ""
}

set plan [open $flow_dir/clock_plan.txt]
set plan_lines [split [string trim [read $plan]] "\n"]
close $plan

# Put the new registers first: beside their twin, or beside the start
# register whose leaf the clock plan gives them
set preplaced 0
foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set twin [twin_of $inst]
    if {$twin ne ""} {
        $inst setLocation {*}[$twin getLocation]
        $inst setPlacementStatus PLACED
        incr preplaced
    }
}
foreach line $plan_lines {
    lassign $line what name how reference
    if {$what ne "flop" || $how ne "like"} continue
    set flop [$block findInst $name]
    if {[$flop getPlacementStatus] in {NONE UNPLACED}} {
        $flop setLocation {*}[[$block findInst $reference] getLocation]
        $flop setPlacementStatus PLACED
        incr preplaced
    }
}
puts "eco place: $preplaced new registers put beside their twin or their clock reference"

set unplaced {}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced $inst
    }
}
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

# Then settle the new logic cells where the squared length of their nets is
# least, each net's pins pulling with 1/(pins - 1) as in a clique: a cell
# between a far source and a near register goes near the register, so that
# one wire rather than a chain of them spans the distance. Registers stay
# beside their twins and references, start cells where they are.
proc settle_position {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        set count [expr {[llength $pins] + [llength [$net getBTerms]]}]
        if {$count < 2 || $count > 24} continue
        set share [expr {1.0 / ($count - 1)}]
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lassign [$cell getLocation] x y
            set sum_x [expr {$sum_x + $share * $x}]
            set sum_y [expr {$sum_y + $share * $y}]
            set weight [expr {$weight + $share}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                set sum_x [expr {$sum_x + $share * [$box xMin]}]
                set sum_y [expr {$sum_y + $share * [$box yMin]}]
                set weight [expr {$weight + $share}]
            }
        }
    }
    if {$weight == 0.0} {
        return {}
    }
    return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

set movable [lmap inst $new_cells {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [continue] : $inst}
}]
for {set round 1} {$round <= 40} {incr round} {
    set shift 0
    foreach inst $movable {
        set spot [settle_position $inst]
        if {$spot eq ""} continue
        set shift [expr {$shift + [distance [$inst getLocation] $spot]}]
        $inst setLocation {*}$spot
    }
    if {$round % 10 == 0 || $shift < 1000 * [llength $movable] / 100} {
        puts "eco place: settling round $round moved the new logic cells [expr {$shift / 1000.0}] um in all"
    }
    if {$shift < 1000 * [llength $movable] / 100} break
}

# Start clock gates by clock domain
set start_gates {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend start_gates [clock_domain $inst] $inst
    }
}

# Split each new clock gate like the start gate copies that clock its
# registers' twins: one copy beside each such start copy, on the same clock
# net and scan enable, driving the twins' partners. A register without a
# twin goes to the nearest start gate copy of its domain. No copy drives
# more than 13 registers, as in the start tree.
foreach line $plan_lines {
    lassign $line what name how reference
    if {$what ne "gate"} continue
    set gate [$block findInst $name]
    set gclk [[$gate findITerm GCLK] getNet]
    set domain [clock_domain [$block findInst $reference]]
    set flops [lmap iterm [$gclk getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : [$iterm getInst]}
    }]
    set groups {}
    foreach flop $flops {
        set twin [twin_of $flop]
        set driver ""
        if {$twin ne ""} {
            set driver [net_driver [[$twin findITerm CLK] getNet]]
            if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
                set driver ""
            }
        }
        if {$driver eq ""} {
            set driver [lindex [nearest [dict get $start_gates $domain] [$flop getLocation]] 0]
        }
        dict lappend groups [$driver getName] $flop
    }
    set count 0
    dict for {start_name members} $groups {
        set start_gate [$block findInst $start_name]
        set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
        for {set first 0} {$first < [llength $members]} {incr first 13} {
            set part [lrange $members $first [expr {$first + 12}]]
            if {$count == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] ${name}__split_$count]
                [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
                set net [odb::dbNet_create $block eco_gated_clock_${name}_$count]
                [$copy findITerm GCLK] connect $net
                foreach flop $part {
                    [$flop findITerm CLK] disconnect
                    [$flop findITerm CLK] connect $net
                }
            }
            [$copy findITerm CLK] connect [[$start_gate findITerm CLK] getNet]
            [$copy findITerm SE] connect [[$start_gate findITerm SE] getNet]
            $copy setLocation {*}[$start_gate getLocation]
            $copy setPlacementStatus PLACED
            puts "eco clock: [$copy getName] drives [llength $part] registers, on [[[$start_gate findITerm CLK] getNet] getName] beside $start_name"
            incr count
        }
    }
    puts "eco clock: $name drives [llength $flops] registers in $count copies"
}

# Hang each other new register on the leaf of its clock reference, which the
# tree has timed for the module
set like_reference {}
foreach line $plan_lines {
    lassign $line what name how reference
    if {$what ne "flop" || $how ne "like"} continue
    set flop [$block findInst $name]
    set like [$block findInst $reference]
    dict set like_reference [$flop getName] $reference
    [$flop findITerm CLK] connect [[$like findITerm CLK] getNet]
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

# Share the new registers among the chains so that the chains end up as
# balanced as they can be: each chain is filled up to the same length, and
# the spread may not grow beyond what it was before.
set new_flops {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[clock_domain $inst] ne "clk"} {
            error "eco scan: new register [$inst getName] is not in the clk domain"
        }
        lappend new_flops $inst
    }
}
set total [expr {[tcl::mathop::+ 0 {*}$lengths] + [llength $new_flops]}]
set base [expr {$total / 8}]
set extra [expr {$total % 8}]
set order [lsort -integer -decreasing -indices $lengths]
set quotas [lrepeat 8 0]
foreach chain $order {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    set quota [expr {$target - [lindex $lengths $chain]}]
    if {$quota < 0} {
        error "eco scan: chain $chain is already longer than the balanced length $target"
    }
    lset quotas $chain $quota
}
puts "eco scan: new registers for each chain $quotas"

# Places where a chain can take new registers: ahead of a clk register whose
# predecessor is a clk register too
set candidates {}
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "" || ![string match SDF* [[$source getMaster] getName]]} continue
    if {[clock_domain $inst] ne "clk" || [clock_domain $source] ne "clk"} continue
    dict lappend candidates $chain $inst
}

# A link longer than 20 um gets a buffer beside its driver, so that the
# driving register's own output sees one small load rather than the wire
set link_buffers 0
set links {}
proc buffer_link {net sink} {
    global block link_buffers
    set driver [net_driver $net]
    if {$driver eq "" || [distance [$driver getLocation] [$sink getLocation]] <= 20000} {
        return
    }
    set name eco_scan_buffer_$link_buffers
    incr link_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$sink findITerm SI] disconnect
    [$sink findITerm SI] connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco scan: $name on the link from [$driver getName] to [$sink getName]"
}

# Fill the chains nearest to the new registers first. Each chain takes its
# share as one run, inserted ahead of its register nearest to those new
# registers and ordered by nearest neighbour from that register's
# predecessor, so that at most the run's two ends make long links.
set left $new_flops
set chain_order [lsort -real -index 1 [lmap chain {0 1 2 3 4 5 6 7} {
    list $chain [lindex [nearest [dict get $candidates $chain] [centre_of $left]] 1]
}]]
foreach entry $chain_order {
    set chain [lindex $entry 0]
    set quota [lindex $quotas $chain]
    if {$quota == 0} continue
    lassign [nearest [dict get $candidates $chain] [centre_of $left]] target gap
    set scan_input [$target findITerm SI]
    set predecessor [scan_source [$scan_input getNet]]
    # The quota's new registers nearest to the insertion point
    set by_gap [lsort -real -index 1 [lmap flop $left {
        list $flop [distance [$flop getLocation] [$target getLocation]]
    }]]
    set run [lmap item [lrange $by_gap 0 [expr {$quota - 1}]] {lindex $item 0}]
    set left [lmap item [lrange $by_gap $quota end] {lindex $item 0}]
    # Order the run by nearest neighbour from the predecessor
    set ordered {}
    set here [$predecessor getLocation]
    while {[llength $run]} {
        set next [lindex [nearest $run $here] 0]
        lappend ordered $next
        set run [lsearch -all -inline -not -exact $run $next]
        set here [$next getLocation]
    }
    # Stitch: predecessor -> run -> target
    set feed [$scan_input getNet]
    foreach flop $ordered {
        [$flop findITerm SI] connect $feed
        lappend links $feed $flop
        set feed [[$flop findITerm QN] getNet]
    }
    $scan_input disconnect
    $scan_input connect $feed
    lappend links $feed $target
    lset lengths $chain [expr {[lindex $lengths $chain] + $quota}]
    puts "eco scan: chain $chain takes [llength $ordered] new registers ahead of [$target getName], [expr {$gap / 1000.0}] um from their centre: [lmap flop $ordered {$flop getName}]"
}
if {[llength $left]} {
    error "eco scan: [llength $left] new registers found no chain"
}
foreach {net sink} $links {
    buffer_link $net $sink
}

# Each new register takes the scan enable of its twin or clock reference,
# or else of the nearest start register, so that it joins a nearby leaf
set start_flops [lmap name [dict keys $chain_of] {$block findInst $name}]
foreach flop $new_flops {
    set twin [twin_of $flop]
    if {$twin eq "" && [dict exists $like_reference [$flop getName]]} {
        set twin [$block findInst [dict get $like_reference [$flop getName]]]
    }
    if {$twin eq ""} {
        set twin [lindex [nearest $start_flops [$flop getLocation]] 0]
    }
    [$flop findITerm SE] connect [[$twin findITerm SE] getNet]
}
set spread_after [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "eco scan: chain lengths after $lengths, spread $spread_after (was $spread_before), $link_buffers link buffers"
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
