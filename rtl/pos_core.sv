// POS receive engine

module pos_core #(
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

  input  logic        es_valid,
  input  logic [31:0] es_word,
  input  logic        es_flush,

  input  logic        cfg_pos_descramble_en,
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
  output logic [1:0]  ev_rx_escape,
  output logic [1:0]  ev_rx_frames
);

  logic        clear_valid;
  logic [31:0] clear_word;
  logic        clear_flush;

  logic        segment_valid;
  logic [31:0] segment_tail_data;
  logic [2:0]  segment_tail_count;
  logic        segment_tail_end;
  logic [23:0] segment_head_data;
  logic [1:0]  segment_head_count;
  logic        segment_head_start;

  logic        word_valid;
  logic [1:0]  word_count;
  logic [31:0] word_first;
  logic [23:0] word_second;
  logic        word_end;
  logic        word_abort;
  logic [2:0]  word_tail_count;
  logic        word_head_start;
  logic [1:0]  word_head_count;
  logic        word_runt;

  logic        fcs_end;
  logic        fcs_good;

  // Descramble the payload
  pos_descramble u_pos_descramble (
    .sys_clk           (sys_clk),
    .sys_rst_n         (sys_rst_n),
    .descramble_enable (cfg_pos_descramble_en),
    .in_valid          (es_valid),
    .in_word           (es_word),
    .in_flush          (es_flush),
    .out_valid         (clear_valid),
    .out_word          (clear_word),
    .out_flush         (clear_flush)
  );

  // Delineate frames and compact bytes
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

  // Check the FCS of each frame
  fcs_check u_fcs_check (
    .sys_clk            (sys_clk),
    .sys_rst_n          (sys_rst_n),
    .segment_valid      (segment_valid),
    .segment_tail_data  (segment_tail_data),
    .segment_tail_count (segment_tail_count),
    .segment_tail_end   (segment_tail_end),
    .segment_head_data  (segment_head_data),
    .segment_head_count (segment_head_count),
    .segment_head_start (segment_head_start),
    .fcs_end            (fcs_end),
    .fcs_good           (fcs_good)
  );

  // Store frames and push descriptors
  pkt_write #(
    .BUFFER_ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .LENGTH_WIDTH         (LENGTH_WIDTH),
    .MAX_LEN_RESET        (MAX_LEN_RESET),
    .MAX_LEN_CEILING      (MAX_LEN_CEILING),
    .FCS_WORD_STORED      (FCS_WORD_STORED),
    .BANK_READ_CYCLES     (BANK_READ_CYCLES)
  ) u_pkt_write (
    .sys_clk           (sys_clk),
    .sys_rst_n         (sys_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_count        (word_count),
    .word_first        (word_first),
    .word_second       (word_second),
    .word_end          (word_end),
    .word_abort        (word_abort),
    .word_tail_count   (word_tail_count),
    .word_head_start   (word_head_start),
    .word_head_count   (word_head_count),
    .word_runt         (word_runt),
    .fcs_end           (fcs_end),
    .fcs_good          (fcs_good),
    .cfg_fwd_err       (cfg_fwd_err),
    .cfg_min_len       (cfg_min_len),
    .cfg_max_len       (cfg_max_len),
    .pb_free_ptr       (pb_free_ptr),
    .df_full           (df_full),
    .pbw_wait          (pbw_wait),
    .pbw_en            (pbw_en),
    .pbw_addr          (pbw_addr),
    .pbw_data          (pbw_data),
    .pbw_staged_bank   (pbw_staged_bank),
    .pb_wr_ptr         (pb_wr_ptr),
    .df_push           (df_push),
    .df_desc           (df_desc),
    .ev_rx_good        (ev_rx_good),
    .ev_rx_bytes       (ev_rx_bytes),
    .ev_rx_fcs_err     (ev_rx_fcs_err),
    .ev_rx_abort       (ev_rx_abort),
    .ev_rx_runt        (ev_rx_runt),
    .ev_rx_giant       (ev_rx_giant),
    .ev_drop_buf_full  (ev_drop_buf_full),
    .ev_drop_desc_full (ev_drop_desc_full),
    .ev_rx_fwd_err     (ev_rx_fwd_err),
    .ev_rx_frames      (ev_rx_frames)
  );

endmodule
