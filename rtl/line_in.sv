// Line input registers

module line_in (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_pad_rst_n,
  input  logic [31:0] line_word_in,
  output logic [31:0] line_word,
  output logic        line_heartbeat
);

  logic [31:0] capture_word;
  logic [1:0]  beat_count;

  // Capture beside the pads, then retime
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      capture_word <= '0;
      line_word    <= '0;
    end else begin
      capture_word <= line_word_in;
      line_word    <= capture_word;
    end
  end

  // Toggle the heartbeat every fourth cycle
  always_ff @(posedge line_clk or negedge line_pad_rst_n) begin
    if (!line_pad_rst_n) begin
      beat_count     <= '0;
      line_heartbeat <= 1'b0;
    end else begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'd3) begin
        line_heartbeat <= !line_heartbeat;
      end
    end
  end

endmodule
