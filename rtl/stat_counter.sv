// Statistics counter

module stat_counter #(
  parameter int AMOUNT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    increment,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  input  logic                    clear,
  output logic [31:0]             value
);

  logic        gated_clk;
  logic [31:0] amount_word;
  logic [31:0] sum;

  // Clock the counter only when it changes
  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (increment | clear),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Add to the count or start again after a clear
  // The sum is taken without the increment because the gated clock only
  // runs on an increment or a clear.
  assign amount_word = {{(32 - AMOUNT_WIDTH){1'b0}}, amount};
  assign sum = value + amount_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= increment ? amount_word : 32'd0;
    end else begin
      value <= sum;
    end
  end

endmodule
