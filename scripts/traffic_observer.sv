// Stamp and SRAM activity of a testbench run

`timescale 1ns/1ps

module traffic_observer;

  // Per-bank enables at the SRAM macro pins and the engine's requests
  logic [7:0] sram_read;
  logic [7:0] sram_write;
  logic [7:0] engine_access;
  logic [7:0] bank_clear;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign sram_read[bank] =
      flim_engine_tb.dut.g_bank[bank].u_pipeline.u_sram.u_macro.A_MEN &
      flim_engine_tb.dut.g_bank[bank].u_pipeline.u_sram.u_macro.A_REN;
    assign sram_write[bank] =
      flim_engine_tb.dut.g_bank[bank].u_pipeline.u_sram.u_macro.B_MEN &
      flim_engine_tb.dut.g_bank[bank].u_pipeline.u_sram.u_macro.B_WEN;
    assign engine_access[bank] =
      flim_engine_tb.dut.g_bank[bank].u_pipeline.eng_rd_en |
      flim_engine_tb.dut.g_bank[bank].u_pipeline.eng_clr_en;
    assign bank_clear[bank] = flim_engine_tb.dut.g_bank[bank].u_pipeline.clear_busy;
  end

  realtime rise_time;
  bit      started;

  initial begin
    started = 1'b0;
    $display("traffic_observer: on");
  end

  always @(posedge flim_engine_tb.dut.core_clk) begin
    rise_time = $realtime;
    started = 1'b1;
  end

  // Sample in mid-cycle what the next rising edge takes. A cycle is printed
  // only when something happens in it, to keep the log short.
  always @(negedge flim_engine_tb.dut.core_clk) begin
    realtime edge_time;
    logic [7:0] lanes;
    logic [6:0] flags;
    if (started) begin
      edge_time = $realtime + ($realtime - rise_time);
      lanes = 8'h00;
      flags = 7'h00;
      if (flim_engine_tb.dut.core_rst_n && flim_engine_tb.dut.stamp_valid &&
          flim_engine_tb.dut.stamp_ready) begin
        lanes = flim_engine_tb.dut.stamp_lane_valid;
        flags[0] = 1'b1;
        flags[1] = flim_engine_tb.dut.stamp_frame_start;
        flags[2] = flim_engine_tb.dut.stamp_frame_end;
      end
      flags[3] = flim_engine_tb.dut.u_engine.pass_busy === 1'b1;
      flags[4] = |bank_clear;
      flags[5] = |engine_access;
      flags[6] = flim_engine_tb.dut.core_rst_n && flim_engine_tb.dut.stamp_valid;
      if (flags != 7'h00 || sram_read != 8'h00 || sram_write != 8'h00) begin
        $display("traffic_observer: edge %0.3f read %02h write %02h lanes %02h flags %02h",
                 edge_time, sram_read, sram_write, lanes, flags);
      end
    end
  end

  final $display("traffic_observer: end %0.3f", $realtime);

endmodule

bind flim_engine_tb traffic_observer u_traffic_observer ();
