// Statistics counters

module stats #(
  parameter int STAT_COUNTERS = 24,
  parameter int LENGTH_WIDTH = 13,
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int DESC_ADDRESS_WIDTH = 8
) (
  input  logic                     sys_clk,
  input  logic                     sys_pad_rst_n,
  input  logic                     scan_en,

  input  logic                     ev_rx_good,
  input  logic [LENGTH_WIDTH-1:0]  ev_rx_bytes,
  input  logic                     ev_rx_fcs_err,
  input  logic                     ev_rx_abort,
  input  logic [1:0]               ev_rx_runt,
  input  logic                     ev_rx_giant,
  input  logic                     ev_drop_buf_full,
  input  logic                     ev_drop_desc_full,
  input  logic                     ev_rx_fwd_err,
  input  logic [1:0]               ev_rx_escape,
  input  logic [1:0]               ev_rx_frames,
  input  logic                     ev_tx_pkt,
  input  logic [LENGTH_WIDTH-1:0]  ev_tx_bytes,
  input  logic                     ev_tx_err,
  input  logic                     ev_tx_cut,
  input  logic                     ev_tx_gap,
  input  logic                     ev_es_flush,
  input  logic                     ev_los_clk,
  input  logic                     ev_bank_stall,

  input  logic [13:0]              cfg_min_len,
  input  logic [DESC_ADDRESS_WIDTH+1:0] desc_level,
  input  logic [BUFFER_ADDRESS_WIDTH:0] buffer_level,

  input  logic [STAT_COUNTERS-1:0] clear,
  input  logic [4:0]               read_index,
  output logic [31:0]              read_value
);

  // Counter indices
  localparam int RX_GOOD_PKTS = 0;
  localparam int RX_GOOD_BYTES = 1;
  localparam int RX_FCS_ERR = 2;
  localparam int RX_ABORT = 3;
  localparam int RX_RUNT = 4;
  localparam int RX_GIANT = 5;
  localparam int DROP_BUF_FULL = 6;
  localparam int DROP_DESC_FULL = 7;
  localparam int TX_PKTS = 8;
  localparam int TX_BYTES = 9;
  localparam int TX_ERR_PKTS = 10;
  localparam int RX_FWD_ERR = 11;
  localparam int RX_FRAMES = 12;
  localparam int RX_ESCAPES = 13;
  localparam int TX_CUT_PKTS = 14;
  localparam int ES_FLUSHES = 15;
  localparam int LOS_CLK_EVENTS = 16;
  localparam int BANK_STALLS = 17;
  localparam int RX_FCS_ERR_BYTES = 18;
  localparam int DROP_FULL_BYTES = 19;
  localparam int RX_MIN_PKTS = 20;
  localparam int DESC_HIGH_WATER = 21;
  localparam int BUF_HIGH_WATER = 22;
  localparam int TX_GAP_CYCLES = 23;
  localparam int RX_PKTS_64 = 24;
  localparam int RX_PKTS_65_127 = 25;
  localparam int RX_PKTS_128_255 = 26;
  localparam int RX_PKTS_256_511 = 27;
  localparam int RX_PKTS_512_1023 = 28;
  localparam int RX_PKTS_1024_1518 = 29;
  localparam int RX_PKTS_1519_MAX = 30;
  localparam int RX_FWD_ERR_BYTES = 31;

  // High-water marks at three quarters of each store
  localparam logic [DESC_ADDRESS_WIDTH+1:0] DESC_HIGH_LEVEL = (DESC_ADDRESS_WIDTH + 2)'(3) << (DESC_ADDRESS_WIDTH - 1);
  localparam logic [BUFFER_ADDRESS_WIDTH:0] BUF_HIGH_LEVEL = (BUFFER_ADDRESS_WIDTH + 1)'(3) << (BUFFER_ADDRESS_WIDTH - 2);

  logic [31:0] event_next;
  logic [STAT_COUNTERS-1:0] event_q;
  logic [LENGTH_WIDTH-1:0] rx_bytes_q;
  logic [1:0]  escapes_q;
  logic [1:0]  frames_q;
  logic [1:0]  runts_q;
  logic [LENGTH_WIDTH-1:0] tx_bytes_q;
  logic        desc_high;
  logic        buffer_high;
  logic        desc_high_q;
  logic        buffer_high_q;
  logic        min_length;
  logic [31:0] counter_value [STAT_COUNTERS];

  // Classify the received length
  // The bins are in frame bytes L, while ev_rx_bytes carries L - 4.
  assign min_length = ({1'b0, ev_rx_bytes} + (LENGTH_WIDTH + 1)'(4)) == (LENGTH_WIDTH + 1)'(cfg_min_len);
  assign desc_high = desc_level >= DESC_HIGH_LEVEL;
  assign buffer_high = buffer_level >= BUF_HIGH_LEVEL;

  always_comb begin
    event_next = '0;
    event_next[RX_GOOD_PKTS] = ev_rx_good;
    event_next[RX_GOOD_BYTES] = ev_rx_good;
    event_next[RX_FCS_ERR] = ev_rx_fcs_err;
    event_next[RX_ABORT] = ev_rx_abort;
    event_next[RX_RUNT] = |ev_rx_runt;
    event_next[RX_GIANT] = ev_rx_giant;
    event_next[DROP_BUF_FULL] = ev_drop_buf_full;
    event_next[DROP_DESC_FULL] = ev_drop_desc_full;
    event_next[TX_PKTS] = ev_tx_pkt;
    event_next[TX_BYTES] = ev_tx_pkt;
    event_next[TX_ERR_PKTS] = ev_tx_err;
    event_next[RX_FWD_ERR] = ev_rx_fwd_err;
    event_next[RX_FRAMES] = |ev_rx_frames;
    event_next[RX_ESCAPES] = |ev_rx_escape;
    event_next[TX_CUT_PKTS] = ev_tx_cut;
    event_next[ES_FLUSHES] = ev_es_flush;
    event_next[LOS_CLK_EVENTS] = ev_los_clk;
    event_next[BANK_STALLS] = ev_bank_stall;
    event_next[RX_FCS_ERR_BYTES] = ev_rx_fcs_err;
    event_next[DROP_FULL_BYTES] = ev_drop_buf_full | ev_drop_desc_full;
    event_next[RX_MIN_PKTS] = ev_rx_good & min_length;
    event_next[DESC_HIGH_WATER] = desc_high & ~desc_high_q;
    event_next[BUF_HIGH_WATER] = buffer_high & ~buffer_high_q;
    event_next[TX_GAP_CYCLES] = ev_tx_gap;
    event_next[RX_PKTS_64] = ev_rx_good & (ev_rx_bytes <= LENGTH_WIDTH'(60));
    event_next[RX_PKTS_65_127] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(61)) & (ev_rx_bytes <= LENGTH_WIDTH'(123));
    event_next[RX_PKTS_128_255] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(124)) & (ev_rx_bytes <= LENGTH_WIDTH'(251));
    event_next[RX_PKTS_256_511] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(252)) & (ev_rx_bytes <= LENGTH_WIDTH'(507));
    event_next[RX_PKTS_512_1023] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(508)) & (ev_rx_bytes <= LENGTH_WIDTH'(1019));
    event_next[RX_PKTS_1024_1518] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(1020)) & (ev_rx_bytes <= LENGTH_WIDTH'(1514));
    event_next[RX_PKTS_1519_MAX] = ev_rx_good & (ev_rx_bytes >= LENGTH_WIDTH'(1515));
    event_next[RX_FWD_ERR_BYTES] = ev_rx_fwd_err;
  end

  // Register the events
  // The statistics run on the pad reset alone, so that the system soft reset keeps them and
  // the packet it cuts is still counted.
  always_ff @(posedge sys_clk or negedge sys_pad_rst_n) begin
    if (!sys_pad_rst_n) begin
      event_q <= '0;
      rx_bytes_q <= '0;
      escapes_q <= '0;
      frames_q <= '0;
      runts_q <= '0;
      tx_bytes_q <= '0;
      desc_high_q <= 1'b0;
      buffer_high_q <= 1'b0;
    end else begin
      event_q <= event_next[STAT_COUNTERS-1:0];
      rx_bytes_q <= ev_rx_bytes;
      escapes_q <= ev_rx_escape;
      frames_q <= ev_rx_frames;
      runts_q <= ev_rx_runt;
      tx_bytes_q <= ev_tx_bytes;
      desc_high_q <= desc_high;
      buffer_high_q <= buffer_high;
    end
  end

  // Build the counters
  for (genvar index = 0; index < STAT_COUNTERS; index++) begin : g_counter
    if (index == TX_BYTES) begin : g_tx_bytes
      stat_counter #(
        .AMOUNT_WIDTH (LENGTH_WIDTH)
      ) u_counter (
        .clk       (sys_clk),
        .rst_n     (sys_pad_rst_n),
        .scan_en   (scan_en),
        .increment (event_q[index]),
        .amount    (tx_bytes_q),
        .clear     (clear[index]),
        .value     (counter_value[index])
      );
    end else if (index == RX_GOOD_BYTES || index == RX_FCS_ERR_BYTES || index == DROP_FULL_BYTES || index == RX_FWD_ERR_BYTES) begin : g_rx_bytes
      stat_counter #(
        .AMOUNT_WIDTH (LENGTH_WIDTH)
      ) u_counter (
        .clk       (sys_clk),
        .rst_n     (sys_pad_rst_n),
        .scan_en   (scan_en),
        .increment (event_q[index]),
        .amount    (rx_bytes_q),
        .clear     (clear[index]),
        .value     (counter_value[index])
      );
    end else if (index == RX_ESCAPES) begin : g_escapes
      stat_counter #(
        .AMOUNT_WIDTH (2)
      ) u_counter (
        .clk       (sys_clk),
        .rst_n     (sys_pad_rst_n),
        .scan_en   (scan_en),
        .increment (event_q[index]),
        .amount    (escapes_q),
        .clear     (clear[index]),
        .value     (counter_value[index])
      );
    end else if (index == RX_FRAMES || index == RX_RUNT) begin : g_frames
      stat_counter #(
        .AMOUNT_WIDTH (2)
      ) u_counter (
        .clk       (sys_clk),
        .rst_n     (sys_pad_rst_n),
        .scan_en   (scan_en),
        .increment (event_q[index]),
        .amount    ((index == RX_FRAMES) ? frames_q : runts_q),
        .clear     (clear[index]),
        .value     (counter_value[index])
      );
    end else begin : g_events
      stat_counter #(
        .AMOUNT_WIDTH (1)
      ) u_counter (
        .clk       (sys_clk),
        .rst_n     (sys_pad_rst_n),
        .scan_en   (scan_en),
        .increment (event_q[index]),
        .amount    (1'b1),
        .clear     (clear[index]),
        .value     (counter_value[index])
      );
    end
  end

  // Select the counter to read
  always_comb begin
    read_value = '0;
    for (int index = 0; index < STAT_COUNTERS; index++) begin
      if (read_index == 5'(index)) begin
        read_value = counter_value[index];
      end
    end
  end

endmodule
