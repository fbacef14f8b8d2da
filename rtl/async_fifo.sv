// Output FIFO

module async_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_block_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [33:0] wr_data,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_block_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [33:0] rd_data,
  input  logic        scan_en
);

  localparam int DEPTH = 16;

  // Write side
  logic [4:0] write_bin;
  logic [4:0] write_bin_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_in_core;
  logic       link_block_in_core_n;
  logic       full;
  logic       write_fire;
  logic       write_clear;
  logic       write_step;
  logic       write_clk;

  // Read side
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_in_link;
  logic       core_block_in_link_n;
  logic       empty;
  logic       read_fire;
  logic       read_clear;
  logic       read_step;
  logic       read_clk;

  // Storage
  logic [33:0] storage [DEPTH];

  // Synchronize each side's blocked state into the other domain. These two
  // synchronizers have no reset, so that a side in its own reset still sees
  // the true state of the other side and never clears its pointer early.
  sync_2ff u_link_block_in_core (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (link_block_n),
    .q    (link_block_in_core_n)
  );

  sync_2ff u_core_block_in_link (
    .clk  (link_clk),
    .rst_n(1'b1),
    .d    (core_block_n),
    .q    (core_block_in_link_n)
  );

  // Synchronize the Gray pointers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_gray_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_in_core[bit_index])
    );

    sync_2ff u_write_gray_sync (
      .clk  (link_clk),
      .rst_n(link_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_in_link[bit_index])
    );
  end

  // Accept words, or drop them while blocked
  assign full           = write_gray == {~read_gray_in_core[4:3], read_gray_in_core[2:0]};
  assign wr_ready       = ~full | ~core_block_n;
  assign write_fire     = wr_valid & ~full & core_block_n;
  assign write_bin_next = write_bin + 5'd1;

  // Clear the write pointer only while both sides are blocked. It has no
  // reset, so a reset of either domain cannot move it under the other side.
  assign write_clear = ~core_block_n & ~link_block_in_core_n;
  assign write_step  = write_clear | write_fire;

  clock_gate u_write_gate (
    .clk        (core_clk),
    .enable     (write_step),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Store words behind one clock gate each
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [33:0] word_q;

    assign word_enable = write_fire & (write_bin[3:0] == 4'(word));

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (word_enable),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_data;
    end

    assign storage[word] = word_q;
  end

  // Offer words only while the read side is not blocked
  assign empty         = read_gray == write_gray_in_link;
  assign rd_valid      = link_block_n & ~empty;
  assign read_fire     = rd_valid & rd_ready;
  assign read_bin_next = read_bin + 5'd1;
  assign rd_data       = storage[read_bin[3:0]];

  // Clear the read pointer only while both sides are blocked
  assign read_clear = ~link_block_n & ~core_block_in_link_n;
  assign read_step  = read_clear | read_fire;

  clock_gate u_read_gate (
    .clk        (link_clk),
    .enable     (read_step),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
