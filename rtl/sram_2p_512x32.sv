// Two-port bank SRAM wrapper

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  logic read_enable;
  logic write_enable;

  // Disable both ports in test mode
  assign read_enable  = rd_en & ~test_mode;
  assign write_enable = wr_en & ~test_mode;

  // Port A reads, port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_enable),
    .A_ADDR     (rd_addr),
    .A_DIN      (32'h0000_0000),
    .A_DLY      (1'b1),
    .A_DOUT     (rd_data),
    .A_BM       (32'h0000_0000),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'h000),
    .A_BIST_DIN (32'h0000_0000),
    .A_BIST_BM  (32'h0000_0000),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (write_enable),
    .B_REN      (1'b0),
    .B_ADDR     (wr_addr),
    .B_DIN      (wr_data),
    .B_DLY      (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .B_DOUT     (),
    // verilator lint_on PINCONNECTEMPTY
    .B_BM       (wr_mask),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'h000),
    .B_BIST_DIN (32'h0000_0000),
    .B_BIST_BM  (32'h0000_0000)
  );

endmodule
