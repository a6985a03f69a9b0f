// Two-port 512x32 SRAM

module sram_2p_512x32 (
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,

  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  output logic [31:0] a_bist_dout,

  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm,
  output logic [31:0] b_bist_dout
);

  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;
  logic        a_capture_clk;
  logic        b_capture_clk;
  logic [31:0] a_capture;
  logic [31:0] b_capture;
  logic [31:0] a_observe;
  logic [31:0] b_observe;

  // Port A writes and port B reads in normal operation
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        (32'h0000_0000),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // Fold the port inputs for scan capture
  assign a_observe = a_din ^ a_bm ^ {21'd0, a_men, a_wen, a_addr};
  assign b_observe = {21'd0, b_men, b_ren, b_addr};

  // Clock the capture registers only in test and BIST
  clock_gate u_gate_a_capture (
    .clk     (a_clk),
    .en      (test_mode | a_bist_en),
    .scan_en (scan_en),
    .gclk    (a_capture_clk)
  );

  clock_gate u_gate_b_capture (
    .clk     (b_clk),
    .en      (test_mode | b_bist_en),
    .scan_en (scan_en),
    .gclk    (b_capture_clk)
  );

  // Capture read data for BIST or port inputs for scan
  always_ff @(posedge a_capture_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_capture <= '0;
    end else begin
      a_capture <= test_mode ? a_observe : a_macro_dout;
    end
  end

  always_ff @(posedge b_capture_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_capture <= '0;
    end else begin
      b_capture <= test_mode ? b_observe : b_macro_dout;
    end
  end

  assign a_bist_dout = a_capture;
  assign b_bist_dout = b_capture;

  // Replace macro read data during scan
  assign b_dout = test_mode ? b_capture : b_macro_dout;

endmodule
