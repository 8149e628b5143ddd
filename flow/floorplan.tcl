# Floorplan

source flow/load.tcl
open_stage synth

# Fix the outline from the release's settings (flow/settings.tcl)
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline and the synthesized area in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), aspect %.4f" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts [format "Synthesized cells and macros fill %.2f %% of the core before scan and taps" \
    [expr {100 * $cell_area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}]]

# Supply nets, which every stage connects new cells to
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage floorplan
