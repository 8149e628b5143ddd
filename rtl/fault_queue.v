// Fault record queue

module fault_queue (
    input  wire         clk,
    input  wire         reset,

    input  wire         walk_fault_valid,
    input  wire [127:0] walk_fault_data,
    input  wire [3:0]   owner_fault_valid,
    input  wire [511:0] owner_fault_data,

    output wire         fault_valid,
    input  wire         fault_ready,
    output wire [127:0] fault_data,

    output wire         fault_overflow,
    output wire [31:0]  fault_drops,
    input  wire         fault_clear
);

    // Bits 127:105 of a record are reserved and zero, so they are not stored.
    localparam RECORD_WIDTH = 105;
    localparam SOURCES = 5;

    genvar j;
    genvar e;
    integer k;

    // Input registers, walker first
    reg  [SOURCES-1:0]              source_valid_q;
    reg  [SOURCES*RECORD_WIDTH-1:0] source_data_q;

    always @(posedge clk) begin
        if (reset)
            source_valid_q <= {SOURCES{1'b0}};
        else
            source_valid_q <= {owner_fault_valid, walk_fault_valid};
    end

    always @(posedge clk) begin
        if (walk_fault_valid)
            source_data_q[0 +: RECORD_WIDTH] <= walk_fault_data[RECORD_WIDTH-1:0];
    end

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_source
            always @(posedge clk) begin
                if (owner_fault_valid[j])
                    source_data_q[(j+1)*RECORD_WIDTH +: RECORD_WIDTH] <= owner_fault_data[j*128 +: RECORD_WIDTH];
            end
        end
    endgenerate

    // Merge buffer

    reg  [8*RECORD_WIDTH-1:0] merge_q;
    reg  [3:0]                merge_count_q;
    reg  [2:0]                merge_write_q;
    reg  [2:0]                merge_read_q;
    reg  [6:0]                queue_write_q;
    reg  [6:0]                queue_read_q;
    wire                      queue_full;
    wire                      queue_empty;

    reg  [3*SOURCES-1:0]      rank;
    reg  [SOURCES-1:0]        accepted;
    reg  [2:0]                valid_count;
    reg  [2:0]                accepted_count;
    wire [3:0]                merge_free;
    wire [2:0]                drop_count;
    wire                      merge_pop;
    wire [RECORD_WIDTH-1:0]   merge_head;

    assign merge_free = 4'd8 - merge_count_q;

    // take records in source order while the buffer has room
    always @(*) begin
        valid_count = 3'd0;
        accepted_count = 3'd0;
        for (k = 0; k < SOURCES; k = k + 1) begin
            rank[3*k +: 3] = valid_count;
            accepted[k] = source_valid_q[k] & ({1'b0, valid_count} < merge_free);
            valid_count = valid_count + {2'd0, source_valid_q[k]};
            accepted_count = accepted_count + {2'd0, accepted[k]};
        end
    end

    assign drop_count = valid_count - accepted_count;

    // write each taken record at its place behind the tail
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_merge_entry
            reg  [SOURCES-1:0]      take;
            reg  [RECORD_WIDTH-1:0] entry_data;
            reg  [2:0]              place;

            always @(*) begin
                entry_data = {RECORD_WIDTH{1'b0}};
                for (k = 0; k < SOURCES; k = k + 1) begin
                    place = merge_write_q + rank[3*k +: 3];
                    take[k] = accepted[k] & (place == e);
                    entry_data = entry_data | (source_data_q[k*RECORD_WIDTH +: RECORD_WIDTH] & {RECORD_WIDTH{take[k]}});
                end
            end

            always @(posedge clk) begin
                if (|take)
                    merge_q[e*RECORD_WIDTH +: RECORD_WIDTH] <= entry_data;
            end
        end
    endgenerate

    // move one record a cycle into the queue
    assign merge_pop = (merge_count_q != 4'd0) & ~queue_full;
    assign merge_head = merge_q[merge_read_q*RECORD_WIDTH +: RECORD_WIDTH];

    always @(posedge clk) begin
        if (reset) begin
            merge_count_q <= 4'd0;
            merge_write_q <= 3'd0;
            merge_read_q <= 3'd0;
        end else begin
            merge_count_q <= merge_count_q + {1'b0, accepted_count} - {3'd0, merge_pop};
            merge_write_q <= merge_write_q + accepted_count;
            merge_read_q <= merge_read_q + {2'd0, merge_pop};
        end
    end

    // Queue of 64 records in the two register files

    wire                    output_fire;
    wire                    queue_read;
    wire [63:0]             low_read_data;
    wire [63:0]             high_read_data;
    wire [RECORD_WIDTH-1:0] read_record;
    reg                     read_pending_q;
    reg                     head_valid_q;
    reg  [RECORD_WIDTH-1:0] head_q;
    reg                     spare_valid_q;
    reg  [RECORD_WIDTH-1:0] spare_q;
    wire [1:0]              held;
    wire [6:0]              queue_read_next;

    regfile_64x64 u_low_ram (
        .clk           (clk),
        .write         (merge_pop),
        .write_address (queue_write_q[5:0]),
        .write_data    (merge_head[63:0]),
        .read          (queue_read),
        .read_address  (queue_read_q[5:0]),
        .read_data     (low_read_data)
    );

    regfile_64x64 u_high_ram (
        .clk           (clk),
        .write         (merge_pop),
        .write_address (queue_write_q[5:0]),
        .write_data    ({23'd0, merge_head[RECORD_WIDTH-1:64]}),
        .read          (queue_read),
        .read_address  (queue_read_q[5:0]),
        .read_data     (high_read_data)
    );

    assign read_record = {high_read_data[RECORD_WIDTH-65:0], low_read_data};

    // Pointers carry a wrap bit, so full and empty come from registers alone.
    assign queue_empty = (queue_write_q == queue_read_q);
    assign queue_full = (queue_write_q[5:0] == queue_read_q[5:0]) & (queue_write_q[6] != queue_read_q[6]);

    // Read ahead only while the output registers have room for the record
    // in flight, because the register file does not hold its read data.
    // fault_ready arrives late, so it enters the decision last.
    assign output_fire = head_valid_q & fault_ready;
    assign held = {1'b0, head_valid_q} + {1'b0, spare_valid_q} + {1'b0, read_pending_q};
    assign queue_read = ~queue_empty & ((held <= 2'd1) | ((held == 2'd2) & output_fire));
    assign queue_read_next = queue_read_q + 7'd1;

    always @(posedge clk) begin
        if (reset) begin
            queue_write_q <= 7'd0;
            queue_read_q <= 7'd0;
            read_pending_q <= 1'b0;
        end else begin
            queue_write_q <= queue_write_q + {6'd0, merge_pop};
            queue_read_q <= queue_read ? queue_read_next : queue_read_q;
            read_pending_q <= queue_read;
        end
    end

    // Output register and its spare
    wire head_free;

    assign head_free = ~head_valid_q | output_fire;

    always @(posedge clk) begin
        if (reset) begin
            head_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else if (head_free) begin
            head_valid_q <= spare_valid_q | read_pending_q;
            spare_valid_q <= spare_valid_q & read_pending_q;
        end else begin
            spare_valid_q <= spare_valid_q | read_pending_q;
        end
    end

    always @(posedge clk) begin
        if (head_free & spare_valid_q)
            head_q <= spare_q;
        else if (head_free & read_pending_q)
            head_q <= read_record;
    end

    always @(posedge clk) begin
        if (read_pending_q & (spare_valid_q | ~head_free))
            spare_q <= read_record;
    end

    assign fault_valid = head_valid_q;
    assign fault_data = {23'd0, head_q & {RECORD_WIDTH{head_valid_q}}};

    // Overflow flag and drop counter, one cycle behind the merge buffer
    reg  [2:0]  drop_count_q;
    reg         overflow_q;
    reg  [31:0] drops_q;
    wire [32:0] drops_sum;

    assign drops_sum = {1'b0, drops_q & {32{~fault_clear}}} + {30'd0, drop_count_q};

    always @(posedge clk) begin
        if (reset) begin
            drop_count_q <= 3'd0;
            overflow_q <= 1'b0;
            drops_q <= 32'd0;
        end else begin
            drop_count_q <= drop_count;
            overflow_q <= (overflow_q & ~fault_clear) | (drop_count_q != 3'd0);
            drops_q <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];
        end
    end

    assign fault_overflow = overflow_q;
    assign fault_drops = drops_q;

endmodule
