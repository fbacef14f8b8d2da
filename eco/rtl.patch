diff -ruN a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv
--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -11,6 +11,8 @@
   output logic [31:0] eng_rd_data,
   input  logic        eng_clr_en,
   input  logic [8:0]  eng_clr_addr,
+  input  logic        clear_value,
+  input  logic        clear_alternate,
   output logic        idle,
   output logic        clear_busy,
   output logic        sat_event,
@@ -50,6 +52,8 @@
   logic [8:0]  write_addr;
   logic [31:0] write_data;
   logic        write_load;
+  logic        clear_flip;
+  logic [31:0] clear_word;
   logic        hist1_valid;
   logic [8:0]  hist1_addr;
   logic [31:0] hist1_data;
@@ -181,6 +185,16 @@
     end
   end
 
+  // Form the memory test's word from the broadcast value and background and
+  // the word address parity. Outside the test both bits are low.
+  assign clear_flip = clear_value ^ (clear_alternate & eng_clr_addr[0]);
+
+  always_comb begin
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      clear_word[bit_index] = (bit_index % 2 == 0) ? clear_flip ^ clear_alternate : clear_flip;
+    end
+  end
+
   // Load the write stage from an update, an engine clear or the reset clear
   assign write_load = modify_valid | eng_clr_en | clear_busy;
 
@@ -211,7 +225,7 @@
     end else begin
       write_addr <= eng_clr_addr;
     end
-    write_data <= modify_valid ? word_new : 32'h0000_0000;
+    write_data <= modify_valid ? word_new : clear_word;
   end
 
   // Keep the two words written before the current write
diff -ruN a/rtl/flim_engine.sv b/rtl/flim_engine.sv
--- a/rtl/flim_engine.sv
+++ b/rtl/flim_engine.sv
@@ -118,6 +118,21 @@
   logic [8:0]   eng_clr_addr;
   logic         clear_busy;
 
+  // Memory test
+  logic [7:0]   engine_rd_en;
+  logic [8:0]   engine_rd_addr;
+  logic [7:0]   engine_clr_en;
+  logic [8:0]   engine_clr_addr;
+  logic         clear_value;
+  logic         clear_alternate;
+  logic         stamp_hold;
+  logic         ingress_hold;
+  logic         engine_drain_done;
+  logic         mem_test_request;
+  logic         mem_test_running;
+  logic [15:0]  mem_test_status;
+  logic [15:0]  mem_test_fail;
+
   // Output words
   logic        eng_word_valid;
   logic        eng_word_ready;
@@ -156,7 +171,7 @@
     .beat_bank         (beat_bank),
     .beat_row          (beat_row),
     .beat_bin          (beat_bin),
-    .clear_busy        (clear_busy),
+    .clear_busy        (ingress_hold),
     .pass_request      (pass_request),
     .pass_done         (pass_done),
     .ingress_empty     (ingress_empty),
@@ -201,41 +216,76 @@
     );
 
     bank_pipeline u_pipeline (
-      .clk         (core_clk),
-      .rst_n       (core_rst_sync_n),
-      .test_mode   (test_mode),
-      .head_valid  (head_valid[bank]),
-      .head_entry  (head_entry[10*bank +: 10]),
-      .eng_rd_en   (eng_rd_en[bank]),
-      .eng_rd_addr (eng_rd_addr),
-      .eng_rd_data (eng_rd_data[32*bank +: 32]),
-      .eng_clr_en  (eng_clr_en[bank]),
-      .eng_clr_addr(eng_clr_addr),
-      .idle        (bank_idle[bank]),
-      .clear_busy  (bank_clear_busy[bank]),
-      .sat_event   (sat_events[bank]),
-      .scan_en     (scan_en)
+      .clk             (core_clk),
+      .rst_n           (core_rst_sync_n),
+      .test_mode       (test_mode),
+      .head_valid      (head_valid[bank]),
+      .head_entry      (head_entry[10*bank +: 10]),
+      .eng_rd_en       (eng_rd_en[bank]),
+      .eng_rd_addr     (eng_rd_addr),
+      .eng_rd_data     (eng_rd_data[32*bank +: 32]),
+      .eng_clr_en      (eng_clr_en[bank]),
+      .eng_clr_addr    (eng_clr_addr),
+      .clear_value     (clear_value),
+      .clear_alternate (clear_alternate),
+      .idle            (bank_idle[bank]),
+      .clear_busy      (bank_clear_busy[bank]),
+      .sat_event       (sat_events[bank]),
+      .scan_en         (scan_en)
     );
   end
 
   assign clear_busy = |bank_clear_busy;
   assign drain_done = ingress_empty & crossbar_empty & (&queue_empty) & (&bank_idle);
 
+  // The test holds the stamp bus like the reset clear, and no pass starts
+  // while it runs
+  assign ingress_hold      = clear_busy | stamp_hold;
+  assign engine_drain_done = drain_done & ~mem_test_running;
+
+  mem_test u_mem_test (
+    .clk            (core_clk),
+    .rst_n          (core_rst_sync_n),
+    .request        (mem_test_request),
+    .frame_open     (frame_open),
+    .start_held     (start_held),
+    .pass_request   (pass_request),
+    .pass_busy      (pass_busy),
+    .clear_busy     (clear_busy),
+    .drain_done     (drain_done),
+    .engine_rd_en   (engine_rd_en),
+    .engine_rd_addr (engine_rd_addr),
+    .engine_clr_en  (engine_clr_en),
+    .engine_clr_addr(engine_clr_addr),
+    .bank_rd_en     (eng_rd_en),
+    .bank_rd_addr   (eng_rd_addr),
+    .bank_clr_en    (eng_clr_en),
+    .bank_clr_addr  (eng_clr_addr),
+    .bank_rd_data   (eng_rd_data),
+    .clear_value    (clear_value),
+    .clear_alternate(clear_alternate),
+    .stamp_hold     (stamp_hold),
+    .running        (mem_test_running),
+    .test_status    (mem_test_status),
+    .test_fail      (mem_test_fail),
+    .scan_en        (scan_en)
+  );
+
   lifetime_engine u_engine (
     .clk               (core_clk),
     .rst_n             (core_rst_sync_n),
     .pass_request      (pass_request),
-    .drain_done        (drain_done),
+    .drain_done        (engine_drain_done),
     .pass_busy         (pass_busy),
     .pass_done         (pass_done),
     .shadow_pulses     (shadow_pulses),
     .shadow_zero_offset(shadow_zero_offset),
     .shadow_bin_shift  (shadow_bin_shift),
-    .eng_rd_en         (eng_rd_en),
-    .eng_rd_addr       (eng_rd_addr),
+    .eng_rd_en         (engine_rd_en),
+    .eng_rd_addr       (engine_rd_addr),
     .eng_rd_data       (eng_rd_data),
-    .eng_clr_en        (eng_clr_en),
-    .eng_clr_addr      (eng_clr_addr),
+    .eng_clr_en        (engine_clr_en),
+    .eng_clr_addr      (engine_clr_addr),
     .discard_count     (discard_count),
     .marker_error_count(marker_error_count),
     .start_held        (start_held),
@@ -266,6 +316,10 @@
     .clear_busy        (clear_busy),
     .start_held        (start_held),
     .frame_count       (frame_count),
+    .mem_test_request  (mem_test_request),
+    .mem_test_running  (mem_test_running),
+    .mem_test_status   (mem_test_status),
+    .mem_test_fail     (mem_test_fail),
     .eng_word_valid    (eng_word_valid),
     .eng_word_ready    (eng_word_ready),
     .eng_word_type     (eng_word_type),
diff -ruN a/rtl/mem_test.sv b/rtl/mem_test.sv
--- a/rtl/mem_test.sv
+++ b/rtl/mem_test.sv
@@ -0,0 +1,266 @@
+// March test of the bank memories
+
+module mem_test (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         request,
+  input  logic         frame_open,
+  input  logic         start_held,
+  input  logic         pass_request,
+  input  logic         pass_busy,
+  input  logic         clear_busy,
+  input  logic         drain_done,
+  input  logic [7:0]   engine_rd_en,
+  input  logic [8:0]   engine_rd_addr,
+  input  logic [7:0]   engine_clr_en,
+  input  logic [8:0]   engine_clr_addr,
+  output logic [7:0]   bank_rd_en,
+  output logic [8:0]   bank_rd_addr,
+  output logic [7:0]   bank_clr_en,
+  output logic [8:0]   bank_clr_addr,
+  input  logic [255:0] bank_rd_data,
+  output logic         clear_value,
+  output logic         clear_alternate,
+  output logic         stamp_hold,
+  output logic         running,
+  output logic [15:0]  test_status,
+  output logic [15:0]  test_fail,
+  input  logic         scan_en
+);
+
+  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
+  localparam logic [2:0] LAST_ELEMENT = 3'd5;
+
+  // Request and run state
+  logic busy_now;
+  logic request_taken;
+  logic request_refused;
+  logic pending;
+  logic start_now;
+  logic refuse_now;
+  logic end_now;
+
+  assign busy_now        = frame_open | start_held | pass_request | pass_busy | clear_busy;
+  assign request_taken   = request & ~pending & ~running;
+  assign request_refused = request_taken & busy_now;
+  assign start_now       = pending & drain_done & ~busy_now;
+  assign refuse_now      = pending & drain_done & busy_now;
+
+  // Hold the stamp bus from the request's own cycle, so that at most one
+  // beat can still enter, the one that transfers at that edge.
+  assign stamp_hold = pending | running | (request_taken & ~busy_now);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+      running <= 1'b0;
+    end else begin
+      pending <= (pending & ~drain_done) | (request_taken & ~busy_now);
+      running <= (running & ~end_now) | start_now;
+    end
+  end
+
+  // Sequencer
+  logic       control_clk;
+  logic [8:0] address;
+  logic [2:0] element;
+  logic       solid;
+  logic       gap;
+  logic       issue_done;
+  logic       descending;
+  logic       element_end;
+  logic       issuing;
+  logic       test_read;
+  logic       test_write;
+  logic [2:0] next_element;
+
+  clock_gate u_control_gate (
+    .clk        (clk),
+    .enable     (running | start_now),
+    .test_enable(scan_en),
+    .gated_clk  (control_clk)
+  );
+
+  assign descending   = (element == 3'd3) | (element == 3'd4);
+  assign element_end  = descending ? (address == 9'd0) : (address == 9'd511);
+  assign issuing      = running & ~gap & ~issue_done;
+  assign test_read    = issuing & (element != 3'd0);
+  assign test_write   = issuing & (element != LAST_ELEMENT);
+  assign next_element = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
+
+  // An element that starts on the word written last waits one cycle, so
+  // that its first read never meets that write on one clock edge.
+  always_ff @(posedge control_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      address    <= 9'd0;
+      element    <= 3'd0;
+      solid      <= 1'b0;
+      gap        <= 1'b0;
+      issue_done <= 1'b1;
+    end else if (start_now) begin
+      address    <= 9'd0;
+      element    <= 3'd0;
+      solid      <= 1'b0;
+      gap        <= 1'b0;
+      issue_done <= 1'b0;
+    end else if (gap) begin
+      gap <= 1'b0;
+    end else if (issuing && !element_end) begin
+      address <= descending ? address - 9'd1 : address + 9'd1;
+    end else if (issuing && element == LAST_ELEMENT && solid) begin
+      issue_done <= 1'b1;
+    end else if (issuing) begin
+      element <= next_element;
+      solid   <= solid | (element == LAST_ELEMENT);
+      address <= ((next_element == 3'd3) | (next_element == 3'd4)) ? 9'd511 : 9'd0;
+      gap     <= (next_element == 3'd3) | (next_element == 3'd5);
+    end
+  end
+
+  // Broadcast the written value and the background to the banks
+  assign clear_value     = test_write & ((element == 3'd1) | (element == 3'd3));
+  assign clear_alternate = test_write & ~solid;
+
+  // Select the test in front of the engine ports
+  always_comb begin
+    if (running) begin
+      bank_rd_en    = {8{test_read}};
+      bank_rd_addr  = address;
+      bank_clr_en   = {8{test_write}};
+      bank_clr_addr = address;
+    end else begin
+      bank_rd_en    = engine_rd_en;
+      bank_rd_addr  = engine_rd_addr;
+      bank_clr_en   = engine_clr_en;
+      bank_clr_addr = engine_clr_addr;
+    end
+  end
+
+  // Follow each read to its word on the engine read port, two cycles later
+  logic       read1_valid;
+  logic [8:0] read1_address;
+  logic       read1_value;
+  logic [3:0] read1_step;
+  logic       read2_valid;
+  logic [8:0] read2_address;
+  logic       read2_value;
+  logic       read2_alternate;
+  logic [3:0] read2_step;
+
+  always_ff @(posedge control_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read1_valid     <= 1'b0;
+      read1_address   <= 9'd0;
+      read1_value     <= 1'b0;
+      read1_step      <= 4'd0;
+      read2_valid     <= 1'b0;
+      read2_address   <= 9'd0;
+      read2_value     <= 1'b0;
+      read2_alternate <= 1'b0;
+      read2_step      <= 4'd0;
+    end else begin
+      read1_valid     <= test_read;
+      read1_address   <= address;
+      read1_value     <= (element == 3'd2) | (element == 3'd4);
+      read1_step      <= {solid, element};
+      read2_valid     <= read1_valid;
+      read2_address   <= read1_address;
+      read2_value     <= read1_value;
+      read2_alternate <= ~read1_step[3];
+      read2_step      <= read1_step;
+    end
+  end
+
+  // Compare each bank's word with the expected pattern
+  logic        flip;
+  logic [31:0] expected;
+  logic [7:0]  mismatch;
+  logic [7:0]  mismatch_q;
+  logic [8:0]  mismatch_address;
+  logic [3:0]  mismatch_step;
+
+  assign flip = read2_value ^ (read2_alternate & read2_address[0]);
+
+  always_comb begin
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      expected[bit_index] = (bit_index % 2 == 0) ? flip ^ read2_alternate : flip;
+    end
+    for (int bank = 0; bank < 8; bank++) begin
+      mismatch[bank] = read2_valid & (bank_rd_data[32*bank +: 32] != expected);
+    end
+  end
+
+  always_ff @(posedge control_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mismatch_q       <= 8'd0;
+      mismatch_address <= 9'd0;
+      mismatch_step    <= 4'd0;
+    end else begin
+      mismatch_q       <= mismatch;
+      mismatch_address <= read2_address;
+      mismatch_step    <= read2_step;
+    end
+  end
+
+  // The last compare is registered three cycles after the last issue
+  assign end_now = running & issue_done & ~read1_valid & ~read2_valid;
+
+  // Status, clocked on a request, a mismatch and the end of the test
+  logic       status_clk;
+  logic       status_update;
+  logic       finished;
+  logic       failed;
+  logic       refused;
+  logic [7:0] fail_banks;
+  logic [2:0] first_bank;
+  logic [15:0] first_fail;
+
+  assign status_update = request_taken | refuse_now | end_now | (running & (|mismatch_q));
+
+  clock_gate u_status_gate (
+    .clk        (clk),
+    .enable     (status_update),
+    .test_enable(scan_en),
+    .gated_clk  (status_clk)
+  );
+
+  always_comb begin
+    first_bank = 3'd0;
+    for (int bank = 7; bank >= 0; bank--) begin
+      if (mismatch_q[bank]) begin
+        first_bank = 3'(bank);
+      end
+    end
+  end
+
+  // A request clears the last result first, so that a refusal never reads as
+  // a passed test
+  always_ff @(posedge status_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      finished   <= 1'b0;
+      failed     <= 1'b0;
+      refused    <= 1'b0;
+      fail_banks <= 8'd0;
+      first_fail <= 16'd0;
+    end else if (request_taken) begin
+      finished   <= 1'b0;
+      failed     <= 1'b0;
+      refused    <= busy_now;
+      fail_banks <= 8'd0;
+      first_fail <= 16'd0;
+    end else if (refuse_now) begin
+      refused <= 1'b1;
+    end else begin
+      finished   <= finished | end_now;
+      failed     <= failed | (|mismatch_q);
+      fail_banks <= fail_banks | mismatch_q;
+      if (!failed && |mismatch_q) begin
+        first_fail <= {mismatch_step, first_bank, mismatch_address};
+      end
+    end
+  end
+
+  assign test_status = {fail_banks, 4'd0, refused, failed, finished, running};
+  assign test_fail   = first_fail;
+
+endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -16,6 +16,10 @@
   input  logic        clear_busy,
   input  logic        start_held,
   input  logic [15:0] frame_count,
+  output logic        mem_test_request,
+  input  logic        mem_test_running,
+  input  logic [15:0] mem_test_status,
+  input  logic [15:0] mem_test_fail,
   input  logic        eng_word_valid,
   output logic        eng_word_ready,
   input  logic [1:0]  eng_word_type,
@@ -35,7 +39,10 @@
   localparam logic [7:0]  ADDR_COMMIT      = 8'h06;
   localparam logic [7:0]  ADDR_STATUS      = 8'h07;
   localparam logic [7:0]  ADDR_FRAME_COUNT = 8'h08;
-  localparam logic [15:0] VERSION          = 16'h0100;
+  localparam logic [7:0]  ADDR_MEM_TEST    = 8'h09;
+  localparam logic [7:0]  ADDR_MEM_STATUS  = 8'h0A;
+  localparam logic [7:0]  ADDR_MEM_FAIL    = 8'h0B;
+  localparam logic [15:0] VERSION          = 16'h0110;
 
   // Request fields
   logic        write_request;
@@ -163,6 +170,9 @@
 
   assign commit_pending = pending;
 
+  // Memory test request
+  assign mem_test_request = write_request & (address == ADDR_MEM_TEST) & write_data[0];
+
   // Shadow settings
   logic [23:0] shadow_pulses_inverted;
   logic        shadow_clk;
@@ -195,7 +205,7 @@
   logic        unmapped;
   logic [15:0] status;
 
-  assign status = {11'd0, start_held, pending, clear_busy, pass_busy, frame_open};
+  assign status = {10'd0, mem_test_running, start_held, pending, clear_busy, pass_busy, frame_open};
 
   always_comb begin
     read_data = 16'd0;
@@ -210,6 +220,9 @@
       ADDR_COMMIT:      read_data = {15'd0, pending};
       ADDR_STATUS:      read_data = status;
       ADDR_FRAME_COUNT: read_data = frame_count;
+      ADDR_MEM_TEST:    read_data = 16'd0;
+      ADDR_MEM_STATUS:  read_data = mem_test_status;
+      ADDR_MEM_FAIL:    read_data = mem_test_fail;
       default:          unmapped  = 1'b1;
     endcase
   end
