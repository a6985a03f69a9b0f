// SPE payload extraction

module spe_extract (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic [31:0] path_word,
  input  logic        path_spe,
  input  logic        path_j1,
  input  logic        path_ok,
  input  logic        path_restart,
  output logic        payload_valid,
  output logic [31:0] payload_word,
  output logic        b3_valid,
  output logic [3:0]  b3_errors,
  output logic [31:0] path_overhead
);

  localparam logic [10:0] LAST_SPE_COLUMN = 11'd1043;
  localparam logic [3:0]  LAST_SPE_ROW    = 4'd8;
  localparam logic [10:0] STUFF_WORDS     = 11'd4;

  logic [10:0] column_next;
  logic [3:0]  row_next;
  logic [10:0] column_label;
  logic [3:0]  row_label;
  logic        spe_sync;
  logic        word_synced;
  logic        tracked;
  logic        spe_whole;
  logic [7:0]  word_fold;
  logic [7:0]  b3_sum;
  logic [7:0]  b3_expected;
  logic        b3_expected_valid;
  logic        b3_check;
  logic [7:0]  b3_difference;

  // Count SPE words from J1
  always_comb begin
    if (path_j1) begin
      column_label = '0;
      row_label    = '0;
    end else begin
      column_label = column_next;
      row_label    = row_next;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      column_next <= '0;
      row_next    <= '0;
    end else if (path_spe) begin
      if (column_label == LAST_SPE_COLUMN) begin
        column_next <= '0;
        row_next    <= (row_label == LAST_SPE_ROW) ? 4'd0 : row_label + 4'd1;
      end else begin
        column_next <= column_label + 11'd1;
        row_next    <= row_label;
      end
    end
  end

  // Hold SPE sync from J1 until the pointer moves or fails
  assign word_synced = path_ok && path_spe && (path_j1 || spe_sync);
  assign tracked     = path_ok && !path_restart;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      spe_sync <= 1'b0;
    end else if (!tracked) begin
      spe_sync <= 1'b0;
    end else if (path_spe && path_j1) begin
      spe_sync <= 1'b1;
    end
  end

  // Pass payload words after POH and fixed stuff
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      payload_valid <= 1'b0;
      payload_word  <= '0;
    end else begin
      payload_valid <= word_synced && (column_label >= STUFF_WORDS);
      if (path_spe) begin
        payload_word <= path_word;
      end
    end
  end

  // Accumulate B3 over the whole SPE
  assign word_fold = path_word[31:24] ^ path_word[23:16] ^ path_word[15:8] ^ path_word[7:0];

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      spe_whole         <= 1'b0;
      b3_sum            <= '0;
      b3_expected       <= '0;
      b3_expected_valid <= 1'b0;
    end else begin
      if (!tracked) begin
        spe_whole <= 1'b0;
      end else if (path_spe && path_j1) begin
        spe_whole <= 1'b1;
      end

      if (path_spe && path_j1) begin
        b3_sum            <= word_fold;
        b3_expected       <= b3_sum;
        b3_expected_valid <= spe_whole && tracked;
      end else if (path_spe) begin
        b3_sum <= b3_sum ^ word_fold;
      end
    end
  end

  // Compare B3 at SPE row 1
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      b3_check      <= 1'b0;
      b3_difference <= '0;
      b3_valid      <= 1'b0;
      b3_errors     <= '0;
    end else begin
      b3_check <= 1'b0;
      if (word_synced && row_label == 4'd1 && column_label == 11'd0) begin
        b3_check      <= b3_expected_valid;
        b3_difference <= b3_expected ^ path_word[31:24];
      end
      b3_valid  <= b3_check;
      b3_errors <= 4'($countones(b3_difference));
    end
  end

  // Capture J1, C2, G1 and H4
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      path_overhead <= '0;
    end else if (word_synced && column_label == 11'd0) begin
      case (row_label)
        4'd0:    path_overhead[31:24] <= path_word[31:24];
        4'd2:    path_overhead[7:0]   <= path_word[31:24];
        4'd3:    path_overhead[15:8]  <= path_word[31:24];
        4'd5:    path_overhead[23:16] <= path_word[31:24];
        default: ;
      endcase
    end
  end

endmodule
