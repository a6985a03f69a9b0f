// Gated event counter

module line_counter #(
  parameter int WIDTH = 1
) (
  input  logic             line_clk,
  input  logic             line_rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  input  logic [WIDTH-1:0] amount,
  output logic [31:0]      count
);

  logic gated_clk;

  // Clock the counter only when it changes
  clock_gate u_clock_gate (
    .clk     (line_clk),
    .en      (clear || increment),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Keep an increment that meets a clear
  always_ff @(posedge gated_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= increment ? 32'(amount) : 32'd0;
    end else if (increment) begin
      count <= count + 32'(amount);
    end
  end

endmodule
