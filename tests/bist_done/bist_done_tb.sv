// BIST done against the last fail bit
`timescale 1ns/10ps

module bist_done_tb;

  // System engine's run from the load, and the result of a die whose only fault is
  // in port B of u_es_ram1: done, failed, both engines done, system engine failed,
  // u_es_ram1 failed
`ifdef RAPLA_FRM_J
  localparam real RUN_US = 1536.3;
`else
  localparam real RUN_US = 1024.4;
`endif
  localparam logic [15:0] FAULTY_STATUS = 16'h00B7;
  localparam logic [15:0] PASSING_STATUS = 16'h0015;
  localparam real LIMIT_US = 2000.0;
  localparam real POLL_US = 100.0;
  localparam real QUIET_US = 20.0;
  localparam int  SCANS_AFTER = 3;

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

  // Run the clocks, tck without a stop as a tester does while it polls
  // Each rising edge of tck comes 2 ns after a rising edge of sys_clk, so that the
  // edges that follow a system done lie 2, 12, 22 or 32 ns after it. Any lag of the
  // fail bit above 32 ns therefore puts one tck edge between done and the fail bit,
  // whichever sys_clk cycle done rises in.
  always #5.0 sys_clk = ~sys_clk;
  always #6.43 line_clk = ~line_clk;
  always #20.0 ring_clk = ~ring_clk;

  initial begin
    #7.0;
    forever begin
      tck = 1'b1;
      #20.0 tck = 1'b0;
      #20.0;
    end
  end

  // Hold bit 13 of u_es_ram1's port B read data at 1, as a stuck output latch would
  // Port A, which the line engine tests, reads the cells through its own path.
  initial begin
    force dut.u_es_ram1.b_macro_dout = dut.u_es_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_b_r | 32'h0000_2000;
  end

  // Delay the system engine's fail bit 1 on its way into the TAP's synchronizer
  // The copy follows every change of the bit, delay_ns later.
  real  delay_ns = 35.0;
  logic fail_late = 1'b0;

  initial begin
    void'($value$plusargs("delay_ns=%f", delay_ns));
    force dut.u_jtag_tap.g_sys_fail[1].u_sync_sys_fail.d = fail_late;
  end

  always @(dut.u_mbist_sys.fail[1])
    fail_late <= #(delay_ns) dut.u_mbist_sys.fail[1];

  // Note when done and the fail bit reach the synchronizers
  realtime fail_rose = 0;
  realtime fail_late_rose = 0;
  realtime done_rose = 0;

  always @(posedge dut.u_mbist_sys.fail[1])
    fail_rose = $realtime;

  always @(posedge fail_late)
    fail_late_rose = $realtime;

  always @(posedge dut.u_jtag_tap.sys_bist_done)
    done_rose = $realtime;

  // Check what a Capture-DR would load at every tck edge
  // BIST_STATUS changes only on the rising edge, so its value at the falling edge is
  // the one that the next rising edge captures.
  int      done_edges = 0;
  int      early_edges = 0;
  realtime first_done_edge = 0;

  always @(negedge tck) begin
    if (rst_n === 1'b1 && dut.u_jtag_tap.bist_status[0] === 1'b1) begin
      done_edges++;
      if (first_done_edge == 0) begin
        first_done_edge = $realtime + 20.0;
      end
      if (dut.u_jtag_tap.bist_status !== FAULTY_STATUS) begin
        early_edges++;
        if (early_edges == 1) begin
          $display("BENCH FAIL: %0.3f us: a Capture-DR at this tck edge loads BIST_STATUS %04h, done before the fail bit of u_es_ram1 (%04h expected)",
                   ($realtime + 20.0) / 1000.0, dut.u_jtag_tap.bist_status, FAULTY_STATUS);
        end
      end
    end
  end

  // TAP steps on the free-running tck
  // tms and tdi change at the falling edge, and tdo is read before the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Read BIST_STATUS with the 21-cycle data scan
  // With at_once set the scan leaves Run-Test/Idle on the next rising edge of tck, so
  // that its Capture-DR falls two edges after the present time.
  task automatic status_scan(input bit at_once, output logic [15:0] value);
    logic unused;
    if (at_once) begin
      tms = 1'b1;
      @(posedge tck);
    end else begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, value[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  function automatic real us_since(input realtime since);
    return ($realtime - since) / 1000.0;
  endfunction

  initial begin
    logic [15:0] status;
    logic [15:0] kept;
    logic        unused;
    realtime     loaded_at;
    realtime     kept_at;
    int          errors;
    int          scans;

    errors = 0;
    scans = 0;
    $display("bist done: fail bit 1 of the system engine reaches its synchronizer %0.1f ns late", delay_ns);

    // Reset the chip, then the TAP by tms, and stop in Run-Test/Idle
    #200.0 rst_n = 1'b1;
    repeat (2) @(posedge tck);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // Load BIST, then BIST_STATUS, and poll until shortly before the run ends
    tap_instruction(4'b0011);
    loaded_at = $realtime;
    $display("bist done: BIST loaded at %0.3f us", loaded_at / 1000.0);
    tap_instruction(4'b0100);
    while (us_since(loaded_at) < RUN_US - QUIET_US - POLL_US) begin
      #(POLL_US * 1000.0);
      status_scan(1'b0, status);
      $display("bist done: %0.1f us after the load, BIST_STATUS %04h", us_since(loaded_at), status);
    end

    // Scan at once when done reaches the TAP, so that the Capture-DR falls on the
    // second tck edge after it, the first at which bit 0 can read 1
    fork
      wait (dut.u_jtag_tap.sys_bist_done === 1'b1);
      #((RUN_US + QUIET_US) * 1000.0 + loaded_at - $realtime);
    join_any
    disable fork;
    if (dut.u_jtag_tap.sys_bist_done !== 1'b1) begin
      $display("BENCH FAIL: %0.3f us: no system done at the TAP %0.1f us after the load", $realtime / 1000.0,
               us_since(loaded_at));
      errors++;
    end
    $display("bist done: system done at the TAP %0.3f us after the load", us_since(loaded_at));

    // Keep the first value with bit 0 set, as the tester does, and read a few more
    status_scan(1'b1, status);
    scans++;
    $display("bist done: first scan after done captured BIST_STATUS %04h", status);
    while (status[0] !== 1'b1 && us_since(loaded_at) < LIMIT_US) begin
      status_scan(1'b0, status);
      scans++;
    end
    kept = status;
    kept_at = $realtime;
    $display("bist done: tester kept BIST_STATUS %04h from scan %0d after done, %0.3f us after the load", kept, scans,
             us_since(loaded_at));
    repeat (SCANS_AFTER) begin
      status_scan(1'b0, status);
    end
    if (status !== FAULTY_STATUS) begin
      $display("BENCH FAIL: %0.3f us: BIST_STATUS %04h at the end, %04h expected", $realtime / 1000.0, status,
               FAULTY_STATUS);
      errors++;
    end

    // Check that the fail bit reached its synchronizer as late as asked
    $display("bist done: fail bit 1 at its synchronizer %0.1f ns after the engine set it and %0.1f ns after done",
             fail_late_rose - fail_rose, fail_late_rose - done_rose);
    if (fail_rose == 0 || fail_late_rose - fail_rose < delay_ns - 0.01 || fail_late_rose - fail_rose > delay_ns + 0.01) begin
      $display("BENCH FAIL: %0.3f us: the fail bit reached its synchronizer %0.2f ns after the engine set it, not %0.1f ns",
               $realtime / 1000.0, fail_late_rose - fail_rose, delay_ns);
      errors++;
    end

    // Judge the tester's value and every edge
    if (kept[0] !== 1'b1) begin
      $display("BENCH FAIL: %0.3f us: BIST_STATUS %04h, bit 0 never set within %0.0f us", $realtime / 1000.0, kept,
               LIMIT_US);
      errors++;
    end else if (kept === PASSING_STATUS) begin
      $display("BENCH FAIL: %0.3f us: tester read BIST_STATUS %04h, a pass, from a die with a fault in port B of u_es_ram1 (%04h expected)",
               kept_at / 1000.0, kept, FAULTY_STATUS);
      errors++;
    end else if (kept !== FAULTY_STATUS) begin
      $display("BENCH FAIL: %0.3f us: tester read BIST_STATUS %04h, %04h expected", kept_at / 1000.0, kept,
               FAULTY_STATUS);
      errors++;
    end
    $display("bist done: %0d tck edges with bit 0 set, %0d of them with the fail bits short of %04h, the first at %0.3f us",
             done_edges, early_edges, FAULTY_STATUS, first_done_edge / 1000.0);
    if (done_edges == 0) begin
      $display("BENCH FAIL: %0.3f us: no tck edge saw bit 0 set", $realtime / 1000.0);
      errors++;
    end
    errors += early_edges;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
