// Memory BIST testbench
`timescale 1ns/10ps

module bist_tb;
  import rapla_model_pkg::*;

`ifdef RAPLA_FRM_J
  localparam logic [31:0] IDCODE = 32'h1524_A001;
`else
  localparam logic [31:0] IDCODE = 32'h1524_6001;
`endif
  localparam real POLL_INTERVAL = 50_000.0;
  localparam real TIME_LIMIT = 2_000_000.0;
  localparam real TRAFFIC_LIMIT = 1_000_000.0;
  localparam int  PACKETS_BEFORE = 3;

  // Waits of the line_stop case
  // A stopped wait outlasts the system engine's whole run of 102,440 cycles (1.02 ms),
  // or 153,630 cycles (1.54 ms) in Rapla-FRM-J.
`ifdef RAPLA_FRM_J
  localparam real STOPPED_WAIT = 1_650_000.0;
  localparam real RUN_LIMIT = 1_650_000.0;
`else
  localparam real STOPPED_WAIT = 1_100_000.0;
  localparam real RUN_LIMIT = 1_100_000.0;
`endif
  localparam real CLOCK_STOP = 1_000.0;
  localparam real FINISH_POLL = 10_000.0;
  localparam real REPORT_INTERVAL = 100_000.0;

  // Engine clock edges from the start toggle to done
  // Three edges pass the toggle through the synchronizer and detect it. Each port
  // then takes a launch edge, 20 edges a word for the ten March C- operations under
  // two backgrounds, three edges to drain the read compare and one edge to see done.
  // A packet buffer port of Rapla-FRM-J takes 30 edges a word, because each of the
  // word's ten reads is followed by an idle edge. The system engine
  // waits one more edge for the line engine before the elastic store, which has
  // finished long before at the functional clocks.
  localparam int LINE_WORDS [2] = '{256, 256};
  localparam int LINE_WORD_EDGES [2] = '{20, 20};
`ifdef RAPLA_FRM_J
  localparam int SYS_WORDS [6] = '{2048, 2048, 512, 512, 256, 256};
  localparam int SYS_WORD_EDGES [6] = '{30, 30, 20, 20, 20, 20};
`else
  localparam int SYS_WORDS [8] = '{1024, 1024, 1024, 1024, 256, 256, 256, 256};
  localparam int SYS_WORD_EDGES [8] = '{20, 20, 20, 20, 20, 20, 20, 20};
`endif

  // Port B of the elastic store after HOLD
  // The line engine's done takes two edges through the synchronizer and HOLD one more
  // edge to pass, so the count from its rise has the form of a run from a toggle.
  localparam int PORT_B_WORDS [2] = '{256, 256};
  localparam int PORT_B_WORD_EDGES [2] = '{20, 20};

  function automatic int engine_cycles(input int words [], input int word_edges [], input int hold);
    int cycles = 3 + hold;
    foreach (words[i]) begin
      cycles += word_edges[i] * words[i] + 5;
    end
    return cycles;
  endfunction

  int line_run = engine_cycles(LINE_WORDS, LINE_WORD_EDGES, 0);
  int sys_run = engine_cycles(SYS_WORDS, SYS_WORD_EDGES, 1);
  int port_b_run = engine_cycles(PORT_B_WORDS, PORT_B_WORD_EDGES, 0);

  logic        line_clk = 1'b0;
  logic        line_running = 1'b1;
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
  `include "bist_probes.svh"

  // Run the functional clocks
  // line_clk stops low while line_running is clear, and keeps its phase on its return.
  always #5.0 sys_clk = ~sys_clk;
  always #6.43 line_clk = ~line_clk & line_running;
  always #20.0 ring_clk = ~ring_clk;

  // Send 1,500-byte packets on the line from rst_n on
  // BIST is started while one of them is open on the packet bus, so that a bus
  // that is not closed at the start shows the rest of it.
  pos_encoder enc;
  sonet_tx    tx;

  initial begin
    enc = new(32'h5EED_0B15);
    enc.profile = TR_FIXED;
    enc.len_low = 1500;
    enc.style = P_RANDOM;
    tx = new(enc, 0, 5);
    tx.word_index = FRAME_WORDS - 32;
  end

  always @(posedge line_clk) begin
    if (rst_n === 1'b1) begin
      line_data <= tx.next_word();
    end
  end

  // Count packets on the bus, then check pkt_val in every cycle from the rise of bist_en
  // In the cycle after the rise a packet open on the bus may end with one word that
  // carries pkt_eop and pkt_err. From the next cycle on pkt_val must stay low.
  int      packets_out = 0;
  bit      packet_open = 1'b0;
  int      cycles_since_bist = 0;
  int      bus_words_in_bist = 0;
  int      closing_words = 0;
  realtime first_bus_fault = 0;

  always @(negedge pkt_clk) begin
    if (rst_n === 1'b1) begin
      if (`BIST_EN === 1'b1) begin
        cycles_since_bist++;
      end
      if (cycles_since_bist == 2 && pkt_val === 1'b1 && packet_open && pkt_sop === 1'b0 && pkt_eop === 1'b1 &&
          pkt_err === 1'b1) begin
        closing_words++;
        $display("bist: open packet closed with pkt_eop and pkt_err at %0.3f us", $realtime / 1000.0);
      end else if (cycles_since_bist >= 2 && pkt_val !== 1'b0) begin
        bus_words_in_bist++;
        if (first_bus_fault == 0) begin
          first_bus_fault = $realtime;
          $display("bist: pkt_val %b sop %b eop %b err %b at %0.3f us, %0d cycles after bist_en rose", pkt_val,
                   pkt_sop, pkt_eop, pkt_err, $realtime / 1000.0, cycles_since_bist - 1);
        end
      end
      if (pkt_val === 1'b1) begin
        if (pkt_sop === 1'b1) begin
          packet_open = 1'b1;
        end
        if (pkt_eop === 1'b1) begin
          packet_open = 1'b0;
          if (cycles_since_bist == 0) begin
            packets_out++;
          end
        end
      end
    end
  end

  int      line_cycles = 0;
  int      sys_cycles = 0;
  realtime toggled;
  realtime line_done_at;
  realtime sys_done_at;

  // Count each engine's clock edges from the start toggle to its done flop
  initial begin
    wait (rst_n === 1'b1);
    @(`BIST_START);
    toggled = $realtime;
    fork
      begin
        do begin
          @(posedge line_clk);
          line_cycles++;
          line_done_at = $realtime;
          #1.0;
        end while (`LINE_DONE !== 1'b1);
        $display("bist: line engine done after %0d line_clk cycles", line_cycles);
      end
      begin
        do begin
          @(posedge sys_clk);
          sys_cycles++;
          sys_done_at = $realtime;
          #1.0;
        end while (`SYS_DONE !== 1'b1);
        $display("bist: system engine done after %0d sys_clk cycles", sys_cycles);
      end
    join
  end

  // Result bits of the macros from bit 6 on
`ifdef RAPLA_FRM_J
  localparam string MACROS [5] = '{"u_es_ram0", "u_es_ram1", "u_pb_ram0", "u_pb_ram1", "u_df_ram"};
`else
  localparam string MACROS [7] = '{"u_es_ram0", "u_es_ram1", "u_pb_ram0", "u_pb_ram1", "u_pb_ram2", "u_pb_ram3",
                                   "u_df_ram"};
`endif

  function automatic string describe(input logic [15:0] status);
    string text;
    string macros;
    text = $sformatf("0x%04h: done %b, fail %b, line done %b, line failed %b, system done %b, system failed %b",
                     status, status[0], status[1], status[2], status[3], status[4], status[5]);
    macros = "";
    for (int m = 0; m < $size(MACROS); m++) begin
      if (status[6 + m] !== 1'b0) begin
        macros = {macros, " ", MACROS[m]};
      end
    end
    return {text, ", failing macros:", (macros == "") ? " none" : macros};
  endfunction

  task automatic read_status(output logic [15:0] status);
    logic [3:0]  captured;
    logic [31:0] value;
    tap_instruction(4'b0100, captured);
    tap_data(16, value);
    status = value[15:0];
  endtask

  // Load the BIST instruction, which toggles the start
  task automatic load_bist(input string label);
    logic [3:0] captured;
    tap_instruction(4'b0011, captured);
    $display("bist: %s loaded at %0.1f us, line_clk %s", label, $realtime / 1000.0,
             line_running ? "running" : "stopped");
  endtask

  // Poll BIST_STATUS until done is set or the limit passes, and expect a pass
  task automatic finish_pass(input string label, input realtime started, output logic [15:0] status);
    logic [15:0] reported = 16'hxxxx;
    realtime     reported_at = started;
    realtime     entered = $realtime;
    do begin
      #(FINISH_POLL);
      read_status(status);
      if (status !== reported || $realtime - reported_at >= REPORT_INTERVAL) begin
        $display("bist: %0.0f us after the %s, status 0x%04h", ($realtime - started) / 1000.0, label, status);
        reported = status;
        reported_at = $realtime;
      end
    end while (status[0] !== 1'b1 && $realtime - entered < RUN_LIMIT);
    $display("bist: %s result %s", label, describe(status));
    if (status[0] !== 1'b1) begin
      $error("bist: FAIL, %s not done %0.0f us after it started", label, ($realtime - started) / 1000.0);
      $finish;
    end else if (status !== BIST_PASSED) begin
      $error("bist: FAIL, %s status 0x%04h where a passing run gives 0x%04h", label, status, BIST_PASSED);
      $finish;
    end
  endtask

  // Poll BIST_STATUS for a whole system run and expect done and system done to stay low
  // The line engine's done and result bits keep the pass of the run before.
  task automatic stay_waiting(input string label, input realtime started);
    logic [15:0] status;
    do begin
      #(POLL_INTERVAL);
      read_status(status);
      $display("bist: %0.0f us after the %s, status 0x%04h, line_clk %s", ($realtime - started) / 1000.0, label,
               status, line_running ? "running" : "stopped");
      if (status[0] !== 1'b0 || status[4] !== 1'b0) begin
        $error("bist: FAIL, %s done %0.0f us after its start with no line run after it, status %s", label,
               ($realtime - started) / 1000.0, describe(status));
        $finish;
      end else if (status !== 16'h0004) begin
        $error("bist: FAIL, %s status 0x%04h while waiting, 0x0004 expected from the line run before",
               label, status);
        $finish;
      end
    end while ($realtime - started < STOPPED_WAIT);
    $display("bist: %s still waiting %0.0f us after its start", label, ($realtime - started) / 1000.0);
  endtask

  // Count line_clk edges from its return to the line engine's done, then sys_clk edges to the system engine's
  // Both counts stop at twice the expected run, so that an engine that never starts cannot hang the run.
  int line_edges = 0;
  int sys_edges = 0;
  bit line_done_fell = 1'b0;

  task automatic count_after_return();
    line_edges = 0;
    sys_edges = 0;
    line_done_fell = 1'b0;
    do begin
      @(posedge line_clk);
      line_edges++;
      #1.0;
      if (`LINE_DONE === 1'b0) begin
        line_done_fell = 1'b1;
      end
    end while ((`LINE_DONE !== 1'b1 || !line_done_fell) && line_edges < 2 * line_run);
    $display("bist: line engine done %0d line_clk cycles after line_clk returned", line_edges);
    do begin
      @(posedge sys_clk);
      sys_edges++;
      #1.0;
    end while (`SYS_DONE !== 1'b1 && sys_edges < 2 * port_b_run);
    $display("bist: system engine done %0d sys_clk cycles after the line engine", sys_edges);
  endtask

  // BIST with line_clk stopped after a run with it, then two loads with it stopped
  task automatic run_line_stop();
    logic [15:0] status;
    realtime     started;

    // Run one BIST with line_clk running, which leaves the line engine's done high
    load_bist("first BIST");
    finish_pass("first BIST", $realtime, status);

    // Stop line_clk and load BIST once
    line_running = 1'b0;
    #(CLOCK_STOP);
    load_bist("BIST without line_clk");
    started = $realtime;
    stay_waiting("BIST without line_clk", started);

    // Return line_clk and expect a line run from the return, then port B
    $display("bist: line_clk returns at %0.1f us", $realtime / 1000.0);
    line_running = 1'b1;
    fork
      count_after_return();
      finish_pass("BIST without line_clk", started, status);
    join
    if (!line_done_fell) begin
      $error("bist: FAIL, the line engine's done never fell after line_clk returned");
      $finish;
    end else if (line_edges != line_run || sys_edges != port_b_run) begin
      $error("bist: FAIL, line run of %0d line_clk cycles from the clock's return (%0d expected), %s",
             line_edges, line_run,
             $sformatf("port B of %0d sys_clk cycles after it (%0d expected)", sys_edges,
                       port_b_run));
      $finish;
    end
    $display("bist: line run started after line_clk returned, and port B followed it");

    // Load BIST twice with line_clk stopped, then return it
    // The two toggles cancel on the line side, so BIST must wait for rst_n.
    line_running = 1'b0;
    #(CLOCK_STOP);
    load_bist("first of two loads");
    load_bist("second of two loads");
    started = $realtime;
    #(CLOCK_STOP);
    $display("bist: line_clk returns at %0.1f us", $realtime / 1000.0);
    line_running = 1'b1;
    stay_waiting("double load", started);

    // Pulse rst_n, then one load with line_clk running must pass
    $display("bist: rst_n pulse at %0.1f us", $realtime / 1000.0);
    rst_n = 1'b0;
    #200.0 rst_n = 1'b1;
    #200.0;
    tap_reset();
    read_status(status);
    $display("bist: status after rst_n %s", describe(status));
    if (status !== 16'h0000) begin
      $error("bist: FAIL, status 0x%04h after rst_n, not clear", status);
      $finish;
    end
    load_bist("BIST after rst_n");
    finish_pass("BIST after rst_n", $realtime, status);
    $display("bist: PASS, BIST waited for a line run after its start, and for rst_n after two loads");
  endtask

  initial begin
    logic [3:0]  captured;
    logic [31:0] value;
    logic [15:0] status;
    realtime     started;
    string       test_case;

    // Reset the chip and the TAP
    $display("bist: reset");
    #200.0 rst_n = 1'b1;
    #200.0;
    tap_reset();

    // Read IDCODE and the status before the start
    tap_data(32, value);
    if (value !== IDCODE) begin
      $error("bist: IDCODE reads 0x%08h, not 0x%08h", value, IDCODE);
    end else begin
      $display("bist: IDCODE 0x%08h", value);
    end
    read_status(status);
    $display("bist: status before the start %s", describe(status));
    if (status !== 16'h0000) begin
      $error("bist: status is not clear before the start");
    end

    // Run the line_clk stop case in place of the default one
    if ($value$plusargs("case=%s", test_case) && test_case != "default") begin
      if (test_case != "line_stop") begin
        $error("bist: FAIL, unknown case %s", test_case);
      end else begin
        run_line_stop();
      end
      $finish;
    end

    // Wait for packets on the bus, then start both engines in mid-packet and poll the status
    started = $realtime;
    while (!(packets_out >= PACKETS_BEFORE && pkt_val === 1'b1 && pkt_sop === 1'b1) &&
           $realtime - started < TRAFFIC_LIMIT) begin
      @(negedge pkt_clk);
    end
    $display("bist: %0d packets out by %0.1f us", packets_out, $realtime / 1000.0);
    if (packets_out < PACKETS_BEFORE) begin
      $error("bist: FAIL, only %0d packets on the bus %0.0f us after rst_n", packets_out, TRAFFIC_LIMIT / 1000.0);
      $finish;
    end
    tap_instruction(4'b0011, captured);
    started = $realtime;
    $display("bist: started at %0.1f us", started / 1000.0);
    do begin
      #(POLL_INTERVAL);
      read_status(status);
      $display("bist: %0.0f us after the start, status 0x%04h", ($realtime - started) / 1000.0, status);
    end while (status[0] !== 1'b1 && $realtime - started < TIME_LIMIT);

    // Compare the engine run times with the March C- sequence
    $display("bist: line engine took %0d line_clk cycles (%0.1f us) from the start toggle, %0d expected",
             line_cycles, (line_done_at - toggled) / 1000.0, line_run);
    $display("bist: system engine took %0d sys_clk cycles (%0.1f us) from the start toggle, %0d expected",
             sys_cycles, (sys_done_at - toggled) / 1000.0, sys_run);

    // Judge the result
    $display("bist: result %s", describe(status));
    $display("bist: packet bus checked for %0d cycles from the rise of bist_en, %0d closing words, %0d words after them",
             cycles_since_bist, closing_words, bus_words_in_bist);
    // Report a wrong cycle count also with a wrong status, since a short run can leave both
    if (status[0] === 1'b1 && (line_cycles != line_run || sys_cycles != sys_run)) begin
      $display("bist: FAIL, an engine's cycle count differs from the March C- sequence");
    end
    if (status[0] !== 1'b1) begin
      $error("bist: FAIL, not done %0.0f us after the start", TIME_LIMIT / 1000.0);
    end else if (status !== BIST_PASSED) begin
      $error("bist: FAIL, status 0x%04h where a passing run gives 0x%04h", status, BIST_PASSED);
    end else if (line_cycles != line_run || sys_cycles != sys_run) begin
      $error("bist: FAIL, an engine's cycle count differs from the March C- sequence");
    end else if (bus_words_in_bist == 0 && closing_words == 1) begin
      $display("bist: PASS, done within %0.0f us", ($realtime - started) / 1000.0);
    end
    if (bus_words_in_bist != 0) begin
      $error("bist: FAIL, pkt_val rose in %0d cycles after BIST started, first at %0.3f us", bus_words_in_bist,
             first_bus_fault / 1000.0);
    end else if (closing_words != 1) begin
      $error("bist: FAIL, the packet open at the start of BIST did not end with one closing word");
    end
    $finish;
  end

endmodule
