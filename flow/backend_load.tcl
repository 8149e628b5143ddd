# Back-end stage setup

# Stages read and write build/flow, or the folder given in BACKEND_DIR (an
# ECO's), else in FLOW_DIR (a release's build folder)
set flow_dir build/flow
if {[info exists ::env(BACKEND_DIR)]} {
    set flow_dir $::env(BACKEND_DIR)
} elseif {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64}
file mkdir $flow_dir/reports

# Read the slow and fast corners, or the one given in BACKEND_CORNER. The
# SRAM views are typical only, so each corner gets the same one and the SDC
# derates it.
set corner_processes {slow SS fast FF}
if {[info exists ::env(BACKEND_CORNER)]} {
    set corner_processes [list $::env(BACKEND_CORNER) [dict get $corner_processes $::env(BACKEND_CORNER)]]
}
define_corners {*}[dict keys $corner_processes]
source $platform_dir/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} $corner_processes {
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $library_dates {
            set file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# Open a stage with constraints and wire estimates. After the tree is built
# the SDC counts port budgets from the propagated clock arrival.
proc open_stage {name {clock_tree_built 1}} {
    global flow_dir platform_dir
    read_db $flow_dir/$name.odb
    set ::clock_tree_built $clock_tree_built
    read_sdc constraints/func.sdc

    # Free scan_en, which the SDC holds low. Repair then sizes its tree for
    # slew and fixes hold on the shift paths, which sign-off checks too.
    unset_case_analysis [get_ports scan_en]
    set_max_fanout 32 [current_design]
    source $platform_dir/setRC.tcl

    # Estimate clock wires on M5 rather than the platform's average
    set_wire_rc -clock -layer M5

    # Route the trunk and the upper tree on M6 and M7, where their long runs
    # see the least resistance. The router takes only nets that drive clock
    # buffers and gates as clock nets, so the leaf nets stay on M2 to M7.
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

# Free the HB delay cells for hold repair
proc allow_hold_cells {} {
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

# Report setup and hold at both corners, in ps
proc report_stage_timing {title} {
    puts $title
    foreach corner [dict keys $::corner_processes] {
        puts [format "  %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}

# Put new cells on the supply nets before saving
proc save_stage {name} {
    global flow_dir
    global_connect
    write_db $flow_dir/$name.odb
    puts "Saved $flow_dir/$name.odb"
}

# Rename each net that shares its name with an instance, such as a clock
# buffer and the net it drives. The SPEF reader takes that net's nodes for
# pins of the instance and drops their parasitics (STA-1652).
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "Renamed $renamed nets that shared a name with an instance"
}
