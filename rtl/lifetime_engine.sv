// Frame-end lifetime engine

module lifetime_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_request,
  input  logic         drain_done,
  output logic         pass_busy,
  output logic         pass_done,
  input  logic [23:0]  shadow_pulses,
  input  logic [15:0]  shadow_zero_offset,
  input  logic [2:0]   shadow_bin_shift,
  output logic [7:0]   eng_rd_en,
  output logic [8:0]   eng_rd_addr,
  input  logic [255:0] eng_rd_data,
  output logic [7:0]   eng_clr_en,
  output logic [8:0]   eng_clr_addr,
  input  logic [15:0]  discard_count,
  input  logic [3:0]   marker_error_count,
  input  logic         start_held,
  input  logic [7:0]   sat_events,
  output logic         status_clear,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [1:0]   word_type,
  output logic [31:0]  word_data,
  input  logic         link_blocked,
  output logic [15:0]  frame_count,
  input  logic         scan_en
);

  // Output queue depth. A pixel is only started while the queue has a free
  // slot for it and for every pixel still in the arithmetic pipeline, which
  // holds at most two, so the pipeline never has to stop once it is fed.
  localparam int OUT_DEPTH = 4;

  localparam logic [1:0] TYPE_HEADER = 2'd0;
  localparam logic [1:0] TYPE_PIXEL  = 2'd1;
  localparam logic [1:0] TYPE_STATUS = 2'd2;

  localparam logic [38:0] WEIGHT_SAT = {39{1'b1}};

  function automatic logic [3:0] leading_one_16(input logic [15:0] value);
    leading_one_16 = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (value[position]) begin
        leading_one_16 = 4'(position);
      end
    end
  endfunction

  function automatic logic [4:0] leading_one_24(input logic [23:0] value);
    leading_one_24 = 5'd0;
    for (int position = 0; position < 24; position++) begin
      if (value[position]) begin
        leading_one_24 = 5'(position);
      end
    end
  endfunction

  // Pass control

  logic        start;
  logic        finish;
  logic        busy_q;
  logic        clear_q;
  logic        done_q;
  logic [15:0] frame_count_q;
  logic        frame_drop_q;
  logic        dropping;
  logic        status_sent_q;
  logic [8:0]  results_q;
  logic        result_push;
  logic        status_push;
  logic [2:0]  out_count_q;
  logic        frame_clk;

  assign start    = pass_request && drain_done && !busy_q;
  assign dropping = frame_drop_q || link_blocked;
  assign finish   = busy_q && status_sent_q && (out_count_q == 3'd0) && !done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      clear_q      <= 1'b0;
      done_q       <= 1'b0;
      frame_drop_q <= 1'b0;
    end else begin
      clear_q <= start;
      done_q  <= finish;
      if (start) begin
        busy_q <= 1'b1;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        frame_drop_q <= link_blocked;
      end else if (busy_q && link_blocked) begin
        frame_drop_q <= 1'b1;
      end
    end
  end

  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= 16'd0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  assign pass_busy    = busy_q;
  assign pass_done    = done_q;
  assign status_clear = clear_q;
  assign frame_count  = frame_count_q;

  // Count saturations since the previous status clear
  logic [3:0] sat_new;
  logic [8:0] sat_sum;
  logic [7:0] sat_count_q;

  always_comb begin
    sat_new = 4'd0;
    for (int bank = 0; bank < 8; bank++) begin
      sat_new = sat_new + {3'd0, sat_events[bank]};
    end
  end

  assign sat_sum = {1'b0, sat_count_q} + {5'd0, sat_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count_q <= 8'd0;
    end else if (clear_q) begin
      sat_count_q <= {4'd0, sat_new};
    end else if (sat_sum[8]) begin
      sat_count_q <= 8'hFF;
    end else begin
      sat_count_q <= sat_sum[7:0];
    end
  end

  // Take the status counters when the ingress clears its own
  logic [15:0] snap_discards_q;
  logic [7:0]  snap_saturations_q;
  logic [3:0]  snap_marker_errors_q;
  logic        snap_start_held_q;
  logic        snap_clk;

  clock_gate u_snap_gate (
    .clk        (clk),
    .enable     (clear_q),
    .test_enable(scan_en),
    .gated_clk  (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_discards_q      <= discard_count;
    snap_saturations_q   <= sat_count_q;
    snap_marker_errors_q <= marker_error_count;
    snap_start_held_q    <= start_held;
  end

  // Walk and read issue

  logic       walking_q;
  logic       phase_q;
  logic [7:0] pixel_q;
  logic [3:0] word_index_q;
  logic [2:0] inflight_q;
  logic       credit;
  logic       issue;
  logic       pixel_start;
  logic [7:0] read_en_q;
  logic [8:0] read_addr_q;
  logic       read_valid_q;
  logic [2:0] read_bank_q;
  logic       read_first_q;
  logic       read_last_q;
  logic       walk_step;
  logic       walk_clk;
  logic       pixel_step;
  logic       pixel_clk;
  logic       issue_clk;

  assign credit      = ({1'b0, out_count_q} + {1'b0, inflight_q}) < 4'(OUT_DEPTH);
  assign pixel_start = walking_q && !phase_q && (word_index_q == 4'd0) && credit;
  assign issue       = walking_q && !phase_q && ((word_index_q != 4'd0) || credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_q    <= 1'b0;
      phase_q      <= 1'b0;
      inflight_q   <= 3'd0;
      read_en_q    <= 8'd0;
      read_valid_q <= 1'b0;
    end else begin
      inflight_q <= inflight_q + {2'd0, pixel_start} - {2'd0, result_push};
      if (start) begin
        walking_q <= 1'b1;
        phase_q   <= 1'b0;
      end else if (issue) begin
        phase_q <= 1'b1;
        if (word_index_q == 4'd15 && pixel_q == 8'd255) begin
          walking_q <= 1'b0;
        end
      end else begin
        phase_q <= 1'b0;
      end
      read_valid_q <= issue;
      if (issue) begin
        read_en_q <= 8'd1 << pixel_q[2:0];
      end else begin
        read_en_q <= 8'd0;
      end
    end
  end

  // Step the walk position at the start and at each issue
  assign walk_step = start | issue;

  clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (walk_step),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 4'd0;
    end else if (start) begin
      word_index_q <= 4'd0;
    end else begin
      word_index_q <= word_index_q + 4'd1;
    end
  end

  // Step the pixel at the start and after its last word
  assign pixel_step = start | (issue & (word_index_q == 4'd15));

  clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (pixel_step),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q <= 8'd0;
    end else if (start) begin
      pixel_q <= 8'd0;
    end else begin
      pixel_q <= pixel_q + 8'd1;
    end
  end

  // Register the read of each issue
  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 9'd0;
    end else begin
      read_addr_q <= {pixel_q[7:3], word_index_q};
    end
  end

  always_ff @(posedge issue_clk) begin
    read_bank_q  <= pixel_q[2:0];
    read_first_q <= (word_index_q == 4'd0);
    read_last_q  <= (word_index_q == 4'd15);
  end

  // The clear goes out with the read, so the bank writes zero one cycle
  // after it has sampled the read address.
  assign eng_rd_en    = read_en_q;
  assign eng_rd_addr  = read_addr_q;
  assign eng_clr_en   = read_en_q;
  assign eng_clr_addr = read_addr_q;

  // Read return

  logic        pending_valid_q;
  logic [2:0]  pending_bank_q;
  logic        pending_first_q;
  logic        pending_last_q;
  logic        return_valid_q;
  logic [2:0]  return_bank_q;
  logic        return_first_q;
  logic        return_last_q;
  logic [31:0] hold_word_q;
  logic        hold_first_q;
  logic        hold_last_q;
  logic        even_valid_q;
  logic        odd_valid_q;
  logic        pending_clk;
  logic        return_clk;
  logic        hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      return_valid_q  <= 1'b0;
      even_valid_q    <= 1'b0;
      odd_valid_q     <= 1'b0;
    end else begin
      pending_valid_q <= read_valid_q;
      return_valid_q  <= pending_valid_q;
      even_valid_q   <= return_valid_q;
      odd_valid_q    <= even_valid_q;
    end
  end

  // Follow each read with its bank and position, clocked only behind a read
  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (pending_valid_q),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank_q  <= read_bank_q;
    pending_first_q <= read_first_q;
    pending_last_q  <= read_last_q;
  end

  always_ff @(posedge return_clk) begin
    return_bank_q  <= pending_bank_q;
    return_first_q <= pending_first_q;
    return_last_q  <= pending_last_q;
  end

  // Take the word in the cycle it is on the read bus, two after its read
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (return_valid_q),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word_q  <= eng_rd_data[32*return_bank_q +: 32];
    hold_first_q <= return_first_q;
    hold_last_q  <= return_last_q;
  end

  // Running count and count

  logic        bin_valid;
  logic [15:0] bin_count;
  logic        bin_first;
  logic        bin_last;
  logic [20:0] running_base;
  logic [20:0] running_sum;
  logic [20:0] running_q;
  logic [15:0] count_a_q;
  logic        count_flag_q;
  logic        bin_clk;
  logic        count_a_clk;

  assign bin_valid    = even_valid_q || odd_valid_q;
  assign bin_count    = odd_valid_q ? hold_word_q[31:16] : hold_word_q[15:0];
  assign bin_first    = even_valid_q && hold_first_q;
  assign bin_last     = odd_valid_q && hold_last_q;
  assign running_base = bin_first ? 21'd0 : running_q;
  assign running_sum  = running_base + {5'd0, bin_count};

  clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (bin_valid),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  clock_gate u_count_a_gate (
    .clk        (clk),
    .enable     (bin_last),
    .test_enable(scan_en),
    .gated_clk  (count_a_clk)
  );

  always_ff @(posedge bin_clk) begin
    running_q <= running_sum;
  end

  always_ff @(posedge count_a_clk) begin
    count_a_q <= (running_sum[20:16] != 5'd0) ? 16'hFFFF : running_sum[15:0];
  end

  // Stage 1
  logic        valid1_q;
  logic        first1_q;
  logic        last1_q;
  logic [15:0] count1_q;
  logic [20:0] running1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      first1_q <= 1'b0;
      last1_q  <= 1'b0;
    end else begin
      valid1_q <= bin_valid;
      first1_q <= bin_first;
      last1_q  <= bin_last;
    end
  end

  // Clock the data of each stage only behind a valid bin
  always_ff @(posedge bin_clk) begin
    count1_q   <= bin_count;
    running1_q <= running_base;
  end

  // Stage 2: remaining pulses
  logic        valid2_q;
  logic        first2_q;
  logic        last2_q;
  logic [15:0] count2_q;
  logic [24:0] remaining2_q;
  logic        stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
      first2_q <= 1'b0;
      last2_q  <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
      first2_q <= first1_q;
      last2_q  <= last1_q;
    end
  end

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (valid1_q),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    count2_q     <= count1_q;
    remaining2_q <= {1'b0, shadow_pulses} - {4'd0, running1_q};
  end

  // Stage 3: classify and find the leading ones
  logic        zero2;
  logic        sat2;
  logic        valid3_q;
  logic        first3_q;
  logic        last3_q;
  logic        zero3_q;
  logic        sat3_q;
  logic [15:0] count3_q;
  logic [22:0] remaining3_q;
  logic [3:0]  count_lead3_q;
  logic [4:0]  remaining_lead3_q;
  logic        stage3_clk;

  assign zero2 = (count2_q == 16'd0);
  assign sat2  = !zero2 && (remaining2_q[24] || (remaining2_q[23:0] <= {8'd0, count2_q}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3_q <= 1'b0;
      first3_q <= 1'b0;
      last3_q  <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
      first3_q <= first2_q;
      last3_q  <= last2_q;
    end
  end

  clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid2_q),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    zero3_q           <= zero2;
    sat3_q            <= sat2;
    count3_q          <= count2_q;
    remaining3_q      <= remaining2_q[22:0];
    count_lead3_q     <= leading_one_16(count2_q);
    remaining_lead3_q <= leading_one_24(remaining2_q[23:0]);
  end

  // Stage 4: normalize
  logic        valid4_q;
  logic        first4_q;
  logic        last4_q;
  logic        zero4_q;
  logic        sat4_q;
  logic [15:0] count_norm4_q;
  logic [22:0] remaining_fraction4_q;
  logic [4:0]  lead_difference4_q;
  logic        stage4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4_q <= 1'b0;
      first4_q <= 1'b0;
      last4_q  <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
      first4_q <= first3_q;
      last4_q  <= last3_q;
    end
  end

  clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (valid3_q),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    zero4_q               <= zero3_q;
    sat4_q                <= sat3_q;
    count_norm4_q         <= count3_q << (4'd15 - count_lead3_q);
    remaining_fraction4_q <= remaining3_q << (5'd23 - remaining_lead3_q);
    lead_difference4_q    <= remaining_lead3_q - {1'b0, count_lead3_q};
  end

  // Quotient

  logic        valid5;
  logic [13:0] quotient5;
  logic [8:0]  side5;
  logic [4:0]  lead_difference5;
  logic        zero5;
  logic        sat5;
  logic        first5;
  logic        last5;

  pipe_divider #(
    .WIDTH   (24),
    .QUOTIENT(14),
    .SIDE    (9)
  ) u_pipe_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (valid4_q),
    .dividend        ({count_norm4_q, 8'd0}),
    .divisor_fraction(remaining_fraction4_q),
    .in_side         ({lead_difference4_q, zero4_q, sat4_q, first4_q, last4_q}),
    .out_valid       (valid5),
    .quotient        (quotient5),
    .out_side        (side5),
    .scan_en         (scan_en)
  );

  assign {lead_difference5, zero5, sat5, first5, last5} = side5;

  // Stage 6: mantissa, exponent and log gain
  logic        quotient_high;
  logic [12:0] mantissa;
  logic [4:0]  exponent_neg;
  logic [3:0]  table_row;
  logic [14:0] table_gain;
  logic        valid6_q;
  logic        first6_q;
  logic        last6_q;
  logic        zero6_q;
  logic        sat6_q;
  logic [12:0] mantissa6_q;
  logic [14:0] gain6_q;
  logic [4:0]  weight_shift6_q;
  logic        stage6_clk;

  // The exponent e is -exponent_neg, and rows past the table take unity gain
  assign quotient_high = quotient5[13];
  assign mantissa      = quotient_high ? quotient5[13:1] : quotient5[12:0];
  assign exponent_neg  = lead_difference5 + {4'd0, !quotient_high};
  assign table_row     = (exponent_neg > 5'd12) ? 4'd15 : 4'(5'd12 - exponent_neg);

  log_table u_log_table (
    .index({table_row, mantissa[11:8]}),
    .gain (table_gain)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6_q <= 1'b0;
      first6_q <= 1'b0;
      last6_q  <= 1'b0;
    end else begin
      valid6_q <= valid5;
      first6_q <= first5;
      last6_q  <= last5;
    end
  end

  clock_gate u_stage6_gate (
    .clk        (clk),
    .enable     (valid5),
    .test_enable(scan_en),
    .gated_clk  (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    zero6_q         <= zero5;
    sat6_q          <= sat5;
    mantissa6_q     <= mantissa;
    gain6_q         <= table_gain;
    weight_shift6_q <= 5'd24 - exponent_neg;
  end

  // Stage 7: partial products
  logic        valid7_q;
  logic        first7_q;
  logic        last7_q;
  logic        zero7_q;
  logic        sat7_q;
  logic [20:0] product_high7_q;
  logic [19:0] product_low7_q;
  logic [4:0]  weight_shift7_q;
  logic        stage7_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7_q <= 1'b0;
      first7_q <= 1'b0;
      last7_q  <= 1'b0;
    end else begin
      valid7_q <= valid6_q;
      first7_q <= first6_q;
      last7_q  <= last6_q;
    end
  end

  clock_gate u_stage7_gate (
    .clk        (clk),
    .enable     (valid6_q),
    .test_enable(scan_en),
    .gated_clk  (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    zero7_q         <= zero6_q;
    sat7_q          <= sat6_q;
    product_high7_q <= {8'd0, mantissa6_q} * {13'd0, gain6_q[14:7]};
    product_low7_q  <= {7'd0, mantissa6_q} * {13'd0, gain6_q[6:0]};
    weight_shift7_q <= weight_shift6_q;
  end

  // Stage 8: product
  logic        valid8_q;
  logic        first8_q;
  logic        last8_q;
  logic        zero8_q;
  logic        sat8_q;
  logic [27:0] product8_q;
  logic [4:0]  weight_shift8_q;
  logic        stage8_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8_q <= 1'b0;
      first8_q <= 1'b0;
      last8_q  <= 1'b0;
    end else begin
      valid8_q <= valid7_q;
      first8_q <= first7_q;
      last8_q  <= last7_q;
    end
  end

  clock_gate u_stage8_gate (
    .clk        (clk),
    .enable     (valid7_q),
    .test_enable(scan_en),
    .gated_clk  (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    zero8_q         <= zero7_q;
    sat8_q          <= sat7_q;
    product8_q      <= {product_high7_q, 7'd0} + {8'd0, product_low7_q};
    weight_shift8_q <= weight_shift7_q;
  end

  // Stage 9: weight, W = floor(m * G * 2^(e + 12))
  logic        valid9_q;
  logic        first9_q;
  logic        last9_q;
  logic [38:0] weight9_q;
  logic        pileup_flag_q;
  logic        stage9_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid9_q <= 1'b0;
      first9_q <= 1'b0;
      last9_q  <= 1'b0;
    end else begin
      valid9_q <= valid8_q;
      first9_q <= first8_q;
      last9_q  <= last8_q;
    end
  end

  clock_gate u_stage9_gate (
    .clk        (clk),
    .enable     (valid8_q),
    .test_enable(scan_en),
    .gated_clk  (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    if (sat8_q) begin
      weight9_q <= WEIGHT_SAT;
    end else if (zero8_q) begin
      weight9_q <= 39'd0;
    end else begin
      weight9_q <= 39'(({23'd0, product8_q} << weight_shift8_q) >> 12);
    end
  end

  // Sums

  // S1 is formed as 32 * S0 less the sum of the running S0 values, which
  // needs two adders and no multiplier.
  logic        first10_q;
  logic        last10_q;
  logic        valid10_q;
  logic [43:0] sum0_q;
  logic [48:0] sum_running_q;
  logic [43:0] pixel_sum0_q;
  logic        last11_q;
  logic        sum0_clk;
  logic        sum_running_clk;
  logic        pixel_sum0_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid10_q <= 1'b0;
      first10_q <= 1'b0;
      last10_q  <= 1'b0;
      last11_q  <= 1'b0;
    end else begin
      valid10_q <= valid9_q;
      first10_q <= first9_q;
      last10_q  <= last9_q;
      last11_q  <= last10_q;
    end
  end

  clock_gate u_sum0_gate (
    .clk        (clk),
    .enable     (valid9_q),
    .test_enable(scan_en),
    .gated_clk  (sum0_clk)
  );

  clock_gate u_sum_running_gate (
    .clk        (clk),
    .enable     (valid10_q),
    .test_enable(scan_en),
    .gated_clk  (sum_running_clk)
  );

  clock_gate u_pixel_sum0_gate (
    .clk        (clk),
    .enable     (last10_q),
    .test_enable(scan_en),
    .gated_clk  (pixel_sum0_clk)
  );

  always_ff @(posedge sum0_clk) begin
    sum0_q <= (first9_q ? 44'd0 : sum0_q) + {5'd0, weight9_q};
  end

  always_ff @(posedge sum_running_clk) begin
    sum_running_q <= (first10_q ? 49'd0 : sum_running_q) + {5'd0, sum0_q};
  end

  always_ff @(posedge pixel_sum0_clk) begin
    pixel_sum0_q <= sum0_q;
  end

  // Lifetime

  logic [48:0] sum1;
  logic        divide_done;
  logic [15:0] divide_quotient;
  logic [15:0] count_b_q;
  logic        sum0_zero_q;
  logic [16:0] lifetime_difference;
  logic        lifetime_clamp;
  logic [15:0] lifetime;
  logic        clamp_flag_q;
  logic        result_clk;

  // pixel_sum0_q holds for 32 cycles, longer than the 17 of a division
  assign sum1 = {pixel_sum0_q, 5'd0} - sum_running_q;

  seq_divider u_seq_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (last11_q),
    .numerator(sum1),
    .divisor  (pixel_sum0_q),
    .bin_shift(shadow_bin_shift),
    .done     (divide_done),
    .quotient (divide_quotient),
    .scan_en  (scan_en)
  );

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (last11_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    count_b_q   <= count_a_q;
    sum0_zero_q <= (pixel_sum0_q == 44'd0);
  end

  assign lifetime_difference = {1'b0, divide_quotient} - {1'b0, shadow_zero_offset};
  assign lifetime_clamp      = !sum0_zero_q && lifetime_difference[16];
  assign lifetime            = (sum0_zero_q || lifetime_difference[16]) ? 16'd0 : lifetime_difference[15:0];
  assign result_push         = divide_done;

  // Frame flags
  always_ff @(posedge clk) begin
    if (clear_q) begin
      pileup_flag_q <= 1'b0;
      count_flag_q  <= 1'b0;
      clamp_flag_q  <= 1'b0;
    end else begin
      if (valid3_q && sat3_q) begin
        pileup_flag_q <= 1'b1;
      end
      if (bin_last && (running_sum[20:16] != 5'd0)) begin
        count_flag_q <= 1'b1;
      end
      if (result_push && lifetime_clamp) begin
        clamp_flag_q <= 1'b1;
      end
    end
  end

  // Output queue

  logic        push_request;
  logic [33:0] push_word;
  logic        push;
  logic        pop;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [33:0] queue_q [OUT_DEPTH];
  logic        results_step;
  logic        results_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sent_q <= 1'b0;
    end else if (start) begin
      status_sent_q <= 1'b0;
    end else if (status_push) begin
      status_sent_q <= 1'b1;
    end
  end

  // Count the results of the pass
  assign results_step = start | result_push;

  clock_gate u_results_gate (
    .clk        (clk),
    .enable     (results_step),
    .test_enable(scan_en),
    .gated_clk  (results_clk)
  );

  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      results_q <= 9'd0;
    end else if (start) begin
      results_q <= 9'd0;
    end else begin
      results_q <= results_q + 9'd1;
    end
  end

  assign status_push  = busy_q && results_q[8] && !status_sent_q && (out_count_q != 3'(OUT_DEPTH));
  assign push_request = clear_q || result_push || status_push;

  always_comb begin
    if (clear_q) begin
      push_word = {TYPE_HEADER, 16'd0, frame_count_q};
    end else if (result_push) begin
      push_word = {TYPE_PIXEL, lifetime, count_b_q};
    end else begin
      push_word = {TYPE_STATUS, snap_discards_q, snap_saturations_q, snap_marker_errors_q,
                   snap_start_held_q, pileup_flag_q, count_flag_q, clamp_flag_q};
    end
  end

  assign push       = push_request && !dropping;
  assign word_valid = (out_count_q != 3'd0) && !dropping;
  assign pop        = word_valid && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      out_count_q     <= 3'd0;
    end else if (dropping) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      out_count_q     <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      out_count_q <= out_count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Store each queue word behind a clock gate of its own
  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_queue
    logic        slot_load;
    logic        slot_clk;
    logic [33:0] word_q;

    assign slot_load = push & (write_pointer_q == 2'(slot));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= push_word;
    end

    assign queue_q[slot] = word_q;
  end

  assign {word_type, word_data} = queue_q[read_pointer_q];

endmodule
