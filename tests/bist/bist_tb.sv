// Memory BIST testbench
`timescale 1ns/10ps

module bist_tb;
  import rapla_model_pkg::*;

  localparam logic [31:0] IDCODE = 32'h1524_6001;
  localparam real POLL_INTERVAL = 50_000.0;
  localparam real TIME_LIMIT = 2_000_000.0;
  localparam real TRAFFIC_LIMIT = 1_000_000.0;
  localparam int  PACKETS_BEFORE = 3;

  // Engine clock edges from the start toggle to done
  // Three edges pass the toggle through the synchronizer and detect it. Each port
  // then takes a launch edge, 20 edges a word for the ten March C- operations under
  // two backgrounds, three edges to drain the read compare and one edge to see done.
  // The system engine waits one more edge for the line engine before the elastic
  // store, which has finished long before at the functional clocks.
  localparam int LINE_WORDS [2] = '{256, 256};
  localparam int SYS_WORDS [8] = '{1024, 1024, 1024, 1024, 256, 256, 256, 256};

  function automatic int engine_cycles(input int words [], input int hold);
    int cycles = 3 + hold;
    foreach (words[i]) begin
      cycles += 20 * words[i] + 5;
    end
    return cycles;
  endfunction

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

  rapla_frm dut (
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
  always #5.0 sys_clk = ~sys_clk;
  always #6.43 line_clk = ~line_clk;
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

  function automatic string describe(input logic [15:0] status);
    string text;
    string macros;
    string names [7] = '{"u_es_ram0", "u_es_ram1", "u_pb_ram0", "u_pb_ram1", "u_pb_ram2", "u_pb_ram3", "u_df_ram"};
    text = $sformatf("0x%04h: done %b, fail %b, line done %b, line failed %b, system done %b, system failed %b",
                     status, status[0], status[1], status[2], status[3], status[4], status[5]);
    macros = "";
    for (int m = 0; m < 7; m++) begin
      if (status[6 + m] !== 1'b0) begin
        macros = {macros, " ", names[m]};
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

  initial begin
    logic [3:0]  captured;
    logic [31:0] value;
    logic [15:0] status;
    realtime     started;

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
             line_cycles, (line_done_at - toggled) / 1000.0, engine_cycles(LINE_WORDS, 0));
    $display("bist: system engine took %0d sys_clk cycles (%0.1f us) from the start toggle, %0d expected",
             sys_cycles, (sys_done_at - toggled) / 1000.0, engine_cycles(SYS_WORDS, 1));

    // Judge the result
    $display("bist: result %s", describe(status));
    $display("bist: packet bus checked for %0d cycles from the rise of bist_en, %0d closing words, %0d words after them",
             cycles_since_bist, closing_words, bus_words_in_bist);
    if (status[0] !== 1'b1) begin
      $error("bist: FAIL, not done %0.0f us after the start", TIME_LIMIT / 1000.0);
    end else if (status !== BIST_PASSED) begin
      $error("bist: FAIL, status 0x%04h where a passing run gives 0x%04h", status, BIST_PASSED);
    end else if (line_cycles != engine_cycles(LINE_WORDS, 0) || sys_cycles != engine_cycles(SYS_WORDS, 1)) begin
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
