// Line domain group

module line_core (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_pad_rst_n,
  input  logic        scan_en,
  input  logic [31:0] line_word_in,
  input  logic [8:0]  es_rd_gray,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        es_wr_en,
  output logic [7:0]  es_wr_addr,
  output logic [63:0] es_wr_data,
  output logic [8:0]  es_wr_gray,
  output logic [31:0] reg_rdata,
  output logic        line_heartbeat
);

  logic [31:0] line_word;
  logic [31:0] align_word;
  logic [3:0]  align_row;
  logic [10:0] align_col;
  logic        align_in_frame;
  logic        oof;
  logic        lof;
  logic        los;
  logic [4:0]  bit_offset;
  logic        pattern_ok;
  logic        oof_event;
  logic [31:0] clear_word;
  logic [31:0] line_scrambled_word;
  logic [3:0]  clear_row;
  logic [10:0] clear_col;
  logic        clear_in_frame;
  logic        b1_valid;
  logic [3:0]  b1_errors;
  logic        b2_valid;
  logic [8:0]  b2_errors;
  logic [31:0] path_word;
  logic        path_spe;
  logic        path_j1;
  logic        path_ok;
  logic        path_restart;
  logic [9:0]  pointer_value;
  logic        lop;
  logic        ais;
  logic        ndf_event;
  logic        inc_event;
  logic        dec_event;
  logic        payload_valid;
  logic [31:0] payload_word;
  logic        b3_valid;
  logic [3:0]  b3_errors;
  logic [31:0] path_overhead;
  logic        es_overflow;
  logic        cfg_descramble_en;
  logic [4:0]  cfg_lof_frames;
  logic [4:0]  cfg_los_log2;

  line_in u_line_in (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .line_pad_rst_n (line_pad_rst_n),
    .line_word_in   (line_word_in),
    .line_word      (line_word),
    .line_heartbeat (line_heartbeat)
  );

  frm_align u_frm_align (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .scan_en        (scan_en),
    .line_word      (line_word),
    .cfg_lof_frames (cfg_lof_frames),
    .cfg_los_log2   (cfg_los_log2),
    .align_word     (align_word),
    .align_row      (align_row),
    .align_col      (align_col),
    .align_in_frame (align_in_frame),
    .oof            (oof),
    .lof            (lof),
    .los            (los),
    .bit_offset     (bit_offset),
    .pattern_ok     (pattern_ok),
    .oof_event      (oof_event)
  );

  frm_descramble u_frm_descramble (
    .line_clk            (line_clk),
    .line_rst_n          (line_rst_n),
    .cfg_descramble_en   (cfg_descramble_en),
    .align_word          (align_word),
    .align_row           (align_row),
    .align_col           (align_col),
    .align_in_frame      (align_in_frame),
    .clear_word          (clear_word),
    .line_scrambled_word (line_scrambled_word),
    .clear_row           (clear_row),
    .clear_col           (clear_col),
    .clear_in_frame      (clear_in_frame)
  );

  frm_bip u_frm_bip (
    .line_clk            (line_clk),
    .line_rst_n          (line_rst_n),
    .scan_en             (scan_en),
    .clear_word          (clear_word),
    .line_scrambled_word (line_scrambled_word),
    .clear_row           (clear_row),
    .clear_col           (clear_col),
    .clear_in_frame      (clear_in_frame),
    .b1_valid            (b1_valid),
    .b1_errors           (b1_errors),
    .b2_valid            (b2_valid),
    .b2_errors           (b2_errors)
  );

  ptr_interp u_ptr_interp (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .clear_word     (clear_word),
    .clear_row      (clear_row),
    .clear_col      (clear_col),
    .clear_in_frame (clear_in_frame),
    .pattern_ok     (pattern_ok),
    .path_word      (path_word),
    .path_spe       (path_spe),
    .path_j1        (path_j1),
    .path_ok        (path_ok),
    .path_restart   (path_restart),
    .pointer_value  (pointer_value),
    .lop            (lop),
    .ais            (ais),
    .ndf_event      (ndf_event),
    .inc_event      (inc_event),
    .dec_event      (dec_event)
  );

  spe_extract u_spe_extract (
    .line_clk      (line_clk),
    .line_rst_n    (line_rst_n),
    .path_word     (path_word),
    .path_spe      (path_spe),
    .path_j1       (path_j1),
    .path_ok       (path_ok),
    .path_restart  (path_restart),
    .payload_valid (payload_valid),
    .payload_word  (payload_word),
    .b3_valid      (b3_valid),
    .b3_errors     (b3_errors),
    .path_overhead (path_overhead)
  );

  es_write u_es_write (
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .line_pad_rst_n (line_pad_rst_n),
    .payload_valid  (payload_valid),
    .payload_word   (payload_word),
    .es_rd_gray     (es_rd_gray),
    .es_wr_en       (es_wr_en),
    .es_wr_addr     (es_wr_addr),
    .es_wr_data     (es_wr_data),
    .es_wr_gray     (es_wr_gray),
    .es_overflow    (es_overflow)
  );

  regs_line u_regs_line (
    .line_clk          (line_clk),
    .line_rst_n        (line_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_descramble_en (cfg_descramble_en),
    .cfg_lof_frames    (cfg_lof_frames),
    .cfg_los_log2      (cfg_los_log2),
    .oof               (oof),
    .lof               (lof),
    .los               (los),
    .lop               (lop),
    .ais               (ais),
    .bit_offset        (bit_offset),
    .pointer_value     (pointer_value),
    .path_overhead     (path_overhead),
    .b1_valid          (b1_valid),
    .b1_errors         (b1_errors),
    .b2_valid          (b2_valid),
    .b2_errors         (b2_errors),
    .b3_valid          (b3_valid),
    .b3_errors         (b3_errors),
    .oof_event         (oof_event),
    .inc_event         (inc_event),
    .dec_event         (dec_event),
    .ndf_event         (ndf_event),
    .es_overflow       (es_overflow)
  );

endmodule
