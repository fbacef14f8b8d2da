// Stamp ingress and binning

module stamp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stamp_valid,
  input  logic [7:0]   stamp_lane_valid,
  input  logic [159:0] stamp_data,
  input  logic         stamp_frame_start,
  input  logic         stamp_frame_end,
  output logic         stamp_ready,
  input  logic [11:0]  shadow_offset,
  input  logic [2:0]   shadow_bin_shift,
  input  logic         commit_pending,
  output logic         shadow_load,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [7:0]   beat_lane_valid,
  output logic [23:0]  beat_bank,
  output logic [39:0]  beat_row,
  output logic [39:0]  beat_bin,
  input  logic         clear_busy,
  output logic         pass_request,
  input  logic         pass_done,
  output logic         ingress_empty,
  output logic         frame_open,
  output logic         start_held,
  output logic [15:0]  discard_count,
  output logic [3:0]   marker_error_count,
  input  logic         status_clear,
  input  logic         scan_en
);

  // Markers as seen at acceptance
  logic         accept;
  logic         accept_open;
  logic         mark_opens;
  logic         mark_ends;
  logic         mark_held;
  logic         mark_in_frame;
  logic         mark_error;
  logic         ending_next;

  // Input and skid registers
  logic         in_valid;
  logic [7:0]   in_lane_valid;
  logic [159:0] in_data;
  logic         in_in_frame;
  logic         in_opens;
  logic         in_ends;
  logic         in_take;
  logic         in_advance;
  logic         skid_valid;
  logic         skid_next;
  logic [7:0]   skid_lane_valid;
  logic [159:0] skid_data;
  logic         skid_in_frame;
  logic         skid_opens;
  logic         skid_ends;
  logic         in_load;
  logic         skid_load;
  logic         in_clk;
  logic         skid_clk;

  // Framed stage
  logic         framed_valid;
  logic         framed_clk;
  logic [7:0]   framed_lane_valid;
  logic [159:0] framed_data;
  logic         framed_in_frame;
  logic         framed_exit;
  logic [7:0]   lane_discard;
  logic [3:0]   discard_beat;
  logic [3:0]   discard_added;
  logic [16:0]  discard_sum;
  logic [4:0]   error_sum;

  assign accept = stamp_valid & stamp_ready;

  // Classify the markers against the frame state after the beats ahead
  assign mark_opens    = stamp_frame_start & ~accept_open;
  assign mark_ends     = stamp_frame_end & accept_open;
  assign mark_held     = stamp_frame_start & stamp_frame_end & accept_open;
  assign mark_in_frame = accept_open | stamp_frame_start;
  assign mark_error    = (stamp_frame_end & ~accept_open) | (stamp_frame_start & ~stamp_frame_end & accept_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
    end else if (accept) begin
      accept_open <= stamp_frame_start | (accept_open & ~stamp_frame_end);
    end
  end

  // Hold the pass request and any held start until the pass ends
  assign ending_next = (pass_request & ~pass_done) | (accept & mark_ends);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_request <= 1'b0;
      start_held   <= 1'b0;
    end else begin
      pass_request <= ending_next;
      start_held   <= (start_held & ~pass_done) | (accept & mark_held);
    end
  end

  // Move beats from the pins through the input and skid registers
  assign in_take    = ~in_valid | in_advance;
  assign in_advance = in_valid & (~framed_valid | beat_ready);
  assign skid_next  = skid_valid ? ~in_take : accept & ~in_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      skid_valid  <= 1'b0;
      stamp_ready <= 1'b0;
    end else begin
      if (in_take) begin
        in_valid <= skid_valid | accept;
      end
      skid_valid  <= skid_next;
      stamp_ready <= ~skid_next & ~ending_next & ~clear_busy;
    end
  end

  // Load the input register from the skid register first, else from the pins
  assign in_load   = in_take & (skid_valid | accept);
  assign skid_load = accept & ~in_take;

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_load),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (skid_valid) begin
      in_lane_valid <= skid_lane_valid;
      in_data       <= skid_data;
      in_in_frame   <= skid_in_frame;
      in_opens      <= skid_opens;
      in_ends       <= skid_ends;
    end else begin
      in_lane_valid <= stamp_lane_valid;
      in_data       <= stamp_data;
      in_in_frame   <= mark_in_frame;
      in_opens      <= mark_opens;
      in_ends       <= mark_ends;
    end
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_lane_valid <= stamp_lane_valid;
    skid_data       <= stamp_data;
    skid_in_frame   <= mark_in_frame;
    skid_opens      <= mark_opens;
    skid_ends       <= mark_ends;
  end

  // Open and close the frame as its marker beats leave the input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (in_advance && in_opens) begin
      frame_open <= 1'b1;
    end else if (in_advance && in_ends) begin
      frame_open <= 1'b0;
    end else if (pass_done && start_held) begin
      frame_open <= 1'b1;
    end
  end

  // Copy the settings while the opening beat leaves the input stage.
  // Only beats without kept stamps are ahead of an opening beat, so it
  // always advances, and the copy need not wait for beat_ready.
  assign shadow_load = commit_pending & ((in_valid & in_opens) | (pass_done & start_held));

  // Framed stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_valid <= 1'b0;
    end else if (in_advance) begin
      framed_valid <= 1'b1;
    end else if (beat_ready) begin
      framed_valid <= 1'b0;
    end
  end

  clock_gate u_framed_gate (
    .clk        (clk),
    .enable     (in_advance),
    .test_enable(scan_en),
    .gated_clk  (framed_clk)
  );

  always_ff @(posedge framed_clk) begin
    framed_lane_valid <= in_lane_valid;
    framed_data       <= in_data;
    framed_in_frame   <= in_in_frame;
  end

  // Bin every lane with the shadow settings of its frame
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  pixel;
    logic [11:0] code;
    logic [12:0] difference;
    logic [11:0] shifted;
    logic        in_window;

    assign pixel      = framed_data[20*lane + 12 +: 8];
    assign code       = framed_data[20*lane +: 12];
    assign difference = {1'b0, code} - {1'b0, shadow_offset};
    assign shifted    = difference[11:0] >> shadow_bin_shift;
    assign in_window  = ~difference[12] & (shifted[11:5] == 7'd0);

    assign beat_lane_valid[lane]   = framed_lane_valid[lane] & framed_in_frame & in_window;
    assign lane_discard[lane]      = framed_lane_valid[lane] & ~beat_lane_valid[lane];
    assign beat_bank[3*lane +: 3]  = pixel[2:0];
    assign beat_row[5*lane +: 5]   = pixel[7:3];
    assign beat_bin[5*lane +: 5]   = shifted[4:0];
  end

  assign beat_valid    = framed_valid;
  assign framed_exit   = framed_valid & beat_ready;
  assign ingress_empty = ~(in_valid | skid_valid | framed_valid | (|discard_added));

  // Count discarded stamps and marker errors, saturating
  always_comb begin
    discard_beat = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      discard_beat = discard_beat + 4'(lane_discard[lane]);
    end
  end

  // Add a beat's discards one cycle after it leaves, to keep the binning
  // out of the counter path. The ingress is not empty until they are added.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_added <= 4'd0;
    end else begin
      discard_added <= framed_exit ? discard_beat : 4'd0;
    end
  end

  assign discard_sum = {1'b0, status_clear ? 16'd0 : discard_count} + 17'(discard_added);
  assign error_sum   = {1'b0, status_clear ? 4'd0 : marker_error_count} + 5'(accept & mark_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count      <= 16'd0;
      marker_error_count <= 4'd0;
    end else begin
      discard_count      <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
      marker_error_count <= error_sum[4] ? 4'hF : error_sum[3:0];
    end
  end

  // Assertions sample rst_n synchronously, which is intended
  // verilator lint_off SYNCASYNCNET
  // A beat reaches the pins only while the skid register is empty
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> !skid_valid);

  // An opening beat finds the framed stage free
  assert property (@(posedge clk) disable iff (!rst_n) (in_valid && in_opens) |-> in_advance);
  // verilator lint_on SYNCASYNCNET

endmodule
