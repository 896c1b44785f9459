--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -140,7 +140,6 @@
   assign s_axil_awready = open & ~aw_full_q & ~bvalid_q;
   assign s_axil_wready = open & ~w_full_q & ~bvalid_q;
   assign s_axil_bvalid = bvalid_q;
-  assign s_axil_bresp = 2'b00;
 
   // register writes
   wire [31:0] byte_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
@@ -153,6 +152,34 @@
   wire write_claim_age = write_now & (aw_index_q == ADDR_CLAIM_AGE[11:2]);
   wire write_release = write_now & (aw_index_q == ADDR_RELEASE[11:2]);
 
+  // write response
+  // the error bit is decoded from the held address and loaded on the edge
+  // that performs the write, since the master may move awaddr after its handshake.
+  reg write_mapped;
+  reg write_error_q;
+
+  always @(*) begin
+    case (aw_index_q)
+      ADDR_CTRL[11:2],
+      ADDR_CONFIG[11:2],
+      ADDR_MAP_BASE_LO[11:2],
+      ADDR_MAP_BASE_HI[11:2],
+      ADDR_MAP_SIZE[11:2],
+      ADDR_CLAIM_AGE[11:2],
+      ADDR_RELEASE[11:2]: write_mapped = 1'b1;
+      default: write_mapped = 1'b0;
+    endcase
+  end
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rst)
+      write_error_q <= 1'b0;
+    else if (write_now)
+      write_error_q <= ~write_mapped;
+  end
+
+  assign s_axil_bresp = {write_error_q, 1'b0};
+
   reg        drain_q;
   reg [31:12] base_lo_q;
   reg [31:0] base_hi_q;
@@ -308,6 +335,40 @@
   assign s_axil_arready = open & ~rvalid_q;
   assign s_axil_rvalid = rvalid_q;
   assign s_axil_rdata = rdata_q;
-  assign s_axil_rresp = 2'b00;
+
+  // read response
+  reg read_mapped;
+  reg read_error_q;
+
+  always @(*) begin
+    case (s_axil_araddr[11:2])
+      ADDR_ID[11:2],
+      ADDR_CTRL[11:2],
+      ADDR_CONFIG[11:2],
+      ADDR_STATUS[11:2],
+      ADDR_MAP_BASE_LO[11:2],
+      ADDR_MAP_BASE_HI[11:2],
+      ADDR_MAP_SIZE[11:2],
+      ADDR_CLAIM_AGE[11:2],
+      ADDR_POISON[11:2],
+      ADDR_RELEASE[11:2],
+      ADDR_DROPPED[11:2],
+      ADDR_READ_ERRORS[11:2],
+      ADDR_WRITE_ERRORS[11:2],
+      ADDR_BIST_STATUS[11:2],
+      ADDR_BIST_FAIL[11:2],
+      ADDR_BIST_CYCLES[11:2]: read_mapped = 1'b1;
+      default: read_mapped = 1'b0;
+    endcase
+  end
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rst)
+      read_error_q <= 1'b0;
+    else if (ar_take)
+      read_error_q <= ~read_mapped;
+  end
+
+  assign s_axil_rresp = {read_error_q, 1'b0};
 
 endmodule
