--- a/rtl/read_master.v
+++ b/rtl/read_master.v
@@ -43,6 +43,15 @@
     reg [47:0]  araddr_q;
     reg [4:0]   arid_q;
     reg         arline_q;
+    reg         arvalid1_q;
+    reg [47:0]  araddr1_q;
+    reg [4:0]   arid1_q;
+    reg         arline1_q;
+    reg         write_entry_q;
+    reg         read_entry_q;
+    reg         present0_q;
+    reg         present1_q;
+    reg         head_valid_q;
     reg [4:0]   outstanding_q;
     reg         discard_q;
     reg         rsp_valid_q;
@@ -61,28 +70,90 @@
     assign reset = core_reset & cfg_reset;
     assign discarding = discard_q | core_reset;
 
-    // Address channel
-    assign rd_req_ready = ~arvalid_q & ~discarding;
-    assign accept = rd_req_valid & ~arvalid_q & ~discarding;
-    assign address_fire = arvalid_q & m_axi_arready;
+    // Address queue
+    // Two entries are used in turn. The ready depends on registers alone,
+    // because m_axi_arready arrives late, so a request is taken whenever an
+    // entry is free and a full queue still sends one address a cycle.
+    assign rd_req_ready = ~(arvalid_q & arvalid1_q) & ~discarding;
+    assign accept = rd_req_valid & rd_req_ready;
+    assign address_fire = head_valid_q & m_axi_arready;
+
+    // Prepare the control registers' next values for both values of
+    // m_axi_arready, so that the late handshake only selects between them
+    wire       load0;
+    wire       load1;
+    wire       waiting_valid0;
+    wire       waiting_valid1;
+    wire       taken_valid0;
+    wire       taken_valid1;
+    wire       taken_read_entry;
+    wire [5:0] control_next;
+
+    // Keep both prepared values, or synthesis folds the select into the
+    // logic ahead of it and puts m_axi_arready four gates from the registers
+    (* keep *) wire [5:0] waiting_next;
+    (* keep *) wire [5:0] taken_next;
+
+    assign load0 = accept & ~write_entry_q;
+    assign load1 = accept & write_entry_q;
+    assign waiting_valid0 = load0 | arvalid_q;
+    assign waiting_valid1 = load1 | arvalid1_q;
+    assign taken_valid0 = load0 | (arvalid_q & ~(head_valid_q & ~read_entry_q));
+    assign taken_valid1 = load1 | (arvalid1_q & ~(head_valid_q & read_entry_q));
+    assign taken_read_entry = read_entry_q ^ head_valid_q;
+
+    assign waiting_next = {waiting_valid0, waiting_valid1, read_entry_q,
+                           waiting_valid0 & ~read_entry_q, waiting_valid1 & read_entry_q,
+                           (waiting_valid0 & ~read_entry_q) | (waiting_valid1 & read_entry_q)};
+    assign taken_next = {taken_valid0, taken_valid1, taken_read_entry,
+                         taken_valid0 & ~taken_read_entry, taken_valid1 & taken_read_entry,
+                         (taken_valid0 & ~taken_read_entry) | (taken_valid1 & taken_read_entry)};
+    assign control_next = m_axi_arready ? taken_next : waiting_next;
 
+    // Register which entry is on the bus, so that each address pin sees one
+    // gate after the registers, and arvalid none
     always @(posedge clk) begin
-        if (reset)
-            arvalid_q <= 1'b0;
-        else if (accept)
-            arvalid_q <= 1'b1;
-        else if (m_axi_arready)
+        if (reset) begin
             arvalid_q <= 1'b0;
+            arvalid1_q <= 1'b0;
+            read_entry_q <= 1'b0;
+            present0_q <= 1'b0;
+            present1_q <= 1'b0;
+            head_valid_q <= 1'b0;
+        end else begin
+            arvalid_q <= control_next[5];
+            arvalid1_q <= control_next[4];
+            read_entry_q <= control_next[3];
+            present0_q <= control_next[2];
+            present1_q <= control_next[1];
+            head_valid_q <= control_next[0];
+        end
     end
 
     always @(posedge clk) begin
-        if (accept) begin
+        if (accept & ~write_entry_q) begin
             araddr_q <= rd_req_addr;
             arid_q <= rd_req_id;
             arline_q <= rd_req_line;
         end
     end
 
+    always @(posedge clk) begin
+        if (accept & write_entry_q) begin
+            araddr1_q <= rd_req_addr;
+            arid1_q <= rd_req_id;
+            arline1_q <= rd_req_line;
+        end
+    end
+
+    // Write pointer
+    always @(posedge clk) begin
+        if (reset)
+            write_entry_q <= 1'b0;
+        else if (accept)
+            write_entry_q <= ~write_entry_q;
+    end
+
     // Count reads in flight; both handshakes arrive late from the fabric, so
     // they only select between counts prepared from the register
     wire [4:0] outstanding_up;
@@ -107,7 +178,7 @@
             discard_q <= 1'b0;
         else if (core_reset)
             discard_q <= 1'b1;
-        else if (~arvalid_q & (outstanding_q == 5'd0))
+        else if (~arvalid_q & ~arvalid1_q & (outstanding_q == 5'd0))
             discard_q <= 1'b0;
     end
 
@@ -132,15 +203,18 @@
     assign rd_rsp_data = rsp_data_q;
     assign rd_rsp_error = rsp_error_q;
 
-    // Drive the address fields only with arvalid
-    assign m_axi_arvalid = arvalid_q;
-    assign m_axi_araddr = araddr_q & {48{arvalid_q}};
-    assign m_axi_arid = arid_q & {5{arvalid_q}};
+    // Drive the fields of the entry on the bus, and zero without arvalid
+    assign m_axi_arvalid = head_valid_q;
+    assign m_axi_araddr = (araddr_q & {48{present0_q}}) | (araddr1_q & {48{present1_q}});
+    assign m_axi_arid = (arid_q & {5{present0_q}}) | (arid1_q & {5{present1_q}});
     assign m_axi_arlen = 8'd0;
-    assign m_axi_arsize = arvalid_q ? (arline_q ? SIZE_LINE : SIZE_DESCRIPTOR) : 3'd0;
-    assign m_axi_arburst = arvalid_q ? BURST_INCR : 2'd0;
-    assign m_axi_arcache = arvalid_q ? CACHE_BUFFERABLE_MODIFIABLE : 4'd0;
-    assign m_axi_arprot = arvalid_q ? PROT_PRIVILEGED_NONSECURE : 3'd0;
+    wire head_line;
+
+    assign head_line = (arline_q & present0_q) | (arline1_q & present1_q);
+    assign m_axi_arsize = head_valid_q ? (head_line ? SIZE_LINE : SIZE_DESCRIPTOR) : 3'd0;
+    assign m_axi_arburst = head_valid_q ? BURST_INCR : 2'd0;
+    assign m_axi_arcache = head_valid_q ? CACHE_BUFFERABLE_MODIFIABLE : 4'd0;
+    assign m_axi_arprot = head_valid_q ? PROT_PRIVILEGED_NONSECURE : 3'd0;
     assign m_axi_rready = 1'b1;
 
 endmodule
