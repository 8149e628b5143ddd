// Sender credit count

module credit_counter #(
    parameter DEPTH = 4
) (
    input  wire clk,
    input  wire reset,
    input  wire send,
    input  wire credit,
    output wire available,
    output wire full
);

    localparam COUNT_WIDTH = width_of(DEPTH);

    reg [COUNT_WIDTH-1:0] count_q;
    reg                   available_q;

    wire [COUNT_WIDTH-1:0] count_d;

    // bits needed to hold a count up to value
    function integer width_of;
        input integer value;
        integer remaining;
        begin
            width_of = 1;
            remaining = value >> 1;
            while (remaining > 0) begin
                width_of = width_of + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    // count free entries at the receiver
    assign count_d = count_q - {{(COUNT_WIDTH-1){1'b0}}, send} + {{(COUNT_WIDTH-1){1'b0}}, credit};

    always @(posedge clk) begin
        if (reset) begin
            count_q <= DEPTH[COUNT_WIDTH-1:0];
            available_q <= 1'b1;
        end else begin
            count_q <= count_d;
            available_q <= |count_d;
        end
    end

    assign available = available_q;
    assign full = (count_q == DEPTH[COUNT_WIDTH-1:0]);

endmodule
