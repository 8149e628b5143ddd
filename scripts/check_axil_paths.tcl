# AXI4-Lite port register check

# The two-cycle AXI4-Lite paths of constraints/func.sdc are true only while
# cfg_clk registers alone meet the port, so this fails on any path from or to
# a clk register, or straight through the block.

# Load the synthesized netlist, or the database in AXIL_ODB
if {![info exists ::env(AXIL_ODB)]} {
    set ::env(AXIL_ODB) build/flow/synth.odb
}
set ::env(BACKEND_CORNER) slow
source flow/backend_load.tcl
read_db $::env(AXIL_ODB)
set ::clock_tree_built 0
read_sdc constraints/func.sdc

# Collect the port
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
if {[llength $axil_inputs] != 65 || [llength $axil_outputs] != 41} {
    error "check_axil_paths: found [llength $axil_inputs] AXI4-Lite inputs and [llength $axil_outputs] outputs, expected 65 and 41"
}

proc count_paths {args} {
    return [llength [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

# Count endpoints in each direction
set failed 0
foreach {label expect from to} [list \
        "AXI4-Lite inputs to clk registers" none $axil_inputs [get_clocks clk] \
        "AXI4-Lite inputs to output ports" none $axil_inputs [all_outputs] \
        "clk registers to AXI4-Lite outputs" none [get_clocks clk] $axil_outputs \
        "AXI4-Lite inputs to cfg_clk registers" some $axil_inputs [get_clocks cfg_clk] \
        "cfg_clk registers to AXI4-Lite outputs" some [get_clocks cfg_clk] $axil_outputs] {
    set found [count_paths -from $from -to $to]
    if {($expect eq "none") != ($found == 0)} {
        puts "check_axil_paths: FAIL $label: $found endpoint paths, expected $expect"
        set failed 1
    } else {
        puts "check_axil_paths: pass $label: $found endpoint paths"
    }
}
if {$failed} {
    error "check_axil_paths: the AXI4-Lite port is not held by cfg_clk registers alone"
}
puts "check_axil_paths: PASS"
