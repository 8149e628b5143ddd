# ECO routing cleanup

source flow/backend_load.tcl
open_stage eco_fix
set block [ord::get_db_block]

# Route again, from new guides, every net that the router left with a
# violation, since its own repair passes stopped at the same count
foreach round {1 2 3} {
    set report $flow_dir/reports/[expr {$round == 1 ? "eco_fix_drc.rpt" : "clean_drc_[expr {$round - 1}].rpt"}]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:(\S+)} $sources] {
                if {[string match net:* $source]} continue
                if {$source ni {VDD VSS}} {
                    dict set nets $source 1
                }
            }
        }
    }
    close $file
    if {![dict size $nets]} {
        puts "eco clean: no violations left in $report"
        break
    }
    puts "eco clean: round $round routes [dict size $nets] nets of the violations in $report again"
    global_route -start_incremental
    dict for {name value} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco clean: $name in $report names no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/reports/clean_drc_$round.rpt -drc_report_iter_step 10 -verbose 1
    puts "eco clean: round $round left [drt::detailed_route_num_drvs] router violations"
    if {[drt::detailed_route_num_drvs] == 0} break
}

save_stage eco_clean
