// Enable register left without a clock gate

module ungated (
  input        clk,
  input        enable,
  input  [7:0] d,
  output [7:0] q,
  output [3:0] r
);

  wire       gated_clk;
  wire [7:0] next;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \held[0]$_DFFE_PP0P_  (.CLK(gated_clk), .D(d[0]), .RESET_B(1'b1), .Q(r[0]));
  sg13g2_dfrbpq_1 \held[1]$_DFFE_PP0P_  (.CLK(gated_clk), .D(d[1]), .RESET_B(1'b1), .Q(r[1]));
  sg13g2_dfrbpq_1 \held[2]$_DFFE_PP0P_  (.CLK(gated_clk), .D(d[2]), .RESET_B(1'b1), .Q(r[2]));
  sg13g2_dfrbpq_1 \held[3]$_DFFE_PP0P_  (.CLK(gated_clk), .D(d[3]), .RESET_B(1'b1), .Q(r[3]));

  sg13g2_mux2_1 u_hold_0 (.A0(q[0]), .A1(d[0]), .S(enable), .X(next[0]));
  sg13g2_dfrbpq_1 \count[0]$_DFFE_PP0P_  (.CLK(clk), .D(next[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_mux2_1 u_hold_1 (.A0(q[1]), .A1(d[1]), .S(enable), .X(next[1]));
  sg13g2_dfrbpq_1 \count[1]$_DFFE_PP0P_  (.CLK(clk), .D(next[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_mux2_1 u_hold_2 (.A0(q[2]), .A1(d[2]), .S(enable), .X(next[2]));
  sg13g2_dfrbpq_1 \count[2]$_DFFE_PP0P_  (.CLK(clk), .D(next[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_mux2_1 u_hold_3 (.A0(q[3]), .A1(d[3]), .S(enable), .X(next[3]));
  sg13g2_dfrbpq_1 \count[3]$_DFFE_PP0P_  (.CLK(clk), .D(next[3]), .RESET_B(1'b1), .Q(q[3]));
  sg13g2_mux2_1 u_hold_4 (.A0(q[4]), .A1(d[4]), .S(enable), .X(next[4]));
  sg13g2_dfrbpq_1 \count[4]$_DFFE_PP0P_  (.CLK(clk), .D(next[4]), .RESET_B(1'b1), .Q(q[4]));
  sg13g2_mux2_1 u_hold_5 (.A0(q[5]), .A1(d[5]), .S(enable), .X(next[5]));
  sg13g2_dfrbpq_1 \count[5]$_DFFE_PP0P_  (.CLK(clk), .D(next[5]), .RESET_B(1'b1), .Q(q[5]));
  sg13g2_mux2_1 u_hold_6 (.A0(q[6]), .A1(d[6]), .S(enable), .X(next[6]));
  sg13g2_dfrbpq_1 \count[6]$_DFFE_PP0P_  (.CLK(clk), .D(next[6]), .RESET_B(1'b1), .Q(q[6]));
  sg13g2_mux2_1 u_hold_7 (.A0(q[7]), .A1(d[7]), .S(enable), .X(next[7]));
  sg13g2_dfrbpq_1 \count[7]$_DFFE_PP0P_  (.CLK(clk), .D(next[7]), .RESET_B(1'b1), .Q(q[7]));

endmodule
