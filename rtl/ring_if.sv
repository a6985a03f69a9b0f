// Register ring interface

module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        line_ready,
  input  logic        sys_ready,
  output logic        line_soft_request,
  output logic        sys_soft_request,

  output logic        line_req,
  output logic        line_write,
  output logic        line_commit,
  output logic [7:0]  line_addr,
  output logic [31:0] line_wdata,
  input  logic        line_ack,
  input  logic [31:0] line_rdata,

  output logic        sys_req,
  output logic        sys_write,
  output logic        sys_commit,
  output logic [7:0]  sys_addr,
  output logic [31:0] sys_wdata,
  input  logic        sys_ack,
  input  logic [31:0] sys_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h5246_4D01;

  localparam logic [1:0] DOMAIN_RING = 2'd0;
  localparam logic [1:0] DOMAIN_LINE = 2'd1;
  localparam logic [1:0] DOMAIN_SYS  = 2'd2;

  localparam logic [1:0] STATUS_DONE    = 2'b00;
  localparam logic [1:0] STATUS_CRC     = 2'b01;
  localparam logic [1:0] STATUS_TIMEOUT = 2'b10;

  // Bit positions within a frame, counted at the input register
  localparam logic [6:0] POS_HOP_END   = 7'd4;
  localparam logic [6:0] POS_ADDR_END  = 7'd16;
  localparam logic [6:0] POS_DATA_BEG  = 7'd25;
  localparam logic [6:0] POS_READ_LOAD = 7'd28;
  localparam logic [6:0] POS_DATA_END  = 7'd56;
  localparam logic [6:0] POS_CRC_END   = 7'd64;
  localparam logic [6:0] POS_STATUS    = 7'd76;
  localparam logic [6:0] POS_FRAME_END = 7'd74;
  localparam logic [6:0] POS_LAST      = 7'd78;

  // Idle ones before the receiver arms
  localparam logic [6:0] ARM_ONES_FIRST = 7'd80;
  localparam logic [6:0] ARM_ONES_NEXT  = 7'd16;

  logic        in_bit;
  logic [3:0]  pipe;
  logic        out_early_n;
  logic        out_n;
  logic        out_bit;

  logic        in_frame;
  logic [6:0]  position;
  logic [6:0]  ones_count;
  logic        frame_seen;
  logic        armed;
  logic        frame_start;
  logic        receiving;

  logic        in_crc_field;
  logic        out_crc_field;
  logic [7:0]  rx_crc;
  logic [7:0]  rx_crc_next;
  logic        crc_good_now;
  logic        crc_good;
  logic [7:0]  diff_crc;
  logic        diff_bit;

  logic [3:0]  hop_shift;
  logic [3:0]  hop_received;
  logic [10:0] request;
  logic [11:0] request_now;
  logic [31:0] data;

  logic        execute;
  logic        is_write;
  logic [1:0]  domain;
  logic [7:0]  local_addr;
  logic        failed;
  logic        insert;
  logic [1:0]  status;

  logic        at_hop_end;
  logic        at_addr_end;
  logic        at_read_load;
  logic        at_crc_end;
  logic        at_status;
  logic        at_last;

  logic        line_ready_seen;
  logic        sys_ready_seen;
  logic        line_in_reset;
  logic        sys_in_reset;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  logic        line_launch;
  logic        sys_launch;
  logic        line_deadline;
  logic        sys_deadline;
  logic        line_channel_ready;
  logic        sys_channel_ready;
  logic        line_complete;
  logic        sys_complete;
  logic        line_cancelled;
  logic        sys_cancelled;
  logic        domain_ready_now;
  logic        domain_complete;
  logic [31:0] domain_rdata;
  logic        read_start;
  logic        write_start;

  logic        request_load;
  logic        request_clk;
  logic        decode_load;
  logic        decode_clk;
  logic        read_local;
  logic        read_domain;
  logic        data_window;
  logic        data_load;
  logic        data_clk;
  logic        scratch_load;
  logic        scratch_clk;

  // Sample the ring and delay it by four more stages
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_bit <= 1'b0;
      pipe   <= 4'b0000;
    end else begin
      in_bit <= ring_in;
      pipe   <= {pipe[2:0], in_bit};
    end
  end

  // Count frame positions and arm on a run of idle ones
  // Out of reset the receiver may be inside a frame, which can hold 74 ones in a row, so the
  // first arming waits for 80 ones. Once a whole frame has passed, 16 ones are enough.
  assign armed       = frame_seen ? (ones_count >= ARM_ONES_NEXT) : (ones_count >= ARM_ONES_FIRST);
  assign frame_start = armed && !in_bit;
  assign receiving   = in_frame && (position <= POS_FRAME_END);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame   <= 1'b0;
      position   <= '0;
      ones_count <= '0;
      frame_seen <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        position <= 7'd1;
      end else if (in_frame) begin
        if (position == POS_LAST) begin
          in_frame <= 1'b0;
        end
        position <= position + 7'd1;
      end

      if (in_frame && (position == POS_FRAME_END)) begin
        frame_seen <= 1'b1;
      end

      if (frame_start || receiving || !in_bit) begin
        ones_count <= '0;
      end else if (!armed) begin
        ones_count <= ones_count + 7'd1;
      end
    end
  end

  assign at_hop_end   = in_frame && (position == POS_HOP_END);
  assign at_addr_end  = in_frame && (position == POS_ADDR_END);
  assign at_read_load = in_frame && (position == POS_READ_LOAD);
  assign at_crc_end   = in_frame && (position == POS_CRC_END);
  assign at_status    = in_frame && (position == POS_STATUS);
  assign at_last      = in_frame && (position == POS_LAST);

  // Check the received CRC over hop, command, address and data
  assign in_crc_field = in_frame && (((position >= 7'd1) && (position <= POS_ADDR_END)) ||
                                     ((position >= POS_DATA_BEG) && (position <= POS_CRC_END)));
  assign rx_crc_next  = {rx_crc[6:0], 1'b0} ^ ((rx_crc[7] ^ in_bit) ? 8'h07 : 8'h00);
  assign crc_good_now = (rx_crc_next == 8'h00);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_crc   <= '0;
      crc_good <= 1'b0;
    end else begin
      if (frame_start) begin
        rx_crc <= '0;
      end else if (in_crc_field) begin
        rx_crc <= rx_crc_next;
      end
      if (at_crc_end) begin
        crc_good <= crc_good_now;
      end
    end
  end

  // Collect hop, command, address and write data
  assign hop_received = {pipe[2:0], in_bit};
  assign request_now  = {request, in_bit};

  assign request_load = in_frame && (position <= POS_ADDR_END);

  clock_gate u_request_gate (
    .clk     (ring_clk),
    .en      (request_load || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= '0;
    end else begin
      request <= request_now[10:0];
    end
  end

  // Decode the access once the address is in
  assign read_start  = at_addr_end && execute && !request_now[10] && !request_now[11];
  assign write_start = at_crc_end && execute && is_write && !failed && crc_good_now;

  always_comb begin
    case (domain)
      DOMAIN_LINE: begin
        domain_ready_now = line_channel_ready && !line_in_reset;
        domain_complete  = line_complete;
        domain_rdata     = line_rdata;
      end
      default: begin
        domain_ready_now = sys_channel_ready && !sys_in_reset;
        domain_complete  = sys_complete;
        domain_rdata     = sys_rdata;
      end
    endcase
  end

  assign line_launch = (read_start && (request_now[9:8] == DOMAIN_LINE) &&
                        line_channel_ready && !line_in_reset) ||
                       (write_start && (domain == DOMAIN_LINE) && domain_ready_now);
  assign sys_launch  = (read_start && (request_now[9:8] == DOMAIN_SYS) &&
                        sys_channel_ready && !sys_in_reset) ||
                       (write_start && (domain == DOMAIN_SYS) && domain_ready_now);

  // Keep the command and address of an access for the rest of its frame
  assign decode_load = at_addr_end && execute;

  clock_gate u_decode_gate (
    .clk     (ring_clk),
    .en      (decode_load || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      is_write   <= 1'b0;
      domain     <= '0;
      local_addr <= '0;
    end else begin
      is_write   <= request_now[10];
      domain     <= request_now[9:8];
      local_addr <= request_now[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hop_shift  <= 4'b0000;
      execute    <= 1'b0;
      failed     <= 1'b0;
      insert     <= 1'b0;
      status     <= STATUS_DONE;
    end else begin
      if (frame_start) begin
        execute  <= 1'b0;
        failed   <= 1'b0;
        insert   <= 1'b0;
      end

      // Decrement the hop count, executing on zero
      if (at_hop_end) begin
        hop_shift <= hop_received - 4'd1;
        execute   <= (hop_received == 4'd0);
      end else if (in_frame && (position <= 7'd8)) begin
        hop_shift <= {hop_shift[2:0], 1'b1};
      end

      // Classify the access and start reads at once
      if (decode_load) begin
        if (request_now[11] || (request_now[9:8] == 2'd3)) begin
          failed <= 1'b1;
        end else if (!request_now[10] && (request_now[9:8] != DOMAIN_RING)) begin
          if (!line_launch && !sys_launch) begin
            failed <= 1'b1;
          end
        end
      end

      // Insert read data or give up on the domain
      if (at_read_load && execute && !is_write && !failed) begin
        if (domain == DOMAIN_RING) begin
          insert <= 1'b1;
        end else if (domain_complete) begin
          insert <= 1'b1;
        end else begin
          failed <= 1'b1;
        end
      end

      // Start a write once its CRC is known good
      if (write_start && (domain != DOMAIN_RING) && !domain_ready_now) begin
        failed <= 1'b1;
      end

      // Settle the status before it passes
      if (at_status && execute) begin
        if (!crc_good) begin
          status <= STATUS_CRC;
        end else if (failed) begin
          status <= STATUS_TIMEOUT;
        end else if (is_write && (domain != DOMAIN_RING) && !domain_complete) begin
          status <= STATUS_TIMEOUT;
        end else begin
          status <= STATUS_DONE;
        end
      end

      if (at_last) begin
        execute <= 1'b0;
        insert  <= 1'b0;
      end
    end
  end

  assign line_deadline = (at_read_load || at_status) && execute && (domain == DOMAIN_LINE);
  assign sys_deadline  = (at_read_load || at_status) && execute && (domain == DOMAIN_SYS);

  // Shift write data in and read data out
  assign read_local  = at_read_load && execute && !is_write && !failed && (domain == DOMAIN_RING);
  assign read_domain = at_read_load && execute && !is_write && !failed && domain_complete;
  assign data_window = in_frame && (position >= POS_DATA_BEG) && (position <= POS_DATA_END);
  assign data_load   = read_local || read_domain || insert || data_window;

  clock_gate u_data_gate (
    .clk     (ring_clk),
    .en      (data_load || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data <= '0;
    end else begin
      if (read_local) begin
        data <= local_rdata;
      end else if (read_domain) begin
        data <= domain_rdata;
      end else if (insert) begin
        data <= {data[30:0], 1'b0};
      end else begin
        data <= {data[30:0], in_bit};
      end
    end
  end

  // Ring domain registers
  always_comb begin
    case (local_addr)
      8'h00:   local_rdata = CHIP_ID;
      8'h01:   local_rdata = scratch;
      8'h03:   local_rdata = {28'd0, sys_cancelled, line_cancelled, sys_in_reset, line_in_reset};
      default: local_rdata = 32'd0;
    endcase
  end

  assign scratch_load = write_start && (domain == DOMAIN_RING) && (local_addr == 8'h01);

  clock_gate u_scratch_gate (
    .clk     (ring_clk),
    .en      (scratch_load || !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= data;
    end
  end

  // Hold each soft reset request until the domain is seen in reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_soft_request <= 1'b0;
      sys_soft_request  <= 1'b0;
    end else begin
      if (write_start && (domain == DOMAIN_RING) && (local_addr == 8'h02) && data[0]) begin
        line_soft_request <= 1'b1;
      end else if (line_in_reset) begin
        line_soft_request <= 1'b0;
      end
      if (write_start && (domain == DOMAIN_RING) && (local_addr == 8'h02) && data[1]) begin
        sys_soft_request <= 1'b1;
      end else if (sys_in_reset) begin
        sys_soft_request <= 1'b0;
      end
    end
  end

  // Domain reset states
  sync_bit u_sync_line_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (line_ready),
    .q     (line_ready_seen)
  );

  sync_bit u_sync_sys_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sys_ready),
    .q     (sys_ready_seen)
  );

  assign line_in_reset = !line_ready_seen;
  assign sys_in_reset  = !sys_ready_seen;

  // Handshakes with the line and system domains
  ring_channel u_line_channel (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .launch       (line_launch),
    .launch_write (write_start),
    .launch_addr  (write_start ? local_addr : request_now[7:0]),
    .launch_wdata (data),
    .deadline     (line_deadline),
    .ready        (line_channel_ready),
    .complete     (line_complete),
    .cancelled    (line_cancelled),
    .req          (line_req),
    .bus_write    (line_write),
    .bus_commit   (line_commit),
    .bus_addr     (line_addr),
    .bus_wdata    (line_wdata),
    .ack          (line_ack)
  );

  ring_channel u_sys_channel (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .launch       (sys_launch),
    .launch_write (write_start),
    .launch_addr  (write_start ? local_addr : request_now[7:0]),
    .launch_wdata (data),
    .deadline     (sys_deadline),
    .ready        (sys_channel_ready),
    .complete     (sys_complete),
    .cancelled    (sys_cancelled),
    .req          (sys_req),
    .bus_write    (sys_write),
    .bus_commit   (sys_commit),
    .bus_addr     (sys_addr),
    .bus_wdata    (sys_wdata),
    .ack          (sys_ack)
  );

  // Build the forwarded bit
  // The bit leaving the delay line entered four positions before the current one.
  assign out_crc_field = in_frame && (((position >= 7'd5) && (position <= 7'd20)) ||
                                      ((position >= 7'd29) && (position <= 7'd60)));

  always_comb begin
    out_bit = pipe[3];
    if (!in_frame || (position < 7'd4)) begin
      out_bit = 1'b1;
    end else if ((position >= 7'd5) && (position <= 7'd8)) begin
      out_bit = hop_shift[3];
    end else if ((position >= 7'd29) && (position <= 7'd60) && insert) begin
      out_bit = data[31];
    end else if ((position >= 7'd61) && (position <= 7'd68)) begin
      out_bit = pipe[3] ^ diff_crc[7];
    end else if ((position >= 7'd77) && execute) begin
      out_bit = (position == 7'd77) ? status[1] : status[0];
    end
  end

  // Track the CRC of the bits changed on the way through
  assign diff_bit = out_bit ^ pipe[3];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      diff_crc <= '0;
    end else begin
      if (frame_start) begin
        diff_crc <= '0;
      end else if (out_crc_field) begin
        diff_crc <= {diff_crc[6:0], 1'b0} ^ ((diff_crc[7] ^ diff_bit) ? 8'h07 : 8'h00);
      end else if (in_frame && (position >= 7'd61) && (position <= 7'd68)) begin
        diff_crc <= {diff_crc[6:0], 1'b0};
      end
    end
  end

  // Launch the output, resting and resetting at one
  // The second stage makes the latency six edges, from the edge that samples
  // a bit on ring_in to the edge that launches it on ring_out.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_early_n <= 1'b0;
      out_n <= 1'b0;
    end else begin
      out_early_n <= ~out_bit;
      out_n <= out_early_n;
    end
  end

  assign ring_out = ~out_n;

endmodule
