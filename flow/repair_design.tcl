# Electrical repair

source flow/load.tcl
open_stage global_place
estimate_parasitics -placement

# Fix slew, capacitance and fanout, and buffer the long wires of the crossings.
# Repair to 20% inside the slew and load limits, since routed nets come out
# longer than the placement estimate and sign-off reads them extracted.
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_design_area

save_stage repair_design
