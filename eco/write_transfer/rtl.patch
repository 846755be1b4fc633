diff --git a/rtl/rtf_axil_registers.sv b/rtl/rtf_axil_registers.sv
index 6df113e..e492832 100644
--- a/rtl/rtf_axil_registers.sv
+++ b/rtl/rtf_axil_registers.sv
@@ -53,6 +53,7 @@ module rtf_axil_registers #(
   logic        handshake_reset_n;
   logic        write_ready;
   logic        write_ready_next;
+  logic        write_transfer;
   logic [7:0]  write_address;
   logic [31:0] write_data;
   logic [3:0]  write_strobe;
@@ -79,9 +80,11 @@ module rtf_axil_registers #(
   assign handshake_reset_n = rst_cfg_n && cfg_reset_n;
 
   // Accept writes
-  // The request is captured in the cycle before the ready pulse, which is safe because a valid
-  // must stay asserted with the same payload until its handshake. Every write then acts from flops.
+  // The request is captured in the cycle before the ready pulse and acts only at its transfer, the
+  // edge at which the ready pulse meets both valids. A master in reset drops its valids before the
+  // transfer, and then the captured request has no effect.
   assign write_ready_next = s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
+  assign write_transfer = write_ready && s_axil_awvalid && s_axil_wvalid;
 
   always_ff @(posedge clk_cfg) begin
     if (!handshake_reset_n) begin
@@ -128,7 +131,7 @@ module rtf_axil_registers #(
   always_ff @(posedge clk_cfg) begin
     if (!cfg_reset_n) begin
       scratch <= 32'd0;
-    end else if (write_ready && write_address == ADDRESS_SCRATCH) begin
+    end else if (write_transfer && write_address == ADDRESS_SCRATCH) begin
       for (int b = 0; b < 4; b++) begin
         if (write_strobe[b]) begin
           scratch[8*b +: 8] <= write_data[8*b +: 8];
@@ -142,7 +145,7 @@ module rtf_axil_registers #(
     if (!cfg_reset_n) begin
       bist_toggle <= 1'b0;
       clear_toggle <= 1'b0;
-    end else if (write_ready && write_address == ADDRESS_CONTROL && command_available) begin
+    end else if (write_transfer && write_address == ADDRESS_CONTROL && command_available) begin
       bist_toggle <= bist_toggle ^ write_data[0];
       clear_toggle <= clear_toggle ^ write_data[1];
     end
