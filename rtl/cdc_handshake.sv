// Register request handshake

module cdc_handshake (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_block_n,
  input  logic        req_launch,
  input  logic [24:0] req_payload,
  output logic        req_busy,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_block_n,
  output logic        req_valid,
  output logic [24:0] req_data,
  input  logic        scan_en
);

  // Link side
  logic        request_toggle;
  logic        acknowledge_in_link;
  logic        core_block_in_link_n;
  logic        launch_accept;
  logic [24:0] payload;
  logic        payload_clk;

  // Core side
  logic        acknowledge_toggle;
  logic        request_in_core;
  logic        link_block_in_core_n;

  // Synchronize each side's blocked state without a reset, as in the FIFO
  sync_2ff u_core_block_in_link (
    .clk  (link_clk),
    .rst_n(1'b1),
    .d    (core_block_n),
    .q    (core_block_in_link_n)
  );

  sync_2ff u_link_block_in_core (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (link_block_n),
    .q    (link_block_in_core_n)
  );

  // Synchronize request and acknowledge
  sync_2ff u_acknowledge_sync (
    .clk  (link_clk),
    .rst_n(link_rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_in_link)
  );

  sync_2ff u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request_toggle),
    .q    (request_in_core)
  );

  // Launch a request
  assign launch_accept = req_launch & link_block_n;
  assign req_busy      = request_toggle ^ acknowledge_in_link;

  // Clear the request only while both sides are blocked
  always_ff @(posedge link_clk) begin
    if (!link_block_n && !core_block_in_link_n) begin
      request_toggle <= 1'b0;
    end else if (launch_accept) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Hold the payload from launch to acknowledge. It has no reset, so a link
  // reset cannot change it while the core takes it.
  clock_gate u_payload_gate (
    .clk        (link_clk),
    .enable     (launch_accept),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= req_payload;
  end

  // Take a request, ignored while the core side is blocked
  assign req_valid = core_block_n & (request_in_core ^ acknowledge_toggle);
  assign req_data  = payload;

  // Clear the acknowledge only while both sides are blocked
  always_ff @(posedge core_clk) begin
    if (!core_block_n && !link_block_in_core_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (req_valid) begin
      acknowledge_toggle <= request_in_core;
    end
  end

endmodule
