# Clock insertion delay and skew at one corner

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/cts.odb"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/flow/reports/clock_$corner.rpt"}]

# Targets in ps; each can be set by the environment
proc target {name default} {
    expr {[info exists ::env($name)] ? double($::env($name)) : $default}
}
set insertion_limit [target CLOCK_INSERTION_PS 350.0]
set divided_insertion_limit [target CLOCK_DIVIDED_INSERTION_PS 420.0]
set skew_limit [target CLOCK_SKEW_PS 80.0]
set macro_early_limit [target CLOCK_MACRO_EARLY_PS 35.0]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64}
foreach file [list $odb_file {*}$spef_file] {
    if {![file exists $file]} {
        puts "clock_report: $file does not exist"
        exit 1
    }
}

# Load one corner only, so that no latency mixes two corners
puts "clock_report: reading the $corner corner and $odb_file"
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack -max
source flow/clock_lib.tcl

# Collect the register and macro clock pins by clock
set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
    set result [clock_and_arrival $pin]
    if {![llength $result]} continue
    lassign $result clock time
    dict set arrivals $clock [get_full_name $pin] $time
}
set block [ord::get_db_block]
set unclocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set result [clock_and_arrival [get_pins $name]]
        if {![llength $result]} {
            puts "clock_report: macro clock pin $name is not clocked"
            incr unclocked
            continue
        }
        lassign $result clock time
        dict set arrivals $clock $name $time
        dict set macro_arrivals $name $time
    }
}
if {![dict exists $arrivals clk] || ![dict exists $arrivals cfg_clk]} {
    puts "clock_report: found clocks [dict keys $arrivals], expected clk and cfg_clk"
    exit 1
}

set out [open $report_file w]
proc say {line} {
    global out
    puts $line
    puts $out $line
}
set failures $unclocked
proc judge {ok} {
    global failures
    if {$ok} {
        return "met"
    }
    incr failures
    return "MISSED"
}

# Insertion delay and skew by clock
say "Clock tree at the $corner corner ($odb_file)"
say ""
say [format "%-8s %7s %10s %10s %10s %8s %8s  %s" clock pins earliest latest limit skew limit result]
foreach {clock limit} [list clk $insertion_limit cfg_clk $divided_insertion_limit] {
    set times [dict values [dict get $arrivals $clock]]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set result [judge [expr {$latest <= $limit && $skew <= $skew_limit}]]
    say [format "%-8s %7d %10.1f %10.1f %10.1f %8.1f %8.1f  %s" $clock [llength $times] \
        $earliest $latest $limit $skew $skew_limit $result]
}
dict for {clock pins} $arrivals {
    dict for {name time} $pins {
        lappend extremes [list $time $clock $name]
    }
}
set extremes [lsort -real -index 0 $extremes]
say "  earliest pin [lindex $extremes 0 2] ([lindex $extremes 0 1])"
say "  latest pin   [lindex $extremes end 2] ([lindex $extremes end 1])"

# Each macro clock pin against the flip-flops that drive its inputs and take
# its outputs. The macro may be early by up to the limit, never late.
proc register_arrivals {pins} {
    global arrivals
    set times {}
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach clock [dict keys $arrivals] {
            if {[dict exists $arrivals $clock $name]} {
                lappend times [dict get $arrivals $clock $name]
            }
        }
    }
    return $times
}
proc clock_pins_of {registers} {
    set pins {}
    foreach register $registers {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
say ""
say [format "%-52s %8s %18s %18s %8s  %s" "macro clock pin" arrival "drivers min-max" "receivers min-max" offset result]
dict for {name time} $macro_arrivals {
    set inst [get_cells [file dirname $name]]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set drivers [register_arrivals [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells -flat]]]
    set receivers [register_arrivals [clock_pins_of [get_fanout -from $outputs -endpoints_only -only_cells -flat]]]
    set neighbours [concat $drivers $receivers]
    if {![llength $drivers] || ![llength $receivers]} {
        say "clock_report: $name has no register on one side"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$neighbours] / double([llength $neighbours])}]
    set offset [expr {$time - $mean}]
    set ok [expr {$corner ne "slow" || ($offset >= -$macro_early_limit && $offset <= 0.0)}]
    say [format "%-52s %8.1f %8.1f-%-9.1f %8.1f-%-9.1f %8.1f  %s" $name $time \
        [tcl::mathfunc::min {*}$drivers] [tcl::mathfunc::max {*}$drivers] \
        [tcl::mathfunc::min {*}$receivers] [tcl::mathfunc::max {*}$receivers] $offset [judge $ok]]
}
say ""
say "Offsets are the macro arrival less the mean arrival of its drivers and receivers."
say [format "The macro offset limit (%.0f ps early, never late) binds at the slow corner only." $macro_early_limit]

# Each level of the tree
utl::teeStringBegin
report_clock_levels
puts $out "\n[utl::teeStringEnd]"
close $out

if {$failures} {
    puts "clock_report: $failures targets missed at the $corner corner"
    exit 1
}
puts "clock_report: every target met at the $corner corner"
