// BIST at the TAP
`timescale 1ns/10ps

module bist_done_tb;

  // Run times from the load
  // The system engine's run sets bit 0. The line engine's ends 10,253 line edges
  // after the load reaches it.
`ifdef RAPLA_FRM_J
  localparam real RUN_US = 1536.3;
`else
  localparam real RUN_US = 1024.4;
`endif
  localparam real LINE_RUN_US = 131.9;
  localparam real LIMIT_US = 2000.0;
  localparam real POLL_US = 100.0;
  localparam real LINE_POLL_US = 20.0;
  localparam real QUIET_US = 20.0;
  localparam int  SCANS_AFTER = 3;

  // Results
  // A fault in port B of u_es_ram1 fails the system engine (done, failed, both
  // engines done, system engine failed, u_es_ram1 failed). A fault in port A fails
  // the line engine, whose bits read failed, line done, line failed and u_es_ram1
  // failed while the system engine still runs.
  localparam logic [15:0] SYS_FAULT_STATUS = 16'h00B7;
  localparam logic [15:0] LINE_FAULT_BITS = 16'h008E;
  localparam logic [15:0] PASSING_STATUS = 16'h0015;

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

  // Select the case
  // sys_skew: system engine's fail bit 1 late at its synchronizer by delay_ns.
  // line_skew: line engine's fail bit 1 late at its synchronizer, just past the
  // first tck edge after done.
  // line_restart: a fault-free chip loaded again restart_us after the first load,
  // while the line engine marches u_es_ram1.
  string test_case = "sys_skew";
  real   delay_ns = 35.0;
  real   restart_us = 100.0;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("delay_ns=%f", delay_ns));
    void'($value$plusargs("restart_us=%f", restart_us));
  end

  // Hold bit 13 of one port's read data of u_es_ram1 at 1, as a stuck output latch would
  // Each engine reads the cells through its own port's path.
  initial begin
    #0;
    if (test_case == "sys_skew") begin
      force dut.u_es_ram1.b_macro_dout = dut.u_es_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_b_r | 32'h0000_2000;
    end else if (test_case == "line_skew") begin
      force dut.u_es_ram1.a_macro_dout = dut.u_es_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_a_r | 32'h0000_2000;
    end
  end

  // Delay the system engine's fail bit 1 on its way into the TAP's synchronizer
  // The copy follows every change of the bit, delay_ns later.
  logic sys_fail_late = 1'b0;

  initial begin
    #0;
    if (test_case == "sys_skew") begin
      force dut.u_jtag_tap.g_sys_fail[1].u_sync_sys_fail.d = sys_fail_late;
    end
  end

  always @(dut.u_mbist_sys.fail[1])
    sys_fail_late <= #(delay_ns) dut.u_mbist_sys.fail[1];

  // Delay the line engine's fail bit 1 until 2 ns after the first tck edge that
  // follows its rise
  // done and the bit rise on one line edge, so that the copy reaches the
  // synchronizer between the first and second tck edges after done.
  logic line_fail_late = 1'b0;

  initial begin
    #0;
    if (test_case == "line_skew") begin
      force dut.u_jtag_tap.g_line_fail[1].u_sync_line_fail.d = line_fail_late;
    end
  end

  always @(dut.u_mbist_line.fail[1]) begin
    if (dut.u_mbist_line.fail[1] === 1'b1) begin
      @(posedge tck);
      #2.0;
      line_fail_late = dut.u_mbist_line.fail[1];
    end else begin
      line_fail_late = dut.u_mbist_line.fail[1];
    end
  end

  // Note when done and the fail bits reach the synchronizers
  realtime sys_fail_rose = 0;
  realtime sys_fail_late_rose = 0;
  realtime sys_done_rose = 0;
  realtime line_fail_late_rose = 0;
  realtime line_done_rose = 0;

  always @(posedge dut.u_mbist_sys.fail[1])
    sys_fail_rose = $realtime;

  always @(posedge sys_fail_late)
    sys_fail_late_rose = $realtime;

  always @(posedge dut.u_jtag_tap.sys_bist_done)
    sys_done_rose = $realtime;

  always @(posedge line_fail_late)
    line_fail_late_rose = $realtime;

  always @(posedge dut.u_jtag_tap.line_bist_done)
    line_done_rose = $realtime;

  // Check what a Capture-DR would load at every tck edge
  // BIST_STATUS changes only on the rising edge, so its value at the falling edge is
  // the one that the next rising edge captures. In the skew cases a set done bit must
  // come with every fail bit of its engine's fault.
  int      done_edges = 0;
  int      early_edges = 0;
  realtime first_done_edge = 0;
  logic [15:0] edge_status;

  always @(negedge tck) begin
    edge_status = dut.u_jtag_tap.bist_status;
    if (rst_n === 1'b1 && test_case == "sys_skew" && edge_status[0] === 1'b1) begin
      done_edges++;
      if (first_done_edge == 0) begin
        first_done_edge = $realtime + 20.0;
      end
      if (edge_status !== SYS_FAULT_STATUS) begin
        early_edges++;
        if (early_edges == 1) begin
          $display("BENCH FAIL: %0.3f us: a Capture-DR at this tck edge loads BIST_STATUS %04h, done before the fail bit of u_es_ram1 (%04h expected)",
                   ($realtime + 20.0) / 1000.0, edge_status, SYS_FAULT_STATUS);
        end
      end
    end
    if (rst_n === 1'b1 && test_case == "line_skew" && edge_status[2] === 1'b1) begin
      done_edges++;
      if (first_done_edge == 0) begin
        first_done_edge = $realtime + 20.0;
      end
      if ((edge_status & LINE_FAULT_BITS) !== LINE_FAULT_BITS) begin
        early_edges++;
        if (early_edges == 1) begin
          $display("BENCH FAIL: %0.3f us: a Capture-DR at this tck edge loads BIST_STATUS %04h, line done before the line engine's fail bit of u_es_ram1 (bits %04h expected)",
                   ($realtime + 20.0) / 1000.0, edge_status, LINE_FAULT_BITS);
        end
      end
    end
  end

  // TAP steps on the free-running tck
  // tms and tdi change at the falling edge, and tdo is taken at the rising edge.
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

  int errors = 0;

  // Poll BIST_STATUS until shortly before a run ends
  // No poll may see the bit of that run's done set.
  task automatic poll_until(input realtime loaded_at, input real end_us, input real step_us, input int done_bit);
    logic [15:0] status;
    while (us_since(loaded_at) < end_us - QUIET_US - step_us) begin
      #(step_us * 1000.0);
      status_scan(1'b0, status);
      $display("bist tap: %0.1f us after the load, BIST_STATUS %04h", us_since(loaded_at), status);
      if (status[done_bit] !== 1'b0) begin
        $display("BENCH FAIL: %0.3f us: BIST_STATUS %04h, bit %0d set %0.1f us into a run of %0.1f us",
                 $realtime / 1000.0, status, done_bit, us_since(loaded_at), end_us);
        errors++;
      end
    end
  endtask

  // Scan at once when a done reaches the TAP, so that the Capture-DR falls on the
  // second tck edge after it, then keep the first value with the done bit set, as the
  // tester does
  task automatic read_result(input realtime loaded_at, input real end_us, input int done_bit,
                             output logic [15:0] kept);
    logic [15:0] status;
    int          scans;
    fork
      if (done_bit == 0) begin
        wait (dut.u_jtag_tap.sys_bist_done === 1'b1);
      end else begin
        wait (dut.u_jtag_tap.line_bist_done === 1'b1);
      end
      #((end_us + QUIET_US) * 1000.0 + loaded_at - $realtime);
    join_any
    disable fork;
    if (done_bit == 0 && dut.u_jtag_tap.sys_bist_done !== 1'b1 ||
        done_bit == 2 && dut.u_jtag_tap.line_bist_done !== 1'b1) begin
      $display("BENCH FAIL: %0.3f us: no done of bit %0d at the TAP %0.1f us after the load", $realtime / 1000.0,
               done_bit, us_since(loaded_at));
      errors++;
    end
    $display("bist tap: done of bit %0d at the TAP %0.3f us after the load", done_bit, us_since(loaded_at));

    status_scan(1'b1, status);
    scans = 1;
    $display("bist tap: first scan after done captured BIST_STATUS %04h", status);
    while (status[done_bit] !== 1'b1 && us_since(loaded_at) < LIMIT_US) begin
      status_scan(1'b0, status);
      scans++;
    end
    kept = status;
    $display("bist tap: tester kept BIST_STATUS %04h from scan %0d after done, %0.3f us after the load", kept, scans,
             us_since(loaded_at));
    if (kept[done_bit] !== 1'b1) begin
      $display("BENCH FAIL: %0.3f us: BIST_STATUS %04h, bit %0d never set within %0.0f us", $realtime / 1000.0, kept,
               done_bit, LIMIT_US);
      errors++;
    end
  endtask

  // Read a few more values and compare the last, under a mask
  task automatic read_settled(input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] status;
    repeat (SCANS_AFTER) begin
      status_scan(1'b0, status);
    end
    if ((status & mask) !== expected) begin
      $display("BENCH FAIL: %0.3f us: BIST_STATUS %04h at the end, %04h expected under mask %04h",
               $realtime / 1000.0, status, expected, mask);
      errors++;
    end
  endtask

  initial begin
    logic [15:0] kept;
    logic        unused;
    realtime     loaded_at;

    #0;
    if (test_case != "sys_skew" && test_case != "line_skew" && test_case != "line_restart") begin
      $display("BENCH FAIL: unknown case %s", test_case);
      $finish;
    end
    $display("bist tap: case %s", test_case);

    // Reset the chip, then the TAP by tms, and stop in Run-Test/Idle
    #200.0 rst_n = 1'b1;
    repeat (2) @(posedge tck);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // Load BIST, then BIST_STATUS
    tap_instruction(4'b0011);
    loaded_at = $realtime;
    $display("bist tap: BIST loaded at %0.3f us", loaded_at / 1000.0);
    tap_instruction(4'b0100);

    if (test_case == "sys_skew") begin
      $display("bist tap: fail bit 1 of the system engine reaches its synchronizer %0.1f ns late", delay_ns);
      poll_until(loaded_at, RUN_US, POLL_US, 0);
      read_result(loaded_at, RUN_US, 0, kept);
      read_settled(16'hFFFF, SYS_FAULT_STATUS);
      if (kept === PASSING_STATUS) begin
        $display("BENCH FAIL: %0.3f us: tester read BIST_STATUS %04h, a pass, from a die with a fault in port B of u_es_ram1 (%04h expected)",
                 $realtime / 1000.0, kept, SYS_FAULT_STATUS);
        errors++;
      end else if (kept !== SYS_FAULT_STATUS) begin
        $display("BENCH FAIL: %0.3f us: tester read BIST_STATUS %04h, %04h expected", $realtime / 1000.0, kept,
                 SYS_FAULT_STATUS);
        errors++;
      end

      // Check that the fail bit reached its synchronizer as late as asked
      $display("bist tap: fail bit 1 at its synchronizer %0.1f ns after the engine set it and %0.1f ns after done",
               sys_fail_late_rose - sys_fail_rose, sys_fail_late_rose - sys_done_rose);
      if (sys_fail_rose == 0 || sys_fail_late_rose - sys_fail_rose < delay_ns - 0.01 ||
          sys_fail_late_rose - sys_fail_rose > delay_ns + 0.01) begin
        $display("BENCH FAIL: %0.3f us: the fail bit reached its synchronizer %0.2f ns after the engine set it, not %0.1f ns",
                 $realtime / 1000.0, sys_fail_late_rose - sys_fail_rose, delay_ns);
        errors++;
      end
    end

    if (test_case == "line_skew") begin
      $display("bist tap: fail bit 1 of the line engine reaches its synchronizer 2 ns after the first tck edge after done");
      poll_until(loaded_at, LINE_RUN_US, LINE_POLL_US, 2);
      read_result(loaded_at, LINE_RUN_US, 2, kept);
      read_settled(16'hFFFF, LINE_FAULT_BITS);
      if ((kept & LINE_FAULT_BITS) !== LINE_FAULT_BITS) begin
        $display("BENCH FAIL: %0.3f us: tester read BIST_STATUS %04h with line done, bits %04h expected",
                 $realtime / 1000.0, kept, LINE_FAULT_BITS);
        errors++;
      end

      // Check that one tck edge fell between done and the late fail bit
      $display("bist tap: line fail bit 1 at its synchronizer %0.1f ns after line done", line_fail_late_rose - line_done_rose);
      if (line_done_rose == 0 || line_fail_late_rose - line_done_rose < 2.0 ||
          line_fail_late_rose - line_done_rose >= 42.0) begin
        $display("BENCH FAIL: %0.3f us: the line fail bit reached its synchronizer %0.2f ns after line done, not past one tck edge",
                 $realtime / 1000.0, line_fail_late_rose - line_done_rose);
        errors++;
      end
    end

    if (test_case == "line_skew" || test_case == "sys_skew") begin
      $display("bist tap: %0d tck edges with the done bit set, %0d of them with fail bits missing, the first at %0.3f us",
               done_edges, early_edges, first_done_edge / 1000.0);
      if (done_edges == 0) begin
        $display("BENCH FAIL: %0.3f us: no tck edge saw the done bit set", $realtime / 1000.0);
        errors++;
      end
      errors += early_edges;
    end

    if (test_case == "line_restart") begin
      $display("bist tap: BIST loaded again %0.1f us after the first load", restart_us);
      #(restart_us * 1000.0 + loaded_at - $realtime);
      tap_instruction(4'b0011);
      $display("bist tap: second load at %0.3f us, line engine on u_es_ram%0d, address %0d",
               $realtime / 1000.0, dut.u_mbist_line.phase, dut.u_mbist_line.es_bist_addr);

      // Check that the second load found the line engine marching u_es_ram1
      if (dut.u_mbist_line.phase !== 1'b1 || dut.u_mbist_line.engine_active !== 1'b1) begin
        $display("BENCH FAIL: %0.3f us: the second load came outside the line engine's march of u_es_ram1",
                 $realtime / 1000.0);
        errors++;
      end
      loaded_at = $realtime;
      tap_instruction(4'b0100);
      poll_until(loaded_at, RUN_US, POLL_US, 0);
      read_result(loaded_at, RUN_US, 0, kept);
      read_settled(16'hFFFF, PASSING_STATUS);
      if (kept !== PASSING_STATUS) begin
        $display("BENCH FAIL: %0.3f us: BIST loaded again %0.1f us into a run: BIST_STATUS %04h, expected %04h",
                 $realtime / 1000.0, restart_us, kept, PASSING_STATUS);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
