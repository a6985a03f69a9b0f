// Frame alignment

module frm_align (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        scan_en,
  input  logic [31:0] line_word,
  input  logic [4:0]  cfg_lof_frames,
  input  logic [4:0]  cfg_los_log2,
  output logic [31:0] align_word,
  output logic [3:0]  align_row,
  output logic [10:0] align_col,
  output logic        align_in_frame,
  output logic        oof,
  output logic        lof,
  output logic        los,
  output logic [4:0]  bit_offset,
  output logic        pattern_ok,
  output logic        oof_event
);

  localparam logic [63:0] FRAMING_PATTERN = 64'hF6F6_F6F6_2828_2828;
  localparam logic [10:0] LAST_COLUMN     = 11'd1079;
  localparam logic [3:0]  LAST_ROW        = 4'd8;
  localparam logic [13:0] LAST_FRAME_WORD = 14'd9719;

  typedef enum logic [1:0] {
    HUNT,
    PRESYNC,
    SYNC
  } frame_state_t;

  frame_state_t state;

  logic [31:0] history_near;
  logic [31:0] history_far;
  logic [95:0] window;
  logic [63:0] shift_window;
  logic [31:0] match;
  logic [31:0] match_q;
  logic [31:0] aligned;
  logic        match_any;
  logic [4:0]  match_offset;
  logic [10:0] column;
  logic [3:0]  row;
  logic        check_point;
  logic        pattern_good;
  logic [1:0]  error_count;
  logic        last_pattern_good;
  logic        zero_word;
  logic [31:0] zero_count;
  logic [31:0] los_mask;
  logic        los_condition;
  logic        zero_run_seen;
  logic [13:0] frame_timer;
  logic [4:0]  state_frames;
  logic        oof_previous;
  logic        offset_load;
  logic        offset_clk;
  logic        zero_load;
  logic        zero_clk;

  // Keep two words of history
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      history_near <= '0;
      history_far  <= '0;
    end else begin
      history_near <= line_word;
      history_far  <= history_near;
    end
  end

  assign window       = {history_far, history_near, line_word};
  assign shift_window = {history_far, history_near};

  // Search the A1/A2 boundary at every bit offset
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      match[k] = (window[95-k -: 64] == FRAMING_PATTERN);
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      match_q   <= '0;
      zero_word <= 1'b0;
    end else begin
      match_q   <= match;
      zero_word <= (line_word == 32'd0);
    end
  end

  // Encode the lowest matching offset
  always_comb begin
    match_any    = 1'b0;
    match_offset = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (match_q[k]) begin
        match_any    = 1'b1;
        match_offset = 5'(k);
      end
    end
  end

  // Select the aligned word
  always_comb begin
    aligned = shift_window[63 -: 32];
    for (int k = 0; k < 32; k++) begin
      if (bit_offset == 5'(k)) begin
        aligned = shift_window[63-k -: 32];
      end
    end
  end

  // A match seen now belongs to the A1 word of the previous cycle, whose
  // successor is the A2 word 12 at row 0, so the check point is column 12.
  assign check_point  = (row == 4'd0) && (column == 11'd12);
  assign pattern_good = match_q[bit_offset];

  // Run the framing state machine
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      state             <= HUNT;
      column            <= '0;
      row               <= '0;
      error_count       <= '0;
      last_pattern_good <= 1'b0;
      oof_event         <= 1'b0;
    end else begin
      oof_event <= 1'b0;

      if (column == LAST_COLUMN) begin
        column <= '0;
        row    <= (row == LAST_ROW) ? 4'd0 : row + 4'd1;
      end else begin
        column <= column + 11'd1;
      end

      case (state)
        HUNT: begin
          if (match_any) begin
            state             <= PRESYNC;
            column            <= 11'd13;
            row               <= 4'd0;
            last_pattern_good <= 1'b1;
          end
        end
        PRESYNC: begin
          if (check_point) begin
            last_pattern_good <= pattern_good;
            error_count       <= '0;
            state             <= pattern_good ? SYNC : HUNT;
          end
        end
        default: begin
          if (check_point) begin
            last_pattern_good <= pattern_good;
            if (pattern_good) begin
              error_count <= '0;
            end else if (error_count == 2'd3) begin
              state     <= HUNT;
              oof_event <= 1'b1;
            end else begin
              error_count <= error_count + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Take the offset of a hunt match on its own gated clock
  assign offset_load = (state == HUNT) && match_any;

  clock_gate u_offset_gate (
    .clk     (line_clk),
    .en      (offset_load || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      bit_offset <= '0;
    end else begin
      bit_offset <= match_offset;
    end
  end

  // Register the aligned word and its position
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      align_word     <= '0;
      align_row      <= '0;
      align_col      <= '0;
      align_in_frame <= 1'b0;
    end else begin
      align_word     <= aligned;
      align_row      <= row;
      align_col      <= column;
      align_in_frame <= (state == SYNC);
    end
  end

  assign oof        = (state != SYNC);
  assign pattern_ok = last_pattern_good;

  // Count consecutive all-zero words
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      los_mask[i] = (5'(i) >= cfg_los_log2);
    end
  end

  // The count stops at 2^31 and rests at zero between runs, so its clock runs
  // only in a run below the stop and on the word that ends a run.
  assign zero_load = zero_word ? !zero_count[31] : (zero_count != '0);

  clock_gate u_zero_gate (
    .clk     (line_clk),
    .en      (zero_load || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (zero_clk)
  );

  always_ff @(posedge zero_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      zero_count <= '0;
    end else if (!zero_word) begin
      zero_count <= '0;
    end else begin
      zero_count <= zero_count + 32'd1;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      los_condition <= 1'b0;
    end else begin
      los_condition <= |(zero_count & los_mask);
    end
  end

  // Clear LOS on two good patterns with no zero run between them
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      los           <= 1'b0;
      zero_run_seen <= 1'b0;
    end else begin
      if (los_condition) begin
        los <= 1'b1;
      end else if (check_point && (state != HUNT) && pattern_good && last_pattern_good && !zero_run_seen) begin
        los <= 1'b0;
      end

      if (los_condition) begin
        zero_run_seen <= 1'b1;
      end else if ((state == HUNT && match_any) || (check_point && state != HUNT && pattern_good)) begin
        zero_run_seen <= 1'b0;
      end
    end
  end

  // Time OOF and in-frame periods in whole frames for LOF
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      oof_previous <= 1'b1;
      frame_timer  <= '0;
      state_frames <= '0;
      lof          <= 1'b0;
    end else begin
      oof_previous <= oof;
      if (oof != oof_previous) begin
        frame_timer  <= '0;
        state_frames <= '0;
      end else if (frame_timer == LAST_FRAME_WORD) begin
        frame_timer <= '0;
        if (state_frames != 5'd31) begin
          state_frames <= state_frames + 5'd1;
        end
      end else begin
        frame_timer <= frame_timer + 14'd1;
      end

      if (state_frames >= cfg_lof_frames) begin
        lof <= oof_previous;
      end
    end
  end

endmodule
