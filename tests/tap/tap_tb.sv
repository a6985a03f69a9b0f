// TAP testbench
`timescale 1ns/10ps

module tap_tb;

`ifdef RAPLA_FRM_J
  localparam logic [31:0] IDCODE = 32'h1524_A001;
`else
  localparam logic [31:0] IDCODE = 32'h1524_6001;
`endif
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  BYPASS_CODES [4] = '{4'b1111, 4'b0000, 4'b0101, 4'b1010};
  localparam real         LAUNCH_WINDOW = 1.0;

  logic        line_clk = 1'b0;
  logic        sys_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        ring_in = 1'b1;
  logic [31:0] line_data = '0;
  wire  [31:0] pkt_data;
  wire  [1:0]  pkt_mod;
  wire         pkt_clk, pkt_val, pkt_sop, pkt_eop, pkt_err, ring_out, tdo;

`ifdef RAPLA_FRM_J
  rapla_frm_j dut (
`else
  rapla_frm dut (
`endif
    .line_clk  (line_clk),
    .line_data (line_data),
    .sys_clk   (sys_clk),
    .rst_n     (rst_n),
    .pkt_clk   (pkt_clk),
    .pkt_data  (pkt_data),
    .pkt_val   (pkt_val),
    .pkt_sop   (pkt_sop),
    .pkt_eop   (pkt_eop),
    .pkt_mod   (pkt_mod),
    .pkt_err   (pkt_err),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo)
  );

  `include "tap_tasks.svh"

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam string STATE_NAMES [16] = '{
    "Test-Logic-Reset", "Run-Test/Idle",
    "Select-DR-Scan", "Capture-DR", "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR",
    "Select-IR-Scan", "Capture-IR", "Shift-IR", "Exit1-IR", "Pause-IR", "Exit2-IR", "Update-IR"
  };

  tap_state_t state = TEST_LOGIC_RESET;
  logic       watching = 1'b0;
  int         errors = 0;
  int         visits [16];
  int         floating_cycles = 0;
  int         driven_cycles = 0;
  int         tdo_changes = 0;
  realtime    last_fall = 0.0;

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $error("tap: %s", message);
    end
  endfunction

  // Check tdo in every TCK cycle against the state it was launched in
  // tdo_enable follows the state on the falling edge, so at a rising edge the pad
  // must float in every state but Shift-DR and Shift-IR.
  always @(posedge tck) begin
    if (watching) begin
      visits[state]++;
      if (state == SHIFT_DR || state == SHIFT_IR) begin
        driven_cycles++;
        if (tdo !== 1'b0 && tdo !== 1'b1) begin
          fail($sformatf("tdo is %b in %s at %0.1f ns, not driven", tdo, STATE_NAMES[state], $realtime));
        end
      end else begin
        floating_cycles++;
        if (tdo !== 1'bz) begin
          fail($sformatf("tdo driven (%b) in %s at %0.1f ns", tdo, STATE_NAMES[state], $realtime));
        end
      end
    end
    state <= next_state(state, tms);
  end

  // Check that tdo changes only just after a falling edge of TCK
  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(tdo) begin
    if (watching) begin
      tdo_changes++;
      if (tck !== 1'b0 || $realtime - last_fall > LAUNCH_WINDOW) begin
        fail($sformatf("tdo changed to %b at %0.1f ns with tck at %b, %0.1f ns after its falling edge",
                       tdo, $realtime, tck, $realtime - last_fall));
      end
    end
  end

  // Walk the controller from Run-Test/Idle into Shift-DR
  task automatic enter_shift_dr();
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // Shift bits through the selected register, reading tdo before each rising edge
  // The last bit leaves Shift-DR or Shift-IR for Exit1 when last is set.
  task automatic shift_bits(input int length, input logic [63:0] data_in, input logic last,
                            output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tms = last && (i == length - 1);
      tdi = data_in[i];
      #(TCK_HALF) data_out[i] = tdo;
      tck = 1'b1;
      #(TCK_HALF) tck = 1'b0;
    end
  endtask

  // Read a data register of up to 64 bits while shifting in a pattern
  task automatic exchange_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    enter_shift_dr();
    shift_bits(length, data_in, 1'b1, data_out);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  function automatic void expect_idcode(input logic [31:0] value, input string when);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE reads 0x%08h %s, not 0x%08h", value, when, IDCODE));
    end else begin
      $display("tap: IDCODE 0x%08h %s", value, when);
    end
  endfunction

  // Shift a pattern through BYPASS and expect it back one cycle later
  task automatic check_bypass(input logic [3:0] code);
    logic [3:0]  captured;
    logic [63:0] pattern;
    logic [63:0] seen;
    logic [63:0] expected;
    pattern = 64'h0000_0000_9c5a_3e61;
    tap_instruction(code, captured);
    exchange_data(33, pattern, seen);
    expected = {pattern[62:0], 1'b0};
    if (seen[32:0] !== expected[32:0]) begin
      fail($sformatf("BYPASS under code %4b gives 0x%09h for 0x%08h, not 0x%09h",
                     code, seen[32:0], pattern[31:0], expected[32:0]));
    end else begin
      $display("tap: code %4b bypasses 0x%08h with one cycle of delay", code, pattern[31:0]);
    end
  endtask

  initial begin
    logic [3:0]  captured;
    logic [31:0] value;
    logic [63:0] seen;
    logic [63:0] first;
    logic [63:0] second;

    // Reset the chip with TMS high
    $display("tap: reset");
    #200.0 rst_n = 1'b1;
    #200.0;
    if (tdo !== 1'bz) begin
      fail($sformatf("tdo driven (%b) after rst_n", tdo));
    end
    watching = 1'b1;

    // Read IDCODE straight after Test-Logic-Reset
    tap_reset();
    tap_data(32, value);
    expect_idcode(value, "after Test-Logic-Reset");

    // Check the value Capture-IR loads
    tap_instruction(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR loads %4b, not %4b", captured, IR_CAPTURE));
    end else begin
      $display("tap: Capture-IR loads %4b", captured);
    end
    tap_data(32, value);
    expect_idcode(value, "under the IDCODE instruction");

    // Pass Pause-DR halfway through the IDCODE shift
    enter_shift_dr();
    shift_bits(12, '0, 1'b1, first);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    shift_bits(20, '0, 1'b1, second);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    expect_idcode({second[19:0], first[11:0]}, "across Pause-DR");

    // Shift BYPASS through every unused code tried
    foreach (BYPASS_CODES[i]) begin
      check_bypass(BYPASS_CODES[i]);
    end

    // Load BYPASS across Pause-IR
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    shift_bits(2, 64'b11, 1'b1, first);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    shift_bits(2, 64'b11, 1'b1, second);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    if ({second[1:0], first[1:0]} !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR loads %4b across Pause-IR, not %4b", {second[1:0], first[1:0]}, IR_CAPTURE));
    end
    exchange_data(4, 64'b1011, seen);
    if (seen[3:0] !== 4'b0110) begin
      fail($sformatf("BYPASS loaded across Pause-IR gives %4b for 1011, not 0110", seen[3:0]));
    end else begin
      $display("tap: BYPASS loaded across Pause-IR");
    end

    // Return to IDCODE by TMS alone
    repeat (5) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_data(32, value);
    expect_idcode(value, "after a TMS reset from BYPASS");

    // Read BIST_STATUS before any start
    tap_instruction(IR_BIST_STATUS, captured);
    tap_data(16, value);
    if (value[15:0] !== 16'h0000) begin
      fail($sformatf("BIST_STATUS reads 0x%04h before any start, not 0x0000", value[15:0]));
    end else begin
      $display("tap: BIST_STATUS 0x%04h before any start", value[15:0]);
    end

    // Cover every controller state
    tap_reset();
    watching = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (visits[s] == 0) begin
        fail($sformatf("state %s never reached", STATE_NAMES[s]));
      end
    end
    $display("tap: tdo floated in %0d cycles outside the shift states and was driven in %0d shift cycles",
             floating_cycles, driven_cycles);
    $display("tap: tdo changed %0d times, checked against a window of %0.1f ns after each falling edge of tck",
             tdo_changes, LAUNCH_WINDOW);
    if (tdo_changes == 0) begin
      fail("tdo never changed");
    end

    if (errors == 0) begin
      $display("tap: PASS");
    end else begin
      $display("tap: FAIL, %0d checks failed", errors);
    end
    $finish;
  end

endmodule
