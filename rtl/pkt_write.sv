// Packet buffer writer

module pkt_write (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [1:0]  word_count,
  input  logic [31:0] word_first,
  input  logic [23:0] word_second,
  input  logic        word_end,
  input  logic        word_abort,
  input  logic [2:0]  word_tail_count,
  input  logic        word_head_start,
  input  logic [1:0]  word_head_count,
  input  logic        word_runt,

  input  logic        fcs_end,
  input  logic        fcs_good,

  input  logic        cfg_fwd_err,
  input  logic [13:0] cfg_min_len,
  input  logic [13:0] cfg_max_len,
  input  logic [11:0] pb_free_ptr,
  input  logic        df_full,

  output logic        pbw_en,
  output logic [10:0] pbw_addr,
  output logic [63:0] pbw_data,
  output logic [11:0] pb_wr_ptr,
  output logic        df_push,
  output logic [15:0] df_desc,

  output logic        ev_rx_good,
  output logic [12:0] ev_rx_bytes,
  output logic        ev_rx_fcs_err,
  output logic        ev_rx_abort,
  output logic        ev_rx_runt,
  output logic        ev_rx_giant,
  output logic        ev_drop_buf_full,
  output logic        ev_drop_desc_full,
  output logic        ev_rx_fwd_err,
  output logic        ev_rx_frames
);

  // Bounds the descriptor can carry: L - 4 in 13 bits
  localparam logic [13:0] LENGTH_FLOOR = 14'd4;
  localparam logic [13:0] LENGTH_CEILING = 14'd8195;

  logic [13:0] min_limit;
  logic [13:0] max_limit;

  logic [31:0] half_data;
  logic        half_valid;
  logic [13:0] length;
  logic [14:0] length_sum;
  logic [13:0] length_after;
  logic        first_valid;
  logic [63:0] first_data;
  logic        second_valid;
  logic [23:0] second_data;

  logic        stage_valid;
  logic        stage_end;
  logic        stage_abort;
  logic        stage_runt;
  logic        stage_first_valid;
  logic [63:0] stage_first_data;
  logic        stage_second_valid;
  logic [23:0] stage_second_data;
  logic [12:0] stage_length;
  logic        stage_giant;
  logic        stage_short;

  logic [11:0] write_pointer;
  logic [11:0] write_pointer_one;
  logic [11:0] write_pointer_two;
  logic [11:0] write_pointer_done;
  logic [11:0] free_limit;
  logic [11:0] free_limit_less;
  logic        room_lost;
  logic        room_one;
  logic        room_two;
  logic        room_ok;
  logic        fcs_bad;
  logic        end_giant;
  logic        end_abort;
  logic        end_runt;
  logic        end_no_buffer;
  logic        end_fcs_error;
  logic        end_no_descriptor;
  logic        end_forward;
  logic        end_good;
  logic        store;
  logic        write_enable;
  logic        write_first;
  logic        write_second;
  logic [12:0] stored_length;
  logic [12:0] counted_length;

  logic        staged_valid;
  logic [10:0] staged_address;
  logic [63:0] staged_data;

  logic [13:0] descriptor_fields;
  logic [1:0]  frame_count;
  logic [1:0]  runt_count;

  logic        limit_load;
  logic        limit_clk;
  logic        half_load;
  logic        half_clk;
  logic        free_load;
  logic        free_clk;
  logic        port_load;
  logic        port_clk;
  logic        store_clk;

  // Clamp the length limits
  // A limit always holds a clamped value, so while both settings equal their
  // limits the load would change nothing, and the clock stops.
  assign limit_load = (cfg_min_len != min_limit) || (cfg_max_len != max_limit);

  clock_gate u_limit_gate (
    .clk     (sys_clk),
    .en      (limit_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      min_limit <= 14'd8;
      max_limit <= 14'd5888;
    end else begin
      min_limit <= (cfg_min_len < LENGTH_FLOOR) ? LENGTH_FLOOR : cfg_min_len;
      max_limit <= (cfg_max_len > LENGTH_CEILING) ? LENGTH_CEILING : cfg_max_len;
    end
  end

  // Count the frame length
  assign length_sum = {1'b0, length} + {12'd0, word_tail_count};
  assign length_after = length_sum[14] ? 14'h3FFF : length_sum[13:0];

  // Pair 32-bit words into 64-bit words
  // Two words come only with a frame end. With a pending half they give two
  // 64-bit words, and the second holds at most three bytes.
  always_comb begin
    first_valid = 1'b0;
    first_data = {word_first, word_second, 8'h00};
    second_valid = 1'b0;
    second_data = word_second;
    if (word_valid) begin
      case ({half_valid, word_count})
        3'b0_01: begin
          first_valid = word_end;
          first_data = {word_first, 32'h0};
        end
        3'b0_10: begin
          first_valid = 1'b1;
        end
        3'b1_00: begin
          first_valid = word_end;
          first_data = {half_data, 32'h0};
        end
        3'b1_01: begin
          first_valid = 1'b1;
          first_data = {half_data, word_first};
        end
        3'b1_10: begin
          first_valid = 1'b1;
          first_data = {half_data, word_first};
          second_valid = 1'b1;
        end
        default: begin
          first_valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      half_valid <= 1'b0;
      length <= '0;
    end else if (word_valid) begin
      if (word_end) begin
        half_valid <= 1'b0;
      end else if (word_count == 2'd1) begin
        half_valid <= ~half_valid;
      end
      if (word_end | word_head_start) begin
        length <= {12'd0, word_head_count};
      end else begin
        length <= length_after;
      end
    end
  end

  // Keep the first word of a pair on its own gated clock
  assign half_load = word_valid && !word_end && (word_count == 2'd1) && !half_valid;

  clock_gate u_half_gate (
    .clk     (sys_clk),
    .en      (half_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      half_data <= '0;
    end else begin
      half_data <= word_first;
    end
  end

  // Register the paired words and length checks
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
      stage_abort <= 1'b0;
      stage_runt <= 1'b0;
      stage_first_valid <= 1'b0;
      stage_first_data <= '0;
      stage_second_valid <= 1'b0;
      stage_second_data <= '0;
      stage_length <= '0;
      stage_giant <= 1'b0;
      stage_short <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      stage_end <= word_valid & word_end;
      stage_abort <= word_abort;
      stage_runt <= word_valid & word_runt;
      stage_first_valid <= first_valid;
      stage_first_data <= first_data;
      stage_second_valid <= second_valid;
      stage_second_data <= second_data;
      stage_length <= length_after[12:0];
      stage_giant <= length_after > max_limit;
      stage_short <= length_after < min_limit;
    end
  end

  // Track buffer room from the reader's free pointer
  // The limit is the free pointer plus 2048 words; the registered copy only
  // lags the reader, so room is never overstated. Both copies change only when
  // the reader frees words.
  assign free_load = (pb_free_ptr ^ 12'h800) != free_limit;

  clock_gate u_free_gate (
    .clk     (sys_clk),
    .en      (free_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      free_limit <= 12'h800;
      free_limit_less <= 12'h7FF;
    end else begin
      free_limit <= pb_free_ptr ^ 12'h800;
      free_limit_less <= (pb_free_ptr ^ 12'h800) - 12'd1;
    end
  end

  assign write_pointer_one = write_pointer + 12'd1;
  assign write_pointer_two = write_pointer + 12'd2;
  assign room_one = write_pointer != free_limit;
  assign room_two = room_one & (write_pointer != free_limit_less);
  assign room_ok = stage_second_valid ? room_two : (~stage_first_valid | room_one);

  // Decide the frame outcome
  // The first reason in this order is counted: giant, abort, runt, no buffer
  // room, bad FCS (when not forwarded), no descriptor room.
  assign fcs_bad = ~(fcs_end & fcs_good);
  assign end_giant = stage_giant;
  assign end_abort = ~stage_giant & stage_abort;
  assign end_runt = ~stage_giant & ~stage_abort & stage_short;
  assign end_no_buffer = ~stage_giant & ~stage_abort & ~stage_short & (room_lost | ~room_ok);
  assign end_fcs_error = ~stage_giant & ~stage_abort & ~stage_short & ~room_lost & room_ok
                       & fcs_bad & ~cfg_fwd_err;
  assign end_no_descriptor = ~stage_giant & ~stage_abort & ~stage_short & ~room_lost & room_ok
                           & ~(fcs_bad & ~cfg_fwd_err) & df_full;
  assign end_forward = ~stage_giant & ~stage_abort & ~stage_short & ~room_lost & room_ok
                     & fcs_bad & cfg_fwd_err & ~df_full;
  assign end_good = ~stage_giant & ~stage_abort & ~stage_short & ~room_lost & room_ok
                  & ~fcs_bad & ~df_full;
  assign store = stage_end & (end_forward | end_good);

  // Write while the frame is kept
  assign write_enable = stage_end ? store : (~stage_giant & ~room_lost & room_ok);
  assign write_first = write_enable & stage_first_valid;
  assign write_second = write_enable & stage_second_valid;
  assign write_pointer_done = write_second ? write_pointer_two
                            : (write_first ? write_pointer_one : write_pointer);
  assign stored_length = stage_length - 13'd4;

  // Give the length with every outcome that counts bytes
  assign counted_length = (stage_end & (end_good | end_forward | end_fcs_error | end_no_buffer
                                        | end_no_descriptor)) ? stored_length : 13'd0;

  // Step the write pointers
  // A frame always starts at the committed pointer, so a dropped frame
  // rewinds to it and a stored one moves it past its last word.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      write_pointer <= '0;
      room_lost <= 1'b0;
    end else if (stage_valid) begin
      if (stage_end) begin
        room_lost <= 1'b0;
        if (store) begin
          write_pointer <= write_pointer_done;
        end else begin
          write_pointer <= pb_wr_ptr;
        end
      end else begin
        room_lost <= room_lost | (~stage_giant & ~room_ok);
        write_pointer <= write_pointer_done;
      end
    end
  end

  // Commit a stored frame's end pointer and descriptor
  clock_gate u_store_gate (
    .clk     (sys_clk),
    .en      (store || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pb_wr_ptr <= '0;
      descriptor_fields <= '0;
    end else begin
      pb_wr_ptr <= write_pointer_done;
      descriptor_fields <= {fcs_bad, stored_length};
    end
  end

  // Stage the second write of a frame end
  // Two writes come only at a frame end, and the cycle after it has at most
  // one, so a single staging entry is enough.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pbw_en <= 1'b0;
      staged_valid <= 1'b0;
      staged_address <= '0;
      staged_data <= '0;
    end else begin
      if (staged_valid) begin
        pbw_en <= 1'b1;
        staged_valid <= write_first;
        staged_address <= write_pointer[10:0];
        staged_data <= stage_first_data;
      end else begin
        pbw_en <= write_first;
        staged_valid <= write_second;
        staged_address <= write_pointer_one[10:0];
        staged_data <= {stage_second_data, 40'h0};
      end
    end
  end

  // Clock the write port's address and data only for a write
  assign port_load = staged_valid | write_first;

  clock_gate u_port_gate (
    .clk     (sys_clk),
    .en      (port_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pbw_addr <= '0;
      pbw_data <= '0;
    end else if (staged_valid) begin
      pbw_addr <= staged_address;
      pbw_data <= staged_data;
    end else begin
      pbw_addr <= write_pointer[10:0];
      pbw_data <= stage_first_data;
    end
  end

  // Push the descriptor
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      df_push <= 1'b0;
    end else begin
      df_push <= store;
    end
  end

  assign df_desc = {2'b00, descriptor_fields};

  // Report the frame outcome
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      ev_rx_good <= 1'b0;
      ev_rx_bytes <= '0;
      ev_rx_fcs_err <= 1'b0;
      ev_rx_abort <= 1'b0;
      ev_rx_giant <= 1'b0;
      ev_drop_buf_full <= 1'b0;
      ev_drop_desc_full <= 1'b0;
      ev_rx_fwd_err <= 1'b0;
    end else begin
      ev_rx_good <= stage_end & end_good;
      ev_rx_bytes <= counted_length;
      ev_rx_fcs_err <= stage_end & end_fcs_error;
      ev_rx_abort <= stage_end & end_abort;
      ev_rx_giant <= stage_end & end_giant;
      ev_drop_buf_full <= stage_end & end_no_buffer;
      ev_drop_desc_full <= stage_end & end_no_descriptor;
      ev_rx_fwd_err <= stage_end & end_forward;
    end
  end

  // Pace frame and runt counts
  // A frame inside one word arrives with the end of another, so both can
  // count in the same cycle.
  assign frame_count = {1'b0, stage_end} + {1'b0, stage_runt};
  assign runt_count = {1'b0, stage_end & end_runt} + {1'b0, stage_runt};

  pos_event_pacer #(
    .WIDTH (4)
  ) u_frame_pacer (
    .sys_clk   (sys_clk),
    .sys_rst_n (sys_rst_n),
    .count     (frame_count),
    .pulse     (ev_rx_frames)
  );

  pos_event_pacer #(
    .WIDTH (4)
  ) u_runt_pacer (
    .sys_clk   (sys_clk),
    .sys_rst_n (sys_rst_n),
    .count     (runt_count),
    .pulse     (ev_rx_runt)
  );

endmodule
