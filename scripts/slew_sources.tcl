# Sources of slew misses

# Stop with a reason and a failing exit code
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read an optional setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {![info exists ::env(SLEW_REPORT)]} {
    fail "SLEW_REPORT must name a max_slew.rpt of the sign-off electrical check"
}
set report_path $::env(SLEW_REPORT)
set odb_path [setting SLEW_ODB build/flow/final.odb]
set parasitics [setting SLEW_PARASITICS build/flow/final.spef]
set process [setting SLEW_PROCESS SS]
set stage_list [setting SLEW_STAGES ""]
set table_path [setting SLEW_TABLE ""]
foreach path [list $report_path $odb_path] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Read the violators from the report
puts "Reading $report_path"
set file [open $report_path]
set lines [split [read $file] \n]
close $file
set sections 0
set line_number 0
array set report_slew {}
foreach line $lines {
    incr line_number
    set line [string trimright $line]
    if {$line eq ""} continue
    if {$line eq "max slew"} {
        incr sections
        continue
    }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
              -> pin pin_limit slew slack state]} {
        fail "line $line_number of the report is not understood: $line"
    }
    if {$state ne "VIOLATED"} continue
    set report_slew($pin) [expr {1000.0 * $slew}]
}
if {$sections == 0} {
    fail "the report has no max slew section"
}
set pins [lsort -command {apply {{a b} {
    expr {$::report_slew($a) < $::report_slew($b) ? 1 : ($::report_slew($a) > $::report_slew($b) ? -1 : [string compare $a $b])}
}}} [array names report_slew]]
puts "Violators in the report: [llength $pins]"

# Read the corner and the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
puts "Reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take parasitics from a SPEF file, or estimate them from the placement or
# from the global routes that the database holds
source $platform_dir/setRC.tcl
if {$parasitics in {placement global_routing}} {
    puts "Estimating parasitics from the $parasitics"
    if {[catch {estimate_parasitics -$parasitics} message]} {
        fail "cannot estimate parasitics: $message"
    }
} else {
    if {![file readable $parasitics]} {
        fail "cannot read $parasitics"
    }
    puts "Reading $parasitics"
    read_spef $parasitics
}

# Find a report name in the database. The report prints names without the
# backslashes that the database keeps before brackets, and the last slash
# that no backslash precedes separates the instance from its pin.
proc unescape {name} {
    regsub -all {\\(.)} $name {\1}
}
proc escape {name} {
    string map {\[ \\\[ \] \\\] / \\/} $name
}
proc resolve {name} {
    global block
    set plain [unescape $name]
    if {[regexp {^(.*[^\\])/([^/\\]+)$} $name -> inst_name pin_name]} {
        foreach candidate [lsort -unique [list $inst_name [escape [unescape $inst_name]]]] {
            set inst [$block findInst $candidate]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} continue
            set found "[unescape [$inst getName]]/$pin_name"
            if {$found ne $plain} continue
            return [list $iterm [expr {$candidate eq $inst_name ? "as printed" : "escaped"}]]
        }
    }
    foreach candidate [lsort -unique [list $name $plain [escape $plain]]] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL" && [unescape [$bterm getName]] eq $plain} {
            return [list $bterm port]
        }
    }
    return {}
}

# Sum the routed segments of a net, without vias
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [$shape getLength]
            }
        }
    }
    return [expr {$length / $::dbu}]
}

# Name the stage a driver came from by its name
proc driver_kind {name} {
    foreach {pattern kind} {
        place*          "placement repair"
        wire*           "repair_design wire"
        load_slew*      "repair_design load"
        rebuffer*       "repair_timing rebuffer"
        clone*          "repair_timing clone"
        hold*           "hold buffer"
        input*          "input buffer"
        output*         "output buffer"
        clock_*         "clock tree"
        *_split_*       "split clock gate"
        scan_en_*       "scan_en tree"
        scan_*          "scan chain"
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return logic
}

# Find the stage that first holds each instance, from SLEW_STAGES (name=odb
# pairs in flow order), each read into a database of its own
array set first_stage {}
proc note_stages {names} {
    global stage_list first_stage
    foreach name $names {
        set first_stage($name) "later"
    }
    foreach entry [lreverse $stage_list] {
        lassign [split $entry =] stage path
        if {![file readable $path]} {
            fail "cannot read stage database $path"
        }
        puts "Reading $path for the stage $stage"
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
        set stage_block [[$db getChip] getBlock]
        foreach name $names {
            set inst [$stage_block findInst $name]
            if {$inst ne "NULL"} {
                set first_stage($name) "$stage [[$inst getMaster] getName]"
            }
        }
        odb::dbDatabase_destroy $db
    }
}

# Resolve every pin and measure its net
set rows {}
set unresolved {}
array set routes {}
foreach name $pins {
    set found [resolve $name]
    if {![llength $found]} {
        lappend unresolved $name
        continue
    }
    lassign $found term route
    incr routes($route)
    set net [$term getNet]
    if {$net eq "NULL"} {
        lappend unresolved $name
        continue
    }
    set driver ""
    set master port
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
            set driver_pin "$driver/[[$iterm getMTerm] getName]"
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set driver_pin $driver
        } else {
            incr fanout
        }
    }
    if {$driver eq ""} {
        fail "net [$net getName] of $name has no driver"
    }
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / $dbu}]
    set routed [routed_length $net]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        fail "timing has no net [$net getName]"
    }
    set load [$sta_net capacitance [sta::cmd_scene] max]
    set sta_pin [sta::find_pin [unescape $name]]
    set sta_slew [get_property $sta_pin slew_max]
    set driver_slew [get_property [sta::find_pin [unescape $driver_pin]] slew_max]
    lappend rows [list $name [$net getName] $driver $master [driver_kind $driver] $fanout $hpwl $routed \
        [expr {$load * 1e15}] $report_slew($name) $sta_slew $driver_slew]
}

# Fail on any name left over
puts "Resolved [llength $rows] of [llength $pins] names ([join [lmap route [lsort [array names routes]] {string cat "$routes($route) $route"}] ", "])"
if {[llength $unresolved]} {
    foreach name $unresolved {
        puts "  unresolved $name"
    }
    fail "[llength $unresolved] names in the report are not in $odb_path"
}

# Look up where the drivers were made
set drivers [lsort -unique [lmap row $rows {lindex $row 2}]]
if {$stage_list ne ""} {
    note_stages $drivers
}
proc origin {driver} {
    if {[info exists ::first_stage($driver)]} {
        return $::first_stage($driver)
    }
    return "not looked up"
}

# Print each pin
puts ""
puts [format "%-64s %-40s %-30s %-24s %6s %8s %8s %8s %8s %8s  %s" pin net driver master fanout "hpwl um" \
    "wire um" "load fF" "slew ps" "sta ps" origin]
foreach row $rows {
    lassign $row name net driver master kind fanout hpwl routed load slew sta_slew
    puts [format "%-64s %-40s %-30s %-24s %6d %8.1f %8s %8.2f %8.1f %8.1f  %s" $name $net $driver $master \
        $fanout $hpwl [expr {$routed eq "" ? "-" : [format %.1f $routed]}] $load $slew $sta_slew [origin $driver]]
}
if {$table_path ne ""} {
    set file [open $table_path w]
    puts $file "# scripts/slew_sources.tcl on $report_path, $odb_path, $parasitics"
    puts $file [join {pin net driver master kind fanout hpwl_um wire_um load_ff slew_ps sta_slew_ps driver_slew_ps origin} \t]
    foreach row $rows {
        puts $file [join [concat $row [list [origin [lindex $row 2]]]] \t]
    }
    close $file
    puts "Wrote $table_path"
}

# Sum up pins and nets by a column
proc summary {title column} {
    global rows
    array set pin_count {}
    array set nets {}
    array set worst {}
    foreach row $rows {
        set key [lindex $row $column]
        incr pin_count($key)
        set nets($key,[lindex $row 1]) [lrange $row 5 8]
        set worst($key) [expr {max([lindex $row 9], [info exists worst($key)] ? $worst($key) : 0.0)}]
    }
    puts ""
    puts [format "%-32s %6s %6s %9s %9s %9s %9s" $title pins nets "fanout" "hpwl um" "load fF" "worst ps"]
    foreach key [lsort -command {apply {{a b} {upvar pin_count count; expr {$count($b) - $count($a)}}}} [array names pin_count]] {
        set fanout 0
        set hpwl 0.0
        set load 0.0
        set net_count 0
        foreach entry [array names nets $key,*] {
            lassign $nets($entry) net_fanout net_hpwl net_wire net_load
            set fanout [expr {max($fanout, $net_fanout)}]
            set hpwl [expr {max($hpwl, $net_hpwl)}]
            set load [expr {max($load, $net_load)}]
            incr net_count
        }
        puts [format "%-32s %6d %6d %9d %9.1f %9.2f %9.1f" $key $pin_count($key) $net_count $fanout $hpwl $load $worst($key)]
    }
}
# List the nets, worst first
array set net_pins {}
array set net_row {}
foreach row $rows {
    set net [lindex $row 1]
    incr net_pins($net)
    if {![info exists net_row($net)] || [lindex $row 10] > [lindex $net_row($net) 10]} {
        set net_row($net) $row
    }
}
puts ""
puts [format "%-40s %-18s %-22s %-24s %5s %6s %8s %8s %8s %8s %8s %8s  %s" net driver master kind pins fanout \
    "hpwl um" "wire um" "load fF" "report" "sta ps" "drv ps" origin]
foreach net [lsort -command {apply {{a b} {
    expr {[lindex $::net_row($a) 9] < [lindex $::net_row($b) 9] ? 1 : -1}
}}} [array names net_row]] {
    lassign $net_row($net) name net driver master kind fanout hpwl routed load slew sta_slew driver_slew
    puts [format "%-40s %-18s %-22s %-24s %5d %6d %8.1f %8s %8.2f %8.1f %8.1f %8.1f  %s" $net $driver $master $kind \
        $net_pins($net) $fanout $hpwl [expr {$routed eq "" ? "-" : [format %.1f $routed]}] $load $slew \
        $sta_slew $driver_slew [origin $driver]]
}

summary "driver master" 3
summary "driver kind" 4
if {$stage_list ne ""} {
    set index 0
    foreach row $rows {
        lset rows $index end+1 [lindex [origin [lindex $row 2]] 0]
        incr index
    }
    summary "first stage of the driver" 12
}
puts ""
puts "Largest values are per group. Unresolved names: 0"
