// Memory BIST testbench
`timescale 1ns/10ps

module bist_tb;

  localparam logic [31:0] IDCODE = 32'h1524_6001;
  localparam logic [15:0] BIST_PASSED = 16'h0015;
  localparam real POLL_INTERVAL = 50_000.0;
  localparam real TIME_LIMIT = 2_000_000.0;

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

  // Run the functional clocks
  always #5.0 sys_clk = ~sys_clk;
  always #6.43 line_clk = ~line_clk;
  always #20.0 ring_clk = ~ring_clk;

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

    // Start both engines and poll the status
    tap_instruction(4'b0011, captured);
    started = $realtime;
    $display("bist: started at %0.1f us", started / 1000.0);
    do begin
      #(POLL_INTERVAL);
      read_status(status);
      $display("bist: %0.0f us after the start, status 0x%04h", ($realtime - started) / 1000.0, status);
    end while (status[0] !== 1'b1 && $realtime - started < TIME_LIMIT);

    // Judge the result
    $display("bist: result %s", describe(status));
    if (status[0] !== 1'b1) begin
      $error("bist: FAIL, not done %0.0f us after the start", TIME_LIMIT / 1000.0);
    end else if (status !== BIST_PASSED) begin
      $error("bist: FAIL, status 0x%04h where a passing run gives 0x%04h", status, BIST_PASSED);
    end else begin
      $display("bist: PASS, done within %0.0f us", ($realtime - started) / 1000.0);
    end
    $finish;
  end

endmodule
