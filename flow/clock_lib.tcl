# Clock tree procedures

# Clock and arrival of a rising clock edge at a pin in ps, midway between
# early and late, at one corner, or at the only one loaded when given none.
# Returns nothing for an unclocked pin.
proc clock_and_arrival {pin {corner any}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]
                && ($corner eq "any" || $path_corner eq $corner)} {
                dict lappend found $clock [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![dict size $found]} {
        return {}
    }
    set clock [lindex [dict keys $found] 0]
    set times [dict get $found $clock]
    list $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc clock_arrival {pin {corner any}} {
    lindex [clock_and_arrival $pin $corner] 1
}

proc slow_arrival {pin} {
    clock_arrival $pin slow
}

# The registers that drive a macro's inputs and take its outputs
proc macro_neighbours {inst_name} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set pins {}
    foreach register [lsort -unique $registers] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Mean arrival at the registers that a macro exchanges data with
proc neighbour_arrival {inst {corner any}} {
    set times {}
    foreach pin [macro_neighbours [$inst getName]] {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# The level of a clock tree cell, from its name and master, or nothing
proc clock_level {inst} {
    set name [$inst getName]
    if {[regexp {^clock_(trunk|root|branch[0-9]|group|pad|leaf|macro_pad|macro)(_|$)} $name -> level]} {
        return $level
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return gate
    }
    return ""
}

# Print each level's input and output arrival and its own delay at a corner,
# and the arrival at the registers and macro clock pins
proc report_clock_levels {{corner any}} {
    set block [ord::get_db_block]
    set levels {trunk root branch1 branch2 branch3 branch4 group macro_pad macro pad gate leaf}
    foreach inst [$block getInsts] {
        set level [clock_level $inst]
        if {$level eq ""} continue
        lassign [expr {$level eq "gate" ? {CLK GCLK} : {A Y}}] input output
        set in [clock_arrival "[$inst getName]/$input" $corner]
        set out [clock_arrival "[$inst getName]/$output" $corner]
        if {$in eq "" || $out eq ""} continue
        dict lappend found $level [list $in $out [expr {$out - $in}]]
    }
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set time [clock_arrival [get_full_name $pin] $corner]
        if {$time ne ""} {
            lappend registers [list $time $time 0.0]
        }
    }
    dict set found registers $registers
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                set time [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" $corner]
                if {$time ne ""} {
                    lappend macros [list $time $time 0.0]
                }
            }
        }
    }
    dict set found macro_pins $macros
    puts [format "Clock levels at the %s corner, in ps" $corner]
    puts [format "  %-10s %6s %17s %17s %13s" level cells "input arrival" "output arrival" "own delay"]
    foreach level [concat $levels registers macro_pins] {
        if {![dict exists $found $level] || ![llength [dict get $found $level]]} continue
        set entries [dict get $found $level]
        set row [list $level [llength $entries]]
        foreach index {0 1 2} {
            set values [lmap entry $entries {lindex $entry $index}]
            lappend row [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }
        puts [format "  %-10s %6d %8.1f-%-8.1f %8.1f-%-8.1f %6.1f-%-6.1f" {*}$row]
    }
}
