# Setup repair at the slow corner

source flow/load.tcl
open_stage detail_place
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup to a margin of 10 ps over every endpoint, since legalization
# and the clock tree take some of it back, then legalize the changes
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage repair_timing
