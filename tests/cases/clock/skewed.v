// Clock tree with one long branch

module skewed (
  input  core_clk,
  input  link_clk,
  input  d,
  output q
);

  wire branch_0, branch_1, branch_2, branch_3, branch_4, branch_5;
  wire n0, n1, n2;

  sg13g2_buf_1 u_buf_0 (.A(core_clk), .X(branch_0));
  sg13g2_buf_1 u_buf_1 (.A(branch_0), .X(branch_1));
  sg13g2_buf_1 u_buf_2 (.A(branch_1), .X(branch_2));
  sg13g2_buf_1 u_buf_3 (.A(branch_2), .X(branch_3));
  sg13g2_buf_1 u_buf_4 (.A(branch_3), .X(branch_4));
  sg13g2_buf_1 u_buf_5 (.A(branch_4), .X(branch_5));

  sg13g2_dfrbpq_1 u_near (.CLK(core_clk), .D(d), .RESET_B(1'b1), .Q(n0));
  sg13g2_dfrbpq_1 u_far (.CLK(branch_5), .D(n0), .RESET_B(1'b1), .Q(n1));
  sg13g2_dfrbpq_1 u_link (.CLK(link_clk), .D(n1), .RESET_B(1'b1), .Q(n2));
  sg13g2_buf_1 u_out (.A(n2), .X(q));

endmodule
