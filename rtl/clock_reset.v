// Clock divider and reset synchronizers

module clock_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire cfg_rst_n,
    input  wire scan_en,
    output wire core_reset,
    output wire cfg_reset,
    output wire cfg_clk,
    output wire cfg_phase
);

    reg phase_q;

    // Synchronize both resets
    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset)
    );

    reset_sync u_cfg_reset_sync (
        .clk        (clk),
        .reset_n_in (cfg_rst_n),
        .reset_out  (cfg_reset)
    );

    // Toggle the gate enable. It is held high in the configuration reset, so
    // the configuration registers load their reset values on every edge.
    always @(posedge clk) begin
        if (cfg_reset)
            phase_q <= 1'b1;
        else
            phase_q <= ~phase_q;
    end

    // Gate clk down to half rate
    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (phase_q),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    assign cfg_phase = phase_q;

endmodule
