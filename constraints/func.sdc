# Functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 889 [get_ports clk]

# The configuration clock is the core clock gated on every other cycle by the
# ICG in the clock and reset block, so it is defined on that cell's output.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins {u_clock_reset.u_cfg_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift off, so that the scan flip-flops and clock gates take their
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry twice the margin.
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Ports by interface
set lane_inputs [get_ports {lane_req_valid* lane_req_data*}]
set lane_outputs [get_ports {lane_req_ready* lane_rsp_valid* lane_rsp_data*}]
set iommu_inputs [get_ports {fault_ready inval_valid inval_data*}]
set iommu_outputs [get_ports {fault_valid fault_data* inval_ready}]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready}]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 $lane_outputs
set_load 2.0 $iommu_outputs
set_load 4.0 $axi_outputs
set_load 4.0 $axil_outputs
set_load 4.0 [get_ports {cfg_phase scan_out*}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Lookup lanes
set_input_delay {*}$core_clock -max 355 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 355 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# Fault stream and invalidation
set_input_delay {*}$core_clock -max 355 $iommu_inputs
set_input_delay {*}$core_clock -min 0 $iommu_inputs
set_output_delay {*}$core_clock -max 355 $iommu_outputs
set_output_delay {*}$core_clock -min 0 $iommu_outputs

# AXI4 read master
set_input_delay {*}$core_clock -max 480 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 480 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# Divided-clock phase
set_output_delay {*}$core_clock -max 445 [get_ports cfg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_phase]

# Scan ports carry nothing while scan_en is low. They get the lane budget so
# that the chain ends stay timed like any synchronous port.
set_input_delay {*}$core_clock -max 355 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 355 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# AXI4-Lite slave. The SoC's master runs on clk, clocked at the mean clk
# arrival, with cfg_phase as its enable, so its budgets count from clk. The
# master launches and samples only at the clk edges that end a cycle with
# cfg_phase high, which are the rising edges of cfg_clk.
set_input_delay {*}$core_clock -max 890 $axil_inputs
set_input_delay {*}$core_clock -min 0 $axil_inputs
set_output_delay {*}$core_clock -max 890 $axil_outputs
set_output_delay {*}$core_clock -min 0 $axil_outputs

# Two-cycle paths between the AXI4-Lite master's clk flip-flops and the
# slave's cfg_clk registers: data launched at a cfg_clk edge is next sampled at
# the following cfg_clk edge, 1,778 ps later, and the hold check stays at the
# launching edge. The proof is in scripts/check_axil_paths.tcl, which also
# checks that only cfg_clk registers meet the port.
set_multicycle_path -setup -start 2 -from $axil_inputs -to [get_clocks cfg_clk]
set_multicycle_path -hold -start 1 -from $axil_inputs -to [get_clocks cfg_clk]
set_multicycle_path -setup -end 2 -from [get_clocks cfg_clk] -to $axil_outputs
set_multicycle_path -hold -end 1 -from [get_clocks cfg_clk] -to $axil_outputs

# Both resets are asynchronous and enter two-stage synchronizers. Bound the
# wire to the first stage to one core cycle, and drop the hold check, which
# the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
