// Ring side of a domain register handshake

module ring_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        launch,
  input  logic        launch_write,
  input  logic [7:0]  launch_addr,
  input  logic [31:0] launch_wdata,
  input  logic        deadline,
  output logic        ready,
  output logic        complete,
  output logic        cancelled,

  output logic        req,
  output logic        bus_write,
  output logic        bus_commit,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        ack
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COMMIT,
    CANCELLED
  } channel_state_t;

  channel_state_t state;
  logic           ack_seen;
  logic           answered;
  logic           done;
  logic           busy;
  logic           channel_clk;

  sync_bit u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The domain has answered every request sent so far
  assign answered = (ack_seen == req);

  // Clock the channel only from a launch until it is idle again
  assign busy = launch || (state != IDLE);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (channel_clk)
  );

  // Run one access and its deadline
  // A write is only staged by its first request. The commit request follows only
  // when the first was answered in time, so a write that timed out never commits.
  // The gate lets IDLE through only with a launch.
  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      done       <= 1'b0;
      bus_write  <= 1'b0;
      bus_commit <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          state      <= WAIT;
          req        <= ~req;
          done       <= 1'b0;
          bus_write  <= launch_write;
          bus_commit <= 1'b0;
          bus_addr   <= launch_addr;
          bus_wdata  <= launch_wdata;
        end
        WAIT: begin
          if (answered) begin
            done <= 1'b1;
            if (bus_write) begin
              state      <= COMMIT;
              req        <= ~req;
              bus_commit <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (deadline) begin
            state <= CANCELLED;
          end
        end
        default: begin
          if (answered) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ready     = (state == IDLE);
  assign complete  = done || ((state == WAIT) && answered);
  assign cancelled = (state == CANCELLED);

endmodule
