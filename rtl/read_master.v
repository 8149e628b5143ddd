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
    reg         arvalid1_q;
    reg [47:0]  araddr1_q;
    reg [4:0]   arid1_q;
    reg         arline1_q;
    reg         write_entry_q;
    reg         read_entry_q;
    reg         present0_q;
    reg         present1_q;
    reg         head_valid_q;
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

    // Address queue
    // Two entries are used in turn. The ready depends on registers alone,
    // because m_axi_arready arrives late, so a request is taken whenever an
    // entry is free and a full queue still sends one address a cycle.
    assign rd_req_ready = ~(arvalid_q & arvalid1_q) & ~discarding;
    assign accept = rd_req_valid & rd_req_ready;
    assign address_fire = head_valid_q & m_axi_arready;

    // Prepare the control registers' next values for both values of
    // m_axi_arready, so that the late handshake only selects between them
    wire       load0;
    wire       load1;
    wire       waiting_valid0;
    wire       waiting_valid1;
    wire       taken_valid0;
    wire       taken_valid1;
    wire       taken_read_entry;
    wire [5:0] control_next;

    // Keep both prepared values, or synthesis folds the select into the
    // logic ahead of it and puts m_axi_arready four gates from the registers
    (* keep *) wire [5:0] waiting_next;
    (* keep *) wire [5:0] taken_next;

    assign load0 = accept & ~write_entry_q;
    assign load1 = accept & write_entry_q;
    assign waiting_valid0 = load0 | arvalid_q;
    assign waiting_valid1 = load1 | arvalid1_q;
    assign taken_valid0 = load0 | (arvalid_q & ~(head_valid_q & ~read_entry_q));
    assign taken_valid1 = load1 | (arvalid1_q & ~(head_valid_q & read_entry_q));
    assign taken_read_entry = read_entry_q ^ head_valid_q;

    assign waiting_next = {waiting_valid0, waiting_valid1, read_entry_q,
                           waiting_valid0 & ~read_entry_q, waiting_valid1 & read_entry_q,
                           (waiting_valid0 & ~read_entry_q) | (waiting_valid1 & read_entry_q)};
    assign taken_next = {taken_valid0, taken_valid1, taken_read_entry,
                         taken_valid0 & ~taken_read_entry, taken_valid1 & taken_read_entry,
                         (taken_valid0 & ~taken_read_entry) | (taken_valid1 & taken_read_entry)};
    assign control_next = m_axi_arready ? taken_next : waiting_next;

    // Register which entry is on the bus, so that each address pin sees one
    // gate after the registers, and arvalid none
    always @(posedge clk) begin
        if (reset) begin
            arvalid_q <= 1'b0;
            arvalid1_q <= 1'b0;
            read_entry_q <= 1'b0;
            present0_q <= 1'b0;
            present1_q <= 1'b0;
            head_valid_q <= 1'b0;
        end else begin
            arvalid_q <= control_next[5];
            arvalid1_q <= control_next[4];
            read_entry_q <= control_next[3];
            present0_q <= control_next[2];
            present1_q <= control_next[1];
            head_valid_q <= control_next[0];
        end
    end

    always @(posedge clk) begin
        if (accept & ~write_entry_q) begin
            araddr_q <= rd_req_addr;
            arid_q <= rd_req_id;
            arline_q <= rd_req_line;
        end
    end

    always @(posedge clk) begin
        if (accept & write_entry_q) begin
            araddr1_q <= rd_req_addr;
            arid1_q <= rd_req_id;
            arline1_q <= rd_req_line;
        end
    end

    // Write pointer
    always @(posedge clk) begin
        if (reset)
            write_entry_q <= 1'b0;
        else if (accept)
            write_entry_q <= ~write_entry_q;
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
        else if (~arvalid_q & ~arvalid1_q & (outstanding_q == 5'd0))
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

    // Drive the fields of the entry on the bus, and zero without arvalid
    assign m_axi_arvalid = head_valid_q;
    assign m_axi_araddr = (araddr_q & {48{present0_q}}) | (araddr1_q & {48{present1_q}});
    assign m_axi_arid = (arid_q & {5{present0_q}}) | (arid1_q & {5{present1_q}});
    assign m_axi_arlen = 8'd0;
    wire head_line;

    assign head_line = (arline_q & present0_q) | (arline1_q & present1_q);
    assign m_axi_arsize = head_valid_q ? (head_line ? SIZE_LINE : SIZE_DESCRIPTOR) : 3'd0;
    assign m_axi_arburst = head_valid_q ? BURST_INCR : 2'd0;
    assign m_axi_arcache = head_valid_q ? CACHE_BUFFERABLE_MODIFIABLE : 4'd0;
    assign m_axi_arprot = head_valid_q ? PROT_PRIVILEGED_NONSECURE : 3'd0;
    assign m_axi_rready = 1'b1;

endmodule
