// Elastic store reader to frame delineation

module flush_path (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        sys_pad_rst_n,
  input  logic [8:0]  es_wr_gray,
  input  logic        line_in_reset_s,
  input  logic [63:0] es_rd_data,
  input  logic        descramble_enable,
  output logic        es_rd_en,
  output logic [7:0]  es_rd_addr,
  output logic [8:0]  es_rd_gray,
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

  logic        es_valid;
  logic [31:0] es_word;
  logic        es_flush;
  logic        clear_valid;
  logic [31:0] clear_word;
  logic        clear_flush;

  es_read u_es_read (
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n),
    .sys_pad_rst_n   (sys_pad_rst_n),
    .es_wr_gray      (es_wr_gray),
    .line_in_reset_s (line_in_reset_s),
    .es_rd_data      (es_rd_data),
    .es_rd_en        (es_rd_en),
    .es_rd_addr      (es_rd_addr),
    .es_rd_gray      (es_rd_gray),
    .es_valid        (es_valid),
    .es_word         (es_word),
    .es_flush        (es_flush)
  );

  pos_descramble u_pos_descramble (
    .sys_clk           (sys_clk),
    .sys_rst_n         (sys_rst_n),
    .descramble_enable (descramble_enable),
    .in_valid          (es_valid),
    .in_word           (es_word),
    .in_flush          (es_flush),
    .out_valid         (clear_valid),
    .out_word          (clear_word),
    .out_flush         (clear_flush)
  );

  hdlc_delin u_hdlc_delin (
    .sys_clk            (sys_clk),
    .sys_rst_n          (sys_rst_n),
    .in_valid           (clear_valid),
    .in_word            (clear_word),
    .in_flush           (clear_flush),
    .segment_valid      (segment_valid),
    .segment_tail_data  (segment_tail_data),
    .segment_tail_count (segment_tail_count),
    .segment_tail_end   (segment_tail_end),
    .segment_head_data  (segment_head_data),
    .segment_head_count (segment_head_count),
    .segment_head_start (segment_head_start),
    .word_valid         (word_valid),
    .word_count         (word_count),
    .word_first         (word_first),
    .word_second        (word_second),
    .word_end           (word_end),
    .word_abort         (word_abort),
    .word_tail_count    (word_tail_count),
    .word_head_start    (word_head_start),
    .word_head_count    (word_head_count),
    .word_runt          (word_runt),
    .ev_rx_escape       (ev_rx_escape)
  );

endmodule
