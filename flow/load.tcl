# Stage setup

# Stages read and write build/flow, or the folder given in FLOW_DIR
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}
source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64}
file mkdir $flow_dir/reports

# Read the slow corner and the SRAM views
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
        read_liberty $file
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Open the previous stage with constraints and wire estimates
proc open_stage {name} {
    global flow_dir platform_dir
    read_db $flow_dir/$name.odb
    read_sdc constraints/func.sdc

    # Limit fanout in the flow alone. The timing-driven placer's buffers
    # drove up to 115 loads over 100 um of routed wire on the second layout.
    set_max_fanout 32 [current_design]
    source $platform_dir/setRC.tcl
    # Keep repair off the cells that synthesis may not use either
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

# Put new cells on the supply nets before saving
proc save_stage {name} {
    global flow_dir
    global_connect
    write_db $flow_dir/$name.odb
    puts "Saved $flow_dir/$name.odb"
}
