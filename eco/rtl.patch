--- a/rtl/rtf_core_control.sv
+++ b/rtl/rtf_core_control.sv
@@ -273,12 +273,14 @@
     end
   end
 
-  assign bist_result_word = {
+  // Gate the result with the done flag
+  // The fail word comes over the spine a few cycles after a start, so it reads 0 until the test ends.
+  assign bist_result_word = bist_done_flag ? {
     8'd0,
     first_fail_address,
     5'd0,
     first_fail_bank,
     8'(partition_bist_fail)
-  };
+  } : 32'd0;
 
 endmodule
