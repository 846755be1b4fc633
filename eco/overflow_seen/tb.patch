--- a/tb/rtf_tb.sv
+++ b/tb/rtf_tb.sv
@@ -19,6 +19,7 @@
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
   localparam int NO_ANSWER = -1;
+  localparam int OKAY_OR_SLVERR = -2;
 
   // Set states as STATUS reports them
   localparam int STATE_EMPTY = 0;
@@ -40,6 +41,14 @@
   localparam int OUTCOME_READ_CYCLES = 2;
   localparam bit [63:0] KEY_MAX = 64'hFFFF_FFFF_FFFF_FFFF;
 
+  // STATUS latencies in core cycles, from the edge of the event to the edge at which STATUS changes
+  // A read sees the change when its address is taken at a later edge. Overflow and key_count return over the spine, so
+  // they clear this long after the first beat of a build or a memory test start, and overflow rises this long after the
+  // beat that brings key 1,025. The state, the flags, the counters and overflow_seen follow a command sooner.
+  localparam int BEAT_STATUS_CYCLES = 9;
+  localparam int START_STATUS_CYCLES = 8;
+  localparam int COMMAND_CYCLES = 2;
+
   // Waiting limits in core cycles
   localparam int BUILD_WAIT = 16000;
   localparam int DRAIN_WAIT = 4000;
@@ -49,6 +58,7 @@
     bit [255:0] data;
     bit         last;
     bit         first;
+    bit         aligned;
   } build_beat_t;
 
   typedef struct {
@@ -65,6 +75,7 @@
   } expected_mask_t;
 
   typedef bit [63:0] key_list_t[$];
+  typedef int offset_list_t[$];
 
   // Traffic phases with their own figures
   localparam int PHASE_PLAIN = 0;
@@ -215,6 +226,24 @@
   longint      build_cycles = 0;
   int          builds_searchable = 0;
 
+  // STATUS fields that follow their events
+  bit          status_overflow = 1'b0;
+  int          status_key_count = 0;
+  bit          overflow_seen = 1'b0;
+  longint      first_beat_cycle = 0;
+  longint      overflow_beat_cycle = 0;
+  longint      set_clear_cycle = 0;
+  longint      overflow_rise_cycle = 0;
+  longint      start_act_cycle = 0;
+  longint      seen_clear_cycle = 0;
+  longint      control_write_cycle = 0;
+  bit          write_address_seen = 1'b0;
+  bit          write_data_seen = 1'b0;
+  bit [7:0]    write_address_word = '0;
+  bit [31:0]   write_data_word = '0;
+  bit [31:0]   status_at_read = '0;
+  longint      status_read_cycle = 0;
+
   // Expected outputs
   expected_mask_t expected_masks[$];
   bit [127:0]     expected_bounds[$];
@@ -466,6 +495,7 @@
         end
         else begin
           set_state = STATE_SEARCHABLE;
+          status_key_count = set_member.size();
           build_cycles = cycle - last_beat_cycle;
           builds_searchable = builds_searchable + 1;
         end
@@ -569,12 +599,86 @@
       end
     end
 
+    // Apply the STATUS changes that are due
+    apply_status_changes();
+
+    // Note the register transfers of a clk_cfg edge
+    // clk_cfg has already risen when this block runs, because the clock process changes both clocks in one step.
+    if (clk_cfg === 1'b1) begin
+      note_register_transfers();
+    end
+
     // Forget all core traffic at a core reset
     if (reset_edge) begin
       forget_core_state();
     end
   end
 
+  // Apply the STATUS changes that are due
+  // A change that the core makes at edge N is seen from edge N + 1, which is when the core watcher applies it.
+  task automatic apply_status_changes();
+    if (start_act_cycle != 0 && cycle > start_act_cycle) begin
+      set_state = STATE_BIST;
+      set_member.delete();
+      member_list.delete();
+      set_overflow = 1'b0;
+      bist_done_flag = 1'b0;
+      bist_fail_flag = 1'b0;
+      bist_rejected_flag = 1'b0;
+      start_act_cycle = 0;
+    end
+    if (set_clear_cycle != 0 && cycle > set_clear_cycle) begin
+      status_overflow = 1'b0;
+      status_key_count = 0;
+      set_clear_cycle = 0;
+    end
+    if (overflow_rise_cycle != 0 && cycle > overflow_rise_cycle) begin
+      status_overflow = 1'b1;
+      overflow_rise_cycle = 0;
+    end
+
+    // Clear overflow_seen before setting it, so that a clear while overflow holds leaves it set
+    if (seen_clear_cycle != 0 && cycle > seen_clear_cycle) begin
+      overflow_seen = 1'b0;
+      seen_clear_cycle = 0;
+    end
+    if (status_overflow) begin
+      overflow_seen = 1'b1;
+    end
+  endtask
+
+  // Note a read's reference and a CONTROL write at a clk_cfg edge
+  // A write takes effect at the edge of its later address or data transfer.
+  task automatic note_register_transfers();
+    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+      status_at_read = status_word(m_bounds_tvalid === 1'b1);
+      status_read_cycle = cycle;
+    end
+    if (rst_cfg_n !== 1'b1) begin
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+      return;
+    end
+    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+      write_address_seen = 1'b1;
+      write_address_word = s_axil_awaddr;
+    end
+    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+      write_data_seen = 1'b1;
+      write_data_word = s_axil_wdata;
+    end
+    if (write_address_seen && write_data_seen) begin
+      if (write_address_word == ADDRESS_CONTROL) begin
+        control_write_cycle = cycle;
+        if ((write_data_word & CONTROL_COUNTER_CLEAR) != 0) begin
+          seen_clear_cycle = cycle + COMMAND_CYCLES;
+        end
+      end
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+    end
+  endtask
+
   // Record a sustained or virus beat
   task automatic note_phase(int phase);
     if (phase_beats[phase] == 0) begin
@@ -598,6 +702,12 @@
       build_minimum = KEY_MAX;
       build_maximum = '0;
       pending_member.delete();
+      first_beat_cycle = cycle;
+      set_clear_cycle = cycle + BEAT_STATUS_CYCLES;
+    end
+    if (raw_key_count == KEY_LIMIT) begin
+      overflow_beat_cycle = cycle;
+      overflow_rise_cycle = cycle + BEAT_STATUS_CYCLES;
     end
     for (int lane = 0; lane < 4; lane++) begin
       key = data[64 * lane +: 64];
@@ -644,6 +754,13 @@
     set_state = STATE_EMPTY;
     set_overflow = 1'b0;
     build_open = 1'b0;
+    status_overflow = 1'b0;
+    status_key_count = 0;
+    overflow_seen = 1'b0;
+    set_clear_cycle = 0;
+    overflow_rise_cycle = 0;
+    start_act_cycle = 0;
+    seen_clear_cycle = 0;
     count_builds = '0;
     count_probe_beats = '0;
     count_mask_beats = '0;
@@ -661,7 +778,10 @@
   // Change inputs at the falling edge, half a cycle away from every sampling edge.
   always @(negedge clk_core) begin
     // Present the next build beat
-    if (!build_presented && build_queue.size() > 0 && !chance(build_gap_percent)) begin
+    // The beat that brings key 1,025 goes out only when the next core edge is a clk_cfg edge, so that the first edge at
+    // which STATUS shows overflow is one too and a read can be placed there.
+    if (!build_presented && build_queue.size() > 0 && !chance(build_gap_percent) &&
+        !(build_queue[0].aligned && clk_cfg !== 1'b0)) begin
       if (build_queue[0].first) begin
         check_build_start();
       end
@@ -912,7 +1032,8 @@
       fail($sformatf("%s: read of %h answered %0d, expected %0d", label, address, response, expected_response));
     end
     else if ((data & care) !== (expected & care)) begin
-      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, data, expected, care));
+      fail($sformatf("%s: register %h reads %h, expected %h (mask %h, bits %h differ)", label, address, data, expected, care,
+                     (data ^ expected) & care));
     end
   endtask
 
@@ -930,18 +1051,17 @@
   // Compose the expected STATUS word
   function automatic bit [31:0] status_word(bit bounds_pending);
     bit [31:0] word;
-    int key_count;
 
-    key_count = set_state == STATE_SEARCHABLE || set_state == STATE_BUILDING ? set_member.size() : 0;
     word = '0;
     word[1:0] = 2'(set_state);
-    word[2] = set_overflow && set_state != STATE_EMPTY;
+    word[2] = status_overflow;
     word[3] = set_state == STATE_BIST;
     word[4] = bist_done_flag;
     word[5] = bist_fail_flag;
     word[6] = bist_rejected_flag;
     word[7] = bounds_pending;
-    word[26:16] = 11'(key_count);
+    word[8] = status_overflow || overflow_seen;
+    word[26:16] = 11'(status_key_count);
     return word;
   endfunction
 
@@ -967,6 +1087,165 @@
     end
   endtask
 
+  // Read STATUS with its address taken at the first clk_cfg edge from a core cycle on
+  // The address goes out three core cycles before that edge, because the port raises s_axil_arready one clk_cfg cycle
+  // after it sees s_axil_arvalid. At a falling core edge clk_cfg reads 0 when the next core edge is a clk_cfg edge. The
+  // data are checked against the reference that the core watcher noted at the edge, and with hold_until set
+  // s_axil_rready stays low until that cycle while the data must not change.
+  task automatic status_read_at(string label, longint target, longint hold_until, longint event_cycle,
+                                int expected_response, output int response);
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit [33:0] held_word;
+    longint read_cycle;
+    int waited;
+
+    response = NO_ANSWER;
+
+    // Present the address in time for the edge
+    while (clk_core !== 1'b0 || cycle < target - 3 || clk_cfg !== 1'b0) begin
+      @(negedge clk_core);
+    end
+    s_axil_araddr = ADDRESS_STATUS;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = (hold_until == 0);
+    waited = 0;
+    do begin
+      @(posedge clk_cfg);
+      waited = waited + 1;
+      if (waited > 20) begin
+        fail($sformatf("%s: STATUS read not accepted", label));
+        drop_register_requests();
+        return;
+      end
+    end while (s_axil_arready !== 1'b1);
+    read_cycle = cycle;
+    @(negedge clk_core);
+    s_axil_arvalid = 1'b0;
+    expected = status_at_read;
+    if (status_read_cycle != read_cycle) begin
+      fail($sformatf("bench rule: %s: no STATUS reference noted at cycle %0d", label, read_cycle));
+    end
+    if (read_cycle < target || read_cycle >= target + 2) begin
+      fail($sformatf("bench rule: %s: address taken at cycle %0d, not at the first clk_cfg edge from cycle %0d", label,
+                     read_cycle, target));
+    end
+
+    // Hold the data while STATUS changes behind them
+    if (hold_until != 0) begin
+      while (s_axil_rvalid !== 1'b1) begin
+        @(negedge clk_core);
+      end
+      held_word = {s_axil_rresp, s_axil_rdata};
+      while (cycle < hold_until) begin
+        @(negedge clk_core);
+        if (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_word) begin
+          fail($sformatf("%s: read data %h changed to valid %b data %h while s_axil_rready was low", label, held_word,
+                         s_axil_rvalid, {s_axil_rresp, s_axil_rdata}));
+        end
+      end
+      s_axil_rready = 1'b1;
+    end
+
+    // Take the data
+    waited = 0;
+    do begin
+      @(posedge clk_cfg);
+      waited = waited + 1;
+      if (waited > 20) begin
+        fail($sformatf("%s: no STATUS read data", label));
+        drop_register_requests();
+        return;
+      end
+    end while (!(s_axil_rvalid === 1'b1 && s_axil_rready));
+    data = s_axil_rdata;
+    response = s_axil_rresp;
+    @(negedge clk_core);
+    s_axil_rready = 1'b0;
+
+    // Check the response, then every bit
+    $display("%s: STATUS read at cycle %0d, %0d cycles after cycle %0d, answered %0d with %h", label, read_cycle,
+             read_cycle - event_cycle, event_cycle, response, data);
+    if (response == SLVERR) begin
+      expected = '0;
+    end
+    if (expected_response == OKAY_OR_SLVERR && (response == OKAY || response == SLVERR)) begin
+      expected_response = response;
+    end
+    if (response != expected_response) begin
+      fail($sformatf("%s: STATUS read at cycle %0d answered %0d, expected %0d", label, read_cycle, response,
+                     expected_response));
+    end
+    else if (data !== expected) begin
+      fail($sformatf("%s: STATUS reads %h at cycle %0d, %0d cycles after cycle %0d, expected %h (bits %h differ)", label,
+                     data, read_cycle, read_cycle - event_cycle, event_cycle, expected, data ^ expected));
+    end
+  endtask
+
+  // Write CONTROL and read STATUS at clk_cfg offsets from the edge at which the write takes effect
+  // The write goes out with no delay just after a rising clk_cfg edge, so it takes effect four core cycles later.
+  task automatic control_with_status_reads(string label, bit [31:0] control, offset_list_t offsets);
+    bit address_done;
+    bit data_done;
+    longint write_cycle;
+    longint taken_cycle;
+    int write_response;
+    int response;
+
+    address_done = 1'b0;
+    data_done = 1'b0;
+    taken_cycle = 0;
+    write_response = NO_ANSWER;
+    wait_cfg_phase();
+    write_cycle = cycle + 4;
+    fork
+      begin
+        // Write and take the response
+        s_axil_awaddr = ADDRESS_CONTROL;
+        s_axil_wdata = control;
+        s_axil_wstrb = 4'hF;
+        s_axil_awvalid = 1'b1;
+        s_axil_wvalid = 1'b1;
+        s_axil_bready = 1'b1;
+        while (!(address_done && data_done) && cycle < write_cycle + 20) begin
+          @(posedge clk_cfg);
+          address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
+          data_done = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
+          if (address_done && data_done) begin
+            taken_cycle = cycle;
+            if ((control & CONTROL_BIST_START) != 0) begin
+              note_bist_start(taken_cycle);
+            end
+          end
+          @(negedge clk_core);
+          s_axil_awvalid = !address_done;
+          s_axil_wvalid = !data_done;
+        end
+        while (write_response == NO_ANSWER && cycle < write_cycle + 40) begin
+          @(posedge clk_cfg);
+          if (s_axil_bvalid === 1'b1) begin
+            write_response = s_axil_bresp;
+          end
+        end
+        @(negedge clk_core);
+        s_axil_bready = 1'b0;
+      end
+      begin
+        // Read at each offset
+        foreach (offsets[index]) begin
+          status_read_at($sformatf("%s, offset %0d", label, offsets[index]), write_cycle + 2 * offsets[index], 0,
+                         write_cycle, OKAY, response);
+        end
+      end
+    join
+    if (taken_cycle != write_cycle) begin
+      fail($sformatf("bench rule: %s: CONTROL write took effect at cycle %0d, not %0d", label, taken_cycle, write_cycle));
+    end
+    if (write_response !== OKAY) begin
+      fail($sformatf("%s: CONTROL write of %h answered %0d", label, control, write_response));
+    end
+  endtask
+
   // Stream sequences
 
   // Wait for a number of core cycles
@@ -1003,6 +1282,7 @@
       beat.data = {keys[4 * index + 3], keys[4 * index + 2], keys[4 * index + 1], keys[4 * index]};
       beat.first = (index == 0);
       beat.last = (index == beats - 1);
+      beat.aligned = (index == KEY_LIMIT / 4);
       build_queue.push_back(beat);
     end
     $display("%s: build of %0d raw keys queued at cycle %0d", label, keys.size(), cycle);
@@ -1324,6 +1604,9 @@
     key_list_t values;
     key_list_t extra;
     int sizes[3] = '{4, 12, 1000};
+    int builds_before;
+    longint queued;
+    int response;
 
     watchdog_cycles = 90000;
     build_gap_percent = 20;
@@ -1375,17 +1658,127 @@
     probe_and_check(joined(with_neighbours(keys), values), "rebuild padded");
 
     // Overflow with the extremes among the dropped keys
+    // The first read is held with s_axil_rready low while overflow and overflow_seen rise.
     keys = distinct_keys(1024, '{64'd0, KEY_MAX});
     extra = joined('{KEY_MAX, 64'd0}, distinct_keys(74, keys));
-    build_set(joined(keys, extra), "rebuild overflow");
+    builds_before = builds_searchable;
+    queued = cycle;
+    start_build(joined(keys, extra), "rebuild overflow");
+    wait_overflow_beat("rebuild overflow", queued);
+    status_read_at("rebuild overflow, held over the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES - 1,
+                   overflow_beat_cycle + BEAT_STATUS_CYCLES + 7, overflow_beat_cycle, OKAY, response);
+    status_read_at("rebuild overflow, after the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES + 13, 0,
+                   overflow_beat_cycle, OKAY, response);
+    wait_searchable("rebuild overflow", builds_before);
+    wait_bounds("rebuild overflow");
     check_status("rebuild overflow");
     probe_and_check(joined(joined(sample_of(keys, 40), extra), distinct_keys(40)), "rebuild overflow");
 
+    // Clear the counters while overflow is 1, which leaves overflow_seen set
+    control_with_status_reads("rebuild clear with overflow", CONTROL_COUNTER_CLEAR, '{2});
+    forget_counts();
+    check_counters("rebuild clear with overflow");
+
     // Answer exactly again after an overflow
+    // The first beat clears overflow and key_count, and overflow_seen stays set.
     keys = distinct_keys(5);
-    build_set(padded(keys), "rebuild after overflow");
+    builds_before = builds_searchable;
+    queued = cycle;
+    start_build(padded(keys), "rebuild after overflow");
+    while (first_beat_cycle <= queued) begin
+      @(negedge clk_core);
+    end
+    status_read_at("rebuild after overflow, first beat", first_beat_cycle + 3, 0, first_beat_cycle, OKAY, response);
+    status_read_at("rebuild after overflow, after the clear", first_beat_cycle + BEAT_STATUS_CYCLES + 1, 0,
+                   first_beat_cycle, OKAY, response);
+    wait_searchable("rebuild after overflow", builds_before);
+    wait_bounds("rebuild after overflow");
     check_status("rebuild after overflow");
     probe_and_check(joined(with_neighbours(keys), sample_of(extra, 30)), "rebuild after overflow");
+
+    // Clear the counters once overflow is 0, which clears overflow_seen
+    control_with_status_reads("rebuild clear after overflow", CONTROL_COUNTER_CLEAR, '{2});
+    forget_counts();
+    check_status("rebuild clear after overflow");
+
+    // Overflow again, reading before the first beat's clear and on both sides of the rise
+    keys = distinct_keys(1100);
+    builds_before = builds_searchable;
+    queued = cycle;
+    start_build(keys, "rebuild second overflow");
+    while (first_beat_cycle <= queued) begin
+      @(negedge clk_core);
+    end
+    status_read_at("rebuild second overflow, before the clear", first_beat_cycle + BEAT_STATUS_CYCLES - 1, 0,
+                   first_beat_cycle, OKAY, response);
+    wait_overflow_beat("rebuild second overflow", queued);
+    status_read_at("rebuild second overflow, before the rise", overflow_beat_cycle + 3, 0, overflow_beat_cycle, OKAY,
+                   response);
+    status_read_at("rebuild second overflow, after the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES + 1, 0,
+                   overflow_beat_cycle, OKAY, response);
+    wait_searchable("rebuild second overflow", builds_before);
+    wait_bounds("rebuild second overflow");
+    check_status("rebuild second overflow");
+
+    // Start a memory test on the overflowed set, which clears overflow and leaves overflow_seen set
+    control_with_status_reads("rebuild memory test", CONTROL_BIST_START, '{2, 5});
+    wait_bist_end("rebuild memory test", 1'b0);
+
+    // Reset the core with overflow_seen set
+    core_reset_with_status_reads("rebuild core reset");
+    wait_core_ready("rebuild core reset");
+    check_status("rebuild after core reset");
+  endtask
+
+  // Wait for the beat that brings key 1,025 in the build queued last
+  task automatic wait_overflow_beat(string label, longint queued);
+    while (overflow_beat_cycle <= queued) begin
+      @(negedge clk_core);
+    end
+    if (cycle != overflow_beat_cycle || clk_cfg !== 1'b1) begin
+      fail($sformatf("bench rule: %s: the beat of key 1,025 was taken at cycle %0d, not at a clk_cfg edge", label,
+                     overflow_beat_cycle));
+    end
+  endtask
+
+  // Forget the bench's event counts after a COUNTER_CLEAR
+  task automatic forget_counts();
+    count_builds = '0;
+    count_probe_beats = '0;
+    count_mask_beats = '0;
+    count_probe_stalls = '0;
+    stalls_uncertain = 0;
+  endtask
+
+  // Reset the core and read STATUS in the window and after it
+  // The pin is held low for twelve cycles. After the release, reads follow six cycles apart until one answers OKAY,
+  // which must come by the read after the window's longest end.
+  task automatic core_reset_with_status_reads(string label);
+    longint low_cycle;
+    longint high_cycle;
+    longint target;
+    int response;
+
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    low_cycle = cycle + 1;
+    $display("%s: pin sampled low at cycle %0d", label, low_cycle);
+    status_read_at({label, ", in the window"}, low_cycle + 2, 0, low_cycle, SLVERR, response);
+    status_read_at({label, ", in the window"}, low_cycle + 8, 0, low_cycle, SLVERR, response);
+    while (cycle < low_cycle + 11) begin
+      @(negedge clk_core);
+    end
+    rst_core_n = 1'b1;
+    high_cycle = cycle + 1;
+    $display("%s: pin sampled high at cycle %0d", label, high_cycle);
+
+    // Read until the window has closed
+    response = SLVERR;
+    for (int read = 0; read < 4 && response != OKAY; read++) begin
+      target = high_cycle + 3 + 6 * read;
+      status_read_at({label, ", after the release"}, target, 0, high_cycle,
+                     target > high_cycle + CORE_RELEASE_CYCLES ? OKAY : OKAY_OR_SLVERR, response);
+    end
   endtask
 
   // Remove repeats and top up with fresh keys
@@ -1709,17 +2102,16 @@
   endtask
 
   // Note the test started on the idle core
-  task automatic note_bist_start();
+  // Without a write edge, the start is the last CONTROL write. The core watcher applies the start to STATUS.
+  task automatic note_bist_start(longint write_cycle = 0);
+    if (write_cycle == 0) begin
+      write_cycle = control_write_cycle;
+    end
     bist_window = 1'b1;
     bist_window_start = cycle + 4;
     bist_ready_cycle = 0;
-    set_state = STATE_BIST;
-    set_member.delete();
-    member_list.delete();
-    set_overflow = 1'b0;
-    bist_done_flag = 1'b0;
-    bist_fail_flag = 1'b0;
-    bist_rejected_flag = 1'b0;
+    start_act_cycle = write_cycle + COMMAND_CYCLES;
+    set_clear_cycle = write_cycle + START_STATUS_CYCLES;
   endtask
 
   // Wait for a running memory test to end and check its result
