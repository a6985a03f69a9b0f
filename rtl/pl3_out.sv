// Packet bus output registers

module pl3_out #(
  parameter int LENGTH_WIDTH = 13
) (
  input  logic        sys_clk,
  input  logic        sys_rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic [1:0]  word_mod,
  input  logic        word_err,

  input  logic        pl3_close_req,
  output logic        pl3_idle,

  output logic [31:0] pkt_data_o,
  output logic        pkt_val_o,
  output logic        pkt_sop_o,
  output logic        pkt_eop_o,
  output logic [1:0]  pkt_mod_o,
  output logic        pkt_err_o,

  output logic        ev_tx_pkt,
  output logic [LENGTH_WIDTH-1:0] ev_tx_bytes,
  output logic        ev_tx_err,
  output logic        ev_tx_cut,
  output logic        ev_tx_gap
);

  logic        packet_open;
  logic        discard;
  logic        accept;
  logic        closing;
  logic        accept_eop;
  logic [LENGTH_WIDTH-3:0] word_count;
  logic [LENGTH_WIDTH-3:0] words_before;
  logic [LENGTH_WIDTH-1:0] packet_bytes;

  // Pass words unless a close is under way
  // After a close the rest of the cut packet is dropped up to the next sop.
  assign accept = word_valid & ~pl3_close_req & (~discard | word_sop);
  assign closing = pl3_close_req & packet_open;
  assign accept_eop = accept & word_eop;

  // Count bytes of the packet on the bus
  assign words_before = word_sop ? '0 : word_count;
  assign packet_bytes = {words_before, 2'b00} + LENGTH_WIDTH'(4) - {{(LENGTH_WIDTH - 2){1'b0}}, word_mod};

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
      word_count <= '0;
    end else begin
      if (closing) begin
        packet_open <= 1'b0;
      end else if (accept) begin
        packet_open <= ~word_eop;
      end
      if (pl3_close_req) begin
        discard <= 1'b1;
      end else if (accept & word_sop) begin
        discard <= 1'b0;
      end
      if (accept) begin
        word_count <= word_eop ? '0 : words_before + (LENGTH_WIDTH - 2)'(1);
      end
    end
  end

  // Drive the pad registers
  // A packet open at a close gets one more word with eop and err.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pkt_data_o <= '0;
      pkt_val_o <= 1'b0;
      pkt_sop_o <= 1'b0;
      pkt_eop_o <= 1'b0;
      pkt_mod_o <= '0;
      pkt_err_o <= 1'b0;
      pl3_idle <= 1'b0;
    end else begin
      pkt_data_o <= accept ? word_data : 32'd0;
      pkt_val_o <= accept | closing;
      pkt_sop_o <= accept & word_sop;
      pkt_eop_o <= accept_eop | closing;
      pkt_mod_o <= accept_eop ? word_mod : 2'd0;
      pkt_err_o <= (accept_eop & word_err) | closing;
      pl3_idle <= pl3_close_req & ~packet_open;
    end
  end

  // Report sent and cut packets
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      ev_tx_pkt <= 1'b0;
      ev_tx_bytes <= '0;
      ev_tx_err <= 1'b0;
      ev_tx_cut <= 1'b0;
      ev_tx_gap <= 1'b0;
    end else begin
      ev_tx_pkt <= accept_eop;
      ev_tx_bytes <= packet_bytes;
      ev_tx_err <= accept_eop & word_err;
      ev_tx_cut <= closing;
      ev_tx_gap <= packet_open & ~pl3_close_req & ~accept;
    end
  end

endmodule
