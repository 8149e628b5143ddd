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
            wire [RESPONSE_WIDTH-1:0] head [0:4];
            wire [4:0]                next_valid;
            wire [4:0]                grant;
            reg  [4:0]                grant_q;
            wire [4:0]                credit;
            wire [RESPONSE_WIDTH-1:0] selected [0:4];

            // queue one sender each: ownership banks 0 to 3, then the walker
            for (s = 0; s < 5; s = s + 1) begin : g_source
                wire                      push_valid;
                wire [RESPONSE_WIDTH-1:0] push_data;
                reg  [1:0]                occupancy_q;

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
                    .pop        (grant_q[s]),
                    .head_valid (),
                    .head_data  (head[s]),
                    .credit     (credit[s]),
                    .empty      ()
                );

                // follow the queue's occupancy to know its head one cycle ahead
                always @(posedge clk) begin
                    if (reset)
                        occupancy_q <= 2'd0;
                    else if (push_valid ^ grant_q[s])
                        occupancy_q <= push_valid ? occupancy_q + 2'd1 : occupancy_q - 2'd1;
                end

                assign next_valid[s] = push_valid | occupancy_q[1] | (occupancy_q[0] & ~grant_q[s]);
                assign selected[s] = head[s] & {RESPONSE_WIDTH{grant_q[s]}};
            end

            // The grant is chosen a cycle ahead from the heads that will be
            // there, so the port sees only a registered select and the mux.
            round_robin #(
                .WIDTH (5)
            ) u_arbiter (
                .clk     (clk),
                .reset   (reset),
                .request (next_valid),
                .grant   (grant)
            );

            always @(posedge clk) begin
                if (reset)
                    grant_q <= 5'd0;
                else
                    grant_q <= grant;
            end

            assign response_valid[l] = |grant_q;
            assign response_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH] = selected[0] | selected[1] | selected[2] | selected[3] | selected[4];
        end
    endgenerate

endmodule
