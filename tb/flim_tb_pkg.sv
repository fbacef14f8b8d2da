// flim_engine testbench types and arithmetic

package flim_tb_pkg;

  // Register addresses
  localparam logic [7:0] REG_VERSION     = 8'h00;
  localparam logic [7:0] REG_OFFSET      = 8'h01;
  localparam logic [7:0] REG_BIN_SHIFT   = 8'h02;
  localparam logic [7:0] REG_PULSES_LO   = 8'h03;
  localparam logic [7:0] REG_PULSES_HI   = 8'h04;
  localparam logic [7:0] REG_ZERO_OFFSET = 8'h05;
  localparam logic [7:0] REG_COMMIT      = 8'h06;
  localparam logic [7:0] REG_STATUS      = 8'h07;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h08;

  localparam logic [15:0] VERSION = 16'h0100;

  // Output word types
  localparam logic [1:0] TYPE_HEADER   = 2'd0;
  localparam logic [1:0] TYPE_PIXEL    = 2'd1;
  localparam logic [1:0] TYPE_STATUS   = 2'd2;
  localparam logic [1:0] TYPE_RESPONSE = 2'd3;

  localparam longint unsigned W_SAT = (64'd1 << 39) - 64'd1;

  typedef struct packed {
    logic [11:0] offset;
    logic [2:0]  bin_shift;
    logic [23:0] pulses;
    logic [15:0] zero_offset;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{offset: 12'h000, bin_shift: 3'd0,
                                             pulses: 24'hFF_FFFF, zero_offset: 16'h0000};

  typedef struct packed {
    logic         offer;
    logic [7:0]   lanes;
    logic [159:0] data;
    logic         frame_start;
    logic         frame_end;
  } beat_t;

  // Kinds of configuration words
  localparam logic [2:0] CFG_PLAIN      = 3'd0;
  localparam logic [2:0] CFG_READ       = 3'd1;
  localparam logic [2:0] CFG_WRITE_DATA = 3'd2;
  localparam logic [2:0] CFG_GAP        = 3'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] data;
    logic        last;
    logic [7:0]  addr;
    logic        check;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
  } cfg_word_t;

  // Per-pixel result flags
  typedef struct packed {
    logic pileup;
    logic count_saturated;
    logic clamped;
  } pixel_flags_t;

  function automatic int leading_one(input longint unsigned value);
    int index;
    index = -1;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) begin
        index = bit_index;
      end
    end
    return index;
  endfunction

  // Entry (j, k) of the log table: round(4096 * g(pm))
  function automatic int unsigned log_entry(input int j, input int k);
    real pm;
    real g;
    pm = real'(4096 + 256 * k + 128) * (2.0 ** (j - 24));
    g = -$ln(1.0 - pm) / pm;
    return int'($floor(4096.0 * g + 0.5));
  endfunction

  // Weight of one bin in units of 2^-36, with the saturation flag
  function automatic longint unsigned bin_weight(input int unsigned count, input longint remaining,
                                                 output bit saturated);
    int ha;
    int hb;
    longint unsigned hn;
    longint unsigned dn;
    longint unsigned quotient;
    longint unsigned mantissa;
    longint unsigned gain;
    longint unsigned product;
    int exponent;
    int shift;
    saturated = 1'b0;
    if (count == 0) begin
      return 64'd0;
    end
    if (remaining <= longint'(count)) begin
      saturated = 1'b1;
      return W_SAT;
    end
    ha = leading_one(longint'(count));
    hb = leading_one(remaining);
    hn = longint'(count) << (23 - ha);
    dn = remaining << (23 - hb);
    quotient = (hn << 13) / dn;
    if (quotient >= 64'd8192) begin
      mantissa = quotient >> 1;
      exponent = ha - hb;
    end else begin
      mantissa = quotient;
      exponent = ha - hb - 1;
    end
    if (exponent <= -13) begin
      gain = 64'd4096;
    end else begin
      gain = longint'(log_entry(exponent + 12, int'((mantissa >> 8) & 64'hF)));
    end
    product = mantissa * gain;
    shift = exponent + 12;
    if (shift >= 0) begin
      return product << shift;
    end
    return product >> (-shift);
  endfunction

endpackage
