# ECO routing round

# Compare the database with the start layout: cells added, removed, moved or
# resized, and the nets whose pins changed or that touch such a cell
proc eco_compare {start_file} {
    set block [ord::get_db_block]
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_block [[$start_db getChip] getBlock]

    set start_cells {}
    foreach inst [$start_block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set changed_cells {}
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        if {![dict exists $start_cells $name]} {
            dict set changed_cells $name added
            incr added
            continue
        }
        lassign [dict get $start_cells $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            dict set changed_cells $name resized
            incr resized
        } elseif {$location ne [$inst getLocation]} {
            dict set changed_cells $name moved
            incr moved
        }
        dict unset start_cells $name
    }
    set removed [dict size $start_cells]

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        set start_net [$start_block findNet [$net getName]]
        set reason ""
        if {$start_net eq "NULL"} {
            set reason new
        } else {
            set start_pins [lsort [lmap iterm [$start_net getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]]
            if {$pins ne $start_pins} {
                set reason pins
            }
        }
        if {$reason eq ""} {
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[dict exists $changed_cells $name]} {
                    set reason [dict get $changed_cells $name]
                    break
                }
            }
        }
        if {$reason ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net $reason
        }
    }
    odb::dbDatabase_destroy $start_db
    puts [format "eco compare: cells added %d, removed %d, resized %d, moved %d; nets to route %d" \
        $added $removed $resized $moved [expr {[llength $nets] / 2}]]
    return [list [expr {$added + $removed + $resized + $moved}] $nets]
}

# Route again every net that differs from the start layout. Each is touched
# so that incremental global routing gives it new guides, and its old wires
# are removed. An empty list while cells changed is an error.
proc eco_route {start_file report_file} {
    set block [ord::get_db_block]
    lassign [eco_compare $start_file] cells_changed nets
    if {$cells_changed > 0 && ![llength $nets]} {
        error "eco route: $cells_changed cells changed but no net is listed for routing"
    }
    # Global routing in incremental mode takes only the nets that change in
    # this session, so each listed net is built again here: a fresh net takes
    # over its pins and ports, and the old one is destroyed.
    set list_file [open [file rootname $report_file]_nets.txt w]
    set names {}
    foreach {net reason} $nets {
        set name [$net getName]
        puts $list_file "$name $reason"
        lappend names $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set sig_type [$net getSigType]
        $net rename ${name}_eco_old
        set fresh [odb::dbNet_create $block $name]
        $fresh setSigType $sig_type
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
    }
    close $list_file
    puts "eco route: [llength $names] nets listed in [file rootname $report_file]_nets.txt"
    global_route -end_incremental -congestion_report_file [file rootname $report_file]_congestion.rpt

    # Stop on a listed net that global routing left without guides, since the
    # router skips such a net without a violation
    set unguided {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "eco route: [llength $unguided] listed nets have no guides, such as [lrange $unguided 0 4]"
    }

    # Where the router finds a pin without an access point (DRT-1231), remove
    # the wires of every net on that pin's cell and route again. After three
    # such rounds, route every signal net again from its guides.
    foreach attempt {1 2 3 4} {
        if {$attempt == 4} {
            set cleared 0
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
            puts "eco route: attempt 4 removed the wires of all $cleared signal nets"
        }
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_file -drc_report_iter_step 10 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            puts "eco route: router violations [drt::detailed_route_num_drvs]"
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt == 4} {
            error "eco route: routing failed: $message"
        }
        set cleared 0
        foreach {match pin} $pins {
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco route: $pin names no instance"
            }
            # Leave the clock nets, whose routes the tree's timing rests on
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "eco route: attempt $attempt found [expr {[llength $pins] / 2}] pins without access point, removed the wires of $cleared nets"
    }
}

# Repair slew, setup and hold with the routed stages' margins. Clock cells
# keep their size, and cells that kept their width stay where they are.
proc eco_repair {} {
    set block [ord::get_db_block]
    set clock_masters {}
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getWidth]
        if {[clock_level $inst] ne ""} {
            dict set clock_masters [$inst getName] [$inst getMaster]
        }
    }
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin 4 -repair_tns 100 -verbose
    allow_hold_cells
    repair_timing -hold -hold_margin 4 -verbose
    set restored 0
    dict for {name master} $clock_masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "eco repair: restored the size of $restored clock tree cells"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
