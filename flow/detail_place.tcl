# Detailed placement

source flow/load.tcl
open_stage repair_design

# Legalize, then flip cells to shorten wires
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
