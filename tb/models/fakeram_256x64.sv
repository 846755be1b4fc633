// Bank simulation model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  int fault_address[$];
  int fault_bit[$];

  // Find the faults aimed at this instance
  // The plusarg lists faults as P,B,A,BIT separated by colons, because a semicolon would end a shell command that
  // repeats the run. Match on the generate block names, which both simulators print in %m as g_partition[P] and g_bank[B].
  // A bank of a partition simulated without the top has no g_partition in its name, and takes the faults of partition 0.
  initial begin
    string setting;
    string fault;
    string path;
    int start;
    int partition;
    int bank;
    int address;
    int bit_index;

    path = $sformatf("%m");
    if ($value$plusargs("bank_fault=%s", setting)) begin
      start = 0;
      for (int index = 0; index <= setting.len(); index++) begin
        if (index == setting.len() || setting.substr(index, index) == ":") begin
          fault = setting.substr(start, index - 1);
          start = index + 1;
          if ($sscanf(fault, "%d,%d,%d,%d", partition, bank, address, bit_index) == 4 &&
              (contains(path, $sformatf("g_partition[%0d]", partition)) || (partition == 0 && !contains(path, "g_partition["))) &&
              contains(path, $sformatf("g_bank[%0d]", bank))) begin
            fault_address.push_back(address);
            fault_bit.push_back(bit_index);
            $display("bank model: %s reads bit %0d of address %0d stuck at 1", path, bit_index, address);
          end
        end
      end
    end
  end

  // Look for a part of a name
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Write or read one word
  // Leave the read data unknown on a write cycle and on a cycle without a read, because the design must not use it then.
  // An unknown enable or address spoils the whole array, as it could have written anywhere.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      foreach (fault_address[index]) begin
        if (addr_in == 8'(fault_address[index])) begin
          rd_out[fault_bit[index]] <= 1'b1;
        end
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      rd_out <= 'x;
      for (int address = 0; address < 256; address++) begin
        memory[address] <= 'x;
      end
    end
  end

endmodule
