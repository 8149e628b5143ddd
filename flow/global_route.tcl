# Global routing

source flow/backend_load.tcl
source flow/clock_lib.tcl
open_stage cts
set congestion_report $flow_dir/reports/congestion.rpt

# Keep a quarter of every layer's tracks back for the detailed router, as
# the platform does
set_global_routing_layer_adjustment M2-M7 0.25

# Route every net, and stop on overflow
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing "Timing on the global routes"
report_clock_levels slow
report_clock_levels fast

# Repair slew, capacitance and long wires on the routed estimates, a quarter
# inside the slew limit. On the second layout, detailed routing raised the
# slew of the worst nets by up to 28% over this estimate.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup, then hold at both corners with the HB delay cells allowed.
# The hold margin covers what detailed routing took back on the second
# layout, 8.8 ps at FF (plan, hold budget).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
allow_hold_cells
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# Give the input ports more hold margin at the fast corner by turning their
# port buffers into delay cells, which stay at the pin where the edge has
# room. Registers near the east edge are clocked after the mean arrival
# that the input budgets count from, so their inputs need the most.
proc port_slack {port side scene} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    expr {[get_property [lindex $paths 0] slack]}
}
set port_hold_margin 15
set port_setup_margin 20
set delay_ladder {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set thin {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes fast \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        dict set thin [get_full_name $start] 1
    }
}
set delayed 0
set short 0
foreach name [dict keys $thin] {
    if {$name in {rst_n cfg_rst_n scan_en}} continue
    set port [get_ports $name]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A"} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} continue
    set step [lsearch $delay_ladder [[$buffer getMaster] getName]]
    if {$step < 0} continue
    set hold [port_slack $port min fast]
    if {$hold eq "" || $hold >= $port_hold_margin} continue
    while {$hold < $port_hold_margin && $step < [llength $delay_ladder] - 1} {
        incr step
        replace_cell [$buffer getName] [lindex $delay_ladder $step]
        set hold [port_slack $port min fast]
        if {[port_slack $port max slow] < $port_setup_margin} {
            incr step -1
            replace_cell [$buffer getName] [lindex $delay_ladder $step]
            set hold [port_slack $port min fast]
            break
        }
    }
    incr delayed
    if {$hold < $port_hold_margin} {
        incr short
        puts [format "  %-24s hold %.1f ps at the fast corner with %s" $name $hold [lindex $delay_ladder $step]]
    }
}
puts "Delayed $delayed input ports, $short of them still under $port_hold_margin ps of hold slack"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# The kit's technology LEF has no antenna rules, so this finds nothing to repair
check_antennas

estimate_parasitics -global_routing
report_stage_timing "Timing after repair on the global routes"
report_design_area

save_stage global_route
