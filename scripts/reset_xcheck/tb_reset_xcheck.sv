// Four-state reset check of the control outputs

`timescale 1ns/1ps

module tb_reset_xcheck;

  localparam realtime CORE_HALF = 4.3475;
  localparam realtime LINK_HALF = 10.0;
  localparam int RESET_LINK_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 1500;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         stamp_valid = 1'b0;
  logic [7:0]   stamp_lane_valid = '0;
  logic [159:0] stamp_data = '0;
  logic         stamp_frame_start = 1'b0;
  logic         stamp_frame_end = 1'b0;
  logic         stamp_ready;
  logic         link_cfg_valid = 1'b0;
  logic         link_cfg_last = 1'b0;
  logic [15:0]  link_cfg_data = '0;
  logic         link_cfg_ready;
  logic         link_out_valid;
  logic [1:0]   link_out_type;
  logic [31:0]  link_out_data;
  logic         link_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bit checking = 1'b0;
  int unknown_count = 0;

  flim_engine dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  // Check the control outputs at every core edge once both resets are over
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({stamp_ready, link_cfg_ready, link_out_valid, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("reset_xcheck: unknown control output at %0t: stamp_ready %b link_cfg_ready %b link_out_valid %b scan_out %b",
                 $realtime, stamp_ready, link_cfg_ready, link_out_valid, scan_out);
        end
      end
    end
  end

  // Report when the ingress opens, after the banks are cleared
  initial begin
    @(posedge checking);
    @(posedge stamp_ready);
    $display("reset_xcheck: stamp_ready rose at %0t", $realtime);
  end

  initial begin
    $display("reset_xcheck: both resets held for %0d link cycles with the clocks running", RESET_LINK_CYCLES);
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);

    // Release the resets between edges of either clock
    #1.3;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    $display("reset_xcheck: resets released at %0t", $realtime);
    checking = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    if (unknown_count == 0) begin
      $display("reset_xcheck: PASS no unknown control output in %0d core cycles after the resets", CHECK_CORE_CYCLES);
    end else begin
      $error("reset_xcheck: FAIL %0d core cycles with an unknown control output", unknown_count);
    end
    $finish;
  end

endmodule
