# Global placement

source flow/load.tcl
open_stage scan_replace
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop the synthesis buffers, since repair sizes its own. The scan_en tree
# stays. The list must not be empty, or remove_buffers strips every buffer.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_en_* [$inst getName]]} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}
set scan_buffers [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] scan_en_*]]
if {!$scan_buffers} {
    error "The scan_en tree was removed with the synthesis buffers"
}
puts "Kept $scan_buffers scan_en buffers"

# Give each region of loads its own tie cell
repair_tie_fanout -separation 10 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 10 TIEHIx1_ASAP7_75t_L/H

# Buffer every port. buffer_ports skips inputs under case analysis, so
# scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Spread the cells over the free rows with room to repair
global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

save_stage global_place
