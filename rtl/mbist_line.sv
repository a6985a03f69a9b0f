// Line-side memory BIST

module mbist_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_toggle,

  output logic        es_bist_en,
  output logic [1:0]  es_bist_men,
  output logic        es_bist_wen,
  output logic        es_bist_ren,
  output logic [7:0]  es_bist_addr,
  output logic [31:0] es_bist_din,
  input  logic [31:0] es0_bist_dout,
  input  logic [31:0] es1_bist_dout,

  output logic        done,
  output logic [1:0]  fail
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT
  } sequence_state_t;

  sequence_state_t state;
  logic            start_seen;
  logic            start_last;
  logic            phase;
  logic            engine_active;
  logic            engine_done;
  logic            engine_fail;
  logic [31:0]     read_data;
  logic            sequence_active;
  logic            sequence_clk;
  logic            engine_clk;

  sync_bit u_sync_bist_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_seen)
  );

  // Clock the sequencer from a start until it is idle again
  assign sequence_active = (start_seen != start_last) || (state != IDLE);

  clock_gate u_sequence_gate (
    .clk     (clk),
    .en      (sequence_active || !rst_n),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  // Test the two elastic store macros in turn
  // Port A stays on its BIST pins until the next chip reset, so that functional
  // writes cannot disturb the system-side test of the same macros.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      start_last <= 1'b0;
      phase      <= 1'b0;
      es_bist_en <= 1'b0;
      done       <= 1'b0;
      fail       <= '0;
    end else begin
      start_last <= start_seen;

      // Without a start the gate runs the sequencer only in LAUNCH and WAIT
      if (start_seen != start_last) begin
        state      <= LAUNCH;
        phase      <= 1'b0;
        es_bist_en <= 1'b1;
        done       <= 1'b0;
        fail       <= '0;
      end else if (state == LAUNCH) begin
        state <= WAIT;
      end else if (engine_done) begin
        fail[phase] <= engine_fail;
        if (phase) begin
          state <= IDLE;
          done  <= 1'b1;
        end else begin
          phase <= 1'b1;
          state <= LAUNCH;
        end
      end
    end
  end

  assign read_data = phase ? es1_bist_dout : es0_bist_dout;

  // Clock the March engine only while it runs
  clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_active || !rst_n),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  mbist_march #(
    .ADDR_BITS (8),
    .PORTS     (2)
  ) u_march (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .start       (state == LAUNCH),
    .last_addr   (8'd255),
    .port_select ({phase, !phase}),
    .active      (engine_active),
    .done        (engine_done),
    .fail        (engine_fail),
    .men         (es_bist_men),
    .wen         (es_bist_wen),
    .ren         (es_bist_ren),
    .addr        (es_bist_addr),
    .din         (es_bist_din),
    .read_data   (read_data)
  );

endmodule
