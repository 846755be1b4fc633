--- a/rtl/rtf_core_control.sv
+++ b/rtl/rtf_core_control.sv
@@ -64,6 +64,7 @@
   logic                  bist_done_flag;
   logic                  bist_fail_flag;
   logic                  bist_rejected_flag;
+  logic                  overflow_sticky;
   logic [1:0]            state;
   logic                  build_event;
   logic                  probe_event;
@@ -235,6 +236,15 @@
     end
   end
 
+  // Keep overflow until the counters clear
+  always_ff @(posedge clk_core) begin
+    if (!core_reset_n || counter_clear) begin
+      overflow_sticky <= 1'b0;
+    end else if (overflow) begin
+      overflow_sticky <= 1'b1;
+    end
+  end
+
   // Assemble status
   always_comb begin
     if (mode == MODE_BIST) begin
@@ -251,7 +261,8 @@
   assign status_word = {
     5'd0,
     key_count,
-    8'd0,
+    7'd0,
+    overflow | overflow_sticky,
     m_bounds_tvalid,
     bist_rejected_flag,
     bist_fail_flag,
