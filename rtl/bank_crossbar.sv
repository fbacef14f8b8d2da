// Lane to bank crossbar

module bank_crossbar #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [7:0]   beat_lane_valid,
  input  logic [23:0]  beat_bank,
  input  logic [39:0]  beat_row,
  input  logic [39:0]  beat_bin,
  output logic [31:0]  enq_valid,
  output logic [319:0] enq_entry,
  output logic         crossbar_empty,
  input  logic         scan_en
);

  localparam int OCC_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic                 beat_load;
  logic                 beat_clk;
  logic [9:0]           entry [8];
  logic [7:0]           pending [8];
  logic [7:0]           remaining [8];
  logic [7:0]           grant [8];
  logic [31:0]          slot_select [8];
  logic [2:0]           grant_count [8];
  logic [2:0]           limit [8];
  logic [OCC_WIDTH-1:0] occupancy [8];
  logic [7:0]           bank_done;
  logic [7:0]           bank_pending;

  assign beat_load = beat_valid & beat_ready;

  // Hold the row and bin of every lane
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_load),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      entry[lane] <= {beat_row[5*lane +: 5], beat_bin[5*lane +: 5]};
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [OCC_WIDTH:0] free;
    logic [7:0]         request_new;
    logic [3:0]         pending_count;

    // Free slots include the dequeue of this cycle
    assign free = (OCC_WIDTH + 1)'(QUEUE_DEPTH) - (OCC_WIDTH + 1)'(occupancy[bank])
                + (OCC_WIDTH + 1)'(occupancy[bank] != '0);
    assign limit[bank] = free > (OCC_WIDTH + 1)'(4) ? 3'd4 : free[2:0];

    rr_arbiter u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (pending[bank]),
      .limit      (limit[bank]),
      .grant      (grant[bank]),
      .slot_select(slot_select[bank]),
      .grant_count(grant_count[bank]),
      .scan_en    (scan_en)
    );

    assign remaining[bank]    = pending[bank] & ~grant[bank];
    assign bank_pending[bank] = |pending[bank];

    // Decide the release from the counts alone, not through the grants
    always_comb begin
      pending_count = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        pending_count = pending_count + 4'(pending[bank][lane]);
      end
    end

    assign bank_done[bank] = pending_count <= 4'(limit[bank]);

    // Sort the new beat's stamps by bank
    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        request_new[lane] = beat_lane_valid[lane] && beat_bank[3*lane +: 3] == 3'(bank);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[bank] <= 8'h00;
      end else if (beat_load) begin
        pending[bank] <= request_new;
      end else begin
        pending[bank] <= remaining[bank];
      end
    end

    // Track the queue occupancy exactly
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[bank] <= '0;
      end else begin
        occupancy[bank] <= occupancy[bank] + OCC_WIDTH'(grant_count[bank])
                         - OCC_WIDTH'(occupancy[bank] != '0);
      end
    end

    // Steer the granted entries into slots
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [9:0] slot_entry;

      always_comb begin
        slot_entry = 10'd0;
        for (int lane = 0; lane < 8; lane++) begin
          if (slot_select[bank][8*slot + lane]) begin
            slot_entry = slot_entry | entry[lane];
          end
        end
      end

      assign enq_entry[(4*bank + slot)*10 +: 10] = slot_entry;
      assign enq_valid[4*bank + slot]            = grant_count[bank] > 3'(slot);
    end
  end

  // Take the next beat once every held stamp is granted
  assign beat_ready     = &bank_done;
  assign crossbar_empty = ~|bank_pending;

endmodule
