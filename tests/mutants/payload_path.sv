// Pointer interpretation to the elastic store write side

module payload_path (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_pad_rst_n,
  input  logic [31:0] clear_word,
  input  logic [3:0]  clear_row,
  input  logic [10:0] clear_col,
  input  logic        clear_in_frame,
  input  logic        pattern_ok,
  input  logic [8:0]  es_rd_gray,
  output logic [9:0]  pointer_value,
  output logic        lop,
  output logic        ais,
  output logic        ndf_event,
  output logic        inc_event,
  output logic        dec_event,
  output logic        b3_valid,
  output logic [3:0]  b3_errors,
  output logic [31:0] path_overhead,
  output logic        es_wr_en,
  output logic [7:0]  es_wr_addr,
  output logic [63:0] es_wr_data,
  output logic [8:0]  es_wr_gray,
  output logic        es_overflow
);

  logic [31:0] path_word;
  logic        path_spe;
  logic        path_j1;
  logic        path_ok;
  logic        path_restart;
  logic        payload_valid;
  logic [31:0] payload_word;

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

endmodule
