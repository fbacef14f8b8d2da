// Integrated clock gate simulation model

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_q;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
