// JTAG test access port

module jtag_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1524_6001
) (
  input  logic       tck,
  input  logic       tck_rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,

  output logic       test_mode,
  output logic       bist_start,

  input  logic       line_bist_done,
  input  logic [1:0] line_bist_fail,
  input  logic       sys_bist_done,
  input  logic [6:0] sys_bist_fail
);

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN        = 4'b0010;
  localparam logic [3:0] IR_BIST        = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_offset;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        line_done_seen;
  logic [1:0]  line_fail_seen;
  logic        sys_done_seen;
  logic [6:0]  sys_fail_seen;
  logic [15:0] bist_status;
  logic        select_idcode;
  logic        select_status;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction shift register
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  // The register holds the instruction XOR IDCODE, so that its reset state is IDCODE
  // without flops that set.
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_offset <= '0;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir_offset <= '0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir_offset <= ir_shift ^ IR_IDCODE;
      test_mode <= (ir_shift == IR_SCAN);
    end
  end

  assign instruction = ir_offset ^ IR_IDCODE;

  // Toggle the BIST start on each update to BIST
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      bist_start <= 1'b0;
    end else if ((state == UPDATE_IR) && (ir_shift == IR_BIST)) begin
      bist_start <= ~bist_start;
    end
  end

  // Bring the BIST results into the TCK domain
  // An engine sets its last fail bit and done on the same edge, and skew or a slow
  // first stage can let done through a TCK edge before that bit. Each done therefore
  // takes one stage more than the fail bits, which covers any skew below a TCK period.
  sync_bit #(
    .STAGES (3)
  ) u_sync_line_done (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (line_bist_done),
    .q     (line_done_seen)
  );

  sync_bit #(
    .STAGES (3)
  ) u_sync_sys_done (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (sys_bist_done),
    .q     (sys_done_seen)
  );

  for (genvar i = 0; i < 2; i++) begin : g_line_fail
    sync_bit u_sync_line_fail (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (line_bist_fail[i]),
      .q     (line_fail_seen[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_sys_fail
    sync_bit u_sync_sys_fail (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (sys_bist_fail[i]),
      .q     (sys_fail_seen[i])
    );
  end

  assign bist_status = {
    3'b000,
    sys_fail_seen[6:2],
    sys_fail_seen[1] | line_fail_seen[1],
    sys_fail_seen[0] | line_fail_seen[0],
    |sys_fail_seen,
    sys_done_seen,
    |line_fail_seen,
    line_done_seen,
    (|line_fail_seen) | (|sys_fail_seen),
    line_done_seen & sys_done_seen
  };

  // Data registers
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_status = (instruction == IR_BIST_STATUS);

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr_shift <= '0;
      bypass   <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= select_idcode ? IDCODE_VALUE : {16'd0, bist_status};
      bypass   <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift[15:0] <= {tdi, dr_shift[15:1]};
      end
      bypass <= tdi;
    end
  end

  // Launch TDO on the falling edge
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= (select_idcode || select_status) ? dr_shift[0] : bypass;
    end
  end

  // Drive the TDO pad only while shifting
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
