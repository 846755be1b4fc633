// Core mode control and status

module rtf_core_control #(
  parameter int PARTITIONS = 8
) (
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       s_build_tvalid,
  input  logic                       s_build_tready,
  input  logic                       s_build_tlast,
  input  logic                       s_probe_tvalid,
  input  logic                       s_probe_tready,
  input  logic                       m_mask_tvalid,
  input  logic                       m_mask_tready,
  input  logic                       m_bounds_tvalid,
  input  logic                       build_busy,
  input  logic                       probe_pending,
  input  logic                       results_pending,
  input  logic                       bist_request,
  input  logic                       counter_clear,
  input  logic [PARTITIONS-1:0]      partition_idle,
  input  logic [PARTITIONS-1:0]      partition_bist_busy,
  input  logic [PARTITIONS-1:0]      partition_bist_done,
  input  logic [PARTITIONS-1:0]      partition_bist_fail,
  input  logic [PARTITIONS-1:0][2:0] partition_fail_bank,
  input  logic [PARTITIONS-1:0][7:0] partition_fail_address,
  input  logic                       overflow,
  input  logic [10:0]                key_count,
  output logic                       build_allowed_next,
  output logic                       probe_allowed_next,
  output logic                       bist_start,
  output logic [31:0]                status_word,
  output logic [31:0]                bist_result_word,
  output logic [31:0]                build_count,
  output logic [31:0]                probe_beat_count,
  output logic [31:0]                mask_beat_count,
  output logic [31:0]                probe_stall_count
);

  typedef enum logic [2:0] {
    MODE_OPEN,
    MODE_BUILD_WAIT,
    MODE_BUILD_LOAD,
    MODE_BUILD_MERGE,
    MODE_BIST
  } mode_type;

  mode_type              mode;
  mode_type              mode_next;
  logic                  probe_handshake;
  logic                  build_handshake;
  logic                  mask_handshake;
  logic                  build_end_beat;
  logic                  partitions_idle;
  logic                  core_quiet;
  logic                  bist_accept;
  logic                  bist_reject;
  logic                  build_clear;
  logic                  build_done;
  logic                  bist_end;
  logic                  seen_clear;
  logic [PARTITIONS-1:0] seen_busy;
  logic                  set_searchable;
  logic                  bist_done_flag;
  logic                  bist_fail_flag;
  logic                  bist_rejected_flag;
  logic                  overflow_sticky;
  logic [1:0]            state;
  logic                  build_event;
  logic                  probe_event;
  logic                  mask_event;
  logic                  stall_event;
  logic [2:0]            first_fail_bank;
  logic [7:0]            first_fail_address;

  // Decode stream events
  assign probe_handshake = s_probe_tvalid && s_probe_tready;
  assign build_handshake = s_build_tvalid && s_build_tready;
  assign mask_handshake = m_mask_tvalid && m_mask_tready;
  assign build_end_beat = build_handshake && s_build_tlast;
  assign partitions_idle = &partition_idle;

  // Decide BIST starts
  assign core_quiet = mode == MODE_OPEN
                   && !s_build_tvalid
                   && !probe_handshake
                   && !probe_pending
                   && !results_pending
                   && partitions_idle;
  assign bist_accept = bist_request && core_quiet;
  assign bist_reject = bist_request && !core_quiet;

  // Decide mode changes
  assign build_clear = !probe_pending
                    && !results_pending
                    && !m_bounds_tvalid
                    && partitions_idle;
  assign build_done = !build_busy && &seen_busy && partitions_idle;
  assign bist_end = &seen_busy && partitions_idle && &partition_bist_done;

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_OPEN: begin
        if (bist_accept) begin
          mode_next = MODE_BIST;
        end else if (s_build_tvalid) begin
          mode_next = MODE_BUILD_WAIT;
        end
      end
      MODE_BUILD_WAIT: begin
        if (build_clear) begin
          mode_next = MODE_BUILD_LOAD;
        end
      end
      MODE_BUILD_LOAD: begin
        if (build_end_beat) begin
          mode_next = MODE_BUILD_MERGE;
        end
      end
      MODE_BUILD_MERGE: begin
        if (build_done) begin
          mode_next = MODE_OPEN;
        end
      end
      MODE_BIST: begin
        if (bist_end) begin
          mode_next = MODE_OPEN;
        end
      end
      default: begin
        mode_next = MODE_OPEN;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      mode <= MODE_OPEN;
    end else begin
      mode <= mode_next;
    end
  end

  assign build_allowed_next = mode_next == MODE_BUILD_LOAD;
  assign probe_allowed_next = mode_next == MODE_OPEN && !s_build_tvalid;

  // Watch partitions leave idle
  // A build or BIST ends only after every partition has been seen busy, because the status
  // returns over the spine several cycles after the first run or the start pulse goes down.
  assign seen_clear = bist_accept || (mode == MODE_BUILD_WAIT && build_clear);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_seen
    always_ff @(posedge clk_core) begin
      if (!core_reset_n || seen_clear) begin
        seen_busy[p] <= 1'b0;
      end else if (!partition_idle[p] || partition_bist_busy[p]) begin
        seen_busy[p] <= 1'b1;
      end
    end
  end

  // Start the BIST
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_accept;
    end
  end

  // Keep set and BIST flags
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      set_searchable <= 1'b0;
    end else if (mode == MODE_BUILD_MERGE && build_done) begin
      set_searchable <= 1'b1;
    end else if (mode == MODE_BIST && bist_end) begin
      set_searchable <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || bist_accept) begin
      bist_done_flag <= 1'b0;
      bist_fail_flag <= 1'b0;
    end else if (mode == MODE_BIST && bist_end) begin
      bist_done_flag <= 1'b1;
      bist_fail_flag <= |partition_bist_fail;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || bist_accept) begin
      bist_rejected_flag <= 1'b0;
    end else if (bist_reject) begin
      bist_rejected_flag <= 1'b1;
    end
  end

  // Register events
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      build_event <= 1'b0;
      probe_event <= 1'b0;
      mask_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      build_event <= build_end_beat;
      probe_event <= probe_handshake;
      mask_event <= mask_handshake;
      stall_event <= s_probe_tvalid && !s_probe_tready;
    end
  end

  // Count events
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || counter_clear) begin
      build_count <= 32'd0;
      probe_beat_count <= 32'd0;
      mask_beat_count <= 32'd0;
      probe_stall_count <= 32'd0;
    end else begin
      if (build_event) begin
        build_count <= build_count + 32'd1;
      end
      if (probe_event) begin
        probe_beat_count <= probe_beat_count + 32'd1;
      end
      if (mask_event) begin
        mask_beat_count <= mask_beat_count + 32'd1;
      end
      if (stall_event) begin
        probe_stall_count <= probe_stall_count + 32'd1;
      end
    end
  end

  // Keep overflow until the counters clear
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || counter_clear) begin
      overflow_sticky <= 1'b0;
    end else if (overflow) begin
      overflow_sticky <= 1'b1;
    end
  end

  // Assemble status
  always_comb begin
    if (mode == MODE_BIST) begin
      state = 2'd3;
    end else if (mode == MODE_BUILD_LOAD || mode == MODE_BUILD_MERGE) begin
      state = 2'd1;
    end else if (set_searchable) begin
      state = 2'd2;
    end else begin
      state = 2'd0;
    end
  end

  assign status_word = {
    5'd0,
    key_count,
    7'd0,
    overflow | overflow_sticky,
    m_bounds_tvalid,
    bist_rejected_flag,
    bist_fail_flag,
    bist_done_flag,
    mode == MODE_BIST,
    overflow,
    state
  };

  // Find the lowest failing partition
  always_comb begin
    first_fail_bank = 3'd0;
    first_fail_address = 8'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (partition_bist_fail[p]) begin
        first_fail_bank = partition_fail_bank[p];
        first_fail_address = partition_fail_address[p];
      end
    end
  end

  // Gate the result with the done flag
  // The fail word comes over the spine a few cycles after a start, so it reads 0 until the test ends.
  assign bist_result_word = bist_done_flag ? {
    8'd0,
    first_fail_address,
    5'd0,
    first_fail_bank,
    8'(partition_bist_fail)
  } : 32'd0;

endmodule
