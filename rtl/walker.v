// Stage-2 table walker and ownership line fetcher

module walker #(
    parameter WALKS = 16
) (
    input  wire               clk,
    input  wire               reset,

    input  wire [3:0]         tlb_miss_valid,
    input  wire [4*101-1:0]   tlb_miss_data,
    output wire [3:0]         tlb_miss_credit,
    input  wire [3:0]         owner_miss_valid,
    input  wire [4*103-1:0]   owner_miss_data,
    output wire [3:0]         owner_miss_credit,

    output wire [3:0]         tlb_fill_valid,
    output wire [4*92-1:0]    tlb_fill_data,
    input  wire [3:0]         tlb_fill_credit,
    output wire [3:0]         owner_fill_valid,
    output wire [4*160-1:0]   owner_fill_data,
    input  wire [3:0]         owner_fill_credit,
    output wire [3:0]         forward_valid,
    output wire [4*103-1:0]   forward_data,
    input  wire [3:0]         forward_credit,
    output wire [3:0]         walk_rsp_valid,
    output wire [4*47-1:0]    walk_rsp_data,
    input  wire [3:0]         walk_rsp_credit,
    output wire               walk_fault_valid,
    output wire [127:0]       walk_fault_data,

    output wire               rd_req_valid,
    input  wire               rd_req_ready,
    output wire [47:0]        rd_req_addr,
    output wire [4:0]         rd_req_id,
    output wire               rd_req_line,
    input  wire               rd_rsp_valid,
    input  wire [4:0]         rd_rsp_id,
    input  wire [127:0]       rd_rsp_data,
    input  wire               rd_rsp_error,

    output wire               cache_req_valid,
    output wire [84:0]        cache_req_data,
    input  wire               cache_req_ready,
    input  wire               cache_rsp_valid,
    input  wire [41:0]        cache_rsp_data,

    input  wire [35:0]        owner_base,
    input  wire               checks_idle,
    output wire               walker_idle,
    output wire [4:0]         busy_contexts
);

    localparam LOOKUP_WIDTH = 101;
    localparam CHECK_WIDTH = 103;
    localparam TLB_FILL_WIDTH = 92;
    localparam OWNER_FILL_WIDTH = 160;
    localparam RESPONSE_WIDTH = 47;

    localparam [1:0] STATE_CACHE = 2'd0;
    localparam [1:0] STATE_READ = 2'd1;
    localparam [1:0] STATE_BEAT = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    localparam [2:0] VERDICT_OK = 3'd0;
    localparam [2:0] VERDICT_TRANSLATION = 3'd1;
    localparam [2:0] VERDICT_PERMISSION = 3'd2;
    localparam [2:0] VERDICT_OWNERSHIP = 3'd3;
    localparam [2:0] VERDICT_ABORT = 3'd4;

    localparam [4:0] WALKS_COUNT = WALKS;

    genvar b;
    genvar c;
    integer k;

    // Miss queues

    wire [3:0]                tlb_head_valid;
    wire [4*LOOKUP_WIDTH-1:0] tlb_head_data;
    wire [3:0]                tlb_queue_empty;
    wire [3:0]                owner_head_valid;
    wire [4*CHECK_WIDTH-1:0]  owner_head_data;
    wire [3:0]                owner_queue_empty;
    wire [7:0]                start_grant;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_miss_queue
            credit_queue #(
                .WIDTH (LOOKUP_WIDTH),
                .DEPTH (2)
            ) u_tlb_miss_queue (
                .clk        (clk),
                .reset      (reset),
                .push_valid (tlb_miss_valid[b]),
                .push_data  (tlb_miss_data[b*LOOKUP_WIDTH +: LOOKUP_WIDTH]),
                .pop        (start_grant[b]),
                .head_valid (tlb_head_valid[b]),
                .head_data  (tlb_head_data[b*LOOKUP_WIDTH +: LOOKUP_WIDTH]),
                .credit     (tlb_miss_credit[b]),
                .empty      (tlb_queue_empty[b])
            );

            credit_queue #(
                .WIDTH (CHECK_WIDTH),
                .DEPTH (2)
            ) u_owner_miss_queue (
                .clk        (clk),
                .reset      (reset),
                .push_valid (owner_miss_valid[b]),
                .push_data  (owner_miss_data[b*CHECK_WIDTH +: CHECK_WIDTH]),
                .pop        (start_grant[4+b]),
                .head_valid (owner_head_valid[b]),
                .head_data  (owner_head_data[b*CHECK_WIDTH +: CHECK_WIDTH]),
                .credit     (owner_miss_credit[b]),
                .empty      (owner_queue_empty[b])
            );
        end
    endgenerate

    // Credits for the fills, forwards and responses

    reg  [3:0] tlb_fill_send;
    reg  [3:0] owner_fill_send;
    reg  [3:0] forward_send;
    reg  [3:0] response_send;
    wire [3:0] tlb_fill_available;
    wire [3:0] tlb_fill_returned;
    wire [3:0] owner_fill_available;
    wire [3:0] owner_fill_returned;
    wire [3:0] forward_available;
    wire [3:0] response_available;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_credit
            credit_counter #(
                .DEPTH (2)
            ) u_tlb_fill_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (tlb_fill_send[b]),
                .credit    (tlb_fill_credit[b]),
                .available (tlb_fill_available[b]),
                .full      (tlb_fill_returned[b])
            );

            credit_counter #(
                .DEPTH (2)
            ) u_owner_fill_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (owner_fill_send[b]),
                .credit    (owner_fill_credit[b]),
                .available (owner_fill_available[b]),
                .full      (owner_fill_returned[b])
            );

            credit_counter #(
                .DEPTH (3)
            ) u_forward_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (forward_send[b]),
                .credit    (forward_credit[b]),
                .available (forward_available[b]),
                .full      ()
            );

            credit_counter #(
                .DEPTH (3)
            ) u_response_credit (
                .clk       (clk),
                .reset     (reset),
                .send      (response_send[b]),
                .credit    (walk_rsp_credit[b]),
                .available (response_available[b]),
                .full      ()
            );
        end
    endgenerate

    // Context state

    reg  [WALKS-1:0]    busy_q;
    reg  [WALKS-1:0]    owner_q;
    reg  [2*WALKS-1:0]  state_q;
    reg  [2*WALKS-1:0]  level_q;
    reg  [36*WALKS-1:0] ipa_page_q;
    reg  [36*WALKS-1:0] page_q;
    reg  [16*WALKS-1:0] vmid_q;
    reg  [2*WALKS-1:0]  access_q;
    reg  [8*WALKS-1:0]  tag_q;
    reg  [2*WALKS-1:0]  lane_q;
    reg  [3*WALKS-1:0]  verdict_q;
    reg  [WALKS-1:0]    read_allowed_q;
    reg  [WALKS-1:0]    write_allowed_q;
    reg  [2*WALKS-1:0]  tlb_bank_q;
    reg  [2*WALKS-1:0]  owner_bank_q;
    reg  [4:0]          busy_count_q;
    reg                 free_one_q;
    reg                 free_two_q;
    reg  [35:0]         owner_base_q;
    reg                 idle_q;

    // Start a walk or a line fetch

    reg                 cache_fill_pending_q;
    reg  [15:0]         cache_fill_vmid_q;
    reg  [26:0]         cache_fill_region_q;
    reg  [35:0]         cache_fill_table_q;

    wire [7:0]          start_request;
    wire                start;
    wire                start_owner;
    wire                cache_fill_send;
    reg  [35:0]         start_ipa_page;
    reg  [35:0]         start_page;
    reg  [15:0]         start_vmid;
    reg  [1:0]          start_access;
    reg  [7:0]          start_tag;
    reg  [1:0]          start_lane;
    reg  [WALKS-1:0]    allocate;
    reg  [4:0]          allocate_index;
    reg                 allocate_found;

    // Take TLB misses only with two contexts free, so that an ownership
    // fetch always finds one.
    assign cache_fill_send = cache_fill_pending_q & cache_req_ready;
    assign start_request[3:0] = tlb_head_valid & {4{free_two_q & cache_req_ready & ~cache_fill_pending_q}};
    assign start_request[7:4] = owner_head_valid & {4{free_one_q}};

    round_robin #(
        .WIDTH (8)
    ) u_start_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (start_request),
        .grant   (start_grant)
    );

    assign start = |start_grant;
    assign start_owner = |start_grant[7:4];

    // select the granted miss
    always @(*) begin
        start_ipa_page = 36'd0;
        start_page = 36'd0;
        start_vmid = 16'd0;
        start_access = 2'd0;
        start_tag = 8'd0;
        start_lane = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (start_grant[k]) begin
                start_ipa_page = start_ipa_page | tlb_head_data[k*LOOKUP_WIDTH +: 36];
                start_vmid = start_vmid | tlb_head_data[k*LOOKUP_WIDTH+36 +: 16];
                start_page = start_page | tlb_head_data[k*LOOKUP_WIDTH+52 +: 36];
                start_access = start_access | tlb_head_data[k*LOOKUP_WIDTH+88 +: 2];
                start_tag = start_tag | tlb_head_data[k*LOOKUP_WIDTH+90 +: 8];
                start_lane = start_lane | tlb_head_data[k*LOOKUP_WIDTH+98 +: 2];
            end
            if (start_grant[4+k]) begin
                start_ipa_page = start_ipa_page | owner_head_data[k*CHECK_WIDTH +: 36];
                start_page = start_page | owner_head_data[k*CHECK_WIDTH+36 +: 36];
                start_vmid = start_vmid | owner_head_data[k*CHECK_WIDTH+72 +: 16];
                start_access = start_access | owner_head_data[k*CHECK_WIDTH+88 +: 2];
                start_tag = start_tag | owner_head_data[k*CHECK_WIDTH+90 +: 8];
                start_lane = start_lane | owner_head_data[k*CHECK_WIDTH+98 +: 2];
            end
        end
    end

    // pick the lowest free context
    always @(*) begin
        allocate = {WALKS{1'b0}};
        allocate_index = 5'd0;
        allocate_found = 1'b0;
        for (k = 0; k < WALKS; k = k + 1) begin
            if (~busy_q[k] & ~allocate_found) begin
                allocate[k] = 1'b1;
                allocate_index = k[4:0];
                allocate_found = 1'b1;
            end
        end
    end

    // A walk cache fill waits here for a free request slot, so that the
    // returning beat never waits for the cache. A second fill that finds
    // the slot taken is dropped, which costs only a later cache miss.
    assign cache_req_valid = cache_fill_send | (start & ~start_owner);
    assign cache_req_data = cache_fill_send ? {1'b1, cache_fill_table_q, cache_fill_region_q, cache_fill_vmid_q, 5'd0}
                                            : {1'b0, 36'd0, start_ipa_page[35:9], start_vmid, allocate_index};

    // Issue reads

    wire [WALKS-1:0] read_request;
    wire [WALKS-1:0] read_grant;
    wire             read_issue;
    wire             read_take;
    reg  [4:0]       read_index;
    reg              read_owner;
    reg  [1:0]       read_level;
    reg  [35:0]      read_ipa_page;
    reg  [35:0]      read_page;
    reg  [8:0]       read_table_index;
    reg              read_valid_q;
    reg  [4:0]       read_index_q;
    reg              read_owner_q;
    reg  [35:0]      read_page_q;
    reg  [8:0]       read_table_index_q;
    wire [35:0]      line_page;

    // The chosen read waits in a request register, so that the address adder
    // sits behind a register and not behind the arbiter.
    assign read_take = ~read_valid_q | rd_req_ready;

    generate
        for (c = 0; c < WALKS; c = c + 1) begin : g_read_request
            assign read_request[c] = busy_q[c] & (state_q[2*c +: 2] == STATE_READ) & read_take;
        end
    endgenerate

    round_robin #(
        .WIDTH (WALKS)
    ) u_read_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (read_request),
        .grant   (read_grant)
    );

    assign read_issue = |read_grant;

    always @(*) begin
        read_index = 5'd0;
        read_owner = 1'b0;
        read_level = 2'd0;
        read_ipa_page = 36'd0;
        read_page = 36'd0;
        for (k = 0; k < WALKS; k = k + 1) begin
            if (read_grant[k]) begin
                read_index = read_index | k[4:0];
                read_owner = read_owner | owner_q[k];
                read_level = read_level | level_q[2*k +: 2];
                read_ipa_page = read_ipa_page | ipa_page_q[36*k +: 36];
                read_page = read_page | page_q[36*k +: 36];
            end
        end
    end

    // index the table with the IPA bits of the level
    always @(*) begin
        case (read_level)
            2'd0:    read_table_index = read_ipa_page[35:27];
            2'd1:    read_table_index = read_ipa_page[26:18];
            2'd2:    read_table_index = read_ipa_page[17:9];
            default: read_table_index = read_ipa_page[8:0];
        endcase
    end

    always @(posedge clk) begin
        if (reset)
            read_valid_q <= 1'b0;
        else if (read_take)
            read_valid_q <= read_issue;
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_index_q <= read_index;
            read_owner_q <= read_owner;
            read_page_q <= read_page;
            read_table_index_q <= read_table_index;
        end
    end

    // the line of four records holding host page p is at base + 4 p
    assign line_page = owner_base_q + {10'd0, read_page_q[35:10]};

    assign rd_req_valid = read_valid_q;
    assign rd_req_addr = read_owner_q ? {line_page, read_page_q[9:2], 4'd0} : {read_page_q, read_table_index_q, 3'd0};
    assign rd_req_id = read_index_q;
    assign rd_req_line = read_owner_q;

    // Returning beats

    reg  [WALKS-1:0] beat_select;
    reg              beat_owner;
    reg  [1:0]       beat_level;
    reg  [35:0]      beat_ipa_page;
    reg  [35:0]      beat_page;
    reg  [15:0]      beat_vmid;
    reg  [1:0]       beat_access;
    reg              beat_high_half;
    reg  [31:0]      record;

    wire [63:0]      descriptor;
    wire             descriptor_valid;
    wire             descriptor_table;
    wire             descend;
    wire             block;
    wire             final_page;
    wire             translation_fault;
    wire             access_allowed;
    reg  [35:0]      output_page;
    wire [1:0]       line_bank;
    wire             owner_granted;
    wire             line_fill;
    wire             line_retry;
    reg  [1:0]       beat_state;
    reg  [2:0]       beat_verdict;
    wire             beat_page_load;
    wire [35:0]      beat_page_next;

    always @(*) begin
        beat_owner = 1'b0;
        beat_level = 2'd0;
        beat_ipa_page = 36'd0;
        beat_page = 36'd0;
        beat_vmid = 16'd0;
        beat_access = 2'd0;
        for (k = 0; k < WALKS; k = k + 1) begin
            beat_select[k] = rd_rsp_valid & (rd_rsp_id == k[4:0]);
            if (beat_select[k]) begin
                beat_owner = beat_owner | owner_q[k];
                beat_level = beat_level | level_q[2*k +: 2];
                beat_ipa_page = beat_ipa_page | ipa_page_q[36*k +: 36];
                beat_page = beat_page | page_q[36*k +: 36];
                beat_vmid = beat_vmid | vmid_q[16*k +: 16];
                beat_access = beat_access | access_q[2*k +: 2];
            end
        end
    end

    // take the descriptor from the half that its address names
    always @(*) begin
        case (beat_level)
            2'd0:    beat_high_half = beat_ipa_page[27];
            2'd1:    beat_high_half = beat_ipa_page[18];
            2'd2:    beat_high_half = beat_ipa_page[9];
            default: beat_high_half = beat_ipa_page[0];
        endcase
    end

    assign descriptor = beat_high_half ? rd_rsp_data[127:64] : rd_rsp_data[63:0];
    assign descriptor_valid = descriptor[0];
    assign descriptor_table = descriptor[1];

    // decode the descriptor
    assign descend = descriptor_valid & descriptor_table & (beat_level != 2'd3);
    assign block = descriptor_valid & ~descriptor_table & ((beat_level == 2'd1) | (beat_level == 2'd2));
    assign final_page = block | (descriptor_valid & descriptor_table & (beat_level == 2'd3));
    assign translation_fault = ~descend & ~final_page;
    assign access_allowed = (beat_access == 2'd0) ? descriptor[6] : descriptor[7];

    always @(*) begin
        case (beat_level)
            2'd1:    output_page = {descriptor[47:30], beat_ipa_page[17:0]};
            2'd2:    output_page = {descriptor[47:21], beat_ipa_page[8:0]};
            default: output_page = descriptor[47:12];
        endcase
    end

    // check the record of the host page
    always @(*) begin
        case (beat_page[1:0])
            2'd0:    record = rd_rsp_data[31:0];
            2'd1:    record = rd_rsp_data[63:32];
            2'd2:    record = rd_rsp_data[95:64];
            default: record = rd_rsp_data[127:96];
        endcase
    end

    assign owner_granted = (record[15:0] == beat_vmid) & ((record[17:16] == 2'd1) | ((record[17:16] == 2'd2) & (beat_access == 2'd0)));

    // A line that finds the bank's fill buffer full is read again, because
    // the beat cannot wait.
    assign line_bank = beat_page[3:2] ^ beat_page[13:12];
    assign line_fill = rd_rsp_valid & beat_owner & ~rd_rsp_error & owner_fill_available[line_bank];
    assign line_retry = beat_owner & ~rd_rsp_error & ~owner_fill_available[line_bank];

    // next state of the context
    always @(*) begin
        if (line_retry | (~beat_owner & ~rd_rsp_error & descend))
            beat_state = STATE_READ;
        else
            beat_state = STATE_DONE;
    end

    always @(*) begin
        if (rd_rsp_error)
            beat_verdict = VERDICT_ABORT;
        else if (beat_owner)
            beat_verdict = owner_granted ? VERDICT_OK : VERDICT_OWNERSHIP;
        else if (translation_fault)
            beat_verdict = VERDICT_TRANSLATION;
        else
            beat_verdict = access_allowed ? VERDICT_OK : VERDICT_PERMISSION;
    end

    assign beat_page_load = ~beat_owner & ~rd_rsp_error & (descend | final_page);
    assign beat_page_next = descend ? descriptor[47:12] : output_page;

    // Fill the walk cache with every level-2 table descriptor
    wire cache_fill_new;

    assign cache_fill_new = rd_rsp_valid & ~beat_owner & ~rd_rsp_error & descend & (beat_level == 2'd2);

    always @(posedge clk) begin
        if (reset)
            cache_fill_pending_q <= 1'b0;
        else if (cache_fill_new)
            cache_fill_pending_q <= 1'b1;
        else if (cache_fill_send)
            cache_fill_pending_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (cache_fill_new & (~cache_fill_pending_q | cache_fill_send)) begin
            cache_fill_vmid_q <= beat_vmid;
            cache_fill_region_q <= beat_ipa_page[35:9];
            cache_fill_table_q <= descriptor[47:12];
        end
    end

    // Send the ownership fill from the beat
    reg  [3:0]                  owner_fill_valid_q;
    reg  [OWNER_FILL_WIDTH-1:0] owner_fill_data_q;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            owner_fill_send[k] = line_fill & (line_bank == k[1:0]);
        end
    end

    always @(posedge clk) begin
        if (reset)
            owner_fill_valid_q <= 4'd0;
        else
            owner_fill_valid_q <= owner_fill_send;
    end

    always @(posedge clk) begin
        if (line_fill)
            owner_fill_data_q <= {rd_rsp_data, beat_page[35:12], beat_page[11:4]};
    end

    // Finish a context

    wire [WALKS-1:0] finish_request;
    wire [WALKS-1:0] finish_grant;
    wire             finish;
    reg              finish_valid_q;
    reg  [WALKS-1:0] finish_grant_q;
    reg  [3:0]       tlb_fill_send_q;
    reg  [3:0]       forward_send_q;
    reg  [3:0]       response_send_q;
    reg              finish_owner;
    reg  [2:0]       finish_verdict;
    reg  [1:0]       finish_level;
    reg  [35:0]      finish_ipa_page;
    reg  [35:0]      finish_page;
    reg  [15:0]      finish_vmid;
    reg  [1:0]       finish_access;
    reg  [7:0]       finish_tag;
    reg  [1:0]       finish_lane;
    reg              finish_read;
    reg              finish_write;
    reg  [1:0]       finish_owner_bank;
    wire             finish_forward;
    wire [WALKS-1:0] forward_path;

    // send a translated walk on to the ownership bank, answer the rest
    generate
        for (c = 0; c < WALKS; c = c + 1) begin : g_finish_request
            assign forward_path[c] = ~owner_q[c] & ~verdict_q[3*c] & ~verdict_q[3*c+2];
            assign finish_request[c] = busy_q[c] & (state_q[2*c +: 2] == STATE_DONE)
                                       & (forward_path[c] ? (tlb_fill_available[tlb_bank_q[2*c +: 2]] & forward_available[owner_bank_q[2*c +: 2]])
                                                          : response_available[lane_q[2*c +: 2]]);
        end
    endgenerate

    round_robin #(
        .WIDTH (WALKS)
    ) u_finish_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (finish_request),
        .grant   (finish_grant)
    );

    assign finish = |finish_grant;

    // take the credits in the grant cycle
    always @(*) begin
        tlb_fill_send = 4'd0;
        forward_send = 4'd0;
        response_send = 4'd0;
        for (k = 0; k < WALKS; k = k + 1) begin
            if (finish_grant[k] & forward_path[k]) begin
                tlb_fill_send = tlb_fill_send | (4'd1 << tlb_bank_q[2*k +: 2]);
                forward_send = forward_send | (4'd1 << owner_bank_q[2*k +: 2]);
            end
            if (finish_grant[k] & ~forward_path[k])
                response_send = response_send | (4'd1 << lane_q[2*k +: 2]);
        end
    end

    // The payload is built in the next cycle from the freed context, whose
    // fields can be overwritten by a new start only at the end of that cycle.
    always @(posedge clk) begin
        if (reset) begin
            finish_valid_q <= 1'b0;
            tlb_fill_send_q <= 4'd0;
            forward_send_q <= 4'd0;
            response_send_q <= 4'd0;
        end else begin
            finish_valid_q <= finish;
            tlb_fill_send_q <= tlb_fill_send;
            forward_send_q <= forward_send;
            response_send_q <= response_send;
        end
    end

    always @(posedge clk) begin
        if (finish)
            finish_grant_q <= finish_grant;
    end

    always @(*) begin
        finish_owner = 1'b0;
        finish_verdict = 3'd0;
        finish_level = 2'd0;
        finish_ipa_page = 36'd0;
        finish_page = 36'd0;
        finish_vmid = 16'd0;
        finish_access = 2'd0;
        finish_tag = 8'd0;
        finish_lane = 2'd0;
        finish_read = 1'b0;
        finish_write = 1'b0;
        finish_owner_bank = 2'd0;
        for (k = 0; k < WALKS; k = k + 1) begin
            if (finish_grant_q[k]) begin
                finish_owner = finish_owner | owner_q[k];
                finish_verdict = finish_verdict | verdict_q[3*k +: 3];
                finish_level = finish_level | level_q[2*k +: 2];
                finish_ipa_page = finish_ipa_page | ipa_page_q[36*k +: 36];
                finish_page = finish_page | page_q[36*k +: 36];
                finish_vmid = finish_vmid | vmid_q[16*k +: 16];
                finish_access = finish_access | access_q[2*k +: 2];
                finish_tag = finish_tag | tag_q[8*k +: 8];
                finish_lane = finish_lane | lane_q[2*k +: 2];
                finish_read = finish_read | read_allowed_q[k];
                finish_write = finish_write | write_allowed_q[k];
                finish_owner_bank = finish_owner_bank | owner_bank_q[2*k +: 2];
            end
        end
    end

    assign finish_forward = ~finish_owner & ~finish_verdict[0] & ~finish_verdict[2];

    // One context finishes per cycle, so each kind of transfer has one data
    // register for its four destinations.
    reg  [3:0]                tlb_fill_valid_q;
    reg  [TLB_FILL_WIDTH-1:0] tlb_fill_data_q;
    reg  [3:0]                forward_valid_q;
    reg  [CHECK_WIDTH-1:0]    forward_data_q;
    reg  [3:0]                walk_rsp_valid_q;
    reg  [RESPONSE_WIDTH-1:0] walk_rsp_data_q;
    reg                       walk_fault_valid_q;
    reg  [104:0]              walk_fault_data_q;
    wire                      response_page_kept;
    wire                      fault_page_kept;

    assign response_page_kept = (finish_verdict == VERDICT_OK) | (finish_verdict == VERDICT_OWNERSHIP);
    assign fault_page_kept = finish_owner;

    always @(posedge clk) begin
        if (reset) begin
            tlb_fill_valid_q <= 4'd0;
            forward_valid_q <= 4'd0;
            walk_rsp_valid_q <= 4'd0;
            walk_fault_valid_q <= 1'b0;
        end else begin
            tlb_fill_valid_q <= tlb_fill_send_q;
            forward_valid_q <= forward_send_q;
            walk_rsp_valid_q <= response_send_q;
            walk_fault_valid_q <= finish_valid_q & ~finish_forward & (finish_verdict != VERDICT_OK);
        end
    end

    always @(posedge clk) begin
        if (finish_valid_q & finish_forward) begin
            tlb_fill_data_q <= {finish_owner_bank, finish_write, finish_read, finish_page, finish_vmid, finish_ipa_page};
            forward_data_q <= {finish_verdict, finish_lane, finish_tag, finish_access, finish_vmid, finish_page, finish_ipa_page};
        end
    end

    always @(posedge clk) begin
        if (finish_valid_q & ~finish_forward) begin
            walk_rsp_data_q <= {finish_tag, finish_verdict, finish_page & {36{response_page_kept}}};
            walk_fault_data_q <= {finish_owner ? 2'd0 : finish_level, finish_verdict, finish_access, finish_lane, finish_tag, finish_vmid,
                                  finish_page & {36{fault_page_kept}}, finish_ipa_page};
        end
    end

    assign tlb_fill_valid = tlb_fill_valid_q;
    assign tlb_fill_data = {4{tlb_fill_data_q}};
    assign forward_valid = forward_valid_q;
    assign forward_data = {4{forward_data_q}};
    assign walk_rsp_valid = walk_rsp_valid_q;
    assign walk_rsp_data = {4{walk_rsp_data_q}};
    assign owner_fill_valid = owner_fill_valid_q;
    assign owner_fill_data = {4{owner_fill_data_q}};
    assign walk_fault_valid = walk_fault_valid_q;
    assign walk_fault_data = {23'd0, walk_fault_data_q};

    // Context registers

    wire [4:0]  cache_rsp_context;
    wire        cache_rsp_hit;
    wire [35:0] cache_rsp_table;

    assign cache_rsp_context = cache_rsp_data[4:0];
    assign cache_rsp_hit = cache_rsp_data[5];
    assign cache_rsp_table = cache_rsp_data[41:6];

    generate
        for (c = 0; c < WALKS; c = c + 1) begin : g_context
            wire start_here;
            wire cache_here;
            wire read_here;
            wire beat_here;
            wire finish_here;

            assign start_here = start & allocate[c];
            assign cache_here = cache_rsp_valid & (cache_rsp_context == c);
            assign read_here = read_grant[c];
            assign beat_here = beat_select[c];
            assign finish_here = finish_grant[c];

            // control
            always @(posedge clk) begin
                if (reset) begin
                    busy_q[c] <= 1'b0;
                end else if (start_here) begin
                    busy_q[c] <= 1'b1;
                end else if (finish_here) begin
                    busy_q[c] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (start_here) begin
                    state_q[2*c +: 2] <= start_owner ? STATE_READ : STATE_CACHE;
                    level_q[2*c +: 2] <= 2'd0;
                end else if (cache_here) begin
                    state_q[2*c +: 2] <= STATE_READ;
                    level_q[2*c +: 2] <= cache_rsp_hit ? 2'd3 : 2'd0;
                end else if (read_here) begin
                    state_q[2*c +: 2] <= STATE_BEAT;
                end else if (beat_here) begin
                    state_q[2*c +: 2] <= beat_state;
                    if (~beat_owner & ~rd_rsp_error & descend)
                        level_q[2*c +: 2] <= beat_level + 2'd1;
                end
            end

            // lookup fields
            always @(posedge clk) begin
                if (start_here) begin
                    owner_q[c] <= start_owner;
                    ipa_page_q[36*c +: 36] <= start_ipa_page;
                    vmid_q[16*c +: 16] <= start_vmid;
                    access_q[2*c +: 2] <= start_access;
                    tag_q[8*c +: 8] <= start_tag;
                    lane_q[2*c +: 2] <= start_lane;
                    tlb_bank_q[2*c +: 2] <= start_ipa_page[1:0] ^ start_vmid[1:0];
                end
            end

            // table page, then host page
            always @(posedge clk) begin
                if (start_here)
                    page_q[36*c +: 36] <= start_page;
                else if (cache_here & cache_rsp_hit)
                    page_q[36*c +: 36] <= cache_rsp_table;
                else if (beat_here & beat_page_load)
                    page_q[36*c +: 36] <= beat_page_next;
            end

            // result
            always @(posedge clk) begin
                if (beat_here) begin
                    verdict_q[3*c +: 3] <= beat_verdict;
                    read_allowed_q[c] <= descriptor[6];
                    write_allowed_q[c] <= descriptor[7];
                    owner_bank_q[2*c +: 2] <= output_page[3:2] ^ output_page[13:12];
                end
            end
        end
    endgenerate

    // Busy count and free contexts
    wire [4:0] busy_count_next;

    assign busy_count_next = busy_count_q + {4'd0, start} - {4'd0, finish};

    always @(posedge clk) begin
        if (reset) begin
            busy_count_q <= 5'd0;
            free_one_q <= 1'b0;
            free_two_q <= 1'b0;
        end else begin
            busy_count_q <= busy_count_next;
            free_one_q <= (busy_count_next < WALKS_COUNT);
            free_two_q <= (busy_count_next < WALKS_COUNT - 5'd1);
        end
    end

    // Reload the table base while no lookup accepted with ENABLE set is in
    // flight, so that lookups answered disabled do not hold the old copy
    always @(posedge clk) begin
        if (checks_idle)
            owner_base_q <= owner_base;
    end

    // Idle once every context is free and every fill credit is back
    always @(posedge clk) begin
        if (reset)
            idle_q <= 1'b0;
        else
            idle_q <= ~(|busy_q) & (&tlb_queue_empty) & (&owner_queue_empty) & (&tlb_fill_returned) & (&owner_fill_returned)
                      & ~cache_fill_pending_q & ~finish_valid_q;
    end

    assign walker_idle = idle_q;
    assign busy_contexts = busy_count_q;

endmodule
