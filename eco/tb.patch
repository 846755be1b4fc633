--- a/tb/rtf_tb.sv
+++ b/tb/rtf_tb.sv
@@ -37,6 +37,7 @@
   localparam int RESET_HOLD_CYCLES = 8;
   localparam int CORE_RELEASE_CYCLES = 16;
   localparam int CFG_RELEASE_CYCLES = 4;
+  localparam int OUTCOME_READ_CYCLES = 2;
   localparam bit [63:0] KEY_MAX = 64'hFFFF_FFFF_FFFF_FFFF;
 
   // Waiting limits in core cycles
@@ -1703,14 +1704,12 @@
 
   // Follow an accepted memory test to its end
   task automatic follow_bist(string label, bit expect_fail);
-    bit [31:0] data;
-    int response;
-    longint started;
-    longint last_busy_cycle;
-    bit result_read;
+    note_bist_start();
+    wait_bist_end(label, expect_fail);
+  endtask
 
-    // Note the test started on the idle core
-    started = cycle;
+  // Note the test started on the idle core
+  task automatic note_bist_start();
     bist_window = 1'b1;
     bist_window_start = cycle + 4;
     bist_ready_cycle = 0;
@@ -1721,6 +1720,17 @@
     bist_done_flag = 1'b0;
     bist_fail_flag = 1'b0;
     bist_rejected_flag = 1'b0;
+  endtask
+
+  // Wait for a running memory test to end and check its result
+  task automatic wait_bist_end(string label, bit expect_fail);
+    bit [31:0] data;
+    int response;
+    longint started;
+    longint last_busy_cycle;
+    bit result_read;
+
+    started = cycle;
 
     // Offer a probe beat that must wait for the end of the test
     if (!bist_mode) begin
@@ -1909,6 +1919,162 @@
     probe_and_check(keys, "bist after core reset");
   endtask
 
+  // Start a memory test with a BIST_RESULT read beside the start
+  // The write goes out with no delay, and the read address follows it by offset clk_cfg cycles with rready held high,
+  // so that the read's transfer comes offset cycles after the edge at which the write takes effect. A read at that
+  // distance must not return the previous test's word once STATUS shows bist_done cleared.
+  task automatic start_with_result_read(string label, int offset, bit [31:0] old_word);
+    bit address_done;
+    bit data_done;
+    bit read_done;
+    bit write_answered;
+    bit read_answered;
+    longint write_edge;
+    longint read_edge;
+    bit [31:0] data;
+    bit [1:0] read_response;
+    bit [1:0] write_response;
+    int edges;
+
+    address_done = 1'b0;
+    data_done = 1'b0;
+    read_done = 1'b0;
+    write_answered = 1'b0;
+    read_answered = 1'b0;
+    write_edge = 0;
+    read_edge = 0;
+    edges = 0;
+
+    // Present the start, and the read when its turn comes
+    wait_cfg_phase();
+    s_axil_awaddr = ADDRESS_CONTROL;
+    s_axil_wdata = CONTROL_BIST_START;
+    s_axil_wstrb = 4'hF;
+    s_axil_araddr = ADDRESS_BIST_RESULT;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_arvalid = (offset == 0);
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    while (!(write_answered && read_answered)) begin
+      @(posedge clk_cfg);
+      edges = edges + 1;
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        address_done = 1'b1;
+      end
+      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        data_done = 1'b1;
+      end
+      if (address_done && data_done && write_edge == 0) begin
+        write_edge = cfg_edge;
+      end
+      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        read_done = 1'b1;
+        read_edge = cfg_edge;
+      end
+      if (s_axil_bvalid === 1'b1 && !write_answered) begin
+        write_answered = 1'b1;
+        write_response = s_axil_bresp;
+      end
+      if (s_axil_rvalid === 1'b1 && !read_answered) begin
+        read_answered = 1'b1;
+        data = s_axil_rdata;
+        read_response = s_axil_rresp;
+      end
+      @(negedge clk_core);
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+      s_axil_arvalid = !read_done && edges >= offset;
+      s_axil_bready = !write_answered;
+      s_axil_rready = !read_answered;
+      if (edges > 200) begin
+        fail($sformatf("%s: start and read did not finish", label));
+        drop_register_requests();
+        return;
+      end
+    end
+    drop_register_requests();
+
+    // Check the read against the done flag that STATUS shows at that point
+    // A read one cycle after the edge may come before or after the core acts on the start, so either word may come back.
+    if (write_response !== OKAY || read_response !== OKAY) begin
+      fail($sformatf("%s: start and read answered %b and %b", label, write_response, read_response));
+    end
+    if (read_edge - write_edge != offset) begin
+      fail($sformatf("bench rule: %s: read accepted %0d clk_cfg cycles after the start, not %0d", label,
+                     read_edge - write_edge, offset));
+    end
+    $display("%s: BIST_RESULT read %0d clk_cfg cycles after the start reads %h, previous word %h", label,
+             read_edge - write_edge, data, old_word);
+    if (offset >= OUTCOME_READ_CYCLES && data !== 32'h0) begin
+      fail($sformatf("%s: BIST_RESULT reads %h %0d clk_cfg cycles after an accepted start, where bist_done reads 0", label,
+                     data, offset));
+    end
+    else if (offset == 0 && data !== old_word) begin
+      fail($sformatf("%s: BIST_RESULT reads %h in the cycle of the start, expected the previous word %h", label, data,
+                     old_word));
+    end
+    else if (data !== old_word && data !== 32'h0) begin
+      fail($sformatf("%s: BIST_RESULT reads %h, neither the previous word %h nor 0", label, data, old_word));
+    end
+  endtask
+
+  // Read BIST_RESULT around memory test starts
+  // A bank fault must be planted, so that every test fails and the previous word is never 0.
+  task automatic test_bist_result();
+    bit [31:0] word;
+    string label;
+
+    watchdog_cycles = 60000;
+    register_delay_percent = 0;
+    if (!fault_planted) begin
+      fail("bist_result needs a bank fault");
+      return;
+    end
+
+    // End a test with a failure
+    run_bist("bist_result first", 1'b1);
+    word = bist_result_word;
+
+    // Start a test with the read at each distance from the start
+    for (int offset = 0; offset <= 5; offset++) begin
+      label = $sformatf("bist_result offset %0d", offset);
+      start_with_result_read(label, offset, word);
+      note_bist_start();
+
+      // Ask for another test while this one runs
+      if (offset == 3) begin
+        wait_cycles(200);
+        reject_bist("bist_result while running");
+        check_status("bist_result while running");
+        expect_register("bist_result while running, BIST_RESULT", ADDRESS_BIST_RESULT, 32'h0);
+      end
+
+      wait_bist_end(label, 1'b1);
+      word = bist_result_word;
+    end
+
+    // Ask for a test during probes, which must keep the finished result
+    queue_probes(distinct_keys(8 * 200));
+    wait_cycles(50);
+    reject_bist("bist_result during probes");
+    drain("bist_result during probes");
+    check_status("bist_result during probes");
+    expect_register("bist_result during probes, BIST_RESULT", ADDRESS_BIST_RESULT, word);
+
+    // Reset the core while a test runs
+    expect_write("bist_result before core reset", ADDRESS_CONTROL, CONTROL_BIST_START);
+    note_bist_start();
+    wait_cycles(1000);
+    check_status("bist_result before core reset");
+    pulse_core_reset(2);
+    $display("bist_result: core reset at cycle %0d while the test runs", cycle);
+    wait_core_ready("bist_result core reset");
+    check_status("bist_result after core reset");
+    expect_register("bist_result after core reset, BIST_RESULT", ADDRESS_BIST_RESULT, 32'h0);
+    register_delay_percent = 25;
+  endtask
+
   // Check register values, strobes, errors and counters
   task automatic test_registers();
     key_list_t keys;
@@ -2210,6 +2376,7 @@
       "backpressure": test_backpressure();
       "resets": test_resets();
       "bist": test_bist();
+      "bist_result": test_bist_result();
       "registers": test_registers();
       "collide": test_collide();
       default: fail($sformatf("unknown test %s", test_name));
