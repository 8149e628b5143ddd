# Checks after global placement

source flow/load.tcl
read_db $flow_dir/global_place.odb
set failures {}

# Read the constraints and keep what the reader said
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraint: $line"
    }
}

# Every endpoint is constrained and every register clocked. OpenSTA counts an
# endpoint that only a set_max_delay bounds (the reset synchronizers) as
# unconstrained, so such an endpoint passes if it has a path with a slack.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set section ""
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        if {![string match "*unconstrained endpoints*" $section]} {
            lappend failures "check_setup: $section"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoints*" $section]} continue
    set pin [expr {[string match */* $name] ? [sta::find_pin $name] : [get_ports -quiet $name]}]
    if {$pin eq "" || $pin eq "NULL"} {
        lappend failures "unconstrained: $name, which the timer cannot find"
        continue
    }
    set bounded 0
    foreach path [find_timing_paths -to $pin -path_delay max] {
        if {[get_property $path slack] < 1e9} { set bounded 1 }
    }
    if {!$bounded} {
        lappend failures "unconstrained: $name"
    }
}

# Macros are fixed inside the core, on the grid, turned only about the
# vertical axis, and overlap nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro: $name is turned to [$inst getOrient]"
    }
    foreach {other other_box} $macros {
        lassign $other_box x_min y_min x_max y_max
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
            lappend failures "macro: $name overlaps $other"
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 40} {
    lappend failures "macro: found [expr {[llength $macros] / 2}] macros, expected 20"
}

# Every supply pin is on its supply net, and each grid is in one piece with
# the macros on it. Cells are not legal yet, so rails cannot reach them.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net: $message"
    }
}

# Report
set report [open $flow_dir/reports/ci_place.rpt w]
foreach failure $failures {
    puts "FAIL $failure"
    puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "failed" : "passed"}]
puts "ci-place: [llength $failures] problems, $verdict"
puts $report "ci-place: [llength $failures] problems, $verdict"
close $report
if {[llength $failures]} {
    file rename -force $flow_dir/reports/ci_place.rpt $flow_dir/reports/ci_place.failed
    exit 1
}
