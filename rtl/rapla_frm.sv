// Rapla-FRM receive framer

module rapla_frm #(
  parameter int STAT_COUNTERS = 32
) (
  input  wire        line_clk,
  input  wire [31:0] line_data,
  input  wire        sys_clk,
  input  wire        rst_n,
  output wire        pkt_clk,
  output wire [31:0] pkt_data,
  output wire        pkt_val,
  output wire        pkt_sop,
  output wire        pkt_eop,
  output wire [1:0]  pkt_mod,
  output wire        pkt_err,
  input  wire        ring_clk,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo
);

  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  // Pad side of the core
  logic        line_clk_core;
  logic [31:0] line_data_core;
  logic        sys_clk_core;
  logic        rst_n_core;
  logic        pkt_clk_core;
  logic [31:0] pkt_data_core;
  logic        pkt_val_core;
  logic        pkt_sop_core;
  logic        pkt_eop_core;
  logic [1:0]  pkt_mod_core;
  logic        pkt_err_core;
  logic        ring_clk_core;
  logic        ring_in_core;
  logic        ring_out_core;
  logic        tck_core;
  logic        tms_core;
  logic        tdi_core;
  logic        tdo_core;
  logic        tdo_enable_core;

  // Test control
  logic        test_mode;
  logic        scan_en;
  logic        bist_start;
  logic [15:0] scan_out_stub;

  // Resets
  logic        line_pad_rst_n;
  logic        line_rst_n;
  logic        line_ready;
  logic        sys_pad_rst_n;
  logic        sys_rst_n;
  logic        sys_ready;
  logic        ring_rst_n;
  logic        tck_rst_n;
  logic        line_soft_request;
  logic        sys_soft_request;
  logic        pl3_close_req;
  logic        pl3_idle;
  logic        line_ready_s;
  logic        line_in_reset_s;

  // Register handshakes
  logic        line_req;
  logic        line_write;
  logic        line_commit;
  logic [7:0]  line_addr;
  logic [31:0] line_wdata;
  logic        line_ack;
  logic [31:0] line_rdata;
  logic        sys_req;
  logic        sys_write;
  logic        sys_commit;
  logic [7:0]  sys_addr;
  logic [31:0] sys_wdata;
  logic        sys_ack;
  logic [31:0] sys_rdata;
  logic        line_reg_req;
  logic        line_reg_write;
  logic [7:0]  line_reg_addr;
  logic [31:0] line_reg_wdata;
  logic [31:0] line_reg_rdata;
  logic        sys_reg_req;
  logic        sys_reg_write;
  logic [7:0]  sys_reg_addr;
  logic [31:0] sys_reg_wdata;
  logic [31:0] sys_reg_rdata;

  // Elastic store
  logic        es_wr_en;
  logic [7:0]  es_wr_addr;
  logic [63:0] es_wr_data;
  logic [8:0]  es_wr_gray;
  logic        es_rd_en;
  logic [7:0]  es_rd_addr;
  logic [63:0] es_rd_data;
  logic [8:0]  es_rd_gray;
  logic        es_valid;
  logic [31:0] es_word;
  logic        es_flush;
  logic        line_heartbeat;

  // Packet store
  logic        cfg_pos_descramble_en;
  logic        cfg_fwd_err;
  logic [13:0] cfg_min_len;
  logic [13:0] cfg_max_len;
  logic [11:0] pb_free_ptr;
  logic [11:0] pb_wr_ptr;
  logic        df_full;
  logic        pbw_en;
  logic [10:0] pbw_addr;
  logic [63:0] pbw_data;
  logic        pbw_wait;
  logic [1:0]  pbw_staged_bank;
  logic        df_push;
  logic [15:0] df_desc;
  logic        ev_rx_good;
  logic [12:0] ev_rx_bytes;
  logic        ev_rx_fcs_err;
  logic        ev_rx_abort;
  logic [1:0]  ev_rx_runt;
  logic        ev_rx_giant;
  logic        ev_drop_buf_full;
  logic        ev_drop_desc_full;
  logic        ev_rx_fwd_err;
  logic [1:0]  ev_rx_escape;
  logic [1:0]  ev_rx_frames;
  logic [3:0]  pb_men;
  logic [3:0]  pb_wen;
  logic [3:0]  pb_ren;
  logic [9:0]  pb_addr [4];
  logic [31:0] pb_din [4];
  logic [31:0] pb_dout [4];
  logic        df_a_men;
  logic        df_a_wen;
  logic [7:0]  df_a_addr;
  logic [31:0] df_a_din;
  logic [31:0] df_a_bm;
  logic        df_b_men;
  logic        df_b_ren;
  logic [7:0]  df_b_addr;
  logic [31:0] df_dout;
  logic [31:0] pkt_data_o;
  logic        pkt_val_o;
  logic        pkt_sop_o;
  logic        pkt_eop_o;
  logic [1:0]  pkt_mod_o;
  logic        pkt_err_o;

  // Memory BIST
  logic        es_bist_en;
  logic [1:0]  es_bist_men;
  logic        es_bist_wen;
  logic        es_bist_ren;
  logic [7:0]  es_bist_addr;
  logic [31:0] es_bist_din;
  logic [31:0] es_a_bist_dout [2];
  logic        line_bist_done;
  logic [1:0]  line_bist_fail;
  logic        sys_bist_en;
  logic        sys_bist_wen;
  logic        sys_bist_ren;
  logic [9:0]  sys_bist_addr;
  logic [31:0] sys_bist_din;
  logic [3:0]  pb_bist_men;
  logic [31:0] pb_bist_dout [4];
  logic        df_a_bist_men;
  logic        df_b_bist_men;
  logic [31:0] df_a_bist_dout;
  logic [31:0] df_b_bist_dout;
  logic [1:0]  es_b_bist_men;
  logic [31:0] es_b_bist_dout [2];
  logic        sys_bist_done;
  logic [6:0]  sys_bist_fail;
  logic        sys_bist_engine_active;
  logic        sys_bist_engine_clk;

  // South edge, east to west
  pad_in u_pad_line_clk (.pad (line_clk), .core (line_clk_core));
  pad_in u_pad_line_data_0 (.pad (line_data[0]), .core (line_data_core[0]));
  pad_in u_pad_line_data_1 (.pad (line_data[1]), .core (line_data_core[1]));
  pad_in u_pad_line_data_2 (.pad (line_data[2]), .core (line_data_core[2]));
  pad_in u_pad_line_data_3 (.pad (line_data[3]), .core (line_data_core[3]));
  pad_in u_pad_line_data_4 (.pad (line_data[4]), .core (line_data_core[4]));
  pad_in u_pad_line_data_5 (.pad (line_data[5]), .core (line_data_core[5]));
  pad_in u_pad_line_data_6 (.pad (line_data[6]), .core (line_data_core[6]));
  pad_in u_pad_line_data_7 (.pad (line_data[7]), .core (line_data_core[7]));
  pad_in u_pad_line_data_8 (.pad (line_data[8]), .core (line_data_core[8]));
  pad_in u_pad_line_data_9 (.pad (line_data[9]), .core (line_data_core[9]));
  pad_in u_pad_line_data_10 (.pad (line_data[10]), .core (line_data_core[10]));
  pad_in u_pad_line_data_11 (.pad (line_data[11]), .core (line_data_core[11]));
  pad_in u_pad_line_data_12 (.pad (line_data[12]), .core (line_data_core[12]));
  pad_in u_pad_line_data_13 (.pad (line_data[13]), .core (line_data_core[13]));
  pad_in u_pad_line_data_14 (.pad (line_data[14]), .core (line_data_core[14]));
  pad_in u_pad_line_data_15 (.pad (line_data[15]), .core (line_data_core[15]));
  pad_in u_pad_line_data_16 (.pad (line_data[16]), .core (line_data_core[16]));
  pad_in u_pad_line_data_17 (.pad (line_data[17]), .core (line_data_core[17]));
  pad_in u_pad_line_data_18 (.pad (line_data[18]), .core (line_data_core[18]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // West edge, south to north
  pad_in u_pad_line_data_19 (.pad (line_data[19]), .core (line_data_core[19]));
  pad_in u_pad_line_data_20 (.pad (line_data[20]), .core (line_data_core[20]));
  pad_in u_pad_line_data_21 (.pad (line_data[21]), .core (line_data_core[21]));
  pad_in u_pad_line_data_22 (.pad (line_data[22]), .core (line_data_core[22]));
  pad_in u_pad_line_data_23 (.pad (line_data[23]), .core (line_data_core[23]));
  pad_in u_pad_line_data_24 (.pad (line_data[24]), .core (line_data_core[24]));
  pad_in u_pad_line_data_25 (.pad (line_data[25]), .core (line_data_core[25]));
  pad_in u_pad_line_data_26 (.pad (line_data[26]), .core (line_data_core[26]));
  pad_in u_pad_line_data_27 (.pad (line_data[27]), .core (line_data_core[27]));
  pad_in u_pad_line_data_28 (.pad (line_data[28]), .core (line_data_core[28]));
  pad_in u_pad_line_data_29 (.pad (line_data[29]), .core (line_data_core[29]));
  pad_in u_pad_line_data_30 (.pad (line_data[30]), .core (line_data_core[30]));
  pad_in u_pad_line_data_31 (.pad (line_data[31]), .core (line_data_core[31]));
  pad_in u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
  pad_in u_pad_ring_clk (.pad (ring_clk), .core (ring_clk_core));
  pad_in u_pad_ring_in (.pad (ring_in), .core (ring_in_core));
  pad_out u_pad_ring_out (.core (ring_out_core), .pad (ring_out));
  pad_in u_pad_tck (.pad (tck), .core (tck_core));
  pad_in u_pad_tms (.pad (tms), .core (tms_core));
  pad_in u_pad_tdi (.pad (tdi), .core (tdi_core));
  pad_tri u_pad_tdo (.core (tdo_core), .enable (tdo_enable_core), .pad (tdo));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // North edge, west to east
  pad_out_bus u_pad_pkt_data_31 (.core (pkt_data_core[31]), .pad (pkt_data[31]));
  pad_out_bus u_pad_pkt_data_30 (.core (pkt_data_core[30]), .pad (pkt_data[30]));
  pad_out_bus u_pad_pkt_data_29 (.core (pkt_data_core[29]), .pad (pkt_data[29]));
  pad_out_bus u_pad_pkt_data_28 (.core (pkt_data_core[28]), .pad (pkt_data[28]));
  pad_out_bus u_pad_pkt_data_27 (.core (pkt_data_core[27]), .pad (pkt_data[27]));
  pad_out_bus u_pad_pkt_data_26 (.core (pkt_data_core[26]), .pad (pkt_data[26]));
  pad_out_bus u_pad_pkt_data_25 (.core (pkt_data_core[25]), .pad (pkt_data[25]));
  pad_out_bus u_pad_pkt_data_24 (.core (pkt_data_core[24]), .pad (pkt_data[24]));
  pad_out_bus u_pad_pkt_data_23 (.core (pkt_data_core[23]), .pad (pkt_data[23]));
  pad_out_bus u_pad_pkt_data_22 (.core (pkt_data_core[22]), .pad (pkt_data[22]));
  pad_out_bus u_pad_pkt_data_21 (.core (pkt_data_core[21]), .pad (pkt_data[21]));
  pad_out_bus u_pad_pkt_data_20 (.core (pkt_data_core[20]), .pad (pkt_data[20]));
  pad_out_bus u_pad_pkt_data_19 (.core (pkt_data_core[19]), .pad (pkt_data[19]));
  pad_out_bus u_pad_pkt_data_18 (.core (pkt_data_core[18]), .pad (pkt_data[18]));
  pad_out_bus u_pad_pkt_data_17 (.core (pkt_data_core[17]), .pad (pkt_data[17]));
  pad_out_bus u_pad_pkt_data_16 (.core (pkt_data_core[16]), .pad (pkt_data[16]));
  pad_out_bus u_pad_pkt_data_15 (.core (pkt_data_core[15]), .pad (pkt_data[15]));
  pad_out_bus u_pad_pkt_data_14 (.core (pkt_data_core[14]), .pad (pkt_data[14]));
  pad_out_bus u_pad_pkt_data_13 (.core (pkt_data_core[13]), .pad (pkt_data[13]));
  pad_out_bus u_pad_pkt_data_12 (.core (pkt_data_core[12]), .pad (pkt_data[12]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // East edge, north to south
  pad_out_bus u_pad_pkt_data_11 (.core (pkt_data_core[11]), .pad (pkt_data[11]));
  pad_out_bus u_pad_pkt_data_10 (.core (pkt_data_core[10]), .pad (pkt_data[10]));
  pad_out_bus u_pad_pkt_data_9 (.core (pkt_data_core[9]), .pad (pkt_data[9]));
  pad_out_bus u_pad_pkt_data_8 (.core (pkt_data_core[8]), .pad (pkt_data[8]));
  pad_out_bus u_pad_pkt_data_7 (.core (pkt_data_core[7]), .pad (pkt_data[7]));
  pad_out_bus u_pad_pkt_data_6 (.core (pkt_data_core[6]), .pad (pkt_data[6]));
  pad_out_bus u_pad_pkt_data_5 (.core (pkt_data_core[5]), .pad (pkt_data[5]));
  pad_out_bus u_pad_pkt_data_4 (.core (pkt_data_core[4]), .pad (pkt_data[4]));
  pad_out_bus u_pad_pkt_data_3 (.core (pkt_data_core[3]), .pad (pkt_data[3]));
  pad_out_bus u_pad_pkt_data_2 (.core (pkt_data_core[2]), .pad (pkt_data[2]));
  pad_out_bus u_pad_pkt_data_1 (.core (pkt_data_core[1]), .pad (pkt_data[1]));
  pad_out_bus u_pad_pkt_data_0 (.core (pkt_data_core[0]), .pad (pkt_data[0]));
  pad_out_bus u_pad_pkt_val (.core (pkt_val_core), .pad (pkt_val));
  pad_out_bus u_pad_pkt_sop (.core (pkt_sop_core), .pad (pkt_sop));
  pad_out_bus u_pad_pkt_eop (.core (pkt_eop_core), .pad (pkt_eop));
  pad_out_bus u_pad_pkt_mod_1 (.core (pkt_mod_core[1]), .pad (pkt_mod[1]));
  pad_out_bus u_pad_pkt_mod_0 (.core (pkt_mod_core[0]), .pad (pkt_mod[0]));
  pad_out_bus u_pad_pkt_err (.core (pkt_err_core), .pad (pkt_err));
  pad_out_bus u_pad_pkt_clk (.core (pkt_clk_core), .pad (pkt_clk));
  pad_in u_pad_sys_clk (.pad (sys_clk), .core (sys_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // Forward the system clock to the packet bus
  (* keep *) sg13g2_buf_8 u_pkt_clk_buffer (.A (sys_clk_core), .X (pkt_clk_core));

  // Scan enable and scan outputs
  // The chain ends reach the buffers below when the chains are stitched, so the
  // inputs are only placeholders.
  assign scan_en = test_mode & line_data_core[16];

  (* keep *) sg13g2_buf_1 u_scan_out_0 (.A (1'b0), .X (scan_out_stub[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_1 (.A (1'b0), .X (scan_out_stub[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_2 (.A (1'b0), .X (scan_out_stub[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_3 (.A (1'b0), .X (scan_out_stub[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_4 (.A (1'b0), .X (scan_out_stub[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_5 (.A (1'b0), .X (scan_out_stub[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_6 (.A (1'b0), .X (scan_out_stub[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_7 (.A (1'b0), .X (scan_out_stub[7]));
  (* keep *) sg13g2_buf_1 u_scan_out_8 (.A (1'b0), .X (scan_out_stub[8]));
  (* keep *) sg13g2_buf_1 u_scan_out_9 (.A (1'b0), .X (scan_out_stub[9]));
  (* keep *) sg13g2_buf_1 u_scan_out_10 (.A (1'b0), .X (scan_out_stub[10]));
  (* keep *) sg13g2_buf_1 u_scan_out_11 (.A (1'b0), .X (scan_out_stub[11]));
  (* keep *) sg13g2_buf_1 u_scan_out_12 (.A (1'b0), .X (scan_out_stub[12]));
  (* keep *) sg13g2_buf_1 u_scan_out_13 (.A (1'b0), .X (scan_out_stub[13]));
  (* keep *) sg13g2_buf_1 u_scan_out_14 (.A (1'b0), .X (scan_out_stub[14]));
  (* keep *) sg13g2_buf_1 u_scan_out_15 (.A (1'b0), .X (scan_out_stub[15]));

  assign pkt_data_core[31:16] = pkt_data_o[31:16];
  assign pkt_data_core[15:0]  = test_mode ? scan_out_stub : pkt_data_o[15:0];
  assign pkt_val_core         = pkt_val_o;
  assign pkt_sop_core         = pkt_sop_o;
  assign pkt_eop_core         = pkt_eop_o;
  assign pkt_mod_core         = pkt_mod_o;
  assign pkt_err_core         = pkt_err_o;

  // TAP
  reset_sync u_tck_reset (
    .clk              (tck_core),
    .pad_rst_n        (rst_n_core),
    .test_mode        (1'b0),
    .soft_request     (1'b0),
    .close_done       (1'b1),
    .close_request    (),
    .domain_pad_rst_n (tck_rst_n),
    .domain_rst_n     (),
    .domain_ready     ()
  );

  jtag_tap u_jtag_tap (
    .tck            (tck_core),
    .tck_rst_n      (tck_rst_n),
    .tms            (tms_core),
    .tdi            (tdi_core),
    .tdo            (tdo_core),
    .tdo_enable     (tdo_enable_core),
    .test_mode      (test_mode),
    .bist_start     (bist_start),
    .line_bist_done (line_bist_done),
    .line_bist_fail (line_bist_fail),
    .sys_bist_done  (sys_bist_done),
    .sys_bist_fail  (sys_bist_fail)
  );

  // Domain resets
  reset_sync u_ring_reset (
    .clk              (ring_clk_core),
    .pad_rst_n        (rst_n_core),
    .test_mode        (test_mode),
    .soft_request     (1'b0),
    .close_done       (1'b1),
    .close_request    (),
    .domain_pad_rst_n (ring_rst_n),
    .domain_rst_n     (),
    .domain_ready     ()
  );

  reset_sync u_line_reset (
    .clk              (line_clk_core),
    .pad_rst_n        (rst_n_core),
    .test_mode        (test_mode),
    .soft_request     (line_soft_request),
    .close_done       (1'b1),
    .close_request    (),
    .domain_pad_rst_n (line_pad_rst_n),
    .domain_rst_n     (line_rst_n),
    .domain_ready     (line_ready)
  );

  reset_sync u_sys_reset (
    .clk              (sys_clk_core),
    .pad_rst_n        (rst_n_core),
    .test_mode        (test_mode),
    .soft_request     (sys_soft_request),
    .close_done       (pl3_idle),
    .close_request    (pl3_close_req),
    .domain_pad_rst_n (sys_pad_rst_n),
    .domain_rst_n     (sys_rst_n),
    .domain_ready     (sys_ready)
  );

  sync_bit u_sync_line_in_reset (
    .clk   (sys_clk_core),
    .rst_n (sys_pad_rst_n),
    .d     (line_ready),
    .q     (line_ready_s)
  );

  assign line_in_reset_s = !line_ready_s;

  // Register ring
  ring_if u_ring_if (
    .ring_clk          (ring_clk_core),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in           (ring_in_core),
    .ring_out          (ring_out_core),
    .line_ready        (line_ready),
    .sys_ready         (sys_ready),
    .line_soft_request (line_soft_request),
    .sys_soft_request  (sys_soft_request),
    .line_req          (line_req),
    .line_write        (line_write),
    .line_commit       (line_commit),
    .line_addr         (line_addr),
    .line_wdata        (line_wdata),
    .line_ack          (line_ack),
    .line_rdata        (line_rdata),
    .sys_req           (sys_req),
    .sys_write         (sys_write),
    .sys_commit        (sys_commit),
    .sys_addr          (sys_addr),
    .sys_wdata         (sys_wdata),
    .sys_ack           (sys_ack),
    .sys_rdata         (sys_rdata)
  );

  reg_target u_line_target (
    .clk          (line_clk_core),
    .rst_n        (line_pad_rst_n),
    .domain_rst_n (line_rst_n),
    .scan_en      (scan_en),
    .req          (line_req),
    .bus_write    (line_write),
    .bus_commit   (line_commit),
    .bus_addr     (line_addr),
    .bus_wdata    (line_wdata),
    .ack          (line_ack),
    .bus_rdata    (line_rdata),
    .reg_req      (line_reg_req),
    .reg_write    (line_reg_write),
    .reg_addr     (line_reg_addr),
    .reg_wdata    (line_reg_wdata),
    .reg_rdata    (line_reg_rdata)
  );

  reg_target u_sys_target (
    .clk          (sys_clk_core),
    .rst_n        (sys_pad_rst_n),
    .domain_rst_n (sys_rst_n),
    .scan_en      (scan_en),
    .req          (sys_req),
    .bus_write    (sys_write),
    .bus_commit   (sys_commit),
    .bus_addr     (sys_addr),
    .bus_wdata    (sys_wdata),
    .ack          (sys_ack),
    .bus_rdata    (sys_rdata),
    .reg_req      (sys_reg_req),
    .reg_write    (sys_reg_write),
    .reg_addr     (sys_reg_addr),
    .reg_wdata    (sys_reg_wdata),
    .reg_rdata    (sys_reg_rdata)
  );

  // Line domain
  line_core u_line_core (
    .line_clk       (line_clk_core),
    .line_rst_n     (line_rst_n),
    .line_pad_rst_n (line_pad_rst_n),
    .scan_en        (scan_en),
    .line_word_in   (line_data_core),
    .es_rd_gray     (es_rd_gray),
    .reg_req        (line_reg_req),
    .reg_write      (line_reg_write),
    .reg_addr       (line_reg_addr),
    .reg_wdata      (line_reg_wdata),
    .es_wr_en       (es_wr_en),
    .es_wr_addr     (es_wr_addr),
    .es_wr_data     (es_wr_data),
    .es_wr_gray     (es_wr_gray),
    .reg_rdata      (line_reg_rdata),
    .line_heartbeat (line_heartbeat)
  );

  // Elastic store, bits 63:32 in ram0
  sram_2p_256x32 u_es_ram0 (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .a_clk       (line_clk_core),
    .a_rst_n     (line_pad_rst_n),
    .a_men       (es_wr_en),
    .a_wen       (es_wr_en),
    .a_addr      (es_wr_addr),
    .a_din       (es_wr_data[63:32]),
    .a_bm        (ALL_BITS),
    .b_clk       (sys_clk_core),
    .b_rst_n     (sys_pad_rst_n),
    .b_men       (es_rd_en),
    .b_ren       (es_rd_en),
    .b_addr      (es_rd_addr),
    .b_dout      (es_rd_data[63:32]),
    .a_bist_en   (es_bist_en),
    .a_bist_men  (es_bist_men[0]),
    .a_bist_wen  (es_bist_wen),
    .a_bist_ren  (es_bist_ren),
    .a_bist_addr (es_bist_addr),
    .a_bist_din  (es_bist_din),
    .a_bist_bm   (ALL_BITS),
    .a_bist_dout (es_a_bist_dout[0]),
    .b_bist_en   (sys_bist_en),
    .b_bist_men  (es_b_bist_men[0]),
    .b_bist_wen  (sys_bist_wen),
    .b_bist_ren  (sys_bist_ren),
    .b_bist_addr (sys_bist_addr[7:0]),
    .b_bist_din  (sys_bist_din),
    .b_bist_bm   (ALL_BITS),
    .b_bist_dout (es_b_bist_dout[0])
  );

  sram_2p_256x32 u_es_ram1 (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .a_clk       (line_clk_core),
    .a_rst_n     (line_pad_rst_n),
    .a_men       (es_wr_en),
    .a_wen       (es_wr_en),
    .a_addr      (es_wr_addr),
    .a_din       (es_wr_data[31:0]),
    .a_bm        (ALL_BITS),
    .b_clk       (sys_clk_core),
    .b_rst_n     (sys_pad_rst_n),
    .b_men       (es_rd_en),
    .b_ren       (es_rd_en),
    .b_addr      (es_rd_addr),
    .b_dout      (es_rd_data[31:0]),
    .a_bist_en   (es_bist_en),
    .a_bist_men  (es_bist_men[1]),
    .a_bist_wen  (es_bist_wen),
    .a_bist_ren  (es_bist_ren),
    .a_bist_addr (es_bist_addr),
    .a_bist_din  (es_bist_din),
    .a_bist_bm   (ALL_BITS),
    .a_bist_dout (es_a_bist_dout[1]),
    .b_bist_en   (sys_bist_en),
    .b_bist_men  (es_b_bist_men[1]),
    .b_bist_wen  (sys_bist_wen),
    .b_bist_ren  (sys_bist_ren),
    .b_bist_addr (sys_bist_addr[7:0]),
    .b_bist_din  (sys_bist_din),
    .b_bist_bm   (ALL_BITS),
    .b_bist_dout (es_b_bist_dout[1])
  );

  es_read u_es_read (
    .sys_clk         (sys_clk_core),
    .sys_rst_n       (sys_rst_n),
    .sys_pad_rst_n   (sys_pad_rst_n),
    .es_wr_gray      (es_wr_gray),
    .line_in_reset_s (line_in_reset_s),
    .es_rd_data      (es_rd_data),
    .es_rd_en        (es_rd_en),
    .es_rd_addr      (es_rd_addr),
    .es_rd_gray      (es_rd_gray),
    .es_valid        (es_valid),
    .es_word         (es_word),
    .es_flush        (es_flush)
  );

  // POS engine
  pos_core u_pos_core (
    .sys_clk               (sys_clk_core),
    .sys_rst_n             (sys_rst_n),
    .scan_en               (scan_en),
    .es_valid              (es_valid),
    .es_word               (es_word),
    .es_flush              (es_flush),
    .cfg_pos_descramble_en (cfg_pos_descramble_en),
    .cfg_fwd_err           (cfg_fwd_err),
    .cfg_min_len           (cfg_min_len),
    .cfg_max_len           (cfg_max_len),
    .pb_free_ptr           (pb_free_ptr),
    .df_full               (df_full),
    .pbw_en                (pbw_en),
    .pbw_addr              (pbw_addr),
    .pbw_data              (pbw_data),
    .pbw_wait              (pbw_wait),
    .pbw_staged_bank       (pbw_staged_bank),
    .pb_wr_ptr             (pb_wr_ptr),
    .df_push               (df_push),
    .df_desc               (df_desc),
    .ev_rx_good            (ev_rx_good),
    .ev_rx_bytes           (ev_rx_bytes),
    .ev_rx_fcs_err         (ev_rx_fcs_err),
    .ev_rx_abort           (ev_rx_abort),
    .ev_rx_runt            (ev_rx_runt),
    .ev_rx_giant           (ev_rx_giant),
    .ev_drop_buf_full      (ev_drop_buf_full),
    .ev_drop_desc_full     (ev_drop_desc_full),
    .ev_rx_fwd_err         (ev_rx_fwd_err),
    .ev_rx_escape          (ev_rx_escape),
    .ev_rx_frames          (ev_rx_frames)
  );

  // Packet store and output
  pkt_core #(
    .STAT_COUNTERS (STAT_COUNTERS)
  ) u_pkt_core (
    .sys_clk               (sys_clk_core),
    .sys_rst_n             (sys_rst_n),
    .sys_pad_rst_n         (sys_pad_rst_n),
    .scan_en               (scan_en),
    .pbw_en                (pbw_en),
    .pbw_addr              (pbw_addr),
    .pbw_data              (pbw_data),
    .pbw_wait              (pbw_wait),
    .pbw_staged_bank       (pbw_staged_bank),
    .pb_wr_ptr             (pb_wr_ptr),
    .df_push               (df_push),
    .df_desc               (df_desc),
    .ev_rx_good            (ev_rx_good),
    .ev_rx_bytes           (ev_rx_bytes),
    .ev_rx_fcs_err         (ev_rx_fcs_err),
    .ev_rx_abort           (ev_rx_abort),
    .ev_rx_runt            (ev_rx_runt),
    .ev_rx_giant           (ev_rx_giant),
    .ev_drop_buf_full      (ev_drop_buf_full),
    .ev_drop_desc_full     (ev_drop_desc_full),
    .ev_rx_fwd_err         (ev_rx_fwd_err),
    .ev_rx_escape          (ev_rx_escape),
    .ev_rx_frames          (ev_rx_frames),
    .ev_es_flush           (es_flush),
    .line_heartbeat        (line_heartbeat),
    .line_in_reset_s       (line_in_reset_s),
    .pl3_close_req         (pl3_close_req),
    .bist_en               (sys_bist_en),
    .reg_req               (sys_reg_req),
    .reg_write             (sys_reg_write),
    .reg_addr              (sys_reg_addr),
    .reg_wdata             (sys_reg_wdata),
    .pb_dout0              (pb_dout[0]),
    .pb_dout1              (pb_dout[1]),
    .pb_dout2              (pb_dout[2]),
    .pb_dout3              (pb_dout[3]),
    .df_dout               (df_dout),
    .pb_men                (pb_men),
    .pb_wen                (pb_wen),
    .pb_ren                (pb_ren),
    .pb_addr0              (pb_addr[0]),
    .pb_addr1              (pb_addr[1]),
    .pb_addr2              (pb_addr[2]),
    .pb_addr3              (pb_addr[3]),
    .pb_din0               (pb_din[0]),
    .pb_din1               (pb_din[1]),
    .pb_din2               (pb_din[2]),
    .pb_din3               (pb_din[3]),
    .df_a_men              (df_a_men),
    .df_a_wen              (df_a_wen),
    .df_a_addr             (df_a_addr),
    .df_a_din              (df_a_din),
    .df_a_bm               (df_a_bm),
    .df_b_men              (df_b_men),
    .df_b_ren              (df_b_ren),
    .df_b_addr             (df_b_addr),
    .pb_free_ptr           (pb_free_ptr),
    .df_full               (df_full),
    .cfg_pos_descramble_en (cfg_pos_descramble_en),
    .cfg_fwd_err           (cfg_fwd_err),
    .cfg_min_len           (cfg_min_len),
    .cfg_max_len           (cfg_max_len),
    .reg_rdata             (sys_reg_rdata),
    .pl3_idle              (pl3_idle),
    .pkt_data_o            (pkt_data_o),
    .pkt_val_o             (pkt_val_o),
    .pkt_sop_o             (pkt_sop_o),
    .pkt_eop_o             (pkt_eop_o),
    .pkt_mod_o             (pkt_mod_o),
    .pkt_err_o             (pkt_err_o)
  );

  // Packet buffer
  sram_1p_1024x32 u_pb_ram0 (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (sys_clk_core),
    .rst_n     (sys_pad_rst_n),
    .men       (pb_men[0]),
    .wen       (pb_wen[0]),
    .ren       (pb_ren[0]),
    .addr      (pb_addr[0]),
    .din       (pb_din[0]),
    .bm        (ALL_BITS),
    .dout      (pb_dout[0]),
    .bist_en   (sys_bist_en),
    .bist_men  (pb_bist_men[0]),
    .bist_wen  (sys_bist_wen),
    .bist_ren  (sys_bist_ren),
    .bist_addr (sys_bist_addr),
    .bist_din  (sys_bist_din),
    .bist_bm   (ALL_BITS),
    .bist_dout (pb_bist_dout[0])
  );

  sram_1p_1024x32 u_pb_ram1 (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (sys_clk_core),
    .rst_n     (sys_pad_rst_n),
    .men       (pb_men[1]),
    .wen       (pb_wen[1]),
    .ren       (pb_ren[1]),
    .addr      (pb_addr[1]),
    .din       (pb_din[1]),
    .bm        (ALL_BITS),
    .dout      (pb_dout[1]),
    .bist_en   (sys_bist_en),
    .bist_men  (pb_bist_men[1]),
    .bist_wen  (sys_bist_wen),
    .bist_ren  (sys_bist_ren),
    .bist_addr (sys_bist_addr),
    .bist_din  (sys_bist_din),
    .bist_bm   (ALL_BITS),
    .bist_dout (pb_bist_dout[1])
  );

  sram_1p_1024x32 u_pb_ram2 (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (sys_clk_core),
    .rst_n     (sys_pad_rst_n),
    .men       (pb_men[2]),
    .wen       (pb_wen[2]),
    .ren       (pb_ren[2]),
    .addr      (pb_addr[2]),
    .din       (pb_din[2]),
    .bm        (ALL_BITS),
    .dout      (pb_dout[2]),
    .bist_en   (sys_bist_en),
    .bist_men  (pb_bist_men[2]),
    .bist_wen  (sys_bist_wen),
    .bist_ren  (sys_bist_ren),
    .bist_addr (sys_bist_addr),
    .bist_din  (sys_bist_din),
    .bist_bm   (ALL_BITS),
    .bist_dout (pb_bist_dout[2])
  );

  sram_1p_1024x32 u_pb_ram3 (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (sys_clk_core),
    .rst_n     (sys_pad_rst_n),
    .men       (pb_men[3]),
    .wen       (pb_wen[3]),
    .ren       (pb_ren[3]),
    .addr      (pb_addr[3]),
    .din       (pb_din[3]),
    .bm        (ALL_BITS),
    .dout      (pb_dout[3]),
    .bist_en   (sys_bist_en),
    .bist_men  (pb_bist_men[3]),
    .bist_wen  (sys_bist_wen),
    .bist_ren  (sys_bist_ren),
    .bist_addr (sys_bist_addr),
    .bist_din  (sys_bist_din),
    .bist_bm   (ALL_BITS),
    .bist_dout (pb_bist_dout[3])
  );

  // Descriptor FIFO
  sram_2p_256x32 u_df_ram (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .a_clk       (sys_clk_core),
    .a_rst_n     (sys_pad_rst_n),
    .a_men       (df_a_men),
    .a_wen       (df_a_wen),
    .a_addr      (df_a_addr),
    .a_din       (df_a_din),
    .a_bm        (df_a_bm),
    .b_clk       (sys_clk_core),
    .b_rst_n     (sys_pad_rst_n),
    .b_men       (df_b_men),
    .b_ren       (df_b_ren),
    .b_addr      (df_b_addr),
    .b_dout      (df_dout),
    .a_bist_en   (sys_bist_en),
    .a_bist_men  (df_a_bist_men),
    .a_bist_wen  (sys_bist_wen),
    .a_bist_ren  (sys_bist_ren),
    .a_bist_addr (sys_bist_addr[7:0]),
    .a_bist_din  (sys_bist_din),
    .a_bist_bm   (ALL_BITS),
    .a_bist_dout (df_a_bist_dout),
    .b_bist_en   (sys_bist_en),
    .b_bist_men  (df_b_bist_men),
    .b_bist_wen  (sys_bist_wen),
    .b_bist_ren  (sys_bist_ren),
    .b_bist_addr (sys_bist_addr[7:0]),
    .b_bist_din  (sys_bist_din),
    .b_bist_bm   (ALL_BITS),
    .b_bist_dout (df_b_bist_dout)
  );

  // Memory BIST
  mbist_line u_mbist_line (
    .clk           (line_clk_core),
    .rst_n         (line_pad_rst_n),
    .scan_en       (scan_en),
    .start_toggle  (bist_start),
    .es_bist_en    (es_bist_en),
    .es_bist_men   (es_bist_men),
    .es_bist_wen   (es_bist_wen),
    .es_bist_ren   (es_bist_ren),
    .es_bist_addr  (es_bist_addr),
    .es_bist_din   (es_bist_din),
    .es0_bist_dout (es_a_bist_dout[0]),
    .es1_bist_dout (es_a_bist_dout[1]),
    .done          (line_bist_done),
    .fail          (line_bist_fail)
  );

  // Gate the system engine's March engine on its own flag
  // The gate stands here, outside mbist_sys, for the reason given there.
  clock_gate u_sys_bist_engine_gate (
    .clk     (sys_clk_core),
    .en      (sys_bist_engine_active || !sys_pad_rst_n),
    .scan_en (scan_en),
    .gclk    (sys_bist_engine_clk)
  );

  mbist_sys u_mbist_sys (
    .clk             (sys_clk_core),
    .rst_n           (sys_pad_rst_n),
    .start_toggle    (bist_start),
    .line_done       (line_bist_done),
    .engine_clk      (sys_bist_engine_clk),
    .engine_active   (sys_bist_engine_active),
    .bist_en         (sys_bist_en),
    .bist_wen        (sys_bist_wen),
    .bist_ren        (sys_bist_ren),
    .bist_addr       (sys_bist_addr),
    .bist_din        (sys_bist_din),
    .pb_bist_men     (pb_bist_men),
    .pb0_bist_dout   (pb_bist_dout[0]),
    .pb1_bist_dout   (pb_bist_dout[1]),
    .pb2_bist_dout   (pb_bist_dout[2]),
    .pb3_bist_dout   (pb_bist_dout[3]),
    .df_a_bist_men   (df_a_bist_men),
    .df_b_bist_men   (df_b_bist_men),
    .df_a_bist_dout  (df_a_bist_dout),
    .df_b_bist_dout  (df_b_bist_dout),
    .es_b_bist_men   (es_b_bist_men),
    .es0_b_bist_dout (es_b_bist_dout[0]),
    .es1_b_bist_dout (es_b_bist_dout[1]),
    .done            (sys_bist_done),
    .fail            (sys_bist_fail)
  );

endmodule
