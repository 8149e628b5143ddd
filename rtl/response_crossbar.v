// Ownership bank and walker to lane crossbar

module response_crossbar (
    input  wire         clk,
    input  wire         reset,

    input  wire [15:0]  bank_valid,
    input  wire [187:0] bank_data,
    output wire [15:0]  bank_credit,

    input  wire [3:0]   walk_valid,
    input  wire [187:0] walk_data,
    output wire [3:0]   walk_credit,

    output wire [3:0]   response_valid,
    output wire [187:0] response_data
);

    localparam RESPONSE_WIDTH = 47;

    genvar l;
    genvar s;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            wire [4:0]                head_valid;
            wire [RESPONSE_WIDTH-1:0] head [0:4];
            wire [4:0]                grant;
            wire [4:0]                credit;
            wire [RESPONSE_WIDTH-1:0] selected [0:4];

            // queue one sender each: ownership banks 0 to 3, then the walker
            for (s = 0; s < 5; s = s + 1) begin : g_source
                wire                      push_valid;
                wire [RESPONSE_WIDTH-1:0] push_data;

                if (s < 4) begin : g_bank
                    assign push_valid = bank_valid[4*s+l];
                    assign push_data = bank_data[s*RESPONSE_WIDTH +: RESPONSE_WIDTH];
                    assign bank_credit[4*s+l] = credit[s];
                end else begin : g_walker
                    assign push_valid = walk_valid[l];
                    assign push_data = walk_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH];
                    assign walk_credit[l] = credit[s];
                end

                credit_queue #(
                    .WIDTH (RESPONSE_WIDTH),
                    .DEPTH (3)
                ) u_queue (
                    .clk        (clk),
                    .reset      (reset),
                    .push_valid (push_valid),
                    .push_data  (push_data),
                    .pop        (grant[s]),
                    .head_valid (head_valid[s]),
                    .head_data  (head[s]),
                    .credit     (credit[s]),
                    .empty      ()
                );

                assign selected[s] = head[s] & {RESPONSE_WIDTH{grant[s]}};
            end

            // send one response a cycle, round robin by source
            round_robin #(
                .WIDTH (5)
            ) u_arbiter (
                .clk     (clk),
                .reset   (reset),
                .request (head_valid),
                .grant   (grant)
            );

            assign response_valid[l] = |head_valid;
            assign response_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH] = selected[0] | selected[1] | selected[2] | selected[3] | selected[4];
        end
    endgenerate

endmodule
