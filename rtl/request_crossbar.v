// Lane to TLB bank crossbar

module request_crossbar (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   lane_valid,
    input  wire [15:0]  lane_target,
    input  wire [403:0] lane_data,
    output wire [3:0]   lane_pop,

    output wire [3:0]   bank_valid,
    output wire [403:0] bank_data,
    input  wire [3:0]   bank_credit
);

    localparam LOOKUP_WIDTH = 101;

    wire [15:0] grant;

    genvar b;
    genvar l;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire                    available;
            wire [3:0]              request;
            wire [LOOKUP_WIDTH-1:0] selected [0:3];

            // send only against a credit for the bank's input queue
            credit_counter #(
                .DEPTH (4)
            ) u_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (bank_valid[b]),
                .credit    (bank_credit[b]),
                .available (available),
                .full      ()
            );

            // pick one lane that targets this bank
            for (l = 0; l < 4; l = l + 1) begin : g_request
                assign request[l] = available & lane_valid[l] & lane_target[4*l+b];
            end

            round_robin #(
                .WIDTH (4)
            ) u_arbiter (
                .clk     (clk),
                .reset   (reset),
                .request (request),
                .grant   (grant[4*b +: 4])
            );

            // select the winner's payload
            assign selected[0] = lane_data[0 +: LOOKUP_WIDTH] & {LOOKUP_WIDTH{grant[4*b]}};
            assign selected[1] = lane_data[LOOKUP_WIDTH +: LOOKUP_WIDTH] & {LOOKUP_WIDTH{grant[4*b+1]}};
            assign selected[2] = lane_data[2*LOOKUP_WIDTH +: LOOKUP_WIDTH] & {LOOKUP_WIDTH{grant[4*b+2]}};
            assign selected[3] = lane_data[3*LOOKUP_WIDTH +: LOOKUP_WIDTH] & {LOOKUP_WIDTH{grant[4*b+3]}};
            assign bank_data[b*LOOKUP_WIDTH +: LOOKUP_WIDTH] = selected[0] | selected[1] | selected[2] | selected[3];
            assign bank_valid[b] = |request;
        end

        // pop each lane that won a bank
        for (l = 0; l < 4; l = l + 1) begin : g_pop
            assign lane_pop[l] = grant[l] | grant[4+l] | grant[8+l] | grant[12+l];
        end
    endgenerate

endmodule
