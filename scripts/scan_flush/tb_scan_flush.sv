// Scan shift flush through every chain

`timescale 1ns/1ps

module tb_scan_flush;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam realtime SHIFT_HALF = 25.0;
  localparam int PATTERN_LENGTH = 40;
  // 0011 twice, a walking one, a walking zero, then 0011 again
  localparam logic [PATTERN_LENGTH-1:0] PATTERN = 40'b0011_0011_1000_0000_0111_1111_1110_0000_0011_0011;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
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
  logic         link_out_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  flim_engine dut (.*);

  // Longest chain, flush zeros and the pattern's span
  function automatic int longest();
    int most = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > most) most = CHAIN_LENGTH[chain];
    end
    return most;
  endfunction

  localparam int LONGEST = longest();
  localparam int CYCLES = 2 * LONGEST + PATTERN_LENGTH + 8;

  // Bit shifted into a chain at a cycle: zeros, then the pattern, then zeros
  function automatic logic stimulus(int chain, int cycle);
    int offset = cycle - LONGEST;
    if (offset < 0 || offset >= PATTERN_LENGTH) return 1'b0;
    return PATTERN[PATTERN_LENGTH - 1 - offset];
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    $display("scan_flush: shifting %0d cycles at 20 MHz, chains of %0d to %0d flops", CYCLES,
             CHAIN_LENGTH.min()[0], LONGEST);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive between edges, then check the bit that entered a chain's length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SHIFT_HALF);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[chain];
        if (entered >= 0) begin
          expected = stimulus(chain, entered) ^ CHAIN_INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      core_clk = 1'b1;
      link_clk = 1'b1;
      #(SHIFT_HALF);
      core_clk = 1'b0;
      link_clk = 1'b0;
    end
    if (errors == 0 && checked > 0) begin
      $display("scan_flush: PASS %0d chains shifted the pattern through, %0d bits checked", CHAINS, checked);
    end else begin
      $display("scan_flush: FAIL %0d mismatches in %0d bits checked", errors, checked);
      $fatal(1, "scan_flush: mismatches at scan_out");
    end
    $finish;
  end

endmodule
