# Instance boxes of a database for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

# With PICTURE_START, cells that the start layout lacks are drawn as eco
set start_names {}
if {[info exists ::env(PICTURE_START)]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(PICTURE_START)
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        dict set start_names [$inst getName] 1
    }
    odb::dbDatabase_destroy $start_db
    if {![dict size $start_names]} {
        error "layout_boxes: $::env(PICTURE_START) holds no cells"
    }
}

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
    if {[dict size $start_names] && ![dict exists $start_names [$inst getName]] && ![$master isBlock]
        && ![string match "FILLER*" $name] && ![string match "TAPCELL*" $name] && ![string match "DECAP*" $name]} {
        set kind eco
    } elseif {[$master isBlock]} {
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
