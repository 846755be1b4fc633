// Command toggle receiver

module rtf_command_receiver (
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic cfg_in_reset,
  input  logic command_toggle,
  output logic command_pulse
);

  logic sampled_toggle;
  logic sampled_in_reset;
  logic seen_toggle;

  // Sample the sender in the core domain
  // Only this register takes a path from clk_cfg, so the 80 ps phase window and its hold padding
  // fall on one short wire and not on the pulse's fanout into the counters.
  always_ff @(posedge clk_core) begin
    sampled_toggle <= command_toggle;
    sampled_in_reset <= cfg_in_reset;
  end

  // Follow the sample
  // The copies load the sender's value every cycle, also while either side is in reset, and the
  // pulse is masked then, so a toggle cleared by a reset never reads as a command.
  always_ff @(posedge clk_core) begin
    seen_toggle <= sampled_toggle;
  end

  assign command_pulse = sampled_toggle != seen_toggle && core_reset_n && !sampled_in_reset;

endmodule
