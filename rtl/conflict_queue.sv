// Bank conflict queue

module conflict_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  enq_valid,
  input  logic [39:0] enq_entry,
  output logic        head_valid,
  output logic [9:0]  head_entry,
  output logic        empty,
  input  logic        scan_en
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 5);

  logic [9:0]             entry [DEPTH];
  logic [9:0]             entry_next [DEPTH];
  logic [DEPTH-1:0]       entry_load;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] base;
  logic [COUNT_WIDTH-1:0] write_count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   dequeue;

  // Dequeue the head in every cycle in which it is valid
  assign dequeue    = count != '0;
  assign head_valid = dequeue;
  assign empty      = ~dequeue;
  assign head_entry = entry[0];

  // Place slot 0 behind the entries that stay
  assign base = count - COUNT_WIDTH'(dequeue);

  always_comb begin
    if (enq_valid[3]) begin
      write_count = COUNT_WIDTH'(4);
    end else if (enq_valid[2]) begin
      write_count = COUNT_WIDTH'(3);
    end else if (enq_valid[1]) begin
      write_count = COUNT_WIDTH'(2);
    end else if (enq_valid[0]) begin
      write_count = COUNT_WIDTH'(1);
    end else begin
      write_count = '0;
    end
  end

  assign count_next = base + write_count;

  // Shift toward the head and write the new slots. The last entry only
  // takes writes, so its default is a don't-care and not its own value.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = (i < DEPTH - 1) ? entry[(i < DEPTH - 1) ? i + 1 : i] : enq_entry[30 +: 10];
      entry_load[i] = dequeue && i < DEPTH - 1;
      for (int slot = 0; slot < 4; slot++) begin
        if (enq_valid[slot] && base + COUNT_WIDTH'(slot) == COUNT_WIDTH'(i)) begin
          entry_next[i] = enq_entry[10*slot +: 10];
          entry_load[i] = 1'b1;
        end
      end
    end
  end

  // Store each entry behind a clock gate of its own
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next[i];
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Assertions sample rst_n synchronously, which is intended
  // verilator lint_off SYNCASYNCNET
  // Writes fill slots from slot 0 upward
  assert property (@(posedge clk) disable iff (!rst_n)
    enq_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});

  // The crossbar never grants more than the free slots
  assert property (@(posedge clk) disable iff (!rst_n)
    (COUNT_WIDTH + 1)'(base) + (COUNT_WIDTH + 1)'(write_count) <= (COUNT_WIDTH + 1)'(DEPTH));
  // verilator lint_on SYNCASYNCNET

endmodule
