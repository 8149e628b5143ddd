# Pin placement

source flow/load.tcl
open_stage macro_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Bits of a port in index order, or the port itself if it is a scalar
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[regsub -all {\W} $name {\\&}]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "Port $name is not in the design"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Bits of a bus that belong to one lane
proc lane_bits {name lane width} {
    return [lrange [port_bits $name] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# Extent of the macros of a master whose name matches a pattern
proc macro_extent {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set low 1e9
    set high -1e9
    set left 1e9
    set right -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin] / double($dbu))}]
        set low [expr {min($low, [$box yMin] / double($dbu))}]
        set right [expr {max($right, [$box xMax] / double($dbu))}]
        set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
    if {$low > $high} {
        error "No macro matches $pattern"
    }
    return [list $left $low $right $high]
}

# Spread pins evenly over a stretch of one edge, alternating two layers and
# snapping each to a track of its layer
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set placed_pins 0
proc spread_pins {pins edge start end layers} {
    global die_width die_height track_offset track_pitch placed_pins
    set count [llength $pins]
    set step [expr {($end - $start) / double($count)}]
    foreach layer $layers {
        if {$step * [llength $layers] < 2 * [dict get $track_pitch $layer]} {
            error "$count pins do not fit between $start and $end um on the $edge edge"
        }
    }
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [dict get $track_offset $layer]
        set pitch [dict get $track_pitch $layer]
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        switch $edge {
            west  { set location [list 0.1 $along]; set size [list 0.2 $width] }
            east  { set location [list [expr {$die_width - 0.1}] $along]; set size [list 0.2 $width] }
            south { set location [list $along 0.1]; set size [list $width 0.2] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
        incr placed_pins
    }
    puts [format "  %-5s %4d pins from %7.2f to %7.2f um on %s" $edge $count $start $end [join $layers " and "]]
}

# West edge, middle band, between the fault queue and the TLB banks:
# requests by lane, then responses by lane, invalidation and faults
set west_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend west_pins {*}[lane_bits lane_req_valid $lane 1] {*}[lane_bits lane_req_ready $lane 1]
    lappend west_pins {*}[lane_bits lane_req_data $lane 128]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend west_pins {*}[lane_bits lane_rsp_valid $lane 1] {*}[lane_bits lane_rsp_data $lane 64]
}
lappend west_pins {*}[port_bits inval_valid] {*}[port_bits inval_ready] {*}[port_bits inval_data]
lappend west_pins {*}[port_bits fault_valid] {*}[port_bits fault_ready] {*}[port_bits fault_data]
set west_bottom [expr {[lindex [macro_extent u_fault_queue.*] 3] + 2.0}]
set west_top [expr {[lindex [macro_extent g_tlb*] 1] - 2.0}]
puts "Placing pins"
spread_pins [lreverse $west_pins] west $west_bottom $west_top {M4 M6}

# East edge, middle band, above and below the walk cache: read address, then
# read data
set east_pins {}
foreach name {m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_arlen m_axi_arsize
              m_axi_arburst m_axi_arcache m_axi_arprot m_axi_rvalid m_axi_rready m_axi_rdata
              m_axi_rid m_axi_rresp m_axi_rlast} {
    lappend east_pins {*}[port_bits $name]
}
lassign [macro_extent u_walk_cache.*] walk_left walk_bottom walk_right walk_top
set lower_bottom [expr {[lindex [macro_extent g_owner*] 3] + 2.0}]
set lower_top [expr {$walk_bottom - 2.0}]
set upper_bottom [expr {$walk_top + 2.0}]
set upper_top $west_top
set upper_count [expr {round([llength $east_pins] * ($upper_top - $upper_bottom)
                             / ($upper_top - $upper_bottom + $lower_top - $lower_bottom))}]
spread_pins [lreverse [lrange $east_pins 0 [expr {$upper_count - 1}]]] east $upper_bottom $upper_top {M4 M6}
spread_pins [lreverse [lrange $east_pins $upper_count end]] east $lower_bottom $lower_top {M4 M6}

# South edge, in the gap of the ownership band: the clock in the middle, the
# AXI4-Lite slave west of it, phase, resets and scan east of it
set gap_left 1e9
set gap_right -1e9
foreach bank {1 2} {
    lassign [macro_extent "g_owner\\\[$bank\\\]*"] left bottom right top
    if {$bank == 1} { set gap_left [expr {$right + 2.0}] } else { set gap_right [expr {$left - 2.0}] }
}
set middle [expr {($gap_left + $gap_right) / 2.0}]
set axil_pins {}
foreach name {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata
              s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready
              s_axil_araddr s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp} {
    lappend axil_pins {*}[port_bits $name]
}
set control_pins {}
foreach name {cfg_phase rst_n cfg_rst_n scan_en scan_in scan_out} {
    lappend control_pins {*}[port_bits $name]
}
spread_pins $axil_pins south $gap_left [expr {$middle - 0.5}] {M5 M7}
spread_pins [port_bits clk] south [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M7}
spread_pins $control_pins south [expr {$middle + 0.5}] $gap_right {M5 M7}

# Every port must have a place
set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
    error "Placed $placed_pins pins of $ports ports"
}
puts "Placed all $ports pins"

save_stage pin_place
