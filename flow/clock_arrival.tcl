# Clock arrival at the slow corner

# Arrival of a rising clk edge at a pin at the slow corner, midway between
# early and late, in ps
proc slow_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ (clk|cfg_clk) \^ } [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Mean slow-corner arrival at the registers that drive a macro and take its outputs
proc neighbour_arrival {inst} {
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set times {}
    foreach register [lsort -unique $registers] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {![llength $clock_pin]} continue
        set time [slow_arrival $clock_pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}
