// Ownership cache bank

module owner_bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         check_valid,
    input  wire [102:0] check_data,
    output wire         check_ready,

    input  wire         fill_valid,
    input  wire [159:0] fill_data,
    output wire         fill_credit,

    input  wire         sweep_valid,
    input  wire [67:0]  sweep_data,

    output wire [3:0]   response_valid,
    output wire [46:0]  response_data,
    input  wire [3:0]   response_credit,

    output wire         miss_valid,
    output wire [102:0] miss_data,
    input  wire         miss_credit,

    output wire         fault_valid,
    output wire [127:0] fault_data,

    output wire         idle
);

    localparam CHECK_WIDTH = 103;
    localparam FILL_WIDTH = 160;
    localparam ENTRY_WIDTH = 104;

    genvar k;

    // Fill buffer

    wire                  fill_head_valid;
    wire [FILL_WIDTH-1:0] fill_head;
    wire                  fill_write;

    credit_queue #(
        .WIDTH (FILL_WIDTH),
        .DEPTH (2)
    ) u_fill_buffer (
        .clk        (clk),
        .reset      (reset),
        .push_valid (fill_valid),
        .push_data  (fill_data),
        .pop        (fill_write),
        .head_valid (fill_head_valid),
        .head_data  (fill_head),
        .credit     (fill_credit),
        .empty      (idle)
    );

    // Sweep step

    reg         sweep_read_q;
    reg         sweep_write_q;
    reg  [7:0]  sweep_index_q;
    reg  [1:0]  sweep_kind_q;
    reg  [35:2] sweep_page_q;
    reg  [35:2] sweep_mask_q;
    wire [35:2] sweep_mask;

    always @(posedge clk) begin
        if (reset) begin
            sweep_read_q <= 1'b0;
            sweep_write_q <= 1'b0;
        end else begin
            sweep_read_q <= sweep_valid;
            sweep_write_q <= sweep_read_q;
        end
    end

    // A line holds four pages that differ only in bits 1:0, so those bits
    // never take part in the range compare.
    generate
        for (k = 2; k < 36; k = k + 1) begin : g_mask
            assign sweep_mask[k] = (sweep_data[67:62] <= k);
        end
    endgenerate

    always @(posedge clk) begin
        if (sweep_valid) begin
            sweep_index_q <= sweep_data[7:0];
            sweep_kind_q <= sweep_data[9:8];
            sweep_page_q <= sweep_data[61:28];
            sweep_mask_q <= sweep_mask;
        end
    end

    // Port arbitration

    wire         sweep_busy;
    wire         output_available;
    wire         check_take;
    wire         check_read;
    wire [7:0]   address;
    wire         tag_enable;
    wire         record_enable;
    wire [31:0]  tag_read;
    wire [127:0] record_read;
    wire [31:0]  tag_write;

    assign sweep_busy = sweep_read_q | sweep_write_q;

    // serve the sweep, then the fill, then checks
    assign fill_write = fill_head_valid & ~sweep_busy;
    assign check_ready = output_available & ~sweep_busy & ~fill_head_valid;
    assign check_take = check_valid & check_ready;

    // skip the macros for a preset verdict
    assign check_read = check_take & (check_data[102:100] == 3'd0);

    assign address = sweep_busy ? sweep_index_q : (fill_head_valid ? fill_head[7:0] : check_data[47:40]);
    assign tag_enable = sweep_busy | fill_head_valid | check_read;
    assign record_enable = fill_write | check_read;

    sram_256x32 u_tag_ram (
        .clk        (clk),
        .enable     (tag_enable),
        .write      (sweep_write_q | fill_write),
        .address    (address),
        .write_data (tag_write),
        .read_data  (tag_read)
    );

    sram_256x128 u_record_ram (
        .clk        (clk),
        .enable     (record_enable),
        .write      (fill_write),
        .address    (address),
        .write_data (fill_head[159:32]),
        .read_data  (record_read)
    );

    // Check stage

    reg                    stage_valid_q;
    reg  [CHECK_WIDTH-1:0] stage_q;

    always @(posedge clk) begin
        if (reset)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= check_take;
    end

    always @(posedge clk) begin
        if (check_take)
            stage_q <= check_data;
    end

    // compare the line tag and select the record
    wire [2:0]  preset;
    wire        line_hit;
    wire [31:0] record;
    wire        same_owner;
    wire        allowed;
    wire        refused;
    wire        stage_miss;
    wire [2:0]  verdict;

    assign preset = stage_q[102:100];
    assign line_hit = tag_read[31] & (tag_read[23:0] == stage_q[71:48]);
    assign record = record_read[32*stage_q[37:36] +: 32];

    // check the owner and the state
    assign same_owner = (record[15:0] == stage_q[87:72]);
    assign allowed = same_owner & ((record[17:16] == 2'd1) | ((record[17:16] == 2'd2) & (stage_q[89:88] == 2'd0)));
    assign refused = line_hit & ~allowed;
    assign stage_miss = (preset == 3'd0) & ~line_hit;
    assign verdict = (preset != 3'd0) ? preset : (refused ? 3'd3 : 3'd0);

    // Output queue

    wire                   head_valid;
    wire [ENTRY_WIDTH-1:0] head;
    wire                   head_credit;
    wire                   head_pop;
    wire [3:0]             response_available;
    wire                   miss_available;
    wire                   response_sent;

    // reserve an output entry for every check in the macros
    credit_counter #(
        .DEPTH (4)
    ) u_output_reserve (
        .clk       (clk),
        .reset     (reset),
        .send      (check_take),
        .credit    (head_credit),
        .available (output_available),
        .full      ()
    );

    credit_queue #(
        .WIDTH (ENTRY_WIDTH),
        .DEPTH (4)
    ) u_output_queue (
        .clk        (clk),
        .reset      (reset),
        .push_valid (stage_valid_q),
        .push_data  ({stage_miss, verdict, stage_q[99:0]}),
        .pop        (head_pop),
        .head_valid (head_valid),
        .head_data  (head),
        .credit     (head_credit),
        .empty      ()
    );

    // Dispatch

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            credit_counter #(
                .DEPTH (3)
            ) u_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (response_valid[k]),
                .credit    (response_credit[k]),
                .available (response_available[k]),
                .full      ()
            );

            assign response_valid[k] = head_valid & ~head[103] & (head[99:98] == k) & response_available[k];
        end
    endgenerate

    credit_counter #(
        .DEPTH (2)
    ) u_miss_credit (
        .clk       (clk),
        .reset     (reset),
        .send      (miss_valid),
        .credit    (miss_credit),
        .available (miss_available),
        .full      ()
    );

    assign miss_valid = head_valid & head[103] & miss_available;
    assign response_sent = |response_valid;
    assign head_pop = miss_valid | response_sent;

    assign response_data = {head[97:90], head[102:100], head[71:36]};
    assign miss_data = head[102:0];

    // record permission and ownership faults
    assign fault_valid = response_sent & ((head[102:100] == 3'd2) | (head[102:100] == 3'd3));
    assign fault_data = {25'd0, head[102:100], head[89:88], head[99:98], head[97:90], head[87:0]};

    // Sweep match

    wire [35:2] line_page;
    wire        swept;

    // rebuild the line's page, whose bits 3:2 follow from the bank
    assign line_page = {tag_read[23:0], sweep_index_q, BANK[1:0] ^ tag_read[1:0]};
    assign swept = (sweep_kind_q == 2'd3) | ((sweep_kind_q == 2'd2) & ~(|((line_page ^ sweep_page_q) & sweep_mask_q)));

    assign tag_write = sweep_write_q ? {tag_read[31] & ~swept, tag_read[30:0]} : {1'b1, 7'd0, fill_head[31:8]};

endmodule
