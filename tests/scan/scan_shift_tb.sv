// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real SHIFT_HALF = 20.0;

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
  `include "scan_chains.svh"

  localparam int SNAPSHOTS = 16;
  localparam int SHIFTS = LONGEST + 64 + SNAPSHOTS;

  logic [15:0] pattern [SHIFTS];
  logic [15:0] sampled [SHIFTS];
  int          order_errors [CHAINS];
  int          reported [CHAINS];

  // Make one 15-bit LFSR sequence per chain, each from its own seed
  // Its longest run of equal bits is 15, so a snapshot on 16 successive
  // cycles sees every pair of neighbouring flops hold different bits at least once.
  initial begin
    logic [14:0] state [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 15'(1 + 1877 * c);
    end
    for (int i = 0; i < SHIFTS; i++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[i][c] = state[c][0];
        state[c] = {state[c][0] ^ state[c][1], state[c][14:1]};
      end
    end
  end

  // Compare one flop with the bit that should have reached it
  function automatic void check_flop(input int chain, input int offset, input string name,
                                     input logic value, input int shifts);
    logic expected;
    expected = pattern[shifts - offset][chain];
    if (value !== expected) begin
      order_errors[chain]++;
      if (reported[chain] < 4) begin
        reported[chain]++;
        $display("scan: chain %0d flop %s holds %b after %0d shifts, bit %0d of the pattern is %b",
                 chain, name, value, shifts, shifts - offset, expected);
      end
    end
  endfunction

  // Clock the three domains in phase
  task automatic shift_cycle();
    #(SHIFT_HALF);
    {line_clk, sys_clk, ring_clk} = 3'b111;
    #(SHIFT_HALF);
    {line_clk, sys_clk, ring_clk} = 3'b000;
  endtask

  // Find the delay after which a chain shows its pattern
  function automatic int seen_after(input int chain);
    for (int delay = 0; delay + 32 <= SHIFTS; delay++) begin
      bit match = 1;
      for (int i = delay; i < SHIFTS; i++) begin
        if (sampled[i][chain] !== pattern[i - delay][chain]) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [3:0] captured;
    int failed;
    int delay;

    // Reset with the shift clocks running
    $display("scan: reset");
    repeat (8) shift_cycle();
    rst_n = 1'b1;
    repeat (2) shift_cycle();

    // Load SCAN and leave the TAP in Run-Test/Idle
    $display("scan: load SCAN through the TAP");
    tap_reset();
    tap_instruction(4'b0010, captured);
    tms = 1'b0;
    if (captured !== 4'b0001) begin
      $error("scan: the instruction register captured %b, not 0001", captured);
    end

    // Shift the patterns in with the scan enable held high
    $display("scan: shift %0d cycles through %0d chains", SHIFTS, CHAINS);
    line_data[16] = 1'b1;
    for (int i = 0; i < SHIFTS; i++) begin
      line_data[15:0] = pattern[i];
      #(SHIFT_HALF - 1.0);
      sampled[i] = pkt_data[15:0];
      if (i >= SHIFTS - SNAPSHOTS) begin
        check_order(i);
      end
      #(1.0);
      {line_clk, sys_clk, ring_clk} = 3'b111;
      #(SHIFT_HALF);
      {line_clk, sys_clk, ring_clk} = 3'b000;
    end

    // Judge each chain at its scan-out pin and by the order of its flops
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      delay = seen_after(c);
      if (delay == SHIFT_CYCLES[c] && order_errors[c] == 0) begin
        $display("scan: chain %0d PASS, %0d flops and %0d lockups, pattern on pkt_data[%0d] after %0d cycles",
                 c, FLOPS[c], LOCKUPS[c], c, delay);
      end else begin
        failed++;
        if (delay < 0) begin
          $error("scan: chain %0d FAIL, pattern never seen on pkt_data[%0d] (expected after %0d cycles)",
                 c, c, SHIFT_CYCLES[c]);
        end else if (delay != SHIFT_CYCLES[c]) begin
          $error("scan: chain %0d FAIL, pattern on pkt_data[%0d] after %0d cycles, expected %0d",
                 c, c, delay, SHIFT_CYCLES[c]);
        end else begin
          $error("scan: chain %0d FAIL, %0d flop values out of the described order",
                 c, order_errors[c]);
        end
      end
    end
    $display("scan: %0d of %0d chains passed", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
