// Receiver queues with a shared entry

module credit_pool #(
    parameter WIDTH = 8,
    parameter SENDERS = 5
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire [SENDERS-1:0]       push_valid,
    input  wire [SENDERS*WIDTH-1:0] push_data,
    input  wire [SENDERS-1:0]       pop,
    output wire [SENDERS-1:0]       head_valid,
    output wire [SENDERS*WIDTH-1:0] head_data,
    output wire [SENDERS-1:0]       second_valid,
    output wire [SENDERS-1:0]       credit
);

    localparam INDEX_WIDTH = 3;

    // Each sender owns two entries. The shared entry is lent to one sender at
    // a time as its third entry, so that a sender that streams sees the whole
    // three-cycle credit loop.
    reg  [SENDERS-1:0]       first_valid_q;
    reg  [SENDERS-1:0]       second_q;
    reg  [SENDERS*WIDTH-1:0] first_q;
    reg  [SENDERS*WIDTH-1:0] second_data_q;
    reg                      lent_q;
    reg  [INDEX_WIDTH-1:0]   holder_q;
    reg                      shared_valid_q;
    reg  [WIDTH-1:0]         shared_q;
    reg  [SENDERS-1:0]       credit_q;

    wire [SENDERS-1:0]       holds_shared;
    wire [SENDERS-1:0]       shared_fill;
    wire [SENDERS-1:0]       shared_drain;
    wire [SENDERS-1:0]       reclaim;
    wire [SENDERS-1:0]       give_back;
    wire [SENDERS-1:0]       lend_request;
    wire [SENDERS-1:0]       lend;

    genvar s;
    generate
        for (s = 0; s < SENDERS; s = s + 1) begin : g_sender
            wire [2:0] valid;
            wire [2:0] valid_above;
            wire [2:0] valid_below;
            wire [2:0] fill;

            assign holds_shared[s] = lent_q & (holder_q == s);
            assign valid = {shared_valid_q & holds_shared[s], second_q[s], first_valid_q[s]};
            assign valid_above = {1'b0, valid[2:1]};
            assign valid_below = {valid[1:0], 1'b1};

            // choose the position that takes the pushed word
            assign fill = {3{push_valid[s]}} & (pop[s] ? (valid & ~valid_above) : (~valid & valid_below));
            assign shared_fill[s] = fill[2];
            assign shared_drain[s] = pop[s] & valid[2];

            // track occupancy of the own entries
            always @(posedge clk) begin
                if (reset) begin
                    first_valid_q[s] <= 1'b0;
                    second_q[s] <= 1'b0;
                end else if (pop[s] & ~push_valid[s]) begin
                    first_valid_q[s] <= valid_above[0];
                    second_q[s] <= valid_above[1];
                end else if (push_valid[s] & ~pop[s]) begin
                    first_valid_q[s] <= valid_below[0];
                    second_q[s] <= valid_below[1];
                end
            end

            // load the own entries
            always @(posedge clk) begin
                if (pop[s] & valid_above[0])
                    first_q[s*WIDTH +: WIDTH] <= second_data_q[s*WIDTH +: WIDTH];
                else if (fill[0])
                    first_q[s*WIDTH +: WIDTH] <= push_data[s*WIDTH +: WIDTH];
            end

            always @(posedge clk) begin
                if (pop[s] & valid_above[1])
                    second_data_q[s*WIDTH +: WIDTH] <= shared_q;
                else if (fill[1])
                    second_data_q[s*WIDTH +: WIDTH] <= push_data[s*WIDTH +: WIDTH];
            end

            // Take the shared entry back when the holder pops and did not push
            // in that cycle. Its words then fit in its own entries.
            assign reclaim[s] = pop[s] & ~push_valid[s] & holds_shared[s];
            assign give_back[s] = pop[s] & ~reclaim[s];
            assign lend_request[s] = push_valid[s] & ~give_back[s];

            assign head_valid[s] = first_valid_q[s];
            assign head_data[s*WIDTH +: WIDTH] = first_q[s*WIDTH +: WIDTH];
            assign second_valid[s] = second_q[s];
        end
    endgenerate

    // Lend the shared entry to the lowest pushing sender whose credit wire is
    // idle, also in the cycle it is taken back. Waiting a cycle there would
    // leave a sender that starts a stream just then without its third credit.
    assign lend = (lent_q & ~(|reclaim)) ? {SENDERS{1'b0}} : (lend_request & (~lend_request + {{(SENDERS-1){1'b0}}, 1'b1}));

    integer k;
    reg [INDEX_WIDTH-1:0] lend_index;

    always @(*) begin
        lend_index = {INDEX_WIDTH{1'b0}};
        for (k = 0; k < SENDERS; k = k + 1) begin
            if (lend[k])
                lend_index = k[INDEX_WIDTH-1:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lent_q <= 1'b0;
            holder_q <= {INDEX_WIDTH{1'b0}};
        end else if (|lend) begin
            lent_q <= 1'b1;
            holder_q <= lend_index;
        end else if (|reclaim) begin
            lent_q <= 1'b0;
        end
    end

    // fill and drain the shared entry
    always @(posedge clk) begin
        if (reset)
            shared_valid_q <= 1'b0;
        else if (|shared_fill)
            shared_valid_q <= 1'b1;
        else if (|shared_drain)
            shared_valid_q <= 1'b0;
    end

    reg [WIDTH-1:0] holder_data;

    always @(*) begin
        holder_data = {WIDTH{1'b0}};
        for (k = 0; k < SENDERS; k = k + 1)
            holder_data = holder_data | (push_data[k*WIDTH +: WIDTH] & {WIDTH{holds_shared[k]}});
    end

    always @(posedge clk) begin
        if (|shared_fill)
            shared_q <= holder_data;
    end

    // return a credit after each pop that keeps its entry, and lend credits
    always @(posedge clk) begin
        if (reset)
            credit_q <= {SENDERS{1'b0}};
        else
            credit_q <= give_back | lend;
    end

    assign credit = credit_q;

endmodule
