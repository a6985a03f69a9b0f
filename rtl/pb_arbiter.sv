// Packet buffer bank arbiter

module pb_arbiter #(
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int BANK_READ_CYCLES = 1
) (
  input  logic                            sys_clk,
  input  logic                            sys_rst_n,
  input  logic                            scan_en,

  input  logic                            pbw_en,
  input  logic [BUFFER_ADDRESS_WIDTH-1:0] pbw_addr,
  input  logic [63:0]                     pbw_data,
  input  logic [1:0]                      pbw_staged_bank,
  output logic                            pbw_wait,

  input  logic                            read_request,
  input  logic [BUFFER_ADDRESS_WIDTH-1:0] read_address,
  output logic                            read_grant,
  output logic [63:0]                     read_word,
  output logic                            ev_bank_stall,

  output logic [3:0]                      pb_men,
  output logic [3:0]                      pb_wen,
  output logic [3:0]                      pb_ren,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr0,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr1,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr2,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr3,
  output logic [31:0]                     pb_din0,
  output logic [31:0]                     pb_din1,
  output logic [31:0]                     pb_din2,
  output logic [31:0]                     pb_din3,
  input  logic [31:0]                     pb_dout0,
  input  logic [31:0]                     pb_dout1,
  input  logic [31:0]                     pb_dout2,
  input  logic [31:0]                     pb_dout3
);

  logic       write_bank0;
  logic       write_bank1;
  logic       read_bank0;
  logic       read_bank1;
  logic [BUFFER_ADDRESS_WIDTH-2:0] bank0_row;
  logic [BUFFER_ADDRESS_WIDTH-2:0] bank1_row;
  logic       read_bank_q;
  logic [63:0] read_data;
  logic [1:0] bank_held;
  logic [1:0] bank_staged;

  // Give each bank to the writer first
  // A bank that read in the last cycle is held for its second read cycle, and
  // a write for it waits. The reader also leaves alone the bank of the word
  // staged behind a waiting write, so that this word goes in the next cycle.
  assign write_bank0 = pbw_en & ~pbw_addr[0] & ~bank_held[0];
  assign write_bank1 = pbw_en & pbw_addr[0] & ~bank_held[1];
  assign read_bank0 = read_request & ~read_address[0] & ~write_bank0 & ~bank_held[0] & ~bank_staged[0];
  assign read_bank1 = read_request & read_address[0] & ~write_bank1 & ~bank_held[1] & ~bank_staged[1];
  assign read_grant = read_bank0 | read_bank1;
  assign pbw_wait = pbw_en & (pbw_addr[0] ? bank_held[1] : bank_held[0]);

  // Drive the bank rows
  assign bank0_row = write_bank0 ? pbw_addr[BUFFER_ADDRESS_WIDTH-1:1] : read_address[BUFFER_ADDRESS_WIDTH-1:1];
  assign bank1_row = write_bank1 ? pbw_addr[BUFFER_ADDRESS_WIDTH-1:1] : read_address[BUFFER_ADDRESS_WIDTH-1:1];

  assign pb_men = {{2{write_bank1 | read_bank1}}, {2{write_bank0 | read_bank0}}};
  assign pb_wen = {{2{write_bank1}}, {2{write_bank0}}};
  assign pb_ren = {{2{read_bank1}}, {2{read_bank0}}};
  assign pb_addr0 = bank0_row;
  assign pb_addr1 = bank0_row;
  assign pb_addr2 = bank1_row;
  assign pb_addr3 = bank1_row;
  assign pb_din0 = pbw_data[63:32];
  assign pb_din1 = pbw_data[31:0];
  assign pb_din2 = pbw_data[63:32];
  assign pb_din3 = pbw_data[31:0];

  // Remember which bank returns data
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_bank_q <= 1'b0;
      ev_bank_stall <= 1'b0;
    end else begin
      if (read_grant) begin
        read_bank_q <= read_address[0];
      end
      ev_bank_stall <= read_request & ~read_grant;
    end
  end

  // Register read data right behind the macros
  // The flops load every cycle without an enable, to keep the late macro
  // output path to one multiplexer. The reader takes them two cycles after a grant.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_bank_q ? {pb_dout2, pb_dout3} : {pb_dout0, pb_dout1};
    end
  end

  if (BANK_READ_CYCLES == 2) begin : g_two_cycle
    logic [1:0]  bank_read;
    logic [1:0]  capture_enable;
    logic [1:0]  capture_clk;
    logic        ready_bank;
    logic [63:0] bank_dout [2];
    logic [63:0] bank_data [2];
    logic [BUFFER_ADDRESS_WIDTH-2:0] bank_row [2];

    assign bank_read = {read_bank1, read_bank0};
    assign bank_dout[0] = {pb_dout0, pb_dout1};
    assign bank_dout[1] = {pb_dout2, pb_dout3};
    assign bank_row[0] = bank0_row;
    assign bank_row[1] = bank1_row;
    assign bank_staged = pbw_staged_bank;

    // Follow each read to its second cycle and to its capture edge
    always_ff @(posedge sys_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        bank_held <= '0;
        capture_enable <= '0;
        ready_bank <= 1'b0;
      end else begin
        bank_held <= bank_read;
        capture_enable <= bank_held;
        if (capture_enable != 2'b00) begin
          ready_bank <= capture_enable[1];
        end
      end
    end

    // Capture each bank's read data at t2 only, on its own gated clock
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      clock_gate u_clock_gate (
        .clk     (sys_clk),
        .en      (capture_enable[bank] || !sys_rst_n),
        .scan_en (scan_en),
        .gclk    (capture_clk[bank])
      );

      always_ff @(posedge capture_clk[bank] or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
          bank_data[bank] <= '0;
        end else begin
          bank_data[bank] <= bank_dout[bank];
        end
      end

      // Check the two-cycle read at the bank's pins
      // t0: a granted read applies the row with A_MEN and A_REN and no write.
      // t1: the bank starts no access. t2: the read register loads, and only then.
      a_read_t0 : assert property (@(posedge sys_clk) disable iff (!sys_rst_n)
        bank_read[bank] |-> pb_men[2*bank] && pb_ren[2*bank] && !pb_wen[2*bank]
                            && bank_row[bank] == read_address[BUFFER_ADDRESS_WIDTH-1:1]
                            && read_address[0] == 1'(bank))
        else $error("bank %0d: read at t0 without its address and enables", bank);

      a_read_t1 : assert property (@(posedge sys_clk) disable iff (!sys_rst_n)
        pb_men[2*bank] && pb_ren[2*bank] |=> !pb_men[2*bank] && !pb_men[2*bank+1])
        else $error("bank %0d: access at t1 of a read", bank);

      a_read_t2 : assert property (@(posedge sys_clk) disable iff (!sys_rst_n)
        capture_enable[bank] == $past(pb_men[2*bank] && pb_ren[2*bank], 2))
        else $error("bank %0d: read register enable is not the read delayed by two cycles", bank);
    end

    // Present the word captured last
    assign read_word = ready_bank ? bank_data[1] : bank_data[0];
  end else begin : g_one_cycle
    assign bank_held = 2'b00;
    assign bank_staged = 2'b00;
    assign read_word = read_data;
  end

endmodule
