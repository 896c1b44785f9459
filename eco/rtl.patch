--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -31,6 +31,7 @@
   output [31:0] cfg_map_size,
   output [31:0] cfg_claim_age,
   output        cfg_drain,
+  output        cfg_no_prefetch,
 
   output        cmd_enable,
   output        cmd_disable,
@@ -181,6 +182,7 @@
   assign s_axil_bresp = {write_error_q, 1'b0};
 
   reg        drain_q;
+  reg        no_prefetch_q;
   reg [31:12] base_lo_q;
   reg [31:0] base_hi_q;
   reg [31:0] size_q;
@@ -193,6 +195,14 @@
       drain_q <= w_data_q[0];
   end
 
+  // CONFIG.NO_PREFETCH (ECO 2): written and reset like DRAIN
+  always @(posedge cfg_clk) begin
+    if (cfg_rst)
+      no_prefetch_q <= 1'b0;
+    else if (write_config & w_strb_q[0])
+      no_prefetch_q <= w_data_q[1];
+  end
+
   // one gated bank a register
   wire base_lo_load = cfg_rst | write_base_lo;
   wire base_hi_load = cfg_rst | write_base_hi;
@@ -237,6 +247,7 @@
   end
 
   assign cfg_drain = drain_q;
+  assign cfg_no_prefetch = no_prefetch_q;
   assign cfg_map_base = {base_hi_q, base_lo_q, 12'd0};
   assign cfg_map_size = size_q;
   assign cfg_claim_age = claim_age_q;
@@ -291,7 +302,7 @@
   always @(*) begin
     case (s_axil_araddr[11:2])
       ADDR_ID[11:2]: read_word = ID_VALUE;
-      ADDR_CONFIG[11:2]: read_word = {31'd0, drain_q};
+      ADDR_CONFIG[11:2]: read_word = {30'd0, no_prefetch_q, drain_q};
       ADDR_STATUS[11:2]: read_word = {26'd0, st_bist_refused, st_enable_refused, st_bist_running, st_journal_empty, st_idle, st_enabled};
       ADDR_MAP_BASE_LO[11:2]: read_word = {base_lo_q, 12'd0};
       ADDR_MAP_BASE_HI[11:2]: read_word = base_hi_q;
--- a/rtl/orrville_hmb.v
+++ b/rtl/orrville_hmb.v
@@ -85,6 +85,7 @@
     wire [31:0]  cfg_map_size;
     wire [31:0]  cfg_claim_age;
     wire         cfg_drain;
+    wire         cfg_no_prefetch;
     wire         cmd_enable;
     wire         cmd_disable;
     wire         cmd_bist_start;
@@ -253,6 +254,7 @@
         .cfg_map_size(cfg_map_size),
         .cfg_claim_age(cfg_claim_age),
         .cfg_drain(cfg_drain),
+        .cfg_no_prefetch(cfg_no_prefetch),
         .cmd_enable(cmd_enable),
         .cmd_disable(cmd_disable),
         .cmd_bist_start(cmd_bist_start),
@@ -410,12 +412,21 @@
         .idle(pipe_idle)
     );
 
+    // CONFIG.NO_PREFETCH (ECO 2) taken into clk by one register beside the stream table, so that the long
+    // wire from the slave's corner has a whole clk period; the stream table's prefetch enable is held low
+    // from the clk edge after the one that loads it. The register has no reset: it follows the
+    // configuration register, which cfg_rst_n clears.
+    reg          no_prefetch_q;
+
+    always @(posedge clk)
+        no_prefetch_q <= cfg_no_prefetch;
+
     stream_table u_streams (
         .clk(clk),
         .rst(rst),
         .scan_en(scan_en),
         .clear(clear),
-        .prefetch_enable(enabled),
+        .prefetch_enable(enabled && !no_prefetch_q),
         .map_chunks(map_chunks),
         .claim_age(claim_age),
         .update_busy(update_busy),
