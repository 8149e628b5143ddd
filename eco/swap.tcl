# ECO threshold swaps on the routed database: the last setup misses that the
# repair rounds leave are mended by giving cells on the worst path the SLVT
# master of the same function and size. The masters share their footprint and
# pins, so no wire changes; each swap that costs hold below its margin is
# taken back.

source flow/backend_load.tcl
source flow/clock_lib.tcl
open_stage eco_clean
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_fix.spef
}
report_stage_timing "Timing before the threshold swaps"

set setup_margin 4.0
set hold_margin 4.0
set db [ord::get_db]
set block [ord::get_db_block]

proc hold_worst {} {
    expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}
}

set hold_start [hold_worst]
set hold_floor [expr {min($hold_start, $hold_margin)}]
set refused {}
set swapped {}
for {set step 0} {$step < 60} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $setup_margin} break
    # The cell of the largest stage delay on the path that can still take an
    # SLVT master
    set best ""
    set best_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set target [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL}]
            set delay [expr {$arrival - $previous}]
            if {$target ne $master && [$db findMaster $target] ne "NULL"
                && ![string match *xp* $target] && ![string match *x1p* $target]
                && [clock_level $inst] eq "" && ![string match SDF* $master] && ![string match ICG* $master]
                && ![dict exists $refused $name] && $delay > $best_delay} {
                set best $name
                set best_master $master
                set best_target $target
                set best_delay $delay
            }
        }
        set previous $arrival
    }
    if {$best eq ""} {
        puts "eco swap: no cell left to swap on the worst path, slack [format %.1f $slack] ps"
        break
    }
    replace_cell [get_cells $best] $best_target
    if {[hold_worst] < $hold_floor} {
        replace_cell [get_cells $best] $best_master
        dict set refused $best 1
        puts "eco swap: $best to $best_target taken back, hold would fall below [format %.1f $hold_floor] ps"
        continue
    }
    dict set refused $best 1
    lappend swapped $best $best_master $best_target
    puts [format "eco swap: %s %s to %s (stage %.1f ps), worst setup was %.1f ps" $best $best_master $best_target $best_delay $slack]
}
puts "eco swap: [expr {[llength $swapped] / 3}] cells swapped"
report_stage_timing "Timing after the threshold swaps"
save_stage eco_swap
