// Barmouth-RTF partition testbench

module rtf_partition_tb;

  // Sizes and limits of the partition
  localparam int KEY_LIMIT = 1024;
  localparam int CREDITS = 8;
  localparam int PROBE_LATENCY = 14;
  localparam int BIST_CYCLES = 5120;
  localparam int BIST_SLACK = 16;
  localparam int START_DELAY = 2;
  localparam bit [63:0] KEY_MAX = 64'hFFFF_FFFF_FFFF_FFFF;

  // Waiting limits in core cycles
  localparam int BUILD_WAIT = 12000;
  localparam int DRAIN_WAIT = 2000;

  // Traffic phases with their own figures
  localparam int PHASE_PLAIN = 0;
  localparam int PHASE_SUSTAINED = 1;
  localparam int PHASE_VIRUS = 2;

  // States of the partition as the bench expects them
  localparam int STATE_EMPTY = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_MERGING = 2;
  localparam int STATE_SEARCHABLE = 3;
  localparam int STATE_BIST = 4;

  typedef bit [63:0] key_list_t[$];

  typedef struct {
    bit [255:0] data;
    bit         last;
  } run_t;

  typedef struct {
    bit [63:0] key;
    bit [2:0]  lane;
    int        phase;
  } probe_t;

  typedef struct {
    bit        match;
    bit [2:0]  lane;
    bit [63:0] key;
    longint    sent_cycle;
    int        phase;
  } expected_result_t;

  // Clock and reset
  logic   clk_core = 1'b0;
  logic   rst_core_n = 1'b0;
  real    period_ns = 0.8889;
  longint cycle = 0;

  // Build port
  logic         build_valid = 1'b0;
  logic [255:0] build_data = '0;
  logic         build_last = 1'b0;

  // Probe and result ports
  logic        probe_valid = 1'b0;
  logic [63:0] probe_key = '0;
  logic [2:0]  probe_lane = '0;
  logic        probe_credit;
  logic        result_valid;
  logic        result_match;
  logic [2:0]  result_lane;

  // Memory test and status ports
  logic        bist_start = 1'b0;
  logic        status_idle;
  logic        status_overflow;
  logic [10:0] status_key_count;
  logic        status_bist_busy;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [2:0]  status_bist_fail_bank;
  logic [7:0]  status_bist_fail_addr;

  // Test ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rtf_partition dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .build_valid           (build_valid),
    .build_data            (build_data),
    .build_last            (build_last),
    .probe_valid           (probe_valid),
    .probe_key             (probe_key),
    .probe_lane            (probe_lane),
    .probe_credit          (probe_credit),
    .result_valid          (result_valid),
    .result_match          (result_match),
    .result_lane           (result_lane),
    .bist_start            (bist_start),
    .status_idle           (status_idle),
    .status_overflow       (status_overflow),
    .status_key_count      (status_key_count),
    .status_bist_busy      (status_bist_busy),
    .status_bist_done      (status_bist_done),
    .status_bist_fail      (status_bist_fail),
    .status_bist_fail_bank (status_bist_fail_bank),
    .status_bist_fail_addr (status_bist_fail_addr),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  int     error_count = 0;
  longint watchdog_cycles = 100000;
  bit     bist_mode = 1'b0;

  // Injected bank faults of this partition
  int     fault_bank[$];
  int     fault_address[$];

  // Stimulus queues and policies
  run_t   run_queue[$];
  probe_t probe_queue[$];
  bit     bist_requested = 1'b0;
  int     run_gap_percent = 0;
  int     probe_gap_percent = 0;
  int     credit_delay = 0;
  int     presented_phase = PHASE_PLAIN;

  // Credits held by the bench, and returned credits not yet usable
  int     credits = CREDITS;
  longint credit_due[$];

  // Reference set
  bit        set_member[bit [63:0]];
  bit        pending_member[bit [63:0]];
  int        state = STATE_EMPTY;
  bit        set_overflow = 1'b0;
  int        key_count = 0;
  int        raw_key_count = 0;
  bit        busy_pending = 1'b0;
  longint    last_run_cycle = 0;
  longint    build_cycles = 0;
  longint    build_cycles_max = 0;
  int        builds_done = 0;

  // Expected memory test flags
  bit        done_flag = 1'b0;
  bit        fail_flag = 1'b0;
  bit [2:0]  fail_bank = '0;
  bit [7:0]  fail_address = '0;
  longint    bist_start_cycle = 0;
  longint    bist_cycles = 0;
  int        bists_done = 0;

  // Expected results
  expected_result_t expected_results[$];
  longint           results_checked = 0;
  longint           results_matched = 0;
  bit [7:0]         lanes_seen = '0;

  // Phase figures
  longint phase_probes[3] = '{0, 0, 0};
  longint phase_first_cycle[3] = '{0, 0, 0};
  longint phase_last_cycle[3] = '{0, 0, 0};
  longint phase_latency_max[3] = '{0, 0, 0};
  real    virus_start_ns = 0.0;
  real    virus_end_ns = 0.0;
  bit     virus_started = 1'b0;

  // Reset tracking, over the last three sampling edges
  bit     reset_low_now = 1'b0;
  bit     reset_low_1 = 1'b0;
  bit     reset_low_2 = 1'b0;
  int     reset_high_run = 0;
  longint release_cycle = 0;
  longint first_access_cycle = 0;
  bit     first_access_pending = 1'b0;
  bit     outputs_judged = 1'b0;

  // Generate the clock
  // The high phase is rounded down to whole picoseconds and the low phase gets the rest, which keeps the period exact.
  initial begin
    real high_ns;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk_core period %0.4f ns", period_ns);
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(period_ns - high_ns);
      clk_core = 1'b0;
    end
  end

  // Stop a run that hangs
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
      finish_with_verdict();
    end
  end

  // Report a failure
  task automatic fail(string message);
    error_count = error_count + 1;
    $error("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    if (error_count >= 10) begin
      finish_with_verdict();
    end
  endtask

  // Print the verdict and stop
  task automatic finish_with_verdict();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Draw random values
  function automatic bit [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Answer one key from the reference set
  function automatic bit answer(bit [63:0] key);
    return state == STATE_SEARCHABLE && (set_overflow || set_member.exists(key));
  endfunction

  // Watch the partition at every sampling edge
  // Outputs seen at an edge come from the edge before, and the partition registers its reset pin once, so the outputs
  // show the reset two edges after the pin is sampled low. The edge in between is left unjudged.
  always @(posedge clk_core) begin
    reset_low_2 = reset_low_1;
    reset_low_1 = reset_low_now;
    reset_low_now = (rst_core_n !== 1'b1);
    reset_high_run = reset_low_now ? 0 : reset_high_run + 1;
    if (!reset_low_now && reset_low_1) begin
      release_cycle = cycle;
    end

    if (reset_low_2) begin
      outputs_judged = 1'b1;
      check_reset_outputs();
    end
    else if (!reset_low_1 && outputs_judged) begin
      watch_results();
      watch_credits();
      watch_status();
    end

    // Take the inputs that the partition sees out of reset
    if (!reset_low_1 && outputs_judged) begin
      take_inputs();
    end

    // Forget all traffic once the pin is sampled low
    if (reset_low_now && !reset_low_1) begin
      forget_state();
    end
  end

  // Check the outputs while the reset acts
  task automatic check_reset_outputs();
    if ({status_idle, probe_credit, result_valid, result_match, result_lane, status_overflow, status_key_count,
         status_bist_busy, status_bist_done, status_bist_fail, status_bist_fail_bank, status_bist_fail_addr} !==
        {1'b1, 32'd0}) begin
      fail($sformatf("outputs in reset: idle %b credit %b result %b match %b lane %0d overflow %b count %0d", status_idle,
                     probe_credit, result_valid, result_match, result_lane, status_overflow, status_key_count));
      fail($sformatf("outputs in reset: bist busy %b done %b fail %b bank %0d address %0d", status_bist_busy,
                     status_bist_done, status_bist_fail, status_bist_fail_bank, status_bist_fail_addr));
    end
  endtask

  // Check each result against the oldest probe inside
  task automatic watch_results();
    expected_result_t expected;
    longint latency;

    if ($isunknown(result_valid)) begin
      fail("result_valid unknown");
    end
    if (result_valid === 1'b1) begin
      if (expected_results.size() == 0) begin
        fail($sformatf("result match %b lane %0d with no probe inside", result_match, result_lane));
      end
      else begin
        expected = expected_results.pop_front();
        latency = cycle - expected.sent_cycle;
        if (result_match !== expected.match || result_lane !== expected.lane) begin
          fail($sformatf("key %h lane %0d: result match %b lane %0d, expected match %b", expected.key, expected.lane,
                         result_match, result_lane, expected.match));
        end
        if (latency != PROBE_LATENCY) begin
          fail($sformatf("key %h: result %0d cycles after the probe, expected %0d", expected.key, latency, PROBE_LATENCY));
        end
        if (latency > phase_latency_max[expected.phase]) begin
          phase_latency_max[expected.phase] = latency;
        end
        if (expected.phase == PHASE_VIRUS && !virus_started) begin
          virus_started = 1'b1;
          virus_start_ns = $realtime;
        end
        results_checked = results_checked + 1;
        results_matched = results_matched + longint'(expected.match);
        lanes_seen[expected.lane] = 1'b1;
      end
    end
  endtask

  // Count credits back
  // A returned credit becomes usable after credit_delay more cycles, to stand in for a longer loop through the top.
  task automatic watch_credits();
    if ($isunknown(probe_credit)) begin
      fail("probe_credit unknown");
    end
    if (probe_credit === 1'b1) begin
      if (credits + credit_due.size() >= CREDITS) begin
        fail("probe_credit pulse with no probe in the FIFO");
      end
      else begin
        credit_due.push_back(cycle + credit_delay);
      end
    end
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits = credits + 1;
    end
  endtask

  // Follow the status outputs
  task automatic watch_status();
    if ($isunknown({status_idle, status_overflow, status_key_count, status_bist_busy, status_bist_done})) begin
      fail("unknown status output");
    end

    // Note the partition has taken the work it was sent
    if (busy_pending && status_idle === 1'b0) begin
      busy_pending = 1'b0;
    end
    if (busy_pending) begin
      return;
    end

    case (state)
      STATE_MERGING: begin
        if (status_idle === 1'b1) begin
          state = STATE_SEARCHABLE;
          build_cycles = cycle - last_run_cycle;
          builds_done = builds_done + 1;
          if (build_cycles > build_cycles_max) begin
            build_cycles_max = build_cycles;
          end
        end
      end
      STATE_BIST: begin
        if (status_idle === 1'b1) begin
          state = STATE_EMPTY;
          bist_cycles = cycle - bist_start_cycle;
          bists_done = bists_done + 1;
          done_flag = 1'b1;
          if (bist_cycles < BIST_CYCLES || bist_cycles > BIST_CYCLES + BIST_SLACK) begin
            fail($sformatf("memory test took %0d cycles, expected %0d to %0d", bist_cycles, BIST_CYCLES,
                           BIST_CYCLES + BIST_SLACK));
          end
        end
        else if (status_bist_busy !== 1'b1 || status_bist_done !== 1'b0 || status_key_count !== '0 ||
                 status_overflow !== 1'b0) begin
          fail($sformatf("memory test running: busy %b done %b overflow %b count %0d", status_bist_busy, status_bist_done,
                         status_overflow, status_key_count));
        end
      end
      default: begin
      end
    endcase

    // Check a settled partition
    if (state == STATE_EMPTY || state == STATE_SEARCHABLE) begin
      if (status_idle !== 1'b1 || status_bist_busy !== 1'b0) begin
        fail($sformatf("settled partition shows idle %b, bist busy %b", status_idle, status_bist_busy));
      end
      if (status_overflow !== set_overflow || status_key_count !== 11'(key_count)) begin
        fail($sformatf("status overflow %b key count %0d, expected overflow %b key count %0d", status_overflow,
                       status_key_count, set_overflow, key_count));
      end
      if (status_bist_done !== done_flag || (done_flag && {status_bist_fail, status_bist_fail_bank, status_bist_fail_addr} !==
                                              {fail_flag, fail_bank, fail_address})) begin
        fail($sformatf("memory test status done %b fail %b bank %0d address %0d, expected done %b fail %b bank %0d address %0d",
                       status_bist_done, status_bist_fail, status_bist_fail_bank, status_bist_fail_addr, done_flag,
                       fail_flag, fail_bank, fail_address));
      end
    end
  endtask

  // Add what the bench presented to the reference
  task automatic take_inputs();
    bit [63:0] key;

    // Take a run
    if (build_valid === 1'b1) begin
      if (state != STATE_LOADING) begin
        if (state == STATE_MERGING || state == STATE_BIST || busy_pending) begin
          fail("bench rule: first run sent to a busy partition");
        end
        state = STATE_LOADING;
        busy_pending = 1'b1;
        raw_key_count = 0;
        pending_member.delete();
      end
      for (int lane = 0; lane < 4; lane++) begin
        key = build_data[64 * lane +: 64];
        raw_key_count = raw_key_count + 1;
        if (raw_key_count <= KEY_LIMIT) begin
          pending_member[key] = 1'b1;
        end
        if (lane > 0 && key < build_data[64 * (lane - 1) +: 64]) begin
          fail("bench rule: run keys not in ascending order");
        end
      end
      note_access();

      // Close the build at its last run
      if (build_last === 1'b1) begin
        state = STATE_MERGING;
        last_run_cycle = cycle;
        set_member = pending_member;
        set_overflow = raw_key_count > KEY_LIMIT;
        key_count = set_member.size();
      end
    end

    // Take a probe
    if (probe_valid === 1'b1) begin
      if (credits == 0) begin
        fail("bench rule: probe sent without a credit");
      end
      if (state != STATE_EMPTY && state != STATE_SEARCHABLE) begin
        fail("bench rule: probe sent to a busy partition");
      end
      credits = credits - 1;
      expected_results.push_back('{answer(probe_key), probe_lane, probe_key, cycle, presented_phase});
      if (phase_probes[presented_phase] == 0) begin
        phase_first_cycle[presented_phase] = cycle;
      end
      phase_probes[presented_phase] = phase_probes[presented_phase] + 1;
      phase_last_cycle[presented_phase] = cycle;
      if (presented_phase == PHASE_VIRUS) begin
        virus_end_ns = $realtime;
      end
      note_access();
    end

    // Take a memory test start
    if (bist_start === 1'b1) begin
      if (state == STATE_LOADING || state == STATE_MERGING || state == STATE_BIST || expected_results.size() > 0) begin
        fail("bench rule: memory test started on a busy partition");
      end
      state = STATE_BIST;
      busy_pending = 1'b1;
      bist_start_cycle = cycle;
      done_flag = 1'b0;
      set_member.delete();
      set_overflow = 1'b0;
      key_count = 0;
      fail_flag = fault_bank.size() > 0;
      first_fault(fail_bank, fail_address);
      note_access();
    end
  endtask

  // Note the first access after a reset
  task automatic note_access();
    if (first_access_pending) begin
      first_access_pending = 1'b0;
      first_access_cycle = cycle;
    end
  endtask

  // Clear the reference at a reset
  task automatic forget_state();
    expected_results.delete();
    credit_due.delete();
    credits = CREDITS;
    set_member.delete();
    pending_member.delete();
    state = STATE_EMPTY;
    set_overflow = 1'b0;
    key_count = 0;
    busy_pending = 1'b0;
    done_flag = 1'b0;
    fail_flag = 1'b0;
    fail_bank = '0;
    fail_address = '0;
    first_access_pending = 1'b1;
  endtask

  // Find the first failure of the planted faults
  // Every stuck-at-1 bit fails in the first read element of the solid background, which ascends, so the lowest faulty
  // address fails first, and the lowest faulty bank at that address is recorded.
  task automatic first_fault(output bit [2:0] bank, output bit [7:0] address);
    int first;

    first = -1;
    foreach (fault_bank[index]) begin
      if (first < 0 || fault_address[index] < fault_address[first] ||
          (fault_address[index] == fault_address[first] && fault_bank[index] < fault_bank[first])) begin
        first = index;
      end
    end
    bank = first < 0 ? 3'd0 : 3'(fault_bank[first]);
    address = first < 0 ? 8'd0 : 8'(fault_address[first]);
  endtask

  // Drive the partition
  // Change inputs at the falling edge, half a cycle away from every sampling edge. A build or a memory test starts only
  // on an idle partition with no probe inside, and probes wait while runs are queued.
  always @(negedge clk_core) begin
    bit allowed;
    bit may_start;
    bit probe_open;
    probe_t probe;

    build_valid = 1'b0;
    probe_valid = 1'b0;
    bist_start = 1'b0;
    allowed = rst_core_n === 1'b1 && reset_high_run >= START_DELAY && outputs_judged;
    may_start = status_idle === 1'b1 && !busy_pending && (state == STATE_EMPTY || state == STATE_SEARCHABLE) &&
                expected_results.size() == 0;
    probe_open = status_idle === 1'b1 && !busy_pending && (state == STATE_EMPTY || state == STATE_SEARCHABLE) &&
                 run_queue.size() == 0 && !bist_requested && credits > 0;

    if (allowed) begin
      if (run_queue.size() > 0 && (state == STATE_LOADING || may_start) && !chance(run_gap_percent)) begin
        build_valid = 1'b1;
        build_data = run_queue[0].data;
        build_last = run_queue[0].last;
        void'(run_queue.pop_front());
      end
      else if (bist_requested && may_start) begin
        bist_start = 1'b1;
        bist_requested = 1'b0;
      end
      else if (probe_queue.size() > 0 && probe_open && !chance(probe_gap_percent)) begin
        probe = probe_queue.pop_front();
        probe_valid = 1'b1;
        probe_key = probe.key;
        probe_lane = probe.lane;
        presented_phase = probe.phase;
      end
    end
  end

  // Key lists

  // Draw distinct random keys
  function automatic key_list_t distinct_keys(int count, key_list_t avoid = {});
    bit taken[bit [63:0]];
    key_list_t keys;
    bit [63:0] key;

    foreach (avoid[index]) begin
      taken[avoid[index]] = 1'b1;
    end
    while (keys.size() < count) begin
      key = random_key();
      if (!taken.exists(key)) begin
        taken[key] = 1'b1;
        keys.push_back(key);
      end
    end
    return keys;
  endfunction

  // Draw distinct keys in short runs of consecutive values
  function automatic key_list_t clustered_keys(int count);
    bit taken[bit [63:0]];
    key_list_t keys;
    bit [63:0] start;

    while (keys.size() < count) begin
      start = random_key();
      for (int step = 0; step < 4 && keys.size() < count; step++) begin
        if (!taken.exists(start + 64'(step))) begin
          taken[start + 64'(step)] = 1'b1;
          keys.push_back(start + 64'(step));
        end
      end
    end
    keys.shuffle();
    return keys;
  endfunction

  // List keys and their neighbours
  function automatic key_list_t with_neighbours(key_list_t keys);
    key_list_t result;

    foreach (keys[index]) begin
      if (keys[index] != 0) begin
        result.push_back(keys[index] - 1);
      end
      result.push_back(keys[index]);
      if (keys[index] != KEY_MAX) begin
        result.push_back(keys[index] + 1);
      end
    end
    return result;
  endfunction

  // Pick keys from a list
  function automatic key_list_t sample_of(key_list_t keys, int count);
    key_list_t result;

    for (int index = 0; index < count; index++) begin
      result.push_back(keys[$urandom_range(keys.size() - 1)]);
    end
    return result;
  endfunction

  // Mix members and random keys half and half
  function automatic key_list_t half_members(int count);
    key_list_t members;
    key_list_t result;

    foreach (set_member[key]) begin
      members.push_back(key);
    end
    for (int index = 0; index < count; index++) begin
      if (members.size() > 0 && chance(50)) begin
        result.push_back(members[$urandom_range(members.size() - 1)]);
      end
      else begin
        result.push_back(random_key());
      end
    end
    return result;
  endfunction

  // Join two key lists
  function automatic key_list_t joined(key_list_t first, key_list_t second);
    key_list_t result;

    result = first;
    foreach (second[index]) begin
      result.push_back(second[index]);
    end
    return result;
  endfunction

  // Stimulus

  // Queue a build as runs of four ascending keys
  // A short last run repeats its last key, as the top pads a short beat.
  task automatic queue_build(key_list_t keys, string label);
    run_t run;
    bit [63:0] group[4];
    bit [63:0] swap;
    int runs;

    runs = (keys.size() + 3) / 4;
    for (int index = 0; index < runs; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        group[lane] = 4 * index + lane < keys.size() ? keys[4 * index + lane] : keys[keys.size() - 1];
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int lane = 0; lane < 3 - pass; lane++) begin
          if (group[lane] > group[lane + 1]) begin
            swap = group[lane];
            group[lane] = group[lane + 1];
            group[lane + 1] = swap;
          end
        end
      end
      run.data = {group[3], group[2], group[1], group[0]};
      run.last = (index == runs - 1);
      run_queue.push_back(run);
    end
    $display("%s: build of %0d keys in %0d runs queued at cycle %0d", label, keys.size(), runs, cycle);
  endtask

  // Wait until the last queued build is searchable
  task automatic wait_searchable(string label);
    int waited;
    int builds_before;

    builds_before = builds_done;
    waited = 0;
    while (run_queue.size() > 0 || state == STATE_LOADING || (state == STATE_MERGING && builds_done == builds_before)) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > BUILD_WAIT + 2000) begin
        fail($sformatf("%s: set not searchable %0d cycles after the build was queued", label, waited));
        return;
      end
    end
    if (set_overflow) begin
      $display("%s: searchable %0d cycles after the last run, %0d distinct keys, overflow", label, build_cycles, key_count);
    end
    else begin
      $display("%s: searchable %0d cycles after the last run, %0d distinct keys", label, build_cycles, key_count);
    end
  endtask

  // Build a set and wait for it
  task automatic build_set(key_list_t keys, string label);
    queue_build(keys, label);
    wait_searchable(label);
  endtask

  // Queue probes, on random lanes unless a lane is given
  task automatic queue_probes(key_list_t keys, int lane = -1, int phase = PHASE_PLAIN);
    probe_t probe;

    foreach (keys[index]) begin
      probe.key = keys[index];
      probe.lane = lane < 0 ? 3'($urandom) : 3'(lane);
      probe.phase = phase;
      probe_queue.push_back(probe);
    end
  endtask

  // Wait until every probe is answered and every credit is back
  task automatic drain(string label);
    int waited;
    int limit;

    waited = 0;
    limit = DRAIN_WAIT + 40 * probe_queue.size();
    while (probe_queue.size() > 0 || expected_results.size() > 0 || credits + credit_due.size() < CREDITS ||
           run_queue.size() > 0) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: %0d probes unsent, %0d results and %0d credits missing", label, probe_queue.size(),
                       expected_results.size(), CREDITS - credits - credit_due.size()));
        return;
      end
    end
  endtask

  // Probe keys and wait for their results
  task automatic probe_and_check(key_list_t keys, string label, int lane = -1);
    int hits;

    hits = 0;
    foreach (keys[index]) begin
      hits += answer(keys[index]) ? 1 : 0;
    end
    queue_probes(keys, lane);
    drain(label);
    $display("%s: %0d keys probed, %0d expected to match", label, keys.size(), hits);
  endtask

  // Start a memory test and wait for its end
  task automatic run_bist(string label);
    int waited;
    int bists_before;

    bists_before = bists_done;
    bist_requested = 1'b1;
    waited = 0;
    while (bist_requested || bists_done == bists_before) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > BIST_CYCLES + 400) begin
        fail($sformatf("%s: memory test not done %0d cycles after it was asked for", label, waited));
        return;
      end
    end
    $display("%s: memory test done in %0d cycles, fail %b bank %0d address %0d", label, bist_cycles, status_bist_fail,
             status_bist_fail_bank, status_bist_fail_addr);
  endtask

  // Wait for a number of cycles
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Pulse the reset pin
  task automatic pulse_reset(int cycles, string label);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    run_queue.delete();
    probe_queue.delete();
    bist_requested = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("%s: reset pin low for %0d cycles, state %0d when it fell", label, cycles, state);
  endtask

  // Check the first access after a reset came in the first cycle that the rules allow
  task automatic check_first_access(string label);
    if (first_access_pending || first_access_cycle != release_cycle + START_DELAY) begin
      fail($sformatf("%s: first access at cycle %0d, reset released at cycle %0d", label, first_access_cycle,
                     release_cycle));
    end
    else begin
      $display("%s: first access %0d cycles after the reset pin was sampled high", label, first_access_cycle - release_cycle);
    end
  endtask

  // Apply the reset at power-up
  task automatic power_up();
    rst_core_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_cycles(START_DELAY + 1);
    $display("bench: out of reset at cycle %0d", cycle);
  endtask

  // Tests

  // Measure build time, probe rate and latency, then run the power virus
  task automatic test_workload();
    key_list_t keys;
    key_list_t virus;
    real rate;
    longint sustained_cycles;
    int sustained_probes;
    int virus_probes;

    watchdog_cycles = 30000;
    sustained_probes = 2000;
    virus_probes = 600;

    // Build 1,024 keys with the largest key among them
    keys = distinct_keys(KEY_LIMIT - 1, '{KEY_MAX});
    keys.push_back(KEY_MAX);
    keys.shuffle();
    build_set(keys, "workload");
    $display("FIGURE build_cycles %0d", build_cycles);

    // Probe uniform random keys, about half members, on lane 0 as partition 0 of the top gets them
    queue_probes(half_members(sustained_probes), 0, PHASE_SUSTAINED);
    drain("workload sustained phase");
    sustained_cycles = phase_last_cycle[PHASE_SUSTAINED] - phase_first_cycle[PHASE_SUSTAINED] + 1;
    rate = real'(phase_probes[PHASE_SUSTAINED]) / real'(sustained_cycles);
    $display("workload: %0d probes in %0d cycles, longest latency %0d cycles", phase_probes[PHASE_SUSTAINED],
             sustained_cycles, phase_latency_max[PHASE_SUSTAINED]);
    $display("FIGURE probe_rate %0.4f", rate);
    $display("FIGURE probe_latency_cycles %0d", phase_latency_max[PHASE_SUSTAINED]);

    // Alternate 0 and the largest key in every cycle
    for (int index = 0; index < virus_probes; index++) begin
      virus.push_back(index % 2 == 0 ? 64'd0 : KEY_MAX);
    end
    queue_probes(virus, 0, PHASE_VIRUS);
    drain("workload virus phase");
    $display("workload: virus phase of %0d probes in %0d cycles, window %0.1f ns to %0.1f ns", phase_probes[PHASE_VIRUS],
             phase_last_cycle[PHASE_VIRUS] - phase_first_cycle[PHASE_VIRUS] + 1, virus_start_ns, virus_end_ns);
    $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
    $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
  endtask

  // Build sets of every size, with duplicates and with overflow
  task automatic test_builds();
    key_list_t keys;
    key_list_t values;
    key_list_t dropped;
    bit [63:0] single;
    int sizes[8] = '{1, 4, 5, 8, 12, 36, 257, 700};

    watchdog_cycles = 100000;
    run_gap_percent = 20;

    // Build small and odd sizes
    foreach (sizes[index]) begin
      keys = distinct_keys(sizes[index]);
      build_set(keys, $sformatf("builds %0d keys", sizes[index]));
      probe_and_check(joined(with_neighbours(keys), distinct_keys(16)), $sformatf("builds %0d keys", sizes[index]));
    end

    // Repeat 37 values over 1,024 keys
    values = distinct_keys(37);
    keys = sample_of(values, KEY_LIMIT);
    build_set(keys, "builds duplicates");
    probe_and_check(joined(with_neighbours(values), distinct_keys(16)), "builds duplicates");

    // Build one key 1,024 times, the slowest build
    run_gap_percent = 0;
    single = random_key();
    keys.delete();
    repeat (KEY_LIMIT) keys.push_back(single);
    build_set(keys, "builds one key");
    $display("builds: slowest build took %0d cycles", build_cycles);
    probe_and_check(joined(with_neighbours('{single}), values), "builds one key");

    // Overflow with both extremes among the dropped keys
    keys = distinct_keys(KEY_LIMIT, '{64'd0, KEY_MAX});
    dropped = joined('{KEY_MAX, 64'd0}, distinct_keys(74, keys));
    build_set(joined(keys, dropped), "builds overflow");
    probe_and_check(joined(joined(sample_of(keys, 32), dropped), distinct_keys(32)), "builds overflow");

    // Build exactly 1,024 keys, then 1,028, then twice the limit
    keys = distinct_keys(KEY_LIMIT);
    build_set(keys, "builds exact limit");
    probe_and_check(joined(sample_of(keys, 64), dropped), "builds exact limit");
    build_set(joined(keys, distinct_keys(4, keys)), "builds limit and one run");
    probe_and_check(distinct_keys(32), "builds limit and one run");
    build_set(distinct_keys(2 * KEY_LIMIT), "builds twice the limit");
    probe_and_check(distinct_keys(32), "builds twice the limit");

    // Check a small build answers exactly again
    keys = distinct_keys(100);
    build_set(keys, "builds after overflow");
    probe_and_check(joined(with_neighbours(keys), dropped), "builds after overflow");

    // Repeat each key four times
    values = distinct_keys(150);
    keys.delete();
    foreach (values[index]) begin
      repeat (4) keys.push_back(values[index]);
    end
    build_set(keys, "builds repeated runs");
    probe_and_check(with_neighbours(values), "builds repeated runs");
    $display("builds: longest build %0d cycles", build_cycles_max);
  endtask

  // Probe every fence and every key on every lane after ordered builds
  task automatic test_fences();
    key_list_t keys;
    key_list_t ranked;
    key_list_t fences;
    key_list_t ends;

    watchdog_cycles = 80000;

    // Build 1,024 keys, half in runs of consecutive values
    keys = joined(clustered_keys(512), distinct_keys(512));
    keys.shuffle();
    build_set(keys, "fences");
    ranked = keys;
    ranked.sort();

    // Probe ranks 0, 32, ..., 992, the largest key and both extremes
    for (int rank = 0; rank < KEY_LIMIT; rank += 32) begin
      fences.push_back(ranked[rank]);
    end
    fences.push_back(ranked[KEY_LIMIT - 1]);
    probe_and_check(joined(with_neighbours(fences), '{64'd0, KEY_MAX}), "fences and ends");
    probe_and_check(keys, "fences members");

    // Build 1,024 keys in ascending and in descending order, and probe each with its neighbours
    ranked = distinct_keys(KEY_LIMIT);
    ranked.sort();
    build_set(ranked, "fences ascending");
    probe_and_check(with_neighbours(ranked), "fences ascending");
    ranked.reverse();
    build_set(ranked, "fences descending");
    probe_and_check(with_neighbours(ranked), "fences descending");

    // Build a set that holds both extremes
    ends = '{64'd0, 64'd1, 64'd2, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, KEY_MAX - 1, KEY_MAX};
    keys = joined(ends, distinct_keys(33, ends));
    keys.shuffle();
    build_set(keys, "fences extremes");
    probe_and_check(joined(with_neighbours(ends), keys), "fences extremes");

    // Send every lane in turn
    for (int lane = 0; lane < 8; lane++) begin
      probe_and_check(joined(sample_of(keys, 6), distinct_keys(2)), $sformatf("fences lane %0d", lane), lane);
    end
    if (lanes_seen !== 8'hFF) begin
      fail($sformatf("lanes %b returned, expected all eight", lanes_seen));
    end
  endtask

  // Hold credits back to stand in for longer loops through the top
  // With the credit usable credit_delay cycles after its pulse, the loop is 3 + credit_delay cycles, and 8 credits
  // carry 8 / (3 + credit_delay) probes a cycle, at most one.
  task automatic test_credits();
    key_list_t keys;
    int delays[5] = '{0, 5, 6, 7, 13};
    real rate;
    real expected_rate;
    longint first;
    longint probes;

    watchdog_cycles = 30000;

    keys = distinct_keys(300);
    build_set(keys, "credits");
    foreach (delays[index]) begin
      credit_delay = delays[index];
      first = cycle;
      probes = phase_probes[PHASE_PLAIN];
      probe_and_check(half_members(400), $sformatf("credits delay %0d", credit_delay));
      rate = real'(phase_probes[PHASE_PLAIN] - probes) / real'(phase_last_cycle[PHASE_PLAIN] - first);
      expected_rate = 8.0 / real'(3 + credit_delay);
      if (expected_rate > 1.0) begin
        expected_rate = 1.0;
      end
      $display("credits: delay %0d, %0.3f probes a cycle, %0.3f expected", credit_delay, rate, expected_rate);
      if (rate < expected_rate - 0.02 || rate > expected_rate + 0.02) begin
        fail($sformatf("credits: rate %0.3f with delay %0d, expected %0.3f", rate, credit_delay, expected_rate));
      end
    end

    // Send in random gaps with a random delay
    credit_delay = 2;
    probe_gap_percent = 40;
    probe_and_check(half_members(300), "credits with gaps");
    credit_delay = 0;
    probe_gap_percent = 0;
  endtask

  // Reset the partition in every kind of traffic, and access it in the first cycle allowed afterwards
  task automatic test_resets();
    key_list_t keys;
    key_list_t old_keys;
    int late[3] = '{200, 1100, 1250};

    watchdog_cycles = 70000;

    // Reset while runs arrive, then probe at once
    keys = distinct_keys(KEY_LIMIT);
    run_gap_percent = 50;
    queue_build(keys, "resets loading");
    while (raw_key_count < 400 || state != STATE_LOADING) begin
      @(negedge clk_core);
    end
    pulse_reset(8, "resets loading");
    run_gap_percent = 0;
    queue_probes(sample_of(keys, 8));
    drain("resets loading");
    check_first_access("resets loading");
    old_keys = distinct_keys(64);
    build_set(old_keys, "resets loading rebuild");
    probe_and_check(with_neighbours(old_keys), "resets loading rebuild");

    // Reset during the merge, then start a build at once
    keys = distinct_keys(KEY_LIMIT);
    queue_build(keys, "resets merging");
    while (state != STATE_MERGING) begin
      @(negedge clk_core);
    end
    wait_cycles(3000);
    pulse_reset(1, "resets merging");
    keys = distinct_keys(12);
    build_set(keys, "resets merging rebuild");
    check_first_access("resets merging");
    probe_and_check(joined(with_neighbours(keys), sample_of(old_keys, 8)), "resets merging rebuild");

    // Reset during the padding and the copy of a small build
    foreach (late[index]) begin
      keys = distinct_keys(8);
      queue_build(keys, "resets late merge");
      while (state != STATE_MERGING) begin
        @(negedge clk_core);
      end
      wait_cycles(late[index]);
      pulse_reset(3, $sformatf("resets %0d cycles after the last run", late[index]));
      queue_probes(keys);
      drain("resets late merge");
      check_first_access("resets late merge");
    end

    // Reset with probes in flight, then probe at once
    keys = distinct_keys(200);
    build_set(keys, "resets probing");
    queue_probes(half_members(300));
    wait_cycles(150);
    pulse_reset(16, "resets probing");
    queue_probes(keys[0:7]);
    drain("resets probing");
    check_first_access("resets probing");

    // Reset during a memory test, then start another at once
    build_set(keys, "resets memory test");
    bist_requested = 1'b1;
    while (state != STATE_BIST) begin
      @(negedge clk_core);
    end
    wait_cycles(2000);
    pulse_reset(8, "resets memory test");
    run_bist("resets memory test restart");
    check_first_access("resets memory test");
    probe_and_check(keys[0:15], "resets memory test");

    // Reset a searchable set while idle
    build_set(keys, "resets idle");
    wait_cycles(20);
    pulse_reset(2, "resets idle");
    keys = distinct_keys(40);
    build_set(keys, "resets idle rebuild");
    check_first_access("resets idle");
    probe_and_check(with_neighbours(keys), "resets idle rebuild");
  endtask

  // Run the memory test and check it leaves the set empty
  task automatic test_bist();
    key_list_t keys;

    watchdog_cycles = fault_bank.size() > 0 || bist_mode ? 14000 : 40000;

    // Test the idle partition
    run_bist("bist idle");
    if (bist_mode) begin
      run_bist("bist in bist mode, again");
      return;
    end
    probe_and_check(distinct_keys(16), "bist empty set");
    if (fault_bank.size() > 0) begin
      return;
    end

    // Test over a built set
    keys = distinct_keys(300);
    build_set(keys, "bist over a set");
    probe_and_check(keys[0:31], "bist over a set");
    run_bist("bist over a set");
    probe_and_check(keys[0:31], "bist after the set");

    // Test over an overflowed set, twice in a row
    build_set(distinct_keys(KEY_LIMIT + 8), "bist over an overflow");
    probe_and_check(distinct_keys(16), "bist over an overflow");
    run_bist("bist over an overflow");
    run_bist("bist twice");
    probe_and_check(distinct_keys(16), "bist twice");

    // Build after the test
    keys = distinct_keys(90);
    build_set(keys, "bist then build");
    probe_and_check(with_neighbours(keys), "bist then build");
  endtask

  // Read the bank faults of the run
  // Faults are given as P,B,A,BIT and separated by colons, as the bank model reads them. This bench stands for
  // partition 0.
  task automatic read_faults(string setting);
    string fault;
    int start;
    int partition;
    int bank;
    int address;
    int bit_index;

    start = 0;
    for (int index = 0; index <= setting.len(); index++) begin
      if (index == setting.len() || setting.substr(index, index) == ":") begin
        fault = setting.substr(start, index - 1);
        start = index + 1;
        if ($sscanf(fault, "%d,%d,%d,%d", partition, bank, address, bit_index) != 4) begin
          fail($sformatf("bank fault '%s' is not P,B,A,BIT", fault));
        end
        else if (partition == 0) begin
          fault_bank.push_back(bank);
          fault_address.push_back(address);
          $display("bench: bank fault in bank %0d, address %0d, bit %0d", bank, address, bit_index);
        end
      end
    end
  endtask

  // Run the chosen test
  initial begin
    string fault_setting;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("mode=bist")) begin
      bist_mode = 1'b1;
      test_mode = 1'b1;
    end
    $display("bench: test %s, seed %0d, test_mode %b", test_name, seed, test_mode);
    if ($value$plusargs("bank_fault=%s", fault_setting)) begin
      read_faults(fault_setting);
    end

    power_up();
    case (test_name)
      "workload": test_workload();
      "builds": test_builds();
      "fences": test_fences();
      "credits": test_credits();
      "resets": test_resets();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Settle and check nothing else comes out
    drain("end of run");
    wait_cycles(64);
    drain("end of run");
    $display("bench: %s ended at cycle %0d, %0d results checked, %0d matched", test_name, cycle, results_checked,
             results_matched);
    finish_with_verdict();
  end

endmodule
