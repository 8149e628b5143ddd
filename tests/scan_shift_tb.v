// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer PERIOD_NS = 10;
    localparam integer WINDOW = 56;
    localparam integer DEPTH = 131072;

    reg          clk = 1'b0;
    reg  [7:0]   scan_in = 8'h00;
    wire [7:0]   scan_out;

    // Hold the resets released and every functional input low
    stage2_checker dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .cfg_rst_n      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .fault_ready    (1'b0),
        .inval_valid    (1'b0),
        .inval_data     (64'h0),
        .lane_req_valid (4'h0),
        .lane_req_data  (512'h0),
        .m_axi_arready  (1'b0),
        .m_axi_rvalid   (1'b0),
        .m_axi_rlast    (1'b0),
        .m_axi_rdata    (128'h0),
        .m_axi_rid      (5'h0),
        .m_axi_rresp    (2'h0),
        .s_axil_awvalid (1'b0),
        .s_axil_awaddr  (12'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_bready  (1'b0),
        .s_axil_arvalid (1'b0),
        .s_axil_araddr  (12'h0),
        .s_axil_rready  (1'b0)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    integer limit;
    integer longest;
    integer found;
    integer cycle;
    integer chain;
    integer passed;
    integer failed;
    integer at;
    integer length [0:CHAINS-1];
    reg     parity [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg [WINDOW-1:0] sent [0:CHAINS-1];
    reg [WINDOW-1:0] seen [0:CHAINS-1];

    // Every bit driven so far, per chain, to compare against what comes out
    reg history [0:CHAINS-1][0:DEPTH-1];

    // Cycle at which each window of driven bits ended, keyed by chain and window
    integer window_end [bit [63:0]];

    // Step a chain's 32-bit Galois LFSR and return the new bit
    function automatic reg next_bit(input integer index);
        begin
            lfsr[index] = lfsr[index][0] ? (lfsr[index] >> 1) ^ 32'hA300_0000 : lfsr[index] >> 1;
            next_bit = lfsr[index][0];
        end
    endfunction

    function automatic bit [63:0] key(input integer index, input reg [WINDOW-1:0] window);
        key = {index[7:0], window};
    endfunction

    initial begin
        if (!$value$plusargs("limit=%d", limit))
            limit = 8192;
        if (limit > DEPTH / 3 - 1)
            limit = DEPTH / 3 - 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            parity[chain] = 1'b0;
            errors[chain] = 0;
            checked[chain] = 0;
            sent[chain] = '0;
            seen[chain] = '0;
            lfsr[chain] = (32'h9E37_79B9 * (chain + 1)) ^ 32'h6A09_E667;
        end

        // Find each chain's length and polarity. The simulator has no unknown
        // state, so the flip-flops start at arbitrary values and a single 1
        // cannot be timed. Instead the last WINDOW bits seen at scan_out are
        // looked up among every WINDOW bits driven so far, true and inverted.
        $display("scan_shift: locating %0d chains in a pseudo-random stream, at most %0d cycles", CHAINS, limit);
        $fflush;
        @(negedge clk);
        cycle = 0;
        found = 0;
        longest = 0;
        while (cycle <= limit && found < CHAINS) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain] = {seen[chain][WINDOW-2:0], scan_out[chain]};
                if (length[chain] < 0 && cycle >= WINDOW) begin
                    at = -1;
                    if (window_end.exists(key(chain, seen[chain]))) begin
                        at = window_end[key(chain, seen[chain])];
                        parity[chain] = 1'b0;
                    end else if (window_end.exists(key(chain, ~seen[chain]))) begin
                        at = window_end[key(chain, ~seen[chain])];
                        parity[chain] = 1'b1;
                    end
                    if (at >= 0) begin
                        length[chain] = cycle - at;
                        found = found + 1;
                        if (length[chain] > longest)
                            longest = length[chain];
                        $display("scan_shift: chain %0d is %0d flip-flops long, %0s", chain, length[chain],
                                 parity[chain] ? "inverting" : "not inverting");
                        $fflush;
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                history[chain][cycle] = next_bit(chain);
                scan_in[chain] = history[chain][cycle];
                sent[chain] = {sent[chain][WINDOW-2:0], scan_in[chain]};
                if (cycle >= WINDOW - 1)
                    window_end[key(chain, sent[chain])] = cycle;
            end
            cycle = cycle + 1;
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d", cycle);
                $fflush;
            end
            @(negedge clk);
        end
        window_end.delete();

        // Keep shifting until every chain found has passed twice its own
        // length of pseudo-random bits, and compare every bit that leaves
        if (found > 0) begin
            $display("scan_shift: checking %0d more bits from %0d chains", 2 * longest, found);
            $fflush;
            repeat (2 * longest) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (length[chain] > 0) begin
                        checked[chain] = checked[chain] + 1;
                        if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ parity[chain])) begin
                            if (errors[chain] < 4)
                                $display("scan_shift: chain %0d bit %0d is %b, expected %b", chain,
                                         cycle - length[chain], scan_out[chain],
                                         history[chain][cycle - length[chain]] ^ parity[chain]);
                            errors[chain] = errors[chain] + 1;
                        end
                    end
                end
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    history[chain][cycle] = next_bit(chain);
                    scan_in[chain] = history[chain][cycle];
                end
                cycle = cycle + 1;
                if (cycle % 1000 == 0) begin
                    $display("scan_shift: cycle %0d", cycle);
                    $fflush;
                end
                @(negedge clk);
            end
        end

        // Report one item per chain
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] <= 0) begin
                $display("scan_shift: FAIL chain %0d, the bits from scan_in were not seen at scan_out in %0d cycles",
                         chain, limit);
                failed = failed + 1;
            end else if (errors[chain] != 0 || checked[chain] < 2 * length[chain]) begin
                $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
                failed = failed + 1;
            end else begin
                $display("scan_shift: pass chain %0d, %0d flip-flops, %0d bits checked", chain, length[chain], checked[chain]);
                passed = passed + 1;
            end
        end
        $display("scan_shift: chains hold %0d flip-flops in all",
                 (length[0] > 0 ? length[0] : 0) + (length[1] > 0 ? length[1] : 0) +
                 (length[2] > 0 ? length[2] : 0) + (length[3] > 0 ? length[3] : 0) +
                 (length[4] > 0 ? length[4] : 0) + (length[5] > 0 ? length[5] : 0) +
                 (length[6] > 0 ? length[6] : 0) + (length[7] > 0 ? length[7] : 0));
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
