# Filler cells

source flow/backend_load.tcl
open_stage detail_route

# Fill every gap in the rows. Decap cells are left out, since after routing
# they can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

save_stage fill
