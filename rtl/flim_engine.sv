// flim_engine top level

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

  // Reset network
  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic link_rst_in_core_n;
  logic core_rst_in_link_n;
  logic core_block_n;
  logic link_block_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(link_rst_sync_n)
  );

  // The other domain's reset is seen at this domain's own clock edges, in
  // assertion as well as release, so no output changes within a cycle.
  sync_2ff u_link_rst_in_core (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (link_rst_sync_n),
    .q    (link_rst_in_core_n)
  );

  sync_2ff u_core_rst_in_link (
    .clk  (link_clk),
    .rst_n(link_rst_sync_n),
    .d    (core_rst_sync_n),
    .q    (core_rst_in_link_n)
  );

  assign core_block_n = link_rst_in_core_n;
  assign link_block_n = core_rst_in_link_n;

  // Settings
  logic        shadow_load;
  logic [11:0] shadow_offset;
  logic [2:0]  shadow_bin_shift;
  logic [23:0] shadow_pulses;
  logic [15:0] shadow_zero_offset;
  logic        commit_pending;

  // Ingress to crossbar
  logic         beat_valid;
  logic         beat_ready;
  logic [7:0]   beat_lane_valid;
  logic [23:0]  beat_bank;
  logic [39:0]  beat_row;
  logic [39:0]  beat_bin;

  // Frame and pass control
  logic        pass_request;
  logic        pass_busy;
  logic        pass_done;
  logic        ingress_empty;
  logic        crossbar_empty;
  logic        frame_open;
  logic        start_held;
  logic [15:0] discard_count;
  logic [3:0]  marker_error_count;
  logic        status_clear;
  logic [15:0] frame_count;
  logic        drain_done;

  // Crossbar to queues
  logic [31:0]  enq_valid;
  logic [319:0] enq_entry;

  // Queues to bank pipelines
  logic [7:0]  head_valid;
  logic [79:0] head_entry;
  logic [7:0]  queue_empty;

  // Bank pipelines
  logic [7:0]   bank_idle;
  logic [7:0]   bank_clear_busy;
  logic [7:0]   sat_events;
  logic [7:0]   eng_rd_en;
  logic [8:0]   eng_rd_addr;
  logic [255:0] eng_rd_data;
  logic [7:0]   eng_clr_en;
  logic [8:0]   eng_clr_addr;
  logic         clear_busy;

  // Output words
  logic        eng_word_valid;
  logic        eng_word_ready;
  logic [1:0]  eng_word_type;
  logic [31:0] eng_word_data;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [33:0] fifo_wr_data;
  logic        fifo_rd_valid;
  logic        fifo_rd_ready;
  logic [33:0] fifo_rd_data;

  // Register requests
  logic        req_launch;
  logic        req_busy;
  logic [24:0] req_payload;
  logic        req_valid;
  logic [24:0] req_data;

  stamp_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .stamp_valid       (stamp_valid),
    .stamp_lane_valid  (stamp_lane_valid),
    .stamp_data        (stamp_data),
    .stamp_frame_start (stamp_frame_start),
    .stamp_frame_end   (stamp_frame_end),
    .stamp_ready       (stamp_ready),
    .shadow_offset     (shadow_offset),
    .shadow_bin_shift  (shadow_bin_shift),
    .commit_pending    (commit_pending),
    .shadow_load       (shadow_load),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_lane_valid   (beat_lane_valid),
    .beat_bank         (beat_bank),
    .beat_row          (beat_row),
    .beat_bin          (beat_bin),
    .clear_busy        (clear_busy),
    .pass_request      (pass_request),
    .pass_done         (pass_done),
    .ingress_empty     (ingress_empty),
    .frame_open        (frame_open),
    .start_held        (start_held),
    .discard_count     (discard_count),
    .marker_error_count(marker_error_count),
    .status_clear      (status_clear),
    .scan_en           (scan_en)
  );

  bank_crossbar #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_lane_valid(beat_lane_valid),
    .beat_bank      (beat_bank),
    .beat_row       (beat_row),
    .beat_bin       (beat_bin),
    .enq_valid      (enq_valid),
    .enq_entry      (enq_entry),
    .crossbar_empty (crossbar_empty),
    .scan_en        (scan_en)
  );

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    conflict_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .enq_valid (enq_valid[4*bank +: 4]),
      .enq_entry (enq_entry[40*bank +: 40]),
      .head_valid(head_valid[bank]),
      .head_entry(head_entry[10*bank +: 10]),
      .empty     (queue_empty[bank]),
      .scan_en   (scan_en)
    );

    bank_pipeline u_pipeline (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_mode   (test_mode),
      .head_valid  (head_valid[bank]),
      .head_entry  (head_entry[10*bank +: 10]),
      .eng_rd_en   (eng_rd_en[bank]),
      .eng_rd_addr (eng_rd_addr),
      .eng_rd_data (eng_rd_data[32*bank +: 32]),
      .eng_clr_en  (eng_clr_en[bank]),
      .eng_clr_addr(eng_clr_addr),
      .idle        (bank_idle[bank]),
      .clear_busy  (bank_clear_busy[bank]),
      .sat_event   (sat_events[bank]),
      .scan_en     (scan_en)
    );
  end

  assign clear_busy = |bank_clear_busy;
  assign drain_done = ingress_empty & crossbar_empty & (&queue_empty) & (&bank_idle);

  lifetime_engine u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .pass_request      (pass_request),
    .drain_done        (drain_done),
    .pass_busy         (pass_busy),
    .pass_done         (pass_done),
    .shadow_pulses     (shadow_pulses),
    .shadow_zero_offset(shadow_zero_offset),
    .shadow_bin_shift  (shadow_bin_shift),
    .eng_rd_en         (eng_rd_en),
    .eng_rd_addr       (eng_rd_addr),
    .eng_rd_data       (eng_rd_data),
    .eng_clr_en        (eng_clr_en),
    .eng_clr_addr      (eng_clr_addr),
    .discard_count     (discard_count),
    .marker_error_count(marker_error_count),
    .start_held        (start_held),
    .sat_events        (sat_events),
    .status_clear      (status_clear),
    .word_valid        (eng_word_valid),
    .word_ready        (eng_word_ready),
    .word_type         (eng_word_type),
    .word_data         (eng_word_data),
    .link_blocked      (~core_block_n),
    .frame_count       (frame_count),
    .scan_en           (scan_en)
  );

  reg_file u_reg_file (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .shadow_load       (shadow_load),
    .shadow_offset     (shadow_offset),
    .shadow_bin_shift  (shadow_bin_shift),
    .shadow_pulses     (shadow_pulses),
    .shadow_zero_offset(shadow_zero_offset),
    .commit_pending    (commit_pending),
    .frame_open        (frame_open),
    .pass_busy         (pass_busy),
    .clear_busy        (clear_busy),
    .start_held        (start_held),
    .frame_count       (frame_count),
    .eng_word_valid    (eng_word_valid),
    .eng_word_ready    (eng_word_ready),
    .eng_word_type     (eng_word_type),
    .eng_word_data     (eng_word_data),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_ready     (fifo_wr_ready),
    .fifo_wr_data      (fifo_wr_data),
    .scan_en           (scan_en)
  );

  cdc_handshake u_handshake (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_sync_n),
    .link_block_n    (link_block_n),
    .req_launch      (req_launch),
    .req_payload     (req_payload),
    .req_busy        (req_busy),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_block_n    (core_block_n),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .scan_en         (scan_en)
  );

  async_fifo u_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .core_block_n (core_block_n),
    .wr_valid     (fifo_wr_valid),
    .wr_ready     (fifo_wr_ready),
    .wr_data      (fifo_wr_data),
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_sync_n),
    .link_block_n (link_block_n),
    .rd_valid     (fifo_rd_valid),
    .rd_ready     (fifo_rd_ready),
    .rd_data      (fifo_rd_data),
    .scan_en      (scan_en)
  );

  cfg_decoder u_decoder (
    .clk           (link_clk),
    .rst_n         (link_rst_sync_n),
    .core_rst_seen (~core_rst_in_link_n),
    .link_cfg_valid(link_cfg_valid),
    .link_cfg_last (link_cfg_last),
    .link_cfg_data (link_cfg_data),
    .link_cfg_ready(link_cfg_ready),
    .req_launch    (req_launch),
    .req_payload   (req_payload),
    .req_busy      (req_busy),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_ready (fifo_rd_ready),
    .fifo_rd_data  (fifo_rd_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .link_out_type (link_out_type),
    .link_out_data (link_out_data),
    .scan_en       (scan_en)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
