// Two-port 512x32 SRAM simulation model

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // A read of a word that the other port writes at the same edge returns
  // the old word with this pattern folded in, so that the design's
  // forwarding, and not the model, decides the count.
  localparam logic [31:0] COLLISION_PATTERN = 32'hA5A5_5A5A;

  logic [31:0] memory [0:511];
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  // Accesses of the current edge, per port
  realtime     read_time   [2];
  logic [8:0]  read_addr   [2];
  realtime     write_time  [2];
  logic [8:0]  write_addr  [2];

  logic a_clk_last;
  logic b_clk_last;

  assign A_DOUT = a_dout_q;
  assign B_DOUT = b_dout_q;

  // Fill with noise, because the design clears the banks itself
  initial begin
    for (int word = 0; word < 512; word++) begin
      memory[word] = $urandom;
    end
    a_dout_q = $urandom;
    b_dout_q = $urandom;
    for (int port = 0; port < 2; port++) begin
      read_time[port]  = -1.0;
      write_time[port] = -1.0;
      read_addr[port]  = '0;
      write_addr[port] = '0;
    end
    a_clk_last = 1'b0;
    b_clk_last = 1'b0;
  end

  // Apply one port's access at its rising edge
  task automatic port_edge(input int port, input logic men, input logic wen, input logic ren,
                           input logic dly, input logic [8:0] addr, input logic [31:0] din,
                           input logic [31:0] bm);
    int other;
    logic [31:0] word;
    logic [31:0] merged;
    other = 1 - port;
    if (men !== 1'b1) return;
    if ((wen === 1'b1 || ren === 1'b1) && dly !== 1'b1) begin
      $error("SRAM %m: port %s accessed with DLY not tied to 1", port == 0 ? "A" : "B");
    end
    word = memory[addr];
    if (wen === 1'b1) begin
      merged = (word & ~bm) | (din & bm);
      // Two writes of one word at one edge leave it undefined
      if (write_time[other] == $realtime && write_addr[other] == addr) begin
        merged = merged ^ COLLISION_PATTERN;
      end
      memory[addr] <= merged;
      write_time[port] = $realtime;
      write_addr[port] = addr;

      // The other port read this word at this edge already
      if (read_time[other] == $realtime && read_addr[other] == addr) begin
        if (other == 0) begin
          a_dout_q <= word ^ COLLISION_PATTERN;
        end else begin
          b_dout_q <= word ^ COLLISION_PATTERN;
        end
      end
      if (ren === 1'b1) begin
        if (port == 0) begin
          a_dout_q <= merged;
        end else begin
          b_dout_q <= merged;
        end
      end
    end else if (ren === 1'b1) begin
      read_time[port] = $realtime;
      read_addr[port] = addr;
      if (write_time[other] == $realtime && write_addr[other] == addr) begin
        word = word ^ COLLISION_PATTERN;
      end
      if (port == 0) begin
        a_dout_q <= word;
      end else begin
        b_dout_q <= word;
      end
    end
  endtask

  // Both ports in one process, so that the order of two edges in one time
  // step cannot hide a collision
  always @(A_CLK or B_CLK or A_BIST_CLK or B_BIST_CLK) begin
    logic a_clk;
    logic b_clk;
    a_clk = (A_BIST_EN === 1'b1) ? A_BIST_CLK : A_CLK;
    b_clk = (B_BIST_EN === 1'b1) ? B_BIST_CLK : B_CLK;
    if (a_clk === 1'b1 && a_clk_last !== 1'b1) begin
      if (A_BIST_EN === 1'b1) begin
        port_edge(0, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_DLY, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
      end else begin
        port_edge(0, A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BM);
      end
    end
    if (b_clk === 1'b1 && b_clk_last !== 1'b1) begin
      if (B_BIST_EN === 1'b1) begin
        port_edge(1, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_DLY, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
      end else begin
        port_edge(1, B_MEN, B_WEN, B_REN, B_DLY, B_ADDR, B_DIN, B_BM);
      end
    end
    a_clk_last = a_clk;
    b_clk_last = b_clk;
  end

endmodule
