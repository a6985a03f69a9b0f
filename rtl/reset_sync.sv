// Domain reset synchronizer

module reset_sync #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic pad_rst_n,
  input  logic test_mode,
  input  logic soft_request,
  input  logic close_done,
  output logic close_request,
  output logic domain_pad_rst_n,
  output logic domain_rst_n,
  output logic domain_ready
);

  typedef enum logic [1:0] {
    RUN,
    CLOSE,
    HOLD
  } soft_state_t;

  logic [1:0]  pad_stage;
  logic        soft_seen;
  soft_state_t state;
  logic [2:0]  hold_count;
  logic        ready;

  // Release the pad reset on the clock
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      pad_stage <= 2'b00;
    end else begin
      pad_stage <= {pad_stage[0], 1'b1};
    end
  end

  // Let scan drive the resets directly
  // Written as an OR of ANDs so that the raw pad reset reaches only the
  // synchronizer when test_mode is 0, and a change of test_mode cannot pulse a
  // reset that is released on both sides.
  assign domain_pad_rst_n = pad_stage[1] | (test_mode & pad_rst_n);

  // Bring the soft reset request into the domain
  sync_bit u_sync_soft_request (
    .clk   (clk),
    .rst_n (domain_pad_rst_n),
    .d     (soft_request),
    .q     (soft_seen)
  );

  // Sequence a soft reset
  always_ff @(posedge clk or negedge domain_pad_rst_n) begin
    if (!domain_pad_rst_n) begin
      state         <= RUN;
      hold_count    <= '0;
      close_request <= 1'b0;
      ready         <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          ready <= 1'b1;
          if (soft_seen) begin
            state         <= CLOSE;
            close_request <= 1'b1;
          end
        end
        CLOSE: begin
          if (close_done) begin
            state         <= HOLD;
            close_request <= 1'b0;
            ready         <= 1'b0;
            hold_count    <= '0;
          end
        end
        default: begin
          if (hold_count != 3'(HOLD_CYCLES - 1)) begin
            hold_count <= hold_count + 3'd1;
          end else if (!soft_seen) begin
            state <= RUN;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  assign domain_ready = ready;
  assign domain_rst_n = ready | (test_mode & pad_rst_n);

endmodule
