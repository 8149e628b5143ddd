// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    reg first_stage;
    reg second_stage;

    // Pass the port level through two flip-flops
    always @(posedge clk) begin
        first_stage <= ~reset_n_in;
        second_stage <= first_stage;
    end

    assign reset_out = second_stage;

endmodule
