// flim_engine with a control output from a register without reset

module flim_engine (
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

  logic ready_q;

  always_ff @(posedge core_clk) begin
    ready_q <= ~ready_q;
  end

  assign stamp_ready    = ready_q;
  assign link_cfg_ready = link_rst_n;
  assign link_out_valid = 1'b0;
  assign link_out_type  = 2'b00;
  assign link_out_data  = '0;
  assign scan_out       = '0;

endmodule
