# Filler cells

source flow/backend_load.tcl
open_stage eco_timing

# Fill every gap in the rows, with the filler of the threshold voltage of the
# cells beside it. Decap cells are left out, since after routing they can
# break the spacing to wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

save_stage fill
