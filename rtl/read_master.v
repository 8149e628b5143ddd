// AXI4 read master for the walker

module read_master (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         cfg_reset,

    input  wire         rd_req_valid,
    output wire         rd_req_ready,
    input  wire [47:0]  rd_req_addr,
    input  wire [4:0]   rd_req_id,
    input  wire         rd_req_line,

    output wire         rd_rsp_valid,
    output wire [4:0]   rd_rsp_id,
    output wire [127:0] rd_rsp_data,
    output wire         rd_rsp_error,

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
    input  wire         m_axi_rlast
);

    localparam [2:0] SIZE_DESCRIPTOR = 3'd3;
    localparam [2:0] SIZE_LINE = 3'd4;
    localparam [1:0] BURST_INCR = 2'b01;
    localparam [3:0] CACHE_BUFFERABLE_MODIFIABLE = 4'b0011;
    localparam [2:0] PROT_PRIVILEGED_NONSECURE = 3'b011;

    reg         arvalid_q;
    reg [47:0]  araddr_q;
    reg [4:0]   arid_q;
    reg         arline_q;
    reg [4:0]   outstanding_q;
    reg         discard_q;
    reg         rsp_valid_q;
    reg [4:0]   rsp_id_q;
    reg [127:0] rsp_data_q;
    reg         rsp_error_q;

    wire reset;
    wire accept;
    wire address_fire;
    wire beat;
    wire discarding;

    // The master keeps its reads across a core reset alone, because the
    // fabric still holds their beats.
    assign reset = core_reset & cfg_reset;
    assign discarding = discard_q | core_reset;

    // Address channel
    assign rd_req_ready = ~arvalid_q & ~discarding;
    assign accept = rd_req_valid & ~arvalid_q & ~discarding;
    assign address_fire = arvalid_q & m_axi_arready;

    always @(posedge clk) begin
        if (reset)
            arvalid_q <= 1'b0;
        else if (accept)
            arvalid_q <= 1'b1;
        else if (m_axi_arready)
            arvalid_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (accept) begin
            araddr_q <= rd_req_addr;
            arid_q <= rd_req_id;
            arline_q <= rd_req_line;
        end
    end

    // Count reads in flight; both handshakes arrive late from the fabric, so
    // they only select between counts prepared from the register
    wire [4:0] outstanding_up;
    wire [4:0] outstanding_down;

    assign beat = m_axi_rvalid;
    assign outstanding_up = outstanding_q + 5'd1;
    assign outstanding_down = outstanding_q - 5'd1;

    always @(posedge clk) begin
        if (reset)
            outstanding_q <= 5'd0;
        else if (address_fire & ~beat)
            outstanding_q <= outstanding_up;
        else if (beat & ~address_fire)
            outstanding_q <= outstanding_down;
    end

    // Discard beats from before a core reset until every read has returned
    always @(posedge clk) begin
        if (reset)
            discard_q <= 1'b0;
        else if (core_reset)
            discard_q <= 1'b1;
        else if (~arvalid_q & (outstanding_q == 5'd0))
            discard_q <= 1'b0;
    end

    // Register each beat for the walker
    always @(posedge clk) begin
        if (reset)
            rsp_valid_q <= 1'b0;
        else
            rsp_valid_q <= beat & ~discarding;
    end

    always @(posedge clk) begin
        if (beat) begin
            rsp_id_q <= m_axi_rid;
            rsp_data_q <= m_axi_rdata;
            rsp_error_q <= (m_axi_rresp >= 2'b10) | ~m_axi_rlast;
        end
    end

    assign rd_rsp_valid = rsp_valid_q;
    assign rd_rsp_id = rsp_id_q;
    assign rd_rsp_data = rsp_data_q;
    assign rd_rsp_error = rsp_error_q;

    // Drive the address fields only with arvalid
    assign m_axi_arvalid = arvalid_q;
    assign m_axi_araddr = araddr_q & {48{arvalid_q}};
    assign m_axi_arid = arid_q & {5{arvalid_q}};
    assign m_axi_arlen = 8'd0;
    assign m_axi_arsize = arvalid_q ? (arline_q ? SIZE_LINE : SIZE_DESCRIPTOR) : 3'd0;
    assign m_axi_arburst = arvalid_q ? BURST_INCR : 2'd0;
    assign m_axi_arcache = arvalid_q ? CACHE_BUFFERABLE_MODIFIABLE : 4'd0;
    assign m_axi_arprot = arvalid_q ? PROT_PRIVILEGED_NONSECURE : 3'd0;
    assign m_axi_rready = 1'b1;

endmodule
