# Scan shift mode, times in ps and loads in fF

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# scan_en forces the configuration clock gate open, so that clock follows the
# core clock while shifting. It is defined on the gate output as in func.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 \
    [get_pins {u_clock_reset.u_cfg_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift on, so that every scan flip-flop takes SI.
set_case_analysis 1 [get_ports scan_en]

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
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set iommu_inputs [get_ports {lane_req_valid* lane_req_data* fault_ready inval_valid inval_data*}]
set iommu_outputs [get_ports {lane_req_ready* lane_rsp_valid* lane_rsp_data* fault_valid fault_data* inval_ready}]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready}]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 $scan_outputs
set_load 2.0 $iommu_outputs
set_load 4.0 $axi_outputs
set_load 4.0 $axil_outputs
set_load 4.0 [get_ports cfg_phase]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Scan data
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Functional ports only reach the D side of scan flip-flops while shifting.
# They get the scan budget, so that none of them reads as asynchronous.
set_input_delay {*}$core_clock -max 4000 $iommu_inputs
set_input_delay {*}$core_clock -min 0 $iommu_inputs
set_output_delay {*}$core_clock -max 4000 $iommu_outputs
set_output_delay {*}$core_clock -min 0 $iommu_outputs
set_input_delay {*}$core_clock -max 4000 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 4000 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs
set_output_delay {*}$core_clock -max 4000 [get_ports cfg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_phase]
# The AXI4-Lite ports count from clk, like the SoC's master that drives them.
set_input_delay {*}$core_clock -max 4000 $axil_inputs
set_input_delay {*}$core_clock -min 0 $axil_inputs
set_output_delay {*}$core_clock -max 4000 $axil_outputs
set_output_delay {*}$core_clock -min 0 $axil_outputs

# Both resets are asynchronous and enter two-stage synchronizers. Bound the
# wire to the first stage to one functional core cycle, and drop the hold
# check, which the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
