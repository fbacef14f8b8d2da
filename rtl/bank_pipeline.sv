// Bank read-modify-write pipeline

module bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        head_valid,
  input  logic [9:0]  head_entry,
  input  logic        eng_rd_en,
  input  logic [8:0]  eng_rd_addr,
  output logic [31:0] eng_rd_data,
  input  logic        eng_clr_en,
  input  logic [8:0]  eng_clr_addr,
  output logic        idle,
  output logic        clear_busy,
  output logic        sat_event,
  input  logic        scan_en
);

  // Address stage
  logic        port_a_enable;
  logic [8:0]  port_a_addr;

  // Read stage
  logic        read_stamp;
  logic        read_engine;
  logic [8:0]  read_addr;
  logic        read_half;

  // Modify stage
  logic        modify_valid;
  logic [8:0]  modify_addr;
  logic        modify_half;
  logic        match_write;
  logic        match_hist1;
  logic        match_hist2;
  logic [31:0] rd_q;
  logic [31:0] sram_rd_data;
  logic [31:0] word_base;
  logic [31:0] ones_below;
  logic [7:0]  nibble_full;
  logic [1:0]  half_full;
  logic        count_full;
  logic [31:0] word_count;
  logic [31:0] word_new;

  // Write stage and history
  logic        write_valid;
  logic        write_stamp;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_load;
  logic        hist1_valid;
  logic [8:0]  hist1_addr;
  logic [31:0] hist1_data;
  logic [31:0] hist2_data;

  // Clear after reset
  logic        clear_done;
  logic [8:0]  clear_count;

  // Gated clocks
  logic        read_clk;
  logic        modify_clk;
  logic        write_clk;
  logic        hist1_clk;
  logic        hist2_clk;
  logic        clear_clk;

  assign clear_busy = ~clear_done;

  // Drive port A from the queue head, else from the engine
  assign port_a_enable = head_valid | eng_rd_en;
  assign port_a_addr   = head_valid ? head_entry[9:1] : eng_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stamp  <= 1'b0;
      read_engine <= 1'b0;
    end else begin
      read_stamp  <= head_valid;
      read_engine <= eng_rd_en & ~head_valid;
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (port_a_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= port_a_addr;
    read_half <= head_entry[0];
  end

  // Capture the read word in every cycle. An enable mux here would sit on
  // the slowest path of the bank, and the macro holds its output between
  // reads.
  always_ff @(posedge clk) begin
    rd_q <= sram_rd_data;
  end

  assign eng_rd_data = rd_q;

  // Compare addresses one stage early. Next cycle's wr_q, hist1 and hist2
  // are this cycle's modify stage, wr_q and hist1, so only the data of
  // hist2 is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      match_write  <= 1'b0;
      match_hist1  <= 1'b0;
      match_hist2  <= 1'b0;
    end else begin
      modify_valid <= read_stamp;
      match_write  <= read_stamp & modify_valid & (modify_addr == read_addr);
      match_hist1  <= read_stamp & write_stamp & (write_addr == read_addr);
      match_hist2  <= read_stamp & hist1_valid & (hist1_addr == read_addr);
    end
  end

  clock_gate u_modify_gate (
    .clk        (clk),
    .enable     (read_stamp),
    .test_enable(scan_en),
    .gated_clk  (modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    modify_addr <= read_addr;
    modify_half <= read_half;
  end

  // Select the newest copy of the word
  always_comb begin
    if (match_write) begin
      word_base = write_data;
    end else if (match_hist1) begin
      word_base = hist1_data;
    end else if (match_hist2) begin
      word_base = hist2_data;
    end else begin
      word_base = rd_q;
    end
  end

  // Increment both halves, holding at full scale. The carries are formed
  // from nibble terms so the increment stays short inside the loop.
  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_full[nibble] = &word_base[4*nibble +: 4];
    end
    for (int half = 0; half < 2; half++) begin
      half_full[half] = &nibble_full[4*half +: 4];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        ones_below[16*half + bit_index] = 1'b1;
        for (int nibble = 0; nibble < bit_index / 4; nibble++) begin
          ones_below[16*half + bit_index] = ones_below[16*half + bit_index] & nibble_full[4*half + nibble];
        end
        for (int low = 4 * (bit_index / 4); low < bit_index; low++) begin
          ones_below[16*half + bit_index] = ones_below[16*half + bit_index] & word_base[16*half + low];
        end
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word_count[bit_index] = word_base[bit_index] ^ (ones_below[bit_index] & ~half_full[bit_index / 16]);
    end
  end

  // Merge the counted half into the word
  assign count_full = modify_half ? half_full[1] : half_full[0];
  assign word_new   = modify_half ? {word_count[31:16], word_base[15:0]} : {word_base[31:16], word_count[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= modify_valid & count_full;
    end
  end

  // Load the write stage from an update, an engine clear or the reset clear
  assign write_load = modify_valid | eng_clr_en | clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_stamp <= 1'b0;
    end else begin
      write_valid <= write_load;
      write_stamp <= modify_valid;
    end
  end

  // Gate the write stage with write_load, which comes from registers and the
  // engine's clear, so that no enable multiplexer sits in the forwarding loop.
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (modify_valid) begin
      write_addr <= modify_addr;
    end else if (clear_busy) begin
      write_addr <= clear_count;
    end else begin
      write_addr <= eng_clr_addr;
    end
    write_data <= modify_valid ? word_new : 32'h0000_0000;
  end

  // Keep the two words written before the current write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
    end else begin
      hist1_valid <= write_stamp;
    end
  end

  clock_gate u_hist1_gate (
    .clk        (clk),
    .enable     (write_stamp),
    .test_enable(scan_en),
    .gated_clk  (hist1_clk)
  );

  clock_gate u_hist2_gate (
    .clk        (clk),
    .enable     (hist1_valid),
    .test_enable(scan_en),
    .gated_clk  (hist2_clk)
  );

  always_ff @(posedge hist1_clk) begin
    hist1_addr <= write_addr;
    hist1_data <= write_data;
  end

  always_ff @(posedge hist2_clk) begin
    hist2_data <= hist1_data;
  end

  // Count through every word once after reset
  clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (clear_busy),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done  <= 1'b0;
      clear_count <= 9'd0;
    end else begin
      clear_done  <= &clear_count;
      clear_count <= clear_count + 9'd1;
    end
  end

  assign idle = ~(read_stamp | read_engine | modify_valid | write_valid);

  sram_2p_512x32 u_sram (
    .clk      (clk),
    .test_mode(test_mode),
    .rd_en    (port_a_enable),
    .rd_addr  (port_a_addr),
    .rd_data  (sram_rd_data),
    .wr_en    (write_valid),
    .wr_addr  (write_addr),
    .wr_data  (write_data),
    .wr_mask  (32'hFFFF_FFFF)
  );

  // Assertions sample rst_n synchronously, which is intended
  // verilator lint_off SYNCASYNCNET
  // Engine reads only find the queue empty
  assert property (@(posedge clk) disable iff (!rst_n) eng_rd_en |-> !head_valid);

  // Engine clears never meet a stamp or the reset clear
  assert property (@(posedge clk) disable iff (!rst_n)
    eng_clr_en |-> !(head_valid || read_stamp || modify_valid || clear_busy));

  // Stamps wait for the reset clear
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> !clear_busy);
  // verilator lint_on SYNCASYNCNET

endmodule
