// Credit-returning queue

module credit_queue #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             push_valid,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             credit,
    output wire             empty
);

    // The entries shift towards entry 0, so the head always comes straight
    // from a register and the receiver's first logic level sees no read mux.
    reg  [DEPTH-1:0]       valid_q;
    reg  [WIDTH*DEPTH-1:0] entry_q;
    reg                    credit_q;

    wire [DEPTH-1:0] valid_above;
    wire [DEPTH-1:0] valid_below;

    assign valid_above = {1'b0, valid_q[DEPTH-1:1]};
    assign valid_below = {valid_q[DEPTH-2:0], 1'b1};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire fill;
            wire slot;

            // choose the slot that takes the pushed word
            assign slot = pop ? (valid_q[i] & ~valid_above[i]) : (~valid_q[i] & valid_below[i]);
            assign fill = push_valid & slot;

            // track occupancy
            always @(posedge clk) begin
                if (reset)
                    valid_q[i] <= 1'b0;
                else if (pop & ~push_valid)
                    valid_q[i] <= valid_above[i];
                else if (push_valid & ~pop)
                    valid_q[i] <= valid_below[i];
            end

            // load the entry
            if (i < DEPTH - 1) begin : g_shift
                always @(posedge clk) begin
                    if (pop & valid_above[i])
                        entry_q[i*WIDTH +: WIDTH] <= entry_q[(i+1)*WIDTH +: WIDTH];
                    else if (fill)
                        entry_q[i*WIDTH +: WIDTH] <= push_data;
                end
            end else begin : g_last
                always @(posedge clk) begin
                    if (fill)
                        entry_q[i*WIDTH +: WIDTH] <= push_data;
                end
            end
        end
    endgenerate

    // return a credit after each pop
    always @(posedge clk) begin
        if (reset)
            credit_q <= 1'b0;
        else
            credit_q <= pop;
    end

    assign head_valid = valid_q[0];
    assign head_data = entry_q[WIDTH-1:0];
    assign credit = credit_q;
    assign empty = ~valid_q[0];

endmodule
