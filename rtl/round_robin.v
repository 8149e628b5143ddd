// Round-robin arbiter

module round_robin #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    // Requests above the last grant win first.
    reg  [WIDTH-1:0] above_q;

    wire [WIDTH-1:0] above_request;
    wire [WIDTH-1:0] above_grant;
    wire [WIDTH-1:0] lowest_grant;

    assign above_request = request & above_q;
    assign above_grant = above_request & (~above_request + {{(WIDTH-1){1'b0}}, 1'b1});
    assign lowest_grant = request & (~request + {{(WIDTH-1){1'b0}}, 1'b1});
    assign grant = (|above_request) ? above_grant : lowest_grant;

    // move the priority past the winner
    always @(posedge clk) begin
        if (reset)
            above_q <= {WIDTH{1'b0}};
        else if (|request)
            above_q <= ~(grant | (grant - {{(WIDTH-1){1'b0}}, 1'b1}));
    end

endmodule
