// Domain side of the register handshake

module reg_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        bus_write,
  input  logic        bus_commit,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        ack,
  output logic [31:0] bus_rdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COLLECT
  } target_state_t;

  target_state_t state;
  logic          req_seen;
  logic          busy;
  logic          target_clk;

  sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Clock the target only from a new request until it is answered
  assign busy = (req_seen != ack) || (state != IDLE);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (target_clk)
  );

  // Serve reads, stage writes and commit them on the second request
  // The gate lets IDLE through only with a new request.
  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      bus_rdata <= '0;
      reg_req   <= 1'b0;
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= 1'b0;
      if (!domain_rst_n) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (bus_commit) begin
              reg_req   <= 1'b1;
              reg_write <= 1'b1;
              state     <= ACCESS;
            end else if (bus_write) begin
              reg_addr  <= bus_addr;
              reg_wdata <= bus_wdata;
              ack       <= req_seen;
            end else begin
              reg_req   <= 1'b1;
              reg_write <= 1'b0;
              reg_addr  <= bus_addr;
              state     <= ACCESS;
            end
          end
          ACCESS: begin
            state <= COLLECT;
          end
          default: begin
            bus_rdata <= reg_rdata;
            ack       <= req_seen;
            state     <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
