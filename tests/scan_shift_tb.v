// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer PERIOD_NS = 10;

    reg          clk = 1'b0;
    reg  [7:0]   scan_in = 8'hxx;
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
    integer cycle;
    integer chain;
    integer passed;
    integer failed;
    integer length [0:CHAINS-1];
    reg     parity [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];

    // Every bit driven so far, per chain, to compare against what comes out
    reg history [0:CHAINS-1][0:65535];

    // Step a chain's 32-bit Galois LFSR and return the new bit
    function next_bit(input integer index);
        begin
            lfsr[index] = lfsr[index][0] ? (lfsr[index] >> 1) ^ 32'hA300_0000 : lfsr[index] >> 1;
            next_bit = lfsr[index][0];
        end
    endfunction

    initial begin
        if (!$value$plusargs("limit=%d", limit))
            limit = 8192;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            parity[chain] = 1'b0;
            errors[chain] = 0;
            checked[chain] = 0;
            lfsr[chain] = (32'h9E37_79B9 * (chain + 1)) ^ 32'h6A09_E667;
        end

        // Time a single 1 through each chain. The flip-flops and scan_in start
        // unknown, so the first known bit at scan_out is the 1, inverted where
        // the chain has an odd number of flip-flops.
        $display("scan_shift: flushing a single 1 through %0d chains, at most %0d cycles", CHAINS, limit);
        $fflush;
        @(negedge clk);
        cycle = 0;
        longest = -1;
        while (cycle <= limit && longest < 0) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 0 && scan_out[chain] !== 1'bx) begin
                    length[chain] = cycle;
                    parity[chain] = ~scan_out[chain];
                    $display("scan_shift: chain %0d is %0d flip-flops long, %0s", chain, cycle,
                             parity[chain] ? "inverting" : "not inverting");
                    $fflush;
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                history[chain][cycle] = (cycle == 0);
                scan_in[chain] = (cycle == 0);
            end
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (length[chain] < 0)
                    longest = -1;
                else if (longest >= 0 && length[chain] > longest)
                    longest = length[chain];
            cycle = cycle + 1;
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d", cycle);
                $fflush;
            end
            @(negedge clk);
        end

        // Shift a pseudo-random pattern of twice the longest chain, and one
        // chain length more to bring it out. Every bit that leaves is
        // compared, from the flush's own zeros onwards.
        if (longest > 0 && 3 * longest + cycle < 65536) begin
            $display("scan_shift: shifting %0d pseudo-random bits through every chain", 2 * longest);
            $fflush;
            repeat (3 * longest) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (cycle - length[chain] > 0) begin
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
                $display("scan_shift: FAIL chain %0d, no bit from scan_in reached scan_out in %0d cycles", chain, limit);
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
                 length[0] + length[1] + length[2] + length[3] + length[4] + length[5] + length[6] + length[7]);
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
