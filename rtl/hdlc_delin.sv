// HDLC frame delineation and byte compaction

module hdlc_delin (
  input  logic        sys_clk,
  input  logic        sys_rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        in_flush,

  output logic        segment_valid,
  output logic [31:0] segment_tail_data,
  output logic [2:0]  segment_tail_count,
  output logic        segment_tail_end,
  output logic [23:0] segment_head_data,
  output logic [1:0]  segment_head_count,
  output logic        segment_head_start,

  output logic        word_valid,
  output logic [1:0]  word_count,
  output logic [31:0] word_first,
  output logic [23:0] word_second,
  output logic        word_end,
  output logic        word_abort,
  output logic [2:0]  word_tail_count,
  output logic        word_head_start,
  output logic [1:0]  word_head_count,
  output logic        word_runt,

  output logic [1:0]  ev_rx_escape
);

  // Byte k of a word is in_word[31-8k -: 8], the k-th byte in time; every
  // four-bit mask below is indexed by k.
  logic [7:0]  line_byte [4];
  logic [3:0]  is_flag;
  logic [3:0]  is_control;
  logic [3:0]  escaped;
  logic [3:0]  escape_start;
  logic [3:0]  flag_before;
  logic [3:0]  flag_after;
  logic [3:0]  in_tail;
  logic [3:0]  in_head;
  logic [3:0]  in_middle;
  logic [3:0]  payload;
  logic [3:0]  counted_escape;
  logic [31:0] unescaped;
  logic        any_flag;
  logic        first_flag_escaped;
  logic        tail_end;
  logic [1:0]  escape_count;

  logic        hunting;
  logic        escape_pending;
  logic        frame_has_bytes;

  logic        class_valid;
  logic [31:0] class_value;
  logic [3:0]  class_tail_keep;
  logic [3:1]  class_head_keep;
  logic        class_tail_end;
  logic        class_abort;
  logic        class_head_start;
  logic        class_runt;
  logic [1:0]  class_escapes;

  logic [1:0]  tail_position [4];
  logic [1:0]  head_position [1:3];
  logic [7:0]  class_byte [4];
  logic [7:0]  tail_byte [4];
  logic [7:0]  head_byte [3];
  logic [31:0] tail_packed;
  logic [23:0] head_packed;
  logic [2:0]  tail_count;
  logic [1:0]  head_count;
  logic        segment_abort;
  logic        segment_runt;

  logic [23:0] pending;
  logic [1:0]  fill;
  logic [55:0] merged;
  logic [2:0]  total;
  logic        total_full;
  logic [23:0] rest;
  logic        rest_any;

  // Classify bytes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      line_byte[k] = in_word[31 - 8 * k -: 8];
      is_flag[k] = line_byte[k] == 8'h7E;
      is_control[k] = line_byte[k] == 8'h7D;
    end
  end

  // Resolve escapes along the word
  // A 0x7D that is itself escaped escapes nothing; the last one of a word
  // escapes the first byte of the next.
  always_comb begin
    escaped[0] = escape_pending;
    escape_start[0] = is_control[0] & ~escaped[0];
    escaped[1] = escape_start[0];
    escape_start[1] = is_control[1] & ~escaped[1];
    escaped[2] = escape_start[1];
    escape_start[2] = is_control[2] & ~escaped[2];
    escaped[3] = escape_start[2];
    escape_start[3] = is_control[3] & ~escaped[3];
  end

  // Split the word at its flags
  // Bytes between two flags of one word form a frame that is counted as a
  // runt and dropped here. The flag that ends an abort also opens a frame.
  always_comb begin
    flag_before[0] = 1'b0;
    flag_before[1] = is_flag[0];
    flag_before[2] = is_flag[0] | is_flag[1];
    flag_before[3] = is_flag[0] | is_flag[1] | is_flag[2];
    flag_after[0] = is_flag[1] | is_flag[2] | is_flag[3];
    flag_after[1] = is_flag[2] | is_flag[3];
    flag_after[2] = is_flag[3];
    flag_after[3] = 1'b0;
    in_tail = ~flag_before & ~is_flag;
    in_head = flag_before & ~is_flag & ~flag_after;
    in_middle = flag_before & ~is_flag & flag_after;
    payload = ~is_flag & ~escape_start;
    any_flag = |is_flag;
    first_flag_escaped = |(is_flag & ~flag_before & escaped);
    counted_escape = escaped & ~is_flag & ~(in_tail & {4{hunting}});
    for (int k = 0; k < 4; k++) begin
      unescaped[31 - 8 * k -: 8] = line_byte[k] ^ {2'b00, escaped[k], 5'b00000};
    end
  end

  assign tail_end = ~hunting & any_flag & (frame_has_bytes | (|in_tail));
  assign escape_count = {1'b0, counted_escape[0]} + {1'b0, counted_escape[1]}
                      + {1'b0, counted_escape[2]} + {1'b0, counted_escape[3]};

  // Track the frame state
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      hunting <= 1'b1;
      escape_pending <= 1'b0;
      frame_has_bytes <= 1'b0;
    end else if (in_flush) begin
      hunting <= 1'b1;
      escape_pending <= 1'b0;
      frame_has_bytes <= 1'b0;
    end else if (in_valid) begin
      hunting <= hunting & ~any_flag;
      escape_pending <= escape_start[3];
      if (any_flag) begin
        frame_has_bytes <= |in_head;
      end else begin
        frame_has_bytes <= ~hunting & (frame_has_bytes | (|in_tail));
      end
    end
  end

  // Register the classified word
  // A flush ends a frame that holds bytes as an abort, and the word that
  // comes with it is dropped.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      class_valid <= 1'b0;
      class_value <= '0;
      class_tail_keep <= '0;
      class_head_keep <= '0;
      class_tail_end <= 1'b0;
      class_abort <= 1'b0;
      class_head_start <= 1'b0;
      class_runt <= 1'b0;
      class_escapes <= '0;
    end else begin
      class_valid <= in_valid | in_flush;
      class_value <= unescaped;
      if (in_flush) begin
        class_tail_keep <= '0;
        class_head_keep <= '0;
        class_tail_end <= ~hunting & frame_has_bytes;
        class_abort <= 1'b1;
        class_head_start <= 1'b0;
        class_runt <= 1'b0;
        class_escapes <= '0;
      end else if (in_valid) begin
        class_tail_keep <= in_tail & payload & {4{~hunting}};
        class_head_keep <= in_head[3:1] & payload[3:1];
        class_tail_end <= tail_end;
        class_abort <= first_flag_escaped;
        class_head_start <= any_flag;
        class_runt <= |in_middle;
        class_escapes <= escape_count;
      end else begin
        class_tail_keep <= '0;
        class_head_keep <= '0;
        class_tail_end <= 1'b0;
        class_abort <= 1'b0;
        class_head_start <= 1'b0;
        class_runt <= 1'b0;
        class_escapes <= '0;
      end
    end
  end

  // Count escapes
  // A word can remove two escapes, so the count goes out as 0 to 2.
  assign ev_rx_escape = class_escapes;

  // Pack tail and head bytes to the left
  always_comb begin
    tail_position[0] = 2'd0;
    for (int k = 1; k < 4; k++) begin
      tail_position[k] = tail_position[k-1] + {1'b0, class_tail_keep[k-1]};
    end
    head_position[1] = 2'd0;
    for (int k = 2; k < 4; k++) begin
      head_position[k] = head_position[k-1] + {1'b0, class_head_keep[k-1]};
    end
    for (int k = 0; k < 4; k++) begin
      class_byte[k] = class_value[31 - 8 * k -: 8];
    end
    for (int j = 0; j < 4; j++) begin
      tail_byte[j] = 8'h00;
      for (int k = j; k < 4; k++) begin
        if (class_tail_keep[k] && tail_position[k] == j[1:0]) begin
          tail_byte[j] = tail_byte[j] | class_byte[k];
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      head_byte[j] = 8'h00;
      for (int k = j + 1; k < 4; k++) begin
        if (class_head_keep[k] && head_position[k] == j[1:0]) begin
          head_byte[j] = head_byte[j] | class_byte[k];
        end
      end
    end
    tail_packed = {tail_byte[0], tail_byte[1], tail_byte[2], tail_byte[3]};
    head_packed = {head_byte[0], head_byte[1], head_byte[2]};
    tail_count = {2'b00, class_tail_keep[0]} + {2'b00, class_tail_keep[1]}
               + {2'b00, class_tail_keep[2]} + {2'b00, class_tail_keep[3]};
    head_count = {1'b0, class_head_keep[1]} + {1'b0, class_head_keep[2]}
               + {1'b0, class_head_keep[3]};
  end

  // Register the segments
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      segment_valid <= 1'b0;
      segment_tail_data <= '0;
      segment_tail_count <= '0;
      segment_tail_end <= 1'b0;
      segment_head_data <= '0;
      segment_head_count <= '0;
      segment_head_start <= 1'b0;
      segment_abort <= 1'b0;
      segment_runt <= 1'b0;
    end else begin
      segment_valid <= class_valid;
      segment_tail_data <= tail_packed;
      segment_tail_count <= tail_count;
      segment_tail_end <= class_tail_end;
      segment_head_data <= head_packed;
      segment_head_count <= head_count;
      segment_head_start <= class_head_start;
      segment_abort <= class_abort;
      segment_runt <= class_runt;
    end
  end

  // Append the tail to the pending bytes
  assign merged = {pending, 32'h0} | ({segment_tail_data, 24'h0} >> {fill, 3'b000});
  assign total = {1'b0, fill} + segment_tail_count;
  assign total_full = total[2];
  assign rest = total_full ? merged[23:0] : merged[55:32];
  assign rest_any = total[1:0] != 2'd0;

  // Keep the fill offset
  // A new frame starts its bytes at offset zero, so the head replaces what
  // is pending once the old frame has ended.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pending <= '0;
      fill <= '0;
    end else if (segment_valid) begin
      if (segment_tail_end | segment_head_start) begin
        pending <= segment_head_data;
        fill <= segment_head_count;
      end else begin
        pending <= rest;
        fill <= total[1:0];
      end
    end
  end

  // Register the compacted words
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      word_valid <= 1'b0;
      word_count <= '0;
      word_first <= '0;
      word_second <= '0;
      word_end <= 1'b0;
      word_abort <= 1'b0;
      word_tail_count <= '0;
      word_head_start <= 1'b0;
      word_head_count <= '0;
      word_runt <= 1'b0;
    end else begin
      word_valid <= segment_valid;
      word_first <= merged[55:24];
      word_second <= rest;
      if (segment_tail_end) begin
        word_count <= {1'b0, total_full} + {1'b0, rest_any};
      end else begin
        word_count <= {1'b0, total_full};
      end
      word_end <= segment_tail_end;
      word_abort <= segment_abort & segment_tail_end;
      word_tail_count <= segment_tail_count;
      word_head_start <= segment_head_start;
      word_head_count <= segment_head_count;
      word_runt <= segment_runt;
    end
  end

endmodule
