# Extraction of the routed layout for the ECO

source flow/backend_load.tcl
open_stage detail_route
set block [ord::get_db_block]

# Rename each net that shares its name with an instance, since the SPEF
# reader drops the parasitics of such a net (STA-1652)
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Save before extracting, since extraction drops the router's patches and
# the ECO's router then finds the nets broken
save_stage route_extract

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route_extract.spef
