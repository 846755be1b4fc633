// Control and status registers

module rtf_axil_registers #(
  parameter int PARTITIONS = 8
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        core_available,
  input  logic        command_available,
  input  logic [31:0] status_word,
  input  logic [31:0] bist_result_word,
  input  logic [31:0] build_count,
  input  logic [31:0] probe_beat_count,
  input  logic [31:0] mask_beat_count,
  input  logic [31:0] probe_stall_count,
  output logic        bist_toggle,
  output logic        clear_toggle,
  output logic        cfg_in_reset
);

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h08;
  localparam logic [7:0]  ADDRESS_BIST_RESULT  = 8'h0c;
  localparam logic [7:0]  ADDRESS_BUILD_COUNT  = 8'h10;
  localparam logic [7:0]  ADDRESS_PROBE_BEATS  = 8'h14;
  localparam logic [7:0]  ADDRESS_MASK_BEATS   = 8'h18;
  localparam logic [7:0]  ADDRESS_PROBE_STALLS = 8'h1c;
  localparam logic [7:0]  ADDRESS_SCRATCH      = 8'h20;
  localparam logic [7:0]  ADDRESS_CONFIG       = 8'h24;
  localparam logic [31:0] IDENTIFIER           = 32'h5254_4601;
  localparam logic [1:0]  RESPONSE_OKAY        = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR      = 2'b10;

  logic        cfg_reset_n;
  logic        handshake_reset_n;
  logic        write_ready;
  logic        write_ready_next;
  logic        write_transfer;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic        read_ready;
  logic        read_ready_next;
  logic [7:0]  read_address;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic [31:0] scratch;

  // Sample the pin at the west edge
  always_ff @(posedge clk_cfg) begin
    cfg_reset_n <= rst_cfg_n;
  end

  // Copy the reset for the core side
  // The copy rises at the same edge that clears the command toggles, so the core side can mask
  // exactly the cycles in which a toggle may change without a command.
  always_ff @(posedge clk_cfg) begin
    cfg_in_reset <= !cfg_reset_n;
  end

  assign handshake_reset_n = rst_cfg_n && cfg_reset_n;

  // Accept writes
  // The request is captured in the cycle before the ready pulse and acts only at its transfer, the
  // edge at which the ready pulse meets both valids. A master in reset drops its valids before the
  // transfer, and then the captured request has no effect.
  assign write_ready_next = s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
  assign write_transfer = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk_cfg) begin
    if (!handshake_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_ready_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_ready_next) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  always_comb begin
    case (write_address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_BIST_RESULT,
      ADDRESS_BUILD_COUNT,
      ADDRESS_PROBE_BEATS,
      ADDRESS_MASK_BEATS,
      ADDRESS_PROBE_STALLS,
      ADDRESS_SCRATCH,
      ADDRESS_CONFIG: begin
        write_response = RESPONSE_OKAY;
      end
      ADDRESS_CONTROL: begin
        write_response = command_available ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      default: begin
        write_response = RESPONSE_SLVERR;
      end
    endcase
  end

  // Write scratch bytes
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      scratch <= 32'd0;
    end else if (write_transfer && write_address == ADDRESS_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          scratch[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // Toggle core commands
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      bist_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_transfer && write_address == ADDRESS_CONTROL && command_available) begin
      bist_toggle <= bist_toggle ^ write_data[0];
      clear_toggle <= clear_toggle ^ write_data[1];
    end
  end

  // Respond to writes
  always_ff @(posedge clk_cfg) begin
    if (!handshake_reset_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_ready) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_ready) begin
      s_axil_bresp <= write_response;
    end
  end

  // Accept reads
  assign read_ready_next = s_axil_arvalid && !read_ready && !s_axil_rvalid;

  always_ff @(posedge clk_cfg) begin
    if (!handshake_reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_ready_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_ready_next) begin
      read_address <= s_axil_araddr;
    end
  end

  assign s_axil_arready = read_ready;

  // Select read data
  // Core-side values are sampled straight from their clk_core flops, a timed one-cycle path.
  always_comb begin
    read_value = 32'd0;
    read_response = RESPONSE_OKAY;
    case (read_address)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_CONTROL: begin
        read_value = 32'd0;
      end
      ADDRESS_STATUS: begin
        read_value = status_word;
      end
      ADDRESS_BIST_RESULT: begin
        read_value = bist_result_word;
      end
      ADDRESS_BUILD_COUNT: begin
        read_value = build_count;
      end
      ADDRESS_PROBE_BEATS: begin
        read_value = probe_beat_count;
      end
      ADDRESS_MASK_BEATS: begin
        read_value = mask_beat_count;
      end
      ADDRESS_PROBE_STALLS: begin
        read_value = probe_stall_count;
      end
      ADDRESS_SCRATCH: begin
        read_value = scratch;
      end
      ADDRESS_CONFIG: begin
        read_value = 32'(PARTITIONS);
      end
      default: begin
        read_response = RESPONSE_SLVERR;
      end
    endcase
    if (!core_available && read_address >= ADDRESS_STATUS && read_address <= ADDRESS_PROBE_STALLS) begin
      read_value = 32'd0;
      read_response = RESPONSE_SLVERR;
    end
  end

  // Return read data
  always_ff @(posedge clk_cfg) begin
    if (!handshake_reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_ready) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_ready) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_response;
    end
  end

endmodule
