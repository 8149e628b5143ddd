--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -43,6 +43,8 @@
     int unsigned max_outstanding = 0;
     int unsigned stale_count = 0;
     int unsigned discarded = 0;
+    int unsigned held_sent = 0;
+    longint      discard_done_cycle = -1;
 
     // One read per ID
     bit          busy [32];
@@ -54,7 +56,7 @@
 
     longint      cycle = 0;
     bit          trace = 1'b0;
-    bit          held_at_mark = 1'b0;
+    bit          held_open = 1'b0;
     bit          previous_arvalid = 1'b0;
     bit          previous_arready = 1'b0;
     bit [72:0]   previous_request = '0;
@@ -103,7 +105,7 @@
             end
             outstanding_count = 0;
             stale_count = 0;
-            held_at_mark = 1'b0;
+            held_open = 1'b0;
             beat_on_bus = 1'b0;
             accepted = 1'b0;
         end
@@ -128,10 +130,17 @@
                 stale[beat_id] = 1'b0;
                 stale_count = stale_count - 1;
                 discarded = discarded + 1;
+                if (stale_count == 0)
+                    discard_done_cycle = cycle;
             end
             beat_on_bus = 1'b0;
         end
 
+        // The master presents the next held address in the cycle after each
+        // handshake, so the held run ends at the first cycle without arvalid.
+        if (held_open && !arvalid)
+            held_open = 1'b0;
+
         // accept a read
         if (accepted && active) begin
             if (arlen != 8'd0)
@@ -148,10 +157,12 @@
                 fail($sformatf("arid %0d not below WALKS %0d", arid, walks));
             if (busy[arid])
                 fail($sformatf("arid %0d reused while its read is outstanding", arid));
-            if (held_at_mark) begin
+            if (held_open) begin
                 stale[arid] = 1'b1;
                 stale_count = stale_count + 1;
-                held_at_mark = 1'b0;
+                held_sent = held_sent + 1;
+                if (held_sent > 2)
+                    fail($sformatf("read %h is the third address sent from before the core reset", araddr));
             end else if (stale_count != 0) begin
                 fail($sformatf("read %h issued while %0d reads from before the core reset are outstanding",
                                araddr, stale_count));
@@ -174,8 +185,8 @@
                 max_outstanding = outstanding_count;
         end
 
-        // Mark what is outstanding when the core reset has acted. A read still
-        // waiting on the address channel belongs to the time before it too.
+        // Mark what is outstanding when the core reset has acted. Up to two
+        // addresses still held by the master belong to the time before it too.
         if (discard_mark && active) begin
             for (int i = 0; i < 32; i++) begin
                 if (busy[i] && !stale[i]) begin
@@ -183,7 +194,8 @@
                     stale_count = stale_count + 1;
                 end
             end
-            held_at_mark = arvalid && !accepted;
+            held_open = arvalid;
+            held_sent = accepted ? 1 : 0;
         end
 
         // choose the next beat, any ID whose time has come
--- a/tb/stage2_checker_tb.sv
+++ b/tb/stage2_checker_tb.sv
@@ -269,6 +269,10 @@
     int         turn_backlog = 0;
     int         read_backlog = 0;
 
+    // address handshakes, logged while read_log is set
+    bit         read_log = 1'b0;
+    longint     read_cycles [$];
+
     // AXI4-Lite transfers
     typedef struct packed {
         bit        do_write;
@@ -842,6 +846,9 @@
             end
         end
 
+        if (read_log && m_axi_arvalid && m_axi_arready)
+            read_cycles.push_back(cycle);
+
         if (m_axi_rvalid && m_axi_rready) begin
             last_read_cycle = cycle;
             if (turn_lane >= 0)
@@ -1431,6 +1438,9 @@
         target_t hot [8];
         bit [23:0] granule;
         int reads;
+        int rate;
+        int run;
+        longint start;
 
         watchdog_cycles = 40000;
         tables::make_vms();
@@ -1503,6 +1513,57 @@
         wait_idle();
         if (memory.reads != reads)
             fail($sformatf("%0d reads for pages that the walks have filled", memory.reads - reads));
+
+        // Count address handshakes over 1000 cycles of cold walks, with the
+        // lanes still holding lookups at the end so that misses never run out.
+        note("miss window: arready always high, read data after 1 to 2 cycles");
+        set_memory(100, 1, 2);
+        set_gaps(0);
+        for (int lane = 0; lane < 4; lane++)
+            for (int n = 0; n < 160; n++)
+                queue_lookup(lane, tables::request_for(tables::make_target(KIND_OK, lane, $urandom_range(3), $urandom_range(3))));
+        tick(200);
+        reads = memory.reads;
+        tick(1000);
+        rate = memory.reads - reads;
+        for (int lane = 0; lane < 4; lane++)
+            if (request_queue[lane].size() == 0)
+                fail($sformatf("bench: lane %0d ran out of lookups inside the miss window", lane));
+        $display("FIGURE reads_per_kcycle %0d", rate);
+        wait_idle();
+
+        note("walks wait with arready low, then their reads leave one a cycle");
+        memory.ready_percent = 0;
+        for (int lane = 0; lane < 4; lane++)
+            for (int n = 0; n < 4; n++)
+                queue_lookup(lane, tables::request_for(tables::make_target(KIND_OK, lane, $urandom_range(3), $urandom_range(3))));
+        tick(150);
+        cfg_expect(REG_STATUS, ((walks - 1) << 8) | 1);
+        if (!m_axi_arvalid)
+            fail("no read presented while every walk waits for arready");
+        read_cycles.delete();
+        read_log = 1'b1;
+        memory.ready_percent = 100;
+        start = cycle;
+        while (read_cycles.size() < walks - 1) begin
+            @(negedge clk);
+            if (cycle - start > 200)
+                fail($sformatf("%0d reads left within 200 cycles of arready rising, expected %0d", read_cycles.size(), walks - 1));
+        end
+        read_log = 1'b0;
+        run = 1;
+        while (run < walks - 1 && read_cycles[run] == read_cycles[run - 1] + 1)
+            run++;
+        if (read_cycles[1] != read_cycles[0] + 1)
+            fail($sformatf("the first two reads after arready rose left %0d cycles apart, expected consecutive cycles",
+                           read_cycles[1] - read_cycles[0]));
+        else if (run != walks - 1)
+            fail($sformatf("only %0d of %0d waiting reads left on consecutive cycles", run, walks - 1));
+        else
+            note($sformatf("%0d waiting reads left on consecutive cycles from cycle %0d", run, read_cycles[0]));
+        wait_idle();
+        if (rate <= 500)
+            fail($sformatf("%0d reads per 1000 cycles with arready high, no more than one every second cycle", rate));
         settle_faults();
     endtask
 
@@ -1961,6 +2022,9 @@
         target_t after;
         bit [35:0] spare [8];
         bit [31:0] data;
+        int reads;
+        longint start;
+        longint first_fresh;
 
         watchdog_cycles = 40000;
         tables::make_vms();
@@ -2005,7 +2069,10 @@
             fail("no drops after 120 fault records with fault_ready low");
         cfg_expect(REG_FAULT_STATUS, 32'h1);
 
-        note("rst_n in mid-traffic with reads outstanding");
+        // Give the last reads before arready falls a latency longer than the
+        // wait, so that they are still outstanding at the reset, while beats of
+        // earlier reads move their walks on to reads that fill the master.
+        note("rst_n in mid-traffic with reads outstanding and both address entries full");
         fault_ready_percent = 100;
         set_memory(90, 10, 60);
         set_gaps(10);
@@ -2014,9 +2081,20 @@
                 queue_lookup(lane, tables::request_for(i % 2 ? tables::with_access(hot[lane][$urandom_range(15)])
                                                      : cold[lane][$urandom_range(cold[lane].size() - 1)]));
         tick(120);
+        set_memory(90, 200, 250);
+        reads = memory.reads;
+        start = cycle;
+        while (memory.reads < reads + 2) begin
+            @(negedge clk);
+            if (cycle - start > 200)
+                fail("bench: no reads taken in mid-traffic");
+        end
+        set_memory(0, 10, 60);
+        tick(100);
         memory.hold = 1'b1;
-        wait_outstanding_reads(4);
-        tick(20);
+        if (!m_axi_arvalid || memory.outstanding_count == 0)
+            fail("bench: no read waiting for arready or for its data before the core reset");
+        note($sformatf("arready low for 100 cycles with %0d reads outstanding", memory.outstanding_count));
         assert_core_reset();
         for (int lane = 0; lane < 4; lane++)
             request_queue[lane].delete();
@@ -2052,10 +2130,34 @@
         tick(60);
         if (memory.stale_count == 0)
             fail("bench: the reads from before the reset returned too early for the test");
-        note($sformatf("%0d reads from before the reset still held; releasing them", memory.stale_count));
+
+        note("arready raised with walks waiting for reads");
+        memory.ready_percent = 100;
+        tick(20);
+        if (memory.held_sent != 2)
+            fail($sformatf("expected both held addresses sent after the core reset, saw %0d", memory.held_sent));
+        else
+            note($sformatf("both held addresses sent, %0d reads from before the reset still held; releasing them",
+                           memory.stale_count));
+
+        // Return new reads quickly, so that a discard lasting too long would swallow one
+        set_memory(100, 1, 4);
+        read_cycles.delete();
+        read_log = 1'b1;
         memory.hold = 1'b0;
         wait_idle();
-        note($sformatf("%0d beats from before the reset discarded", memory.discarded));
+        read_log = 1'b0;
+        first_fresh = -1;
+        foreach (read_cycles[i])
+            if (first_fresh < 0 && read_cycles[i] > memory.discard_done_cycle)
+                first_fresh = read_cycles[i];
+        if (first_fresh < 0 || first_fresh > memory.discard_done_cycle + 4)
+            fail($sformatf("first read after the last discarded beat at %0d left at %0d, although walks were waiting",
+                           memory.discard_done_cycle, first_fresh));
+        else
+            note($sformatf("%0d beats from before the reset discarded, the next read left %0d cycles after the last",
+                           memory.discarded, first_fresh - memory.discard_done_cycle));
+        set_memory(90, 10, 60);
         settle_faults();
 
         note("cfg_rst_n alone with a read outstanding, then rst_n before its data returns");
