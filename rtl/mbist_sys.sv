// System-side memory BIST

module mbist_sys #(
  parameter int PB_MACROS      = 4,
  parameter int PB_WORDS       = 1024,
  parameter int PB_BITS        = 32,
  parameter int PB_READ_CYCLES = 1,
  parameter int DF_WORDS       = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_toggle,
  input  logic        line_done,

  input  logic        engine_clk,
  output logic        engine_active,

  output logic        bist_en,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [$clog2(PB_WORDS)-1:0] bist_addr,
  output logic [PB_BITS-1:0]          bist_din,

  output logic [PB_MACROS-1:0] pb_bist_men,
  input  logic [PB_BITS-1:0]   pb0_bist_dout,
  input  logic [PB_BITS-1:0]   pb1_bist_dout,
  input  logic [PB_BITS-1:0]   pb2_bist_dout,
  input  logic [PB_BITS-1:0]   pb3_bist_dout,

  output logic        df_a_bist_men,
  output logic        df_b_bist_men,
  input  logic [31:0] df_a_bist_dout,
  input  logic [31:0] df_b_bist_dout,

  output logic [1:0]  es_b_bist_men,
  input  logic [31:0] es0_b_bist_dout,
  input  logic [31:0] es1_b_bist_dout,

  output logic        done,
  output logic [6:0]  fail
);

  // Ports in test order: pb_ram0 to pb_ram3 (or pb_ram1), df_ram A, df_ram B, es_ram0 B, es_ram1 B
  localparam int PORTS = PB_MACROS + 4;
  localparam int ADDR_BITS = $clog2(PB_WORDS);
  localparam int ES_WORDS = 256;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    HOLD
  } sequence_state_t;

  sequence_state_t  state;
  logic             start_seen;
  logic             start_last;
  logic             line_done_seen;
  logic             line_done_cleared;
  logic [2:0]       phase;
  logic [PORTS-1:0] select;
  logic             engine_done;
  logic             engine_fail;
  logic [PORTS-1:0] engine_men;
  logic [PB_BITS-1:0] read_data;
  logic [6:0]       fail_mask;

  sync_bit u_sync_bist_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_seen)
  );

  sync_bit u_sync_line_done (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_done),
    .q     (line_done_seen)
  );

  // Track the line engine's done since the last start
  // A done that is still high from an earlier run must fall before HOLD may pass, so
  // that the elastic store's port B waits for a line run started after this start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done_cleared <= 1'b0;
    end else if (!line_done_seen) begin
      line_done_cleared <= 1'b1;
    end else if (start_seen != start_last) begin
      line_done_cleared <= 1'b0;
    end
  end

  // Map each port to its result bit: es0, es1, pb0 to pb3 (or pb1), df
  assign fail_mask = 7'({select[PORTS-3] | select[PORTS-4], select[PB_MACROS-1:0], select[PORTS-1:PORTS-2]});

  // Test every port in turn
  // The elastic store waits for the line-side run to finish, so that its two
  // ports are never tested at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      start_last <= 1'b0;
      phase      <= '0;
      select     <= '0;
      bist_en    <= 1'b0;
      done       <= 1'b0;
      fail       <= '0;
    end else begin
      start_last <= start_seen;
      if (start_seen != start_last) begin
        state   <= LAUNCH;
        phase   <= '0;
        select  <= PORTS'(1);
        bist_en <= 1'b1;
        done    <= 1'b0;
        fail    <= '0;
      end else begin
        case (state)
          LAUNCH: begin
            state <= WAIT;
          end
          WAIT: begin
            if (engine_done) begin
              fail   <= fail | (fail_mask & {7{engine_fail}});
              select <= {select[PORTS-2:0], 1'b0};
              phase  <= phase + 3'd1;
              if (phase == 3'(PORTS - 1)) begin
                state <= IDLE;
                done  <= 1'b1;
              end else if (phase == 3'(PORTS - 3)) begin
                state <= HOLD;
              end else begin
                state <= LAUNCH;
              end
            end
          end
          HOLD: begin
            if (line_done_seen && line_done_cleared) begin
              state <= LAUNCH;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Select the read data of the port under test
  // The March patterns repeat every two bits, so a 32-bit port's data, repeated, read
  // as the wider packet buffer word would.
  always_comb begin
    read_data = '0;
    read_data |= pb0_bist_dout & {PB_BITS{select[0]}};
    read_data |= pb1_bist_dout & {PB_BITS{select[1]}};
    if (PB_MACROS > 2) begin
      read_data |= pb2_bist_dout & {PB_BITS{select[2]}};
      read_data |= pb3_bist_dout & {PB_BITS{select[3]}};
    end
    read_data |= {(PB_BITS / 32){df_a_bist_dout}} & {PB_BITS{select[PORTS-4]}};
    read_data |= {(PB_BITS / 32){df_b_bist_dout}} & {PB_BITS{select[PORTS-3]}};
    read_data |= {(PB_BITS / 32){es0_b_bist_dout}} & {PB_BITS{select[PORTS-2]}};
    read_data |= {(PB_BITS / 32){es1_b_bist_dout}} & {PB_BITS{select[PORTS-1]}};
  end

  // Run the March engine on engine_clk
  // The top level gates it with the engine's active flag, so that this module and
  // mbist_march elaborate without the kit's gate cell, as the mutant proofs read
  // them. The sequencer stays on clk, since an output that follows start_last at
  // once would differ in the first step of the proof of the start detector.
  mbist_march #(
    .ADDR_BITS  (ADDR_BITS),
    .DATA_BITS  (PB_BITS),
    .PORTS      (PORTS),
    .SLOW_PORTS ((PB_READ_CYCLES > 1) ? (2 ** PB_MACROS - 1) : 0)
  ) u_march (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .start       (state == LAUNCH),
    .last_addr   ((phase < 3'(PB_MACROS)) ? ADDR_BITS'(PB_WORDS - 1) :
                  (phase < 3'(PB_MACROS + 2)) ? ADDR_BITS'(DF_WORDS - 1) : ADDR_BITS'(ES_WORDS - 1)),
    .port_select (select),
    .active      (engine_active),
    .done        (engine_done),
    .fail        (engine_fail),
    .men         (engine_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .din         (bist_din),
    .read_data   (read_data)
  );

  assign pb_bist_men   = engine_men[PB_MACROS-1:0];
  assign df_a_bist_men = engine_men[PORTS-4];
  assign df_b_bist_men = engine_men[PORTS-3];
  assign es_b_bist_men = engine_men[PORTS-1:PORTS-2];

endmodule
