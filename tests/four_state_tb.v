// Four-state power-up check
`timescale 1ns/1ps

module four_state_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;

    wire [3:0]   lane_req_ready;
    wire [3:0]   lane_rsp_valid;
    wire [255:0] lane_rsp_data;
    wire         fault_valid;
    wire [127:0] fault_data;
    wire         inval_ready;
    wire         m_axi_arvalid;
    wire [47:0]  m_axi_araddr;
    wire [4:0]   m_axi_arid;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire [3:0]   m_axi_arcache;
    wire [2:0]   m_axi_arprot;
    wire         m_axi_rready;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         cfg_phase;
    wire [7:0]   scan_out;

    stage2_checker dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_phase      (cfg_phase),
        .lane_req_valid (4'd0),
        .lane_req_ready (lane_req_ready),
        .lane_req_data  (512'd0),
        .lane_rsp_valid (lane_rsp_valid),
        .lane_rsp_data  (lane_rsp_data),
        .fault_valid    (fault_valid),
        .fault_ready    (1'b1),
        .fault_data     (fault_data),
        .inval_valid    (1'b0),
        .inval_ready    (inval_ready),
        .inval_data     (64'd0),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b1),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arid     (m_axi_arid),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (128'd0),
        .m_axi_rid      (5'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (12'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // The check starts this many cycles after both resets are released
    integer check_from;
    integer cycle;
    integer unknown;

    wire [16:0] control = {lane_req_ready, lane_rsp_valid, fault_valid, inval_ready, m_axi_arvalid, m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, cfg_phase, scan_out[0]};
    wire [255:0] data_zero = lane_rsp_data | {fault_data, fault_data} | {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, s_axil_rdata, s_axil_rresp, s_axil_bresp};

    always #0.4445 clk = ~clk;

    initial begin
        if (!$value$plusargs("check_from=%d", check_from))
            check_from = 2;
        unknown = 0;
        // +skip_reset starts with both resets released, which must fail
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            cfg_rst_n = 1'b1;
            $display("four_state: resets never asserted");
        end else begin
            $display("four_state: both resets asserted for 16 cycles");
        end
        repeat (16) @(posedge clk);
        #0.1 rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("four_state: resets released, checking from cycle %0d", check_from);
        for (cycle = 0; cycle < 800; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= check_from) begin
                if (^control === 1'bx) begin
                    unknown = unknown + 1;
                    if (unknown <= 5)
                        $display("four_state: cycle %0d control outputs unknown: %b", cycle, control);
                end
                if (^data_zero === 1'bx) begin
                    unknown = unknown + 1;
                    if (unknown <= 5)
                        $display("four_state: cycle %0d a data output is unknown while idle", cycle);
                end
            end
        end
        if (lane_req_ready !== 4'hf) begin
            unknown = unknown + 1;
            $display("four_state: lanes not open 800 cycles after reset: %b", lane_req_ready);
        end
        if (unknown == 0) begin
            $display("four_state: 1 passed, 0 failed");
        end else begin
            $display("four_state: %0d unknown cycles", unknown);
            $display("four_state: 0 passed, 1 failed");
        end
        $finish;
    end

endmodule
