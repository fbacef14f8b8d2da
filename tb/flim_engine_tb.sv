// flim_engine top-level testbench

`timescale 1ns/1ps

module flim_engine_tb;
  import flim_tb_pkg::*;

  // Run selection
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         link_period;
  realtime     watchdog_ns;

  // Ports
  logic         core_clk;
  logic         link_clk;
  logic         core_rst_n;
  logic         link_rst_n;
  logic         stamp_valid;
  logic [7:0]   stamp_lane_valid;
  logic [159:0] stamp_data;
  logic         stamp_frame_start;
  logic         stamp_frame_end;
  wire          stamp_ready;
  logic         link_cfg_valid;
  logic         link_cfg_last;
  logic [15:0]  link_cfg_data;
  wire          link_cfg_ready;
  wire          link_out_valid;
  wire  [1:0]   link_out_type;
  wire  [31:0]  link_out_data;
  logic         link_out_ready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  flim_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .stamp_valid      (stamp_valid),
    .stamp_lane_valid (stamp_lane_valid),
    .stamp_data       (stamp_data),
    .stamp_frame_start(stamp_frame_start),
    .stamp_frame_end  (stamp_frame_end),
    .stamp_ready      (stamp_ready),
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .link_cfg_valid   (link_cfg_valid),
    .link_cfg_last    (link_cfg_last),
    .link_cfg_data    (link_cfg_data),
    .link_cfg_ready   (link_cfg_ready),
    .link_out_valid   (link_out_valid),
    .link_out_type    (link_out_type),
    .link_out_data    (link_out_data),
    .link_out_ready   (link_out_ready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  longint unsigned core_cycle;
  longint unsigned link_cycle;
  realtime         core_edge_time;
  realtime         link_edge_time;

  // Beats and configuration words wait in rings rather than queues,
  // because Verilator 5.046 lost the last wide struct in a queue
  localparam int RING = 64;
  cfg_word_t cfg_ring [RING];
  int        cfg_head;
  int        cfg_count;
  cfg_word_t cfg_current;
  bit        cfg_offered;
  int        cfg_accepted;
  realtime   cfg_accept_time;

  // Output readiness: 0 always, 1 never, 2 random
  int out_ready_mode;
  int out_ready_percent;

  // Read in flight
  bit          rd_outstanding;
  logic [7:0]  rd_addr;
  logic [15:0] rd_expect;
  logic [15:0] rd_mask;
  bit          rd_abort_ok;
  int          rd_accepted;
  int          rd_finished;
  int          rd_aborted;
  int          rd_cancelled;
  logic [31:0] rd_last_response;
  realtime     rd_accept_time;
  realtime     rd_latency;

  // Parser of the output stream
  int  parse_epoch;
  bit  parse_in_frame;
  int  parse_slot;
  int  parse_pixel;
  int  pixels_seen;
  int  frames_seen;
  int  words_seen;

  // Reset tracking
  int      core_flush_edges;
  bit      core_flush_active;
  int      core_release_edges;
  realtime link_release_time;
  realtime core_fall_time;

  bit traffic_stop;

  // DUT outputs sampled in the middle of their clock's cycle
  logic        ready_s;
  logic        link_rst_s;
  logic        core_rst_s;
  logic        cfg_ready_s;
  logic        out_valid_s;
  logic [1:0]  out_type_s;
  logic [31:0] out_data_s;

  // Checks, random numbers, clocks

  int errors;
  int checks;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns (core %0d, link %0d): %s", $realtime, core_cycle, link_cycle,
               message);
    end
  endfunction

  function automatic void expect_equal(input string what, input longint unsigned seen,
                                       input longint unsigned expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    end
  endfunction

  logic [63:0] rng_state;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rnd_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(rnd() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rnd_below(100) < percent;
  endfunction

  // Uniform in (0, 1]
  function automatic real rnd_unit();
    return (real'(rnd()) + 1.0) / 4294967296.0;
  endfunction

  initial begin
    core_cycle = 0;
    link_cycle = 0;
    core_edge_time = -1.0;
    link_edge_time = -1.0;
  end

  // Clocks are asynchronous; the link clock starts at an odd offset
  initial begin : core_clock
    real half;
    half = 8.695 / 2.0;
    if ($value$plusargs("period_ns=%f", half)) half = half / 2.0;
    core_clk = 1'b0;
    forever begin
      #(half);
      core_clk = ~core_clk;
    end
  end

  initial begin : link_clock
    link_clk = 1'b0;
    #(3.331);
    forever begin
      link_clk = ~link_clk;
      #(10.0);
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge link_clk) begin
    link_edge_time = $realtime;
    link_cycle <= link_cycle + 1;
  end

  // Outputs move only at rising edges, so the falling edge sees the value
  // that the next rising edge takes
  always @(negedge core_clk) begin
    ready_s = stamp_ready;
  end

  always @(negedge link_clk) begin
    link_rst_s  = link_rst_n;
    core_rst_s  = core_rst_n;
    cfg_ready_s = link_cfg_ready;
    out_valid_s = link_out_valid;
    out_type_s  = link_out_type;
    out_data_s  = link_out_data;
  end

`ifdef CROSSBAR_ORDER_CHECK
  // Arbiter grant order
  // The requests and grants of the bank arbiters show at no port, so this
  // check reads them by hierarchical name. Define CROSSBAR_ORDER_CHECK only
  // for runs on the RTL, because the netlists lose these names.
  logic [2:0] arbiter_pointer [8];

  initial begin
    $display("crossbar order check on: every bank arbiter against the round-robin rule");
  end

  function automatic void check_arbiter(input int bank, input logic [7:0] request,
                                        input logic [2:0] limit, input logic [7:0] grant,
                                        input logic [31:0] slot_select);
    logic [7:0]  expected;
    logic [31:0] expected_slots;
    int          granted;
    int          lane;
    int          last_lane;

    // Serve the lanes from the pointer up, then those below it
    expected = 8'h00;
    expected_slots = 32'h0;
    granted = 0;
    last_lane = -1;
    for (int step = 0; step < 8; step++) begin
      lane = (int'(arbiter_pointer[bank]) + step) % 8;
      if (request[lane] && granted < int'(limit)) begin
        expected[lane] = 1'b1;
        expected_slots[8*granted + lane] = 1'b1;
        granted++;
        last_lane = lane;
      end
    end

    checks++;
    if (grant != expected || slot_select != expected_slots) begin
      fail($sformatf("bank %0d arbiter: requests %08b, limit %0d, pointer %0d: %s", bank,
                     request, limit, arbiter_pointer[bank],
                     $sformatf("expected grants %08b slots 0x%08h, seen grants %08b slots 0x%08h",
                               expected, expected_slots, grant, slot_select)));
    end

    // Move the pointer past the last lane granted
    if (last_lane >= 0) begin
      arbiter_pointer[bank] = 3'((last_lane + 1) % 8);
    end
  endfunction

  always @(negedge core_clk) begin
    if (dut.u_crossbar.rst_n !== 1'b1) begin
      for (int bank = 0; bank < 8; bank++) arbiter_pointer[bank] = 3'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (dut.u_crossbar.pending[bank] != 8'h00) begin
          check_arbiter(bank, dut.u_crossbar.pending[bank], dut.u_crossbar.limit[bank],
                        dut.u_crossbar.grant[bank], dut.u_crossbar.slot_select[bank]);
        end
      end
    end
  end
`endif

  // Reference state: registers, frame, histograms

  logic [11:0] r_offset;
  logic [2:0]  r_bin_shift;
  logic [15:0] r_pulses_lo;
  logic [7:0]  r_pulses_hi;
  logic [15:0] r_zero_offset;
  bit          r_commit;

  settings_t   m_shadow;
  bit          m_open;
  bit          m_held;
  bit          m_pass_active;
  int unsigned m_discards;
  int unsigned m_saturations;
  int unsigned m_marker_errors;
  int          m_frame_number;
  int          m_frame_count;
  int          m_epoch;
  logic [15:0] m_hist [256][32];
  longint unsigned m_end_cycle;
  longint unsigned m_open_cycle;
  int unsigned     m_frame_stamps;
  bit              m_expect_ready_low;

  // Cycles with stamp_ready low inside an open frame, which only a full
  // skid register explains
  longint unsigned skid_full_cycles;

  // Other settings that the next closed frame's results must differ under
  bit              contrast_enable;
  settings_t       contrast_settings;

  // Throughput and pass-length figures
  bit              metric_enable;
  longint unsigned metric_cycles;
  longint unsigned metric_stamps;
  int              metric_frames;
  int              metric_pass_max;
  int              last_pass_cycles;
  int              last_pass_undelivered;

  // Expected frames
  localparam int SLOTS = 24;
  localparam int SLOT_PENDING   = 0;
  localparam int SLOT_ACTIVE    = 1;
  localparam int SLOT_SEEN      = 2;
  localparam int SLOT_DROPPED   = 3;
  localparam int SLOT_TRUNCATED = 4;

  int          slot_count;
  int          slot_epoch    [SLOTS];
  int          slot_number   [SLOTS];
  logic [31:0] slot_pixel    [SLOTS][256];
  logic [31:0] slot_status   [SLOTS];
  bit          slot_droppable[SLOTS];
  realtime     slot_end_time [SLOTS];
  int          slot_state    [SLOTS];

  function automatic logic [15:0] reg_default(input logic [7:0] addr);
    case (addr)
      REG_VERSION:   return VERSION;
      REG_PULSES_LO: return 16'hFFFF;
      REG_PULSES_HI: return 16'h00FF;
      default:       return 16'h0000;
    endcase
  endfunction

  function automatic bit reg_mapped(input logic [7:0] addr);
    return addr <= REG_FRAME_COUNT;
  endfunction

  function automatic settings_t written_settings();
    settings_t s;
    s.offset      = r_offset;
    s.bin_shift   = r_bin_shift;
    s.pulses      = {r_pulses_hi, r_pulses_lo};
    s.zero_offset = r_zero_offset;
    return s;
  endfunction

  function automatic logic [15:0] reg_value(input logic [7:0] addr);
    case (addr)
      REG_VERSION:     return VERSION;
      REG_OFFSET:      return {4'h0, r_offset};
      REG_BIN_SHIFT:   return {13'h0, r_bin_shift};
      REG_PULSES_LO:   return r_pulses_lo;
      REG_PULSES_HI:   return {8'h00, r_pulses_hi};
      REG_ZERO_OFFSET: return r_zero_offset;
      REG_COMMIT:      return {15'h0, r_commit};
      REG_STATUS:      return {11'h0, m_held, r_commit, 1'b0, m_pass_active, m_open};
      REG_FRAME_COUNT: return m_frame_count[15:0];
      default:         return 16'h0000;
    endcase
  endfunction

  function automatic void model_reg_write(input logic [7:0] addr, input logic [15:0] data);
    case (addr)
      REG_OFFSET:      r_offset = data[11:0];
      REG_BIN_SHIFT:   r_bin_shift = data[2:0];
      REG_PULSES_LO:   r_pulses_lo = data;
      REG_PULSES_HI:   r_pulses_hi = data[7:0];
      REG_ZERO_OFFSET: r_zero_offset = data;
      REG_COMMIT:      if (data[0]) r_commit = 1'b1;
      default:         ;
    endcase
  endfunction

  function automatic void model_clear_hist();
    for (int pixel = 0; pixel < 256; pixel++) begin
      for (int bin = 0; bin < 32; bin++) begin
        m_hist[pixel][bin] = 16'h0000;
      end
    end
  endfunction

  function automatic void model_core_reset();
    r_offset = 12'h000;
    r_bin_shift = 3'd0;
    r_pulses_lo = 16'hFFFF;
    r_pulses_hi = 8'hFF;
    r_zero_offset = 16'h0000;
    r_commit = 1'b0;
    m_shadow = DEFAULT_SETTINGS;
    m_open = 1'b0;
    m_held = 1'b0;
    m_pass_active = 1'b0;
    m_discards = 0;
    m_saturations = 0;
    m_marker_errors = 0;
    m_frame_number = 0;
    m_frame_count = 0;
    m_expect_ready_low = 1'b0;
    m_epoch++;
    model_clear_hist();
  endfunction

  function automatic void count_discard();
    if (m_discards < 16'hFFFF) m_discards++;
  endfunction

  function automatic void count_marker_error();
    if (m_marker_errors < 15) m_marker_errors++;
  endfunction

  function automatic void model_open_frame();
    if (r_commit) begin
      m_shadow = written_settings();
      r_commit = 1'b0;
    end
    m_open = 1'b1;
    m_held = 1'b0;
    m_open_cycle = core_cycle;
    m_frame_stamps = 0;
  endfunction

  // Bin one beat's stamps into the open frame, or discard them
  function automatic void model_stamps(input beat_t beat, input bit in_frame);
    for (int lane = 0; lane < 8; lane++) begin
      if (beat.lanes[lane]) begin
        logic [7:0]  pixel;
        logic [11:0] code;
        int          bin;
        pixel = beat.data[20 * lane + 12 +: 8];
        code  = beat.data[20 * lane +: 12];
        if (!in_frame || code < m_shadow.offset) begin
          count_discard();
        end else begin
          bin = int'(code - m_shadow.offset) >> m_shadow.bin_shift;
          if (bin >= 32) begin
            count_discard();
          end else begin
            // Count updates only: a discarded stamp reaches no bank
            m_frame_stamps++;
            if (m_hist[pixel][bin] == 16'hFFFF) begin
              if (m_saturations < 255) m_saturations++;
            end else begin
              m_hist[pixel][bin] = m_hist[pixel][bin] + 16'd1;
            end
          end
        end
      end
    end
  endfunction

  // Lifetime and count word of one pixel, bit-exact to the specification
  function automatic logic [31:0] pixel_result(input int pixel, input settings_t s,
                                               inout pixel_flags_t flags);
    longint unsigned s0;
    longint unsigned s1;
    longint unsigned weight;
    longint unsigned quotient;
    longint          running;
    longint unsigned total;
    logic [15:0]     lifetime;
    logic [15:0]     count;
    bit              saturated;
    s0 = 0;
    s1 = 0;
    running = 0;
    total = 0;
    for (int bin = 0; bin < 32; bin++) begin
      int unsigned h;
      h = m_hist[pixel][bin];
      weight = bin_weight(h, longint'(s.pulses) - running, saturated);
      if (saturated) flags.pileup = 1'b1;
      s0 += weight;
      s1 += longint'(bin) * weight;
      running += longint'(h);
      total += longint'(h);
    end
    if (s0 == 0) begin
      lifetime = 16'h0000;
    end else begin
      quotient = (s1 << (4 + s.bin_shift)) / s0;
      if (quotient < longint'(s.zero_offset)) begin
        lifetime = 16'h0000;
        flags.clamped = 1'b1;
      end else begin
        lifetime = 16'(quotient - longint'(s.zero_offset));
      end
    end
    if (total > 64'hFFFF) begin
      count = 16'hFFFF;
      flags.count_saturated = 1'b1;
    end else begin
      count = 16'(total);
    end
    return {lifetime, count};
  endfunction

  function automatic void model_close_frame(input bit start_held);
    int slot;
    pixel_flags_t flags;
    flags = '0;
    if (slot_count >= SLOTS) begin
      fail("more frames than the scoreboard holds");
      return;
    end
    slot = slot_count;
    slot_count++;
    slot_epoch[slot] = m_epoch;
    slot_number[slot] = m_frame_number;
    slot_state[slot] = SLOT_PENDING;
    slot_droppable[slot] = link_reset_recent();
    slot_end_time[slot] = $realtime;
    for (int pixel = 0; pixel < 256; pixel++) begin
      slot_pixel[slot][pixel] = pixel_result(pixel, m_shadow, flags);
    end
    slot_status[slot] = {m_discards[15:0], m_saturations[7:0], m_marker_errors[3:0],
                         start_held, flags.pileup, flags.count_saturated, flags.clamped};

    // Show that the frame's words tell its settings from the contrast settings
    if (contrast_enable) begin
      pixel_flags_t other_flags;
      int differ;
      other_flags = '0;
      differ = 0;
      for (int pixel = 0; pixel < 256; pixel++) begin
        if (pixel_result(pixel, contrast_settings, other_flags) != slot_pixel[slot][pixel]) differ++;
      end
      $display("[%0d] frame %0d: %0d of 256 pixel words differ under the contrast settings",
               core_cycle, m_frame_number, differ);
      checks++;
      if (differ == 0) fail("the frame's pixel words are the same under the contrast settings");
      contrast_enable = 1'b0;
    end
    $display("[%0d] frame %0d closed: %0d stamps in %0d cycles, status 0x%08h",
             core_cycle, m_frame_number, m_frame_stamps, core_cycle - m_open_cycle + 1,
             slot_status[slot]);
    if (metric_enable) begin
      metric_cycles += core_cycle - m_open_cycle + 1;
      metric_stamps += m_frame_stamps;
      metric_frames++;
    end
    m_frame_number++;
    m_discards = 0;
    m_saturations = 0;
    m_marker_errors = 0;
    model_clear_hist();
    m_open = 1'b0;
    m_held = start_held;
    m_pass_active = 1'b1;
    m_end_cycle = core_cycle;
    m_expect_ready_low = 1'b1;
  endfunction

  // Marker rules of the ingress, applied to every accepted beat
  function automatic void model_accept(input beat_t beat);
    if (beat.frame_end && beat.frame_start) begin
      if (m_open) begin
        model_stamps(beat, 1'b1);
        model_close_frame(1'b1);
      end else begin
        count_marker_error();
        model_open_frame();
        model_stamps(beat, 1'b1);
      end
    end else if (beat.frame_start) begin
      if (m_open) begin
        count_marker_error();
      end else begin
        model_open_frame();
      end
      model_stamps(beat, 1'b1);
    end else if (beat.frame_end) begin
      if (m_open) begin
        model_stamps(beat, 1'b1);
        model_close_frame(1'b0);
      end else begin
        count_marker_error();
        model_stamps(beat, 1'b0);
      end
    end else begin
      model_stamps(beat, m_open);
    end
  endfunction

  // Stamp driver

  beat_t           beat_ring [RING];
  int              beat_head;
  int              beat_count;
  beat_t           beat_current;
  bit              beat_offered;
  longint unsigned beats_accepted;
  bit              clear_check_active;
  longint unsigned clear_release_cycle;
  int              last_clear_cycles;

  // Words of the newest frame that the reader has not taken yet
  function automatic int undelivered_words();
    int slot;
    slot = slot_count - 1;
    if (slot < 0 || slot_epoch[slot] != m_epoch) return 0;
    case (slot_state[slot])
      SLOT_PENDING: return 258;
      SLOT_ACTIVE:  return 257 - parse_pixel;
      default:      return 0;
    endcase
  endfunction

  function automatic void pass_ended();
    int cycles;
    cycles = int'(core_cycle - m_end_cycle) - 1;
    last_pass_undelivered = undelivered_words();
    last_pass_cycles = cycles;
    m_pass_active = 1'b0;
    m_frame_count++;
    $display("[%0d] pass ended, stamp_ready low for %0d cycles after the frame-end beat, %0d words not yet read",
             core_cycle, cycles, last_pass_undelivered);
    if (cycles < 8192) begin
      fail($sformatf("stamp_ready rose %0d cycles after the frame end, before 8192 bin cycles",
                     cycles));
    end
    if (metric_enable && cycles > metric_pass_max) metric_pass_max = cycles;
  endfunction

  initial begin : stamp_driver
   forever begin
    @(posedge core_clk);
    if (core_rst_n) begin
      if (m_open && !ready_s) skid_full_cycles++;
      if (m_expect_ready_low) begin
        checks++;
        if (ready_s) fail("stamp_ready high in the cycle after a frame-end beat");
        m_expect_ready_low = 1'b0;
      end else if (m_pass_active && ready_s) begin
        pass_ended();
      end
      if (clear_check_active && ready_s) begin
        last_clear_cycles = int'(core_cycle - clear_release_cycle);
        checks++;
        if (last_clear_cycles < 512) begin
          fail($sformatf("stamp_ready rose %0d cycles after core reset, before the 512-word clear",
                         last_clear_cycles));
        end
        clear_check_active = 1'b0;
      end
      if (m_held && ready_s && !m_pass_active) begin
        model_open_frame();
      end
      if (stamp_valid && ready_s) begin
        model_accept(beat_current);
        beats_accepted++;
        beat_offered = 1'b0;
      end
    end

    // Drive the next beat a nanosecond after the edge
    if (!beat_offered) begin
      logic [159:0] noise;
      logic [159:0] keep;
      #(1.0);
      noise = {rnd(), rnd(), rnd(), rnd(), rnd()};
      if (beat_count != 0) begin
        beat_current = beat_ring[beat_head];
        beat_head = (beat_head + 1) % RING;
        beat_count--;
      end else begin
        beat_current = '0;
      end
      beat_offered = beat_current.offer;
      if (beat_current.offer) begin
        for (int lane = 0; lane < 8; lane++) begin
          keep[20 * lane +: 20] = {20{beat_current.lanes[lane]}};
        end
        stamp_valid       = 1'b1;
        stamp_lane_valid  = beat_current.lanes;
        stamp_data        = (beat_current.data & keep) | (noise & ~keep);
        stamp_frame_start = beat_current.frame_start;
        stamp_frame_end   = beat_current.frame_end;
      end else begin
        // Markers and lanes are qualified by stamp_valid: drive noise
        stamp_valid       = 1'b0;
        stamp_lane_valid  = noise[7:0];
        stamp_data        = noise;
        stamp_frame_start = noise[8];
        stamp_frame_end   = noise[9];
      end
    end
   end
  end

    task automatic push_beat(input beat_t beat);
    if (traffic_stop) return;
    while (beat_count >= 8 && !traffic_stop) @(posedge core_clk);
    if (traffic_stop) return;
    beat_ring[(beat_head + beat_count) % RING] = beat;
    beat_count++;
  endtask

  task automatic push_idle(input int cycles);
    beat_t beat;
    beat = '0;
    for (int i = 0; i < cycles; i++) push_beat(beat);
  endtask

  task automatic wait_beats_sent();
    while (beat_count != 0 || beat_offered) @(posedge core_clk);
  endtask

  function automatic beat_t marker_beat(input bit start, input bit finish);
    beat_t beat;
    beat = '0;
    beat.offer = 1'b1;
    beat.frame_start = start;
    beat.frame_end = finish;
    return beat;
  endfunction

  function automatic void add_stamp(inout beat_t beat, input int lane, input int pixel,
                                    input int code);
    beat.lanes[lane] = 1'b1;
    beat.data[20 * lane +: 20] = {pixel[7:0], code[11:0]};
  endfunction

  // Link side: configuration words, output words, reads

  int link_release_edges;
  int first_cfg_ready;
  wire core_release_recent = (core_release_edges < 8);
  wire link_exempt = !link_rst_n || !core_rst_n || core_release_recent;

  function automatic bit link_reset_recent();
    realtime margin;
    margin = 6.0 * link_period + 8.0 * core_period;
    return !link_rst_n || ($realtime - link_release_time) < margin;
  endfunction

  function automatic void parser_truncate(input string why);
    if (parse_in_frame) begin
      $display("[link %0d] frame %0d cut after %0d pixels by %s", link_cycle,
               slot_number[parse_slot], parse_pixel, why);
      slot_state[parse_slot] = SLOT_TRUNCATED;
      parse_in_frame = 1'b0;
    end
  endfunction

  // The link side has seen the core reset: old frames are gone
  function automatic void parser_core_switch();
    parser_truncate("a core reset");
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_epoch[slot] != m_epoch && slot_state[slot] == SLOT_PENDING) begin
        slot_state[slot] = SLOT_DROPPED;
      end
    end
    parse_epoch = m_epoch;
  endfunction

  function automatic void parser_link_reset();
    parser_truncate("a link reset");
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_state[slot] == SLOT_PENDING) slot_droppable[slot] = 1'b1;
    end
  endfunction

  function automatic void parse_header(input logic [31:0] data);
    int found;
    found = -1;
    if (parse_in_frame) begin
      fail($sformatf("header 0x%08h inside frame %0d at pixel %0d", data,
                     slot_number[parse_slot], parse_pixel));
      slot_state[parse_slot] = SLOT_TRUNCATED;
      parse_in_frame = 1'b0;
    end
    if (data[31:16] != 16'h0000) fail($sformatf("header 0x%08h has bits 31:16 set", data));
    for (int slot = 0; slot < slot_count; slot++) begin
      if (found < 0 && slot_epoch[slot] == parse_epoch && slot_number[slot] == int'(data[15:0])
          && slot_state[slot] == SLOT_PENDING) begin
        found = slot;
      end
    end
    if (found < 0) begin
      fail($sformatf("header of frame %0d, which the bench does not expect", data[15:0]));
      return;
    end
    for (int slot = 0; slot < found; slot++) begin
      if (slot_epoch[slot] == parse_epoch && slot_state[slot] == SLOT_PENDING) begin
        if (slot_droppable[slot]) begin
          slot_state[slot] = SLOT_DROPPED;
          $display("[link %0d] frame %0d dropped by a link reset", link_cycle, slot_number[slot]);
        end else begin
          fail($sformatf("frame %0d is missing before frame %0d", slot_number[slot],
                         data[15:0]));
          slot_state[slot] = SLOT_DROPPED;
        end
      end
    end
    parse_in_frame = 1'b1;
    parse_slot = found;
    parse_pixel = 0;
    slot_state[found] = SLOT_ACTIVE;
    $display("[link %0d] frame %0d header taken %0.1f ns (%0d core cycles) after the frame-end beat",
             link_cycle, data[15:0], $realtime - slot_end_time[found],
             int'(($realtime - slot_end_time[found]) / core_period));
  endfunction

  function automatic void parse_pixel_word(input logic [31:0] data);
    if (!parse_in_frame) begin
      fail($sformatf("pixel word 0x%08h outside a frame", data));
      return;
    end
    if (parse_pixel >= 256) begin
      fail($sformatf("pixel word 0x%08h after pixel 255", data));
      return;
    end
    checks++;
    if (data != slot_pixel[parse_slot][parse_pixel]) begin
      fail($sformatf("frame %0d pixel %0d: expected lifetime 0x%04h count 0x%04h, seen 0x%04h 0x%04h",
                     slot_number[parse_slot], parse_pixel,
                     slot_pixel[parse_slot][parse_pixel][31:16],
                     slot_pixel[parse_slot][parse_pixel][15:0], data[31:16], data[15:0]));
    end
    parse_pixel++;
    pixels_seen++;
  endfunction

  function automatic void parse_status(input logic [31:0] data);
    if (!parse_in_frame) begin
      fail($sformatf("status word 0x%08h outside a frame", data));
      return;
    end
    if (parse_pixel != 256) begin
      fail($sformatf("status word of frame %0d after %0d pixels", slot_number[parse_slot],
                     parse_pixel));
    end
    expect_equal($sformatf("frame %0d status word", slot_number[parse_slot]), data,
                 slot_status[parse_slot]);
    slot_state[parse_slot] = SLOT_SEEN;
    parse_in_frame = 1'b0;
    frames_seen++;
    $display("[link %0d] frame %0d checked: header, 256 pixels, status 0x%08h", link_cycle,
             slot_number[parse_slot], data);
  endfunction

  function automatic void response_word(input logic [31:0] data);
    logic [15:0] value;
    value = data[15:0];
    if (!rd_outstanding) begin
      fail($sformatf("register response 0x%08h with no read outstanding", data));
      return;
    end
    checks++;
    if (data[31:24] != rd_addr) begin
      fail($sformatf("response 0x%08h for address 0x%02h", data, rd_addr));
    end
    if (data[23:18] != 6'd0) fail($sformatf("response 0x%08h has bits 23:18 set", data));
    if (data[16]) begin
      rd_aborted++;
      if (!rd_abort_ok) fail($sformatf("aborted response 0x%08h without a core reset", data));
      if (value != 16'h0000) fail($sformatf("aborted response 0x%08h carries data", data));
    end else begin
      if (data[17] != !reg_mapped(rd_addr)) begin
        fail($sformatf("response 0x%08h: unmapped bit wrong for address 0x%02h", data, rd_addr));
      end
      if (data[17] && value != 16'h0000) begin
        fail($sformatf("unmapped response 0x%08h carries data", data));
      end
      if (((value ^ rd_expect) & rd_mask) != 16'h0000) begin
        // A read that met a core reset may see the reset value
        if (!(rd_abort_ok && ((value ^ reg_default(rd_addr)) & rd_mask) == 16'h0000)) begin
          fail($sformatf("read of 0x%02h: expected 0x%04h (mask 0x%04h), seen 0x%04h", rd_addr,
                         rd_expect, rd_mask, value));
        end
      end
    end
    rd_last_response = data;
    rd_latency = $realtime - rd_accept_time;
    if (rd_abort_ok) begin
      $display("[link %0d] read of 0x%02h across a core reset answered %s 0x%08h, %0.1f ns after its header",
               link_cycle, rd_addr, data[16] ? "aborted" : "normally", data, rd_latency);
    end
    rd_outstanding = 1'b0;
    rd_finished++;
  endfunction

  function automatic void output_word(input logic [1:0] kind, input logic [31:0] data);
    words_seen++;
    if (!core_rst_n && !core_rst_s && core_flush_edges >= 4 &&
        !(kind == TYPE_RESPONSE && data[16])) begin
      fail($sformatf("output word %0d:0x%08h while the link side sees the core reset", kind,
                     data));
    end
    case (kind)
      TYPE_HEADER:   parse_header(data);
      TYPE_PIXEL:    parse_pixel_word(data);
      TYPE_STATUS:   parse_status(data);
      TYPE_RESPONSE: response_word(data);
      default:       fail("output word of unknown type");
    endcase
  endfunction

  function automatic void cfg_accept(input cfg_word_t word);
    cfg_accepted++;
    cfg_accept_time = $realtime;
    if (word.kind == CFG_READ) begin
      if (rd_outstanding) fail("read header accepted while a read is outstanding");
      rd_outstanding = 1'b1;
      rd_addr = word.addr;
      if (word.check) begin
        rd_expect = word.expect_data;
        rd_mask = word.expect_mask;
      end else begin
        // Take the reference value; STATUS and FRAME_COUNT move on their own
        rd_expect = reg_value(word.addr);
        rd_mask = (word.addr == REG_STATUS || word.addr == REG_FRAME_COUNT) ? 16'h0000 : 16'hFFFF;
      end
      rd_abort_ok = !core_rst_n || core_release_recent || core_flush_active;
      rd_accept_time = $realtime;
      rd_accepted++;
    end else if (word.kind == CFG_WRITE_DATA) begin
      model_reg_write(word.addr, word.data);
    end
  endfunction

  always @(posedge link_clk) begin
    // Core reset as the link side sees it
    if (core_flush_active) begin
      core_flush_edges++;
      if (core_flush_edges == 4) parser_core_switch();
    end
    if (core_rst_n && core_release_edges < 1000) core_release_edges++;

    // The link reset is released through a two-flop synchronizer, and the
    // core reset state then crosses into the link domain through two more
    // flops that the link reset holds, so link_cfg_ready stays low over the
    // first four link edges after the release (specification, Resets)
    if (link_rst_n && link_release_edges < 1000) begin
      link_release_edges++;
      if (link_release_edges <= 4 && cfg_ready_s) begin
        fail($sformatf("link_cfg_ready high %0d link edges after link_rst_n rose", link_release_edges));
      end
      if (cfg_ready_s && link_release_edges < first_cfg_ready) first_cfg_ready = link_release_edges;
    end
    if (core_rst_n && core_release_edges > 8) core_flush_active = 1'b0;

    // No transfer while the logic behind a port is in reset. A netlist that
    // starts in a random state with the reset already low takes the reset
    // only at the first edge, so that edge is not judged.
    if (!link_rst_n && !link_rst_s && link_cycle > 0) begin
      checks++;
      if (cfg_ready_s) fail("link_cfg_ready high during link reset");
      if (out_valid_s) fail("link_out_valid high during link reset");
    end else if (!core_rst_n && !core_rst_s && core_flush_edges >= 4) begin
      if (cfg_ready_s) fail("link_cfg_ready high while the link side sees the core reset");
    end
    if (link_rst_n && ($isunknown(out_valid_s) || $isunknown(cfg_ready_s))) begin
      fail("link output control unknown");
    end
    if (link_rst_n && out_valid_s === 1'b1 && $isunknown({out_type_s, out_data_s})) begin
      fail("link output word unknown while valid");
    end

    // Output words
    if (link_rst_n && out_valid_s && link_out_ready) begin
      output_word(out_type_s, out_data_s);
    end

    // Configuration words
    if (link_rst_n && link_cfg_valid && cfg_ready_s) begin
      cfg_accept(cfg_current);
      cfg_offered = 1'b0;
    end
    // Drive two nanoseconds after the edge
    #(2.0);
    if (!cfg_offered) begin
      if (cfg_count != 0) begin
        cfg_current = cfg_ring[cfg_head];
        cfg_head = (cfg_head + 1) % RING;
        cfg_count--;
        cfg_offered = (cfg_current.kind != CFG_GAP);
      end else begin
        cfg_current = '0;
      end
      if (cfg_offered) begin
        link_cfg_valid = 1'b1;
        link_cfg_data  = cfg_current.data;
        link_cfg_last  = cfg_current.last;
      end else begin
        link_cfg_valid = 1'b0;
        link_cfg_data  = 16'(rnd());
        link_cfg_last  = rnd_below(2) == 1;
      end
    end

    case (out_ready_mode)
      0:       link_out_ready = 1'b1;
      1:       link_out_ready = 1'b0;
      default: link_out_ready = chance(out_ready_percent);
    endcase
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    model_core_reset();
    if (rd_outstanding) rd_abort_ok = 1'b1;
    core_flush_active = 1'b1;
    core_flush_edges = 0;
    core_release_edges = 0;
    clear_check_active = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_release_edges = 0;
    clear_check_active = 1'b1;
    clear_release_cycle = core_cycle;
  end

  // The host's side of the link is reset with link_rst_n
  always @(negedge link_rst_n) begin
    cfg_count = 0;
    cfg_offered = 1'b0;
    if (rd_outstanding) begin
      rd_outstanding = 1'b0;
      rd_cancelled++;
      $display("[link %0d] read of 0x%02h cancelled by the link reset, %0.1f ns after its header",
               link_cycle, rd_addr, $realtime - rd_accept_time);
    end
    parser_link_reset();
  end

  always @(posedge link_rst_n) begin
    link_release_time = $realtime;
    link_release_edges = 0;
  end

  // Port protocol

  output_held: assert property (@(posedge link_clk) disable iff (link_exempt)
                 (link_out_valid && !link_out_ready) |=> link_out_valid)
    else fail("link_out_valid fell before the word was taken");

  output_stable: assert property (@(posedge link_clk) disable iff (link_exempt)
                   (link_out_valid && !link_out_ready) |=>
                   ($stable(link_out_type) && $stable(link_out_data)))
    else fail("link_out word changed before it was taken");

  ready_in_core_reset: assert property (@(posedge core_clk) (!core_rst_n && core_cycle > 0) |-> !stamp_ready)
    else fail("stamp_ready high during core reset");

  ready_known: assert property (@(posedge core_clk) core_rst_n |-> !$isunknown(stamp_ready))
    else fail("stamp_ready unknown");

  // Outputs change only at their own clock's rising edge, or at the
  // asynchronous assertion of their domain's reset
  always @(link_out_valid or link_out_type or link_out_data or link_cfg_ready) begin
    if ($realtime > 0.0 && link_rst_n === 1'b1 && $realtime != link_edge_time) begin
      fail("link output changed between link_clk edges");
    end
  end

  always @(stamp_ready) begin
    if ($realtime > 0.0 && core_rst_n === 1'b1 && $realtime != core_edge_time) begin
      fail("stamp_ready changed between core_clk edges");
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (stamp_ready !== 1'b0) fail("stamp_ready not low at once when core_rst_n asserts");
  end

  always @(negedge link_rst_n) begin
    #0.001;
    if (link_cfg_ready !== 1'b0 || link_out_valid !== 1'b0) begin
      fail("link outputs not low at once when link_rst_n asserts");
    end
  end

  // Host tasks

  function automatic void cfg_push(input cfg_word_t word);
    if (cfg_count >= RING) begin
      fail("configuration ring overflow");
      return;
    end
    cfg_ring[(cfg_head + cfg_count) % RING] = word;
    cfg_count++;
  endfunction

  function automatic cfg_word_t cfg_word(input logic [2:0] kind, input logic [15:0] data,
                                         input bit last, input logic [7:0] addr);
    cfg_word_t word;
    word = '0;
    word.kind = kind;
    word.data = data;
    word.last = last;
    word.addr = addr;
    return word;
  endfunction

  task automatic wait_cfg_sent();
    int guard;
    guard = 0;
    while ((cfg_count != 0 || cfg_offered) && guard < 20000) begin
      @(posedge link_clk);
      guard++;
    end
    if (guard >= 20000) fail("configuration word never accepted");
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, addr}, 1'b0, addr));
    cfg_push(cfg_word(CFG_WRITE_DATA, data, 1'b1, addr));
    wait_cfg_sent();
  endtask

  // Start a read; expect_mask 0 skips the data check, check = 0 takes the model's value
  task automatic reg_read_start(input logic [7:0] addr, input bit check,
                                input logic [15:0] expect_data, input logic [15:0] expect_mask);
    cfg_word_t word;
    word = cfg_word(CFG_READ, {2'b01, 6'd0, addr}, 1'b1, addr);
    word.check = check;
    word.expect_data = expect_data;
    word.expect_mask = expect_mask;
    cfg_push(word);
  endtask

  task automatic wait_read_done(input int limit);
    int guard;
    guard = 0;
    while ((cfg_count != 0 || cfg_offered || rd_outstanding) && guard < limit) begin
      @(posedge link_clk);
      guard++;
    end
    if (guard >= limit) begin
      fail($sformatf("read of 0x%02h not answered within %0d link cycles", rd_addr, limit));
      rd_outstanding = 1'b0;
    end
  endtask

  // Read with the reference value
  task automatic reg_read(input logic [7:0] addr);
    reg_read_start(addr, 1'b0, 16'h0000, 16'h0000);
    wait_read_done(4000);
  endtask

  task automatic reg_read_expect(input logic [7:0] addr, input logic [15:0] expect_data,
                                 input logic [15:0] expect_mask);
    reg_read_start(addr, 1'b1, expect_data, expect_mask);
    wait_read_done(4000);
  endtask

  task automatic write_settings(input settings_t s, input bit commit);
    reg_write(REG_OFFSET, {4'h0, s.offset});
    reg_write(REG_BIN_SHIFT, {13'h0, s.bin_shift});
    reg_write(REG_PULSES_LO, s.pulses[15:0]);
    reg_write(REG_PULSES_HI, {8'h00, s.pulses[23:16]});
    reg_write(REG_ZERO_OFFSET, s.zero_offset);
    if (commit) reg_write(REG_COMMIT, 16'h0001);
    // The read returns after every write before it has landed
    reg_read(REG_COMMIT);
  endtask

  task automatic check_registers();
    for (int addr = 0; addr <= 6; addr++) reg_read(8'(addr));
  endtask

  // Resets, waits

  // Wait until a given time after an event that has already happened
  task automatic delay_from(input realtime origin, input real offset);
    realtime elapsed;
    elapsed = $realtime - origin;
    if (offset > elapsed) #(offset - elapsed);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_stamp_ready(input int limit);
    int guard;
    guard = 0;
    @(posedge core_clk);
    while (!ready_s && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= limit) fail($sformatf("stamp_ready still low after %0d cycles", limit));
  endtask

  task automatic bring_up(input real length_ns);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    #(0.37 + 0.001 * rnd_below(5000));
    link_rst_n = 1'b1;
    wait_stamp_ready(1200);
    wait_core(1);
    $display("[%0d] out of reset, histogram clear took %0d cycles", core_cycle,
             last_clear_cycles);
  endtask

  // Resets move a fraction of a nanosecond off the caller's clock edge, so
  // that the order of events in one time step never decides a check
  task automatic core_reset_pulse(input real length_ns);
    #(0.29);
    $display("[%0d] core reset for %0.1f ns", core_cycle, length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic link_reset_pulse(input real length_ns);
    #(0.29);
    $display("[link %0d] link reset for %0.1f ns", link_cycle, length_ns);
    link_rst_n = 1'b0;
    #(length_ns);
    link_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns, input real link_lag_ns);
    #(0.29);
    $display("[%0d] core and link reset for %0.1f ns", core_cycle, length_ns);
    core_rst_n = 1'b0;
    if (link_lag_ns > 0.0) #(link_lag_ns);
    link_rst_n = 1'b0;
    #(length_ns - link_lag_ns);
    core_rst_n = 1'b1;
    if (link_lag_ns > 0.0) #(link_lag_ns);
    link_rst_n = 1'b1;
  endtask

  function automatic int open_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_epoch[slot] == m_epoch && !slot_droppable[slot] &&
          (slot_state[slot] == SLOT_PENDING || slot_state[slot] == SLOT_ACTIVE)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Wait until every expected frame has left on the link and the pass is over
  task automatic wait_frames_done(input int limit_cycles);
    int guard;
    guard = 0;
    while ((open_slots() != 0 || m_pass_active || beat_count != 0 || beat_offered) &&
           guard < limit_cycles) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= limit_cycles) begin
      fail($sformatf("frames still open after %0d cycles (%0d undelivered, pass %0d)",
                     limit_cycles, open_slots(), m_pass_active));
    end
    wait_link(4);
  endtask

  // Stimulus

  // Codes: 0 uniform, 1 decay per pixel with background, 2 uniform in a range
  int code_mode;
  int code_low;
  int code_high;
  int pixel_exclude;
  int tau [256];

  function automatic int random_pixel();
    int pixel;
    pixel = rnd_below(256);
    while (pixel == pixel_exclude) pixel = rnd_below(256);
    return pixel;
  endfunction

  function automatic int random_code(input int pixel);
    int code;
    case (code_mode)
      1: begin
        if (chance(8)) begin
          code = rnd_below(4096);
        end else begin
          code = int'(m_shadow.offset) + 24 + int'(-real'(tau[pixel]) * $ln(rnd_unit()));
        end
      end
      2: code = code_low + rnd_below(code_high - code_low + 1);
      default: code = rnd_below(4096);
    endcase
    if (code > 4095) code = 4095;
    return code;
  endfunction

  // A code inside a bin under the given settings
  function automatic int bin_code(input settings_t s, input int bin);
    int width;
    int code;
    width = 1 << s.bin_shift;
    code = int'(s.offset) + bin * width + rnd_below(width);
    if (code > 4095) code = 4095;
    return code;
  endfunction

  function automatic beat_t random_beat(input int lane_percent);
    beat_t beat;
    beat = '0;
    beat.offer = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      if (chance(lane_percent)) begin
        int pixel;
        pixel = random_pixel();
        add_stamp(beat, lane, pixel, random_code(pixel));
      end
    end
    return beat;
  endfunction

  // Random beats; gap_percent of cycles offer nothing
  task automatic random_traffic(input int beats, input int lane_percent, input int gap_percent);
    for (int i = 0; i < beats; i++) begin
      if (gap_percent > 0 && chance(gap_percent)) push_idle(1 + rnd_below(3));
      push_beat(random_beat(lane_percent));
    end
  endtask

  // One frame of random beats with the markers on the first and last beat
  task automatic random_frame(input int beats, input int lane_percent, input int gap_percent);
    beat_t beat;
    for (int i = 0; i < beats; i++) begin
      if (gap_percent > 0 && i > 0 && chance(gap_percent)) push_idle(1 + rnd_below(3));
      beat = random_beat(lane_percent);
      beat.frame_start = (i == 0);
      beat.frame_end = (i == beats - 1);
      push_beat(beat);
    end
  endtask

  // Stamps sorted by bank, drained with at most one stamp a bank in a beat
  int pool [8][$];

  function automatic void pool_add(input int pixel, input int code, input int count);
    for (int i = 0; i < count; i++) pool[pixel % 8].push_back({pixel[7:0], code[11:0]});
  endfunction

  function automatic void pool_add_bin(input settings_t s, input int pixel, input int bin,
                                       input int count);
    for (int i = 0; i < count; i++) pool_add(pixel, bin_code(s, bin), 1);
  endfunction

  function automatic bit pool_empty();
    for (int bank = 0; bank < 8; bank++) begin
      if (pool[bank].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Discard stamps: codes below the offset or past bin 31
  function automatic int discard_code(input settings_t s);
    int low;
    int high;
    low = int'(s.offset);
    high = int'(s.offset) + (32 << s.bin_shift);
    if (low > 0 && (high > 4095 || chance(50))) return rnd_below(low);
    if (high <= 4095) return high + rnd_below(4096 - high);
    return -1;
  endfunction

  task automatic pool_drain(input settings_t s, input int discard_lanes);
    beat_t beat;
    int lanes [8];
    int used;
    while (!pool_empty()) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) lanes[lane] = lane;
      for (int lane = 7; lane > 0; lane--) begin
        int other;
        int swap;
        other = rnd_below(lane + 1);
        swap = lanes[lane];
        lanes[lane] = lanes[other];
        lanes[other] = swap;
      end
      used = 0;
      for (int bank = 0; bank < 8; bank++) begin
        if (pool[bank].size() != 0) begin
          logic [19:0] stamp;
          stamp = 20'(pool[bank].pop_front());
          beat.lanes[lanes[used]] = 1'b1;
          beat.data[20 * lanes[used] +: 20] = stamp;
          used++;
        end
      end
      for (int extra = 0; extra < discard_lanes && used < 8; extra++) begin
        int code;
        code = discard_code(s);
        if (code >= 0) begin
          add_stamp(beat, lanes[used], rnd_below(256), code);
          used++;
        end
      end
      push_beat(beat);
    end
  endtask

  // Runs

  // Sustained random traffic, uniform pixels, stamp_valid held high
  task automatic run_workload();
    settings_t s;
    int reads;
    bit traffic_done;
    s = '{offset: 12'd40, bin_shift: 3'd6, pulses: 24'd150000, zero_offset: 16'h0080};
    bring_up(400.0);
    check_registers();
    write_settings(s, 1'b1);
    for (int pixel = 0; pixel < 256; pixel++) tau[pixel] = 60 + rnd_below(700);
    code_mode = 1;
    metric_enable = 1'b1;
    traffic_done = 1'b0;
    reads = 0;
    fork
      begin
        for (int frame = 0; frame < 3; frame++) random_frame(2400, 100, 0);
        traffic_done = 1'b1;
      end
      begin
        // Reads that fall between the words of the frames
        while (!traffic_done || m_pass_active) begin
          wait_link(150 + rnd_below(200));
          reg_read(chance(50) ? REG_VERSION : REG_OFFSET);
          reads++;
        end
      end
    join
    wait_frames_done(40000);
    metric_enable = 1'b0;
    $display("workload: %0d frames, %0d stamps in %0d frame cycles, %0d reads",
             metric_frames, metric_stamps, metric_cycles, reads);
    $display("FIGURE sustained_updates_per_cycle %0.3f",
             real'(metric_stamps) / real'(metric_cycles));
    $display("FIGURE frame_end_cycles %0d", metric_pass_max);
  endtask

  // Every beat's eight stamps go to eight different banks
  task automatic run_conflict_free();
    settings_t s;
    beat_t beat;
    int banks [8];
    s = '{offset: 12'd0, bin_shift: 3'd7, pulses: 24'd60000, zero_offset: 16'h0000};
    bring_up(300.0);
    write_settings(s, 1'b1);
    metric_enable = 1'b1;
    for (int i = 0; i < 2400; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int bank = 0; bank < 8; bank++) banks[bank] = bank;
      for (int lane = 7; lane > 0; lane--) begin
        int other;
        int swap;
        other = rnd_below(lane + 1);
        swap = banks[lane];
        banks[lane] = banks[other];
        banks[other] = swap;
      end
      for (int lane = 0; lane < 8; lane++) begin
        add_stamp(beat, lane, rnd_below(32) * 8 + banks[lane], rnd_below(4096));
      end
      beat.frame_start = (i == 0);
      beat.frame_end = (i == 2399);
      push_beat(beat);
    end
    wait_frames_done(20000);
    metric_enable = 1'b0;
    $display("FIGURE conflict_free_updates_per_cycle %0.3f",
             real'(metric_stamps) / real'(metric_cycles));
  endtask

  // One bank's stamp at a given spacing; other lanes load other banks
  task automatic hazard_beat(input int pixel, input int bin, input int lane);
    beat_t beat;
    beat = '0;
    beat.offer = 1'b1;
    if (pixel >= 0) add_stamp(beat, lane, pixel, bin);
    for (int other = 0; other < 8; other++) begin
      if (other != lane && chance(40)) begin
        int target;
        target = rnd_below(256);
        while (target % 8 == 1) target = rnd_below(256);
        add_stamp(beat, other, target, rnd_below(32));
      end
    end
    push_beat(beat);
  endtask

  task automatic hazard_pair(input int first_bin, input int second_bin, input int spacing,
                             input int filler_pixel);
    hazard_beat(9, first_bin, rnd_below(8));
    for (int i = 1; i < spacing; i++) hazard_beat(filler_pixel, rnd_below(32), rnd_below(8));
    hazard_beat(9, second_bin, rnd_below(8));
    for (int i = 0; i < 6; i++) hazard_beat(-1, 0, 0);
  endtask

  task automatic run_hazards();
    settings_t s;
    beat_t beat;
    s = '{offset: 12'd0, bin_shift: 3'd0, pulses: 24'd2000000, zero_offset: 16'h0000};
    bring_up(300.0);
    write_settings(s, 1'b1);
    push_beat(marker_beat(1'b1, 1'b0));

    // Same bin in every cycle
    $display("hazards: same bin every cycle");
    for (int i = 0; i < 64; i++) hazard_beat(9, 5, i % 8);
    for (int i = 0; i < 6; i++) hazard_beat(-1, 0, 0);

    // Eight stamps of one bin in one beat
    for (int i = 0; i < 12; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, 9, 5 - (i % 2));
      push_beat(beat);
    end
    for (int i = 0; i < 20; i++) hazard_beat(-1, 0, 0);

    // Neighbouring bins of word 18 one to five updates apart, bubbles between
    $display("hazards: bins 5 and 4 of bank 1 pixel 9 at spacings 1 to 5");
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        hazard_pair(5, 4, spacing, -1);
        hazard_pair(4, 5, spacing, -1);
        hazard_pair(5, 5, spacing, -1);
      end
    end

    // The same with other words of bank 1 between
    for (int spacing = 2; spacing <= 4; spacing++) begin
      hazard_pair(5, 4, spacing, 17);
      hazard_pair(4, 5, spacing, 25);
      hazard_pair(5, 4, spacing, 9);
    end

    // Both bins of word 18 from two lanes of one beat
    for (int i = 0; i < 16; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      add_stamp(beat, 2, 9, 5);
      add_stamp(beat, 5, 9, 4);
      if (chance(50)) add_stamp(beat, 6, 9, 5);
      push_beat(beat);
      if (chance(50)) hazard_beat(-1, 0, 0);
    end

    // Alternating bins every cycle
    for (int i = 0; i < 40; i++) hazard_beat(9, 4 + (i % 2), rnd_below(8));
    for (int i = 0; i < 6; i++) hazard_beat(-1, 0, 0);

    // Pipeline model counterexamples: a bin compare misses bin 3 then bin 2
    // of one word on consecutive cycles; without hist2, bin 3, bin 0, an
    // idle cycle and bin 2 read a word at the edge of its write
    $display("hazards: bank-pipeline model counterexamples");
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      hazard_beat(9, 3, rnd_below(8));
      hazard_beat(9, 2, rnd_below(8));
      for (int i = 0; i < 6; i++) hazard_beat(-1, 0, 0);
      hazard_beat(9, 3, rnd_below(8));
      hazard_beat(9, 0, rnd_below(8));
      hazard_beat(-1, 0, 0);
      hazard_beat(9, 2, rnd_below(8));
      for (int i = 0; i < 6; i++) hazard_beat(-1, 0, 0);
    end

    // Two lanes, two banks, two words of two bins each, random spacing
    $display("hazards: two lanes over two banks and two words");
    for (int i = 0; i < 1500; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        if (chance(60)) begin
          int bank;
          int word;
          bank = 1 + rnd_below(2);
          word = rnd_below(2);
          add_stamp(beat, lane, 8 + bank, 4 + 2 * word + rnd_below(2));
        end
      end
      if (chance(15)) push_idle(1 + rnd_below(3));
      push_beat(beat);
    end

    // Bank 1's queue full, then a frame end whose eight stamps go to the
    // first word that the pass reads, as in the pipeline model's pass
    // counterexample
    for (int i = 0; i < 6; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, 9, 4 + rnd_below(2));
      push_beat(beat);
    end
    beat = '0;
    beat.offer = 1'b1;
    for (int lane = 0; lane < 3; lane++) add_stamp(beat, lane, 0, 0);
    push_beat(beat);
    beat = marker_beat(1'b0, 1'b1);
    for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, 0, lane % 2);
    push_beat(beat);
    wait_frames_done(30000);

    // Stamp-flow model counterexample: after an idle bus, both markers with
    // no frame open start frame 1, and the next beat with both markers ends
    // it with stamps for banks 0 and 1
    $display("hazards: frame 1 opened and ended by back-to-back beats with both markers");
    push_idle(40);
    beat = marker_beat(1'b1, 1'b1);
    add_stamp(beat, 0, 8, 7);
    add_stamp(beat, 1, 16, 7);
    push_beat(beat);
    beat = marker_beat(1'b1, 1'b1);
    add_stamp(beat, 0, 8, 7);
    add_stamp(beat, 1, 17, 6);
    add_stamp(beat, 2, 24, 7);
    push_beat(beat);

    // Frame 2, opened by the held start: random load on few words
    $display("hazards: frame 2 on four words of two banks, all lanes");
    for (int i = 0; i < 1200; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (chance(35)) add_stamp(beat, lane, 8 + 1 + rnd_below(2) + 8 * rnd_below(2),
                                  4 + rnd_below(4));
      end
      if (chance(10)) push_idle(1);
      push_beat(beat);
    end
    beat = marker_beat(1'b0, 1'b1);
    for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, 9, 5);
    push_beat(beat);
    wait_frames_done(30000);
  endtask

  task automatic run_arithmetic();
    settings_t s;
    beat_t beat;
    int counts [32];
    bring_up(300.0);

    // Frame 0: 16-bit saturation, pixel count past 0xFFFF, low counts at N near 2^24
    s = '{offset: 12'd16, bin_shift: 3'd3, pulses: 24'hFF_FFFF, zero_offset: 16'h0010};
    write_settings(s, 1'b1);
    $display("arithmetic: frame 0, N = 0x%06h, saturating counts", s.pulses);
    push_beat(marker_beat(1'b1, 1'b0));
    pool_add_bin(s, 0, 0, 65800);
    pool_add_bin(s, 1, 3, 33000);
    pool_add_bin(s, 1, 4, 33000);
    pool_add_bin(s, 2, 31, 65600);
    pool_add_bin(s, 3, 10, 1);
    pool_add_bin(s, 3, 11, 2);
    pool_add_bin(s, 11, 0, 1);
    pool_add_bin(s, 19, 31, 1);
    // 2000 counts decaying over four bins from bin 2
    for (int bin = 2; bin < 32; bin++) begin
      pool_add_bin(s, 12, bin, int'($floor(2000.0 * (1.0 - $exp(-0.25)) *
                                           $exp(-0.25 * real'(bin - 2)) + 0.5)));
    end
    for (int i = 0; i < 100; i++) pool_add_bin(s, 5, rnd_below(32), 1);
    for (int i = 0; i < 300; i++) pool_add_bin(s, 13, 16 + rnd_below(4), 1);
    pool_drain(s, 2);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);

    // Frame 1: N = 1000, pile-up to exhaustion and past it
    s = '{offset: 12'd0, bin_shift: 3'd0, pulses: 24'd1000, zero_offset: 16'h0030};
    write_settings(s, 1'b1);
    $display("arithmetic: frame 1, N = 1000");
    push_beat(marker_beat(1'b1, 1'b0));
    pool_add_bin(s, 8, 0, 500);
    pool_add_bin(s, 8, 1, 300);
    pool_add_bin(s, 8, 2, 150);
    pool_add_bin(s, 8, 3, 50);
    pool_add_bin(s, 9, 0, 600);
    pool_add_bin(s, 9, 1, 600);
    pool_add_bin(s, 10, 5, 1);
    pool_add_bin(s, 13, 0, 3);
    pool_add_bin(s, 15, 7, 1000);
    pool_add_bin(s, 22, 2, 999);
    pool_add_bin(s, 23, 30, 999);
    pool_add_bin(s, 23, 31, 1);
    for (int bin = 3; bin < 32; bin++) begin
      pool_add_bin(s, 14, bin, int'($floor(300.0 * 0.28 * $exp(-real'(bin - 3) / 3.0) + 0.5)));
    end
    for (int i = 0; i < 2000; i++) pool_add_bin(s, 40 + rnd_below(8), rnd_below(32), 1);
    pool_drain(s, 0);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);

    // Frame 2: N = 0, widest bins
    s = '{offset: 12'd0, bin_shift: 3'd7, pulses: 24'd0, zero_offset: 16'h0000};
    write_settings(s, 1'b1);
    $display("arithmetic: frame 2, N = 0, BIN_SHIFT 7");
    beat = marker_beat(1'b1, 1'b0);
    add_stamp(beat, 0, 16, bin_code(s, 2));
    push_beat(beat);
    pool_add_bin(s, 16, 2, 9);
    pool_add_bin(s, 16, 4, 10);
    pool_add_bin(s, 17, 31, 1);
    for (int i = 0; i < 400; i++) pool_add_bin(s, 100 + rnd_below(8), rnd_below(32), 1);
    pool_drain(s, 0);
    beat = marker_beat(1'b0, 1'b1);
    add_stamp(beat, 3, 255, bin_code(s, 31));
    push_beat(beat);
    wait_frames_done(20000);

    // Frames 3 and 4: one bin-0 count per pixel that lands on each entry of
    // the log table. With N = 2^16 a count of (16 + k) << j picks entry
    // (j, k) for j up to 5, and with N = 2^10 it picks (j + 6, k). Bin 31
    // gets about the same weight, so that one unit of G moves the lifetime
    // by several codes.
    for (int half = 0; half < 2; half++) begin
      s = '{offset: 12'd0, bin_shift: 3'd7, pulses: (half == 0) ? 24'h01_0000 : 24'h00_0400,
            zero_offset: 16'h0000};
      write_settings(s, 1'b1);
      $display("arithmetic: frame %0d, N = %0d, log table entries %0d to %0d", 3 + half, s.pulses,
               96 * half, 96 * half + 95);
      push_beat(marker_beat(1'b1, 1'b0));
      for (int j = 0; j < 6; j++) begin
        for (int k = 0; k < 16; k++) begin
          int count;
          int partner;
          count = ((16 + k) << j) + rnd_below(1 << j);
          partner = int'((longint'(count) * (longint'(s.pulses) - count)) / longint'(s.pulses));
          if (partner < 1) partner = 1;
          pool_add_bin(s, 16 * j + k, 0, count);
          pool_add_bin(s, 16 * j + k, 31, partner);
        end
      end
      pool_drain(s, 0);
      push_beat(marker_beat(1'b0, 1'b1));
      wait_frames_done(20000);
    end
  endtask

  task automatic run_markers();
    settings_t s;
    settings_t next;
    beat_t beat;
    longint unsigned skid_before;
    s = '{offset: 12'd0, bin_shift: 3'd7, pulses: 24'd100000, zero_offset: 16'h0000};
    next = '{offset: 12'h100, bin_shift: 3'd5, pulses: 24'd80000, zero_offset: 16'h0008};
    bring_up(300.0);
    write_settings(s, 1'b1);
    code_mode = 0;
    pixel_exclude = 0;

    // Stamps and an end outside a frame
    $display("markers: stamps and a frame end outside a frame");
    random_traffic(5, 40, 0);
    beat = marker_beat(1'b0, 1'b1);
    add_stamp(beat, 4, 7, 100);
    add_stamp(beat, 6, 8, 200);
    push_beat(beat);
    wait_beats_sent();
    for (int i = 0; i < 40; i++) begin
      @(posedge core_clk);
      if (!ready_s) fail("stamp_ready fell after a frame end outside a frame");
    end
    reg_read_expect(REG_STATUS, 16'h0008, 16'h001F);

    // Eighteen more: the marker error count stops at 15
    for (int i = 0; i < 18; i++) push_beat(marker_beat(1'b0, 1'b1));

    // Frame 0 with a start inside it, ended by a beat with both markers
    $display("markers: frame 0 with a start inside, ended by both markers");
    beat = marker_beat(1'b1, 1'b0);
    add_stamp(beat, 1, 33, 300);
    add_stamp(beat, 7, 34, 301);
    push_beat(beat);
    random_traffic(300, 50, 10);
    beat = marker_beat(1'b1, 1'b0);
    add_stamp(beat, 0, 35, 302);
    add_stamp(beat, 3, 36, 303);
    push_beat(beat);
    random_traffic(100, 50, 10);
    wait_beats_sent();
    reg_read_expect(REG_STATUS, 16'h0001, 16'h001F);
    beat = marker_beat(1'b1, 1'b1);
    for (int lane = 0; lane < 5; lane++) add_stamp(beat, lane, 40 + lane, 500 + lane);
    push_beat(beat);
    wait_beats_sent();

    // During the pass: held start, new settings committed
    wait_link(60);
    reg_read_expect(REG_STATUS, 16'h0012, 16'h001F);
    write_settings(next, 1'b1);
    reg_read_expect(REG_STATUS, 16'h001A, 16'h001F);

    // Frame 1 opens when the pass ends; 700 counts in pixel 0 bin 0
    $display("markers: frame 1 from the held start, then an end after an idle bus");
    for (int i = 0; i < 700; i++) begin
      beat = random_beat(30);
      add_stamp(beat, rnd_below(8), 0, int'(next.offset) + rnd_below(32));
      push_beat(beat);
    end
    random_traffic(100, 60, 0);
    wait_frames_done(20000);
    push_idle(60);
    wait_beats_sent();
    beat = marker_beat(1'b0, 1'b1);
    add_stamp(beat, 0, 0, int'(next.offset) + 5);
    add_stamp(beat, 5, 0, int'(next.offset) + 31);
    add_stamp(beat, 6, 200, int'(next.offset) + 2000);
    push_beat(beat);
    wait_frames_done(20000);
    expect_equal("pixel 0 count after the end beat after an idle bus",
                 slot_pixel[slot_count - 1][0][15:0], 16'd702);

    // Both markers with no frame open, then a full queue at the frame end
    $display("markers: both markers outside a frame, frame 2 ends on a full bank-3 queue");
    reg_read_expect(REG_STATUS, 16'h0000, 16'h001F);
    skid_before = skid_full_cycles;
    beat = marker_beat(1'b1, 1'b1);
    add_stamp(beat, 2, 61, int'(next.offset) + 40);
    add_stamp(beat, 3, 62, int'(next.offset) + 41);
    add_stamp(beat, 4, 63, int'(next.offset) + 42);
    push_beat(beat);
    random_traffic(200, 50, 5);
    beat = marker_beat(1'b1, 1'b0);
    push_beat(beat);
    for (int i = 0; i < 40; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        add_stamp(beat, lane, 8 * rnd_below(32) + 3, int'(next.offset) + rnd_below(1024));
      end
      push_beat(beat);
    end
    beat = marker_beat(1'b0, 1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      add_stamp(beat, lane, 8 * rnd_below(32) + 3, int'(next.offset) + rnd_below(1024));
    end
    push_beat(beat);

    // Check that the end beat, which left through the skid register, closed the frame
    wait_beats_sent();
    checks++;
    if (skid_full_cycles == skid_before) fail("the bank-3 beats never filled the skid register");
    wait_link(30);
    reg_read_expect(REG_STATUS, 16'h0002, 16'h001F);
    wait_frames_done(20000);
    reg_read_expect(REG_FRAME_COUNT, 16'd3, 16'hFFFF);
  endtask

  task automatic run_config();
    settings_t s1;
    settings_t s2;
    beat_t beat;
    logic [15:0] value;
    longint unsigned skid_before;
    bring_up(300.0);
    code_mode = 2;

    // Reset values
    $display("config: reset values");
    check_registers();
    reg_read_expect(REG_STATUS, 16'h0000, 16'hFFFF);
    reg_read_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);

    // Every writable register, unused bits
    $display("config: writes and reads of every register");
    for (int round = 0; round < 3; round++) begin
      for (int addr = 1; addr <= 5; addr++) begin
        value = (round == 0) ? 16'hFFFF : 16'(rnd());
        reg_write(8'(addr), value);
        reg_read(8'(addr));
      end
    end

    // Read-only and unmapped addresses
    $display("config: read-only and unmapped addresses");
    reg_write(REG_VERSION, 16'h1234);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_FRAME_COUNT, 16'h0055);
    reg_write(8'h09, 16'hBEEF);
    reg_write(8'h80, 16'hBEEF);
    reg_write(8'hFF, 16'h0001);
    reg_read(REG_VERSION);
    reg_read_expect(REG_STATUS, 16'h0000, 16'hFFFF);
    reg_read_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);
    reg_read(8'h09);
    reg_read(8'h10);
    reg_read(8'h7F);
    reg_read(8'hFF);
    check_registers();

    // COMMIT: writing 0 or an even value does nothing
    reg_write(REG_COMMIT, 16'h0000);
    reg_read(REG_COMMIT);
    reg_write(REG_COMMIT, 16'hFFFE);
    reg_read(REG_COMMIT);
    reg_read_expect(REG_STATUS, 16'h0000, 16'hFFFF);

    // Malformed packets: no effect, no response
    $display("config: malformed packets");
    cfg_push(cfg_word(CFG_PLAIN, {2'b10, 6'd0, REG_OFFSET}, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b11, 6'd0, REG_OFFSET}, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h0123, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b01, 6'h04, REG_VERSION}, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'h20, REG_OFFSET}, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h0777, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, REG_BIN_SHIFT}, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, REG_ZERO_OFFSET}, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h4321, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h5555, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b01, 6'd0, REG_VERSION}, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b01, 6'd0, REG_OFFSET}, 1'b1, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, REG_COMMIT}, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h0001, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h0001, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h0001, 1'b1, 8'h00));
    wait_cfg_sent();
    wait_link(40);
    check_registers();
    reg_read_expect(REG_STATUS, 16'h0000, 16'hFFFF);

    // Two reads offered back to back: the second waits for the first response
    reg_read_start(REG_VERSION, 1'b0, 16'h0000, 16'h0000);
    reg_read_start(REG_PULSES_LO, 1'b0, 16'h0000, 16'h0000);
    wait_read_done(4000);

    // Frame 0 with set 1; set 2 and a commit written inside it
    s1 = '{offset: 12'd100, bin_shift: 3'd2, pulses: 24'd5000, zero_offset: 16'h0020};
    s2 = '{offset: 12'd300, bin_shift: 3'd4, pulses: 24'd80000, zero_offset: 16'h0010};
    code_low = 50;
    code_high = 900;
    write_settings(s1, 1'b1);
    reg_read_expect(REG_STATUS, 16'h0008, 16'hFFFF);
    $display("config: frame 0 with set 1, set 2 written inside it");
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(300, 60, 5);
    wait_beats_sent();
    reg_read_expect(REG_STATUS, 16'h0001, 16'hFFFF);
    reg_read_expect(REG_COMMIT, 16'h0000, 16'hFFFF);
    write_settings(s2, 1'b1);
    reg_read_expect(REG_STATUS, 16'h0009, 16'hFFFF);
    check_registers();

    // Beats through the skid register while the commit waits: none may
    // load the shadow settings, and frame 0 must still read as set 1
    skid_before = skid_full_cycles;
    for (int i = 0; i < 40; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        add_stamp(beat, lane, 8 * rnd_below(32) + 2, bin_code(s1, rnd_below(32)));
      end
      push_beat(beat);
    end
    wait_beats_sent();
    $display("config: stamp_ready low for %0d cycles of the one-bank burst",
             skid_full_cycles - skid_before);
    checks++;
    if (skid_full_cycles == skid_before) fail("the one-bank burst never filled the skid register");
    reg_read_expect(REG_STATUS, 16'h0009, 16'hFFFF);
    random_traffic(300, 60, 5);

    // End frame 0 with a beat that also waits in the skid register
    contrast_settings = s2;
    contrast_enable = 1'b1;
    for (int i = 0; i < 12; i++) begin
      beat = '0;
      beat.offer = 1'b1;
      beat.frame_end = (i == 11);
      for (int lane = 0; lane < 8; lane++) begin
        add_stamp(beat, lane, 8 * rnd_below(32) + 2, bin_code(s1, rnd_below(32)));
      end
      push_beat(beat);
    end
    wait_beats_sent();
    wait_link(30);
    reg_read_expect(REG_STATUS, 16'h000A, 16'hFFFF);
    wait_frames_done(20000);
    reg_read_expect(REG_FRAME_COUNT, 16'd1, 16'hFFFF);

    // Frame 1 takes set 2; an offset written inside it without a commit
    $display("config: frame 1 with set 2");
    contrast_settings = s1;
    contrast_enable = 1'b1;
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(200, 60, 5);
    wait_beats_sent();
    reg_read_expect(REG_COMMIT, 16'h0000, 16'hFFFF);
    reg_write(REG_OFFSET, 16'd500);
    reg_read(REG_OFFSET);
    random_traffic(200, 60, 5);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);

    // Frame 2 starts with no commit pending and keeps set 2
    $display("config: frame 2 keeps set 2 although OFFSET was written");
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(200, 60, 5);
    wait_beats_sent();
    reg_write(REG_BIN_SHIFT, 16'd1);
    reg_write(REG_COMMIT, 16'h0001);
    reg_read(REG_COMMIT);
    random_traffic(200, 60, 5);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);

    // Frame 3 takes both writes together
    $display("config: frame 3 with OFFSET 500 and BIN_SHIFT 1");
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(300, 60, 5);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);
    reg_read_expect(REG_FRAME_COUNT, 16'd4, 16'hFFFF);
    reg_read_expect(REG_STATUS, 16'h0000, 16'hFFFF);
  endtask

  task automatic run_backpressure();
    settings_t s;
    int waited;
    s = '{offset: 12'd0, bin_shift: 3'd7, pulses: 24'd200000, zero_offset: 16'h0000};
    bring_up(300.0);
    write_settings(s, 1'b1);
    code_mode = 0;

    // Frame 0: the reader stops at the frame end for long enough to stall the engine
    $display("backpressure: frame 0, link_out_ready low for 3000 link cycles");
    random_frame(800, 80, 0);
    wait_beats_sent();
    out_ready_mode = 1;
    wait_link(400);
    reg_read_start(REG_OFFSET, 1'b0, 16'h0000, 16'h0000);
    wait_link(2600);
    checks++;
    if (ready_s || !m_pass_active) fail("the pass ended while the FIFO was full");
    if (!out_valid_s) fail("no word offered while the reader waits");
    if (pixels_seen != 0) fail("pixels taken while link_out_ready was low");
    out_ready_mode = 2;
    out_ready_percent = 30;
    wait_link(1500);
    out_ready_mode = 0;
    wait_read_done(4000);
    wait_frames_done(30000);
    $display("backpressure: pass of frame 0 took %0d cycles", last_pass_cycles);
    if (last_pass_cycles < 8192 + 2500 * 2) fail("the engine did not stall on the full FIFO");

    // Frame 1: random readiness with reads between the words
    $display("backpressure: frame 1 with link_out_ready random at 45%%");
    out_ready_mode = 2;
    out_ready_percent = 45;
    random_frame(600, 70, 10);
    waited = 0;
    while ((m_pass_active || beat_count != 0 || beat_offered) && waited < 200) begin
      reg_read(chance(50) ? REG_PULSES_LO : REG_BIN_SHIFT);
      wait_link(20 + rnd_below(60));
      waited++;
    end
    wait_frames_done(40000);
    out_ready_mode = 0;

    // Frame 2: the reader stops near the end of the pass and stays stopped
    // past the time the pass would take
    $display("backpressure: frame 2, reader stopped across the end of the pass");
    random_frame(400, 70, 0);
    wait_pixels(200);
    out_ready_mode = 1;
    wait_link(3000);
    checks++;
    if (!m_pass_active) fail("the pass ended with its last words still waiting for the FIFO");
    out_ready_mode = 0;
    wait_frames_done(40000);

    // Frame 3: the reader stops when the rest of the frame just fits into
    // the FIFO and the engine's output stage, so that only the status word
    // waits; the pass must not end before that word is in the FIFO
    $display("backpressure: frame 3, reader stopped with the status word waiting");
    random_frame(400, 70, 0);
    wait_pixels(238);
    out_ready_mode = 1;
    wait_link(1000);
    checks++;
    if (!m_pass_active) fail("the pass ended while its status word waited for the FIFO");
    out_ready_mode = 0;
    wait_frames_done(40000);
    checks++;
    if (last_pass_undelivered > 17) begin
      fail($sformatf("the pass ended with %0d words of the frame outside the FIFO's reach",
                     last_pass_undelivered));
    end
  endtask

  task automatic wait_pixels(input int count);
    int guard;
    guard = 0;
    while (!(parse_in_frame && parse_pixel >= count) && guard < 30000) begin
      @(posedge link_clk);
      guard++;
    end
    if (guard >= 30000) fail($sformatf("pixel %0d of the pass never seen", count));
  endtask

  task automatic wait_response_offered();
    int guard;
    guard = 0;
    while (!(out_valid_s && out_type_s == TYPE_RESPONSE) && guard < 2000) begin
      @(posedge link_clk);
      guard++;
    end
    if (guard >= 2000) fail("the read response never reached link_out");
  endtask

  task automatic run_core_reset();
    settings_t s;
    beat_t beat;
    int aborted_before;
    s = '{offset: 12'd8, bin_shift: 3'd6, pulses: 24'd300000, zero_offset: 16'h0040};
    bring_up(300.0);
    write_settings(s, 1'b1);
    code_mode = 0;

    // Mid-traffic
    $display("core_reset: in mid-traffic");
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(400, 70, 5);
    wait_beats_sent();
    fork
      random_traffic(50, 70, 0);
      begin
        wait_core(10);
        #(0.1 + 0.001 * rnd_below(8000));
        $display("[%0d] core reset", core_cycle);
        core_rst_n = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    beat_count = 0;
    traffic_stop = 1'b0;
    wait_link(6);

    // A beat and a read waiting when the reset ends
    beat = marker_beat(1'b1, 1'b0);
    for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, lane * 31, rnd_below(32));
    push_beat(beat);
    reg_read_start(REG_STATUS, 1'b1, 16'h0004, 16'hFFFF);
    #(300.0);
    core_rst_n = 1'b1;
    $display("[%0d] core reset released", core_cycle);
    wait_read_done(4000);
    check_registers();
    reg_read_expect(REG_FRAME_COUNT, 16'd0, 16'hFFFF);
    wait_stamp_ready(1200);

    // Frame 0 after the reset comes whole, its status counting only what
    // followed the reset; frame 1 is cut mid-pass
    random_traffic(300, 70, 5);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);
    $display("core_reset: mid-pass");
    write_settings(s, 1'b1);
    random_frame(300, 70, 5);
    wait_pixels(100);
    #(0.001 * rnd_below(20000));
    core_reset_pulse(240.0);
    wait_stamp_ready(1200);
    reg_read_expect(REG_FRAME_COUNT, 16'd0, 16'hFFFF);

    // A response waiting on link_out when the core reset comes
    $display("core_reset: read outstanding, response waiting on link_out");
    out_ready_mode = 1;
    reg_read_start(REG_VERSION, 1'b0, 16'h0000, 16'h0000);
    wait_response_offered();
    aborted_before = rd_aborted;
    core_reset_pulse(250.0);
    wait_link(10);
    out_ready_mode = 0;
    wait_read_done(4000);
    expect_equal("aborted responses to the read waiting on link_out", rd_aborted - aborted_before, 1);

    // A write packet cut between its header and its data word; the data
    // word that follows the reset is malformed as a header
    $display("core_reset: write packet cut between its header and its data word");
    wait_stamp_ready(1200);
    cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, REG_ZERO_OFFSET}, 1'b0, 8'h00));
    for (int i = 0; i < 30; i++) cfg_push(cfg_word(CFG_GAP, 16'h0000, 1'b0, 8'h00));
    cfg_push(cfg_word(CFG_PLAIN, 16'h3F3F, 1'b1, 8'h00));
    wait_link(4);
    core_reset_pulse(240.0);
    wait_cfg_sent();
    reg_read(REG_ZERO_OFFSET);

    // A read still in the handshake
    $display("core_reset: read outstanding in the handshake");
    wait_stamp_ready(1200);
    aborted_before = rd_aborted;
    reg_read_start(REG_PULSES_LO, 1'b0, 16'h0000, 16'h0000);
    while (rd_accepted == rd_finished) @(posedge link_clk);
    delay_from(rd_accept_time, 6.0);
    core_reset_pulse(230.0);
    wait_read_done(4000);
    expect_equal("aborted responses to the read in the handshake", rd_aborted - aborted_before, 1);

    // Whole frame after the last reset, opened by a beat waiting from the first cycle
    $display("core_reset: frame after the reset");
    #(0.29);
    core_rst_n = 1'b0;
    #(210.0);
    beat = marker_beat(1'b1, 1'b0);
    for (int lane = 0; lane < 8; lane++) add_stamp(beat, lane, 255 - lane, rnd_below(32));
    push_beat(beat);
    reg_read_start(REG_OFFSET, 1'b0, 16'h0000, 16'h0000);
    core_rst_n = 1'b1;
    wait_read_done(4000);
    write_settings(s, 1'b0);
    random_traffic(400, 70, 5);
    push_beat(marker_beat(1'b0, 1'b1));
    wait_frames_done(20000);
    reg_read_expect(REG_FRAME_COUNT, 16'd1, 16'hFFFF);
  endtask

  task automatic run_link_reset();
    settings_t s;
    s = '{offset: 12'd0, bin_shift: 3'd7, pulses: 24'd120000, zero_offset: 16'h0004};
    bring_up(300.0);
    write_settings(s, 1'b1);
    code_mode = 0;

    // Mid-traffic: the core keeps counting
    $display("link_reset: in mid-traffic");
    push_beat(marker_beat(1'b1, 1'b0));
    random_traffic(300, 70, 0);
    fork
      random_traffic(300, 70, 0);
      begin
        wait_core(100);
        #(0.29 + 0.001 * rnd_below(20000));
        link_rst_n = 1'b0;
        wait_link(2);
        // Offered during the reset, taken in the first cycle after it
        reg_write(REG_ZERO_OFFSET, 16'h0009);
      end
      begin
        wait_core(100);
        #(300.0);
        wait_link(1);
        #(5.0);
        link_rst_n = 1'b1;
      end
    join
    push_beat(marker_beat(1'b0, 1'b1));
    reg_read(REG_ZERO_OFFSET);
    wait_frames_done(20000);

    // Mid-pass: the rest of frame 1 is dropped, frame 2 comes whole
    $display("link_reset: mid-pass");
    random_frame(300, 70, 5);
    wait_pixels(100);
    #(0.001 * rnd_below(20000));
    link_reset_pulse(260.0);
    wait_frames_done(20000);
    reg_read_expect(REG_FRAME_COUNT, 16'd2, 16'hFFFF);
    random_frame(300, 70, 5);
    wait_frames_done(20000);
    expect_equal("frame 2 delivered", slot_state[slot_count - 1], SLOT_SEEN);

    // The engine stalled on a full FIFO goes on after a link reset, and
    // drops the rest of the frame without waiting for the reader
    $display("link_reset: engine stalled on a full FIFO");
    random_frame(300, 70, 5);
    wait_beats_sent();
    out_ready_mode = 1;
    wait_link(1500);
    checks++;
    if (!m_pass_active) fail("the pass ended while the FIFO was full");
    link_reset_pulse(240.0);
    wait_link(4500);
    checks++;
    if (m_pass_active) fail("the pass still waits for the reader after a link reset");
    out_ready_mode = 0;
    wait_frames_done(20000);
    random_frame(300, 70, 5);
    wait_frames_done(20000);
    expect_equal("frame 4 delivered", slot_state[slot_count - 1], SLOT_SEEN);

    // A response waiting on link_out is cancelled
    $display("link_reset: read outstanding, response waiting on link_out");
    out_ready_mode = 1;
    reg_read_start(REG_PULSES_LO, 1'b0, 16'h0000, 16'h0000);
    wait_response_offered();
    link_reset_pulse(250.0);
    out_ready_mode = 0;
    reg_read(REG_VERSION);
    wait_link(100);

    // A read cancelled in the handshake; no response may follow
    $display("link_reset: read outstanding in the handshake");
    reg_read_start(REG_BIN_SHIFT, 1'b0, 16'h0000, 16'h0000);
    while (rd_accepted == rd_finished + rd_cancelled) @(posedge link_clk);
    link_reset_pulse(220.0);
    wait_link(100);
    reg_read(REG_ZERO_OFFSET);
    expect_equal("cancelled reads", rd_cancelled, 2);
  endtask

  // Random bursts: settings, markers anywhere, conflicts, reader stalls
  task automatic run_random();
    settings_t s;
    beat_t beat;
    int beats;
    int lane_percent;
    int hot_count;
    int hot [16];
    bit burst_done;
    bring_up(300.0);
    code_mode = 0;
    for (int burst = 0; burst < 5; burst++) begin
      if (burst == 0 || chance(70)) begin
        s.offset = 12'(rnd_below(3) == 0 ? 0 : rnd_below(700));
        s.bin_shift = 3'(rnd_below(8));
        case (rnd_below(4))
          0: s.pulses = 24'(rnd_below(3000));
          1: s.pulses = 24'(3000 + rnd_below(60000));
          2: s.pulses = 24'(60000 + rnd_below(4000000));
          default: s.pulses = 24'hFF_FFFF;
        endcase
        s.zero_offset = 16'(rnd_below(3) == 0 ? 0 : rnd_below(4096));
        write_settings(s, chance(85));
      end
      out_ready_mode = chance(50) ? 0 : 2;
      out_ready_percent = 15 + rnd_below(86);
      lane_percent = 15 + rnd_below(86);
      hot_count = chance(40) ? 2 + rnd_below(14) : 0;
      for (int i = 0; i < 16; i++) hot[i] = rnd_below(256);
      beats = 150 + rnd_below(450);
      $display("random: burst %0d, %0d beats, lanes %0d%%, %0d hot pixels, reader %0d%%", burst,
               beats, lane_percent, hot_count, out_ready_mode == 0 ? 100 : out_ready_percent);
      burst_done = 1'b0;
      fork
        begin
          for (int i = 0; i < beats; i++) begin
            beat = '0;
            beat.offer = 1'b1;
            for (int lane = 0; lane < 8; lane++) begin
              if (chance(lane_percent)) begin
                int pixel;
                pixel = (hot_count > 0) ? hot[rnd_below(hot_count)] : rnd_below(256);
                add_stamp(beat, lane, pixel, rnd_below(4096));
              end
            end
            if (i == 0) begin
              beat.frame_start = chance(90);
            end else if (i == beats - 1) begin
              beat.frame_end = 1'b1;
              beat.frame_start = chance(25);
            end else begin
              beat.frame_start = rnd_below(400) == 0;
              beat.frame_end = rnd_below(400) == 0;
            end
            if (chance(5)) push_idle(1 + rnd_below(4));
            push_beat(beat);
          end
          burst_done = 1'b1;
        end
        begin
          while (!burst_done) begin
            wait_link(30 + rnd_below(300));
            reg_read(8'(rnd_below(6)));
          end
        end
      join
      wait_frames_done(60000);
      out_ready_mode = 0;
      wait_frames_done(60000);
    end
  endtask

  // Minimum-length resets swept across a read's handshake and its FIFO word
  task automatic run_reset_sweep();
    settings_t s;
    real minimum;
    real offset;
    int latency;
    int target;
    int finished;
    int aborted;
    int cancelled;
    minimum = 10.0 * link_period;
    finished = 0;
    aborted = 0;
    cancelled = 0;
    s = '{offset: 12'd0, bin_shift: 3'd5, pulses: 24'd70000, zero_offset: 16'h0000};
    bring_up(minimum);

    // Read latency in core cycles
    reg_write(REG_ZERO_OFFSET, 16'h1234);
    reg_read(REG_ZERO_OFFSET);
    latency = int'(rd_latency / core_period);
    $display("reset_sweep: read latency %0.1f ns, %0d core cycles", rd_latency, latency);

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_sweep: %s reset swept over %0d core cycles of a read",
               kind == 0 ? "core" : (kind == 1 ? "link" : "core and link"), latency + 6);
      for (int step = 0; step < latency + 6; step++) begin
        logic [15:0] pattern;
        pattern = 16'(rnd());
        reg_write(REG_ZERO_OFFSET, pattern);
        wait_link(rnd_below(3));
        reg_read_start(REG_ZERO_OFFSET, 1'b0, 16'h0000, 16'h0000);
        target = rd_accepted + 1;
        while (rd_accepted < target) @(posedge link_clk);
        finished = rd_finished;
        aborted = rd_aborted;
        cancelled = rd_cancelled;
        offset = real'(step) * core_period + 0.001 * rnd_below(8000);
        delay_from(rd_accept_time, offset);
        case (kind)
          0: core_reset_pulse(minimum);
          1: link_reset_pulse(minimum);
          default: both_reset_pulse(minimum, 0.0);
        endcase
        wait_read_done(4000);
        $display("reset_sweep: step %0d, reset %0.1f ns after the read header: %s", step, offset,
                 rd_cancelled != cancelled ? "cancelled" :
                 (rd_aborted != aborted ? "aborted response" :
                 (rd_finished != finished ? "normal response" : "no response")));
        reg_read(REG_ZERO_OFFSET);
        reg_read(REG_VERSION);
      end
    end

    // A write's handshake under each reset. After a link reset the register
    // holds the old or the new value; a core reset returns it to its default.
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_sweep: %s reset swept over %0d core cycles of a write",
               kind == 0 ? "core" : (kind == 1 ? "link" : "core and link"), latency + 9);
      for (int step = 0; step < latency + 9; step++) begin
        logic [15:0] old_value;
        logic [15:0] new_value;
        int words;
        old_value = 16'(rnd());
        new_value = ~old_value;
        reg_write(REG_ZERO_OFFSET, old_value);
        reg_read(REG_ZERO_OFFSET);
        words = cfg_accepted + 1;
        cfg_push(cfg_word(CFG_PLAIN, {2'b00, 6'd0, REG_ZERO_OFFSET}, 1'b0, 8'h00));
        cfg_push(cfg_word(CFG_PLAIN, new_value, 1'b1, 8'h00));
        while (cfg_accepted < words) @(posedge link_clk);
        offset = real'(step) * core_period + 0.001 * rnd_below(8000);
        delay_from(cfg_accept_time, offset);
        case (kind)
          0: core_reset_pulse(minimum);
          1: link_reset_pulse(minimum);
          default: both_reset_pulse(minimum, 0.0);
        endcase
        reg_read_expect(REG_ZERO_OFFSET, 16'h0000, 16'h0000);
        checks++;
        if (kind == 1) begin
          if (rd_last_response[15:0] != old_value && rd_last_response[15:0] != new_value) begin
            fail($sformatf("ZERO_OFFSET reads 0x%04h after a link reset, neither 0x%04h nor 0x%04h",
                           rd_last_response[15:0], old_value, new_value));
          end
        end else if (rd_last_response[15:0] != 16'h0000) begin
          fail($sformatf("ZERO_OFFSET reads 0x%04h after a core reset %0.1f ns into a write",
                         rd_last_response[15:0], offset));
        end
        $display("reset_sweep: step %0d, reset %0.1f ns after the write's header: %s", step,
                 offset, rd_last_response[15:0] == new_value ? "written" :
                 (rd_last_response[15:0] == old_value ? "not written" : "reset value"));
        r_zero_offset = rd_last_response[15:0];
      end
    end

    // Reset inside a pass at minimum length, then a whole frame
    $display("reset_sweep: minimum-length resets in passes");
    for (int kind = 0; kind < 3; kind++) begin
      wait_stamp_ready(1200);
      write_settings(s, 1'b1);
      random_frame(200, 70, 5);
      wait_pixels(20 + rnd_below(30));
      #(0.001 * rnd_below(20000));
      case (kind)
        0: link_reset_pulse(minimum);
        1: core_reset_pulse(minimum);
        default: both_reset_pulse(minimum, 3.0);
      endcase
      wait_frames_done(20000);
    end
    wait_stamp_ready(1200);
    write_settings(s, 1'b1);
    random_frame(300, 70, 5);
    wait_frames_done(20000);
    expect_equal("last frame delivered", slot_state[slot_count - 1], SLOT_SEEN);
  endtask

  // Top

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    core_period = 8.695;
    link_period = 20.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    // Without +seed the simulator's own seed picks the stimulus
    if (!$value$plusargs("seed=%d", seed)) seed = $urandom;
    void'($value$plusargs("test=%s", test_name));
    rng_state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
    if (rng_state == 0) rng_state = 64'h1;
    for (int i = 0; i < 8; i++) void'(rnd());
    watchdog_ns = (test_name == "arithmetic") ? 3.0e6 : 2.0e6;

    errors = 0;
    checks = 0;
    m_epoch = 0;
    slot_count = 0;
    model_core_reset();
    beat_offered = 1'b0;
    beat_head = 0;
    beat_count = 0;
    cfg_head = 0;
    cfg_count = 0;
    beats_accepted = 0;
    traffic_stop = 1'b0;
    cfg_offered = 1'b0;
    cfg_accepted = 0;
    rd_outstanding = 1'b0;
    rd_accepted = 0;
    rd_finished = 0;
    rd_aborted = 0;
    rd_cancelled = 0;
    parse_epoch = m_epoch;
    parse_in_frame = 1'b0;
    pixels_seen = 0;
    frames_seen = 0;
    words_seen = 0;
    core_flush_active = 1'b0;
    core_flush_edges = 100;
    core_release_edges = 0;
    link_release_edges = 1000;
    first_cfg_ready = 1000;
    link_release_time = 0.0;
    clear_check_active = 1'b0;
    metric_enable = 1'b0;
    metric_cycles = 0;
    metric_stamps = 0;
    metric_frames = 0;
    metric_pass_max = 0;
    out_ready_mode = 0;
    out_ready_percent = 100;
    code_mode = 0;
    code_low = 0;
    code_high = 4095;
    pixel_exclude = -1;
    skid_full_cycles = 0;
    contrast_enable = 1'b0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    stamp_valid = 1'b0;
    stamp_lane_valid = 8'h00;
    stamp_data = '0;
    stamp_frame_start = 1'b0;
    stamp_frame_end = 1'b0;
    link_cfg_valid = 1'b0;
    link_cfg_last = 1'b0;
    link_cfg_data = 16'h0000;
    link_out_ready = 1'b1;

    $display("run %s, seed %0d, core_clk %0.3f ns, link_clk %0.3f ns", test_name, seed,
             core_period, link_period);

    case (test_name)
      "workload":      run_workload();
      "conflict_free": run_conflict_free();
      "hazards":       run_hazards();
      "arithmetic":    run_arithmetic();
      "markers":       run_markers();
      "config":        run_config();
      "backpressure":  run_backpressure();
      "core_reset":    run_core_reset();
      "link_reset":    run_link_reset();
      "reset_sweep":   run_reset_sweep();
      "random":        run_random();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    // Drain and close
    wait_link(50);
    if (rd_outstanding) fail($sformatf("read of 0x%02h still outstanding at the end", rd_addr));
    if (parse_in_frame) fail("a frame is still being delivered at the end");
    for (int slot = 0; slot < slot_count; slot++) begin
      if ((slot_state[slot] == SLOT_PENDING || slot_state[slot] == SLOT_ACTIVE) &&
          slot_epoch[slot] == m_epoch && !slot_droppable[slot]) begin
        fail($sformatf("frame %0d never delivered", slot_number[slot]));
      end
    end
    $display("link_cfg_ready first seen high %0d link edges after a link reset ended", first_cfg_ready);
    $display("run %s: %0d beats, %0d output words, %0d frames checked, %0d pixel words, %0d reads (%0d aborted, %0d cancelled), %0d checks, %0d errors",
             test_name, beats_accepted, words_seen, frames_seen, pixels_seen, rd_finished,
             rd_aborted, rd_cancelled, checks, errors);
    // A failed run also ends on $error, so that the simulator's exit code shows it
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
