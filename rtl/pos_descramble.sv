// POS payload descrambler

module pos_descramble (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        descramble_enable,
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        in_flush,
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic        out_flush
);

  logic [42:0] history;
  logic        enable;

  // Keep the last 43 line bits
  // Bit 0 holds the latest bit in time, so the bit 43 places ahead of
  // in_word[i] is history[i + 11].
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      history <= '0;
    end else if (in_valid) begin
      history <= {history[10:0], in_word};
    end
  end

  // Descramble one word
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      enable <= 1'b1;
      out_valid <= 1'b0;
      out_word <= '0;
      out_flush <= 1'b0;
    end else begin
      enable <= descramble_enable;
      out_valid <= in_valid;
      out_flush <= in_flush;
      if (in_valid) begin
        out_word <= enable ? (in_word ^ history[42:11]) : in_word;
      end
    end
  end

endmodule
