# Placed timing reports

source flow/load.tcl
open_stage repair_timing
estimate_parasitics -placement
utl::teeFileBegin $flow_dir/reports/timing.rpt

# Registers whose names match a pattern, with brackets taken literally
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [string map {\\ {}} [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "No register matches $pattern"
    }
    return $found
}

puts "Setup at the slow corner after placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Worst path of each crossing
set crossings {
    "crossing 1, lane register to TLB bank input queue"
        {g_lane\[*\].u_lane_port.*} {g_tlb\[*\].u_tlb_bank.u_input_queue.*}
    "crossing 2, TLB bank output queue to ownership bank input queue"
        {g_tlb\[*\].u_tlb_bank.u_output_queue.*} {u_owner_crossbar.g_owner\[*\].*}
    "crossing 3, ownership bank output queue to lane response queue"
        {g_owner\[*\].u_owner_bank.u_output_queue.*} {u_response_crossbar.g_lane\[*\].*}
}
foreach {title from to} $crossings {
    puts "\nWorst path of $title"
    report_checks -path_delay max -from [registers_matching $from] -to [registers_matching $to] \
        -fields {fanout cap slew} -digits 1
}

# Worst path of the core clock in full
puts "\nWorst path of clk"
report_checks -path_delay max -path_group clk -fields {fanout cap slew} -digits 1

# Cells by threshold voltage
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        if {[string match TAPCELL* $master]} continue
        dict incr counts $vt
        incr cells
    }
}
puts "\nCells by threshold voltage"
dict for {vt count} $counts {
    puts [format "  %-4s %6d  %5.1f %%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
report_design_area

utl::teeFileEnd
