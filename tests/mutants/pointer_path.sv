// Pointer interpretation behind the frame position counter

module pointer_path #(
  parameter int LAST_ROW = 8,
  parameter int LAST_COLUMN = 1079
) (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        hunt_match,
  input  logic [31:0] clear_word,
  input  logic        clear_in_frame,
  input  logic        pattern_ok,
  output logic [31:0] path_word,
  output logic        path_spe,
  output logic        path_j1,
  output logic        path_ok,
  output logic        path_restart,
  output logic [9:0]  pointer_value,
  output logic        lop,
  output logic        ais,
  output logic        ndf_event,
  output logic        inc_event,
  output logic        dec_event
);

  logic [3:0]  row;
  logic [10:0] column;
  logic [3:0]  clear_row;
  logic [10:0] clear_col;

  // Count the frame position as frm_align does, which restarts it at row 0, column
  // 13 on a hunt match, and delay it by the register of frm_descramble. A smaller
  // frame reaches the pointer states in fewer cycles.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      row       <= '0;
      column    <= '0;
      clear_row <= '0;
      clear_col <= '0;
    end else begin
      if (hunt_match) begin
        row    <= 4'd0;
        column <= 11'd13;
      end else if (column == 11'(LAST_COLUMN)) begin
        column <= '0;
        row    <= (row == 4'(LAST_ROW)) ? 4'd0 : row + 4'd1;
      end else begin
        column <= column + 11'd1;
      end
      clear_row <= row;
      clear_col <= column;
    end
  end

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

endmodule
