// TLB bank and walker to ownership bank crossbar

module owner_crossbar (
    input  wire         clk,
    input  wire         reset,

    input  wire [15:0]  tlb_valid,
    input  wire [411:0] tlb_data,
    output wire [15:0]  tlb_credit,

    input  wire [3:0]   forward_valid,
    input  wire [411:0] forward_data,
    output wire [3:0]   forward_credit,

    output wire [3:0]   check_valid,
    output wire [411:0] check_data,
    input  wire [3:0]   check_ready
);

    localparam CHECK_WIDTH = 103;

    genvar b;
    genvar s;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_owner
            wire [4:0]               push_valid;
            wire [5*CHECK_WIDTH-1:0] push_data;
            wire [4:0]               head_valid;
            wire [5*CHECK_WIDTH-1:0] head;
            wire [4:0]               grant;
            wire [4:0]               credit;
            wire [CHECK_WIDTH-1:0]   selected [0:4];

            // senders: TLB banks 0 to 3, then the walker
            for (s = 0; s < 4; s = s + 1) begin : g_tlb
                assign push_valid[s] = tlb_valid[4*s+b];
                assign push_data[s*CHECK_WIDTH +: CHECK_WIDTH] = tlb_data[s*CHECK_WIDTH +: CHECK_WIDTH];
                assign tlb_credit[4*s+b] = credit[s];
            end

            assign push_valid[4] = forward_valid[b];
            assign push_data[4*CHECK_WIDTH +: CHECK_WIDTH] = forward_data[b*CHECK_WIDTH +: CHECK_WIDTH];
            assign forward_credit[b] = credit[4];

            credit_pool #(
                .WIDTH   (CHECK_WIDTH),
                .SENDERS (5)
            ) u_pool (
                .clk          (clk),
                .reset        (reset),
                .push_valid   (push_valid),
                .push_data    (push_data),
                .pop          (grant),
                .head_valid   (head_valid),
                .head_data    (head),
                .second_valid (),
                .credit       (credit)
            );

            // hand one head to the bank when it can take one
            round_robin #(
                .WIDTH (5)
            ) u_arbiter (
                .clk     (clk),
                .reset   (reset),
                .request (head_valid & {5{check_ready[b]}}),
                .grant   (grant)
            );

            for (s = 0; s < 5; s = s + 1) begin : g_select
                assign selected[s] = head[s*CHECK_WIDTH +: CHECK_WIDTH] & {CHECK_WIDTH{grant[s]}};
            end

            assign check_valid[b] = check_ready[b] & (|head_valid);
            assign check_data[b*CHECK_WIDTH +: CHECK_WIDTH] = selected[0] | selected[1] | selected[2] | selected[3] | selected[4];
        end
    endgenerate

endmodule
