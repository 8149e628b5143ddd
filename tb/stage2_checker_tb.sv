// Stage-2 checker testbench

`timescale 1ns/1ps

module stage2_checker_tb;

    import reference_model::*;
    import stage2_tables::*;

    // Cycles that a reset needs to act through its synchronizer and the first register
    localparam int RESET_SLACK = 4;

    // Fewest cycles that a sweep of 256 indices at one step every second cycle can take
    localparam int MIN_SWEEP = 400;

    localparam int ENABLE_OFF = 0;
    localparam int ENABLE_ON = 1;
    localparam int ENABLE_EITHER = 2;

    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_CONTROL = 12'h004;
    localparam bit [11:0] REG_OWNER_BASE_LO = 12'h008;
    localparam bit [11:0] REG_OWNER_BASE_HI = 12'h00C;
    localparam bit [11:0] REG_FAULT_STATUS = 12'h010;
    localparam bit [11:0] REG_FAULT_DROPS = 12'h014;
    localparam bit [11:0] REG_STATUS = 12'h018;
    localparam bit [11:0] REG_WALKS = 12'h01C;

    localparam bit [1:0] RESP_OKAY = 2'b00;
    localparam bit [1:0] RESP_SLVERR = 2'b10;


    // Ports
    logic           clk = 1'b0;
    logic           rst_n = 1'b0;
    logic           cfg_rst_n = 1'b0;
    wire            cfg_phase;
    logic [3:0]     lane_req_valid = '0;
    wire  [3:0]     lane_req_ready;
    logic [511:0]   lane_req_data = '0;
    wire  [3:0]     lane_rsp_valid;
    wire  [255:0]   lane_rsp_data;
    wire            fault_valid;
    logic           fault_ready = 1'b0;
    wire  [127:0]   fault_data;
    logic           inval_valid = 1'b0;
    wire            inval_ready;
    logic [63:0]    inval_data = '0;
    wire            m_axi_arvalid;
    wire            m_axi_arready;
    wire  [47:0]    m_axi_araddr;
    wire  [4:0]     m_axi_arid;
    wire  [7:0]     m_axi_arlen;
    wire  [2:0]     m_axi_arsize;
    wire  [1:0]     m_axi_arburst;
    wire  [3:0]     m_axi_arcache;
    wire  [2:0]     m_axi_arprot;
    wire            m_axi_rvalid;
    wire            m_axi_rready;
    wire  [127:0]   m_axi_rdata;
    wire  [4:0]     m_axi_rid;
    wire  [1:0]     m_axi_rresp;
    wire            m_axi_rlast;
    logic           s_axil_awvalid = 1'b0;
    wire            s_axil_awready;
    logic [11:0]    s_axil_awaddr = '0;
    logic           s_axil_wvalid = 1'b0;
    wire            s_axil_wready;
    logic [31:0]    s_axil_wdata = '0;
    logic [3:0]     s_axil_wstrb = '0;
    wire            s_axil_bvalid;
    logic           s_axil_bready = 1'b1;
    wire  [1:0]     s_axil_bresp;
    logic           s_axil_arvalid = 1'b0;
    wire            s_axil_arready;
    logic [11:0]    s_axil_araddr = '0;
    wire            s_axil_rvalid;
    logic           s_axil_rready = 1'b1;
    wire  [31:0]    s_axil_rdata;
    wire  [1:0]     s_axil_rresp;
    logic           scan_en = 1'b0;
    logic [7:0]     scan_in = '0;
    wire  [7:0]     scan_out;

    logic           fabric_reset = 1'b1;
    logic           discard_mark = 1'b0;
    logic           checks_on = 1'b0;

    stage2_checker dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_phase      (cfg_phase),
        .lane_req_valid (lane_req_valid),
        .lane_req_ready (lane_req_ready),
        .lane_req_data  (lane_req_data),
        .lane_rsp_valid (lane_rsp_valid),
        .lane_rsp_data  (lane_rsp_data),
        .fault_valid    (fault_valid),
        .fault_ready    (fault_ready),
        .fault_data     (fault_data),
        .inval_valid    (inval_valid),
        .inval_ready    (inval_ready),
        .inval_data     (inval_data),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arid     (m_axi_arid),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    axi_memory memory (
        .clk          (clk),
        .active       (checks_on),
        .fabric_reset (fabric_reset),
        .discard_mark (discard_mark),
        .arvalid      (m_axi_arvalid),
        .arready      (m_axi_arready),
        .araddr       (m_axi_araddr),
        .arid         (m_axi_arid),
        .arlen        (m_axi_arlen),
        .arsize       (m_axi_arsize),
        .arburst      (m_axi_arburst),
        .arcache      (m_axi_arcache),
        .arprot       (m_axi_arprot),
        .rvalid       (m_axi_rvalid),
        .rready       (m_axi_rready),
        .rdata        (m_axi_rdata),
        .rid          (m_axi_rid),
        .rresp        (m_axi_rresp),
        .rlast        (m_axi_rlast)
    );

    // Clock from the period plusarg
    real period_ns = 0.889;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------
    // Bench state

    string     test_name = "workload";
    int        walks = 8;
    int        seed = 0;
    bit        trace = 1'b0;
    longint    cycle = 0;
    longint    watchdog_cycles = 60000;

    // resets, as the bench drives them
    bit        core_in_reset = 1'b1;
    bit        cfg_in_reset = 1'b1;
    longint    core_assert_cycle = 0;
    longint    core_release_cycle = -1;
    longint    cfg_assert_cycle = 0;
    longint    cfg_release_cycle = -1;
    bit        core_closed = 1'b0;
    bit        cfg_closed = 1'b0;
    longint    first_ready_after_release = -1;
    bit        phase_alternating = 1'b0;
    bit        previous_cfg_phase = 1'b0;

    // enable as the lanes see it
    int        enable_mode = ENABLE_OFF;
    int        enable_target = ENABLE_OFF;
    longint    enable_settle_cycle = -1;

    // one entry of a lane's request queue
    typedef struct packed {
        bit         measure;
        bit [127:0] request;
    } queued_t;

    queued_t   request_queue [4][$];
    bit        presented [4];
    queued_t   presented_entry [4];
    int        gap_percent [4];
    bit [7:0]  next_tag [4];

    // lookups in flight
    bit         lookup_valid [4][256];
    longint     lookup_cycle [4][256];
    bit [127:0] lookup_request [4][256];
    bit         lookup_measure [4][256];
    int         lookup_mode [4][256];
    int         lookup_count [4][256];
    answer_t    lookup_answer [4][256][8];
    int         lookup_sequence [4][256];
    int         outstanding [4];
    int         answered_total = 0;
    int         lane_sequence [4];
    int         verdict_count [8];

    // workload window
    longint     window_first = -1;
    longint     window_last = -1;
    int         window_responses = 0;
    int         window_latency = 0;

    // fault records
    typedef struct packed {
        bit [2:0]         count;
        bit [3:0][127:0]  records;
    } fault_set_t;

    fault_set_t fault_expected [$];
    bit [127:0] fault_early [$];
    int         faults_seen = 0;
    int         fault_ready_percent = 100;
    bit         order_check = 1'b0;
    int         order_last [4];
    bit         previous_fault_valid = 1'b0;
    bit         previous_fault_ready = 1'b0;
    bit [127:0] previous_fault_data = '0;

    // invalidation
    bit         inval_request = 1'b0;
    bit [63:0]  inval_request_data = '0;
    bit         inval_active = 1'b0;
    longint     inval_start_cycle = 0;
    longint     inval_done_cycle = 0;
    bit         change_open = 1'b0;

    // lookups that the tests reuse
    target_t    phase_sets [4][$];
    target_t    inval_hot_a [16];
    target_t    inval_hot_b [16];

    // one lane's walk response among its hits
    longint     last_read_cycle = -1;
    int         turn_lane = -1;
    bit [127:0] turn_request = '0;
    int         turn_delay = -1;
    int         turn_backlog = 0;
    int         read_backlog = 0;

    // AXI4-Lite transfers
    typedef struct packed {
        bit        do_write;
        bit        do_read;
        bit [11:0] write_address;
        bit [31:0] write_data;
        bit [3:0]  write_strobe;
        bit [11:0] read_address;
        bit [7:0]  w_lag;
        bit [7:0]  b_delay;
        bit [7:0]  r_delay;
    } cfg_op_t;

    typedef struct packed {
        bit [31:0] read_data;
        bit [1:0]  read_response;
        bit [1:0]  write_response;
        bit        write_abandoned;
        bit        read_abandoned;
        longint    aw_cycle;
        longint    ar_cycle;
        longint    b_cycle;
        longint    r_cycle;
    } cfg_result_t;

    cfg_op_t     cfg_ops [$];
    cfg_result_t cfg_results [$];
    bit          cfg_busy = 1'b0;
    cfg_op_t     cfg_op;
    cfg_result_t cfg_result;
    int          write_phase = 0;
    int          read_phase = 0;
    int          w_wait = 0;
    int          b_wait = 0;
    int          r_wait = 0;
    int          write_age = 0;
    int          read_age = 0;
    bit          cfg_crossed_reset = 1'b0;
    longint      cfg_busy_since = 0;
    bit          previous_bvalid = 1'b0;
    bit          previous_bready = 1'b0;
    bit [1:0]    previous_bresp = '0;
    bit          previous_rvalid = 1'b0;
    bit          previous_rready = 1'b0;
    bit [33:0]   previous_rpayload = '0;

    // ------------------------------------------------------------------
    // Reporting

    function automatic void fail(string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        $finish;
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function automatic string describe_request(bit [127:0] request);
        return $sformatf("ipa_page %h vmid %h root %h access %0d tag %0d",
                         request[47:12], request[63:48], request[99:64], request[101:100], request[111:104]);
    endfunction

    function automatic string describe_response(bit [63:0] response);
        return $sformatf("page %h verdict %0d tag %0d (raw %h)",
                         response[35:0], response[38:36], response[47:40], response);
    endfunction

    function automatic string describe_record(bit [127:0] record);
        return $sformatf("ipa_page %h page %h vmid %h tag %0d lane %0d access %0d verdict %0d level %0d (raw %h)",
                         record[35:0], record[71:36], record[87:72], record[95:88], record[97:96],
                         record[99:98], record[102:100], record[104:103], record);
    endfunction

    // ------------------------------------------------------------------
    // Expected answers

    function automatic void add_answer(int lane, int tag, answer_t answer);
        for (int i = 0; i < lookup_count[lane][tag]; i++) begin
            if (lookup_answer[lane][tag][i] == answer)
                return;
        end
        if (lookup_count[lane][tag] == 8)
            fail("bench: more than eight answers for one lookup");
        lookup_answer[lane][tag][lookup_count[lane][tag]] = answer;
        lookup_count[lane][tag] = lookup_count[lane][tag] + 1;
    endfunction

    // Answers from the tables as they are, and while a change waits for its
    // invalidation, from the tables before it as well
    function automatic void add_answers(int lane, int tag, int mode);
        bit [127:0] request;
        request = lookup_request[lane][tag];
        if (mode != ENABLE_OFF) begin
            add_answer(lane, tag, model::evaluate(request, 2'(lane), 1'b1, 1'b0, 1'b0));
            if (model::before_valid) begin
                add_answer(lane, tag, model::evaluate(request, 2'(lane), 1'b1, 1'b1, 1'b1));
                add_answer(lane, tag, model::evaluate(request, 2'(lane), 1'b1, 1'b1, 1'b0));
                add_answer(lane, tag, model::evaluate(request, 2'(lane), 1'b1, 1'b0, 1'b1));
            end
        end
        if (mode != ENABLE_ON)
            add_answer(lane, tag, model::evaluate(request, 2'(lane), 1'b0, 1'b0, 1'b0));
    endfunction

    function automatic string describe_answers(int lane, int tag);
        string text;
        text = "";
        for (int i = 0; i < lookup_count[lane][tag]; i++)
            text = {text, "\n    expected ", describe_response(lookup_answer[lane][tag][i].response)};
        return text;
    endfunction

    function automatic void drop_lookups();
        for (int lane = 0; lane < 4; lane++) begin
            for (int tag = 0; tag < 256; tag++)
                lookup_valid[lane][tag] = 1'b0;
            outstanding[lane] = 0;
        end
        fault_expected.delete();
        fault_early.delete();
    endfunction

    function automatic int total_outstanding();
        return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
    endfunction

    function automatic string describe_outstanding();
        string text;
        int shown;
        text = "";
        shown = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int tag = 0; tag < 256; tag++) begin
                if (lookup_valid[lane][tag] && shown < 6) begin
                    text = {text, $sformatf("\n    lane %0d accepted at %0d: %s", lane, lookup_cycle[lane][tag],
                                            describe_request(lookup_request[lane][tag]))};
                    shown++;
                end
            end
        end
        return text;
    endfunction

    // ------------------------------------------------------------------
    // Fault records

    function automatic bit set_holds(fault_set_t candidates, bit [127:0] record);
        for (int i = 0; i < candidates.count; i++) begin
            if (candidates.records[i] == record)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void expect_fault(fault_set_t candidates);
        for (int i = 0; i < fault_early.size(); i++) begin
            if (set_holds(candidates, fault_early[i])) begin
                fault_early.delete(i);
                return;
            end
        end
        fault_expected.push_back(candidates);
    endfunction

    function automatic void take_fault(bit [127:0] record);
        int lane;
        int tag;
        bit plausible;
        lane = record[97:96];
        tag = record[95:88];
        faults_seen++;

        if (order_check && record[102:100] == VERDICT_OWNERSHIP) begin
            if (lookup_sequence[lane][tag] <= order_last[lane])
                fail($sformatf("fault record out of order for lane %0d: %s", lane, describe_record(record)));
            order_last[lane] = lookup_sequence[lane][tag];
        end

        for (int i = 0; i < fault_expected.size(); i++) begin
            if (set_holds(fault_expected[i], record)) begin
                fault_expected.delete(i);
                return;
            end
        end

        // a record may come out before its response
        plausible = 1'b0;
        if (lookup_valid[lane][tag]) begin
            for (int i = 0; i < lookup_count[lane][tag]; i++) begin
                if (lookup_answer[lane][tag][i].fault && lookup_answer[lane][tag][i].record == record)
                    plausible = 1'b1;
            end
        end
        if (!plausible)
            fail($sformatf("fault record that no lookup explains: %s", describe_record(record)));
        fault_early.push_back(record);
    endfunction

    // ------------------------------------------------------------------
    // Lookups

    function automatic void accept_lookup(int lane);
        bit [127:0] request;
        int tag;
        request = presented_entry[lane].request;
        tag = request[111:104];
        if (core_closed)
            fail($sformatf("lane %0d accepted a lookup while in core reset or its sweep", lane));
        if (lookup_valid[lane][tag])
            fail("bench: tag presented twice");
        lookup_valid[lane][tag] = 1'b1;
        lookup_cycle[lane][tag] = cycle;
        lookup_request[lane][tag] = request;
        lookup_measure[lane][tag] = presented_entry[lane].measure;
        lookup_mode[lane][tag] = enable_mode;
        lookup_count[lane][tag] = 0;
        lookup_sequence[lane][tag] = lane_sequence[lane];
        lane_sequence[lane]++;
        add_answers(lane, tag, enable_mode);
        if (trace)
            $display("[%0d] lane %0d accepted %s", cycle, lane, describe_request(request));
        outstanding[lane]++;
        presented[lane] = 1'b0;
    endfunction

    function automatic void check_response(int lane, bit [63:0] response);
        int tag;
        int latency;
        fault_set_t candidates;
        bit matched;
        bit [127:0] untagged;
        tag = response[47:40];
        if (core_closed)
            fail($sformatf("lane %0d response during core reset or its sweep: %s", lane, describe_response(response)));
        if (!lookup_valid[lane][tag])
            fail($sformatf("lane %0d response with no lookup outstanding: %s", lane, describe_response(response)));

        matched = 1'b0;
        candidates = '0;
        for (int i = 0; i < lookup_count[lane][tag]; i++) begin
            if (lookup_answer[lane][tag][i].response == response) begin
                matched = 1'b1;
                if (lookup_answer[lane][tag][i].fault && !set_holds(candidates, lookup_answer[lane][tag][i].record)) begin
                    candidates.records[candidates.count] = lookup_answer[lane][tag][i].record;
                    candidates.count = candidates.count + 1;
                end
            end
        end
        if (!matched)
            fail($sformatf("lane %0d wrong response for lookup accepted at %0d (%s)\n    seen     %s%s",
                           lane, lookup_cycle[lane][tag], describe_request(lookup_request[lane][tag]),
                           describe_response(response), describe_answers(lane, tag)));

        if (candidates.count != 0)
            expect_fault(candidates);

        latency = int'(cycle - lookup_cycle[lane][tag]);
        if (lookup_measure[lane][tag]) begin
            if (window_first < 0)
                window_first = cycle;
            window_last = cycle;
            window_responses++;
            if (latency > window_latency)
                window_latency = latency;
        end

        if (lane == turn_lane) begin
            untagged = lookup_request[lane][tag];
            untagged[111:104] = '0;
            if (turn_delay < 0 && untagged == turn_request) begin
                turn_delay = int'(cycle - last_read_cycle);
                turn_backlog = read_backlog;
            end
        end

        if (trace)
            $display("[%0d] lane %0d response %s", cycle, lane, describe_response(response));
        verdict_count[response[38:36]]++;
        lookup_valid[lane][tag] = 1'b0;
        outstanding[lane]--;
        answered_total++;
    endfunction

    function automatic bit find_tag(int lane, output bit [7:0] tag);
        bit [7:0] candidate;
        candidate = next_tag[lane];
        for (int i = 0; i < 256; i++) begin
            if (!lookup_valid[lane][candidate]) begin
                tag = candidate;
                next_tag[lane] = candidate + 8'd1;
                return 1'b1;
            end
            candidate = candidate + 8'd1;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Checks on every cycle

    function automatic void check_idle_outputs();
        for (int lane = 0; lane < 4; lane++) begin
            if (!lane_rsp_valid[lane] && lane_rsp_data[64*lane +: 64] != 64'h0)
                fail($sformatf("lane %0d response data %h while valid low", lane, lane_rsp_data[64*lane +: 64]));
        end
        if (!fault_valid && fault_data != 128'h0)
            fail($sformatf("fault data %h while valid low", fault_data));
        if (!s_axil_rvalid && (s_axil_rdata != 32'h0 || s_axil_rresp != 2'b00))
            fail("AXI4-Lite read data or response not zero while rvalid low");
        if (!s_axil_bvalid && s_axil_bresp != 2'b00)
            fail("AXI4-Lite write response not zero while bvalid low");
    endfunction

    function automatic void check_cfg_phase();
        if (cfg_closed) begin
            if (!cfg_phase)
                fail("cfg_phase low while the configuration reset is asserted");
        end else if (phase_alternating) begin
            if (cfg_phase == previous_cfg_phase)
                fail("cfg_phase did not alternate");
        end else if (!cfg_in_reset) begin
            if (!cfg_phase)
                phase_alternating = 1'b1;
            else if (cycle > cfg_release_cycle + RESET_SLACK + 2)
                fail("cfg_phase did not start alternating after the configuration reset");
        end
    endfunction

    function automatic void check_closed_ports();
        if (core_closed) begin
            if (lane_req_ready != 4'h0)
                fail($sformatf("lane_req_ready %b during core reset or its sweep", lane_req_ready));
            if (lane_rsp_valid != 4'h0)
                fail("lane_rsp_valid high during core reset or its sweep");
            if (fault_valid)
                fail("fault_valid high during core reset");
            if (inval_ready)
                fail("inval_ready high during core reset or its sweep");
        end
        if (cfg_closed) begin
            if (s_axil_awready || s_axil_wready || s_axil_arready)
                fail("AXI4-Lite ready high during the configuration reset");
            if (s_axil_bvalid || s_axil_rvalid)
                fail("AXI4-Lite response during the configuration reset");
        end
        if (inval_active && cycle >= inval_start_cycle + 3 && lane_req_ready != 4'h0)
            fail($sformatf("lane_req_ready %b while an invalidation runs (inval_valid high since %0d)", lane_req_ready, inval_start_cycle));
    endfunction

    // ------------------------------------------------------------------
    // AXI4-Lite master, stepped on clk edges that are cfg_clk rising edges

    function automatic void cfg_launch();
        cfg_op = cfg_ops.pop_front();
        cfg_result = '0;
        cfg_busy = 1'b1;
        cfg_busy_since = cycle;
        write_phase = cfg_op.do_write ? 1 : 3;
        read_phase = cfg_op.do_read ? 1 : 3;
        w_wait = cfg_op.w_lag;
        b_wait = cfg_op.b_delay;
        r_wait = cfg_op.r_delay;
        write_age = 0;
        read_age = 0;
        cfg_crossed_reset = cfg_in_reset;
        if (cfg_op.do_write) begin
            s_axil_awvalid <= 1'b1;
            s_axil_awaddr <= cfg_op.write_address;
            s_axil_wvalid <= (cfg_op.w_lag == 0);
            s_axil_wdata <= cfg_op.write_data;
            s_axil_wstrb <= cfg_op.write_strobe;
            if (cfg_op.write_address == REG_CONTROL && cfg_op.write_strobe[0]) begin
                enable_target = cfg_op.write_data[0] ? ENABLE_ON : ENABLE_OFF;
                if (enable_mode != enable_target)
                    enable_mode = ENABLE_EITHER;
            end
        end
        if (cfg_op.do_read) begin
            s_axil_arvalid <= 1'b1;
            s_axil_araddr <= cfg_op.read_address;
        end
        s_axil_bready <= (cfg_op.b_delay == 0);
        s_axil_rready <= (cfg_op.r_delay == 0);
    endfunction

    function automatic void cfg_step();
        bit write_taken;

        if (checks_on && !cfg_in_reset) begin
            if (s_axil_awready != s_axil_wready)
                fail("awready and wready differ");
            if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
                fail("awready without awvalid and wvalid");
            if (previous_bvalid && !previous_bready && (!s_axil_bvalid || s_axil_bresp != previous_bresp))
                fail("bvalid or bresp changed before the handshake");
            if (previous_rvalid && !previous_rready && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != previous_rpayload))
                fail("rvalid or read data changed before the handshake");
        end
        previous_bvalid = s_axil_bvalid && !cfg_closed;
        previous_bready = s_axil_bready;
        previous_bresp = s_axil_bresp;
        previous_rvalid = s_axil_rvalid && !cfg_closed;
        previous_rready = s_axil_rready;
        previous_rpayload = {s_axil_rdata, s_axil_rresp};

        if (!checks_on)
            return;

        if (s_axil_bvalid && !cfg_closed && !(cfg_busy && write_phase == 2))
            fail("bvalid with no write outstanding");
        if (s_axil_rvalid && !cfg_closed && !(cfg_busy && read_phase == 2))
            fail("rvalid with no read outstanding");

        if (!cfg_busy) begin
            if (cfg_ops.size() != 0)
                cfg_launch();
            else begin
                s_axil_awaddr <= 12'($urandom);
                s_axil_wdata <= $urandom;
                s_axil_wstrb <= 4'($urandom);
                s_axil_araddr <= 12'($urandom);
            end
            return;
        end

        // The readies rise in the cfg_clk cycle after the valids, since the
        // previous response of each direction has always been taken here.
        if (cfg_in_reset)
            cfg_crossed_reset = 1'b1;
        if (write_phase == 1 && s_axil_awvalid && s_axil_wvalid) begin
            write_age++;
            if (!cfg_crossed_reset && (s_axil_awready != (write_age == 2)))
                fail($sformatf("awready %0d in cfg_clk cycle %0d of the write valids", s_axil_awready, write_age));
        end
        if (read_phase == 1 && s_axil_arvalid) begin
            read_age++;
            if (!cfg_crossed_reset && (s_axil_arready != (read_age == 2)))
                fail($sformatf("arready %0d in cfg_clk cycle %0d of arvalid", s_axil_arready, read_age));
        end

        // address and data
        write_taken = 1'b0;
        if (write_phase == 1) begin
            if (s_axil_awvalid && s_axil_wvalid && s_axil_awready) begin
                write_taken = 1'b1;
                write_phase = 2;
                cfg_result.aw_cycle = cycle;
                s_axil_awvalid <= 1'b0;
                s_axil_wvalid <= 1'b0;
            end else if (!s_axil_wvalid) begin
                if (w_wait > 0)
                    w_wait--;
                if (w_wait == 0)
                    s_axil_wvalid <= 1'b1;
            end
        end
        if (read_phase == 1 && s_axil_arvalid && s_axil_arready) begin
            read_phase = 2;
            cfg_result.ar_cycle = cycle;
            s_axil_arvalid <= 1'b0;
        end

        // responses
        if (write_phase == 2 && !write_taken) begin
            if (s_axil_bvalid && s_axil_bready) begin
                write_phase = 3;
                cfg_result.write_response = s_axil_bresp;
                cfg_result.b_cycle = cycle;
                if (cfg_op.write_address == REG_CONTROL && cfg_op.write_strobe[0])
                    enable_settle_cycle = cycle + 4;
            end
        end
        if (read_phase == 2 && s_axil_rvalid && s_axil_rready && cfg_result.ar_cycle != cycle) begin
            read_phase = 3;
            cfg_result.read_data = s_axil_rdata;
            cfg_result.read_response = s_axil_rresp;
            cfg_result.r_cycle = cycle;
        end
        if (write_phase == 2) begin
            if (b_wait > 0)
                b_wait--;
            s_axil_bready <= (b_wait == 0);
        end
        if (read_phase == 2) begin
            if (r_wait > 0)
                r_wait--;
            s_axil_rready <= (r_wait == 0);
        end

        if (write_phase == 3 && read_phase == 3) begin
            cfg_results.push_back(cfg_result);
            cfg_busy = 1'b0;
            s_axil_bready <= 1'b1;
            s_axil_rready <= 1'b1;
        end else if (cycle - cfg_busy_since > 2000) begin
            fail($sformatf("AXI4-Lite transfer not finished: write %h read %h", cfg_op.write_address, cfg_op.read_address));
        end
    endfunction

    // A transfer already handed over is abandoned by the configuration reset
    function automatic void cfg_abandon();
        if (!cfg_busy)
            return;
        if (write_phase == 2) begin
            write_phase = 3;
            cfg_result.write_abandoned = 1'b1;
        end
        if (read_phase == 2) begin
            read_phase = 3;
            cfg_result.read_abandoned = 1'b1;
        end
        if (write_phase == 3 && read_phase == 3) begin
            cfg_results.push_back(cfg_result);
            cfg_busy = 1'b0;
            s_axil_bready <= 1'b1;
            s_axil_rready <= 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------
    // Every clk edge

    always @(posedge clk) begin
        bit [7:0]   tag;

        cycle = cycle + 1;
        if (cycle > watchdog_cycles)
            fail("watchdog: the run did not finish");
        if (!checks_on && cycle > RESET_SLACK)
            checks_on <= 1'b1;
        discard_mark <= 1'b0;

        // reset bookkeeping
        if (core_in_reset && cycle == core_assert_cycle + RESET_SLACK + 1) begin
            core_closed = 1'b1;
            drop_lookups();
            discard_mark <= 1'b1;
            if (inval_active)
                inval_start_cycle = cycle;
        end
        if (!core_in_reset && core_closed && cycle >= core_release_cycle + MIN_SWEEP)
            core_closed = 1'b0;
        if (!core_in_reset && first_ready_after_release < 0 && lane_req_ready != 4'h0)
            first_ready_after_release = cycle;
        if (cfg_in_reset && cycle == cfg_assert_cycle + RESET_SLACK + 1) begin
            cfg_closed = 1'b1;
            enable_mode = ENABLE_OFF;
            enable_target = ENABLE_OFF;
            enable_settle_cycle = -1;
            cfg_abandon();
        end
        if (!cfg_in_reset)
            cfg_closed = 1'b0;
        if (enable_settle_cycle == cycle)
            enable_mode = enable_target;

        if (checks_on) begin
            check_idle_outputs();
            check_cfg_phase();
            check_closed_ports();
        end
        previous_cfg_phase = cfg_phase;

        // lookups accepted
        for (int lane = 0; lane < 4; lane++) begin
            if (checks_on && lane_req_valid[lane] && lane_req_ready[lane]) begin
                if (!presented[lane])
                    fail("bench: valid without a presented lookup");
                accept_lookup(lane);
            end
        end

        if (m_axi_rvalid && m_axi_rready) begin
            last_read_cycle = cycle;
            if (turn_lane >= 0)
                read_backlog = outstanding[turn_lane] + request_queue[turn_lane].size();
        end

        // responses
        for (int lane = 0; lane < 4; lane++) begin
            if (checks_on && lane_rsp_valid[lane])
                check_response(lane, lane_rsp_data[64*lane +: 64]);
        end

        // fault stream
        if (checks_on) begin
            if (previous_fault_valid && !previous_fault_ready && !core_in_reset && !core_closed
                && (!fault_valid || fault_data != previous_fault_data))
                fail("fault_valid or fault_data changed before the handshake");
            if (fault_valid && fault_ready)
                take_fault(fault_data);
        end
        previous_fault_valid = fault_valid;
        previous_fault_ready = fault_ready;
        previous_fault_data = fault_data;

        // invalidation
        if (checks_on) begin
            if (inval_ready && !inval_valid)
                fail("inval_ready high with no command");
            if (inval_valid && !inval_active) begin
                inval_active = 1'b1;
                inval_start_cycle = cycle;
            end
            if (inval_valid && inval_ready) begin
                if (total_outstanding() != 0)
                    fail($sformatf("invalidation completed with earlier lookups unanswered:%s", describe_outstanding()));
                if (cycle - inval_start_cycle < MIN_SWEEP)
                    fail($sformatf("invalidation completed after %0d cycles, too soon for a sweep", cycle - inval_start_cycle));
                inval_active = 1'b0;
                inval_done_cycle = cycle;
                inval_request = 1'b0;
                inval_valid <= 1'b0;
                inval_data <= {$urandom, $urandom};
                if (change_open) begin
                    model::drop_snapshot();
                    change_open = 1'b0;
                end
            end else if (!inval_valid && inval_request) begin
                inval_valid <= 1'b1;
                inval_data <= inval_request_data;
            end
        end

        // configuration port
        if (cfg_phase || !checks_on)
            cfg_step();

        // next lookups
        for (int lane = 0; lane < 4; lane++) begin
            if (!presented[lane] && request_queue[lane].size() != 0
                && $urandom_range(99) >= gap_percent[lane]) begin
                if (find_tag(lane, tag)) begin
                    presented_entry[lane] = request_queue[lane].pop_front();
                    presented_entry[lane].request[111:104] = tag;
                    presented[lane] = 1'b1;
                end
            end
            lane_req_valid[lane] <= presented[lane];
            lane_req_data[128*lane +: 128] <= presented[lane] ? presented_entry[lane].request
                                                              : {$urandom, $urandom, $urandom, $urandom};
        end

        fault_ready <= ($urandom_range(99) < fault_ready_percent);
    end

    // ------------------------------------------------------------------
    // Test steps

    task automatic tick(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic cfg_transfer(input cfg_op_t op, output cfg_result_t result);
        longint start;
        @(negedge clk);
        cfg_ops.push_back(op);
        start = cycle;
        while (cfg_results.size() == 0) begin
            @(negedge clk);
            if (cycle - start > 4000)
                fail("AXI4-Lite transfer never finished");
        end
        result = cfg_results.pop_front();
    endtask

    task automatic cfg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                             bit [1:0] expected = RESP_OKAY);
        cfg_op_t op;
        cfg_result_t result;
        op = '0;
        op.do_write = 1'b1;
        op.write_address = address;
        op.write_data = data;
        op.write_strobe = strobe;
        op.b_delay = 8'($urandom_range(3) == 0 ? $urandom_range(4) : 0);
        op.w_lag = 8'($urandom_range(3) == 0 ? $urandom_range(3) : 0);
        cfg_transfer(op, result);
        if (result.write_response != expected)
            fail($sformatf("write to %h answered %0d, expected %0d", address, result.write_response, expected));
    endtask

    task automatic cfg_read(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
        cfg_op_t op;
        cfg_result_t result;
        op = '0;
        op.do_read = 1'b1;
        op.read_address = address;
        op.r_delay = 8'($urandom_range(3) == 0 ? $urandom_range(4) : 0);
        cfg_transfer(op, result);
        if (result.read_response != expected)
            fail($sformatf("read of %h answered %0d, expected %0d", address, result.read_response, expected));
        data = result.read_data;
    endtask

    task automatic cfg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
        bit [31:0] data;
        cfg_read(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    task automatic set_owner_base(bit [47:0] base);
        cfg_write(REG_OWNER_BASE_LO, base[31:0]);
        cfg_write(REG_OWNER_BASE_HI, {16'h0, base[47:32]});
    endtask

    // Wait for STATUS bit 0 after a core reset, and hold the lanes to it
    task automatic wait_ready_for_lookups();
        bit [31:0] status;
        longint last_zero;
        longint first_one;
        longint start;
        last_zero = -1;
        first_one = -1;
        start = cycle;
        while (first_one < 0) begin
            cfg_op_t op;
            cfg_result_t result;
            op = '0;
            op.do_read = 1'b1;
            op.read_address = REG_STATUS;
            cfg_transfer(op, result);
            if (result.read_response != RESP_OKAY)
                fail("STATUS read not OKAY");
            if (result.read_data[0])
                first_one = result.r_cycle;
            else
                last_zero = result.ar_cycle;
            if (cycle - start > 3000)
                fail("STATUS bit 0 did not rise after the core reset");
        end
        tick(12);
        if (first_ready_after_release >= 0 && last_zero >= 0 && first_ready_after_release < last_zero - 4)
            fail($sformatf("lanes ready at %0d while STATUS bit 0 read 0 at %0d", first_ready_after_release, last_zero));
        if (first_ready_after_release < 0 || first_ready_after_release > first_one + 8)
            fail($sformatf("lanes not ready after STATUS bit 0 rose at %0d", first_one));
        note($sformatf("start-up sweep done, lanes open %0d cycles after release",
                       first_ready_after_release - core_release_cycle));
    endtask

    task automatic assert_core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_assert_cycle = cycle;
        note("rst_n asserted");
    endtask

    task automatic release_core_reset();
        @(negedge clk);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = cycle;
        first_ready_after_release = -1;
        note("rst_n released");
    endtask

    task automatic assert_cfg_reset();
        @(negedge clk);
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        cfg_assert_cycle = cycle;
        phase_alternating = 1'b0;
        enable_mode = ENABLE_EITHER;
        enable_settle_cycle = -1;
        note("cfg_rst_n asserted");
    endtask

    task automatic release_cfg_reset();
        @(negedge clk);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        cfg_release_cycle = cycle;
        note("cfg_rst_n released");
    endtask

    // Both resets together, then the ownership table base and ENABLE
    task automatic power_up(bit enable = 1'b1);
        bit [31:0] data;
        model::owner_base = TABLE_BASE;
        tick(16);
        @(negedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        core_in_reset = 1'b0;
        cfg_in_reset = 1'b0;
        core_release_cycle = cycle;
        cfg_release_cycle = cycle;
        first_ready_after_release = -1;
        fabric_reset = 1'b0;
        note("resets released");
        wait_ready_for_lookups();
        cfg_read(REG_WALKS, data);
        walks = data;
        memory.walks = data;
        if (enable) begin
            set_owner_base(TABLE_BASE);
            cfg_write(REG_CONTROL, 32'h1);
            tick(4);
        end
    endtask

    task automatic queue_lookup(int lane, bit [127:0] request, bit measure = 1'b0);
        queued_t entry;
        entry.measure = measure;
        entry.request = request;
        request_queue[lane].push_back(entry);
    endtask

    function automatic bit lanes_idle();
        for (int lane = 0; lane < 4; lane++) begin
            if (request_queue[lane].size() != 0 || presented[lane] || outstanding[lane] != 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic wait_idle(int timeout = 20000);
        longint start;
        start = cycle;
        while (!lanes_idle()) begin
            @(negedge clk);
            if (cycle - start > timeout)
                fail($sformatf("lookups not answered within %0d cycles (%0d outstanding, queues %0d %0d %0d %0d):%s",
                               timeout, total_outstanding(), request_queue[0].size(), request_queue[1].size(),
                               request_queue[2].size(), request_queue[3].size(), describe_outstanding()));
        end
        tick(2);
    endtask

    // Tables change only under an invalidation that covers them. Lookups in
    // flight then get the answers from the new tables as well.
    task automatic change_begin();
        @(negedge clk);
        model::snapshot();
    endtask

    task automatic change_end();
        for (int lane = 0; lane < 4; lane++) begin
            for (int tag = 0; tag < 256; tag++) begin
                if (lookup_valid[lane][tag])
                    add_answers(lane, tag, lookup_mode[lane][tag]);
            end
        end
        change_open = 1'b1;
    endtask

    task automatic inval_start(bit [1:0] kind, bit [15:0] vmid, bit [5:0] size, bit [35:0] page);
        if (inval_request)
            fail("bench: invalidation started while another runs");
        inval_request_data = {4'($urandom), page, size, vmid, kind};
        inval_request = 1'b1;
    endtask

    task automatic inval_wait(int timeout = 8000);
        longint start;
        start = cycle;
        while (inval_request) begin
            @(negedge clk);
            if (cycle - start > timeout)
                fail("invalidation not completed");
        end
    endtask

    task automatic invalidate(bit [1:0] kind, bit [15:0] vmid, bit [5:0] size, bit [35:0] page);
        longint start;
        start = cycle;
        inval_start(kind, vmid, size, page);
        inval_wait();
        note($sformatf("invalidation kind %0d done in %0d cycles", kind, cycle - start));
    endtask

    task automatic wait_fault_stream_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(negedge clk);
            quiet = fault_valid ? 0 : quiet + 1;
        end
    endtask

    // Drain the fault stream and compare FAULT_DROPS with the records never seen, then clear
    task automatic settle_faults(bit expect_drops = 1'b0);
        bit [31:0] drops;
        bit [31:0] status;
        wait_idle();
        fault_ready_percent = 100;
        wait_fault_stream_quiet();
        if (fault_early.size() != 0)
            fail($sformatf("fault record seen for a lookup that never answered with it: %s",
                           describe_record(fault_early[0])));
        cfg_read(REG_FAULT_DROPS, drops);
        cfg_read(REG_FAULT_STATUS, status);
        if (drops != fault_expected.size()) begin
            if (fault_expected.size() != 0)
                $display("    first missing record %s", describe_record(fault_expected[0].records[0]));
            fail($sformatf("FAULT_DROPS %0d but %0d records were not seen", drops, fault_expected.size()));
        end
        if (status != {31'h0, drops != 0})
            fail($sformatf("FAULT_STATUS %h with %0d drops", status, drops));
        if (expect_drops && drops == 0)
            fail("no fault record was dropped");
        note($sformatf("fault stream settled: %0d records seen, %0d dropped", faults_seen, drops));
        if (drops != 0) begin
            cfg_write(REG_FAULT_STATUS, 32'h1);
            cfg_expect(REG_FAULT_STATUS, 32'h0);
            cfg_expect(REG_FAULT_DROPS, 32'h0);
        end
        fault_expected.delete();
        faults_seen = 0;
    endtask

    task automatic set_gaps(int percent);
        for (int lane = 0; lane < 4; lane++)
            gap_percent[lane] = percent;
    endtask

    task automatic set_memory(int ready, int low, int high);
        memory.ready_percent = ready;
        memory.latency_min = low;
        memory.latency_max = high;
    endtask

    task automatic wait_outstanding_reads(int count, int timeout = 3000);
        longint start;
        start = cycle;
        while (memory.outstanding_count < count) begin
            @(negedge clk);
            if (cycle - start > timeout)
                fail($sformatf("expected %0d AXI reads outstanding, saw %0d", count, memory.outstanding_count));
        end
    endtask

    // Run one lookup alone and count the reads it makes; a negative count is not checked
    task automatic expect_reads(int lane, target_t target, int descriptors, int lines, string what);
        int reads_before;
        int lines_before;
        int reads_seen;
        int lines_seen;
        wait_idle();
        reads_before = memory.reads;
        lines_before = memory.line_reads;
        queue_lookup(lane, tables::request_for(target));
        wait_idle();
        lines_seen = memory.line_reads - lines_before;
        reads_seen = memory.reads - reads_before - lines_seen;
        if (reads_seen != descriptors || (lines >= 0 && lines_seen != lines))
            fail($sformatf("%s: %0d descriptor and %0d line reads, expected %0d and %0d",
                           what, reads_seen, lines_seen, descriptors, lines));
    endtask

    task automatic finish_run();
        wait_idle();
        tick(20);
        note($sformatf("%0d lookups answered: ok %0d, translation %0d, permission %0d, ownership %0d, abort %0d, disabled %0d",
                       answered_total, verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3],
                       verdict_count[4], verdict_count[5]));
        note($sformatf("%0d AXI reads, %0d ownership lines, %0d errors, at most %0d outstanding",
                       memory.reads, memory.line_reads, memory.error_reads, memory.max_outstanding));
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Test helpers

    function automatic void shuffle_targets(ref target_t list [$]);
        target_t swap;
        int other;
        for (int i = list.size() - 1; i > 0; i--) begin
            other = $urandom_range(i);
            swap = list[i];
            list[i] = list[other];
            list[other] = swap;
        end
    endfunction

    function automatic void start_window();
        window_first = -1;
        window_last = -1;
        window_responses = 0;
        window_latency = 0;
    endfunction

    function automatic int window_rate();
        if (window_first < 0)
            return 0;
        return int'((64'(window_responses) * 1000) / (window_last - window_first + 1));
    endfunction

    // ------------------------------------------------------------------
    // workload: warm caches, a conflict-free window of hits, then mixed traffic

    task automatic test_workload();
        target_t hot [4][32];
        target_t others [4][$];
        bit [35:0] spare [4];
        int rate;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 32; k++)
                hot[lane][k] = tables::make_placed(lane, lane, k, lane, k, k % 4, 28'h0001200 + 28'(lane),
                                           24'h800000 + 24'(lane << 2), (k % 8 == 7) ? 2'd2 : 2'd1, k % 8 != 5);
            for (int k = 0; k < 12; k++)
                others[lane].push_back(tables::make_target(KIND_OK, lane, $urandom_range(3), $urandom_range(3)));
            for (int kind = 1; kind < KIND_COUNT; kind++) begin
                if (kind != KIND_TF_L0_BLOCK && kind != KIND_ABORT_L0 && kind != KIND_ABORT_L1)
                    others[lane].push_back(tables::make_target(kind, lane, $urandom_range(3), $urandom_range(3)));
            end
            spare[lane] = tables::fresh_host(lane);
            model::set_record(spare[lane], tables::vm_id[lane], 2'd1);
        end

        power_up();
        note("warming the caches");
        set_memory(100, 4, 24);
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++)
                for (int k = 0; k < 32; k++)
                    queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][k])));
            wait_idle();
        end

        note("conflict-free window: every lane hits its own TLB bank and ownership bank");
        start_window();
        for (int i = 0; i < 512; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][i % 32])), 1'b1);
        wait_idle();
        rate = window_rate();
        note($sformatf("window of %0d cycles, %0d responses", window_last - window_first + 1, window_responses));
        $display("FIGURE lookups_per_kcycle %0d", rate);
        $display("FIGURE hit_latency_cycles %0d", window_latency);
        if (rate < 4000 || window_latency > 8)
            fail("hits spread over the banks must be answered four a cycle within 8 cycles");

        note("mixed traffic with misses, faults and invalidations");
        set_memory(80, 4, 40);
        fault_ready_percent = 70;
        set_gaps(30);
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 120; i++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if ($urandom_range(99) < 60)
                        queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(31)])));
                    else
                        queue_lookup(lane, tables::request_for(others[lane][$urandom_range(others[lane].size() - 1)]));
                end
            end
            if (round == 1) begin
                tick(150);
                change_begin();
                model::map_page(tables::vm_root[0], hot[0][3].ipa_page, spare[0], 1'b1, 1'b1);
                change_end();
                invalidate(2'd1, tables::vm_id[0], 6'd0, hot[0][3].ipa_page);
                tick(150);
                change_begin();
                model::set_record(hot[1][4].page, tables::vm_id[1], 2'd0);
                change_end();
                invalidate(2'd2, 16'($urandom), 6'd0, hot[1][4].page);
            end
            wait_idle();
            note($sformatf("round %0d done", round));
        end
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // walks: every level, blocks, faults and aborts, beats out of order

    task automatic test_walks();
        target_t targets [$];
        target_t shared [$];
        target_t together [$];
        target_t first;
        target_t neighbour;
        target_t same_line;
        target_t far;
        target_t far_neighbour;
        target_t near;
        target_t hole;
        target_t block;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int vm = 0; vm < 2; vm++)
            for (int kind = 0; kind < KIND_COUNT; kind++)
                for (int n = 0; n < 2; n++)
                    targets.push_back(tables::make_target(kind, vm, $urandom_range(3), $urandom_range(3)));
        for (int n = 0; n < 12; n++)
            shared.push_back(tables::make_target(KIND_OK, 2, $urandom_range(3), $urandom_range(3)));
        first = tables::make_placed(4, 0, 5, 1, 200, 0, 28'h0123400, 24'h5B0000);
        neighbour = tables::make_placed(4, 1, 9, 2, 201, 1, 28'h0123400, 24'h5B0000);
        same_line = tables::make_placed(4, 2, 13, 1, 200, 1, 28'h0123400, 24'h5B0000);
        far = tables::make_placed(4, 3, 17, 3, 202, 2, 28'h0123600, 24'h5B0000);
        far_neighbour = tables::make_placed(4, 0, 21, 0, 203, 3, 28'h0123600, 24'h5B0000);
        near = tables::make_placed(4, 3, 25, 2, 204, 0, 28'h0123400, 24'h5B0000);
        hole = first;
        hole.ipa_page = model::ipa_in_bank(tables::vm_id[4], 2'd0, 6'd30, 28'h0123400);
        hole.access = 2'd0;
        block = tables::make_target(KIND_BLOCK_L2, 4, 1, 1);
        for (int n = 0; n < 8; n++)
            together.push_back(tables::make_target($urandom_range(1) ? KIND_OK : KIND_OK_READ, 3, $urandom_range(3),
                                           $urandom_range(3)));

        power_up();
        note("reads of single walks");
        set_memory(70, 1, 20);
        expect_reads(0, first, 4, 1, "cold walk");
        expect_reads(1, first, 0, 0, "hit in both caches");
        expect_reads(2, neighbour, 1, 1, "walk from the cached level-2 descriptor");
        expect_reads(3, same_line, 1, 0, "walk to a record of a cached line");
        expect_reads(0, far, 4, 1, "walk in another 2 MB region of the same walk cache set");
        expect_reads(1, far_neighbour, 1, 1, "walk from the second way of a walk cache set");
        expect_reads(2, near, 1, 1, "walk from the first way of a walk cache set");
        expect_reads(1, hole, 1, 0, "translation fault at level 3 from the walk cache");
        expect_reads(2, block, 3, 1, "2 MB block");
        expect_reads(3, first, 0, 0, "hit after other walks");

        set_memory(60, 1, 80);
        fault_ready_percent = 50;
        set_gaps(40);
        for (int round = 0; round < 3; round++) begin
            shuffle_targets(targets);
            for (int i = 0; i < targets.size(); i++)
                queue_lookup(i % 4, tables::request_for(targets[i]));
            for (int i = 0; i < shared.size(); i++)
                queue_lookup($urandom_range(3), tables::request_for(shared[i]));
            if (round == 1) begin
                tick(100);
                memory.hold = 1'b1;
                note("holding read data");
                tick(150);
                memory.hold = 1'b0;
            end
            wait_idle();
            note($sformatf("round %0d done", round));
        end

        note("one page in all four lanes at once");
        set_gaps(0);
        for (int i = 0; i < together.size(); i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(together[i]));
        wait_idle();
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // miss_storm: every walk context busy

    task automatic test_miss_storm();
        target_t storm [4][$];
        target_t second [4][$];
        target_t hot [8];
        bit [23:0] granule;
        int reads;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++)
            for (int n = 0; n < 40; n++)
                storm[lane].push_back(tables::make_target(n % 10 == 9 ? KIND_OWN_FREE : KIND_OK, lane, $urandom_range(3),
                                                  $urandom_range(3)));
        granule = 24'h6A5000;
        for (int k = 0; k < 8; k++)
            hot[k] = tables::make_placed(0, 0, 40 + k, 0, k, 0, 28'h0007700, granule);
        for (int lane = 1; lane < 4; lane++)
            for (int n = 0; n < 16; n++)
                second[lane].push_back(tables::make_target(KIND_OK, lane, lane, 0));

        power_up();
        note("cold start, all lanes stream new pages");
        set_memory(100, 10, 50);
        memory.hold = 1'b1;
        for (int lane = 0; lane < 4; lane++)
            foreach (storm[lane][n])
                queue_lookup(lane, tables::request_for(storm[lane][n]));
        wait_outstanding_reads(walks - 1);
        tick(100);
        if (memory.outstanding_count != walks - 1)
            fail($sformatf("%0d reads outstanding with TLB walks alone, expected %0d (one context kept back)",
                           memory.outstanding_count, walks - 1));
        cfg_expect(REG_STATUS, ((walks - 1) << 8) | 1);
        note($sformatf("%0d walks hold contexts; releasing the read data", walks - 1));
        memory.hold = 1'b0;
        wait_idle(30000);
        // No TLB set or ownership line holds more pages than it has room for,
        // so every fill must still be there.
        note("the same pages again, from the caches");
        reads = memory.reads;
        for (int lane = 0; lane < 4; lane++)
            foreach (storm[lane][n])
                queue_lookup(lane, tables::request_for(storm[lane][n]));
        wait_idle();
        if (memory.reads != reads)
            fail($sformatf("%0d reads for pages that the storm has filled", memory.reads - reads));

        note("walks fill every context while hits to ownership bank 0 miss there");
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 8; k++)
                queue_lookup(0, tables::request_for(hot[k]));
            wait_idle();
        end
        invalidate(2'd2, 16'($urandom), 6'd12, {granule, 12'h000});
        memory.hold = 1'b1;
        for (int lane = 1; lane < 4; lane++)
            foreach (second[lane][n])
                queue_lookup(lane, tables::request_for(second[lane][n]));
        wait_outstanding_reads(walks - 1);
        tick(40);
        for (int pass = 0; pass < 3; pass++)
            for (int k = 0; k < 8; k++)
                queue_lookup(0, tables::request_for(tables::with_access(hot[k])));
        tick(100);
        if (memory.outstanding_count != walks)
            fail($sformatf("%0d reads outstanding, expected %0d (an ownership fetch takes the last context)",
                           memory.outstanding_count, walks));
        cfg_expect(REG_STATUS, (walks << 8) | 1);
        note("every context busy; releasing the read data");
        memory.hold = 1'b0;
        wait_idle(30000);
        reads = memory.reads;
        for (int lane = 1; lane < 4; lane++)
            foreach (second[lane][n])
                queue_lookup(lane, tables::request_for(second[lane][n]));
        wait_idle();
        if (memory.reads != reads)
            fail($sformatf("%0d reads for pages that the walks have filled", memory.reads - reads));
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // conflicts: crossings 1 to 3 oversubscribed

    task automatic run_phase(string name, bit [3:0] lanes, int count);
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++)
                if (lanes[lane])
                    foreach (phase_sets[lane][k])
                        queue_lookup(lane, tables::request_for(tables::with_access(phase_sets[lane][k])));
            wait_idle();
        end
        start_window();
        for (int i = 0; i < count; i++)
            for (int lane = 0; lane < 4; lane++)
                if (lanes[lane])
                    queue_lookup(lane, tables::request_for(tables::with_access(phase_sets[lane][$urandom_range(phase_sets[lane].size() - 1)])), 1'b1);
        wait_idle();
        note($sformatf("%s: %0d responses per 1000 cycles, largest latency %0d", name, window_rate(), window_latency));
    endtask

    // Run a translation fault alone and then among back-to-back hits from the
    // lane's own ownership bank. The walker is source 4, above every bank, so
    // round robin sends its response right after the bank's current one.
    task automatic walk_among_hits(int lane);
        target_t hits [16];
        target_t alone;
        target_t among;
        bit [127:0] request;
        int alone_delay;

        for (int k = 0; k < 16; k++)
            hits[k] = tables::make_target(KIND_OK, lane, k % 4, lane);
        alone = tables::make_target(KIND_TF_L3, lane, 0, lane);
        among = tables::make_target(KIND_TF_L3, lane, 1, lane);
        for (int pass = 0; pass < 2; pass++) begin
            foreach (hits[k])
                queue_lookup(lane, tables::request_for(tables::with_access(hits[k])));
            wait_idle();
        end

        // time the walk's response from its last read, with the lane quiet
        turn_lane = lane;
        request = tables::request_for(alone);
        turn_request = request;
        turn_request[111:104] = '0;
        turn_delay = -1;
        queue_lookup(lane, request);
        wait_idle();
        alone_delay = turn_delay;
        if (alone_delay < 0)
            fail($sformatf("bench: lane %0d walk response not seen", lane));

        // repeat it while the bank answers a hit every cycle
        request = tables::request_for(among);
        turn_request = request;
        turn_request[111:104] = '0;
        turn_delay = -1;
        queue_lookup(lane, request);
        for (int i = 0; i < 240; i++)
            queue_lookup(lane, tables::request_for(tables::with_access(hits[i % 16])));
        wait_idle();
        turn_lane = -1;
        if (turn_backlog < 16)
            fail($sformatf("bench: lane %0d walk read last with only %0d hits to go", lane, turn_backlog));
        if (turn_delay > alone_delay + 1)
            fail($sformatf("lane %0d walk response left %0d cycles after its last read behind bank %0d hits, %0d when alone",
                           lane, turn_delay, lane, alone_delay));
        note($sformatf("lane %0d walk response %0d cycles after its last read among hits, %0d alone, %0d hits to go",
                       lane, turn_delay, alone_delay, turn_backlog));
    endtask

    task automatic test_conflicts();
        target_t one_tlb [4][$];
        target_t one_owner [4][$];
        target_t three_way [4][$];
        target_t spread [4][$];
        target_t fresh [$];
        target_t late [$];

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 24; k++) begin
                one_tlb[lane].push_back(tables::make_target(KIND_OK, lane, 0, k % 4));
                one_owner[lane].push_back(tables::make_target(k % 6 == 5 ? KIND_OWN_FREE : KIND_OK, lane, lane, 0));
                if (lane < 3)
                    three_way[lane].push_back(tables::make_target(KIND_OK, lane, lane, 3));
            end
            for (int k = 0; k < 16; k++)
                spread[lane].push_back(tables::make_target(KIND_OK, lane, k % 4, (k + lane) % 4));
        end
        for (int n = 0; n < 60; n++)
            fresh.push_back(tables::make_target(n % 5 == 4 ? KIND_TF_L3 : KIND_OK, 0, $urandom_range(3), $urandom_range(3)));
        for (int n = 0; n < 20; n++)
            late.push_back(tables::make_target(KIND_OK, 0, 1, 2));

        power_up();
        set_memory(90, 4, 30);
        phase_sets = one_tlb;
        run_phase("all lanes to TLB bank 0", 4'b1111, 150);
        phase_sets = one_owner;
        run_phase("all lanes to ownership bank 0", 4'b1111, 150);
        phase_sets = three_way;
        run_phase("TLB banks 0 to 2 to ownership bank 3", 4'b0111, 150);

        note("many responses to lane 0: delayed hits and replayed misses");
        for (int pass = 0; pass < 2; pass++) begin
            foreach (spread[0][k])
                queue_lookup(0, tables::request_for(spread[0][k]));
            wait_idle();
        end
        start_window();
        for (int i = 0; i < 240; i++) begin
            if (i % 4 == 3)
                queue_lookup(0, tables::request_for(fresh[i / 4]));
            else
                queue_lookup(0, tables::request_for(tables::with_access(spread[0][i % 16])), 1'b1);
            for (int lane = 1; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(one_tlb[lane][$urandom_range(23)])));
        end
        wait_idle();
        note($sformatf("lane 0 hits answered in at most %0d cycles", window_latency));

        note("lane 0 saturated with hits while its misses return");
        start_window();
        for (int i = 0; i < 200; i++) begin
            if (i % 10 == 9)
                queue_lookup(0, tables::request_for(late[i / 10]));
            else
                queue_lookup(0, tables::request_for(tables::with_access(spread[0][(i % 4) * 4])), 1'b1);
        end
        wait_idle();
        note($sformatf("lane 0 hits answered in at most %0d cycles", window_latency));

        note("walk responses take their turn among one bank's hits");
        for (int lane = 0; lane < 4; lane++)
            walk_among_hits(lane);
        settle_faults(1'b0);
    endtask

    // ------------------------------------------------------------------
    // inval: each kind against walks, fetches and fills in flight

    // Wait until a lane has taken all but its last entries
    task automatic wait_queue(int lane, int left);
        longint start;
        start = cycle;
        while (request_queue[lane].size() > left) begin
            @(negedge clk);
            if (cycle - start > 5000)
                fail("bench: lane queue not taken");
        end
    endtask

    // Traffic on pages that no directed check looks at
    task automatic background(int count);
        for (int i = 0; i < count; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(lane < 2 ? inval_hot_a[12 + $urandom_range(3)]
                                                                                     : inval_hot_b[12 + $urandom_range(3)])));
    endtask

    task automatic test_inval();
        target_t cold [4];
        target_t probe_a [8];
        target_t probe_b [8];
        target_t granule_target;
        target_t granule_other;
        bit [35:0] spare [8];
        bit [35:0] table_page;
        bit [35:0] ipa;
        bit [35:0] page;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int k = 0; k < 16; k++) begin
            inval_hot_a[k] = tables::make_target(KIND_OK, 0, k % 4, k % 4);
            inval_hot_b[k] = tables::make_target(KIND_OK, 1, k % 4, (k + 1) % 4);
        end
        for (int k = 0; k < 8; k++) begin
            probe_a[k] = tables::make_placed(0, k % 4, 20 + k, k % 4, 100 + k, 0, 28'h0456000, 24'h5C0000);
            probe_b[k] = tables::make_placed(1, k % 4, 40 + k, (k + 2) % 4, 120 + k, 1, 28'h0457000, 24'h5C0000);
        end
        for (int i = 0; i < 8; i++) begin
            spare[i] = tables::fresh_host(i % 4);
            model::set_record(spare[i], tables::vm_id[i < 4 ? 0 : 1], 2'd1);
        end
        for (int i = 0; i < 4; i++)
            cold[i] = tables::make_target(KIND_OK, i % 2, i, (i + 2) % 4);
        granule_target = inval_hot_a[9];
        granule_other.vm = 3'd1;
        granule_other.ipa_page = tables::fresh_ipa(1, 2, 1'b0);
        granule_other.page = granule_target.page;
        granule_other.access = 2'd0;
        model::map_page(tables::vm_root[1], granule_other.ipa_page, granule_other.page, 1'b1, 1'b1);

        power_up();
        set_memory(80, 4, 40);
        fault_ready_percent = 80;
        set_gaps(20);
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 16; k++) begin
                queue_lookup(k % 2, tables::request_for(inval_hot_a[k]));
                queue_lookup(2 + k % 2, tables::request_for(inval_hot_b[k]));
            end
            for (int k = 0; k < 8; k++) begin
                queue_lookup(k % 2, tables::request_for(probe_a[k]));
                queue_lookup(2 + k % 2, tables::request_for(probe_b[k]));
            end
            wait_idle();
        end

        note("by VMID while a walk waits for its data");
        memory.hold = 1'b1;
        queue_lookup(0, tables::request_for(cold[0]));
        background(30);
        wait_outstanding_reads(1);
        tick(20);
        change_begin();
        model::map_page(tables::vm_root[0], inval_hot_a[2].ipa_page, spare[0], 1'b1, 1'b1);
        change_end();
        inval_start(2'd0, tables::vm_id[0], 6'($urandom), 36'({$urandom, $urandom}));
        tick(80);
        cfg_expect(REG_STATUS, 32'h2, 32'h2);
        memory.hold = 1'b0;
        inval_wait();
        note("by VMID done");
        expect_reads(2, probe_b[0], 0, 0, "other VMID after an invalidation by VMID");
        expect_reads(0, probe_a[0], 4, 0, "same VMID after an invalidation by VMID");
        for (int lane = 0; lane < 4; lane++)
            queue_lookup(lane, tables::request_for(inval_hot_a[2]));
        background(20);
        wait_idle();

        note("by guest range: a new level-3 table for a whole 2 MB region");
        change_begin();
        table_page = model::new_table();
        for (int k = 0; k < 8; k++) begin
            page = (k < 4) ? spare[4 + k] : probe_b[k].page;
            model::write_word(model::descriptor_at(table_page, probe_b[k].ipa_page, 3),
                              model::leaf_descriptor(page, 1'b1, 1'b1, 1'b1));
        end
        model::set_descriptor(tables::vm_root[1], probe_b[0].ipa_page, 2, model::table_descriptor(table_page));
        change_end();
        for (int k = 0; k < 8; k++)
            queue_lookup(2 + k % 2, tables::request_for(probe_b[k]));
        background(30);
        wait_queue(2, 29);
        wait_queue(3, 29);
        inval_start(2'd1, tables::vm_id[1], 6'd9, {probe_b[0].ipa_page[35:9], 9'd37});
        inval_wait();
        note("by guest range done");
        expect_reads(0, probe_a[0], 0, 0, "other VMID after an invalidation by guest range");
        expect_reads(3, probe_b[6], 4, 0, "page in the range after an invalidation by guest range");
        for (int k = 0; k < 8; k++)
            queue_lookup(2 + k % 2, tables::request_for(probe_b[k]));
        background(20);
        wait_idle();

        note("by guest range: eight pages named by an unaligned page number");
        ipa = probe_a[5].ipa_page;
        change_begin();
        model::map_page(tables::vm_root[0], ipa, spare[1], 1'b1, 1'b1);
        change_end();
        queue_lookup(1, tables::request_for(probe_a[5]));
        background(20);
        wait_queue(1, 19);
        inval_start(2'd1, tables::vm_id[0], 6'd3, {ipa[35:3], ipa[2:0] + 3'd3});
        inval_wait();
        expect_reads(1, probe_a[5], 4, -1, "remapped page after an invalidation by guest range");
        expect_reads(0, probe_a[0], 0, 0, "page outside the range after an invalidation by guest range");
        background(20);
        wait_idle();

        note("by host granule while the line is being fetched");
        invalidate(2'd2, 16'($urandom), 6'd0, granule_target.page);
        memory.hold = 1'b1;
        queue_lookup(0, tables::request_for(granule_target));
        wait_outstanding_reads(1);
        tick(10);
        change_begin();
        model::set_record(granule_target.page, tables::vm_id[1], 2'd1);
        change_end();
        inval_start(2'd2, 16'($urandom), 6'd1, granule_target.page ^ 36'h1);
        tick(60);
        memory.hold = 1'b0;
        inval_wait();
        note("by host granule done");
        expect_reads(1, probe_a[0], 0, 0, "line outside the range after an invalidation by host granule");
        expect_reads(2, granule_target, 0, 1, "line in the range after an invalidation by host granule");
        queue_lookup(0, tables::request_for(granule_target));
        queue_lookup(1, tables::request_for(granule_target));
        queue_lookup(2, tables::request_for(granule_other));
        queue_lookup(3, tables::request_for(granule_other));
        background(20);
        wait_idle();

        note("all, with walks in flight and both tables changed");
        memory.hold = 1'b1;
        queue_lookup(2, tables::request_for(cold[1]));
        queue_lookup(3, tables::request_for(cold[3]));
        background(30);
        wait_outstanding_reads(1);
        tick(10);
        change_begin();
        model::map_page(tables::vm_root[1], inval_hot_b[6].ipa_page, spare[5], 1'b1, 1'b1);
        model::set_record(inval_hot_a[11].page, tables::vm_id[0], 2'd3);
        change_end();
        inval_start(2'd3, 16'($urandom), 6'($urandom), 36'({$urandom, $urandom}));
        tick(50);
        memory.hold = 1'b0;
        inval_wait();
        expect_reads(0, probe_a[0], 4, 1, "any page after an invalidation of everything");
        for (int lane = 0; lane < 4; lane++) begin
            queue_lookup(lane, tables::request_for(inval_hot_b[6]));
            queue_lookup(lane, tables::request_for(inval_hot_a[11]));
        end
        background(20);
        wait_idle();

        note("all, after moving the ownership table");
        change_begin();
        model::owner_base = TABLE_BASE_2;
        for (int k = 0; k < 16; k++) begin
            model::set_record(tables::current_page(inval_hot_a[k]), tables::vm_id[0], k == 0 ? 2'd0 : 2'd1);
            model::set_record(tables::current_page(inval_hot_b[k]), tables::vm_id[1], 2'd1);
        end
        for (int k = 0; k < 8; k++) begin
            model::set_record(tables::current_page(probe_a[k]), tables::vm_id[0], 2'd1);
            model::set_record(tables::current_page(probe_b[k]), tables::vm_id[1], 2'd2);
        end
        change_end();
        set_owner_base(TABLE_BASE_2);
        invalidate(2'd3, 16'($urandom), 6'($urandom), 36'({$urandom, $urandom}));
        for (int k = 0; k < 16; k++) begin
            queue_lookup(k % 2, tables::request_for(inval_hot_a[k]));
            queue_lookup(2 + k % 2, tables::request_for(inval_hot_b[k]));
        end
        for (int k = 0; k < 8; k++) begin
            queue_lookup(k % 2, tables::request_for(probe_a[k]));
            queue_lookup(2 + k % 2, tables::request_for(probe_b[k]));
        end
        background(20);
        wait_idle();
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // faults: bursts from every ownership bank and the walker

    task automatic test_faults();
        target_t owned [4][32];
        target_t walked [4][8];
        target_t crossed [$];
        bit [31:0] drops;
        int kept;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 32; k++)
                owned[lane][k] = tables::make_placed(lane, lane, k, lane, k, k % 4, 28'h0003400 + 28'(lane),
                                             24'h700000 + 24'(lane << 2), (k % 2 == 0) ? 2'd0 : 2'd3);
            for (int k = 0; k < 8; k++)
                walked[lane][k] = tables::make_target(KIND_TF_L3, lane, lane, 0);
        end
        for (int tlb = 0; tlb < 4; tlb++)
            for (int own = 0; own < 4; own++)
                for (int kind = 0; kind < 3; kind++)
                    crossed.push_back(tables::make_target(kind == 0 ? KIND_OWN_FREE : kind == 1 ? KIND_PERM_WRITE
                                                                                    : KIND_OWN_OTHER,
                                                          4 + own, tlb, own));

        power_up();
        set_memory(100, 2, 8);
        set_gaps(40);
        for (int lane = 0; lane < 4; lane++) begin
            foreach (owned[lane][k])
                queue_lookup(lane, tables::request_for(owned[lane][k]));
            foreach (walked[lane][k])
                queue_lookup(lane, tables::request_for(walked[lane][k]));
        end
        settle_faults();

        note("burst from all banks and the walker with fault_ready low");
        set_gaps(0);
        fault_ready_percent = 0;
        tick(4);
        for (int lane = 0; lane < 4; lane++)
            order_last[lane] = -1;
        order_check = 1'b1;
        faults_seen = 0;
        for (int i = 0; i < 160; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(i % 8 == 7 ? walked[lane][(i / 8) % 8] : tables::with_access(owned[lane][i % 32])));
        wait_idle();
        tick(20);
        cfg_read(REG_FAULT_DROPS, drops);
        cfg_expect(REG_FAULT_STATUS, 32'h1);
        if (faults_seen != 0)
            fail("fault record taken while fault_ready was low");
        fault_ready_percent = 100;
        wait_fault_stream_quiet();
        kept = faults_seen;
        order_check = 1'b0;
        note($sformatf("%0d records kept, %0d dropped", kept, drops));
        if (kept != 74)
            fail($sformatf("%0d records kept with fault_ready low, expected 74 (64 queued, 2 read ahead, 8 in the merge buffer)", kept));

        note("write-1-to-clear");
        cfg_write(REG_FAULT_STATUS, 32'hFFFF_FFFE);
        cfg_expect(REG_FAULT_STATUS, 32'h1);
        cfg_expect(REG_FAULT_DROPS, drops);
        cfg_write(REG_FAULT_STATUS, 32'h1, 4'b1110);
        cfg_expect(REG_FAULT_STATUS, 32'h1);
        cfg_expect(REG_FAULT_DROPS, drops);
        cfg_write(REG_FAULT_DROPS, 32'h0);
        cfg_expect(REG_FAULT_DROPS, drops);
        settle_faults(1'b1);

        note("burst with fault_ready high: the queue drains one record a cycle");
        for (int i = 0; i < 120; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(owned[lane][i % 32])));
        settle_faults(1'b1);

        note("faults from every TLB bank and the walker into every ownership bank");
        set_gaps(30);
        for (int pass = 0; pass < 2; pass++)
            foreach (crossed[i])
                queue_lookup(i % 4, tables::request_for(crossed[i]));
        settle_faults(1'b0);

        note("random backpressure on the fault stream");
        fault_ready_percent = 40;
        set_gaps(50);
        for (int i = 0; i < 100; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(i % 5 == 4 ? walked[lane][$urandom_range(7)]
                                                          : tables::with_access(owned[lane][$urandom_range(31)])));
        settle_faults(1'b0);
    endtask

    // ------------------------------------------------------------------
    // core_reset: rst_n alone with reads outstanding

    task automatic test_core_reset();
        target_t hot [4][16];
        target_t corner [4];
        target_t faulty [4][8];
        target_t cold [4][$];
        target_t lost;
        target_t after;
        bit [35:0] spare [8];
        bit [31:0] data;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 16; k++)
                hot[lane][k] = tables::make_target(KIND_OK, lane, lane, k % 4);
            corner[lane] = tables::make_placed(lane, lane, 63, lane, 255, lane, {9'd3, 10'd0, 8'hFF ^ tables::vm_id[lane][7:0], 1'b0},
                                     24'hA00000 + 24'(lane << 2));
            for (int k = 0; k < 8; k++)
                faulty[lane][k] = tables::make_target(KIND_OWN_FREE, lane, lane, lane);
            for (int k = 0; k < 40; k++)
                cold[lane].push_back(tables::make_target(k % 8 == 7 ? KIND_PERM_WRITE : KIND_OK, lane, $urandom_range(3),
                                                 $urandom_range(3)));
        end
        for (int i = 0; i < 8; i++)
            spare[i] = tables::fresh_host(i % 4);
        lost = tables::make_target(KIND_OK, 4, 0, 1);
        after = tables::make_target(KIND_OK, 5, 0, 2);

        power_up();
        set_memory(100, 4, 30);
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++) begin
                foreach (hot[lane][k])
                    queue_lookup(lane, tables::request_for(hot[lane][k]));
                queue_lookup(lane, tables::request_for(corner[lane]));
                foreach (faulty[lane][k])
                    queue_lookup(lane, tables::request_for(faulty[lane][k]));
            end
            wait_idle();
        end
        settle_faults();

        note("fault records dropped before the reset");
        fault_ready_percent = 0;
        for (int i = 0; i < 30; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(faulty[lane][i % 8]));
        wait_idle();
        cfg_read(REG_FAULT_DROPS, data);
        if (data == 0)
            fail("no drops after 120 fault records with fault_ready low");
        cfg_expect(REG_FAULT_STATUS, 32'h1);

        note("rst_n in mid-traffic with reads outstanding");
        fault_ready_percent = 100;
        set_memory(90, 10, 60);
        set_gaps(10);
        for (int i = 0; i < 200; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(i % 2 ? tables::with_access(hot[lane][$urandom_range(15)])
                                                     : cold[lane][$urandom_range(cold[lane].size() - 1)]));
        tick(120);
        memory.hold = 1'b1;
        wait_outstanding_reads(4);
        tick(20);
        assert_core_reset();
        for (int lane = 0; lane < 4; lane++)
            request_queue[lane].delete();
        tick(RESET_SLACK + 4);

        note("configuration port during the core reset");
        cfg_expect(REG_CONTROL, 32'h1);
        cfg_expect(REG_STATUS, 32'h0, 32'h1);
        cfg_expect(REG_FAULT_DROPS, 32'h0);
        cfg_expect(REG_FAULT_STATUS, 32'h0);
        cfg_write(REG_OWNER_BASE_LO, TABLE_BASE[31:0]);

        note("tables changed under the reset");
        change_begin();
        for (int lane = 0; lane < 4; lane++) begin
            model::map_page(tables::vm_root[lane], hot[lane][0].ipa_page, spare[lane], 1'b1, 1'b1);
            model::set_record(spare[lane], tables::vm_id[lane], 2'd1);
            model::map_page(tables::vm_root[lane], hot[lane][1].ipa_page, hot[lane][1].page, 1'b1, 1'b0);
            model::set_record(hot[lane][2].page, tables::vm_id[lane], 2'd0);
            model::map_page(tables::vm_root[lane], corner[lane].ipa_page, spare[4 + lane], 1'b1, 1'b1);
            model::set_record(spare[4 + lane], tables::vm_id[lane], 2'd1);
            model::set_record(corner[lane].page, tables::vm_id[lane], 2'd3);
        end
        model::drop_snapshot();
        for (int lane = 0; lane < 4; lane++) begin
            queue_lookup(lane, tables::request_for(corner[lane]));
            foreach (hot[lane][k])
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][k])));
        end
        tick(20);
        release_core_reset();
        wait_ready_for_lookups();
        tick(60);
        if (memory.stale_count == 0)
            fail("bench: the reads from before the reset returned too early for the test");
        note($sformatf("%0d reads from before the reset still held; releasing them", memory.stale_count));
        memory.hold = 1'b0;
        wait_idle();
        note($sformatf("%0d beats from before the reset discarded", memory.discarded));
        settle_faults();

        note("cfg_rst_n alone with a read outstanding, then rst_n before its data returns");
        set_gaps(0);
        memory.hold = 1'b1;
        queue_lookup(0, tables::request_for(lost));
        wait_outstanding_reads(1);
        tick(10);
        assert_cfg_reset();
        tick(12);
        release_cfg_reset();
        tick(12);
        if (memory.outstanding_count == 0)
            fail("bench: the held read has gone");
        assert_core_reset();
        tick(12);
        release_core_reset();
        wait_ready_for_lookups();
        set_owner_base(TABLE_BASE);
        tick(8);
        cfg_write(REG_CONTROL, 32'h1);
        tick(8);
        queue_lookup(0, tables::request_for(after));
        tick(60);
        if (memory.stale_count == 0)
            fail("bench: the held read has gone");
        memory.hold = 1'b0;
        wait_idle();
        settle_faults();

        note("invalidation presented during the core reset");
        for (int i = 0; i < 20; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(15)])));
        tick(30);
        assert_core_reset();
        tick(RESET_SLACK + 2);
        inval_start(2'd3, 16'($urandom), 6'($urandom), 36'({$urandom, $urandom}));
        tick(10);
        release_core_reset();
        tick(2 * MIN_SWEEP);
        if (!inval_request)
            fail("a command presented during the core reset completed before the start-up sweep and its own");
        cfg_expect(REG_STATUS, 32'h2);
        inval_wait();
        if (inval_done_cycle - core_release_cycle < 2 * MIN_SWEEP)
            fail("a command presented during the core reset completed before the start-up sweep and its own");
        wait_ready_for_lookups();
        for (int lane = 0; lane < 4; lane++)
            queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(15)])));
        wait_idle();
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // cfg_reset: cfg_rst_n alone in mid-traffic

    task automatic test_cfg_reset();
        target_t hot [4][16];
        target_t fresh [4][24];
        target_t walking;
        cfg_op_t op;
        cfg_result_t held;
        cfg_result_t cut;
        bit held_done;
        bit cut_done;

        watchdog_cycles = 40000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++)
            for (int k = 0; k < 16; k++)
                hot[lane][k] = tables::make_target(k % 8 == 7 ? KIND_OWN_OTHER : KIND_OK, lane, $urandom_range(3), k % 4);
        walking = tables::make_target(KIND_OK, 0, 0, 1);

        power_up();
        set_memory(100, 4, 30);
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++)
                foreach (hot[lane][k])
                    queue_lookup(lane, tables::request_for(hot[lane][k]));
            wait_idle();
        end

        note("cfg_rst_n alone in mid-traffic with a walk running");
        set_gaps(20);
        memory.hold = 1'b1;
        queue_lookup(0, tables::request_for(walking));
        for (int i = 0; i < 150; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(15)])));
        wait_outstanding_reads(1);

        // a write whose response the master holds off, abandoned by the reset
        cut_done = 1'b0;
        op = '0;
        op.do_write = 1'b1;
        op.write_address = REG_CONTROL;
        op.write_data = 32'h1;
        op.write_strobe = 4'hF;
        op.b_delay = 8'd200;
        fork
            begin
                cfg_transfer(op, cut);
                cut_done = 1'b1;
            end
        join_none
        tick(30);
        assert_cfg_reset();
        tick(RESET_SLACK + 2);
        if (!cut_done || !cut.write_abandoned || cut.aw_cycle == 0)
            fail("write waiting for its response not abandoned by the configuration reset");

        // a read and a write presented during the reset, taken when it ends
        held_done = 1'b0;
        op = '0;
        op.do_write = 1'b1;
        op.write_address = REG_OWNER_BASE_HI;
        op.write_data = {16'h0, TABLE_BASE[47:32]};
        op.write_strobe = 4'hF;
        op.do_read = 1'b1;
        op.read_address = REG_CONTROL;
        fork
            begin
                cfg_transfer(op, held);
                held_done = 1'b1;
            end
        join_none
        tick(20);
        memory.hold = 1'b0;
        tick(30);
        release_cfg_reset();
        while (!held_done) begin
            @(negedge clk);
            if (cycle - cfg_release_cycle > 100)
                fail("AXI4-Lite access presented during the reset not taken after it");
        end
        if (held.aw_cycle <= cfg_release_cycle || held.ar_cycle <= cfg_release_cycle)
            fail("AXI4-Lite access taken during the configuration reset");
        if (held.aw_cycle > cfg_release_cycle + 12 || held.ar_cycle > cfg_release_cycle + 12)
            fail($sformatf("AXI4-Lite access waiting since the reset taken %0d cycles after release",
                           held.aw_cycle - cfg_release_cycle));
        if (held.write_response != RESP_OKAY || held.read_response != RESP_OKAY || held.read_data != 32'h0)
            fail($sformatf("first AXI4-Lite access after release: bresp %0d rresp %0d CONTROL %h",
                           held.write_response, held.read_response, held.read_data));
        note($sformatf("access held over the reset taken %0d cycles after release", held.aw_cycle - cfg_release_cycle));
        cfg_expect(REG_OWNER_BASE_HI, {16'h0, TABLE_BASE[47:32]});
        cfg_expect(REG_OWNER_BASE_LO, 32'h0);
        cfg_expect(REG_CONTROL, 32'h0);
        wait_idle();
        if (verdict_count[VERDICT_DISABLED] == 0)
            fail("bench: no lookup was accepted while disabled");
        note($sformatf("%0d lookups answered disabled", verdict_count[VERDICT_DISABLED]));

        note("enabled again");
        set_owner_base(TABLE_BASE);
        tick(8);
        cfg_write(REG_CONTROL, 32'h1);
        tick(8);
        for (int i = 0; i < 40; i++)
            for (int lane = 0; lane < 4; lane++)
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(15)])));
        queue_lookup(1, tables::request_for(walking));
        wait_idle();

        // Rewrite the base and ENABLE after cfg_rst_n alone, with the lanes
        // idle inside the reset and busy in every cycle from before its release
        note("cfg_rst_n alone, then OWNER_BASE and ENABLE written while lookups keep arriving");
        for (int lane = 0; lane < 4; lane++)
            for (int k = 0; k < 24; k++)
                fresh[lane][k] = tables::make_target(KIND_OK, lane, $urandom_range(3), $urandom_range(3));
        set_gaps(0);
        assert_cfg_reset();
        tick(RESET_SLACK + 20);
        for (int lane = 0; lane < 4; lane++) begin
            for (int i = 0; i < 300; i++)
                queue_lookup(lane, tables::request_for(tables::with_access(hot[lane][$urandom_range(15)])));
            foreach (fresh[lane][k])
                queue_lookup(lane, tables::request_for(fresh[lane][k]));
        end
        tick(10);
        release_cfg_reset();
        set_owner_base(TABLE_BASE);
        cfg_write(REG_CONTROL, 32'h1);
        for (int lane = 0; lane < 4; lane++)
            if (request_queue[lane].size() < 40)
                fail("bench: lane ran short of lookups before ENABLE was set");
        wait_idle();
        settle_faults();
    endtask

    // ------------------------------------------------------------------
    // config: registers, strobes, errors, STATUS and WALKS

    task automatic test_config();
        target_t hot [4][8];
        target_t cold [4];
        target_t fresh [4][24];
        cfg_op_t op;
        cfg_result_t result;
        bit [31:0] data;
        bit [11:0] unlisted [8];

        watchdog_cycles = 30000;
        tables::make_vms();
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 8; k++)
                hot[lane][k] = tables::make_target(k == 7 ? KIND_PERM_WRITE : KIND_OK, lane, lane, k % 4);
            cold[lane] = tables::make_target(KIND_OK, lane, lane, lane);
        end
        unlisted = '{12'h020, 12'h022, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hFFC};

        power_up(1'b0);
        note("reset values");
        cfg_expect(REG_ID, 32'h5332_4331);
        cfg_expect(REG_CONTROL, 32'h0);
        cfg_expect(REG_OWNER_BASE_LO, 32'h0);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0);
        cfg_expect(REG_FAULT_STATUS, 32'h0);
        cfg_expect(REG_FAULT_DROPS, 32'h0);
        cfg_expect(REG_STATUS, 32'h1);
        cfg_expect(REG_WALKS, 32'd8);

        // Run the power-up sequence with lookups arriving in every cycle
        note("OWNER_BASE and ENABLE written while lookups keep arriving");
        for (int lane = 0; lane < 4; lane++)
            for (int k = 0; k < 24; k++)
                fresh[lane][k] = tables::make_target(KIND_OK, lane, $urandom_range(3), $urandom_range(3));
        set_gaps(0);
        for (int lane = 0; lane < 4; lane++) begin
            for (int i = 0; i < 300; i++)
                queue_lookup(lane, tables::request_for(hot[lane][$urandom_range(7)]));
            foreach (fresh[lane][k])
                queue_lookup(lane, tables::request_for(fresh[lane][k]));
        end
        tick(20);
        set_owner_base(TABLE_BASE);
        cfg_write(REG_CONTROL, 32'h1);
        for (int lane = 0; lane < 4; lane++)
            if (request_queue[lane].size() < 40)
                fail("bench: lane ran short of lookups before ENABLE was set");
        wait_idle();
        settle_faults();

        // Return to the reset state for the checks below
        cfg_write(REG_CONTROL, 32'h0);
        set_owner_base(48'h0);
        invalidate(2'd3, 16'h0, 6'd0, 36'h0);
        for (int i = 0; i < 8; i++)
            verdict_count[i] = 0;

        note("read and write, fields and strobes");
        cfg_write(REG_CONTROL, 32'hFFFF_FFFF);
        cfg_expect(REG_CONTROL, 32'h1);
        cfg_write(REG_CONTROL, 32'hFFFF_FFFE);
        cfg_expect(REG_CONTROL, 32'h0);
        cfg_write(REG_CONTROL, 32'h1, 4'b1110);
        cfg_expect(REG_CONTROL, 32'h0);
        cfg_write(REG_CONTROL, 32'h1, 4'b0001);
        cfg_expect(REG_CONTROL, 32'h1);
        cfg_write(REG_CONTROL, 32'h0);
        cfg_write(REG_OWNER_BASE_LO, 32'hFFFF_FFFF);
        cfg_expect(REG_OWNER_BASE_LO, 32'hFFFF_F000);
        cfg_write(REG_OWNER_BASE_LO, 32'h1234_5ABC);
        cfg_expect(REG_OWNER_BASE_LO, 32'h1234_5000);
        cfg_write(REG_OWNER_BASE_LO, 32'hAABB_CCDD, 4'b0100);
        cfg_expect(REG_OWNER_BASE_LO, 32'h12BB_5000);
        cfg_write(REG_OWNER_BASE_LO, 32'hAABB_CCDD, 4'b1000);
        cfg_expect(REG_OWNER_BASE_LO, 32'hAABB_5000);
        cfg_write(REG_OWNER_BASE_LO, 32'hAABB_CCDD, 4'b0011);
        cfg_expect(REG_OWNER_BASE_LO, 32'hAABB_C000);
        cfg_write(REG_OWNER_BASE_HI, 32'hFFFF_FFFF);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_FFFF);
        cfg_write(REG_OWNER_BASE_HI, 32'hABCD_1234);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_1234);
        cfg_write(REG_OWNER_BASE_HI, 32'hAABB_CCDD, 4'b0010);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_CC34);
        cfg_write(REG_OWNER_BASE_HI, 32'hAABB_CCDD, 4'b1101);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_CCDD);
        cfg_write(REG_OWNER_BASE_HI, 32'h0000_0000);
        cfg_write(REG_FAULT_STATUS, 32'hFFFF_FFFF);
        cfg_expect(REG_FAULT_STATUS, 32'h0);

        note("read-only registers ignore writes");
        cfg_write(REG_ID, 32'hFFFF_FFFF);
        cfg_write(REG_FAULT_DROPS, 32'hFFFF_FFFF);
        cfg_write(REG_STATUS, 32'hFFFF_FFFF);
        cfg_write(REG_WALKS, 32'h0);
        cfg_expect(REG_ID, 32'h5332_4331);
        cfg_expect(REG_FAULT_DROPS, 32'h0);
        cfg_expect(REG_STATUS, 32'h1);
        cfg_expect(REG_WALKS, 32'd8);

        note("address bits 1:0 are ignored");
        cfg_expect(REG_ID | 12'h3, 32'h5332_4331);
        cfg_expect(REG_WALKS | 12'h2, 32'd8);
        cfg_write(REG_OWNER_BASE_HI | 12'h1, 32'h0000_CCDD);
        cfg_expect(REG_OWNER_BASE_HI | 12'h3, 32'h0000_CCDD);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_CCDD);

        note("unlisted addresses answer SLVERR");
        foreach (unlisted[i]) begin
            cfg_read(unlisted[i], data, RESP_SLVERR);
            if (data != 32'h0)
                fail($sformatf("read of unlisted %h returned %h", unlisted[i], data));
            cfg_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        end
        cfg_expect(REG_CONTROL, 32'h0);
        cfg_expect(REG_OWNER_BASE_LO, 32'hAABB_C000);
        cfg_expect(REG_OWNER_BASE_HI, 32'h0000_CCDD);
        cfg_expect(REG_FAULT_STATUS, 32'h0);

        note("a read and a write in one cycle");
        op = '0;
        op.do_write = 1'b1;
        op.do_read = 1'b1;
        op.write_address = REG_OWNER_BASE_LO;
        op.write_data = 32'h0F0F_0000;
        op.write_strobe = 4'hF;
        op.read_address = REG_OWNER_BASE_LO;
        cfg_transfer(op, result);
        if (result.aw_cycle != result.ar_cycle)
            fail("read and write presented together were not taken in one cycle");
        if (result.read_data != 32'hAABB_C000 || result.read_response != RESP_OKAY || result.write_response != RESP_OKAY)
            fail($sformatf("read beside a write returned %h, expected the value before the write", result.read_data));
        cfg_expect(REG_OWNER_BASE_LO, 32'h0F0F_0000);
        op.write_address = REG_CONTROL;
        op.write_data = 32'h1;
        op.read_address = REG_OWNER_BASE_HI;
        op.w_lag = 8'd3;
        op.b_delay = 8'd5;
        op.r_delay = 8'd6;
        cfg_transfer(op, result);
        if (result.read_data != 32'h0000_CCDD || result.write_response != RESP_OKAY)
            fail("write with late data and a read with a slow master failed");
        cfg_write(REG_CONTROL, 32'h0);

        note("lookups while disabled");
        set_owner_base(TABLE_BASE);
        for (int lane = 0; lane < 4; lane++)
            foreach (hot[lane][k])
                queue_lookup(lane, tables::request_for(hot[lane][k]));
        wait_idle();
        if (verdict_count[VERDICT_DISABLED] != 32)
            fail("lookups before ENABLE not answered disabled");

        note("lookups while enabled");
        cfg_write(REG_CONTROL, 32'h1);
        tick(4);
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++)
                foreach (hot[lane][k])
                    queue_lookup(lane, tables::request_for(hot[lane][k]));
            wait_idle();
        end

        note("STATUS counts the walks; ENABLE cleared with lookups in flight");
        memory.hold = 1'b1;
        for (int lane = 0; lane < 4; lane++)
            queue_lookup(lane, tables::request_for(cold[lane]));
        wait_outstanding_reads(4);
        tick(30);
        cfg_expect(REG_STATUS, 32'h0000_0401);
        cfg_write(REG_CONTROL, 32'h0);
        for (int lane = 0; lane < 4; lane++)
            foreach (hot[lane][k])
                queue_lookup(lane, tables::request_for(hot[lane][k]));
        tick(40);
        memory.hold = 1'b0;
        wait_idle();
        cfg_expect(REG_STATUS, 32'h1);
        cfg_write(REG_CONTROL, 32'h1);
        tick(4);

        note("STATUS during an invalidation");
        inval_start(2'd0, tables::vm_id[7], 6'd0, 36'h0);
        tick(100);
        cfg_expect(REG_STATUS, 32'h2);
        inval_wait();
        cfg_expect(REG_STATUS, 32'h1);
        for (int lane = 0; lane < 4; lane++)
            foreach (hot[lane][k])
                queue_lookup(lane, tables::request_for(hot[lane][k]));
        wait_idle();
        settle_faults();
    endtask

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            presented[lane] = 1'b0;
            presented_entry[lane] = '0;
            gap_percent[lane] = 0;
            next_tag[lane] = 8'd0;
            outstanding[lane] = 0;
            lane_sequence[lane] = 0;
            order_last[lane] = -1;
            for (int tag = 0; tag < 256; tag++) begin
                lookup_valid[lane][tag] = 1'b0;
                lookup_count[lane][tag] = 0;
                lookup_sequence[lane][tag] = 0;
            end
        end
        for (int i = 0; i < 8; i++)
            verdict_count[i] = 0;

        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        trace = $test$plusargs("trace");
        if ($test$plusargs("quiet_fields"))
            model::noise = 1'b0;
        note("start");
        case (test_name)
            "workload":    test_workload();
            "walks":       test_walks();
            "miss_storm":  test_miss_storm();
            "conflicts":   test_conflicts();
            "inval":       test_inval();
            "faults":      test_faults();
            "core_reset":  test_core_reset();
            "cfg_reset":   test_cfg_reset();
            "config":      test_config();
            default:       fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
