// Packet buffer bank arbiter

module pb_arbiter (
  input  logic        sys_clk,
  input  logic        sys_rst_n,

  input  logic        pbw_en,
  input  logic [10:0] pbw_addr,
  input  logic [63:0] pbw_data,

  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic        read_grant,
  output logic [63:0] read_data,
  output logic        ev_bank_stall,

  output logic [3:0]  pb_men,
  output logic [3:0]  pb_wen,
  output logic [3:0]  pb_ren,
  output logic [9:0]  pb_addr0,
  output logic [9:0]  pb_addr1,
  output logic [9:0]  pb_addr2,
  output logic [9:0]  pb_addr3,
  output logic [31:0] pb_din0,
  output logic [31:0] pb_din1,
  output logic [31:0] pb_din2,
  output logic [31:0] pb_din3,
  input  logic [31:0] pb_dout0,
  input  logic [31:0] pb_dout1,
  input  logic [31:0] pb_dout2,
  input  logic [31:0] pb_dout3
);

  logic       write_bank0;
  logic       write_bank1;
  logic       read_bank0;
  logic       read_bank1;
  logic [9:0] bank0_row;
  logic [9:0] bank1_row;
  logic       read_bank_q;

  // Give each bank to the writer first
  assign write_bank0 = pbw_en & ~pbw_addr[0];
  assign write_bank1 = pbw_en & pbw_addr[0];
  assign read_bank0 = read_request & ~read_address[0] & ~write_bank0;
  assign read_bank1 = read_request & read_address[0] & ~write_bank1;
  assign read_grant = read_bank0 | read_bank1;

  // Drive the bank rows
  assign bank0_row = write_bank0 ? pbw_addr[10:1] : read_address[10:1];
  assign bank1_row = write_bank1 ? pbw_addr[10:1] : read_address[10:1];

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

endmodule
