# Electrical repair

source flow/load.tcl
open_stage global_place
estimate_parasitics -placement

# Fix slew, capacitance and fanout, and buffer the long wires of the crossings
repair_design -verbose
report_design_area

save_stage repair_design
