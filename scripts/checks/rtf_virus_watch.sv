// Virus phase watch

`timescale 1ns/1ps

module rtf_virus_watch (
  input logic clk_core,
  input logic probe_valid
);

  // Print the partition's probe input at every clk_core edge
  always @(posedge clk_core) begin
    $display("VIRUS WATCH %m %0.3f %b", $realtime, probe_valid);
  end

endmodule

// Watch every partition at its own pins
bind rtf_partition rtf_virus_watch u_virus_watch (.clk_core(clk_core), .probe_valid(probe_valid));
