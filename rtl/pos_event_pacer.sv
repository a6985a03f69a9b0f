// Event pulse pacer

module pos_event_pacer #(
  parameter int WIDTH = 6
) (
  input  logic       sys_clk,
  input  logic       sys_rst_n,
  input  logic [1:0] count,
  output logic       pulse
);

  logic [WIDTH-1:0] backlog;
  logic [WIDTH:0]   total;
  logic [WIDTH:0]   remaining;

  // Send one pulse a cycle while events wait
  // Up to two events can arrive in a cycle; the backlog saturates, so only a
  // sustained rate above one event a cycle loses counts.
  assign total = {1'b0, backlog} + {{(WIDTH - 1){1'b0}}, count};
  assign remaining = total - {{WIDTH{1'b0}}, total != '0};

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      backlog <= '0;
      pulse <= 1'b0;
    end else begin
      backlog <= remaining[WIDTH] ? '1 : remaining[WIDTH-1:0];
      pulse <= total != '0;
    end
  end

endmodule
