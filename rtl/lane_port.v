// Lookup lane port

module lane_port #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         lanes_open,
    input  wire         enable,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [127:0] req_data,

    output wire         lookup_valid,
    output wire [3:0]   lookup_target,
    output wire [100:0] lookup_data,
    input  wire         lookup_pop,

    input  wire         response_valid,
    input  wire [46:0]  response_data,
    output wire         rsp_valid,
    output wire [63:0]  rsp_data,

    output wire         idle,
    output wire         checked_idle
);

    localparam LOOKUP_WIDTH = 101;
    localparam ENTRY_WIDTH = LOOKUP_WIDTH + 4;
    localparam COUNT_WIDTH = 9;

    reg                    head_valid_q;
    reg  [ENTRY_WIDTH-1:0] head_q;
    reg                    spare_valid_q;
    reg  [ENTRY_WIDTH-1:0] spare_q;
    reg                    ready_q;
    reg  [COUNT_WIDTH-1:0] outstanding_q;
    reg                    idle_q;
    reg  [COUNT_WIDTH-1:0] checked_q;
    reg                    checked_idle_q;

    wire                   accept;
    wire [1:0]             bank;
    wire [3:0]             target;
    wire [LOOKUP_WIDTH-1:0] lookup;
    wire [ENTRY_WIDTH-1:0] entry;
    wire                   head_load;
    wire                   spare_load;
    wire                   head_valid_d;
    wire                   spare_valid_d;
    wire                   count_change;
    wire                   idle_d;
    wire                   checked_accept;
    wire                   checked_response;
    wire                   checked_change;
    wire                   checked_idle_d;

    assign accept = req_valid & ready_q;

    // hash the TLB bank, one-hot for the crossbar's request decode
    assign bank = req_data[13:12] ^ req_data[49:48];
    assign target = {bank == 2'd3, bank == 2'd2, bank == 2'd1, bank == 2'd0};

    // build the lookup payload
    assign lookup = {~enable, LANE[1:0], req_data[111:104], req_data[101:100], req_data[99:64], req_data[63:48], req_data[47:12]};
    assign entry = {target, lookup};

    // hold two entries so that ready can come from a register
    assign head_load = (accept & (lookup_pop | ~head_valid_q)) | (lookup_pop & spare_valid_q);
    assign spare_load = accept & head_valid_q & ~lookup_pop;
    assign head_valid_d = lookup_pop ? (spare_valid_q | accept) : (head_valid_q | accept);
    assign spare_valid_d = ~lookup_pop & (spare_valid_q | spare_load);

    always @(posedge clk) begin
        if (reset) begin
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_d;
            spare_valid_q <= spare_valid_d;
            ready_q <= lanes_open & ~spare_valid_d;
        end
    end

    always @(posedge clk) begin
        if (head_load)
            head_q <= spare_valid_q ? spare_q : entry;
    end

    always @(posedge clk) begin
        if (spare_load)
            spare_q <= entry;
    end

    // Count the lookups not yet answered. The response arrives late in the
    // cycle, so it only selects between results prepared from the register.
    assign count_change = accept ^ response_valid;
    assign idle_d = count_change ? (response_valid & (outstanding_q == {{(COUNT_WIDTH-1){1'b0}}, 1'b1})) : idle_q;

    always @(posedge clk) begin
        if (reset) begin
            outstanding_q <= {COUNT_WIDTH{1'b0}};
            idle_q <= 1'b1;
        end else begin
            if (count_change)
                outstanding_q <= accept ? outstanding_q + {{(COUNT_WIDTH-1){1'b0}}, 1'b1} : outstanding_q - {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
            idle_q <= idle_d;
        end
    end

    // Count the lookups accepted with ENABLE set and not yet answered, which
    // are those whose verdict is not disabled (5). The walker reloads its
    // copy of the table base only while no lane holds one.
    assign checked_accept = accept & enable;
    assign checked_response = response_valid & (response_data[38:36] != 3'd5);
    assign checked_change = checked_accept ^ checked_response;
    assign checked_idle_d = checked_change ? (checked_response & (checked_q == {{(COUNT_WIDTH-1){1'b0}}, 1'b1})) : checked_idle_q;

    always @(posedge clk) begin
        if (reset) begin
            checked_q <= {COUNT_WIDTH{1'b0}};
            checked_idle_q <= 1'b1;
        end else begin
            if (checked_change)
                checked_q <= checked_accept ? checked_q + {{(COUNT_WIDTH-1){1'b0}}, 1'b1} : checked_q - {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
            checked_idle_q <= checked_idle_d;
        end
    end

    // drive the response word, zero while invalid
    assign rsp_valid = response_valid;
    assign rsp_data = {16'd0, response_data[46:39], 1'b0, response_data[38:0]} & {64{response_valid}};

    assign req_ready = ready_q;
    assign lookup_valid = head_valid_q;
    assign lookup_target = head_q[ENTRY_WIDTH-1:LOOKUP_WIDTH];
    assign lookup_data = head_q[LOOKUP_WIDTH-1:0];
    assign idle = idle_q;
    assign checked_idle = checked_idle_q;

endmodule
