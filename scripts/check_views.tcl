# Hand-off view check

if {![info exists ::env(BACKEND_CORNER)]} {
    error "check_views.tcl needs BACKEND_CORNER (slow or fast)"
}
source flow/backend_load.tcl
set corner $::env(BACKEND_CORNER)
set views_dir $flow_dir/views
set model_file $views_dir/stage2_checker_$corner.lib
if {[info exists ::env(TIMING_MODEL)]} {
    set model_file $::env(TIMING_MODEL)
}
set abstract_file $views_dir/stage2_checker.lef
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# Ports by interface, with the load that the functional SDC gives outputs
set input_ports {
    lane_req_valid[0] lane_req_data[100] lane_req_data[300]
    fault_ready inval_valid inval_data[12]
    m_axi_arready m_axi_rvalid m_axi_rdata[64] m_axi_rid[2] m_axi_rlast
    s_axil_awvalid s_axil_wdata[7] s_axil_araddr[4] s_axil_rready
}
set output_loads {
    lane_req_ready[1] 2.0 lane_rsp_valid[2] 2.0 lane_rsp_data[5] 2.0 lane_rsp_data[200] 2.0
    fault_valid 2.0 fault_data[0] 2.0 inval_ready 2.0
    m_axi_arvalid 4.0 m_axi_araddr[20] 4.0 m_axi_arid[0] 4.0
    s_axil_bvalid 4.0 s_axil_arready 4.0 s_axil_rdata[3] 4.0
    cfg_phase 4.0
}

# Read the Liberty model into pin -> timing type -> table -> {index values}
proc read_model {path} {
    set model {}
    set source [open $path]
    set pin ""
    set number 0
    while {[gets $source line] >= 0} {
        incr number
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            dict set model $pin capacitance ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> value] && $pin ne ""} {
            dict set model $pin capacitance $value
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(\S+\)\s*\{} $line -> table]} {
            set index ""
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
        } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
            if {$pin eq "" || $type eq ""} {
                close $source
                error "$path:$number: values outside a pin's timing group"
            }
            set numbers [split [string map {" " ""} $values] ,]
            foreach value $numbers {
                if {![string is double -strict $value]} {
                    close $source
                    error "$path:$number: unparsed value '$value'"
                }
            }
            dict set model $pin $type $table [list [split [string map {" " ""} $index] ,] $numbers]
        }
    }
    close $source
    return $model
}

# Look up a model table at a load, straight-line beyond its ends
proc table_value {entry load} {
    lassign $entry index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set i 0
    while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x1 [lindex $index $i]
    set x2 [lindex $index [expr {$i + 1}]]
    set y1 [lindex $values $i]
    set y2 [lindex $values [expr {$i + 1}]]
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Look up a model figure, or fail when it is missing
proc model_value {pin type table {load ""}} {
    if {![dict exists $::model $pin $type $table]} {
        fail "$pin: the model has no $type $table arc"
        return ""
    }
    return [table_value [dict get $::model $pin $type $table] $load]
}

# Read the abstract into its outline, pin shapes and obstructions
proc read_abstract {path} {
    set abstract [dict create pins {}]
    set obs {}
    set source [open $path]
    set pin ""
    set in_obs 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set abstract size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set abstract pins $pin {}
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            if {$in_obs} {
                dict lappend obs $layer [list $x1 $y1 $x2 $y2]
            } else {
                dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list [list $layer $x1 $y1 $x2 $y2]]]
            }
        } elseif {[regexp {^\s*(RECT|POLYGON)\b} $line]} {
            error "$path: unparsed shape: $line"
        }
    }
    close $source
    dict set abstract obs $obs
    return $abstract
}

# Sum the area that two rectangles share
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Judge a model figure against the flat block's own, derated as the SDC says
proc compare {label model flat nominal} {
    if {$model eq "" || $flat eq ""} {
        if {$flat eq ""} {
            fail "$label: the flat block has no constrained path"
        }
        return
    }
    set difference [expr {$model - $flat}]
    set allowed [expr {max(0.5, 0.01 * abs($flat))}]
    set verdict [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
    puts [format "  %-44s model %9.2f  flat %9.2f  diff %7.2f  %s   nominal %9.2f  OCV %6.2f" \
        $label $model $flat $difference $verdict $nominal [expr {$flat - $nominal}]]
    if {$verdict ne "pass"} {
        incr ::failures
    }
    lappend ::ocv_gaps [expr {abs($flat - $nominal)}]
}

# Read the model
puts "Reading $model_file"
if {![file exists $model_file]} {
    fail "no model $model_file"
    exit 1
}
if {[catch {read_model $model_file} model]} {
    fail "model not read: $model"
    exit 1
}
puts "  [dict size $model] pins"

# Check the abstract once, with the slow corner
read_db $flow_dir/final.odb
if {$corner eq "slow"} {
    puts "Reading $abstract_file"
    if {![file exists $abstract_file]} {
        fail "no abstract $abstract_file"
    } elseif {[catch {read_abstract $abstract_file} abstract]} {
        fail "abstract not read: $abstract"
    } else {
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set units [$block getDbUnitsPerMicron]
        set width [expr {double([$die dx]) / $units}]
        set height [expr {double([$die dy]) / $units}]
        lassign [dict get $abstract size] lef_width lef_height
        puts [format "  size %.3f by %.3f um, outline %.3f by %.3f um" $lef_width $lef_height $width $height]
        if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
            fail "abstract size differs from the die"
        }

        # Count signal pins by layer and edge
        set ports {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                lappend ports [$term getName]
            }
        }
        set counts {}
        foreach port $ports {
            if {![dict exists $abstract pins $port]} {
                fail "$port has no PIN"
                continue
            }
            set shapes [dict get $abstract pins $port]
            if {[llength $shapes] == 0} {
                fail "$port has no shape"
                continue
            }
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                if {$x1 == 0} {
                    set edge west
                } elseif {abs($x2 - $width) < 0.001} {
                    set edge east
                } elseif {$y1 == 0} {
                    set edge south
                } elseif {abs($y2 - $height) < 0.001} {
                    set edge north
                } else {
                    fail "$port: shape $x1 $y1 $x2 $y2 on $layer is off the edges"
                    continue
                }
                dict incr counts "$edge $layer"
            }
        }
        set signal_pins [expr {[dict size [dict get $abstract pins]] - 2}]
        puts "  [llength $ports] signal ports in the database, $signal_pins signal PINs in the abstract"
        if {$signal_pins != [llength $ports]} {
            fail "abstract has $signal_pins signal PINs for [llength $ports] ports"
        }
        foreach key [lsort [dict keys $counts]] {
            puts [format "  %-12s %5d pins" $key [dict get $counts $key]]
        }

        # Check the supply pins on M8 and M9
        foreach supply {VDD VSS} {
            if {![dict exists $abstract pins $supply]} {
                fail "no $supply PIN"
                continue
            }
            foreach layer {M8 M9} {
                set shapes [lsearch -all -inline -index 0 [dict get $abstract pins $supply] $layer]
                puts "  $supply [llength $shapes] shapes on $layer"
                if {[llength $shapes] == 0} {
                    fail "$supply has no $layer shape"
                }
            }
        }

        # Check that the obstructions cover M1 to M7, and M8 and M9 but the supply pins
        set outline [list 0 0 $width $height]
        set outline_area [expr {$width * $height}]
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            if {![dict exists $abstract obs $layer]} {
                fail "no obstruction on $layer"
                continue
            }
            set covered 0.0
            foreach rect [dict get $abstract obs $layer] {
                set covered [expr {$covered + [overlap $rect $outline]}]
            }
            set supply_area 0.0
            set clash 0.0
            if {$layer in {M8 M9}} {
                foreach supply {VDD VSS} {
                    foreach shape [lsearch -all -inline -index 0 [dict get $abstract pins $supply] $layer] {
                        set pin_rect [lrange $shape 1 4]
                        set supply_area [expr {$supply_area + [overlap $pin_rect $outline]}]
                        foreach rect [dict get $abstract obs $layer] {
                            set clash [expr {$clash + [overlap $rect $pin_rect]}]
                        }
                    }
                }
            }
            set open [expr {$outline_area - $covered - $supply_area}]
            puts [format "  OBS %-3s %4d rects, %10.1f um2 covered, %8.1f um2 of supply pins, %.3f um2 open, %.3f um2 over pins" \
                $layer [llength [dict get $abstract obs $layer]] $covered $supply_area $open $clash]
            if {abs($open) > 0.01 || $clash > 0.01} {
                fail "obstructions on $layer leave [format %.3f $open] um2 open or cover [format %.3f $clash] um2 of pins"
            }
        }
    }
}

# Time the flat block with the views SDC. write_timing_model drops the port
# delays while it writes the model, so they are dropped here too.
set source [open $views_dir/views_$corner.sdc]
set text [read $source]
close $source
set removed [regsub -all -line {^set_(input|output)_delay .*$} $text {} text]
if {$removed == 0} {
    fail "no port delay found in $views_dir/views_$corner.sdc"
}
set flat_sdc $views_dir/check_$corner.sdc
set target [open $flat_sdc w]
puts $target $text
close $target
set ::clock_tree_built 1
read_sdc $flat_sdc
read_spef -corner $corner $flow_dir/final.spef
set_input_delay 0 -clock clk [get_ports $input_ports]
set_output_delay 0 -clock clk [get_ports [dict keys $output_loads]]
foreach {port load} $output_loads {
    set_load $load [get_ports $port]
}

# Measure the flat figures, in ps, that each model arc stands for
proc flat_input {port edge side} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -scenes $::corner]
    set worst ""
    foreach path_end $ends {
        set data [expr {[$path_end data_arrival_time] * 1e12}]
        set clock [expr {[$path_end target_clk_delay] * 1e12}]
        set margin [expr {[$path_end margin] * 1e12}]
        set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc flat_output {port edge} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -scenes $::corner]
    set worst ""
    foreach path_end $ends {
        set value [expr {[$path_end data_arrival_time] * 1e12}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Find the clock's earliest and latest arrival over its registers, by source edge
proc flat_insertion {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock prop} [$path tag] -> mark]} continue
                    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {([$path arrival] - [[sta::find_clock clk] time $source_edge]) * 1e12}]
                    set key "$source_edge $side"
                    if {![dict exists $found $key]} {
                        dict set found $key $time
                    } else {
                        dict set found $key [tcl::mathfunc::$side [dict get $found $key] $time]
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

# Measure with the views SDC's derates, then without them
set figures {}
foreach setting {derated nominal} {
    if {$setting eq "nominal"} {
        unset_timing_derate
    }
    puts "Timing the flat block at $corner, $setting"
    foreach port $input_ports {
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set figures $setting "$port $side $edge" [flat_input $port $edge $side]
            }
        }
        puts "  $port"
    }
    foreach port [dict keys $output_loads] {
        foreach edge {rise fall} {
            dict set figures $setting "$port out $edge" [flat_output $port $edge]
        }
        puts "  $port"
    }
    dict for {key value} [flat_insertion] {
        dict set figures $setting "clk $key" $value
    }
}

# Compare each arc with the derated flat block at the same corner
proc flat_figure {key} {
    return [list [dict get $::figures derated $key] [dict get $::figures nominal $key]]
}
set ocv_gaps {}
puts "Comparing the $corner model with the flat block's derated timing (within 1% or 0.5 ps)"
foreach port $input_ports {
    foreach side {max min} type {setup_rising hold_rising} {
        foreach edge {rise fall} {
            compare "$port $type $edge" [model_value $port $type ${edge}_constraint] {*}[flat_figure "$port $side $edge"]
        }
    }
}
foreach {port load} $output_loads {
    set capacitance [dict get $model $port capacitance]
    if {$capacitance eq ""} {
        fail "$port has no capacitance in the model"
        continue
    }
    foreach edge {rise fall} {
        set value [model_value $port rising_edge cell_$edge [expr {$capacitance + $load}]]
        compare "$port clock to output $edge at $load fF" $value {*}[flat_figure "$port out $edge"]
    }
}
foreach side {min max} {
    foreach edge {rise fall} {
        set key "clk $edge $side"
        if {![dict exists $figures nominal $key]} {
            fail "clk: no $edge arrival at the registers"
            continue
        }
        compare "clk ${side}_clock_tree_path $edge" [model_value clk ${side}_clock_tree_path cell_$edge] {*}[flat_figure $key]
    }
}

# Give the verdict
puts [format "Largest gap between the derated and the nominal flat figures: %.1f ps" [tcl::mathfunc::max 0 {*}$ocv_gaps]]
if {$failures} {
    puts "Views check at $corner FAILED: $failures failures"
    exit 1
}
puts "Views check at $corner passed"
