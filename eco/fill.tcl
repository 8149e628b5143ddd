# ECO filler cells

source flow/backend_load.tcl
open_stage eco_swap

# Fill every gap as the frozen flow's fill stage does
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

save_stage fill
