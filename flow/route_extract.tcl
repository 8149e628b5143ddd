# Extraction of the routed layout for the ECO

source flow/backend_load.tcl
open_stage detail_route
set block [ord::get_db_block]

# Rename each net that shares its name with an instance
rename_instance_nets

# Save before extracting, since extraction drops the router's patches and
# the ECO's router then finds the nets broken
save_stage route_extract

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route_extract.spef
