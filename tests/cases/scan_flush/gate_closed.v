// Stitched scan chains, one clock gate without its test enable

module flim_engine #(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stamp_valid,
  input  logic [7:0]   stamp_lane_valid,
  input  logic [159:0] stamp_data,
  input  logic         stamp_frame_start,
  input  logic         stamp_frame_end,
  output logic         stamp_ready,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link_cfg_valid,
  input  logic         link_cfg_last,
  input  logic [15:0]  link_cfg_data,
  output logic         link_cfg_ready,
  output logic         link_out_valid,
  output logic [1:0]   link_out_type,
  output logic [31:0]  link_out_data,
  input  logic         link_out_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  wire gated_clk;
  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(1'b0), .SCE(1'b0), .GCLK(gated_clk));
  wire chain_0_q0;
  sg13g2_sdfrbpq_1 u_flop_0_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_0_q0));
  wire chain_0_q1;
  sg13g2_sdfrbpq_1 u_flop_0_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_0_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_0_q1));
  wire chain_0_q2;
  sg13g2_sdfrbpq_1 u_flop_0_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_0_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_0_q2));
  sg13g2_buf_1 u_out_0 (.A(chain_0_q2), .X(scan_out[0]));
  wire chain_1_q0;
  sg13g2_sdfrbpq_1 u_flop_1_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_1_q0));
  wire chain_1_q1;
  sg13g2_sdfrbpq_1 u_flop_1_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_1_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_1_q1));
  wire chain_1_q2;
  sg13g2_sdfrbpq_1 u_flop_1_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_1_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_1_q2));
  sg13g2_buf_1 u_out_1 (.A(chain_1_q2), .X(scan_out[1]));
  wire chain_2_q0;
  sg13g2_sdfrbpq_1 u_flop_2_0 (.CLK(gated_clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_2_q0));
  wire chain_2_q1;
  sg13g2_sdfrbpq_1 u_flop_2_1 (.CLK(gated_clk), .D(1'b0), .SCD(chain_2_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_2_q1));
  wire chain_2_q2;
  sg13g2_sdfrbpq_1 u_flop_2_2 (.CLK(gated_clk), .D(1'b0), .SCD(chain_2_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_2_q2));
  sg13g2_buf_1 u_out_2 (.A(chain_2_q2), .X(scan_out[2]));
  wire chain_3_q0;
  sg13g2_sdfrbpq_1 u_flop_3_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_3_q0));
  wire chain_3_q1;
  sg13g2_sdfrbpq_1 u_flop_3_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_3_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_3_q1));
  wire chain_3_q2;
  sg13g2_sdfrbpq_1 u_flop_3_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_3_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_3_q2));
  sg13g2_buf_1 u_out_3 (.A(chain_3_q2), .X(scan_out[3]));
  wire chain_4_q0;
  sg13g2_sdfrbpq_1 u_flop_4_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_4_q0));
  wire chain_4_q1;
  sg13g2_sdfrbpq_1 u_flop_4_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_4_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_4_q1));
  wire chain_4_q2;
  sg13g2_sdfrbpq_1 u_flop_4_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_4_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_4_q2));
  sg13g2_buf_1 u_out_4 (.A(chain_4_q2), .X(scan_out[4]));
  wire chain_5_q0;
  sg13g2_sdfrbpq_1 u_flop_5_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_5_q0));
  wire chain_5_q1;
  sg13g2_sdfrbpq_1 u_flop_5_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_5_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_5_q1));
  wire chain_5_q2;
  sg13g2_sdfrbpq_1 u_flop_5_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_5_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_5_q2));
  sg13g2_buf_1 u_out_5 (.A(chain_5_q2), .X(scan_out[5]));
  wire chain_6_q0;
  sg13g2_sdfrbpq_1 u_flop_6_0 (.CLK(core_clk), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_6_q0));
  wire chain_6_q1;
  sg13g2_sdfrbpq_1 u_flop_6_1 (.CLK(core_clk), .D(1'b0), .SCD(chain_6_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_6_q1));
  wire chain_6_q2;
  sg13g2_sdfrbpq_1 u_flop_6_2 (.CLK(core_clk), .D(1'b0), .SCD(chain_6_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain_6_q2));
  sg13g2_buf_1 u_out_6 (.A(chain_6_q2), .X(scan_out[6]));
  wire chain_7_q0;
  sg13g2_sdfrbpq_1 u_flop_7_0 (.CLK(link_clk), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(link_rst_n), .Q(chain_7_q0));
  wire chain_7_q1;
  sg13g2_sdfrbpq_1 u_flop_7_1 (.CLK(link_clk), .D(1'b0), .SCD(chain_7_q0), .SCE(scan_en), .RESET_B(link_rst_n), .Q(chain_7_q1));
  wire chain_7_q2;
  sg13g2_sdfrbpq_1 u_flop_7_2 (.CLK(link_clk), .D(1'b0), .SCD(chain_7_q1), .SCE(scan_en), .RESET_B(link_rst_n), .Q(chain_7_q2));
  sg13g2_buf_1 u_out_7 (.A(chain_7_q2), .X(scan_out[7]));
  assign stamp_ready = 1'b0;
  assign link_cfg_ready = 1'b0;
  assign link_out_valid = 1'b0;
  assign link_out_type = 2'b00;
  assign link_out_data = 32'h0;

endmodule
