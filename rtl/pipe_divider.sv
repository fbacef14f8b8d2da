// Pipelined restoring divider

module pipe_divider #(
  parameter int WIDTH    = 24,
  parameter int QUOTIENT = 14,
  parameter int SIDE     = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [WIDTH-1:0]    dividend,
  input  logic [WIDTH-2:0]    divisor_fraction,
  input  logic [SIDE-1:0]     in_side,
  output logic                out_valid,
  output logic [QUOTIENT-1:0] quotient,
  output logic [SIDE-1:0]     out_side,
  input  logic                scan_en
);

  // Both operands arrive normalized with bit WIDTH-1 set, so only the
  // divisor's fraction is passed and every remainder stays below the divisor.
  // The quotient bits and remainders are clocked only for a valid operand.
  // The side bits load in every cycle, because they carry the caller's
  // framing flags, which must read zero between operands.
  for (genvar stage = 0; stage < QUOTIENT; stage++) begin : g_stage
    logic [WIDTH:0]   partial;
    logic [WIDTH:0]   difference;
    logic             bit_value;
    logic [WIDTH-2:0] divisor_low;
    logic             valid_in;
    logic [SIDE-1:0]  side_in;
    logic             valid_q;
    logic [SIDE-1:0]  side_q;
    logic [stage:0]   bits_q;
    logic             stage_clk;

    // Select this stage's operands
    if (stage == 0) begin : g_input
      assign partial     = {1'b0, dividend};
      assign divisor_low = divisor_fraction;
      assign valid_in    = in_valid;
      assign side_in     = in_side;

      always_ff @(posedge stage_clk) begin
        bits_q <= bit_value;
      end
    end else begin : g_input
      assign partial     = {g_stage[stage-1].g_remainder.remainder_q, 1'b0};
      assign divisor_low = g_stage[stage-1].g_remainder.divisor_q;
      assign valid_in    = g_stage[stage-1].valid_q;
      assign side_in     = g_stage[stage-1].side_q;

      always_ff @(posedge stage_clk) begin
        bits_q <= {g_stage[stage-1].bits_q, bit_value};
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_in),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    // Compare and subtract
    assign difference = partial - {2'b01, divisor_low};
    assign bit_value  = ~difference[WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      side_q <= side_in;
    end

    // Keep the remainder for the next stage
    if (stage < QUOTIENT - 1) begin : g_remainder
      logic [WIDTH-1:0] remainder_q;
      logic [WIDTH-2:0] divisor_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= bit_value ? difference[WIDTH-1:0] : partial[WIDTH-1:0];
        divisor_q   <= divisor_low;
      end
    end
  end

  assign out_valid = g_stage[QUOTIENT-1].valid_q;
  assign quotient  = g_stage[QUOTIENT-1].bits_q;
  assign out_side  = g_stage[QUOTIENT-1].side_q;

endmodule
