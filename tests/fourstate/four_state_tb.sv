// Four-state reset testbench
`timescale 1ns/10ps

module four_state_tb;

`ifdef RAPLA_FRM_J
  localparam logic [31:0] IDCODE = 32'h1524_A001;
`else
  localparam logic [31:0] IDCODE = 32'h1524_6001;
`endif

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

  logic clocks_on = 1'b0;
  logic watching = 1'b0;
  int   errors = 0;
  int   checks = 0;

  // Run the functional clocks once they are switched on
  always #5.0 sys_clk = clocks_on & ~sys_clk;
  always #6.43 line_clk = clocks_on & ~line_clk;
  always #20.0 ring_clk = clocks_on & ~ring_clk;

  // Report the first few unknown or wrong outputs
  function automatic void expect_output(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("four state: %s is %0b at %0.1f ns, expected %0b", name, value, $realtime, expected);
      end
    end
  endfunction

  // Check the outputs that must be known after reset
  // With no traffic and an idle ring, the packet bus stays 0 and ring_out at 1.
  // tdo is driven only in Shift-IR and Shift-DR, so it may be 0, 1 or high impedance.
  task automatic check_outputs();
    checks++;
    expect_output("pkt_val", pkt_val, 0);
    expect_output("pkt_sop", pkt_sop, 0);
    expect_output("pkt_eop", pkt_eop, 0);
    expect_output("pkt_err", pkt_err, 0);
    expect_output("pkt_mod", pkt_mod, 0);
    expect_output("pkt_data", pkt_data, 0);
    expect_output("pkt_clk", pkt_clk, sys_clk);
    expect_output("ring_out", ring_out, 1);
    if (tdo === 1'bx) begin
      expect_output("tdo", {31'd0, tdo}, {31'd0, 1'bz});
    end
  endtask

  // Check every nanosecond, half way between clock edges
  initial begin
    #0.5;
    forever begin
      #1.0;
      if (watching) begin
        check_outputs();
      end
    end
  end

  initial begin
    logic [3:0]  captured;
    logic [31:0] value;

    // Reset before any clock edge
    $display("four state: reset with the clocks stopped");
    #50.0;
    watching = 1'b1;
    expect_output("tdo", {31'd0, tdo}, {31'd0, 1'bz});
    #50.0;

    // Hold the reset with the clocks running, then release it
    $display("four state: clocks on, reset held for 1 us");
    clocks_on = 1'b1;
    #1000.0 rst_n = 1'b1;
    $display("four state: reset released");
    #2000.0;
    expect_output("tdo", {31'd0, tdo}, {31'd0, 1'bz});

    // Shift an instruction and a data register through the TAP
    $display("four state: shift IDCODE into the instruction register");
    tap_reset();
    tap_instruction(4'b0001, captured);
    expect_output("captured instruction", captured, 4'b0001);
    expect_output("tdo", {31'd0, tdo}, {31'd0, 1'bz});
    $display("four state: read IDCODE");
    tap_data(32, value);
    expect_output("IDCODE", value, IDCODE);
    expect_output("tdo", {31'd0, tdo}, {31'd0, 1'bz});
    #1000.0;

    // Judge the run
    if (errors == 0) begin
      $display("four state: PASS, outputs known and at rest in %0d checks over %0.1f us", checks, $realtime / 1000.0);
    end else begin
      $error("four state: FAIL, %0d unknown or wrong output values in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
