// Barmouth-RTF top testbench

module rtf_tb;

  // Register map
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h04;
  localparam bit [7:0] ADDRESS_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_BIST_RESULT = 8'h0C;
  localparam bit [7:0] ADDRESS_BUILD_COUNT = 8'h10;
  localparam bit [7:0] ADDRESS_PROBE_BEATS = 8'h14;
  localparam bit [7:0] ADDRESS_MASK_BEATS = 8'h18;
  localparam bit [7:0] ADDRESS_PROBE_STALLS = 8'h1C;
  localparam bit [7:0] ADDRESS_SCRATCH = 8'h20;
  localparam bit [7:0] ADDRESS_CONFIG = 8'h24;
  localparam bit [31:0] ID_VALUE = 32'h5254_4601;
  localparam bit [31:0] CONTROL_BIST_START = 32'h1;
  localparam bit [31:0] CONTROL_COUNTER_CLEAR = 32'h2;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_ANSWER = -1;
  localparam int OKAY_OR_SLVERR = -2;

  // Set states as STATUS reports them
  localparam int STATE_EMPTY = 0;
  localparam int STATE_BUILDING = 1;
  localparam int STATE_SEARCHABLE = 2;
  localparam int STATE_BIST = 3;

  // Sizes and limits of the block
`ifdef RTF_TB_PARTITIONS
  localparam int PARTITIONS = `RTF_TB_PARTITIONS;
`else
  localparam int PARTITIONS = 8;
`endif
  localparam int KEY_LIMIT = 1024;
  localparam int OUTSTANDING_LIMIT = 32;
  localparam int RESET_HOLD_CYCLES = 8;
  localparam int CORE_RELEASE_CYCLES = 16;
  localparam int CFG_RELEASE_CYCLES = 4;
  localparam int OUTCOME_READ_CYCLES = 2;
  localparam bit [63:0] KEY_MAX = 64'hFFFF_FFFF_FFFF_FFFF;

  // STATUS latencies in core cycles, from the edge of the event to the edge at which STATUS changes
  // A read sees the change when its address is taken at a later edge. Overflow and key_count return over the spine, so
  // they clear this long after the first beat of a build or a memory test start, and overflow rises this long after the
  // beat that brings key 1,025. The state, the flags, the counters and overflow_seen follow a command sooner.
  localparam int BEAT_STATUS_CYCLES = 9;
  localparam int START_STATUS_CYCLES = 8;
  localparam int COMMAND_CYCLES = 2;

  // Waiting limits in core cycles
  localparam int BUILD_WAIT = 16000;
  localparam int DRAIN_WAIT = 4000;
  localparam int BIST_WAIT = 8000;

  typedef struct {
    bit [255:0] data;
    bit         last;
    bit         first;
    bit         aligned;
  } build_beat_t;

  typedef struct {
    bit [511:0] data;
    bit [15:0]  tag;
    int         phase;
  } probe_beat_t;

  typedef struct {
    bit [7:0]  mask;
    bit [15:0] tag;
    longint    accept_cycle;
    int        phase;
  } expected_mask_t;

  typedef bit [63:0] key_list_t[$];
  typedef int offset_list_t[$];

  // Traffic phases with their own figures
  localparam int PHASE_PLAIN = 0;
  localparam int PHASE_SUSTAINED = 1;
  localparam int PHASE_VIRUS = 2;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real period_ns = 0.8889;
  longint cycle = 0;

  // Build stream
  logic         s_build_tvalid = 1'b0;
  logic         s_build_tready;
  logic [255:0] s_build_tdata = '0;
  logic         s_build_tlast = 1'b0;

  // Probe stream
  logic         s_probe_tvalid = 1'b0;
  logic         s_probe_tready;
  logic [511:0] s_probe_tdata = '0;
  logic [15:0]  s_probe_tuser = '0;

  // Mask and bounds streams
  logic         m_mask_tvalid;
  logic         m_mask_tready = 1'b0;
  logic [7:0]   m_mask_tdata;
  logic [15:0]  m_mask_tuser;
  logic         m_bounds_tvalid;
  logic         m_bounds_tready = 1'b0;
  logic [127:0] m_bounds_tdata;

  // Register port
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // Test ports
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [147:0] scan_in = '0;
  logic [147:0] scan_out;

  // Build the block at another partition count outside sign-off
`ifdef RTF_TB_PARTITIONS
  rtf_top #(.PARTITIONS(PARTITIONS)) dut (
`else
  rtf_top dut (
`endif
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .s_build_tvalid  (s_build_tvalid),
    .s_build_tready  (s_build_tready),
    .s_build_tdata   (s_build_tdata),
    .s_build_tlast   (s_build_tlast),
    .s_probe_tvalid  (s_probe_tvalid),
    .s_probe_tready  (s_probe_tready),
    .s_probe_tdata   (s_probe_tdata),
    .s_probe_tuser   (s_probe_tuser),
    .m_mask_tvalid   (m_mask_tvalid),
    .m_mask_tready   (m_mask_tready),
    .m_mask_tdata    (m_mask_tdata),
    .m_mask_tuser    (m_mask_tuser),
    .m_bounds_tvalid (m_bounds_tvalid),
    .m_bounds_tready (m_bounds_tready),
    .m_bounds_tdata  (m_bounds_tdata),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  int     error_count = 0;
  longint watchdog_cycles = 100000;

  // Memory test mode and injected bank faults
  bit     bist_mode = 1'b0;
  bit     fault_planted = 1'b0;
  int     fault_partition[$];
  int     fault_bank[$];
  int     fault_address[$];

  // Stimulus queues and policies
  build_beat_t build_queue[$];
  probe_beat_t probe_queue[$];
  bit     build_presented = 1'b0;
  bit     probe_presented = 1'b0;
  int     build_gap_percent = 0;
  int     probe_gap_percent = 0;
  int     mask_ready_percent = 100;
  int     bounds_ready_percent = 100;
  bit     mask_ready_hold_low = 1'b0;
  bit     bounds_ready_hold_low = 1'b0;
  bit     streams_started = 1'b0;
  bit     collision_on_purpose = 1'b0;
  int     register_delay_percent = 25;

  // Reference set
  bit          set_member[bit [63:0]];
  bit          pending_member[bit [63:0]];
  key_list_t   member_list;
  int          set_state = STATE_EMPTY;
  bit          set_overflow = 1'b0;
  bit          build_open = 1'b0;
  int          raw_key_count = 0;
  bit [63:0]   build_minimum = '0;
  bit [63:0]   build_maximum = '0;
  longint      last_beat_cycle = 0;
  longint      build_cycles = 0;
  int          builds_searchable = 0;

  // STATUS fields that follow their events
  bit          status_overflow = 1'b0;
  int          status_key_count = 0;
  bit          overflow_seen = 1'b0;
  longint      first_beat_cycle = 0;
  longint      overflow_beat_cycle = 0;
  longint      set_clear_cycle = 0;
  longint      overflow_rise_cycle = 0;
  longint      start_act_cycle = 0;
  longint      seen_clear_cycle = 0;
  longint      control_write_cycle = 0;
  bit          write_address_seen = 1'b0;
  bit          write_data_seen = 1'b0;
  bit [7:0]    write_address_word = '0;
  bit [31:0]   write_data_word = '0;
  bit [31:0]   status_at_read = '0;
  longint      status_read_cycle = 0;

  // Expected outputs
  expected_mask_t expected_masks[$];
  bit [127:0]     expected_bounds[$];
  bit             head_valid_seen = 1'b0;
  bit             over_limit = 1'b0;

  // Bench event counts
  bit [31:0] count_builds = '0;
  bit [31:0] count_probe_beats = '0;
  bit [31:0] count_mask_beats = '0;
  bit [31:0] count_probe_stalls = '0;
  int        stalls_uncertain = 0;
  bit        core_open = 1'b0;

  // Expected memory test flags
  bit        bist_done_flag = 1'b0;
  bit        bist_fail_flag = 1'b0;
  bit        bist_rejected_flag = 1'b0;
  bit [31:0] bist_result_word = '0;
  bit        bist_window = 1'b0;
  longint    bist_window_start = 0;
  longint    bist_ready_cycle = 0;

  // Phase figures
  longint phase_beats[3] = '{0, 0, 0};
  longint phase_first_cycle[3] = '{0, 0, 0};
  longint phase_last_cycle[3] = '{0, 0, 0};
  longint phase_latency_max[3] = '{0, 0, 0};
  real    virus_start_ns = 0.0;
  real    virus_end_ns = 0.0;
  bit     virus_started = 1'b0;

  // Core reset tracking
  bit     outputs_judged = 1'b0;
  bit     core_reset_low = 1'b1;
  bit     core_reset_low_before = 1'b1;
  longint core_reset_cycle = 1;
  longint core_quiet_until = RESET_HOLD_CYCLES + 1;
  longint core_release_cycle = 0;
  bit     build_valid_before = 1'b0;
  bit     build_ready_before = 1'b0;

  // Register port tracking
  longint cfg_edge = 0;
  bit     cfg_reset_low = 1'b1;
  bit     cfg_reset_low_before = 1'b1;
  longint cfg_reset_edge = 1;
  longint cfg_quiet_until = 2;
  bit     cfg_judged = 1'b0;
  longint cfg_release_edge = 0;
  longint read_accept_edge = 0;

  // Stability tracking
  bit         build_holding = 1'b0;
  bit [256:0] build_holding_word = '0;
  bit         probe_holding = 1'b0;
  bit [527:0] probe_holding_word = '0;
  bit         mask_waiting = 1'b0;
  bit [23:0]  mask_waiting_word = '0;
  bit         bounds_waiting = 1'b0;
  bit [127:0] bounds_waiting_word = '0;
  bit         write_response_waiting = 1'b0;
  bit [1:0]   write_response_word = '0;
  bit         read_response_waiting = 1'b0;
  bit [33:0]  read_response_word = '0;

  // Generate the clocks
  // Change both clocks in one time step, because clk_cfg must rise exactly with every other clk_core edge. The high
  // phase is rounded down to whole picoseconds and the low phase gets the rest, which keeps the period exact.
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
      clk_cfg = ~clk_cfg;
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

  // Compute a probe beat's expected mask
  function automatic bit [7:0] mask_of(bit [511:0] data);
    bit [7:0] mask;

    mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (set_state == STATE_SEARCHABLE) begin
        mask[lane] = set_overflow || set_member.exists(data[64 * lane +: 64]);
      end
    end
    return mask;
  endfunction

  // Watch the core streams
  always @(posedge clk_core) begin
    bit reset_edge;
    bit [7:0] mask;
    expected_mask_t expected;

    core_reset_low_before = core_reset_low;
    core_reset_low = (rst_core_n !== 1'b1);
    reset_edge = core_reset_low && !core_reset_low_before;

    // Open or stretch the reset window
    if (reset_edge) begin
      core_reset_cycle = cycle;
      core_quiet_until = cycle + RESET_HOLD_CYCLES;
      core_release_cycle = 0;
    end
    if (core_reset_low && core_quiet_until < cycle + 1) begin
      core_quiet_until = cycle + 1;
    end
    if (!core_reset_low && core_reset_low_before) begin
      core_release_cycle = cycle;
    end

    // Start judging once the first reset has acted
    if (!outputs_judged && cycle > core_reset_cycle) begin
      outputs_judged = 1'b1;
    end

    if (outputs_judged) begin
      // Check the reset window
      if (cycle > core_reset_cycle && cycle <= core_quiet_until) begin
        if (s_build_tready !== 1'b0 || s_probe_tready !== 1'b0 || m_mask_tvalid !== 1'b0 || m_bounds_tvalid !== 1'b0) begin
          fail($sformatf("core reset %0d cycles old: build ready %b, probe ready %b, mask valid %b, bounds valid %b",
                         cycle - core_reset_cycle, s_build_tready, s_probe_tready, m_mask_tvalid, m_bounds_tvalid));
        end
      end

      // Check the control outputs are known
      if ($isunknown({s_build_tready, s_probe_tready, m_mask_tvalid, m_bounds_tvalid})) begin
        fail($sformatf("unknown stream control: build ready %b, probe ready %b, mask valid %b, bounds valid %b",
                       s_build_tready, s_probe_tready, m_mask_tvalid, m_bounds_tvalid));
      end
      if (m_mask_tvalid === 1'b1 && $isunknown({m_mask_tdata, m_mask_tuser})) begin
        fail($sformatf("unknown mask beat %h tag %h", m_mask_tdata, m_mask_tuser));
      end
      if (m_bounds_tvalid === 1'b1 && $isunknown(m_bounds_tdata)) begin
        fail($sformatf("unknown bounds %h", m_bounds_tdata));
      end

      // Check the two slave streams are never ready together
      if (s_build_tready === 1'b1 && s_probe_tready === 1'b1) begin
        fail("s_build_tready and s_probe_tready are high in the same cycle");
      end

      // Check the probe port shuts once a build is presented
      if (build_valid_before && s_probe_tready === 1'b1) begin
        fail("s_probe_tready high in the cycle after s_build_tvalid was seen high");
      end

      // Check the build port opens only for a presented build
      if (s_build_tready === 1'b1 && !build_ready_before && !build_valid_before) begin
        fail("s_build_tready rose before s_build_tvalid was seen high");
      end

      // Check the ports open after a core reset
      if (core_release_cycle != 0 && !core_open && cycle > core_release_cycle + CORE_RELEASE_CYCLES + 3) begin
        fail($sformatf("no stream port open %0d cycles after the core reset pin rose", cycle - core_release_cycle));
        core_release_cycle = 0;
      end

      // Check the bench holds its own beats until taken
      if (build_holding && !core_reset_low && !core_reset_low_before) begin
        if (s_build_tvalid !== 1'b1 || {s_build_tlast, s_build_tdata} !== build_holding_word) begin
          fail("bench rule: build beat changed before it was taken");
        end
      end
      if (probe_holding && !core_reset_low && !core_reset_low_before) begin
        if (s_probe_tvalid !== 1'b1 || {s_probe_tuser, s_probe_tdata} !== probe_holding_word) begin
          fail("bench rule: probe beat changed before it was taken");
        end
      end
      build_holding = s_build_tvalid && s_build_tready !== 1'b1;
      build_holding_word = {s_build_tlast, s_build_tdata};
      probe_holding = s_probe_tvalid && s_probe_tready !== 1'b1;
      probe_holding_word = {s_probe_tuser, s_probe_tdata};

      // Check held outputs stay put
      if (mask_waiting && !core_reset_low && !core_reset_low_before) begin
        if (m_mask_tvalid !== 1'b1 || {m_mask_tdata, m_mask_tuser} !== mask_waiting_word) begin
          fail($sformatf("mask beat %h changed to valid %b beat %h while not taken", mask_waiting_word, m_mask_tvalid,
                         {m_mask_tdata, m_mask_tuser}));
        end
      end
      if (bounds_waiting && !core_reset_low && !core_reset_low_before) begin
        if (m_bounds_tvalid !== 1'b1 || m_bounds_tdata !== bounds_waiting_word) begin
          fail($sformatf("bounds %h changed to valid %b bounds %h while not taken", bounds_waiting_word, m_bounds_tvalid,
                         m_bounds_tdata));
        end
      end
      build_valid_before = s_build_tvalid && !core_reset_low;
      build_ready_before = s_build_tready === 1'b1;
      mask_waiting = (m_mask_tvalid === 1'b1 && m_mask_tready !== 1'b1);
      mask_waiting_word = {m_mask_tdata, m_mask_tuser};
      bounds_waiting = (m_bounds_tvalid === 1'b1 && m_bounds_tready !== 1'b1);
      bounds_waiting_word = m_bounds_tdata;

      // Note the set is searchable
      // Treat the opening of the probe port as the end of the build, because a beat taken at that edge is answered from
      // the new set.
      if (set_state == STATE_BUILDING && s_probe_tready === 1'b1) begin
        if (build_open) begin
          fail("s_probe_tready high between the first and the last beat of a build");
        end
        else begin
          set_state = STATE_SEARCHABLE;
          status_key_count = set_member.size();
          build_cycles = cycle - last_beat_cycle;
          builds_searchable = builds_searchable + 1;
        end
      end

      // Take a probe beat
      if (s_probe_tvalid && s_probe_tready === 1'b1) begin
        if (set_state == STATE_BUILDING) begin
          fail($sformatf("probe beat tag %h accepted during a build", s_probe_tuser));
        end
        mask = mask_of(s_probe_tdata);
        expected_masks.push_back('{mask, s_probe_tuser, cycle, probe_queue.size() > 0 ? probe_queue[0].phase : PHASE_PLAIN});
        count_probe_beats = count_probe_beats + 1;
        if (probe_queue.size() > 0) begin
          note_phase(probe_queue[0].phase);
          void'(probe_queue.pop_front());
        end
        probe_presented = 1'b0;
      end

      // Count probe stalls
      // Keep stalls between the reset pin rising and the ports opening apart, because the counters may start counting
      // in any of those cycles.
      if (s_build_tready === 1'b1 || s_probe_tready === 1'b1) begin
        core_open = 1'b1;
      end
      if (s_probe_tvalid && s_probe_tready !== 1'b1 && !core_reset_low && cycle > core_quiet_until) begin
        if (core_open) begin
          count_probe_stalls = count_probe_stalls + 1;
        end
        else begin
          stalls_uncertain = stalls_uncertain + 1;
        end
      end

      // Take a build beat
      if (s_build_tvalid && s_build_tready === 1'b1) begin
        take_build_beat(s_build_tdata, s_build_tlast);
        if (build_queue.size() > 0) begin
          void'(build_queue.pop_front());
        end
        build_presented = 1'b0;
      end

      // Time the head mask
      if (m_mask_tvalid === 1'b1 && expected_masks.size() > 0 && !head_valid_seen) begin
        head_valid_seen = 1'b1;
        expected = expected_masks[0];
        if (cycle - expected.accept_cycle > phase_latency_max[expected.phase]) begin
          phase_latency_max[expected.phase] = cycle - expected.accept_cycle;
        end
        if (expected.phase == PHASE_VIRUS && !virus_started) begin
          virus_started = 1'b1;
          virus_start_ns = $realtime;
        end
      end

      // Check a mask beat
      if (m_mask_tvalid === 1'b1 && m_mask_tready) begin
        if (expected_masks.size() == 0) begin
          fail($sformatf("mask %h tag %h with no probe beat outstanding", m_mask_tdata, m_mask_tuser));
        end
        else begin
          expected = expected_masks.pop_front();
          if (m_mask_tdata !== expected.mask || m_mask_tuser !== expected.tag) begin
            fail($sformatf("mask %h tag %h, expected mask %h tag %h (beat accepted at cycle %0d)", m_mask_tdata, m_mask_tuser,
                           expected.mask, expected.tag, expected.accept_cycle));
          end
        end
        head_valid_seen = 1'b0;
        count_mask_beats = count_mask_beats + 1;
      end

      // Check the beats waiting for their masks
      if (expected_masks.size() > OUTSTANDING_LIMIT && !over_limit) begin
        fail($sformatf("%0d probe beats wait for their masks, more than %0d (newest tag %h, m_mask_tready %b)",
                       expected_masks.size(), OUTSTANDING_LIMIT, expected_masks[expected_masks.size() - 1].tag, m_mask_tready));
      end
      over_limit = expected_masks.size() > OUTSTANDING_LIMIT;

      // Check the bounds
      if (m_bounds_tvalid === 1'b1 && m_bounds_tready) begin
        if (expected_bounds.size() == 0) begin
          fail($sformatf("bounds %h with no build finished", m_bounds_tdata));
        end
        else if (m_bounds_tdata !== expected_bounds[0]) begin
          fail($sformatf("bounds max %h min %h, expected max %h min %h", m_bounds_tdata[127:64], m_bounds_tdata[63:0],
                         expected_bounds[0][127:64], expected_bounds[0][63:0]));
          void'(expected_bounds.pop_front());
        end
        else begin
          void'(expected_bounds.pop_front());
        end
      end

      // Note stream ports open during a memory test
      if (bist_window && cycle > bist_window_start && bist_ready_cycle == 0) begin
        if (s_build_tready === 1'b1 || s_probe_tready === 1'b1) begin
          bist_ready_cycle = cycle;
        end
      end
    end

    // Apply the STATUS changes that are due
    apply_status_changes();

    // Note the register transfers of a clk_cfg edge
    // clk_cfg has already risen when this block runs, because the clock process changes both clocks in one step.
    if (clk_cfg === 1'b1) begin
      note_register_transfers();
    end

    // Forget all core traffic at a core reset
    if (reset_edge) begin
      forget_core_state();
    end
  end

  // Apply the STATUS changes that are due
  // A change that the core makes at edge N is seen from edge N + 1, which is when the core watcher applies it.
  task automatic apply_status_changes();
    if (start_act_cycle != 0 && cycle > start_act_cycle) begin
      set_state = STATE_BIST;
      set_member.delete();
      member_list.delete();
      set_overflow = 1'b0;
      bist_done_flag = 1'b0;
      bist_fail_flag = 1'b0;
      bist_rejected_flag = 1'b0;
      start_act_cycle = 0;
    end
    if (set_clear_cycle != 0 && cycle > set_clear_cycle) begin
      status_overflow = 1'b0;
      status_key_count = 0;
      set_clear_cycle = 0;
    end
    if (overflow_rise_cycle != 0 && cycle > overflow_rise_cycle) begin
      status_overflow = 1'b1;
      overflow_rise_cycle = 0;
    end

    // Clear overflow_seen before setting it, so that a clear while overflow holds leaves it set
    if (seen_clear_cycle != 0 && cycle > seen_clear_cycle) begin
      overflow_seen = 1'b0;
      seen_clear_cycle = 0;
    end
    if (status_overflow) begin
      overflow_seen = 1'b1;
    end
  endtask

  // Note a read's reference and a CONTROL write at a clk_cfg edge
  // A write takes effect at the edge of its later address or data transfer.
  task automatic note_register_transfers();
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      status_at_read = status_word(m_bounds_tvalid === 1'b1);
      status_read_cycle = cycle;
    end
    if (rst_cfg_n !== 1'b1) begin
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      return;
    end
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      write_address_seen = 1'b1;
      write_address_word = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      write_data_seen = 1'b1;
      write_data_word = s_axil_wdata;
    end
    if (write_address_seen && write_data_seen) begin
      if (write_address_word == ADDRESS_CONTROL) begin
        control_write_cycle = cycle;
        if ((write_data_word & CONTROL_COUNTER_CLEAR) != 0) begin
          seen_clear_cycle = cycle + COMMAND_CYCLES;
        end
      end
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
    end
  endtask

  // Record a sustained or virus beat
  task automatic note_phase(int phase);
    if (phase_beats[phase] == 0) begin
      phase_first_cycle[phase] = cycle;
    end
    phase_beats[phase] = phase_beats[phase] + 1;
    phase_last_cycle[phase] = cycle;
    if (phase == PHASE_VIRUS) begin
      virus_end_ns = $realtime;
    end
  endtask

  // Add one build beat to the reference
  task automatic take_build_beat(bit [255:0] data, bit last);
    bit [63:0] key;

    if (!build_open) begin
      build_open = 1'b1;
      set_state = STATE_BUILDING;
      raw_key_count = 0;
      build_minimum = KEY_MAX;
      build_maximum = '0;
      pending_member.delete();
      first_beat_cycle = cycle;
      set_clear_cycle = cycle + BEAT_STATUS_CYCLES;
    end
    if (raw_key_count == KEY_LIMIT) begin
      overflow_beat_cycle = cycle;
      overflow_rise_cycle = cycle + BEAT_STATUS_CYCLES;
    end
    for (int lane = 0; lane < 4; lane++) begin
      key = data[64 * lane +: 64];
      raw_key_count = raw_key_count + 1;
      if (key < build_minimum) begin
        build_minimum = key;
      end
      if (key > build_maximum) begin
        build_maximum = key;
      end
      if (raw_key_count <= KEY_LIMIT) begin
        pending_member[key] = 1'b1;
      end
    end

    // Close the build at its last beat
    if (last) begin
      build_open = 1'b0;
      last_beat_cycle = cycle;
      set_member = pending_member;
      set_overflow = raw_key_count > KEY_LIMIT;
      member_list.delete();
      foreach (set_member[member]) begin
        member_list.push_back(member);
      end
      expected_bounds.push_back({build_maximum, build_minimum});
      count_builds = count_builds + 1;
    end
  endtask

  // Clear the reference at a core reset
  task automatic forget_core_state();
    expected_masks.delete();
    expected_bounds.delete();
    build_queue.delete();
    probe_queue.delete();
    build_presented = 1'b0;
    probe_presented = 1'b0;
    head_valid_seen = 1'b0;
    mask_waiting = 1'b0;
    bounds_waiting = 1'b0;
    set_member.delete();
    member_list.delete();
    set_state = STATE_EMPTY;
    set_overflow = 1'b0;
    build_open = 1'b0;
    status_overflow = 1'b0;
    status_key_count = 0;
    overflow_seen = 1'b0;
    set_clear_cycle = 0;
    overflow_rise_cycle = 0;
    start_act_cycle = 0;
    seen_clear_cycle = 0;
    count_builds = '0;
    count_probe_beats = '0;
    count_mask_beats = '0;
    count_probe_stalls = '0;
    stalls_uncertain = 0;
    core_open = 1'b0;
    bist_done_flag = 1'b0;
    bist_fail_flag = 1'b0;
    bist_rejected_flag = 1'b0;
    bist_result_word = '0;
    bist_window = 1'b0;
  endtask

  // Drive the core streams
  // Change inputs at the falling edge, half a cycle away from every sampling edge.
  always @(negedge clk_core) begin
    // Present the next build beat
    // The beat that brings key 1,025 goes out only when the next core edge is a clk_cfg edge, so that the first edge at
    // which STATUS shows overflow is one too and a read can be placed there.
    if (!build_presented && build_queue.size() > 0 && !chance(build_gap_percent) &&
        !(build_queue[0].aligned && clk_cfg !== 1'b0)) begin
      if (build_queue[0].first) begin
        check_build_start();
      end
      build_presented = 1'b1;
    end
    s_build_tvalid <= build_presented;
    if (build_presented) begin
      s_build_tdata <= build_queue[0].data;
      s_build_tlast <= build_queue[0].last;
    end

    // Present the next probe beat
    if (!probe_presented && probe_queue.size() > 0 && !chance(probe_gap_percent)) begin
      probe_presented = 1'b1;
    end
    s_probe_tvalid <= probe_presented;
    if (probe_presented) begin
      s_probe_tdata <= probe_queue[0].data;
      s_probe_tuser <= probe_queue[0].tag;
    end

    // Draw the master readies
    if (streams_started) begin
      m_mask_tready <= !mask_ready_hold_low && chance(mask_ready_percent);
      m_bounds_tready <= !bounds_ready_hold_low && chance(bounds_ready_percent);
    end
  end

  // Check the bench keeps the build rule
  // The next build may start only after the bounds of the last one are taken and its last probe beat is accepted.
  task automatic check_build_start();
    if (expected_bounds.size() > 0 || (m_bounds_tvalid === 1'b1 && !core_reset_low)) begin
      fail("bench rule: build presented before the previous bounds were taken");
    end
    if ((probe_presented || probe_queue.size() > 0) && !collision_on_purpose) begin
      fail("bench rule: build presented before the last probe beat was accepted");
    end
  endtask

  // Watch the register port
  always @(posedge clk_cfg) begin
    bit reset_edge;

    cfg_edge = cfg_edge + 1;
    cfg_reset_low_before = cfg_reset_low;
    cfg_reset_low = (rst_cfg_n !== 1'b1);
    reset_edge = cfg_reset_low && !cfg_reset_low_before;
    if (reset_edge) begin
      cfg_reset_edge = cfg_edge;
    end
    if (cfg_reset_low) begin
      cfg_quiet_until = cfg_edge + 1;
    end
    if (!cfg_reset_low && cfg_reset_low_before) begin
      cfg_release_edge = cfg_edge;
    end
    if (!cfg_judged && cfg_edge > cfg_reset_edge) begin
      cfg_judged = 1'b1;
    end

    if (cfg_judged) begin
      // Check the port is shut in reset
      if (cfg_edge > cfg_reset_edge && cfg_edge <= cfg_quiet_until) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
            s_axil_rvalid !== 1'b0) begin
          fail($sformatf("register port in reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                         s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
      end

      // Check the control outputs are known
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail($sformatf("unknown register port control: awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                       s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
        fail("unknown write response");
      end
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp})) begin
        fail($sformatf("unknown read data %h response %b", s_axil_rdata, s_axil_rresp));
      end

      // Check held responses stay put
      if (write_response_waiting && !cfg_reset_low && !cfg_reset_low_before) begin
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== write_response_word) begin
          fail("write response changed while not taken");
        end
      end
      if (read_response_waiting && !cfg_reset_low && !cfg_reset_low_before) begin
        if (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== read_response_word) begin
          fail($sformatf("read response %h changed to %h while not taken", read_response_word, {s_axil_rresp, s_axil_rdata}));
        end
      end
      write_response_waiting = (s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1);
      write_response_word = s_axil_bresp;
      read_response_waiting = (s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1);
      read_response_word = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Register port master

  // Write one register
  // The response is NO_ANSWER when a register port reset cut the access short.
  task automatic write_register(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe, output int response);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int waited;

    address_done = 1'b0;
    data_done = 1'b0;
    address_delay = chance(register_delay_percent) ? $urandom_range(2, 1) : 0;
    data_delay = (address_delay == 0 && chance(register_delay_percent)) ? $urandom_range(2, 1) : 0;
    waited = 0;
    response = NO_ANSWER;

    // Present the address and the data
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (address_delay == 0);
    s_axil_wvalid = (data_delay == 0);
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        drop_register_requests();
        return;
      end
      if (s_axil_bvalid === 1'b1) begin
        fail("write response before the address and data were both accepted");
      end
      address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
      data_done = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      @(negedge clk_core);
      s_axil_awvalid = !address_done && address_delay == 0;
      s_axil_wvalid = !data_done && data_delay == 0;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("write to %h not accepted", address));
        drop_register_requests();
        return;
      end
    end

    // Take the response
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        drop_register_requests();
        return;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response = s_axil_bresp;
      end
      @(negedge clk_core);
      s_axil_bready = (s_axil_bvalid === 1'b1) && response == NO_ANSWER && chance(60);
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("no write response from %h", address));
        drop_register_requests();
        return;
      end
    end while (response == NO_ANSWER);
    s_axil_bready = 1'b0;
  endtask

  // Read one register
  task automatic read_register(input bit [7:0] address, output bit [31:0] data, output int response);
    bit address_done;
    int waited;

    address_done = 1'b0;
    waited = 0;
    data = '0;
    response = NO_ANSWER;

    // Present the address
    @(negedge clk_core);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!address_done) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        drop_register_requests();
        return;
      end
      if (s_axil_rvalid === 1'b1) begin
        fail("read data before the address was accepted");
      end
      address_done = s_axil_arready === 1'b1;
      @(negedge clk_core);
      s_axil_arvalid = !address_done;
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("read of %h not accepted", address));
        drop_register_requests();
        return;
      end
    end

    // Take the data
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        drop_register_requests();
        return;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(negedge clk_core);
      s_axil_rready = (s_axil_rvalid === 1'b1) && response == NO_ANSWER && chance(60);
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("no read data from %h", address));
        drop_register_requests();
        return;
      end
    end while (response == NO_ANSWER);
    s_axil_rready = 1'b0;
  endtask

  // Drop every register request
  task automatic drop_register_requests();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Read a register and check its value
  task automatic expect_register(string label, bit [7:0] address, bit [31:0] expected, bit [31:0] care = '1,
                                 int expected_response = OKAY);
    bit [31:0] data;
    int response;

    read_register(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("%s: read of %h answered %0d, expected %0d", label, address, response, expected_response));
    end
    else if ((data & care) !== (expected & care)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h, bits %h differ)", label, address, data, expected, care,
                     (data ^ expected) & care));
    end
  endtask

  // Write a register and check the response
  task automatic expect_write(string label, bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                              int expected_response = OKAY);
    int response;

    write_register(address, data, strobe, response);
    if (response !== expected_response) begin
      fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", label, data, address, response, expected_response));
    end
  endtask

  // Compose the expected STATUS word
  function automatic bit [31:0] status_word(bit bounds_pending);
    bit [31:0] word;

    word = '0;
    word[1:0] = 2'(set_state);
    word[2] = status_overflow;
    word[3] = set_state == STATE_BIST;
    word[4] = bist_done_flag;
    word[5] = bist_fail_flag;
    word[6] = bist_rejected_flag;
    word[7] = bounds_pending;
    word[8] = status_overflow || overflow_seen;
    word[26:16] = 11'(status_key_count);
    return word;
  endfunction

  // Check STATUS against the reference
  task automatic check_status(string label);
    expect_register({label, ", STATUS"}, ADDRESS_STATUS, status_word(expected_bounds.size() > 0));
  endtask

  // Check the event counters against the bench's counts
  task automatic check_counters(string label);
    bit [31:0] data;
    int response;

    $display("%s: counters: %0d builds, %0d probe beats, %0d mask beats, %0d stall cycles", label, count_builds,
             count_probe_beats, count_mask_beats, count_probe_stalls);
    expect_register({label, ", BUILD_COUNT"}, ADDRESS_BUILD_COUNT, count_builds);
    expect_register({label, ", PROBE_BEATS"}, ADDRESS_PROBE_BEATS, count_probe_beats);
    expect_register({label, ", MASK_BEATS"}, ADDRESS_MASK_BEATS, count_mask_beats);
    read_register(ADDRESS_PROBE_STALLS, data, response);
    if (response != OKAY || data < count_probe_stalls || data > count_probe_stalls + 32'(stalls_uncertain)) begin
      fail($sformatf("%s, PROBE_STALLS: reads %0d with response %0d, expected %0d to %0d", label, data, response, count_probe_stalls,
                     count_probe_stalls + 32'(stalls_uncertain)));
    end
  endtask

  // Read STATUS with its address taken at the first clk_cfg edge from a core cycle on
  // The address goes out three core cycles before that edge, because the port raises s_axil_arready one clk_cfg cycle
  // after it sees s_axil_arvalid. At a falling core edge clk_cfg reads 0 when the next core edge is a clk_cfg edge. The
  // data are checked against the reference that the core watcher noted at the edge, and with hold_until set
  // s_axil_rready stays low until that cycle while the data must not change.
  task automatic status_read_at(string label, longint target, longint hold_until, longint event_cycle,
                                int expected_response, output int response);
    bit [31:0] data;
    bit [31:0] expected;
    bit [33:0] held_word;
    longint read_cycle;
    int waited;

    response = NO_ANSWER;

    // Present the address in time for the edge
    while (clk_core !== 1'b0 || cycle < target - 3 || clk_cfg !== 1'b0) begin
      @(negedge clk_core);
    end
    s_axil_araddr = ADDRESS_STATUS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (hold_until == 0);
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited = waited + 1;
      if (waited > 20) begin
        fail($sformatf("%s: STATUS read not accepted", label));
        drop_register_requests();
        return;
      end
    end while (s_axil_arready !== 1'b1);
    read_cycle = cycle;
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    expected = status_at_read;
    if (status_read_cycle != read_cycle) begin
      fail($sformatf("bench rule: %s: no STATUS reference noted at cycle %0d", label, read_cycle));
    end
    if (read_cycle < target || read_cycle >= target + 2) begin
      fail($sformatf("bench rule: %s: address taken at cycle %0d, not at the first clk_cfg edge from cycle %0d", label,
                     read_cycle, target));
    end

    // Hold the data while STATUS changes behind them
    if (hold_until != 0) begin
      while (s_axil_rvalid !== 1'b1) begin
        @(negedge clk_core);
      end
      held_word = {s_axil_rresp, s_axil_rdata};
      while (cycle < hold_until) begin
        @(negedge clk_core);
        if (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_word) begin
          fail($sformatf("%s: read data %h changed to valid %b data %h while s_axil_rready was low", label, held_word,
                         s_axil_rvalid, {s_axil_rresp, s_axil_rdata}));
        end
      end
      s_axil_rready = 1'b1;
    end

    // Take the data
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited = waited + 1;
      if (waited > 20) begin
        fail($sformatf("%s: no STATUS read data", label));
        drop_register_requests();
        return;
      end
    end while (!(s_axil_rvalid === 1'b1 && s_axil_rready));
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk_core);
    s_axil_rready = 1'b0;

    // Check the response, then every bit
    $display("%s: STATUS read at cycle %0d, %0d cycles after cycle %0d, answered %0d with %h", label, read_cycle,
             read_cycle - event_cycle, event_cycle, response, data);
    if (response == SLVERR) begin
      expected = '0;
    end
    if (expected_response == OKAY_OR_SLVERR && (response == OKAY || response == SLVERR)) begin
      expected_response = response;
    end
    if (response != expected_response) begin
      fail($sformatf("%s: STATUS read at cycle %0d answered %0d, expected %0d", label, read_cycle, response,
                     expected_response));
    end
    else if (data !== expected) begin
      fail($sformatf("%s: STATUS reads %h at cycle %0d, %0d cycles after cycle %0d, expected %h (bits %h differ)", label,
                     data, read_cycle, read_cycle - event_cycle, event_cycle, expected, data ^ expected));
    end
  endtask

  // Write CONTROL and read STATUS at clk_cfg offsets from the edge at which the write takes effect
  // The write goes out with no delay just after a rising clk_cfg edge, so it takes effect four core cycles later.
  task automatic control_with_status_reads(string label, bit [31:0] control, offset_list_t offsets);
    bit address_done;
    bit data_done;
    longint write_cycle;
    longint taken_cycle;
    int write_response;
    int response;

    address_done = 1'b0;
    data_done = 1'b0;
    taken_cycle = 0;
    write_response = NO_ANSWER;
    wait_cfg_phase();
    write_cycle = cycle + 4;
    fork
      begin
        // Write and take the response
        s_axil_awaddr = ADDRESS_CONTROL;
        s_axil_wdata = control;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        while (!(address_done && data_done) && cycle < write_cycle + 20) begin
          @(posedge clk_cfg);
          address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
          data_done = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
          if (address_done && data_done) begin
            taken_cycle = cycle;
            if ((control & CONTROL_BIST_START) != 0) begin
              note_bist_start(taken_cycle);
            end
          end
          @(negedge clk_core);
          s_axil_awvalid = !address_done;
          s_axil_wvalid = !data_done;
        end
        while (write_response == NO_ANSWER && cycle < write_cycle + 40) begin
          @(posedge clk_cfg);
          if (s_axil_bvalid === 1'b1) begin
            write_response = s_axil_bresp;
          end
        end
        @(negedge clk_core);
        s_axil_bready = 1'b0;
      end
      begin
        // Read at each offset
        foreach (offsets[index]) begin
          status_read_at($sformatf("%s, offset %0d", label, offsets[index]), write_cycle + 2 * offsets[index], 0,
                         write_cycle, OKAY, response);
        end
      end
    join
    if (taken_cycle != write_cycle) begin
      fail($sformatf("bench rule: %s: CONTROL write took effect at cycle %0d, not %0d", label, taken_cycle, write_cycle));
    end
    if (write_response !== OKAY) begin
      fail($sformatf("%s: CONTROL write of %h answered %0d", label, control, write_response));
    end
  endtask

  // Stream sequences

  // Wait for a number of core cycles
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Queue a build of raw keys
  task automatic start_build(key_list_t keys, string label);
    build_beat_t beat;
    int beats;
    int waited;

    if (keys.size() % 4 != 0) begin
      fail($sformatf("%s: %0d keys do not fill whole beats", label, keys.size()));
    end

    // Wait until the bounds are taken and the probes accepted
    waited = 0;
    while (expected_bounds.size() > 0 || probe_presented || probe_queue.size() > 0) begin
      if (collision_on_purpose && expected_bounds.size() == 0) begin
        break;
      end
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > DRAIN_WAIT) begin
        fail($sformatf("%s: bounds or probes still outstanding before the build", label));
        break;
      end
    end

    beats = keys.size() / 4;
    for (int index = 0; index < beats; index++) begin
      beat.data = {keys[4 * index + 3], keys[4 * index + 2], keys[4 * index + 1], keys[4 * index]};
      beat.first = (index == 0);
      beat.last = (index == beats - 1);
      beat.aligned = (index == KEY_LIMIT / 4);
      build_queue.push_back(beat);
    end
    $display("%s: build of %0d raw keys queued at cycle %0d", label, keys.size(), cycle);
  endtask

  // Wait until the last build is searchable
  task automatic wait_searchable(string label, int builds_before);
    int waited;

    waited = 0;
    while (builds_searchable == builds_before) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > BUILD_WAIT + 2000) begin
        fail($sformatf("%s: set not searchable %0d cycles after the build was queued", label, waited));
        return;
      end
    end
    if (set_overflow) begin
      $display("%s: searchable %0d cycles after the last beat, %0d distinct keys, overflow", label, build_cycles,
               set_member.size());
    end
    else begin
      $display("%s: searchable %0d cycles after the last beat, %0d distinct keys", label, build_cycles, set_member.size());
    end
  endtask

  // Build a set and wait for it and its bounds
  task automatic build_set(key_list_t keys, string label);
    int builds_before;

    builds_before = builds_searchable;
    start_build(keys, label);
    wait_searchable(label, builds_before);
    wait_bounds(label);
  endtask

  // Wait until the bounds are taken
  task automatic wait_bounds(string label);
    int waited;

    waited = 0;
    while (expected_bounds.size() > 0) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > DRAIN_WAIT) begin
        fail($sformatf("%s: bounds not offered", label));
        return;
      end
    end
  endtask

  // Queue probe beats of eight keys
  // A short last beat repeats its first key.
  task automatic queue_probes(key_list_t keys, int phase = PHASE_PLAIN);
    probe_beat_t beat;
    int beats;
    int index;

    beats = (keys.size() + 7) / 8;
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        index = 8 * beat_index + lane;
        beat.data[64 * lane +: 64] = index < keys.size() ? keys[index] : keys[8 * beat_index];
      end
      beat.tag = 16'($urandom);
      beat.phase = phase;
      probe_queue.push_back(beat);
    end
  endtask

  // Wait until every probe is answered
  task automatic drain(string label);
    int waited;

    waited = 0;
    while (probe_queue.size() > 0 || probe_presented || expected_masks.size() > 0 || build_queue.size() > 0 ||
           expected_bounds.size() > 0) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > DRAIN_WAIT + 40 * (probe_queue.size() + expected_masks.size())) begin
        fail($sformatf("%s: %0d probe beats unsent, %0d masks and %0d bounds missing", label, probe_queue.size(),
                       expected_masks.size(), expected_bounds.size()));
        return;
      end
    end
  endtask

  // Probe keys and wait for their masks
  task automatic probe_and_check(key_list_t keys, string label);
    int hits;

    hits = 0;
    foreach (keys[index]) begin
      hits += (set_state == STATE_SEARCHABLE && (set_overflow || set_member.exists(keys[index]))) ? 1 : 0;
    end
    queue_probes(keys);
    drain(label);
    $display("%s: %0d keys probed, %0d expected to pass", label, keys.size(), hits);
  endtask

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
        if (!taken.exists(start + step)) begin
          taken[start + 64'(step)] = 1'b1;
          keys.push_back(start + 64'(step));
        end
      end
    end
    keys.shuffle();
    return keys;
  endfunction

  // Pad keys to whole beats with the last key
  function automatic key_list_t padded(key_list_t keys);
    key_list_t result;

    result = keys;
    while (result.size() % 4 != 0) begin
      result.push_back(keys[keys.size() - 1]);
    end
    return result;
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

  // Rotate keys through every lane
  // Each group of eight keys fills eight beats, and key i of the group sits in lane (i + beat) mod 8.
  function automatic key_list_t every_lane(key_list_t keys);
    key_list_t result;
    int group_start;

    for (group_start = 0; group_start < keys.size(); group_start += 8) begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int lane = 0; lane < 8; lane++) begin
          result.push_back(keys[group_start + (lane + 8 - beat) % 8 < keys.size() ? group_start + (lane + 8 - beat) % 8 :
                                group_start]);
        end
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
    key_list_t result;

    for (int index = 0; index < count; index++) begin
      if (member_list.size() > 0 && chance(50)) begin
        result.push_back(member_list[$urandom_range(member_list.size() - 1)]);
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

  // Resets

  // Apply both resets at power-up
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) @(negedge clk_core);
    wait_cfg_phase();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    streams_started = 1'b1;
    wait_core_ready("power-up");
    $display("bench: out of reset at cycle %0d", cycle);
  endtask

  // Wait for a falling core edge inside the high half of clk_cfg
  task automatic wait_cfg_phase();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  // Wait until the probe port opens
  task automatic wait_core_ready(string label);
    int waited;

    waited = 0;
    while (s_probe_tready !== 1'b1) begin
      @(negedge clk_core);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("%s: s_probe_tready still low %0d cycles after reset", label, waited));
        return;
      end
    end
  endtask

  // Pulse the core reset
  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Tests

  // Measure throughput, latency and the power virus
  task automatic test_workload();
    key_list_t keys;
    key_list_t virus;
    real rate;
    longint sustained_cycles;
    int virus_beats;
    int sustained_beats;

    watchdog_cycles = 60000;
    sustained_beats = 2000;
    virus_beats = 600;

    // Build 1,024 keys with the largest key among them
    keys = distinct_keys(1023, '{KEY_MAX});
    keys.push_back(KEY_MAX);
    keys.shuffle();
    build_set(keys, "workload");
    $display("FIGURE build_cycles %0d", build_cycles);

    // Probe uniform random keys about half members
    queue_probes(half_members(8 * sustained_beats), PHASE_SUSTAINED);
    drain("workload sustained phase");
    sustained_cycles = phase_last_cycle[PHASE_SUSTAINED] - phase_first_cycle[PHASE_SUSTAINED] + 1;
    rate = 8.0 * real'(phase_beats[PHASE_SUSTAINED]) / (real'(PARTITIONS) * real'(sustained_cycles));
    $display("workload: %0d beats in %0d cycles, longest latency %0d cycles", phase_beats[PHASE_SUSTAINED], sustained_cycles,
             phase_latency_max[PHASE_SUSTAINED]);
    $display("FIGURE probe_rate %0.4f", rate);
    $display("FIGURE probe_latency_cycles %0d", phase_latency_max[PHASE_SUSTAINED]);

    // Alternate 0 and the largest key on every lane
    for (int beat = 0; beat < virus_beats; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        virus.push_back(beat % 2 == 0 ? 64'd0 : KEY_MAX);
      end
    end
    queue_probes(virus, PHASE_VIRUS);
    drain("workload virus phase");
    $display("workload: virus phase of %0d beats in %0d cycles, window %0.1f ns to %0.1f ns", virus_beats,
             phase_last_cycle[PHASE_VIRUS] - phase_first_cycle[PHASE_VIRUS] + 1, virus_start_ns, virus_end_ns);
    $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
    $display("FIGURE virus_end_ns %0.3f", virus_end_ns);

    check_status("workload");
  endtask

  // Replace a full set with small, duplicate-heavy, padded and overflowing sets
  task automatic test_rebuild();
    key_list_t full;
    key_list_t keys;
    key_list_t old_keys;
    key_list_t values;
    key_list_t extra;
    int sizes[3] = '{4, 12, 1000};
    int builds_before;
    longint queued;
    int response;

    watchdog_cycles = 90000;
    build_gap_percent = 20;
    probe_gap_percent = 20;

    // Build 1,024 keys
    full = distinct_keys(1024);
    build_set(full, "rebuild 1024");
    check_status("rebuild 1024");
    probe_and_check(joined(sample_of(full, 120), distinct_keys(40)), "rebuild 1024");

    // Build 4, 12 and 1,000 distinct keys, a quarter of them old
    foreach (sizes[size_index]) begin
      int size;
      string label;

      size = sizes[size_index];
      label = $sformatf("rebuild %0d", size);
      keys = joined(sample_of(full, size / 4), distinct_keys(size - size / 4, full));
      keys = unique_keys(keys, size);
      keys.shuffle();
      old_keys = member_list;
      build_set(keys, label);
      check_status(label);
      probe_and_check(joined(joined(sample_of(full, 160), with_neighbours(size > 64 ? sample_of(keys, 64) : keys)), old_keys[0:
                      (old_keys.size() > 64 ? 63 : old_keys.size() - 1)]), label);
    end

    // Build 512 raw keys over 24 values, repeats inside beats too
    values = distinct_keys(24);
    keys.delete();
    for (int index = 0; index < 128; index++) begin
      bit [63:0] key;

      key = values[$urandom_range(23)];
      keys.push_back(key);
      keys.push_back(chance(50) ? key : values[$urandom_range(23)]);
      keys.push_back(values[$urandom_range(23)]);
      keys.push_back(key);
    end
    build_set(keys, "rebuild duplicates");
    check_status("rebuild duplicates");
    probe_and_check(joined(with_neighbours(values), sample_of(full, 40)), "rebuild duplicates");

    // Build 9 keys padded to 12
    keys = distinct_keys(9, values);
    build_set(padded(keys), "rebuild padded");
    check_status("rebuild padded");
    probe_and_check(joined(with_neighbours(keys), values), "rebuild padded");

    // Overflow with the extremes among the dropped keys
    // The first read is held with s_axil_rready low while overflow and overflow_seen rise.
    keys = distinct_keys(1024, '{64'd0, KEY_MAX});
    extra = joined('{KEY_MAX, 64'd0}, distinct_keys(74, keys));
    builds_before = builds_searchable;
    queued = cycle;
    start_build(joined(keys, extra), "rebuild overflow");
    wait_overflow_beat("rebuild overflow", queued);
    status_read_at("rebuild overflow, held over the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES - 1,
                   overflow_beat_cycle + BEAT_STATUS_CYCLES + 7, overflow_beat_cycle, OKAY, response);
    status_read_at("rebuild overflow, after the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES + 13, 0,
                   overflow_beat_cycle, OKAY, response);
    wait_searchable("rebuild overflow", builds_before);
    wait_bounds("rebuild overflow");
    check_status("rebuild overflow");
    probe_and_check(joined(joined(sample_of(keys, 40), extra), distinct_keys(40)), "rebuild overflow");

    // Clear the counters while overflow is 1, which leaves overflow_seen set
    control_with_status_reads("rebuild clear with overflow", CONTROL_COUNTER_CLEAR, '{2});
    forget_counts();
    check_counters("rebuild clear with overflow");

    // Answer exactly again after an overflow
    // The first beat clears overflow and key_count, and overflow_seen stays set.
    keys = distinct_keys(5);
    builds_before = builds_searchable;
    queued = cycle;
    start_build(padded(keys), "rebuild after overflow");
    while (first_beat_cycle <= queued) begin
      @(negedge clk_core);
    end
    status_read_at("rebuild after overflow, first beat", first_beat_cycle + 3, 0, first_beat_cycle, OKAY, response);
    status_read_at("rebuild after overflow, after the clear", first_beat_cycle + BEAT_STATUS_CYCLES + 1, 0,
                   first_beat_cycle, OKAY, response);
    wait_searchable("rebuild after overflow", builds_before);
    wait_bounds("rebuild after overflow");
    check_status("rebuild after overflow");
    probe_and_check(joined(with_neighbours(keys), sample_of(extra, 30)), "rebuild after overflow");

    // Clear the counters once overflow is 0, which clears overflow_seen
    control_with_status_reads("rebuild clear after overflow", CONTROL_COUNTER_CLEAR, '{2});
    forget_counts();
    check_status("rebuild clear after overflow");

    // Overflow again, reading before the first beat's clear and on both sides of the rise
    keys = distinct_keys(1100);
    builds_before = builds_searchable;
    queued = cycle;
    start_build(keys, "rebuild second overflow");
    while (first_beat_cycle <= queued) begin
      @(negedge clk_core);
    end
    status_read_at("rebuild second overflow, before the clear", first_beat_cycle + BEAT_STATUS_CYCLES - 1, 0,
                   first_beat_cycle, OKAY, response);
    wait_overflow_beat("rebuild second overflow", queued);
    status_read_at("rebuild second overflow, before the rise", overflow_beat_cycle + 3, 0, overflow_beat_cycle, OKAY,
                   response);
    status_read_at("rebuild second overflow, after the rise", overflow_beat_cycle + BEAT_STATUS_CYCLES + 1, 0,
                   overflow_beat_cycle, OKAY, response);
    wait_searchable("rebuild second overflow", builds_before);
    wait_bounds("rebuild second overflow");
    check_status("rebuild second overflow");

    // Start a memory test on the overflowed set, which clears overflow and leaves overflow_seen set
    control_with_status_reads("rebuild memory test", CONTROL_BIST_START, '{2, 5});
    wait_bist_end("rebuild memory test", 1'b0);

    // Reset the core with overflow_seen set
    core_reset_with_status_reads("rebuild core reset");
    wait_core_ready("rebuild core reset");
    check_status("rebuild after core reset");
  endtask

  // Wait for the beat that brings key 1,025 in the build queued last
  task automatic wait_overflow_beat(string label, longint queued);
    while (overflow_beat_cycle <= queued) begin
      @(negedge clk_core);
    end
    if (cycle != overflow_beat_cycle || clk_cfg !== 1'b1) begin
      fail($sformatf("bench rule: %s: the beat of key 1,025 was taken at cycle %0d, not at a clk_cfg edge", label,
                     overflow_beat_cycle));
    end
  endtask

  // Forget the bench's event counts after a COUNTER_CLEAR
  task automatic forget_counts();
    count_builds = '0;
    count_probe_beats = '0;
    count_mask_beats = '0;
    count_probe_stalls = '0;
    stalls_uncertain = 0;
  endtask

  // Reset the core and read STATUS in the window and after it
  // The pin is held low for twelve cycles. After the release, reads follow six cycles apart until one answers OKAY,
  // which must come by the read after the window's longest end.
  task automatic core_reset_with_status_reads(string label);
    longint low_cycle;
    longint high_cycle;
    longint target;
    int response;

    @(negedge clk_core);
    rst_core_n = 1'b0;
    low_cycle = cycle + 1;
    $display("%s: pin sampled low at cycle %0d", label, low_cycle);
    status_read_at({label, ", in the window"}, low_cycle + 2, 0, low_cycle, SLVERR, response);
    status_read_at({label, ", in the window"}, low_cycle + 8, 0, low_cycle, SLVERR, response);
    while (cycle < low_cycle + 11) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    high_cycle = cycle + 1;
    $display("%s: pin sampled high at cycle %0d", label, high_cycle);

    // Read until the window has closed
    response = SLVERR;
    for (int read = 0; read < 4 && response != OKAY; read++) begin
      target = high_cycle + 3 + 6 * read;
      status_read_at({label, ", after the release"}, target, 0, high_cycle,
                     target > high_cycle + CORE_RELEASE_CYCLES ? OKAY : OKAY_OR_SLVERR, response);
    end
  endtask

  // Remove repeats and top up with fresh keys
  function automatic key_list_t unique_keys(key_list_t keys, int size);
    bit taken[bit [63:0]];
    key_list_t result;

    foreach (keys[index]) begin
      if (!taken.exists(keys[index])) begin
        taken[keys[index]] = 1'b1;
        result.push_back(keys[index]);
      end
    end
    while (result.size() < size) begin
      result.push_back(random_key());
    end
    return result;
  endfunction

  // Probe every fence key, the ends and their neighbours
  task automatic test_fences();
    key_list_t keys;
    key_list_t ranked;
    key_list_t fences;
    key_list_t ends;
    key_list_t inner;

    watchdog_cycles = 70000;

    // Build 1,024 keys, half in runs of consecutive values
    keys = joined(clustered_keys(512), distinct_keys(512));
    keys = unique_keys(keys, 1024);
    keys.shuffle();
    build_set(keys, "fences");
    ranked = keys;
    ranked.sort();

    // Probe ranks 0, 32, ..., 992 and the largest key
    for (int rank = 0; rank < KEY_LIMIT; rank += 32) begin
      fences.push_back(ranked[rank]);
    end
    fences.push_back(ranked[KEY_LIMIT - 1]);
    probe_and_check(joined(with_neighbours(fences), '{64'd0, KEY_MAX}), "fences and ends");

    // Probe every member
    probe_and_check(keys, "fences members");

    // Build 1,024 keys in ascending and in descending order
    // Probe each member on every lane, because each partition holds a whole copy of the set and merges it alone.
    ranked = distinct_keys(KEY_LIMIT);
    ranked.sort();
    build_set(ranked, "fences ascending");
    probe_and_check(every_lane(ranked), "fences ascending on every lane");
    ranked.reverse();
    build_set(ranked, "fences descending");
    probe_and_check(every_lane(ranked), "fences descending on every lane");

    // Build a set that holds both extremes
    ends = '{64'd0, 64'd1, 64'd2, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, KEY_MAX - 1, KEY_MAX};
    keys = joined(ends, distinct_keys(33, ends));
    keys.shuffle();
    build_set(keys, "fences extremes");
    check_status("fences extremes");
    probe_and_check(joined(with_neighbours(ends), keys), "fences extremes");

    // Rebuild without the extremes
    inner.delete();
    foreach (keys[index]) begin
      if (keys[index] != 0 && keys[index] != KEY_MAX) begin
        inner.push_back(keys[index]);
      end
    end
    build_set(padded(inner), "fences inner");
    probe_and_check(joined(with_neighbours(ends), inner), "fences inner");
  endtask

  // Hold the master streams back at random
  task automatic test_backpressure();
    key_list_t keys;
    int builds_before;

    watchdog_cycles = 40000;
    build_gap_percent = 30;
    probe_gap_percent = 15;
    bounds_ready_percent = 5;

    // Build with the bounds held back
    keys = distinct_keys(512);
    builds_before = builds_searchable;
    bounds_ready_hold_low = 1'b1;
    start_build(keys, "backpressure");
    wait_searchable("backpressure", builds_before);
    wait_cycles(100);
    if (m_bounds_tvalid !== 1'b1) begin
      fail("bounds not offered after the build");
    end
    check_status("backpressure, bounds held");
    bounds_ready_hold_low = 1'b0;
    wait_bounds("backpressure");
    check_status("backpressure, bounds taken");

    // Probe with the mask port mostly stalled
    mask_ready_percent = 30;
    queue_probes(half_members(8 * 300));
    wait_cycles(200);

    // Stop the mask port for a long stretch
    mask_ready_hold_low = 1'b1;
    wait_cycles(150);
    $display("backpressure: %0d probe beats wait with the mask port stopped", expected_masks.size());
    mask_ready_hold_low = 1'b0;
    drain("backpressure probes");
    check_counters("backpressure");

    // Probe in bursts with random readies on both masters
    mask_ready_percent = 60;
    bounds_ready_percent = 20;
    keys = distinct_keys(100);
    builds_before = builds_searchable;
    start_build(keys, "backpressure second");
    wait_searchable("backpressure second", builds_before);
    queue_probes(half_members(8 * 200));
    drain("backpressure second probes");
    check_status("backpressure second");
    check_counters("backpressure second");
  endtask

  // Reset each domain alone in mid-traffic
  task automatic test_resets();
    key_list_t keys;
    bit [31:0] data;
    int response;
    int pending_response;

    watchdog_cycles = 50000;
    probe_gap_percent = 10;
    mask_ready_percent = 70;

    keys = distinct_keys(256);
    build_set(keys, "resets");
    expect_write("resets", ADDRESS_SCRATCH, 32'hA5A5_0001);

    // Reset the register port with a write pending and probes running
    queue_probes(half_members(8 * 200));
    wait_cycles(20);
    fork
      begin
        write_register(ADDRESS_SCRATCH, 32'h1234_5678, 4'hF, pending_response);
      end
      begin
        @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        $display("resets: register port reset at cycle %0d with a write pending", cycle);
      end
    join
    if (pending_response != NO_ANSWER) begin
      $display("resets: the pending write finished with %b before the reset", pending_response);
    end

    // Present a read during the reset and keep it up after
    wait_cycles(3);
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    repeat (12) @(posedge clk_cfg);
    if (s_axil_arvalid !== 1'b1) begin
      fail("read request dropped during the register port reset");
    end
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    finish_read(data, response);
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("first read after the register port reset: %h response %0d", data, response));
    end
    if (read_accept_edge > cfg_release_edge + CFG_RELEASE_CYCLES + 1) begin
      fail($sformatf("read held over the register port reset accepted %0d clk_cfg cycles after the release",
                     read_accept_edge - cfg_release_edge));
    end
    expect_register("resets after register port reset", ADDRESS_SCRATCH, 32'h0);
    drain("resets register port");
    check_counters("resets after register port reset");
    check_status("resets after register port reset");

    // Reset the register port while a CONTROL write waits for its ready
    // The master drops its valids as the reset comes, as AXI asks of a master in reset, so the write is never
    // transferred and must not act.
    wait_cfg_phase();
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = CONTROL_BIST_START | CONTROL_COUNTER_CLEAR;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    @(posedge clk_cfg);
    @(negedge clk_core);
    drop_register_requests();
    rst_cfg_n = 1'b0;
    $display("resets: register port reset at cycle %0d with a CONTROL write presented and not taken", cycle);
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    wait_cycles(40);
    check_status("resets after a withdrawn CONTROL write");
    check_counters("resets after a withdrawn CONTROL write");
    probe_and_check(sample_of(keys, 16), "resets after a withdrawn CONTROL write");

    // Reset the core with probes running and register accesses pending
    expect_write("resets", ADDRESS_SCRATCH, 32'h5A5A_0002);
    queue_probes(half_members(8 * 200));
    wait_cycles(30);
    fork
      begin
        read_register(ADDRESS_PROBE_BEATS, data, pending_response);
        if (pending_response !== OKAY && pending_response !== SLVERR) begin
          fail($sformatf("read pending over the core reset answered %0d", pending_response));
        end
      end
      begin
        wait_cycles(2);
        rst_core_n = 1'b0;
        $display("resets: core reset at cycle %0d with a read pending", cycle);
      end
    join

    // Present a probe beat during the core reset
    wait_cycles(4);
    queue_probes(sample_of(keys, 8));
    expect_register("resets in core reset", ADDRESS_STATUS, 32'h0, '1, SLVERR);
    expect_register("resets in core reset", ADDRESS_BIST_RESULT, 32'h0, '1, SLVERR);
    expect_register("resets in core reset", ADDRESS_PROBE_STALLS, 32'h0, '1, SLVERR);
    expect_write("resets in core reset", ADDRESS_CONTROL, CONTROL_BIST_START | CONTROL_COUNTER_CLEAR, 4'hF, SLVERR);
    expect_register("resets in core reset", ADDRESS_CONTROL, 32'h0);
    expect_register("resets in core reset", ADDRESS_ID, ID_VALUE);
    expect_register("resets in core reset", ADDRESS_CONFIG, 32'(PARTITIONS));
    expect_write("resets in core reset", ADDRESS_SCRATCH, 32'h5A5A_0003);
    expect_register("resets in core reset", ADDRESS_SCRATCH, 32'h5A5A_0003);
    wait_cycles(10);
    wait_cfg_phase();
    rst_core_n = 1'b1;
    $display("resets: core reset released at cycle %0d", cycle);

    // Read STATUS in the first cycle after the core reset
    s_axil_araddr = ADDRESS_STATUS;
    s_axil_arvalid = 1'b1;
    finish_read(data, response);
    if (response === OKAY && data !== 32'h0) begin
      fail($sformatf("STATUS right after the core reset reads %h", data));
    end
    if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("STATUS right after the core reset answered %0d", response));
    end
    if (response == OKAY) begin
      $display("resets: STATUS right after the core reset answered OKAY");
    end
    else begin
      $display("resets: STATUS right after the core reset answered SLVERR");
    end
    drain("resets after core reset");
    check_status("resets after core reset");
    check_counters("resets after core reset");

    // Pulse the core reset for one cycle in mid-traffic
    keys = padded(distinct_keys(30));
    build_set(keys, "resets second");
    queue_probes(half_members(8 * 100));
    wait_cycles(40);
    pulse_core_reset(1);
    $display("resets: one-cycle core reset at cycle %0d", cycle);
    queue_probes(joined(keys, distinct_keys(16)));
    drain("resets after one-cycle reset");
    check_status("resets after one-cycle reset");

    // Reset the core in the middle of a merge with the bounds untaken
    keys = distinct_keys(256);
    bounds_ready_hold_low = 1'b1;
    start_build(keys, "resets merge");
    while (build_queue.size() > 0 || build_presented) begin
      @(negedge clk_core);
    end
    wait_cycles(300);
    pulse_core_reset(3);
    bounds_ready_hold_low = 1'b0;
    $display("resets: core reset during the merge at cycle %0d", cycle);
    wait_core_ready("resets merge");
    probe_and_check(sample_of(keys, 16), "resets after merge reset");
    check_status("resets after merge reset");

    // Build again after the reset
    build_set(keys, "resets rebuild");
    probe_and_check(joined(sample_of(keys, 32), distinct_keys(16)), "resets rebuild");
    check_counters("resets rebuild");
  endtask

  // Finish a read whose address is already presented
  task automatic finish_read(output bit [31:0] data, output int response);
    bit address_done;
    int waited;

    address_done = 1'b0;
    waited = 0;
    data = '0;
    response = NO_ANSWER;
    while (!address_done) begin
      @(posedge clk_cfg);
      address_done = s_axil_arready === 1'b1;
      read_accept_edge = cfg_edge;
      @(negedge clk_core);
      s_axil_arvalid = !address_done;
      waited = waited + 1;
      if (waited > 200) begin
        fail("read not accepted after the register port reset");
        drop_register_requests();
        return;
      end
    end
    s_axil_rready = 1'b1;
    waited = 0;
    while (response == NO_ANSWER) begin
      @(posedge clk_cfg);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      waited = waited + 1;
      if (waited > 200) begin
        fail("no read data after the register port reset");
        break;
      end
    end
    @(negedge clk_core);
    s_axil_rready = 1'b0;
  endtask

  // Run the memory test and check its result
  task automatic run_bist(string label, bit expect_fail);
    expect_write(label, ADDRESS_CONTROL, CONTROL_BIST_START);
    follow_bist(label, expect_fail);
  endtask

  // Follow an accepted memory test to its end
  task automatic follow_bist(string label, bit expect_fail);
    note_bist_start();
    wait_bist_end(label, expect_fail);
  endtask

  // Note the test started on the idle core
  // Without a write edge, the start is the last CONTROL write. The core watcher applies the start to STATUS.
  task automatic note_bist_start(longint write_cycle = 0);
    if (write_cycle == 0) begin
      write_cycle = control_write_cycle;
    end
    bist_window = 1'b1;
    bist_window_start = cycle + 4;
    bist_ready_cycle = 0;
    start_act_cycle = write_cycle + COMMAND_CYCLES;
    set_clear_cycle = write_cycle + START_STATUS_CYCLES;
  endtask

  // Wait for a running memory test to end and check its result
  task automatic wait_bist_end(string label, bit expect_fail);
    bit [31:0] data;
    int response;
    longint started;
    longint last_busy_cycle;
    bit result_read;

    started = cycle;

    // Offer a probe beat that must wait for the end of the test
    if (!bist_mode) begin
      wait_cycles(16);
      queue_probes(distinct_keys(8));
    end

    // Poll STATUS until done
    last_busy_cycle = 0;
    result_read = 1'b0;
    do begin
      wait_cycles(400);
      read_register(ADDRESS_STATUS, data, response);
      if (response !== OKAY) begin
        fail($sformatf("%s: STATUS answered %0d", label, response));
        break;
      end
      if (data[3]) begin
        last_busy_cycle = cycle;
        if (data !== status_word(1'b0)) begin
          fail($sformatf("%s: STATUS %h while the test runs, expected %h", label, data, status_word(1'b0)));
        end
        if (!result_read) begin
          expect_register({label, " while running, BIST_RESULT"}, ADDRESS_BIST_RESULT, 32'h0);
          result_read = 1'b1;
        end
      end
    end while (data[3] && cycle - started < BIST_WAIT);
    bist_window = 1'b0;
    if (data[3]) begin
      fail($sformatf("%s: memory test still busy after %0d cycles", label, cycle - started));
    end
    if (!bist_mode && bist_ready_cycle != 0 && bist_ready_cycle + 16 < last_busy_cycle) begin
      fail($sformatf("%s: a stream port was ready at cycle %0d while the test ran", label, bist_ready_cycle));
    end
    $display("%s: memory test done within %0d cycles", label, cycle - started);

    // Check the flags and the result
    set_state = STATE_EMPTY;
    bist_done_flag = 1'b1;
    bist_fail_flag = expect_fail;
    bist_result_word = expect_fail ? expected_bist_result() : '0;
    drain(label);
    check_status(label);
    expect_register({label, ", BIST_RESULT"}, ADDRESS_BIST_RESULT, bist_result_word);
  endtask

  // Compose the expected BIST_RESULT word
  // Every stuck-at-1 bit fails in the first read element of the solid background, which ascends, so in the lowest
  // failing partition the lowest faulty address fails first, and the lowest faulty bank at that address is recorded.
  function automatic bit [31:0] expected_bist_result();
    bit [31:0] word;
    int first;

    word = '0;
    first = -1;
    foreach (fault_partition[index]) begin
      word[fault_partition[index]] = 1'b1;
      if (first < 0 || fault_partition[index] < fault_partition[first]) begin
        first = index;
      end
      else if (fault_partition[index] == fault_partition[first] && fault_address[index] < fault_address[first]) begin
        first = index;
      end
      else if (fault_partition[index] == fault_partition[first] && fault_address[index] == fault_address[first] &&
               fault_bank[index] < fault_bank[first]) begin
        first = index;
      end
    end
    if (first >= 0) begin
      word[10:8] = 3'(fault_bank[first]);
      word[23:16] = 8'(fault_address[first]);
    end
    return word;
  endfunction

  // Ask for a memory test in the first cycles after a core reset
  // Repeat the reset and present the CONTROL write one core cycle later each time, so that the first write answered
  // with OKAY reaches the core as early as the core can take it. The core is idle then, so the test must run.
  task automatic bist_after_reset(string label);
    int response;

    register_delay_percent = 0;
    response = SLVERR;
    for (int delay = 0; delay < 40 && response != OKAY; delay++) begin
      pulse_core_reset(2);
      wait_cycles(delay);
      write_register(ADDRESS_CONTROL, CONTROL_BIST_START, 4'hF, response);
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("%s: start written %0d cycles after the reset pin rose answered %0d", label, delay, response));
      end
    end
    register_delay_percent = 25;
    if (response != OKAY) begin
      fail($sformatf("%s: no start was answered OKAY", label));
      return;
    end
    $display("%s: first start answered OKAY, %0d cycles after the reset pin rose", label, cycle - core_release_cycle);
    follow_bist(label, 1'b0);
  endtask

  // Ask for a memory test that must be dropped
  task automatic reject_bist(string label);
    expect_write(label, ADDRESS_CONTROL, CONTROL_BIST_START);
    bist_rejected_flag = 1'b1;
    $display("%s: memory test start written at cycle %0d", label, cycle);
  endtask

  // Run the memory test, and ask for it while busy
  task automatic test_bist();
    key_list_t keys;
    int builds_before;

    watchdog_cycles = fault_planted ? 20000 : 50000;

    // Run the test on the idle block
    if (bist_mode) begin
      run_bist("bist in bist mode", fault_planted);
      return;
    end
    run_bist("bist idle", fault_planted);
    probe_and_check(distinct_keys(16), "bist empty set");
    if (fault_planted) begin
      return;
    end

    // Ask during the build beats
    build_gap_percent = 85;
    keys = distinct_keys(64);
    builds_before = builds_searchable;
    start_build(keys, "bist during build");
    while (set_state != STATE_BUILDING) begin
      @(negedge clk_core);
    end
    reject_bist("bist during build beats");
    wait_searchable("bist during build", builds_before);
    wait_bounds("bist during build");
    check_status("bist during build");
    probe_and_check(with_neighbours(keys), "bist during build");

    // Ask during the merge
    build_gap_percent = 0;
    keys = distinct_keys(64);
    builds_before = builds_searchable;
    start_build(keys, "bist during merge");
    while (build_queue.size() > 0 || build_presented) begin
      @(negedge clk_core);
    end
    wait_cycles(100);
    reject_bist("bist during merge");
    wait_searchable("bist during merge", builds_before);
    wait_bounds("bist during merge");
    check_status("bist during merge");

    // Ask during a stream of probes
    queue_probes(half_members(8 * 300));
    wait_cycles(100);
    reject_bist("bist during probes");
    drain("bist during probes");
    check_status("bist during probes");

    // Run it again on the idle block, leaving the set empty
    run_bist("bist second", 1'b0);
    probe_and_check(keys, "bist after second test");

    // Check a register port reset keeps the set and starts no test
    keys = distinct_keys(32);
    build_set(keys, "bist then register reset");
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    wait_cycles(12);
    rst_cfg_n = 1'b1;
    wait_cycles(200);
    check_status("bist then register reset");
    probe_and_check(keys, "bist then register reset");

    // Check a core reset starts no test
    pulse_core_reset(2);
    wait_core_ready("bist then core reset");
    wait_cycles(200);
    check_status("bist then core reset");
    probe_and_check(keys, "bist then core reset");

    // Start a test as soon as the core leaves reset
    bist_after_reset("bist after core reset");
    probe_and_check(keys, "bist after core reset");
  endtask

  // Start a memory test with a BIST_RESULT read beside the start
  // The write goes out with no delay, and the read address follows it by offset clk_cfg cycles with rready held high,
  // so that the read's transfer comes offset cycles after the edge at which the write takes effect. A read at that
  // distance must not return the previous test's word once STATUS shows bist_done cleared.
  task automatic start_with_result_read(string label, int offset, bit [31:0] old_word);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    longint write_edge;
    longint read_edge;
    bit [31:0] data;
    bit [1:0] read_response;
    bit [1:0] write_response;
    int edges;

    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    write_edge = 0;
    read_edge = 0;
    edges = 0;

    // Present the start, and the read when its turn comes
    wait_cfg_phase();
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = CONTROL_BIST_START;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDRESS_BIST_RESULT;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = (offset == 0);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_answered && read_answered)) begin
      @(posedge clk_cfg);
      edges = edges + 1;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && write_edge == 0) begin
        write_edge = cfg_edge;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        read_done = 1'b1;
        read_edge = cfg_edge;
      end
      if (s_axil_bvalid === 1'b1 && !write_answered) begin
        write_answered = 1'b1;
        write_response = s_axil_bresp;
      end
      if (s_axil_rvalid === 1'b1 && !read_answered) begin
        read_answered = 1'b1;
        data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      @(negedge clk_core);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_arvalid = !read_done && edges >= offset;
      s_axil_bready = !write_answered;
      s_axil_rready = !read_answered;
      if (edges > 200) begin
        fail($sformatf("%s: start and read did not finish", label));
        drop_register_requests();
        return;
      end
    end
    drop_register_requests();

    // Check the read against the done flag that STATUS shows at that point
    // A read one cycle after the edge may come before or after the core acts on the start, so either word may come back.
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("%s: start and read answered %b and %b", label, write_response, read_response));
    end
    if (read_edge - write_edge != offset) begin
      fail($sformatf("bench rule: %s: read accepted %0d clk_cfg cycles after the start, not %0d", label,
                     read_edge - write_edge, offset));
    end
    $display("%s: BIST_RESULT read %0d clk_cfg cycles after the start reads %h, previous word %h", label,
             read_edge - write_edge, data, old_word);
    if (offset >= OUTCOME_READ_CYCLES && data !== 32'h0) begin
      fail($sformatf("%s: BIST_RESULT reads %h %0d clk_cfg cycles after an accepted start, where bist_done reads 0", label,
                     data, offset));
    end
    else if (offset == 0 && data !== old_word) begin
      fail($sformatf("%s: BIST_RESULT reads %h in the cycle of the start, expected the previous word %h", label, data,
                     old_word));
    end
    else if (data !== old_word && data !== 32'h0) begin
      fail($sformatf("%s: BIST_RESULT reads %h, neither the previous word %h nor 0", label, data, old_word));
    end
  endtask

  // Read BIST_RESULT around memory test starts
  // A bank fault must be planted, so that every test fails and the previous word is never 0.
  task automatic test_bist_result();
    bit [31:0] word;
    string label;

    watchdog_cycles = 60000;
    register_delay_percent = 0;
    if (!fault_planted) begin
      fail("bist_result needs a bank fault");
      return;
    end

    // End a test with a failure
    run_bist("bist_result first", 1'b1);
    word = bist_result_word;

    // Start a test with the read at each distance from the start
    for (int offset = 0; offset <= 5; offset++) begin
      label = $sformatf("bist_result offset %0d", offset);
      start_with_result_read(label, offset, word);
      note_bist_start();

      // Ask for another test while this one runs
      if (offset == 3) begin
        wait_cycles(200);
        reject_bist("bist_result while running");
        check_status("bist_result while running");
        expect_register("bist_result while running, BIST_RESULT", ADDRESS_BIST_RESULT, 32'h0);
      end

      wait_bist_end(label, 1'b1);
      word = bist_result_word;
    end

    // Ask for a test during probes, which must keep the finished result
    queue_probes(distinct_keys(8 * 200));
    wait_cycles(50);
    reject_bist("bist_result during probes");
    drain("bist_result during probes");
    check_status("bist_result during probes");
    expect_register("bist_result during probes, BIST_RESULT", ADDRESS_BIST_RESULT, word);

    // Reset the core while a test runs
    expect_write("bist_result before core reset", ADDRESS_CONTROL, CONTROL_BIST_START);
    note_bist_start();
    wait_cycles(1000);
    check_status("bist_result before core reset");
    pulse_core_reset(2);
    $display("bist_result: core reset at cycle %0d while the test runs", cycle);
    wait_core_ready("bist_result core reset");
    check_status("bist_result after core reset");
    expect_register("bist_result after core reset, BIST_RESULT", ADDRESS_BIST_RESULT, 32'h0);
    register_delay_percent = 25;
  endtask

  // Check register values, strobes, errors and counters
  task automatic test_registers();
    key_list_t keys;
    bit [31:0] scratch;
    bit [31:0] value;
    bit [3:0] strobe;
    bit [7:0] unmapped[10] = '{8'h28, 8'h2C, 8'h30, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h23, 8'h26};
    bit [7:0] read_only[8] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BIST_RESULT, ADDRESS_BUILD_COUNT, ADDRESS_PROBE_BEATS,
                                ADDRESS_MASK_BEATS, ADDRESS_PROBE_STALLS, ADDRESS_CONFIG};

    watchdog_cycles = 30000;

    // Read the reset values
    expect_register("registers reset", ADDRESS_ID, ID_VALUE);
    expect_register("registers reset", ADDRESS_CONTROL, 32'h0);
    check_status("registers reset");
    expect_register("registers reset", ADDRESS_BIST_RESULT, 32'h0);
    check_counters("registers reset");
    expect_register("registers reset", ADDRESS_SCRATCH, 32'h0);
    expect_register("registers reset", ADDRESS_CONFIG, 32'(PARTITIONS));

    // Write SCRATCH with byte strobes
    scratch = '0;
    for (int index = 0; index < 12; index++) begin
      value = $urandom;
      strobe = 4'($urandom);
      expect_write("registers scratch", ADDRESS_SCRATCH, value, strobe);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          scratch[8 * lane +: 8] = value[8 * lane +: 8];
        end
      end
      expect_register($sformatf("registers scratch strobe %b", strobe), ADDRESS_SCRATCH, scratch);
    end
    $display("registers: SCRATCH strobes checked, value %h", scratch);

    // Access unmapped addresses
    foreach (unmapped[index]) begin
      expect_register("registers unmapped", unmapped[index], 32'h0, '1, SLVERR);
      expect_write("registers unmapped", unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register("registers after unmapped writes", ADDRESS_SCRATCH, scratch);
    check_status("registers after unmapped writes");
    $display("registers: unmapped and unaligned addresses answer SLVERR");

    // Write the read-only registers
    foreach (read_only[index]) begin
      expect_write("registers read-only", read_only[index], 32'hFFFF_FFFF);
    end
    expect_register("registers read-only", ADDRESS_ID, ID_VALUE);
    expect_register("registers read-only", ADDRESS_CONFIG, 32'(PARTITIONS));
    expect_register("registers read-only", ADDRESS_BIST_RESULT, 32'h0);
    expect_register("registers read-only", ADDRESS_SCRATCH, scratch);
    check_status("registers read-only");
    check_counters("registers read-only");
    $display("registers: read-only registers keep their values");

    // Write and read SCRATCH in one cycle
    for (int index = 0; index < 4; index++) begin
      write_and_read(ADDRESS_SCRATCH, $urandom, scratch, scratch);
    end

    // Count builds, probes, masks and stalls
    mask_ready_percent = 40;
    probe_gap_percent = 10;
    keys = distinct_keys(32);
    build_set(keys, "registers counters");
    queue_probes(half_members(8 * 120));
    drain("registers counters");
    check_counters("registers counters");
    check_status("registers counters");

    // Clear the counters
    expect_write("registers clear", ADDRESS_CONTROL, CONTROL_COUNTER_CLEAR);
    count_builds = '0;
    count_probe_beats = '0;
    count_mask_beats = '0;
    count_probe_stalls = '0;
    stalls_uncertain = 0;
    check_counters("registers after clear");
    check_status("registers after clear");
    queue_probes(half_members(8 * 40));
    drain("registers after clear");
    build_set(padded(distinct_keys(7)), "registers after clear");
    check_counters("registers after clear and traffic");

    // Reset the register port alone
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    wait_cycles(10);
    rst_cfg_n = 1'b1;
    expect_register("registers after register port reset", ADDRESS_SCRATCH, 32'h0);
    check_counters("registers after register port reset");
    check_status("registers after register port reset");

    // Reset the core alone
    expect_write("registers", ADDRESS_SCRATCH, 32'hC0DE_0003);
    pulse_core_reset(4);
    wait_core_ready("registers core reset");
    wait_cycles(20);
    check_counters("registers after core reset");
    check_status("registers after core reset");
    expect_register("registers after core reset", ADDRESS_SCRATCH, 32'hC0DE_0003);
    expect_register("registers after core reset", ADDRESS_BIST_RESULT, 32'h0);
  endtask

  // Write and read one register in the same cycle
  // A read accepted with the write, or before it, returns the old value.
  function automatic bit [31:0] write_and_read_expect(bit [31:0] old_value, bit [31:0] new_value, longint write_edge,
                                                      longint read_edge);
    return read_edge <= write_edge ? old_value : new_value;
  endfunction

  task automatic write_and_read(bit [7:0] address, bit [31:0] value, bit [31:0] old_value, output bit [31:0] result);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    longint write_edge;
    longint read_edge;
    bit [31:0] data;
    bit [1:0] read_response;
    bit [1:0] write_response;
    int waited;

    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    write_edge = 0;
    read_edge = 0;
    waited = 0;

    // Present the write and the read together
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_answered && read_answered)) begin
      @(posedge clk_cfg);
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && write_edge == 0) begin
        write_edge = cfg_edge;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        read_done = 1'b1;
        read_edge = cfg_edge;
      end
      if (s_axil_bvalid === 1'b1 && !write_answered) begin
        write_answered = 1'b1;
        write_response = s_axil_bresp;
      end
      if (s_axil_rvalid === 1'b1 && !read_answered) begin
        read_answered = 1'b1;
        data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      @(negedge clk_core);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_arvalid = !read_done;
      s_axil_bready = !write_answered;
      s_axil_rready = !read_answered;
      waited = waited + 1;
      if (waited > 200) begin
        fail("write and read in one cycle did not finish");
        drop_register_requests();
        result = value;
        return;
      end
    end
    drop_register_requests();

    // Check against the order of acceptance
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("write and read in one cycle answered %b and %b", write_response, read_response));
    end
    if (data !== write_and_read_expect(old_value, value, write_edge, read_edge)) begin
      fail($sformatf("read accepted at edge %0d with the write at edge %0d returned %h, expected %h", read_edge, write_edge, data,
                     write_and_read_expect(old_value, value, write_edge, read_edge)));
    end
    $display("registers: write of %h and read %s, read returned %h", value,
             read_edge == write_edge ? "in one cycle" : read_edge < write_edge ? "read first" : "write first", data);
    result = value;
  endtask

  // Present probes and a build together
  task automatic test_collide();
    key_list_t keys;
    key_list_t old_keys;
    int builds_before;

    watchdog_cycles = 40000;

    keys = distinct_keys(40);
    build_set(keys, "collide");

    // Present a probe beat and the first build beat in one cycle
    // The bench breaks the build rule on purpose here, to test that the block keeps the two streams apart.
    for (int offset = 0; offset < 4; offset++) begin
      old_keys = keys;
      keys = distinct_keys(12);
      builds_before = builds_searchable;
      collision_on_purpose = 1'b1;
      if (offset == 0) begin
        queue_probes(joined(sample_of(old_keys, 4), sample_of(keys, 4)));
        start_build(keys, "collide same cycle");
      end
      else begin
        queue_probes(joined(joined(sample_of(old_keys, 8 * offset), sample_of(keys, 8 * offset)), distinct_keys(8)));
        wait_cycles(offset);
        start_build(keys, $sformatf("collide after %0d cycles of probes", offset));
      end
      wait_searchable("collide", builds_before);
      drain("collide");
      collision_on_purpose = 1'b0;
      probe_and_check(joined(with_neighbours(keys), old_keys[0:7]), "collide new set");
    end

    // Raise the build in the middle of a long probe stream
    old_keys = keys;
    keys = distinct_keys(100);
    collision_on_purpose = 1'b1;
    queue_probes(joined(sample_of(old_keys, 400), sample_of(keys, 400)));
    wait_cycles(25);
    builds_before = builds_searchable;
    start_build(keys, "collide mid-stream");
    wait_searchable("collide mid-stream", builds_before);
    drain("collide mid-stream");
    collision_on_purpose = 1'b0;
    check_status("collide");
  endtask

  // Read the bank faults of the run
  // Faults are given as P,B,A,BIT and separated by colons, as the bank model reads them.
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
        if ($sscanf(fault, "%d,%d,%d,%d", partition, bank, address, bit_index) == 4) begin
          fault_partition.push_back(partition);
          fault_bank.push_back(bank);
          fault_address.push_back(address);
          $display("bench: bank fault in partition %0d, bank %0d, address %0d, bit %0d", partition, bank, address, bit_index);
        end
        else begin
          fail($sformatf("bank fault '%s' is not P,B,A,BIT", fault));
        end
      end
    end
    fault_planted = fault_partition.size() > 0;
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
      "rebuild": test_rebuild();
      "fences": test_fences();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "bist": test_bist();
      "bist_result": test_bist_result();
      "registers": test_registers();
      "collide": test_collide();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Settle and check nothing else comes out
    drain("end of run");
    wait_cycles(64);
    drain("end of run");
    $display("bench: %s ended at cycle %0d", test_name, cycle);
    finish_with_verdict();
  end

endmodule
