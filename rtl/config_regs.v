// Configuration registers and AXI4-Lite slave

module config_regs #(
    parameter WALKS = 16
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,

    output wire        enable,
    output wire [35:0] owner_base,
    input  wire        fault_overflow,
    input  wire [31:0] fault_drops,
    output wire        fault_clear,
    input  wire        lanes_open,
    input  wire        inval_busy,
    input  wire [4:0]  busy_contexts
);

    localparam [31:0] BLOCK_ID = 32'h5332_4331;
    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CONTROL = 10'h001;
    localparam [9:0] ADDR_BASE_LO = 10'h002;
    localparam [9:0] ADDR_BASE_HI = 10'h003;
    localparam [9:0] ADDR_FAULT_STATUS = 10'h004;
    localparam [9:0] ADDR_FAULT_DROPS = 10'h005;
    localparam [9:0] ADDR_STATUS = 10'h006;
    localparam [9:0] ADDR_WALKS = 10'h007;

    reg        awready_q;
    reg        bvalid_q;
    reg        bresp_error_q;
    reg        arready_q;
    reg        rvalid_q;
    reg        rresp_error_q;
    reg [31:0] rdata_q;
    reg        enable_q;
    reg [19:0] base_low_q;
    reg [15:0] base_high_q;
    reg        fault_clear_q;

    wire        write_fire;
    wire        read_fire;
    wire [9:0]  write_word;
    wire [9:0]  read_word;
    wire        write_listed;
    wire        read_listed;
    reg  [31:0] read_value;

    // Write channel
    assign write_fire = awready_q & s_axil_awvalid & s_axil_wvalid;
    assign write_word = s_axil_awaddr[11:2];
    assign write_listed = (write_word <= ADDR_WALKS);

    // raise both readies for one cycle once address and data are both there
    always @(posedge clk) begin
        if (reset)
            awready_q <= 1'b0;
        else
            awready_q <= s_axil_awvalid & s_axil_wvalid & ~awready_q & ~bvalid_q;
    end

    // answer on the B channel
    always @(posedge clk) begin
        if (reset) begin
            bvalid_q <= 1'b0;
            bresp_error_q <= 1'b0;
        end else if (write_fire) begin
            bvalid_q <= 1'b1;
            bresp_error_q <= ~write_listed;
        end else if (s_axil_bready) begin
            bvalid_q <= 1'b0;
            bresp_error_q <= 1'b0;
        end
    end

    // Writable registers
    always @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            base_low_q <= 20'd0;
            base_high_q <= 16'd0;
        end else if (write_fire) begin
            if (write_word == ADDR_CONTROL && s_axil_wstrb[0])
                enable_q <= s_axil_wdata[0];
            if (write_word == ADDR_BASE_LO) begin
                if (s_axil_wstrb[1])
                    base_low_q[3:0] <= s_axil_wdata[15:12];
                if (s_axil_wstrb[2])
                    base_low_q[11:4] <= s_axil_wdata[23:16];
                if (s_axil_wstrb[3])
                    base_low_q[19:12] <= s_axil_wdata[31:24];
            end
            if (write_word == ADDR_BASE_HI) begin
                if (s_axil_wstrb[0])
                    base_high_q[7:0] <= s_axil_wdata[7:0];
                if (s_axil_wstrb[1])
                    base_high_q[15:8] <= s_axil_wdata[15:8];
            end
        end
    end

    // Pulse the fault clear on a write of one to OVERFLOW
    always @(posedge clk) begin
        if (reset)
            fault_clear_q <= 1'b0;
        else
            fault_clear_q <= write_fire & (write_word == ADDR_FAULT_STATUS) & s_axil_wstrb[0] & s_axil_wdata[0];
    end

    // Read channel
    assign read_fire = arready_q & s_axil_arvalid;
    assign read_word = s_axil_araddr[11:2];
    assign read_listed = (read_word <= ADDR_WALKS);

    always @(posedge clk) begin
        if (reset)
            arready_q <= 1'b0;
        else
            arready_q <= s_axil_arvalid & ~arready_q & ~rvalid_q;
    end

    // select the register
    always @(*) begin
        case (read_word)
            ADDR_ID:           read_value = BLOCK_ID;
            ADDR_CONTROL:      read_value = {31'd0, enable_q};
            ADDR_BASE_LO:      read_value = {base_low_q, 12'd0};
            ADDR_BASE_HI:      read_value = {16'd0, base_high_q};
            ADDR_FAULT_STATUS: read_value = {31'd0, fault_overflow};
            ADDR_FAULT_DROPS:  read_value = fault_drops;
            ADDR_STATUS:       read_value = {19'd0, busy_contexts, 6'd0, inval_busy, lanes_open};
            ADDR_WALKS:        read_value = WALKS;
            default:           read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            rvalid_q <= 1'b0;
            rresp_error_q <= 1'b0;
        end else if (read_fire) begin
            rvalid_q <= 1'b1;
            rresp_error_q <= ~read_listed;
        end else if (s_axil_rready) begin
            rvalid_q <= 1'b0;
            rresp_error_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_fire)
            rdata_q <= read_value;
    end

    // Outputs, zero while not valid
    assign s_axil_awready = awready_q;
    assign s_axil_wready = awready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign s_axil_arready = arready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rresp = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign s_axil_rdata = rdata_q & {32{rvalid_q}};

    assign enable = enable_q;
    assign owner_base = {base_high_q, base_low_q};
    assign fault_clear = fault_clear_q;

endmodule
