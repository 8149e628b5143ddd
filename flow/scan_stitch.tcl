# Scan chain stitching

source flow/backend_load.tcl
open_stage repair_timing 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 3.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set config_gate u_clock_reset.u_cfg_gate.u_icg

# Name the clock that reaches a clock net: clk, or cfg_clk behind the
# configuration gate. Other clock gates and buffers are followed upstream.
array set domain_of_net {}
proc clock_domain {net} {
    global domain_of_net config_gate
    set start $net
    if {[info exists domain_of_net($start)]} {
        return $domain_of_net($start)
    }
    set domain ""
    for {set depth 0} {$depth < 16 && $domain eq ""} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set domain clk
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "Clock net [$net getName] has no driver"
        }
        if {[$driver getName] eq $config_gate} {
            set domain cfg_clk
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    if {$domain eq ""} {
        error "No clock source found above [$start getName]"
    }
    set domain_of_net($start) $domain
    return $domain
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the scan flip-flops with place and clock domain
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $domain]
    if {[regexp {^u_clock_reset\.u_(\w+)_reset_sync\.(first|second)_stage} [$inst getName] -> sync stage]} {
        dict set synchronizers $sync $stage $inst
    }
}
set flop_count [llength $flops]
set config_count [llength [lsearch -all -index 3 $flops cfg_clk]]
puts "Found $flop_count scan flip-flops, $config_count of them on cfg_clk"
if {[dict size $synchronizers] != 2} {
    error "Expected two reset synchronizers, found [dict keys $synchronizers]"
}

# Order one column of flip-flops in bands of rows, alternating direction in
# each band, upwards or downwards
proc serpentine {members upwards} {
    global band_height
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {int(floor($y / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $member]
    }
    set order [expr {$upwards ? "-increasing" : "-decreasing"}]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    lmap entry $keyed {lindex $entry 2}
}

# Split the die into vertical strips of equal count, one a chain. Each chain
# climbs the west half of its strip and comes down the east half, so that it
# starts and ends near the south edge, where the scan ports are.
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [serpentine [lrange $strip 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $strip $half end] 0]
    lappend chains [concat $west $east]
}

# Keep the cfg_clk flip-flops of a chain together, where the first of them
# falls, so that the chain changes clock at most twice. A clk flip-flop
# stays at each end, because the scan ports are timed against clk.
set grouped {}
foreach members $chains {
    set config [lsearch -all -inline -index 3 $members cfg_clk]
    if {[llength $config]} {
        set core [lsearch -all -inline -not -index 3 $members cfg_clk]
        set start [lsearch -index 3 $members cfg_clk]
        set start [expr {max(1, min($start, [llength $core] - 1))}]
        set members [concat [lrange $core 0 [expr {$start - 1}]] $config [lrange $core $start end]]
    }
    lappend grouped $members
}
set chains $grouped

# Follow each synchronizer's first stage by its own second stage. Its output
# then feeds one flip-flop only, in shift too, and no chain ends on it.
dict for {sync stages} $synchronizers {
    set first_inst [dict get $stages first]
    set second_inst [dict get $stages second]
    set moved ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set index [lsearch -exact -index 0 $members $second_inst]
        if {$index >= 0} {
            set moved [lindex $members $index]
            lset chains $chain [lreplace $members $index $index]
        }
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set index [lsearch -exact -index 0 $members $first_inst]
        if {$index >= 0} {
            lset chains $chain [linsert $members [expr {$index + 1}] $moved]
        }
    }
    puts "Chained [$second_inst getName] right after [$first_inst getName]"
}

# Connect a scan input to its new source
proc connect_scan_input {inst net} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
}

# Return a flip-flop's QN net, making one if the output is unused
proc output_net {inst} {
    global block
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getId]_qn]
        $output connect $net
    }
    return $net
}

proc place_beside {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out. A lockup latch, transparent
# while the launching clock is low, goes wherever the chain changes clock.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set report [open $flow_dir/reports/scan_chains.txt w]
set lockups 0
set total_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Buffer scan_in into the first flip-flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {[$pin_box xMin] / double($dbu)}]
    set buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$chain]
    place_beside $buffer $pin_x [expr {$core_bottom + 0.5}]
    [$buffer findITerm A] connect $port_net
    set source [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $source
    set source_domain ""
    set source_clock ""
    set previous ""
    set inversions 0
    set length 0.0
    puts $report "chain $chain from scan_in\[$chain\]"

    foreach member $members {
        lassign $member inst x y domain
        if {$source_domain ne "" && $domain ne $source_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            lassign [center $previous] previous_x previous_y
            place_beside $latch $previous_x $previous_y
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect $source_clock
            set source [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $source
            puts $report "  lockup [$latch getName] $source_domain to $domain"
            incr lockups
        }
        connect_scan_input $inst $source
        if {$previous ne ""} {
            lassign [center $previous] previous_x previous_y
            set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        puts $report "  flop [$inst getName] $domain"
        set source [output_net $inst]
        set source_domain $domain
        set source_clock [[$inst findITerm CLK] getNet]
        set previous $inst
        incr inversions
    }

    # Replace the synthesis tie on scan_out with a buffer from the last flip-flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {[$pin_box xMin] / double($dbu)}]
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    place_beside $buffer $pin_x [expr {$core_bottom + 0.5}]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    puts $report "chain $chain to scan_out\[$chain\], $inversions inversions"

    set total_length [expr {$total_length + $length}]
    puts [format "Chain %d: %5d flip-flops, %.0f um between them, last [$previous getName]" \
        $chain [llength $members] $length]
}
close $report
puts [format "Stitched %d flip-flops into %d chains with %d lockup latches, %.0f um of chain wire" \
    $flop_count $chain_count $lockups $total_length]

# Every clock gate must take its test enable from scan_en, through the
# buffer tree at most
set scan_enable_port [$block findBTerm scan_en]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set reached 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [$net getBTerms] $scan_enable_port] >= 0} {
            set reached 1
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    if {!$reached} {
        error "Clock gate [$inst getName] does not take SE from scan_en"
    }
    incr gates
}
puts "Checked SE of $gates clock gates: all on scan_en"

# Legalize the new cells
detailed_placement
check_placement -verbose

save_stage scan_stitch
