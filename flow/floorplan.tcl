# Floorplan

source flow/load.tcl
open_stage synth

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Size the core for the starting utilization. The outline, margin included,
# is 1.6 times as tall as it is wide, so the core width solves
# 1.6 w^2 + 1.2 m w - A = 0 for core area A and margin m.
set utilization 0.56
set aspect 1.6
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {(-1.2 * $margin + sqrt(1.44 * $margin * $margin + 6.4 * $core_area)) / 3.2}]
set core_height [expr {$aspect * ($core_width + 2 * $margin) - 2 * $margin}]

# Snap the core to whole sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the derivation against the core as built
set core [$block getCoreArea]
set built_width [expr {[$core dx] / double($dbu)}]
set built_height [expr {[$core dy] / double($dbu)}]
puts "Floorplan derivation"
puts [format "  standard cells   %6d cells  %9.1f um2" $cell_count $cell_area]
puts [format "  macros           %6d        %9.1f um2" $macro_count $macro_area]
puts [format "  core area        (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $utilization $core_area]
puts [format "  core             %.3f x %.3f um" $built_width $built_height]
puts [format "  die              %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "  utilization      %.2f %%" [expr {100 * ($cell_area + $macro_area) / ($built_width * $built_height)}]]

# Supply nets, which every stage connects new cells to
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage floorplan
