// Packet store, output and statistics

module pkt_core #(
  parameter int STAT_COUNTERS = 24,
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int DESC_ADDRESS_WIDTH = 8,
  parameter int LENGTH_WIDTH = 13,
  parameter int MAX_LEN_RESET = 5888,
  parameter int FCS_WORD_STORED = 1,
  parameter int BANK_READ_CYCLES = 1,
  parameter int PREFETCH_WORDS = 2,
  parameter int FLAGS_FROM_LEVEL = 0
) (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        sys_pad_rst_n,
  input  logic        scan_en,

  input  logic        pbw_en,
  input  logic [BUFFER_ADDRESS_WIDTH-1:0] pbw_addr,
  input  logic [63:0] pbw_data,
  input  logic [1:0]  pbw_staged_bank,
  input  logic [BUFFER_ADDRESS_WIDTH:0] pb_wr_ptr,
  input  logic        df_push,
  input  logic [15:0] df_desc,
  input  logic        ev_rx_good,
  input  logic [LENGTH_WIDTH-1:0] ev_rx_bytes,
  input  logic        ev_rx_fcs_err,
  input  logic        ev_rx_abort,
  input  logic [1:0]  ev_rx_runt,
  input  logic        ev_rx_giant,
  input  logic        ev_drop_buf_full,
  input  logic        ev_drop_desc_full,
  input  logic        ev_rx_fwd_err,
  input  logic [1:0]  ev_rx_escape,
  input  logic [1:0]  ev_rx_frames,
  input  logic        ev_es_flush,

  input  logic        line_heartbeat,
  input  logic        line_in_reset_s,
  input  logic        pl3_close_req,
  input  logic        bist_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  input  logic [31:0] pb_dout0,
  input  logic [31:0] pb_dout1,
  input  logic [31:0] pb_dout2,
  input  logic [31:0] pb_dout3,
  input  logic [31:0] df_dout,

  output logic [3:0]  pb_men,
  output logic [3:0]  pb_wen,
  output logic [3:0]  pb_ren,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr0,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr1,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr2,
  output logic [BUFFER_ADDRESS_WIDTH-2:0] pb_addr3,
  output logic [31:0] pb_din0,
  output logic [31:0] pb_din1,
  output logic [31:0] pb_din2,
  output logic [31:0] pb_din3,
  output logic        df_a_men,
  output logic        df_a_wen,
  output logic [DESC_ADDRESS_WIDTH-1:0] df_a_addr,
  output logic [31:0] df_a_din,
  output logic [31:0] df_a_bm,
  output logic        df_b_men,
  output logic        df_b_ren,
  output logic [DESC_ADDRESS_WIDTH-1:0] df_b_addr,

  output logic        pbw_wait,
  output logic [BUFFER_ADDRESS_WIDTH:0] pb_free_ptr,
  output logic        df_full,
  output logic        cfg_pos_descramble_en,
  output logic        cfg_fwd_err,
  output logic [13:0] cfg_min_len,
  output logic [13:0] cfg_max_len,
  output logic [31:0] reg_rdata,
  output logic        pl3_idle,

  output logic [31:0] pkt_data_o,
  output logic        pkt_val_o,
  output logic        pkt_sop_o,
  output logic        pkt_eop_o,
  output logic [1:0]  pkt_mod_o,
  output logic        pkt_err_o
);

  logic        head_valid;
  logic [15:0] head_desc;
  logic        pop;
  logic [DESC_ADDRESS_WIDTH+1:0] desc_level;
  logic        read_request;
  logic [BUFFER_ADDRESS_WIDTH-1:0] read_address;
  logic        read_grant;
  logic [63:0] read_data;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic [1:0]  word_mod;
  logic        word_err;
  logic        ev_bank_stall;
  logic        ev_tx_pkt;
  logic [LENGTH_WIDTH-1:0] ev_tx_bytes;
  logic        ev_tx_err;
  logic        ev_tx_cut;
  logic        ev_tx_gap;
  logic        los_clk;
  logic        ev_los_clk;
  logic [BUFFER_ADDRESS_WIDTH:0] buffer_level;
  logic        buffer_empty;
  logic [STAT_COUNTERS-1:0] stat_clear;
  logic [4:0]  stat_index;
  logic [31:0] stat_value;
  logic        pl3_close;

  // Close the packet bus from the start of BIST until the pad reset
  assign pl3_close = pl3_close_req | bist_en;

  pb_arbiter #(
    .BUFFER_ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .BANK_READ_CYCLES     (BANK_READ_CYCLES)
  ) u_pb_arbiter (
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n),
    .scan_en         (scan_en),
    .pbw_en          (pbw_en),
    .pbw_addr        (pbw_addr),
    .pbw_data        (pbw_data),
    .pbw_staged_bank (pbw_staged_bank),
    .pbw_wait        (pbw_wait),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_word       (read_data),
    .ev_bank_stall   (ev_bank_stall),
    .pb_men          (pb_men),
    .pb_wen          (pb_wen),
    .pb_ren          (pb_ren),
    .pb_addr0        (pb_addr0),
    .pb_addr1        (pb_addr1),
    .pb_addr2        (pb_addr2),
    .pb_addr3        (pb_addr3),
    .pb_din0         (pb_din0),
    .pb_din1         (pb_din1),
    .pb_din2         (pb_din2),
    .pb_din3         (pb_din3),
    .pb_dout0        (pb_dout0),
    .pb_dout1        (pb_dout1),
    .pb_dout2        (pb_dout2),
    .pb_dout3        (pb_dout3)
  );

  desc_fifo #(
    .DESC_ADDRESS_WIDTH (DESC_ADDRESS_WIDTH),
    .FLAGS_FROM_LEVEL   (FLAGS_FROM_LEVEL)
  ) u_desc_fifo (
    .sys_clk    (sys_clk),
    .sys_rst_n  (sys_rst_n),
    .scan_en    (scan_en),
    .df_push    (df_push),
    .df_desc    (df_desc),
    .df_full    (df_full),
    .pop        (pop),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .level      (desc_level),
    .df_a_men   (df_a_men),
    .df_a_wen   (df_a_wen),
    .df_a_addr  (df_a_addr),
    .df_a_din   (df_a_din),
    .df_a_bm    (df_a_bm),
    .df_b_men   (df_b_men),
    .df_b_ren   (df_b_ren),
    .df_b_addr  (df_b_addr),
    .df_dout    (df_dout)
  );

  pkt_read #(
    .BUFFER_ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .LENGTH_WIDTH         (LENGTH_WIDTH),
    .FCS_WORD_STORED      (FCS_WORD_STORED),
    .BANK_READ_CYCLES     (BANK_READ_CYCLES),
    .PREFETCH_WORDS       (PREFETCH_WORDS)
  ) u_pkt_read (
    .sys_clk      (sys_clk),
    .sys_rst_n    (sys_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_desc    (head_desc),
    .pop          (pop),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .pb_free_ptr  (pb_free_ptr),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_sop     (word_sop),
    .word_eop     (word_eop),
    .word_mod     (word_mod),
    .word_err     (word_err)
  );

  pl3_out #(
    .LENGTH_WIDTH (LENGTH_WIDTH)
  ) u_pl3_out (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sop      (word_sop),
    .word_eop      (word_eop),
    .word_mod      (word_mod),
    .word_err      (word_err),
    .pl3_close_req (pl3_close),
    .pl3_idle      (pl3_idle),
    .pkt_data_o    (pkt_data_o),
    .pkt_val_o     (pkt_val_o),
    .pkt_sop_o     (pkt_sop_o),
    .pkt_eop_o     (pkt_eop_o),
    .pkt_mod_o     (pkt_mod_o),
    .pkt_err_o     (pkt_err_o),
    .ev_tx_pkt     (ev_tx_pkt),
    .ev_tx_bytes   (ev_tx_bytes),
    .ev_tx_err     (ev_tx_err),
    .ev_tx_cut     (ev_tx_cut),
    .ev_tx_gap     (ev_tx_gap)
  );

  clock_loss u_clock_loss (
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n),
    .line_heartbeat  (line_heartbeat),
    .line_in_reset_s (line_in_reset_s),
    .los_clk         (los_clk),
    .ev_los_clk      (ev_los_clk)
  );

  // Measure the packet buffer fill
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      buffer_level <= '0;
    end else begin
      buffer_level <= pb_wr_ptr - pb_free_ptr;
    end
  end

  assign buffer_empty = (buffer_level == '0) & (desc_level == '0);

  stats #(
    .STAT_COUNTERS        (STAT_COUNTERS),
    .LENGTH_WIDTH         (LENGTH_WIDTH),
    .BUFFER_ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DESC_ADDRESS_WIDTH   (DESC_ADDRESS_WIDTH)
  ) u_stats (
    .sys_clk           (sys_clk),
    .sys_pad_rst_n     (sys_pad_rst_n),
    .scan_en           (scan_en),
    .ev_rx_good        (ev_rx_good),
    .ev_rx_bytes       (ev_rx_bytes),
    .ev_rx_fcs_err     (ev_rx_fcs_err),
    .ev_rx_abort       (ev_rx_abort),
    .ev_rx_runt        (ev_rx_runt),
    .ev_rx_giant       (ev_rx_giant),
    .ev_drop_buf_full  (ev_drop_buf_full),
    .ev_drop_desc_full (ev_drop_desc_full),
    .ev_rx_fwd_err     (ev_rx_fwd_err),
    .ev_rx_escape      (ev_rx_escape),
    .ev_rx_frames      (ev_rx_frames),
    .ev_tx_pkt         (ev_tx_pkt),
    .ev_tx_bytes       (ev_tx_bytes),
    .ev_tx_err         (ev_tx_err),
    .ev_tx_cut         (ev_tx_cut),
    .ev_tx_gap         (ev_tx_gap),
    .ev_es_flush       (ev_es_flush),
    .ev_los_clk        (ev_los_clk),
    .ev_bank_stall     (ev_bank_stall),
    .cfg_min_len       (cfg_min_len),
    .desc_level        (desc_level),
    .buffer_level      (buffer_level),
    .clear             (stat_clear),
    .read_index        (stat_index),
    .read_value        (stat_value)
  );

  regs_sys #(
    .STAT_COUNTERS        (STAT_COUNTERS),
    .MAX_LEN_RESET        (MAX_LEN_RESET),
    .BUFFER_ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DESC_ADDRESS_WIDTH   (DESC_ADDRESS_WIDTH)
  ) u_regs_sys (
    .sys_clk               (sys_clk),
    .sys_rst_n             (sys_rst_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .cfg_pos_descramble_en (cfg_pos_descramble_en),
    .cfg_fwd_err           (cfg_fwd_err),
    .cfg_min_len           (cfg_min_len),
    .cfg_max_len           (cfg_max_len),
    .los_clk               (los_clk),
    .line_in_reset_s       (line_in_reset_s),
    .buffer_empty          (buffer_empty),
    .bist_en               (bist_en),
    .buffer_level          (buffer_level),
    .desc_level            (desc_level),
    .ev_drop_buf_full      (ev_drop_buf_full),
    .ev_drop_desc_full     (ev_drop_desc_full),
    .ev_es_flush           (ev_es_flush),
    .stat_clear            (stat_clear),
    .stat_index            (stat_index),
    .stat_value            (stat_value)
  );

endmodule
