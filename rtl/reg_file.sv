// Register file

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [24:0] req_data,
  input  logic        shadow_load,
  output logic [11:0] shadow_offset,
  output logic [2:0]  shadow_bin_shift,
  output logic [23:0] shadow_pulses,
  output logic [15:0] shadow_zero_offset,
  output logic        commit_pending,
  input  logic        frame_open,
  input  logic        pass_busy,
  input  logic        clear_busy,
  input  logic        start_held,
  input  logic [15:0] frame_count,
  input  logic        eng_word_valid,
  output logic        eng_word_ready,
  input  logic [1:0]  eng_word_type,
  input  logic [31:0] eng_word_data,
  output logic        fifo_wr_valid,
  input  logic        fifo_wr_ready,
  output logic [33:0] fifo_wr_data,
  input  logic        scan_en
);

  localparam logic [7:0]  ADDR_VERSION     = 8'h00;
  localparam logic [7:0]  ADDR_OFFSET      = 8'h01;
  localparam logic [7:0]  ADDR_BIN_SHIFT   = 8'h02;
  localparam logic [7:0]  ADDR_PULSES_LO   = 8'h03;
  localparam logic [7:0]  ADDR_PULSES_HI   = 8'h04;
  localparam logic [7:0]  ADDR_ZERO_OFFSET = 8'h05;
  localparam logic [7:0]  ADDR_COMMIT      = 8'h06;
  localparam logic [7:0]  ADDR_STATUS      = 8'h07;
  localparam logic [7:0]  ADDR_FRAME_COUNT = 8'h08;
  localparam logic [15:0] VERSION          = 16'h0100;

  // Request fields
  logic        write_request;
  logic        read_request;
  logic [7:0]  address;
  logic [15:0] write_data;

  assign write_request = req_valid & req_data[24];
  assign read_request  = req_valid & ~req_data[24];
  assign address       = req_data[23:16];
  assign write_data    = req_data[15:0];

  // Written settings. PULSES is held inverted because its reset value is all
  // ones and the flops only reset to zero.
  logic [11:0] offset;
  logic [2:0]  bin_shift;
  logic [23:0] pulses_inverted;
  logic [15:0] zero_offset;
  logic [23:0] pulses;
  logic [15:0] pulses_low_inverted;
  logic [7:0]  pulses_high_inverted;
  logic        offset_write;
  logic        pulses_low_write;
  logic        pulses_high_write;
  logic        zero_offset_write;
  logic        offset_clk;
  logic        pulses_low_clk;
  logic        pulses_high_clk;
  logic        zero_offset_clk;

  // Decode the writes
  assign offset_write      = write_request & (address == ADDR_OFFSET);
  assign pulses_low_write  = write_request & (address == ADDR_PULSES_LO);
  assign pulses_high_write = write_request & (address == ADDR_PULSES_HI);
  assign zero_offset_write = write_request & (address == ADDR_ZERO_OFFSET);

  // Clock each setting of four bits or more through a gate of its own
  clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (offset_write),
    .test_enable(scan_en),
    .gated_clk  (offset_clk)
  );

  clock_gate u_pulses_low_gate (
    .clk        (clk),
    .enable     (pulses_low_write),
    .test_enable(scan_en),
    .gated_clk  (pulses_low_clk)
  );

  clock_gate u_pulses_high_gate (
    .clk        (clk),
    .enable     (pulses_high_write),
    .test_enable(scan_en),
    .gated_clk  (pulses_high_clk)
  );

  clock_gate u_zero_offset_gate (
    .clk        (clk),
    .enable     (zero_offset_write),
    .test_enable(scan_en),
    .gated_clk  (zero_offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 12'd0;
    end else begin
      offset <= write_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_shift <= 3'd0;
    end else if (write_request && address == ADDR_BIN_SHIFT) begin
      bin_shift <= write_data[2:0];
    end
  end

  always_ff @(posedge pulses_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_low_inverted <= 16'd0;
    end else begin
      pulses_low_inverted <= ~write_data;
    end
  end

  always_ff @(posedge pulses_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_high_inverted <= 8'd0;
    end else begin
      pulses_high_inverted <= ~write_data[7:0];
    end
  end

  always_ff @(posedge zero_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_offset <= 16'd0;
    end else begin
      zero_offset <= write_data;
    end
  end

  assign pulses_inverted = {pulses_high_inverted, pulses_low_inverted};
  assign pulses          = ~pulses_inverted;

  // Commit pending flag. A COMMIT write in the cycle of a shadow load wins,
  // so that commit stays pending for the next frame.
  logic commit_write;
  logic pending;

  assign commit_write = write_request & (address == ADDR_COMMIT) & write_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (commit_write) begin
      pending <= 1'b1;
    end else if (shadow_load) begin
      pending <= 1'b0;
    end
  end

  assign commit_pending = pending;

  // Shadow settings
  logic [23:0] shadow_pulses_inverted;
  logic        shadow_clk;

  clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (shadow_load),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset          <= 12'd0;
      shadow_bin_shift       <= 3'd0;
      shadow_pulses_inverted <= 24'd0;
      shadow_zero_offset     <= 16'd0;
    end else begin
      shadow_offset          <= offset;
      shadow_bin_shift       <= bin_shift;
      shadow_pulses_inverted <= pulses_inverted;
      shadow_zero_offset     <= zero_offset;
    end
  end

  assign shadow_pulses = ~shadow_pulses_inverted;

  // Read data
  logic [15:0] read_data;
  logic        unmapped;
  logic [15:0] status;

  assign status = {11'd0, start_held, pending, clear_busy, pass_busy, frame_open};

  always_comb begin
    read_data = 16'd0;
    unmapped  = 1'b0;
    case (address)
      ADDR_VERSION:     read_data = VERSION;
      ADDR_OFFSET:      read_data = {4'd0, offset};
      ADDR_BIN_SHIFT:   read_data = {13'd0, bin_shift};
      ADDR_PULSES_LO:   read_data = pulses[15:0];
      ADDR_PULSES_HI:   read_data = {8'd0, pulses[23:16]};
      ADDR_ZERO_OFFSET: read_data = zero_offset;
      ADDR_COMMIT:      read_data = {15'd0, pending};
      ADDR_STATUS:      read_data = status;
      ADDR_FRAME_COUNT: read_data = frame_count;
      default:          unmapped  = 1'b1;
    endcase
  end

  // Response buffer
  logic        response_valid;
  logic [7:0]  response_address;
  logic        response_unmapped;
  logic [15:0] response_data;
  logic        response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (read_request) begin
      response_valid <= 1'b1;
    end else if (fifo_wr_ready) begin
      response_valid <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (read_request),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_address  <= address;
    response_unmapped <= unmapped;
    response_data     <= read_data;
  end

  // Merge responses ahead of the engine's words
  assign fifo_wr_valid  = response_valid | eng_word_valid;
  assign eng_word_ready = fifo_wr_ready & ~response_valid;

  always_comb begin
    if (response_valid) begin
      fifo_wr_data = {2'd3, response_address, 6'd0, response_unmapped, 1'b0, response_data};
    end else begin
      fifo_wr_data = {eng_word_type, eng_word_data};
    end
  end

endmodule
