// Sequential lifetime divider

module seq_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [48:0] numerator,
  input  logic [43:0] divisor,
  input  logic [2:0]  bin_shift,
  output logic        done,
  output logic [15:0] quotient,
  input  logic        scan_en
);

  logic [3:0]  scale;
  logic [59:0] scaled;
  logic [44:0] trial;
  // Bit 44 of a difference that is kept is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bit_value;
  logic        running_q;
  logic [3:0]  count_q;
  logic        done_q;
  logic [43:0] remainder_q;
  logic [15:0] bits_q;
  logic        step;
  logic        step_clk;

  // Scale the numerator by 2^(4 + bin_shift)
  assign scale  = {1'b0, bin_shift} + 4'd4;
  assign scaled = {11'b0, numerator} << scale;

  // Compare and subtract one quotient bit a cycle. The divisor is not
  // stored here and must be held from start until done.
  assign trial      = {remainder_q, bits_q[15]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign bit_value  = ~difference[45];

  // Clock the count and the working registers only while a division runs
  assign step = start | running_q;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= running_q && (count_q == 4'd0);
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q   <= 4'd0;
    end else if (start) begin
      running_q <= 1'b1;
      count_q   <= 4'd15;
    end else begin
      running_q <= (count_q != 4'd0);
      count_q   <= count_q - 4'd1;
    end
  end

  // The quotient is below 2^16, so the scaled numerator's upper part starts
  // below the divisor and the remainder fits in 44 bits.
  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder_q <= scaled[59:16];
      bits_q      <= scaled[15:0];
    end else begin
      remainder_q <= bit_value ? difference[43:0] : trial[43:0];
      bits_q      <= {bits_q[14:0], bit_value};
    end
  end

  assign done     = done_q;
  assign quotient = bits_q;

endmodule
