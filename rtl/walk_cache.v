// Walk cache of level-2 table descriptors

module walk_cache (
    input  wire        clk,
    input  wire        reset,

    input  wire        cache_req_valid,
    input  wire [84:0] cache_req_data,
    output wire        cache_req_ready,
    output wire        cache_rsp_valid,
    output wire [41:0] cache_rsp_data,

    input  wire        sweep_valid,
    input  wire [67:0] sweep_data
);

    localparam [1:0] KIND_VMID = 2'd0;
    localparam [1:0] KIND_GRANULE = 2'd2;
    localparam [1:0] KIND_ALL = 2'd3;

    reg         request_valid_q;
    reg         request_fill_q;
    reg [4:0]   request_context_q;
    reg [15:0]  request_vmid_q;
    reg [26:0]  request_region_q;
    reg [35:0]  request_table_q;
    reg         ready_q;

    reg         lookup_check_q;
    reg         fill_check_q;
    reg [4:0]   check_context_q;
    reg [15:0]  check_vmid_q;
    reg [26:0]  check_region_q;
    reg [35:0]  check_table_q;
    reg [7:0]   check_set_q;
    reg         victim_q;

    reg         sweep_read_q;
    reg         sweep_write_q;
    reg [7:0]   sweep_index_q;
    reg [1:0]   sweep_kind_q;
    reg [15:0]  sweep_vmid_q;
    reg [26:0]  sweep_region_q;
    reg [5:0]   sweep_size_q;

    reg         rsp_valid_q;
    reg [4:0]   rsp_context_q;
    reg         rsp_hit_q;
    reg [35:0]  rsp_table_q;

    wire        accept;
    wire [7:0]  request_set;
    wire        write_cycle;
    wire [7:0]  address;
    wire        read_enable;
    wire [127:0] way0_read;
    wire [127:0] way1_read;
    wire [127:0] fill_word;
    wire [127:0] write_word;
    wire        way0_valid;
    wire        way1_valid;
    wire        way0_match;
    wire        way1_match;
    wire        fill_way;
    wire        fill_evicts;
    wire [26:0] range_mask;
    wire        way0_swept;
    wire        way1_swept;
    wire        way0_write;
    wire        way1_write;

    genvar i;

    // Request register
    assign accept = cache_req_valid & ready_q;

    always @(posedge clk) begin
        if (reset) begin
            request_valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            request_valid_q <= accept;
            ready_q <= ~(accept & cache_req_data[84]);
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            request_context_q <= cache_req_data[4:0];
            request_vmid_q <= cache_req_data[20:5];
            request_region_q <= cache_req_data[47:21];
            request_table_q <= cache_req_data[83:48];
            request_fill_q <= cache_req_data[84];
        end
    end

    // Sweep step register, nothing to read for a host granule
    always @(posedge clk) begin
        if (reset) begin
            sweep_read_q <= 1'b0;
            sweep_write_q <= 1'b0;
        end else begin
            sweep_read_q <= sweep_valid & (sweep_data[9:8] != KIND_GRANULE);
            sweep_write_q <= sweep_read_q;
        end
    end

    always @(posedge clk) begin
        if (sweep_valid) begin
            sweep_index_q <= sweep_data[7:0];
            sweep_kind_q <= sweep_data[9:8];
            sweep_vmid_q <= sweep_data[25:10];
            sweep_region_q <= sweep_data[61:35];
            sweep_size_q <= sweep_data[67:62];
        end
    end

    // Macro port, reads in the first cycle and writes in the second
    assign request_set = request_region_q[7:0] ^ request_vmid_q[7:0];
    assign write_cycle = fill_check_q | sweep_write_q;
    assign address = write_cycle ? check_set_q : (sweep_read_q ? sweep_index_q : request_set);
    assign read_enable = request_valid_q | sweep_read_q;

    sram_256x128 u_way0_ram (
        .clk        (clk),
        .enable     (write_cycle ? way0_write : read_enable),
        .write      (write_cycle),
        .address    (address),
        .write_data (write_word),
        .read_data  (way0_read)
    );

    sram_256x128 u_way1_ram (
        .clk        (clk),
        .enable     (write_cycle ? way1_write : read_enable),
        .write      (write_cycle),
        .address    (address),
        .write_data (write_word),
        .read_data  (way1_read)
    );

    // Check stage
    always @(posedge clk) begin
        if (reset) begin
            lookup_check_q <= 1'b0;
            fill_check_q <= 1'b0;
        end else begin
            lookup_check_q <= request_valid_q & ~request_fill_q;
            fill_check_q <= request_valid_q & request_fill_q;
        end
    end

    always @(posedge clk) begin
        if (request_valid_q) begin
            check_context_q <= request_context_q;
            check_vmid_q <= request_vmid_q;
            check_region_q <= request_region_q;
            check_table_q <= request_table_q;
        end
    end

    always @(posedge clk) begin
        if (request_valid_q | sweep_read_q)
            check_set_q <= sweep_read_q ? sweep_index_q : request_set;
    end

    // compare both ways
    assign way0_valid = way0_read[127];
    assign way1_valid = way1_read[127];
    assign way0_match = way0_valid & (way0_read[42:27] == check_vmid_q) & (way0_read[26:0] == check_region_q);
    assign way1_match = way1_valid & (way1_read[42:27] == check_vmid_q) & (way1_read[26:0] == check_region_q);

    // choose the fill way: the matching way, else an invalid way, else the victim
    assign fill_way = way0_match ? 1'b0 : (way1_match ? 1'b1 : (~way0_valid ? 1'b0 : (~way1_valid ? 1'b1 : victim_q)));
    assign fill_evicts = way0_valid & way1_valid & ~way0_match & ~way1_match;
    assign fill_word = {1'b1, 48'd0, check_table_q, check_vmid_q, check_region_q};

    always @(posedge clk) begin
        if (reset)
            victim_q <= 1'b0;
        else if (fill_check_q & fill_evicts)
            victim_q <= ~victim_q;
    end

    // A sweep of kind all writes every way whatever its valid bit, so that
    // memory that powered up unknown is cleared too.
    // A range removes every 2 MB region that it overlaps, so region bits
    // below the range size are not compared.
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_range_mask
            assign range_mask[i] = ({1'b0, sweep_size_q} <= (i + 9));
        end
    endgenerate

    assign way0_swept = (sweep_kind_q == KIND_ALL) | (way0_valid & (way0_read[42:27] == sweep_vmid_q) & ((sweep_kind_q == KIND_VMID) | (((way0_read[26:0] ^ sweep_region_q) & range_mask) == 27'd0)));
    assign way1_swept = (sweep_kind_q == KIND_ALL) | (way1_valid & (way1_read[42:27] == sweep_vmid_q) & ((sweep_kind_q == KIND_VMID) | (((way1_read[26:0] ^ sweep_region_q) & range_mask) == 27'd0)));

    // write the fill, or clear the swept entries
    assign way0_write = sweep_write_q ? way0_swept : ~fill_way;
    assign way1_write = sweep_write_q ? way1_swept : fill_way;
    assign write_word = sweep_write_q ? 128'd0 : fill_word;

    // Lookup result
    always @(posedge clk) begin
        if (reset)
            rsp_valid_q <= 1'b0;
        else
            rsp_valid_q <= lookup_check_q;
    end

    always @(posedge clk) begin
        if (lookup_check_q) begin
            rsp_context_q <= check_context_q;
            rsp_hit_q <= way0_match | way1_match;
            rsp_table_q <= way0_match ? way0_read[78:43] : way1_read[78:43];
        end
    end

    assign cache_req_ready = ready_q;
    assign cache_rsp_valid = rsp_valid_q;
    assign cache_rsp_data = {rsp_table_q, rsp_hit_q, rsp_context_q};

endmodule
