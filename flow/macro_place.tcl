# Macro placement

source flow/load.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Channels narrower than this get rows without taps
set min_channel $macro_min_channel

# Find every macro by its master and its place in the hierarchy
set macro_roles {
    fakeram7_64x256   {g_tlb\[(\d)\]\.u_tlb_bank\.u_(tag|desc)_ram\.u_macro}
    fakeram7_256x32   {g_owner\[(\d)\]\.u_owner_bank\.u_(tag)_ram\.u_macro}
    fakeram_256x128   {g_owner\[(\d)\]\.u_owner_bank\.u_(record)_ram\.u_macro|u_walk_cache\.u_way(\d)_(ram)\.u_macro}
    fakeregfile_64x64 {u_fault_queue\.u_(low|high)_(ram)\.u_macro}
}
array set macro_by_role {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $macro_roles $master]
        || ![regexp -- [dict get $macro_roles $master] $name -> first second third fourth]} {
        error "Macro $name ($master) has no place in the floorplan"
    }
    set role [join [lsearch -all -inline -not [list $first $second $third $fourth] {}] .]
    set macro_by_role($master.$role) $inst
}
puts "Found [array size macro_by_role] macros"
if {[array size macro_by_role] != 20} {
    error "Expected 20 macros, found [array size macro_by_role]"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one macro with its lower left corner near x y, inside the core. The
# corner goes on the site grid in x and on the M4 track pitch in y, so that
# the west edge pins sit on tracks in either orientation. MY puts them east.
# Abutting macros count as overlapping here, so the check below stands in.
proc put_macro {inst x y orientation} {
    global core_left core_bottom core_right core_top
    lassign [macro_size $inst] width height
    set x [expr {min(max($x, $core_left), $core_right - $width)}]
    set y [expr {min(max($y, $core_bottom), $core_top - $height)}]
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    if {$x + $width > $core_right + 1e-6} { set x [expr {$x - 0.054}] }
    if {$y + $height > $core_top + 1e-6} { set y [expr {$y - 0.048}] }
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact -allow_overlap
    $inst setPlacementStatus FIRM
    puts [format "  %-48s %-4s at (%7.3f, %7.3f) size %6.2f x %6.2f" [string map {\\ {}} $name] $orientation $x $y $width $height]
    return [list $x $y]
}

# North band: four TLB banks side by side, each a tag macro above its
# descriptor macro, pins east into the bank channel.
lassign [macro_size $macro_by_role(fakeram7_64x256.0.tag)] tlb_width tlb_height
set tlb_pitch [expr {$core_width / 4.0}]
set tlb_channel [expr {$tlb_pitch - $tlb_width}]
puts [format "TLB banks: pitch %.2f um, channel %.2f um" $tlb_pitch $tlb_channel]
if {$tlb_channel < $min_channel} {
    error "TLB bank channel of $tlb_channel um is below $min_channel um: the core is too narrow"
}
# A gap between tag and descriptor macros lets the router reach the tag
# macro's lowest pins: abutted, they left four M4 spacing markers. The
# tapcell halo keeps rows out of it.
set tlb_gap $macro_tlb_gap
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$core_left + $bank * $tlb_pitch}]
    lassign [put_macro $macro_by_role(fakeram7_64x256.$bank.tag) $x [expr {$core_top - $tlb_height}] MY] x y
    lassign [put_macro $macro_by_role(fakeram7_64x256.$bank.desc) $x [expr {$y - $tlb_height - $tlb_gap}] MY] x tlb_bottom
}

# South band: four ownership banks, each a tag macro (pins east) and a record
# macro (pins west) facing a shared channel. A gap in the middle of the band
# carries the south pins up to the middle band.
lassign [macro_size $macro_by_role(fakeram7_256x32.0.tag)] tag_width tag_height
lassign [macro_size $macro_by_role(fakeram_256x128.0.record)] record_width record_height
set pin_gap $macro_pin_gap
set owner_channel [expr {max($min_channel, ($core_width - 4 * ($tag_width + $record_width) - $pin_gap) / 4.0)}]
set pin_gap [expr {$core_width - 4 * ($tag_width + $record_width + $owner_channel)}]
puts [format "Ownership banks: channel %.2f um, pin gap %.2f um" $owner_channel $pin_gap]
if {$pin_gap < $min_channel} {
    error "South pin gap of $pin_gap um is below $min_channel um: the core is too narrow"
}
set x $core_left
for {set bank 0} {$bank < 4} {incr bank} {
    if {$bank == 2} {
        set x [expr {$x + $pin_gap}]
    }
    lassign [put_macro $macro_by_role(fakeram7_256x32.$bank.tag) $x $core_bottom MY] x y
    set x [expr {$x + $tag_width + $owner_channel}]
    lassign [put_macro $macro_by_role(fakeram_256x128.$bank.record) $x $core_bottom R0] x y
    set x [expr {$x + $record_width}]
}

# Middle band, east: the walk cache flush with the core edge, both ways
# facing the walker across a shared channel.
set middle_bottom [expr {$core_bottom + $record_height}]
set middle_top $tlb_bottom
set walk_channel $macro_walk_channel
set walk_y [expr {($middle_bottom + $middle_top - $record_height) / 2.0}]
puts [format "Middle band: %.2f to %.2f um, walk cache at %.2f um" $middle_bottom $middle_top $walk_y]
if {$walk_y - $middle_bottom < $min_channel} {
    error "The middle band is too low for the walk cache"
}
put_macro $macro_by_role(fakeram_256x128.0.ram) [expr {$core_right - 2 * $record_width - $walk_channel}] $walk_y MY
put_macro $macro_by_role(fakeram_256x128.1.ram) [expr {$core_right - $record_width}] $walk_y R0

# Middle band, west: the fault queue flush with the core edge on top of the
# ownership band, beside the fault port.
lassign [macro_size $macro_by_role(fakeregfile_64x64.low.ram)] fault_width fault_height
set fault_channel $macro_fault_channel
put_macro $macro_by_role(fakeregfile_64x64.low.ram) $core_left $middle_bottom MY
put_macro $macro_by_role(fakeregfile_64x64.high.ram) [expr {$core_left + $fault_width + $fault_channel}] $middle_bottom R0

# Check that every macro lies in the core and overlaps no other
set boxes {}
foreach {role inst} [array get macro_by_role] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
        lassign $other_box x_min y_min x_max y_max
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Placed [expr {[llength $boxes] / 2}] macros inside the core without overlap"

save_stage macro_place
