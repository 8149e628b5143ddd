// AXI4 read slave for the stage-2 checker testbench

`timescale 1ns/1ps

module axi_memory (
    input  wire          clk,
    input  wire          active,
    input  wire          fabric_reset,
    input  wire          discard_mark,

    input  wire          arvalid,
    output logic         arready,
    input  wire [47:0]   araddr,
    input  wire [4:0]    arid,
    input  wire [7:0]    arlen,
    input  wire [2:0]    arsize,
    input  wire [1:0]    arburst,
    input  wire [3:0]    arcache,
    input  wire [2:0]    arprot,

    output logic         rvalid,
    input  wire          rready,
    output logic [127:0] rdata,
    output logic [4:0]   rid,
    output logic [1:0]   rresp,
    output logic         rlast
);

    import reference_model::*;

    // Behaviour, set by the testbench
    int unsigned ready_percent = 100;
    int unsigned latency_min = 1;
    int unsigned latency_max = 20;
    bit          hold = 1'b0;
    int unsigned walks = 16;

    // Counts, read by the testbench
    int unsigned outstanding_count = 0;
    int unsigned reads = 0;
    int unsigned line_reads = 0;
    int unsigned error_reads = 0;
    int unsigned max_outstanding = 0;
    int unsigned stale_count = 0;
    int unsigned discarded = 0;

    // One read per ID
    bit          busy [32];
    bit          stale [32];
    bit [47:0]   read_address [32];
    bit [127:0]  read_data [32];
    bit [1:0]    read_error_kind [32];
    longint      due [32];

    longint      cycle = 0;
    bit          trace = 1'b0;
    bit          held_at_mark = 1'b0;
    bit          previous_arvalid = 1'b0;
    bit          previous_arready = 1'b0;
    bit [72:0]   previous_request = '0;
    bit          beat_on_bus = 1'b0;
    int          beat_id = 0;

    function automatic void fail(string message);
        $display("BENCH FAIL axi_memory cycle %0d: %s", cycle, message);
        $finish;
    endfunction

    initial begin
        trace = $test$plusargs("trace");
        for (int i = 0; i < 32; i++) begin
            busy[i] = 1'b0;
            stale[i] = 1'b0;
            read_address[i] = '0;
            read_data[i] = '0;
            read_error_kind[i] = '0;
            due[i] = 0;
        end
        arready = 1'b0;
        rvalid = 1'b0;
        rdata = '0;
        rid = '0;
        rresp = '0;
        rlast = 1'b0;
    end

    always @(posedge clk) begin
        bit [72:0] request;
        bit        accepted;
        int        candidates [$];
        int        pick;

        cycle = cycle + 1;
        candidates.delete();
        request = {arid, arlen, arsize, arburst, arcache, arprot, araddr};
        accepted = arvalid && arready;

        // Clear everything while the whole block is in reset
        if (fabric_reset) begin
            for (int i = 0; i < 32; i++) begin
                busy[i] = 1'b0;
                stale[i] = 1'b0;
            end
            outstanding_count = 0;
            stale_count = 0;
            held_at_mark = 1'b0;
            beat_on_bus = 1'b0;
            accepted = 1'b0;
        end

        if (active) begin
            // check the address channel
            if (!arvalid && request != '0)
                fail($sformatf("address fields not zero while arvalid low: %h", request));
            if (previous_arvalid && !previous_arready && (!arvalid || request != previous_request))
                fail("arvalid or its address changed before the handshake");
            if (!rready)
                fail("rready low");
        end

        // take the returned beat
        if (beat_on_bus && rvalid && rready) begin
            if (trace)
                $display("[%0d] beat id %0d resp %0d last %0d", cycle, beat_id, rresp, rlast);
            busy[beat_id] = 1'b0;
            outstanding_count = outstanding_count - 1;
            if (stale[beat_id]) begin
                stale[beat_id] = 1'b0;
                stale_count = stale_count - 1;
                discarded = discarded + 1;
            end
            beat_on_bus = 1'b0;
        end

        // accept a read
        if (accepted && active) begin
            if (arlen != 8'd0)
                fail($sformatf("arlen %0d", arlen));
            if (arburst != 2'b01)
                fail($sformatf("arburst %0d", arburst));
            if (arcache != 4'b0011)
                fail($sformatf("arcache %b", arcache));
            if (arprot != 3'b011)
                fail($sformatf("arprot %b", arprot));
            if (!((arsize == 3'd3 && araddr[2:0] == 3'd0) || (arsize == 3'd4 && araddr[3:0] == 4'd0)))
                fail($sformatf("arsize %0d with address %h", arsize, araddr));
            if (arid >= walks)
                fail($sformatf("arid %0d not below WALKS %0d", arid, walks));
            if (busy[arid])
                fail($sformatf("arid %0d reused while its read is outstanding", arid));
            if (held_at_mark) begin
                stale[arid] = 1'b1;
                stale_count = stale_count + 1;
                held_at_mark = 1'b0;
            end else if (stale_count != 0) begin
                fail($sformatf("read %h issued while %0d reads from before the core reset are outstanding",
                               araddr, stale_count));
            end
            busy[arid] = 1'b1;
            read_address[arid] = araddr;
            read_data[arid] = model::read_line(araddr);
            read_error_kind[arid] = model::error_at(araddr);
            due[arid] = cycle + latency_min + $urandom_range(latency_max - latency_min);
            outstanding_count = outstanding_count + 1;
            reads = reads + 1;
            if (trace)
                $display("[%0d] read id %0d size %0d address %h data %h error %0d", cycle, arid, arsize, araddr,
                         read_data[arid], read_error_kind[arid]);
            if (arsize == 3'd4)
                line_reads = line_reads + 1;
            if (read_error_kind[arid] != READ_OKAY)
                error_reads = error_reads + 1;
            if (outstanding_count > max_outstanding)
                max_outstanding = outstanding_count;
        end

        // Mark what is outstanding when the core reset has acted. A read still
        // waiting on the address channel belongs to the time before it too.
        if (discard_mark && active) begin
            for (int i = 0; i < 32; i++) begin
                if (busy[i] && !stale[i]) begin
                    stale[i] = 1'b1;
                    stale_count = stale_count + 1;
                end
            end
            held_at_mark = arvalid && !accepted;
        end

        // choose the next beat, any ID whose time has come
        if (!beat_on_bus && !hold) begin
            for (int i = 0; i < 32; i++) begin
                if (busy[i] && due[i] <= cycle)
                    candidates.push_back(i);
            end
            if (candidates.size() != 0) begin
                pick = candidates[$urandom_range(candidates.size() - 1)];
                beat_on_bus = 1'b1;
                beat_id = pick;
            end
        end

        // drive the read data channel
        if (beat_on_bus) begin
            rvalid <= 1'b1;
            rid <= beat_id[4:0];
            case (read_error_kind[beat_id])
                READ_SLVERR: begin
                    rresp <= 2'b10;
                    rlast <= 1'b1;
                    rdata <= {$urandom, $urandom, $urandom, $urandom};
                end
                READ_DECERR: begin
                    rresp <= 2'b11;
                    rlast <= 1'b1;
                    rdata <= {$urandom, $urandom, $urandom, $urandom};
                end
                READ_NO_LAST: begin
                    rresp <= 2'b00;
                    rlast <= 1'b0;
                    rdata <= read_data[beat_id];
                end
                default: begin
                    rresp <= 2'b00;
                    rlast <= 1'b1;
                    rdata <= read_data[beat_id];
                end
            endcase
        end else begin
            rvalid <= 1'b0;
            rid <= 5'($urandom);
            rresp <= 2'($urandom);
            rlast <= 1'($urandom);
            rdata <= {$urandom, $urandom, $urandom, $urandom};
        end

        arready <= ($urandom_range(99) < ready_percent);

        previous_arvalid = arvalid;
        previous_arready = arready;
        previous_request = request;
    end

endmodule
