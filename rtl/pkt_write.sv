// Packet buffer writer

module pkt_write #(
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int LENGTH_WIDTH = 13,
  parameter int MAX_LEN_RESET = 5888,
  parameter int MAX_LEN_CEILING = 8195,
  parameter int FCS_WORD_STORED = 1,
  parameter int BANK_READ_CYCLES = 1
) (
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
  input  logic [BUFFER_ADDRESS_WIDTH:0] pb_free_ptr,
  input  logic        df_full,
  input  logic        pbw_wait,

  output logic        pbw_en,
  output logic [BUFFER_ADDRESS_WIDTH-1:0] pbw_addr,
  output logic [63:0] pbw_data,
  output logic [1:0]  pbw_staged_bank,
  output logic [BUFFER_ADDRESS_WIDTH:0] pb_wr_ptr,
  output logic        df_push,
  output logic [15:0] df_desc,

  output logic        ev_rx_good,
  output logic [LENGTH_WIDTH-1:0] ev_rx_bytes,
  output logic        ev_rx_fcs_err,
  output logic        ev_rx_abort,
  output logic [1:0]  ev_rx_runt,
  output logic        ev_rx_giant,
  output logic        ev_drop_buf_full,
  output logic        ev_drop_desc_full,
  output logic        ev_rx_fwd_err,
  output logic [1:0]  ev_rx_frames
);

  // Bounds the descriptor can carry: L - 4 in LENGTH_WIDTH bits
  localparam logic [13:0] LENGTH_FLOOR = 14'd4;
  localparam logic [13:0] LENGTH_CEILING = 14'(MAX_LEN_CEILING);
  localparam int POINTER_WIDTH = BUFFER_ADDRESS_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] BUFFER_WORDS = POINTER_WIDTH'(1) << BUFFER_ADDRESS_WIDTH;

  logic [13:0] min_limit;
  logic [13:0] max_limit;

  logic [31:0] half_data;
  logic        half_valid;
  logic [LENGTH_WIDTH:0] length;
  logic [LENGTH_WIDTH+1:0] length_sum;
  logic [LENGTH_WIDTH:0] length_after;
  logic        length_giant;
  logic        frame_giant;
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
  logic [LENGTH_WIDTH-1:0] stage_length;
  logic        stage_giant;
  logic        stage_short;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_one;
  logic [POINTER_WIDTH-1:0] write_pointer_two;
  logic [POINTER_WIDTH-1:0] write_pointer_done;
  logic [POINTER_WIDTH-1:0] free_limit;
  logic [POINTER_WIDTH-1:0] free_limit_less;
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
  logic [LENGTH_WIDTH-1:0] stored_length;
  logic [LENGTH_WIDTH-1:0] counted_length;
  logic        fcs_word;
  logic        first_kept;
  logic        second_kept;

  logic        staged_valid;
  logic [BUFFER_ADDRESS_WIDTH-1:0] staged_address;
  logic [63:0] staged_data;
  logic        port_hold;

  logic [LENGTH_WIDTH:0] descriptor_fields;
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
      max_limit <= 14'(MAX_LEN_RESET);
    end else begin
      min_limit <= (cfg_min_len < LENGTH_FLOOR) ? LENGTH_FLOOR : cfg_min_len;
      max_limit <= (cfg_max_len > LENGTH_CEILING) ? LENGTH_CEILING : cfg_max_len;
    end
  end

  // Count the frame length
  assign length_sum = {1'b0, length} + {{(LENGTH_WIDTH - 1){1'b0}}, word_tail_count};
  assign length_after = length_sum[LENGTH_WIDTH+1] ? '1 : length_sum[LENGTH_WIDTH:0];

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
        length <= {{(LENGTH_WIDTH - 1){1'b0}}, word_head_count};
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

  // Hold a giant until its frame ends
  // A MAX_LEN raised above the length must not clear the decision, or the writer
  // would resume where it stopped and the frame's end would see no giant.
  assign length_giant = length_after > (LENGTH_WIDTH + 1)'(max_limit);

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      frame_giant <= 1'b0;
    end else if (word_valid) begin
      frame_giant <= (frame_giant | length_giant) & ~(word_end | word_head_start);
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
      stage_length <= length_after[LENGTH_WIDTH-1:0];
      stage_giant <= length_giant | frame_giant;
      stage_short <= length_after < (LENGTH_WIDTH + 1)'(min_limit);
    end
  end

  // Track buffer room from the reader's free pointer
  // The limit is the free pointer plus the buffer's words; the registered copy only
  // lags the reader, so room is never overstated. Both copies change only when
  // the reader frees words.
  assign free_load = (pb_free_ptr ^ BUFFER_WORDS) != free_limit;

  clock_gate u_free_gate (
    .clk     (sys_clk),
    .en      (free_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      free_limit <= BUFFER_WORDS;
      free_limit_less <= BUFFER_WORDS - POINTER_WIDTH'(1);
    end else begin
      free_limit <= pb_free_ptr ^ BUFFER_WORDS;
      free_limit_less <= (pb_free_ptr ^ BUFFER_WORDS) - POINTER_WIDTH'(1);
    end
  end

  // Leave out a last word that would hold FCS bytes alone
  // Such a word starts at or after byte L - 4, which happens when L mod 8 is 1 to 4.
  // It is always the frame's last word, and it comes with the frame's end.
  if (FCS_WORD_STORED != 0) begin : g_fcs_word_stored
    assign fcs_word = 1'b0;
  end else begin : g_fcs_word_left
    assign fcs_word = stage_end & (stage_length[2:0] != 3'd0) & (stage_length[2:0] <= 3'd4);
  end

  assign first_kept = stage_first_valid & ~(fcs_word & ~stage_second_valid);
  assign second_kept = stage_second_valid & ~fcs_word;

  assign write_pointer_one = write_pointer + POINTER_WIDTH'(1);
  assign write_pointer_two = write_pointer + POINTER_WIDTH'(2);
  assign room_one = write_pointer != free_limit;
  assign room_two = room_one & (write_pointer != free_limit_less);
  assign room_ok = second_kept ? room_two : (~first_kept | room_one);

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
  assign write_first = write_enable & first_kept;
  assign write_second = write_enable & second_kept;
  assign write_pointer_done = write_second ? write_pointer_two
                            : (write_first ? write_pointer_one : write_pointer);
  assign stored_length = stage_length - LENGTH_WIDTH'(4);

  // Give the length with every outcome that counts bytes
  assign counted_length = (stage_end & (end_good | end_forward | end_fcs_error | end_no_buffer
                                        | end_no_descriptor)) ? stored_length : '0;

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

  // Hold the write port while its bank is in the second cycle of a read
  if (BANK_READ_CYCLES == 2) begin : g_port_hold
    assign port_hold = pbw_wait;
    assign pbw_staged_bank = {staged_valid & staged_address[0], staged_valid & ~staged_address[0]};

    // A write waits at most one cycle, and the staged word then goes in the next one,
    // so a word never arrives while the port waits and the staging entry is full.
    a_staging_room : assert property (@(posedge sys_clk) disable iff (!sys_rst_n)
      port_hold && staged_valid |-> !write_first && !write_second)
      else $error("packet writer: a word arrived with the port waiting and the staging entry full");
  end else begin : g_port_free
    assign port_hold = 1'b0;
    assign pbw_staged_bank = 2'b00;
  end

  // Stage a second write
  // Two writes come only at a frame end, and the cycle after it has at most
  // one, so a single staging entry is enough. It also takes the next word while
  // the port waits for its bank.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pbw_en <= 1'b0;
      staged_valid <= 1'b0;
      staged_address <= '0;
      staged_data <= '0;
    end else begin
      if (port_hold) begin
        pbw_en <= 1'b1;
        if (!staged_valid) begin
          staged_valid <= write_first;
          staged_address <= write_pointer[BUFFER_ADDRESS_WIDTH-1:0];
          staged_data <= stage_first_data;
        end
      end else if (staged_valid) begin
        pbw_en <= 1'b1;
        staged_valid <= write_first;
        staged_address <= write_pointer[BUFFER_ADDRESS_WIDTH-1:0];
        staged_data <= stage_first_data;
      end else begin
        pbw_en <= write_first;
        staged_valid <= write_second;
        staged_address <= write_pointer_one[BUFFER_ADDRESS_WIDTH-1:0];
        staged_data <= {stage_second_data, 40'h0};
      end
    end
  end

  // Clock the write port's address and data only for a write
  assign port_load = (staged_valid | write_first) & ~port_hold;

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
      pbw_addr <= write_pointer[BUFFER_ADDRESS_WIDTH-1:0];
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

  assign df_desc = {{(15 - LENGTH_WIDTH){1'b0}}, descriptor_fields};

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

  // Count frame ends, up to two a cycle
  // A frame inside one word arrives with the end of another, so both can
  // count in the same cycle.
  assign frame_count = {1'b0, stage_end} + {1'b0, stage_runt};
  assign runt_count = {1'b0, stage_end & end_runt} + {1'b0, stage_runt};

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      ev_rx_frames <= '0;
      ev_rx_runt <= '0;
    end else begin
      ev_rx_frames <= frame_count;
      ev_rx_runt <= runt_count;
    end
  end

endmodule
