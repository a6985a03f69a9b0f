// System domain registers

module regs_sys #(
  parameter int STAT_COUNTERS = 24,
  parameter int MAX_LEN_RESET = 5888,
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int DESC_ADDRESS_WIDTH = 8
) (
  input  logic                     sys_clk,
  input  logic                     sys_rst_n,
  input  logic                     scan_en,

  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  output logic                     cfg_pos_descramble_en,
  output logic                     cfg_fwd_err,
  output logic [13:0]              cfg_min_len,
  output logic [13:0]              cfg_max_len,

  input  logic                     los_clk,
  input  logic                     line_in_reset_s,
  input  logic                     buffer_empty,
  input  logic                     bist_en,
  input  logic [BUFFER_ADDRESS_WIDTH:0] buffer_level,
  input  logic [DESC_ADDRESS_WIDTH+1:0] desc_level,

  input  logic                     ev_drop_buf_full,
  input  logic                     ev_drop_desc_full,
  input  logic                     ev_es_flush,

  output logic [STAT_COUNTERS-1:0] stat_clear,
  output logic [4:0]               stat_index,
  input  logic [31:0]              stat_value
);

  // Register addresses
  localparam logic [7:0] SYS_CFG = 8'h00;
  localparam logic [7:0] SYS_STATUS = 8'h01;
  localparam logic [7:0] SYS_ALARM = 8'h02;
  localparam logic [7:0] MIN_LEN = 8'h03;
  localparam logic [7:0] MAX_LEN = 8'h04;
  localparam logic [7:0] BUF_LEVEL = 8'h05;
  localparam logic [7:0] STAT_CLEAR = 8'h1F;

  logic        write_strobe;
  logic        read_strobe;
  logic [3:0]  alarm;
  logic [3:0]  alarm_set;
  logic [3:0]  alarm_clear;
  logic [31:0] read_value;
  logic        cfg_load;
  logic        cfg_clk;
  logic        min_len_load;
  logic        min_len_clk;
  logic        max_len_load;
  logic        max_len_clk;
  logic        clear_load;
  logic        clear_clk;
  logic        read_clk;

  assign write_strobe = reg_req & reg_write;
  assign read_strobe = reg_req & ~reg_write;

  // Write configuration, each register on its own gated clock
  assign cfg_load = write_strobe && (reg_addr == SYS_CFG);
  assign min_len_load = write_strobe && (reg_addr == MIN_LEN);
  assign max_len_load = write_strobe && (reg_addr == MAX_LEN);

  clock_gate u_cfg_gate (
    .clk     (sys_clk),
    .en      (cfg_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  clock_gate u_min_len_gate (
    .clk     (sys_clk),
    .en      (min_len_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (min_len_clk)
  );

  clock_gate u_max_len_gate (
    .clk     (sys_clk),
    .en      (max_len_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (max_len_clk)
  );

  always_ff @(posedge cfg_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      cfg_pos_descramble_en <= 1'b1;
      cfg_fwd_err <= 1'b0;
    end else begin
      cfg_pos_descramble_en <= reg_wdata[0];
      cfg_fwd_err <= reg_wdata[1];
    end
  end

  always_ff @(posedge min_len_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      cfg_min_len <= 14'd8;
    end else begin
      cfg_min_len <= reg_wdata[13:0];
    end
  end

  always_ff @(posedge max_len_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      cfg_max_len <= 14'(MAX_LEN_RESET);
    end else begin
      cfg_max_len <= reg_wdata[13:0];
    end
  end

  // Latch alarms with set winning over clear
  assign alarm_set = {ev_es_flush, ev_drop_desc_full, ev_drop_buf_full, los_clk};
  assign alarm_clear = (write_strobe && reg_addr == SYS_ALARM) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_set;
    end
  end

  // Pulse counter clears for one cycle
  // The clock runs on the write and on the cycle after it, which returns the
  // pulse to zero.
  assign clear_load = (write_strobe && reg_addr == STAT_CLEAR) || (stat_clear != '0);

  clock_gate u_clear_gate (
    .clk     (sys_clk),
    .en      (clear_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      stat_clear <= '0;
    end else if (write_strobe && reg_addr == STAT_CLEAR) begin
      stat_clear <= reg_wdata[STAT_COUNTERS-1:0];
    end else begin
      stat_clear <= '0;
    end
  end

  // Read back
  assign stat_index = reg_addr[4:0];

  always_comb begin
    read_value = '0;
    if (reg_addr[7:5] == 3'b001) begin
      read_value = stat_value;
    end else begin
      case (reg_addr)
        SYS_CFG: read_value = {30'd0, cfg_fwd_err, cfg_pos_descramble_en};
        SYS_STATUS: read_value = {28'd0, bist_en, buffer_empty, line_in_reset_s, los_clk};
        SYS_ALARM: read_value = {28'd0, alarm};
        MIN_LEN: read_value = {18'd0, cfg_min_len};
        MAX_LEN: read_value = {18'd0, cfg_max_len};
        BUF_LEVEL: read_value = {{(14 - DESC_ADDRESS_WIDTH){1'b0}}, desc_level,
                                 {(15 - BUFFER_ADDRESS_WIDTH){1'b0}}, buffer_level};
        default: read_value = '0;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk     (sys_clk),
    .en      (read_strobe || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
