module register (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire data_buffered;
  wire data_stored;
  wire reset_tie;

  sg13g2_tiehi u_tie (.L_HI(reset_tie));
  sg13g2_buf_1 u_input (.A(data_in), .X(data_buffered));
  sg13g2_dfrbpq_1 u_register (.CLK(clk), .D(data_buffered), .RESET_B(reset_tie), .Q(data_stored));
  sg13g2_buf_1 u_output (.A(data_stored), .X(data_out));
endmodule
