// Frame-synchronous descrambler

module frm_descramble (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        cfg_descramble_en,
  input  logic [31:0] align_word,
  input  logic [3:0]  align_row,
  input  logic [10:0] align_col,
  input  logic        align_in_frame,
  output logic [31:0] clear_word,
  output logic [31:0] line_scrambled_word,
  output logic [3:0]  clear_row,
  output logic [10:0] clear_col,
  output logic        clear_in_frame
);

  // The state holds the next seven sequence bits, first bit in [6]
  localparam logic [6:0] SEED = 7'h7F;

  logic [6:0]  state;
  logic [31:0] keystream;
  logic [6:0]  state_next;
  logic        first_row_head;
  logic        seed_next;

  // Expand the sequence b(n) = b(n-6) xor b(n-7)
  always_comb begin
    logic [38:0] sequence_bits;
    sequence_bits = '0;
    for (int n = 0; n < 7; n++) begin
      sequence_bits[n] = state[6-n];
    end
    for (int n = 7; n < 39; n++) begin
      sequence_bits[n] = sequence_bits[n-6] ^ sequence_bits[n-7];
    end
    for (int n = 0; n < 32; n++) begin
      keystream[31-n] = sequence_bits[n];
    end
    for (int n = 0; n < 7; n++) begin
      state_next[6-n] = sequence_bits[32+n];
    end
  end

  // Leave A1, A2 and J0/Z0 unscrambled, restart after them
  assign first_row_head = (align_row == 4'd0) && (align_col < 11'd36);
  assign seed_next      = (align_row == 4'd0) && (align_col == 11'd35);

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      state <= SEED;
    end else if (seed_next) begin
      state <= SEED;
    end else begin
      state <= state_next;
    end
  end

  // Register the word both ways with its position
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      clear_word          <= '0;
      line_scrambled_word <= '0;
      clear_row           <= '0;
      clear_col           <= '0;
      clear_in_frame      <= 1'b0;
    end else begin
      if (cfg_descramble_en && !first_row_head) begin
        clear_word <= align_word ^ keystream;
      end else begin
        clear_word <= align_word;
      end
      line_scrambled_word <= align_word;
      clear_row           <= align_row;
      clear_col           <= align_col;
      clear_in_frame      <= align_in_frame;
    end
  end

endmodule
