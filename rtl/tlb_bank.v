// Stage-2 TLB bank

module tlb_bank (
    input  wire         clk,
    input  wire         reset,

    input  wire         lookup_valid,
    input  wire [100:0] lookup_data,
    output wire         lookup_credit,

    input  wire         fill_valid,
    input  wire [91:0]  fill_data,
    output wire         fill_credit,

    input  wire         sweep_valid,
    input  wire [67:0]  sweep_data,

    output wire [3:0]   owner_valid,
    output wire [102:0] owner_data,
    input  wire [3:0]   owner_credit,

    output wire         miss_valid,
    output wire [100:0] miss_data,
    input  wire         miss_credit,

    output wire         idle
);

    localparam LOOKUP_WIDTH = 101;
    localparam FILL_WIDTH = 92;
    localparam ENTRY_WIDTH = 106;

    genvar w;
    genvar k;

    // Input queue and fill buffer

    wire                    queue_valid;
    wire [LOOKUP_WIDTH-1:0] queue_data;
    wire                    fill_head_valid;
    wire [FILL_WIDTH-1:0]   fill_head;
    wire                    lookup_read;
    wire                    fill_read;
    reg                     fill_check_q;
    reg                     fill_write_q;

    credit_queue #(
        .WIDTH (LOOKUP_WIDTH),
        .DEPTH (4)
    ) u_input_queue (
        .clk        (clk),
        .reset      (reset),
        .push_valid (lookup_valid),
        .push_data  (lookup_data),
        .pop        (lookup_read),
        .head_valid (queue_valid),
        .head_data  (queue_data),
        .credit     (lookup_credit),
        .empty      ()
    );

    // The fill stays at the head of its buffer until its write, so that the
    // merge reads it from the buffer register.
    credit_queue #(
        .WIDTH (FILL_WIDTH),
        .DEPTH (2)
    ) u_fill_buffer (
        .clk        (clk),
        .reset      (reset),
        .push_valid (fill_valid),
        .push_data  (fill_data),
        .pop        (fill_write_q),
        .head_valid (fill_head_valid),
        .head_data  (fill_head),
        .credit     (fill_credit),
        .empty      (idle)
    );

    // Sweep step

    reg         sweep_read_q;
    reg         sweep_write_q;
    reg  [5:0]  sweep_index_q;
    reg  [1:0]  sweep_kind_q;
    reg  [15:0] sweep_vmid_q;
    reg  [35:0] sweep_page_q;
    reg  [35:0] sweep_mask_q;
    wire [35:0] sweep_mask;

    // register the step, skipping indices past the last set
    always @(posedge clk) begin
        if (reset)
            sweep_read_q <= 1'b0;
        else
            sweep_read_q <= sweep_valid & (sweep_data[7:6] == 2'd0);
    end

    // Compare only the page bits above the range size. The mask is decoded
    // before it is registered, to keep it out of the write-back cycle.
    generate
        for (k = 0; k < 36; k = k + 1) begin : g_mask
            assign sweep_mask[k] = (sweep_data[67:62] <= k);
        end
    endgenerate

    always @(posedge clk) begin
        if (sweep_valid) begin
            sweep_index_q <= sweep_data[5:0];
            sweep_kind_q <= sweep_data[9:8];
            sweep_vmid_q <= sweep_data[25:10];
            sweep_page_q <= sweep_data[61:26];
            sweep_mask_q <= sweep_mask;
        end
    end

    // Port arbitration

    wire        sweep_busy;
    wire        output_available;
    wire [5:0]  lookup_set;
    wire [5:0]  fill_set;
    wire [5:0]  address;
    wire        disabled;
    wire        tag_enable;
    wire        desc_enable;
    wire [255:0] tag_read;
    wire [255:0] desc_read;
    wire [255:0] tag_write;
    wire [255:0] desc_write;

    assign sweep_busy = sweep_read_q | sweep_write_q;
    assign disabled = queue_data[100];

    // serve the sweep, then the fill, then lookups
    assign fill_read = fill_head_valid & ~sweep_busy & ~fill_check_q & ~fill_write_q;
    assign lookup_read = queue_valid & output_available & ~sweep_busy & ~fill_head_valid;

    // hash the set
    assign lookup_set = queue_data[7:2] ^ queue_data[43:38];
    assign fill_set = fill_head[7:2] ^ fill_head[43:38];
    assign address = sweep_busy ? sweep_index_q : (fill_head_valid ? fill_set : lookup_set);

    // skip the macros for a disabled lookup
    assign tag_enable = sweep_busy | fill_head_valid | (lookup_read & ~disabled);
    assign desc_enable = (fill_head_valid & ~sweep_busy) | (lookup_read & ~disabled);

    always @(posedge clk) begin
        if (reset) begin
            sweep_write_q <= 1'b0;
            fill_check_q <= 1'b0;
            fill_write_q <= 1'b0;
        end else begin
            sweep_write_q <= sweep_read_q;
            fill_check_q <= fill_read;
            fill_write_q <= fill_check_q;
        end
    end

    sram_64x256 u_tag_ram (
        .clk        (clk),
        .enable     (tag_enable),
        .write      (sweep_write_q | fill_write_q),
        .address    (address),
        .write_data (tag_write),
        .read_data  (tag_read)
    );

    sram_64x256 u_desc_ram (
        .clk        (clk),
        .enable     (desc_enable),
        .write      (fill_write_q),
        .address    (address),
        .write_data (desc_write),
        .read_data  (desc_read)
    );

    // Lookup stage

    reg                     stage_valid_q;
    reg  [LOOKUP_WIDTH-1:0] stage_q;

    always @(posedge clk) begin
        if (reset)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= lookup_read;
    end

    always @(posedge clk) begin
        if (lookup_read)
            stage_q <= queue_data;
    end

    // compare the four ways
    wire [3:0]  hit;
    wire [39:0] hit_desc;
    wire [39:0] way_desc [0:3];

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            assign hit[w] = ~stage_q[100] & tag_read[64*w+63] & (tag_read[64*w +: 52] == stage_q[51:0]);
            assign way_desc[w] = desc_read[64*w +: 40] & {40{hit[w]}};
        end
    endgenerate

    assign hit_desc = way_desc[0] | way_desc[1] | way_desc[2] | way_desc[3];

    // check the permission and choose the destination
    wire                   stage_disabled;
    wire                   stage_hit;
    wire                   stage_miss;
    wire                   allowed;
    wire [2:0]             preset;
    wire [1:0]             target;
    wire [35:0]            page;
    wire [ENTRY_WIDTH-1:0] result;

    assign stage_disabled = stage_q[100];
    assign stage_hit = |hit;
    assign stage_miss = ~stage_disabled & ~stage_hit;
    assign allowed = (stage_q[89:88] == 2'd0) ? hit_desc[36] : hit_desc[37];
    assign preset = stage_disabled ? 3'd5 : ((stage_hit & ~allowed) ? 3'd2 : 3'd0);
    assign target = stage_disabled ? stage_q[99:98] : hit_desc[39:38];
    assign page = stage_miss ? stage_q[87:52] : hit_desc[35:0];

    // Entries carry the host page on a hit and the root on a miss in the
    // same field, so one queue serves both destinations.
    assign result = {stage_miss, target, preset, stage_q[99:88], stage_q[51:36], page, stage_q[35:0]};

    // Output queue

    wire                   head_valid;
    wire [ENTRY_WIDTH-1:0] head;
    wire                   head_credit;
    wire                   head_pop;
    wire [3:0]             owner_available;
    wire                   miss_available;

    // reserve an output entry for every read in the macros
    credit_counter #(
        .DEPTH (4)
    ) u_output_reserve (
        .clk       (clk),
        .reset     (reset),
        .send      (lookup_read),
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
        .push_data  (result),
        .pop        (head_pop),
        .head_valid (head_valid),
        .head_data  (head),
        .credit     (head_credit),
        .empty      ()
    );

    // Dispatch

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_owner
            credit_counter #(
                .DEPTH (3)
            ) u_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (owner_valid[k]),
                .credit    (owner_credit[k]),
                .available (owner_available[k]),
                .full      ()
            );

            assign owner_valid[k] = head_valid & ~head[105] & (head[104:103] == k) & owner_available[k];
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

    assign miss_valid = head_valid & head[105] & miss_available;
    assign head_pop = miss_valid | (|owner_valid);

    assign owner_data = head[102:0];
    assign miss_data = {1'b0, head[99:88], head[71:36], head[87:72], head[35:0]};

    // Fill merge

    // A fill reads its set twice. The first read chooses the way and the
    // second supplies the word to merge into, so that no compare sits in
    // front of the macro write data.

    wire [3:0]            fill_match;
    wire [3:0]            way_free;
    wire [3:0]            lowest_match;
    wire [3:0]            lowest_free;
    wire [3:0]            victim;
    wire [3:0]            replace;
    wire                  use_victim;
    reg  [1:0]            victim_q;
    reg  [3:0]            replace_q;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_fill
            assign fill_match[w] = tag_read[64*w+63] & (tag_read[64*w +: 52] == fill_head[51:0]);
            assign way_free[w] = ~tag_read[64*w+63];
            assign victim[w] = (victim_q == w);
        end
    endgenerate

    // replace the matching way, else the first free one, else the victim
    assign lowest_match = fill_match & (~fill_match + 4'd1);
    assign lowest_free = way_free & (~way_free + 4'd1);
    assign use_victim = ~(|fill_match) & ~(|way_free);
    assign replace = (|fill_match) ? lowest_match : ((|way_free) ? lowest_free : victim);

    always @(posedge clk) begin
        if (reset)
            victim_q <= 2'd0;
        else if (fill_check_q & use_victim)
            victim_q <= victim_q + 2'd1;
    end

    always @(posedge clk) begin
        if (fill_check_q)
            replace_q <= replace;
    end

    // Sweep match

    wire [3:0]  swept;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_sweep
            wire same_vmid;
            wire in_range;

            assign same_vmid = (tag_read[64*w+36 +: 16] == sweep_vmid_q);
            assign in_range = ~(|((tag_read[64*w +: 36] ^ sweep_page_q) & sweep_mask_q));
            assign swept[w] = (sweep_kind_q == 2'd3) | ((sweep_kind_q == 2'd0) & same_vmid) | ((sweep_kind_q == 2'd1) & same_vmid & in_range);
        end
    endgenerate

    // Write data

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_write
            wire [63:0] fill_tag;
            wire [63:0] kept_tag;
            wire [63:0] fill_desc;

            assign fill_tag = {1'b1, 11'd0, fill_head[51:0]};
            assign fill_desc = {24'd0, fill_head[91:52]};
            assign kept_tag = {tag_read[64*w+63] & ~swept[w], tag_read[64*w +: 63]};
            assign tag_write[64*w +: 64] = sweep_write_q ? kept_tag : (replace_q[w] ? fill_tag : tag_read[64*w +: 64]);
            assign desc_write[64*w +: 64] = replace_q[w] ? fill_desc : desc_read[64*w +: 64];
        end
    endgenerate

endmodule
