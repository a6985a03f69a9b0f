// B1 and B2 parity checks

module frm_bip (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        scan_en,
  input  logic [31:0] clear_word,
  input  logic [31:0] line_scrambled_word,
  input  logic [3:0]  clear_row,
  input  logic [10:0] clear_col,
  input  logic        clear_in_frame,
  output logic        b1_valid,
  output logic [3:0]  b1_errors,
  output logic        b2_valid,
  output logic [8:0]  b2_errors
);

  localparam int GROUPS = 12;

  logic        frame_start;
  logic        frame_whole;
  logic        previous_whole;
  logic [7:0]  scrambled_fold;
  logic [7:0]  b1_sum;
  logic [7:0]  b1_expected;
  logic        b1_check;
  logic [7:0]  b1_difference;
  logic [3:0]  group;
  logic [3:0]  group_next;
  logic        line_region;
  logic [31:0] b2_expected [GROUPS];
  logic        expected_clk;
  logic [31:0] b2_held_word;
  logic        b2_check;
  logic        b2_check_last;
  logic [31:0] b2_difference;
  logic        b2_difference_valid;
  logic        b2_difference_last;
  logic        b2_count_valid;
  logic        b2_count_last;
  logic [5:0]  b2_word_errors;
  logic [8:0]  b2_frame_errors;

  assign frame_start = (clear_row == 4'd0) && (clear_col == 11'd0);

  // Track frames seen whole while in frame
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      frame_whole    <= 1'b0;
      previous_whole <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_whole    <= clear_in_frame;
        previous_whole <= frame_whole && clear_in_frame;
      end else if (!clear_in_frame) begin
        frame_whole <= 1'b0;
      end
    end
  end

  // Fold the scrambled word into one byte
  assign scrambled_fold = line_scrambled_word[31:24] ^ line_scrambled_word[23:16] ^ line_scrambled_word[15:8] ^ line_scrambled_word[7:0];

  // Accumulate B1 over the scrambled frame
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      b1_sum      <= '0;
      b1_expected <= '0;
    end else if (frame_start) begin
      b1_sum      <= scrambled_fold;
      b1_expected <= b1_sum;
    end else begin
      b1_sum <= b1_sum ^ scrambled_fold;
    end
  end

  // Compare B1 at row 1, word 0
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      b1_check      <= 1'b0;
      b1_difference <= '0;
      b1_valid      <= 1'b0;
      b1_errors     <= '0;
    end else begin
      b1_check      <= (clear_row == 4'd1) && (clear_col == 11'd0) && clear_in_frame && previous_whole;
      if (clear_row == 4'd1 && clear_col == 11'd0) begin
        b1_difference <= b1_expected ^ clear_word[31:24];
      end
      b1_valid      <= b1_check;
      b1_errors     <= 4'($countones(b1_difference));
    end
  end

  // Follow the STS-1 group of the word (column mod 12)
  always_comb begin
    if (clear_col == 11'd0) begin
      group = 4'd0;
    end else begin
      group = group_next;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      group_next <= '0;
    end else begin
      group_next <= (group == 4'(GROUPS - 1)) ? 4'd0 : group + 4'd1;
    end
  end

  // Accumulate B2 over line overhead and SPE
  assign line_region = (clear_row >= 4'd3) || (clear_col >= 11'd36);

  // Clock each group sum only at its own words to save power, and hold the
  // previous frame in a copy clocked once a frame
  for (genvar g = 0; g < GROUPS; g++) begin : g_b2_group
    logic        sum_clk;
    logic [31:0] sum;
    logic [31:0] held;

    clock_gate u_clock_gate (
      .clk     (line_clk),
      .en      (frame_start || (line_region && group == 4'(g))),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge line_rst_n) begin
      if (!line_rst_n) begin
        sum <= '0;
      end else if (frame_start) begin
        sum <= '0;
      end else begin
        sum <= sum ^ clear_word;
      end
    end

    always_ff @(posedge expected_clk or negedge line_rst_n) begin
      if (!line_rst_n) begin
        held <= '0;
      end else begin
        held <= sum;
      end
    end

    assign b2_expected[g] = held;
  end

  clock_gate u_expected_gate (
    .clk     (line_clk),
    .en      (frame_start),
    .scan_en (scan_en),
    .gclk    (expected_clk)
  );

  // Select the held group of the B2 word
  always_comb begin
    b2_held_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (clear_col[3:0] == 4'(g)) begin
        b2_held_word = b2_expected[g];
      end
    end
  end

  assign b2_check      = (clear_row == 4'd4) && (clear_col < 11'(GROUPS));
  assign b2_check_last = (clear_col == 11'(GROUPS - 1));

  // Compare, count and sum the B2 bit errors
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      b2_difference       <= '0;
      b2_difference_valid <= 1'b0;
      b2_difference_last  <= 1'b0;
      b2_word_errors      <= '0;
      b2_count_valid      <= 1'b0;
      b2_count_last       <= 1'b0;
      b2_frame_errors     <= '0;
      b2_valid            <= 1'b0;
      b2_errors           <= '0;
    end else begin
      if (b2_check) begin
        b2_difference <= b2_held_word ^ clear_word;
      end
      b2_difference_valid <= b2_check && clear_in_frame && previous_whole;
      b2_difference_last  <= b2_check_last;
      b2_word_errors      <= 6'($countones(b2_difference));
      b2_count_valid      <= b2_difference_valid;
      b2_count_last       <= b2_difference_last;
      b2_valid            <= b2_count_valid && b2_count_last;
      if (!b2_count_valid) begin
        b2_frame_errors <= '0;
      end else if (b2_count_last) begin
        b2_errors       <= b2_frame_errors + 9'(b2_word_errors);
        b2_frame_errors <= '0;
      end else begin
        b2_frame_errors <= b2_frame_errors + 9'(b2_word_errors);
      end
    end
  end

endmodule
