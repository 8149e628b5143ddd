// AXI4-Lite phase check, bound into the testbench
//
// The constraints time the AXI4-Lite port as two-cycle paths between the
// SoC's master, which runs on clk with cfg_phase as its enable, and the
// slave's cfg_clk registers. That holds only if every input and output of the
// port changes at a clk edge that ends a cycle with cfg_phase high, which is a
// rising edge of cfg_clk. This checker fails the run at the first change at
// any other edge.

module axil_phase_check (
    input wire        clk,
    input wire        active,
    input wire        cfg_phase,
    input wire [64:0] port_inputs,
    input wire [40:0] port_outputs
);

    logic        started = 1'b0;
    logic        previous_phase;
    logic [64:0] previous_inputs;
    logic [40:0] previous_outputs;

    // Each edge sees the values of the cycle that it ends; a difference from
    // the cycle before was made at the previous edge, whose cycle's phase
    // is previous_phase.
    always @(posedge clk) begin
        if (active && started && !previous_phase) begin
            if (port_inputs !== previous_inputs)
                $display("BENCH FAIL AXI4-Lite input changed at a clk edge with cfg_phase low (time %0t)", $time);
            if (port_outputs !== previous_outputs)
                $display("BENCH FAIL AXI4-Lite output changed at a clk edge with cfg_phase low (time %0t)", $time);
            if (port_inputs !== previous_inputs || port_outputs !== previous_outputs)
                $error("AXI4-Lite port changed between cfg_clk edges");
        end
        started <= active;
        previous_phase <= cfg_phase;
        previous_inputs <= port_inputs;
        previous_outputs <= port_outputs;
    end

endmodule

bind stage2_checker_tb axil_phase_check u_axil_phase_check (
    .clk          (clk),
    .active       (checks_on),
    .cfg_phase    (cfg_phase),
    .port_inputs  ({s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb,
                    s_axil_bready, s_axil_arvalid, s_axil_araddr, s_axil_rready}),
    .port_outputs ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                    s_axil_rvalid, s_axil_rdata, s_axil_rresp})
);
