// Line clock loss detector

module clock_loss (
  input  logic sys_clk,
  input  logic sys_rst_n,
  input  logic line_heartbeat,
  input  logic line_in_reset_s,
  output logic los_clk,
  output logic ev_los_clk
);

  logic       heartbeat;
  logic       heartbeat_last;
  logic       change;
  logic [4:0] quiet_cycles;
  logic       los_next;

  sync_bit u_sync_heartbeat (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (line_heartbeat),
    .q     (heartbeat)
  );

  assign change = heartbeat ^ heartbeat_last;

  // Count cycles without a heartbeat edge
  // The state is frozen while the line domain is in reset.
  always_comb begin
    los_next = los_clk;
    if (!line_in_reset_s) begin
      if (change) begin
        los_next = 1'b0;
      end else if (quiet_cycles == 5'd31) begin
        los_next = 1'b1;
      end
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      heartbeat_last <= 1'b0;
      quiet_cycles <= '0;
      los_clk <= 1'b0;
      ev_los_clk <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat;
      if (!line_in_reset_s) begin
        if (change) begin
          quiet_cycles <= '0;
        end else if (quiet_cycles != 5'd31) begin
          quiet_cycles <= quiet_cycles + 5'd1;
        end
      end
      los_clk <= los_next;
      ev_los_clk <= los_next & ~los_clk;
    end
  end

endmodule
