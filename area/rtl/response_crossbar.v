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
            wire [4:0]                  push_valid;
            wire [5*RESPONSE_WIDTH-1:0] push_data;
            wire [4:0]                  head_valid;
            wire [4:0]                  second_valid;
            wire [5*RESPONSE_WIDTH-1:0] head;
            wire [4:0]                  next_valid;
            wire [4:0]                  grant;
            reg  [4:0]                  grant_q;
            wire [4:0]                  credit;
            wire [RESPONSE_WIDTH-1:0]   selected [0:4];

            // senders: ownership banks 0 to 3, then the walker
            for (s = 0; s < 4; s = s + 1) begin : g_bank
                assign push_valid[s] = bank_valid[4*s+l];
                assign push_data[s*RESPONSE_WIDTH +: RESPONSE_WIDTH] = bank_data[s*RESPONSE_WIDTH +: RESPONSE_WIDTH];
                assign bank_credit[4*s+l] = credit[s];
            end

            assign push_valid[4] = walk_valid[l];
            assign push_data[4*RESPONSE_WIDTH +: RESPONSE_WIDTH] = walk_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH];
            assign walk_credit[l] = credit[4];

            credit_pool #(
                .WIDTH   (RESPONSE_WIDTH),
                .SENDERS (5)
            ) u_pool (
                .clk          (clk),
                .reset        (reset),
                .push_valid   (push_valid),
                .push_data    (push_data),
                .pop          (grant_q),
                .head_valid   (head_valid),
                .head_data    (head),
                .second_valid (second_valid),
                .credit       (credit)
            );

            // find each sender's head one cycle ahead
            assign next_valid = push_valid | second_valid | (head_valid & ~grant_q);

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

            for (s = 0; s < 5; s = s + 1) begin : g_select
                assign selected[s] = head[s*RESPONSE_WIDTH +: RESPONSE_WIDTH] & {RESPONSE_WIDTH{grant_q[s]}};
            end

            assign response_valid[l] = |grant_q;
            assign response_data[l*RESPONSE_WIDTH +: RESPONSE_WIDTH] = selected[0] | selected[1] | selected[2] | selected[3] | selected[4];
        end
    endgenerate

endmodule
