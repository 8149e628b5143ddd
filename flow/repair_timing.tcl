# Setup repair at the slow corner

source flow/load.tcl
open_stage detail_place
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup over the whole negative slack, then legalize the changes
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage repair_timing
