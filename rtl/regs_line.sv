// Line domain registers

module regs_line (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic        cfg_descramble_en,
  output logic [4:0]  cfg_lof_frames,
  output logic [4:0]  cfg_los_log2,
  input  logic        oof,
  input  logic        lof,
  input  logic        los,
  input  logic        lop,
  input  logic        ais,
  input  logic [4:0]  bit_offset,
  input  logic [9:0]  pointer_value,
  input  logic [31:0] path_overhead,
  input  logic        b1_valid,
  input  logic [3:0]  b1_errors,
  input  logic        b2_valid,
  input  logic [8:0]  b2_errors,
  input  logic        b3_valid,
  input  logic [3:0]  b3_errors,
  input  logic        oof_event,
  input  logic        inc_event,
  input  logic        dec_event,
  input  logic        ndf_event,
  input  logic        es_overflow
);

  localparam logic [7:0] ADDR_LINE_CFG    = 8'h00;
  localparam logic [7:0] ADDR_LINE_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LINE_ALARM  = 8'h02;
  localparam logic [7:0] ADDR_POINTER     = 8'h03;
  localparam logic [7:0] ADDR_PATH_OH     = 8'h04;
  localparam logic [7:0] ADDR_CNT_CLEAR   = 8'h1F;

  localparam int COUNTERS = 8;

  logic        write_strobe;
  logic [31:0] status_word;
  logic [11:0] alarm;
  logic [11:0] alarm_set;
  logic [11:0] alarm_clear;
  logic [7:0]  counter_clear;
  logic        b1_increment;
  logic        b2_increment;
  logic        b3_increment;
  logic [31:0] counter [COUNTERS];
  logic        cfg_load;
  logic        cfg_clk;
  logic        alarm_clear_load;
  logic        alarm_clear_clk;
  logic        counter_clear_load;
  logic        counter_clear_clk;
  logic        read_clk;

  assign write_strobe = reg_req && reg_write;

  // Hold the configuration
  assign cfg_load = write_strobe && (reg_addr == ADDR_LINE_CFG);

  clock_gate u_cfg_gate (
    .clk     (line_clk),
    .en      (cfg_load || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      cfg_descramble_en <= 1'b1;
      cfg_lof_frames    <= 5'd24;
      cfg_los_log2      <= 5'd8;
    end else begin
      cfg_descramble_en <= reg_wdata[0];
      cfg_lof_frames    <= reg_wdata[12:8];
      cfg_los_log2      <= reg_wdata[20:16];
    end
  end

  assign status_word = {19'd0, bit_offset, 2'd0, !oof && !lop && !ais, ais, lop, los, lof, oof};

  // Set alarms from hardware ahead of a write-one clear
  assign b1_increment = b1_valid && (b1_errors != 4'd0);
  assign b2_increment = b2_valid && (b2_errors != 9'd0);
  assign b3_increment = b3_valid && (b3_errors != 4'd0);

  assign alarm_set = {es_overflow, dec_event, inc_event, ndf_event, b3_increment, b2_increment, b1_increment,
                      ais, lop, los, lof, oof};

  // Register the clear masks first, so that the address decode stays off the counter paths
  // Each mask is clocked on its write and on the cycle after it, which returns
  // the mask to zero.
  assign alarm_clear_load = (write_strobe && reg_addr == ADDR_LINE_ALARM) || (alarm_clear != '0);
  assign counter_clear_load = (write_strobe && reg_addr == ADDR_CNT_CLEAR) || (counter_clear != '0);

  clock_gate u_alarm_clear_gate (
    .clk     (line_clk),
    .en      (alarm_clear_load || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (alarm_clear_clk)
  );

  clock_gate u_counter_clear_gate (
    .clk     (line_clk),
    .en      (counter_clear_load || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (counter_clear_clk)
  );

  always_ff @(posedge alarm_clear_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      alarm_clear <= '0;
    end else begin
      alarm_clear <= (write_strobe && reg_addr == ADDR_LINE_ALARM) ? reg_wdata[11:0] : 12'd0;
    end
  end

  always_ff @(posedge counter_clear_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= (write_strobe && reg_addr == ADDR_CNT_CLEAR) ? reg_wdata[7:0] : 8'd0;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_set;
    end
  end

  // Count events, each counter on its own gated clock

  line_counter #(.WIDTH(4)) u_count_b1 (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[0]),
    .increment  (b1_increment),
    .amount     (b1_errors),
    .count      (counter[0])
  );

  line_counter #(.WIDTH(9)) u_count_b2 (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[1]),
    .increment  (b2_increment),
    .amount     (b2_errors),
    .count      (counter[1])
  );

  line_counter #(.WIDTH(4)) u_count_b3 (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[2]),
    .increment  (b3_increment),
    .amount     (b3_errors),
    .count      (counter[2])
  );

  line_counter #(.WIDTH(1)) u_count_oof (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[3]),
    .increment  (oof_event),
    .amount     (1'b1),
    .count      (counter[3])
  );

  line_counter #(.WIDTH(1)) u_count_ptr_inc (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[4]),
    .increment  (inc_event),
    .amount     (1'b1),
    .count      (counter[4])
  );

  line_counter #(.WIDTH(1)) u_count_ptr_dec (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[5]),
    .increment  (dec_event),
    .amount     (1'b1),
    .count      (counter[5])
  );

  line_counter #(.WIDTH(1)) u_count_ndf (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[6]),
    .increment  (ndf_event),
    .amount     (1'b1),
    .count      (counter[6])
  );

  line_counter #(.WIDTH(1)) u_count_es_ovf (
    .line_clk   (line_clk),
    .line_rst_n (line_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear[7]),
    .increment  (es_overflow),
    .amount     (1'b1),
    .count      (counter[7])
  );

  // Return read data one cycle after the request
  clock_gate u_read_gate (
    .clk     (line_clk),
    .en      (reg_req || !line_rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      reg_rdata <= '0;
    end else begin
      case (reg_addr)
        ADDR_LINE_CFG:    reg_rdata <= {11'd0, cfg_los_log2, 3'd0, cfg_lof_frames, 7'd0, cfg_descramble_en};
        ADDR_LINE_STATUS: reg_rdata <= status_word;
        ADDR_LINE_ALARM:  reg_rdata <= {20'd0, alarm};
        ADDR_POINTER:     reg_rdata <= {22'd0, pointer_value};
        ADDR_PATH_OH:     reg_rdata <= path_overhead;
        8'h08:            reg_rdata <= counter[0];
        8'h09:            reg_rdata <= counter[1];
        8'h0A:            reg_rdata <= counter[2];
        8'h0B:            reg_rdata <= counter[3];
        8'h0C:            reg_rdata <= counter[4];
        8'h0D:            reg_rdata <= counter[5];
        8'h0E:            reg_rdata <= counter[6];
        8'h0F:            reg_rdata <= counter[7];
        default:          reg_rdata <= '0;
      endcase
    end
  end

endmodule
