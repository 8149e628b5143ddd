// Stage-2 ownership checker

module stage2_checker #(
    parameter WALKS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    output wire         cfg_phase,

    input  wire [3:0]   lane_req_valid,
    output wire [3:0]   lane_req_ready,
    input  wire [511:0] lane_req_data,
    output wire [3:0]   lane_rsp_valid,
    output wire [255:0] lane_rsp_data,

    output wire         fault_valid,
    input  wire         fault_ready,
    output wire [127:0] fault_data,

    input  wire         inval_valid,
    output wire         inval_ready,
    input  wire [63:0]  inval_data,

    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [47:0]  m_axi_araddr,
    output wire [4:0]   m_axi_arid,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [4:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Clocks and resets

    wire core_reset;
    wire cfg_reset;
    wire cfg_clk;

    clock_reset u_clock_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .scan_en    (scan_en),
        .core_reset (core_reset),
        .cfg_reset  (cfg_reset),
        .cfg_clk    (cfg_clk),
        .cfg_phase  (cfg_phase)
    );

    // The chains are stitched after placement, which drives scan_out then.
    assign scan_out = 8'd0;

    // Configuration

    wire        enable;
    wire [35:0] owner_base;
    wire        fault_overflow;
    wire [31:0] fault_drops;
    wire        fault_clear;
    wire        lanes_open;
    wire        inval_busy;
    wire [4:0]  busy_contexts;

    config_regs #(
        .WALKS (WALKS)
    ) u_config_regs (
        .clk            (cfg_clk),
        .reset          (cfg_reset),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .enable         (enable),
        .owner_base     (owner_base),
        .fault_overflow (fault_overflow),
        .fault_drops    (fault_drops),
        .fault_clear    (fault_clear),
        .lanes_open     (lanes_open),
        .inval_busy     (inval_busy),
        .busy_contexts  (busy_contexts)
    );

    // Lanes

    wire [3:0]   lane_idle;
    wire [3:0]   lane_checked_idle;
    wire [3:0]   lookup_valid;
    wire [15:0]  lookup_target;
    wire [403:0] lookup_data;
    wire [3:0]   lookup_pop;
    wire [3:0]   response_valid;
    wire [187:0] response_data;

    genvar l;
    genvar b;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            lane_port #(
                .LANE (l)
            ) u_lane_port (
                .clk            (clk),
                .reset          (core_reset),
                .lanes_open     (lanes_open),
                .enable         (enable),
                .req_valid      (lane_req_valid[l]),
                .req_ready      (lane_req_ready[l]),
                .req_data       (lane_req_data[128*l +: 128]),
                .lookup_valid   (lookup_valid[l]),
                .lookup_target  (lookup_target[4*l +: 4]),
                .lookup_data    (lookup_data[101*l +: 101]),
                .lookup_pop     (lookup_pop[l]),
                .response_valid (response_valid[l]),
                .response_data  (response_data[47*l +: 47]),
                .rsp_valid      (lane_rsp_valid[l]),
                .rsp_data       (lane_rsp_data[64*l +: 64]),
                .idle           (lane_idle[l]),
                .checked_idle   (lane_checked_idle[l])
            );
        end
    endgenerate

    // Crossing 1

    wire [3:0]   tlb_lookup_valid;
    wire [403:0] tlb_lookup_data;
    wire [3:0]   tlb_lookup_credit;

    request_crossbar u_request_crossbar (
        .clk         (clk),
        .reset       (core_reset),
        .lane_valid  (lookup_valid),
        .lane_target (lookup_target),
        .lane_data   (lookup_data),
        .lane_pop    (lookup_pop),
        .bank_valid  (tlb_lookup_valid),
        .bank_data   (tlb_lookup_data),
        .bank_credit (tlb_lookup_credit)
    );

    // TLB banks

    wire [67:0]  sweep_data;
    wire         sweep_valid;
    wire [7:0]   bank_idle;
    wire [3:0]   tlb_fill_valid;
    wire [367:0] tlb_fill_data;
    wire [3:0]   tlb_fill_credit;
    wire [15:0]  tlb_owner_valid;
    wire [411:0] tlb_owner_data;
    wire [15:0]  tlb_owner_credit;
    wire [3:0]   tlb_miss_valid;
    wire [403:0] tlb_miss_data;
    wire [3:0]   tlb_miss_credit;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_tlb
            tlb_bank u_tlb_bank (
                .clk           (clk),
                .reset         (core_reset),
                .lookup_valid  (tlb_lookup_valid[b]),
                .lookup_data   (tlb_lookup_data[101*b +: 101]),
                .lookup_credit (tlb_lookup_credit[b]),
                .fill_valid    (tlb_fill_valid[b]),
                .fill_data     (tlb_fill_data[92*b +: 92]),
                .fill_credit   (tlb_fill_credit[b]),
                .sweep_valid   (sweep_valid),
                .sweep_data    (sweep_data),
                .owner_valid   (tlb_owner_valid[4*b +: 4]),
                .owner_data    (tlb_owner_data[103*b +: 103]),
                .owner_credit  (tlb_owner_credit[4*b +: 4]),
                .miss_valid    (tlb_miss_valid[b]),
                .miss_data     (tlb_miss_data[101*b +: 101]),
                .miss_credit   (tlb_miss_credit[b]),
                .idle          (bank_idle[b])
            );
        end
    endgenerate

    // Crossing 2

    wire [3:0]   forward_valid;
    wire [411:0] forward_data;
    wire [3:0]   forward_credit;
    wire [3:0]   check_valid;
    wire [411:0] check_data;
    wire [3:0]   check_ready;

    owner_crossbar u_owner_crossbar (
        .clk            (clk),
        .reset          (core_reset),
        .tlb_valid      (tlb_owner_valid),
        .tlb_data       (tlb_owner_data),
        .tlb_credit     (tlb_owner_credit),
        .forward_valid  (forward_valid),
        .forward_data   (forward_data),
        .forward_credit (forward_credit),
        .check_valid    (check_valid),
        .check_data     (check_data),
        .check_ready    (check_ready)
    );

    // Ownership banks

    wire [3:0]   owner_fill_valid;
    wire [639:0] owner_fill_data;
    wire [3:0]   owner_fill_credit;
    wire [15:0]  owner_response_valid;
    wire [187:0] owner_response_data;
    wire [15:0]  owner_response_credit;
    wire [3:0]   owner_miss_valid;
    wire [411:0] owner_miss_data;
    wire [3:0]   owner_miss_credit;
    wire [3:0]   owner_fault_valid;
    wire [511:0] owner_fault_data;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_owner
            owner_bank #(
                .BANK (b)
            ) u_owner_bank (
                .clk             (clk),
                .reset           (core_reset),
                .check_valid     (check_valid[b]),
                .check_data      (check_data[103*b +: 103]),
                .check_ready     (check_ready[b]),
                .fill_valid      (owner_fill_valid[b]),
                .fill_data       (owner_fill_data[160*b +: 160]),
                .fill_credit     (owner_fill_credit[b]),
                .sweep_valid     (sweep_valid),
                .sweep_data      (sweep_data),
                .response_valid  (owner_response_valid[4*b +: 4]),
                .response_data   (owner_response_data[47*b +: 47]),
                .response_credit (owner_response_credit[4*b +: 4]),
                .miss_valid      (owner_miss_valid[b]),
                .miss_data       (owner_miss_data[103*b +: 103]),
                .miss_credit     (owner_miss_credit[b]),
                .fault_valid     (owner_fault_valid[b]),
                .fault_data      (owner_fault_data[128*b +: 128]),
                .idle            (bank_idle[4+b])
            );
        end
    endgenerate

    // Crossing 3

    wire [3:0]   walk_rsp_valid;
    wire [187:0] walk_rsp_data;
    wire [3:0]   walk_rsp_credit;

    response_crossbar u_response_crossbar (
        .clk            (clk),
        .reset          (core_reset),
        .bank_valid     (owner_response_valid),
        .bank_data      (owner_response_data),
        .bank_credit    (owner_response_credit),
        .walk_valid     (walk_rsp_valid),
        .walk_data      (walk_rsp_data),
        .walk_credit    (walk_rsp_credit),
        .response_valid (response_valid),
        .response_data  (response_data)
    );

    // Walker and its memories

    wire         walk_fault_valid;
    wire [127:0] walk_fault_data;
    wire         rd_req_valid;
    wire         rd_req_ready;
    wire [47:0]  rd_req_addr;
    wire [4:0]   rd_req_id;
    wire         rd_req_line;
    wire         rd_rsp_valid;
    wire [4:0]   rd_rsp_id;
    wire [127:0] rd_rsp_data;
    wire         rd_rsp_error;
    wire         cache_req_valid;
    wire [84:0]  cache_req_data;
    wire         cache_req_ready;
    wire         cache_rsp_valid;
    wire [41:0]  cache_rsp_data;
    wire         lanes_idle;
    wire         checks_idle;
    wire         walker_idle;
    wire         banks_idle;

    walker #(
        .WALKS (WALKS)
    ) u_walker (
        .clk               (clk),
        .reset             (core_reset),
        .tlb_miss_valid    (tlb_miss_valid),
        .tlb_miss_data     (tlb_miss_data),
        .tlb_miss_credit   (tlb_miss_credit),
        .owner_miss_valid  (owner_miss_valid),
        .owner_miss_data   (owner_miss_data),
        .owner_miss_credit (owner_miss_credit),
        .tlb_fill_valid    (tlb_fill_valid),
        .tlb_fill_data     (tlb_fill_data),
        .tlb_fill_credit   (tlb_fill_credit),
        .owner_fill_valid  (owner_fill_valid),
        .owner_fill_data   (owner_fill_data),
        .owner_fill_credit (owner_fill_credit),
        .forward_valid     (forward_valid),
        .forward_data      (forward_data),
        .forward_credit    (forward_credit),
        .walk_rsp_valid    (walk_rsp_valid),
        .walk_rsp_data     (walk_rsp_data),
        .walk_rsp_credit   (walk_rsp_credit),
        .walk_fault_valid  (walk_fault_valid),
        .walk_fault_data   (walk_fault_data),
        .rd_req_valid      (rd_req_valid),
        .rd_req_ready      (rd_req_ready),
        .rd_req_addr       (rd_req_addr),
        .rd_req_id         (rd_req_id),
        .rd_req_line       (rd_req_line),
        .rd_rsp_valid      (rd_rsp_valid),
        .rd_rsp_id         (rd_rsp_id),
        .rd_rsp_data       (rd_rsp_data),
        .rd_rsp_error      (rd_rsp_error),
        .cache_req_valid   (cache_req_valid),
        .cache_req_data    (cache_req_data),
        .cache_req_ready   (cache_req_ready),
        .cache_rsp_valid   (cache_rsp_valid),
        .cache_rsp_data    (cache_rsp_data),
        .owner_base        (owner_base),
        .checks_idle       (checks_idle),
        .walker_idle       (walker_idle),
        .busy_contexts     (busy_contexts)
    );

    walk_cache u_walk_cache (
        .clk             (clk),
        .reset           (core_reset),
        .cache_req_valid (cache_req_valid),
        .cache_req_data  (cache_req_data),
        .cache_req_ready (cache_req_ready),
        .cache_rsp_valid (cache_rsp_valid),
        .cache_rsp_data  (cache_rsp_data),
        .sweep_valid     (sweep_valid),
        .sweep_data      (sweep_data)
    );

    read_master u_read_master (
        .clk           (clk),
        .core_reset    (core_reset),
        .cfg_reset     (cfg_reset),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_addr   (rd_req_addr),
        .rd_req_id     (rd_req_id),
        .rd_req_line   (rd_req_line),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_id     (rd_rsp_id),
        .rd_rsp_data   (rd_rsp_data),
        .rd_rsp_error  (rd_rsp_error),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast)
    );

    // Fault stream

    fault_queue u_fault_queue (
        .clk               (clk),
        .reset             (core_reset),
        .walk_fault_valid  (walk_fault_valid),
        .walk_fault_data   (walk_fault_data),
        .owner_fault_valid (owner_fault_valid),
        .owner_fault_data  (owner_fault_data),
        .fault_valid       (fault_valid),
        .fault_ready       (fault_ready),
        .fault_data        (fault_data),
        .fault_overflow    (fault_overflow),
        .fault_drops       (fault_drops),
        .fault_clear       (fault_clear)
    );

    // Invalidation

    assign lanes_idle = &lane_idle;
    assign checks_idle = &lane_checked_idle;
    assign banks_idle = &bank_idle;

    inval_engine u_inval_engine (
        .clk         (clk),
        .reset       (core_reset),
        .inval_valid (inval_valid),
        .inval_ready (inval_ready),
        .inval_data  (inval_data),
        .lanes_open  (lanes_open),
        .lanes_idle  (lanes_idle),
        .walker_idle (walker_idle),
        .banks_idle  (banks_idle),
        .sweep_valid (sweep_valid),
        .sweep_data  (sweep_data),
        .inval_busy  (inval_busy)
    );

endmodule
