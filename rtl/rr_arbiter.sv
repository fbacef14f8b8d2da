// Round-robin lane arbiter for one bank

module rr_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  request,
  input  logic [2:0]  limit,
  output logic [7:0]  grant,
  output logic [31:0] slot_select,
  output logic [2:0]  grant_count,
  input  logic        scan_en
);

  // Lanes below the round-robin pointer, served after the others. The
  // pointer is kept as this mask so that the lane order costs one gate.
  logic [7:0] behind;
  logic [7:0] behind_next;
  logic [63:0] served_first;
  logic [2:0] ahead [8];
  logic [3:0] request_count;
  logic [7:0] last_grant;
  logic       pointer_step;
  logic       pointer_clk;

  // Count the requests ahead of each lane in round-robin order
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (other < lane) begin
          served_first[8*lane + other] = request[other] & (~behind[other] | behind[lane]);
        end else if (other > lane) begin
          served_first[8*lane + other] = request[other] & ~behind[other] & behind[lane];
        end else begin
          served_first[8*lane + other] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ahead[lane] = 3'd0;
      for (int other = 0; other < 8; other++) begin
        ahead[lane] = ahead[lane] + 3'(served_first[8*lane + other]);
      end
    end
  end

  // Grant the first requests up to the limit, one slot each
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      grant[lane] = request[lane] && ahead[lane] < limit;
      for (int slot = 0; slot < 4; slot++) begin
        slot_select[8*slot + lane] = request[lane] && ahead[lane] == 3'(slot) && 3'(slot) < limit;
      end
    end
  end

  always_comb begin
    request_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      request_count = request_count + 4'(request[lane]);
    end
  end

  assign grant_count = request_count < 4'(limit) ? request_count[2:0] : limit;

  // Move the pointer past the last lane granted
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      last_grant[lane] = grant[lane] && ahead[lane] + 3'd1 == grant_count;
    end
    for (int lane = 0; lane < 8; lane++) begin
      behind_next[lane] = 1'b0;
      for (int later = lane; later < 8; later++) begin
        behind_next[lane] = behind_next[lane] | last_grant[later];
      end
    end
    if (last_grant[7] || last_grant == 8'h00) begin
      behind_next = last_grant[7] ? 8'h00 : behind;
    end
  end

  // Clock the pointer only in cycles with a grant, taken from the request
  // and the limit so that the enable does not wait for the grants
  assign pointer_step = (request != 8'h00) && (limit != 3'd0);

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (pointer_step),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= 8'h00;
    end else begin
      behind <= behind_next;
    end
  end

endmodule
