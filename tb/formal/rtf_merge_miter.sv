// Merge engine miter

module rtf_merge_miter (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             build_valid,
  input  logic [255:0]     build_data,
  input  logic             build_last,
  input  logic             bist_start,
  input  logic             bist_active,
  input  logic             bist_finish,
  input  logic [7:0][63:0] read_data
);

  logic             reset_n;
  logic             build_valid_q;
  logic [255:0]     build_data_q;
  logic             build_last_q;
  logic             bist_start_q;
  logic             building;
  logic             bist_launch;
  logic             set_valid;
  logic             overflow;
  logic [10:0]      key_count;
  logic             status_idle;

  logic [7:0]       gold_chip_enable;
  logic [7:0]       gold_write_enable;
  logic [7:0][7:0]  gold_address;
  logic [7:0][63:0] gold_write_data;
  logic             gold_fence_write;
  logic [4:0]       gold_fence_segment;
  logic [63:0]      gold_fence_key;
  logic             gold_overflow;
  logic             gold_done;
  logic [10:0]      gold_key_count;

  logic [7:0]       mutant_chip_enable;
  logic [7:0]       mutant_write_enable;
  logic [7:0][7:0]  mutant_address;
  logic [7:0][63:0] mutant_write_data;
  logic             mutant_fence_write;
  logic [4:0]       mutant_fence_segment;
  logic [63:0]      mutant_fence_key;
  logic             mutant_overflow;
  logic             mutant_done;
  logic [10:0]      mutant_key_count;

  // Register reset and inputs as the partition does
  always_ff @(posedge clk) begin
    reset_n <= rst_core_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      build_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end
    else begin
      build_valid_q <= build_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    build_data_q <= build_data;
    build_last_q <= build_last;
  end

  // Track partition state from the original engine
  // The memory test engine is left out, and its busy and finish flags are free inputs. That allows more
  // behaviour than the partition has, so a proof here also holds for the partition.
  rtf_partition_control u_control (
    .clk             (clk),
    .reset_n         (reset_n),
    .build_valid     (build_valid_q),
    .load_overflow   (gold_overflow),
    .merge_done      (gold_done),
    .merge_key_count (gold_key_count),
    .bist_start      (bist_start_q),
    .bist_active     (bist_active),
    .bist_finish     (bist_finish),
    .building        (building),
    .bist_launch     (bist_launch),
    .set_valid       (set_valid),
    .overflow        (overflow),
    .key_count       (key_count),
    .idle            (status_idle)
  );

  // Run both engines on the same inputs
  rtf_merge_engine u_gold (
    .clk           (clk),
    .reset_n       (reset_n),
    .build_valid   (build_valid_q),
    .build_data    (build_data_q),
    .build_last    (build_last_q),
    .read_data     (read_data),
    .chip_enable   (gold_chip_enable),
    .write_enable  (gold_write_enable),
    .address       (gold_address),
    .write_data    (gold_write_data),
    .fence_write   (gold_fence_write),
    .fence_segment (gold_fence_segment),
    .fence_key     (gold_fence_key),
    .overflow      (gold_overflow),
    .done          (gold_done),
    .key_count     (gold_key_count)
  );

  rtf_merge_engine_mutant u_mutant (
    .clk           (clk),
    .reset_n       (reset_n),
    .build_valid   (build_valid_q),
    .build_data    (build_data_q),
    .build_last    (build_last_q),
    .read_data     (read_data),
    .chip_enable   (mutant_chip_enable),
    .write_enable  (mutant_write_enable),
    .address       (mutant_address),
    .write_data    (mutant_write_data),
    .fence_write   (mutant_fence_write),
    .fence_segment (mutant_fence_segment),
    .fence_key     (mutant_fence_key),
    .overflow      (mutant_overflow),
    .done          (mutant_done),
    .key_count     (mutant_key_count)
  );

  // Keep the top's side of the partition port rules
  // A first run or a start marks the partition busy until status_idle has been seen low. A reset at the
  // pin ends a build in progress, and nothing is sent until the pin has been high for 2 cycles.
  logic       build_open;
  logic       waiting;
  logic [1:0] released;
  logic       first_run;
  logic       may_start;

  assign first_run = build_valid && !build_open;
  assign may_start = status_idle && !waiting && released == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      build_open <= 1'b0;
      waiting <= 1'b0;
      released <= 2'd0;
    end
    else begin
      if (build_valid) begin
        build_open <= !build_last;
      end
      waiting <= first_run || bist_start || (waiting && status_idle);
      if (released != 2'd2) begin
        released <= released + 2'd1;
      end
    end
  end

  always_comb begin
`ifndef NO_RULES
    assume (!first_run || may_start);
    assume (!bist_start || (may_start && !build_open));
`endif
    assume (!(build_valid || bist_start) || (rst_core_n && released == 2'd2));
  end

  // Start in reset
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // Hold each reset for 8 cycles, as the top's reset pipeline does
  logic [3:0] reset_length;

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      reset_length <= 4'd0;
    end
    else if (reset_length != 4'd8) begin
      reset_length <= reset_length + 4'd1;
    end
  end

`ifdef RESET_WINDOW
  always_comb begin
    if (reset_length != 4'd0 && reset_length != 4'd8) begin
      assume (!rst_core_n);
    end
  end
`endif

  // Show that a merge with both streams queued is reachable under the rules
  always_comb begin
    cover (u_gold.phase == 3'd2 && u_gold.u_stream_a.queue_count != 3'd0 && u_gold.u_stream_b.queue_count != 3'd0);
  end

`ifdef LAST_SHIFT_COVER
  // Show a pop from a full stream b whose last two flags differ, where the copy keeps a stale flag
  always_comb begin
    cover (u_gold.u_stream_b.queue_count == 3'd4 && u_gold.take_b
           && u_gold.u_stream_b.queue_last[2] != u_gold.u_stream_b.queue_last[3]);
  end
`endif

  // Compare every output of the engines
  // A bank takes write data only with its write enable, and a fence takes the key only with fence_write.
  always_comb begin
    if (started) begin
      assert (mutant_chip_enable == gold_chip_enable);
      assert (mutant_write_enable == gold_write_enable);
      assert (mutant_address == gold_address);
      for (int b = 0; b < 8; b++) begin
        assert (!gold_write_enable[b] || mutant_write_data[b] == gold_write_data[b]);
      end
      assert (mutant_fence_write == gold_fence_write);
      assert (mutant_fence_segment == gold_fence_segment);
      assert (!gold_fence_write || mutant_fence_key == gold_fence_key);
      assert (mutant_overflow == gold_overflow);
      assert (mutant_done == gold_done);
      assert (mutant_key_count == gold_key_count);
    end
  end

`ifdef TOTAL_RELOAD_INVARIANTS
  // Strengthen the induction for the reloaded total
  // The engines must hold the same state, and the original engine leaves idle only while the partition
  // counts as building, which the top's rules keep apart from a first run.
  `define SAME(name) assert (u_mutant.name == u_gold.name)
  always_comb begin
    if (started) begin
      `SAME(phase);
      `SAME(pass);
      `SAME(total);
      `SAME(final_pass);
      `SAME(read_half);
      `SAME(key_count);
      `SAME(done);
      `SAME(read_bank);
      `SAME(a_done);
      `SAME(b_done);
      `SAME(out_valid);
      `SAME(out_key);
      `SAME(write_valid);
      `SAME(write_count);
      `SAME(write_key);
      `SAME(write_rank);
      `SAME(last_key);
      `SAME(copy_read);
      `SAME(copy_address);
      `SAME(copy_write);
      `SAME(copy_write_address);
      `SAME(u_run_loader.beat_count);
      `SAME(u_stream_a.count);
      `SAME(u_stream_a.rank);
      `SAME(u_stream_a.more);
      `SAME(u_stream_a.rank_last);
      `SAME(u_stream_a.inflight);
      `SAME(u_stream_a.inflight_last);
      `SAME(u_stream_a.queue_count);
      `SAME(u_stream_b.count);
      `SAME(u_stream_b.rank);
      `SAME(u_stream_b.more);
      `SAME(u_stream_b.rank_last);
      `SAME(u_stream_b.inflight);
      `SAME(u_stream_b.inflight_last);
      `SAME(u_stream_b.queue_count);
      for (int i = 0; i < 4; i++) begin
        `SAME(u_stream_a.queue_key[i]);
        `SAME(u_stream_a.queue_last[i]);
        `SAME(u_stream_b.queue_key[i]);
        `SAME(u_stream_b.queue_last[i]);
      end
      assert (u_gold.phase == 3'd0 || building);
      assert (!status_idle || !building);
      assert (!build_open || u_gold.phase == 3'd0);
      assert (!build_open || building || build_valid_q);
    end
  end
`endif

`ifdef QUEUE_RESET_INVARIANTS
  // Strengthen the induction for the unreset queue count
  // Stream b of the copy drains its queue while the reset acts, so its count agrees once the reset has
  // lasted 6 cycles, and its queued words agree below the count.
  `define SAME(name) assert (u_mutant.name == u_gold.name)
  always_comb begin
    if (started) begin
      `SAME(phase);
      `SAME(pass);
      `SAME(total);
      `SAME(final_pass);
      `SAME(read_half);
      `SAME(key_count);
      `SAME(done);
      `SAME(read_bank);
      `SAME(a_done);
      `SAME(b_done);
      `SAME(out_valid);
      `SAME(write_valid);
      `SAME(write_count);
      `SAME(write_rank);
      `SAME(last_key);
      `SAME(copy_read);
      `SAME(copy_address);
      `SAME(copy_write);
      `SAME(copy_write_address);
      `SAME(u_run_loader.beat_count);
      `SAME(u_stream_a.count);
      `SAME(u_stream_a.rank);
      `SAME(u_stream_a.more);
      `SAME(u_stream_a.rank_last);
      `SAME(u_stream_a.inflight);
      `SAME(u_stream_a.inflight_last);
      `SAME(u_stream_a.queue_count);
      `SAME(u_stream_b.count);
      `SAME(u_stream_b.rank);
      `SAME(u_stream_b.more);
      `SAME(u_stream_b.rank_last);
      `SAME(u_stream_b.inflight);
      `SAME(u_stream_b.inflight_last);
      for (int i = 0; i < 4; i++) begin
        `SAME(u_stream_a.queue_key[i]);
        `SAME(u_stream_a.queue_last[i]);
        if (i < u_gold.u_stream_b.queue_count) begin
          `SAME(u_stream_b.queue_key[i]);
          `SAME(u_stream_b.queue_last[i]);
        end
      end
      if (u_gold.out_valid) begin
        `SAME(out_key);
      end
      if (u_gold.write_valid) begin
        `SAME(write_key);
      end
      if (reset_n || reset_length >= 4'd6) begin
        `SAME(u_stream_b.queue_count);
      end
      assert (u_gold.u_stream_b.queue_count + 3'(u_gold.u_stream_b.inflight) <= 3'd4);
      assert (u_mutant.u_stream_b.queue_count + 3'(u_mutant.u_stream_b.inflight) <= 3'd4);
      assert (!u_gold.u_stream_b.inflight || u_gold.u_stream_b.queue_count <= 3'd3);
      assert (!u_mutant.u_stream_b.inflight || u_mutant.u_stream_b.queue_count <= 3'd3);
    end
  end
`endif

endmodule
