// Configuration packet decoder

module cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_seen,
  input  logic        link_cfg_valid,
  input  logic        link_cfg_last,
  input  logic [15:0] link_cfg_data,
  output logic        link_cfg_ready,
  output logic        req_launch,
  output logic [24:0] req_payload,
  input  logic        req_busy,
  input  logic        fifo_rd_valid,
  output logic        fifo_rd_ready,
  input  logic [33:0] fifo_rd_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  output logic [1:0]  link_out_type,
  output logic [31:0] link_out_data,
  input  logic        scan_en
);

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_DATA,
    PACKET_DROP
  } packet_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_OUTSTANDING,
    READ_ABORTED,
    READ_ERROR_OFFERED
  } read_state_t;

  localparam logic [1:0] OPCODE_WRITE  = 2'b00;
  localparam logic [1:0] OPCODE_READ   = 2'b01;
  localparam logic [1:0] TYPE_RESPONSE = 2'd3;

  packet_state_t packet_state;
  packet_state_t packet_state_next;
  read_state_t   read_state;
  read_state_t   read_state_next;
  logic          ready;
  logic          ready_next;
  logic [7:0]    write_address;
  logic [7:0]    read_address;
  logic          header_clk;
  logic          read_clk;

  // Output register
  logic          out_valid;
  logic [1:0]    out_type;
  logic [31:0]   out_data;

  // Classify the offered word
  logic [1:0] opcode;
  logic       header_clean;
  logic       write_header;
  logic       read_header;
  logic       cfg_fire;
  logic       header_fire;
  logic       data_fire;
  logic       write_launch;
  logic       read_launch;

  assign opcode       = link_cfg_data[15:14];
  assign header_clean = link_cfg_data[13:8] == 6'd0;
  assign write_header = (opcode == OPCODE_WRITE) & header_clean & ~link_cfg_last;
  assign read_header  = (opcode == OPCODE_READ) & header_clean & link_cfg_last;
  assign cfg_fire     = link_cfg_valid & link_cfg_ready;
  assign header_fire  = cfg_fire & (packet_state == PACKET_HEADER);
  assign data_fire    = cfg_fire & (packet_state == PACKET_DATA);
  assign write_launch = data_fire & link_cfg_last;
  assign read_launch  = header_fire & read_header;

  // Launch a request at the last word of a good packet
  assign req_launch = write_launch | read_launch;

  always_comb begin
    if (packet_state == PACKET_DATA) begin
      req_payload = {1'b1, write_address, link_cfg_data};
    end else begin
      req_payload = {1'b0, link_cfg_data[7:0], 16'd0};
    end
  end

  // Step through the packet
  always_comb begin
    packet_state_next = packet_state;
    if (cfg_fire) begin
      case (packet_state)
        PACKET_HEADER: begin
          if (write_header) begin
            packet_state_next = PACKET_DATA;
          end else if (!link_cfg_last) begin
            packet_state_next = PACKET_DROP;
          end
        end
        PACKET_DATA: begin
          if (link_cfg_last) begin
            packet_state_next = PACKET_HEADER;
          end else begin
            packet_state_next = PACKET_DROP;
          end
        end
        default: begin
          if (link_cfg_last) begin
            packet_state_next = PACKET_HEADER;
          end
        end
      endcase
    end

    // Drop the rest of a write whose header came before a core reset, so
    // that no transaction spans the reset
    if (core_rst_seen && (packet_state == PACKET_DATA)) begin
      packet_state_next = PACKET_DROP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_HEADER;
    end else begin
      packet_state <= packet_state_next;
    end
  end

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_fire),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    write_address <= link_cfg_data[7:0];
  end

  // Track the outstanding read. A read that is still waiting when the core
  // reset is seen can no longer be answered by the register file, so the
  // decoder answers it once, with the aborted bit.
  logic out_fire;
  logic response_fire;

  assign out_fire      = out_valid & link_out_ready;
  assign response_fire = out_fire & (out_type == TYPE_RESPONSE);

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      READ_IDLE: begin
        if (read_launch) begin
          read_state_next = READ_OUTSTANDING;
        end
      end
      READ_OUTSTANDING: begin
        if (response_fire) begin
          read_state_next = READ_IDLE;
        end else if (core_rst_seen) begin
          read_state_next = READ_ABORTED;
        end
      end
      READ_ABORTED: begin
        read_state_next = READ_ERROR_OFFERED;
      end
      default: begin
        if (out_fire) begin
          read_state_next = READ_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      read_state <= read_state_next;
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_launch),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
    end else begin
      read_address <= link_cfg_data[7:0];
    end
  end

  // Registered ready. A header is taken only after it has been seen offered
  // for a cycle while a read is outstanding, because a second read header
  // must be refused and ready cannot wait for the opcode within the cycle.
  always_comb begin
    if (req_launch || req_busy) begin
      ready_next = 1'b0;
    end else if (packet_state_next == PACKET_HEADER && read_state_next != READ_IDLE) begin
      ready_next = link_cfg_valid & ~cfg_fire & (opcode != OPCODE_READ);
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign link_cfg_ready = ready & ~core_rst_seen;

  // Fill the output register from the FIFO, or with the error response
  logic load_error;
  logic load_fifo;
  logic flush;
  logic out_load;
  logic out_clk;

  assign load_error    = read_state == READ_ABORTED;
  assign fifo_rd_ready = (~out_valid | link_out_ready) & ~load_error;
  assign load_fifo     = fifo_rd_valid & fifo_rd_ready;
  assign flush         = core_rst_seen & (read_state != READ_ERROR_OFFERED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_error) begin
      out_valid <= 1'b1;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (load_fifo) begin
      out_valid <= 1'b1;
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  assign out_load = load_error | load_fifo;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_type <= 2'd0;
      out_data <= 32'd0;
    end else if (load_error) begin
      out_type <= TYPE_RESPONSE;
      out_data <= {read_address, 6'd0, 1'b0, 1'b1, 16'd0};
    end else begin
      out_type <= fifo_rd_data[33:32];
      out_data <= fifo_rd_data[31:0];
    end
  end

  assign link_out_valid = out_valid;
  assign link_out_type  = out_type;
  assign link_out_data  = out_data;

endmodule
