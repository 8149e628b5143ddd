# Instance boxes of a database for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then every instance by kind
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPhysicalOnly]} {
        continue
    }
    set box [$inst getBBox]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
        continue
    } elseif {[string match "ICG*" $name] || [string match "*clk*" [$inst getName]]} {
        set kind clock
    } elseif {[string match "SDF*" $name] || [string match "DFF*" $name] || [string match "DLL*" $name]} {
        set kind flop
    } else {
        set kind logic
    }
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "layout_boxes: wrote $::env(PICTURE_BOXES)"
