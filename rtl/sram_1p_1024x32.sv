// Single-port 1024x32 SRAM

module sram_1p_1024x32 (
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout
);

  logic [31:0] macro_dout;
  logic        capture_clk;
  logic [31:0] capture;
  logic [31:0] observe;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Fold the inputs for scan capture
  assign observe = din ^ bm ^ {19'd0, men, wen, ren, addr};

  // Clock the capture register only in test and BIST
  clock_gate u_gate_capture (
    .clk     (clk),
    .en      (test_mode | bist_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // Capture read data for BIST or inputs for scan
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= test_mode ? observe : macro_dout;
    end
  end

  assign bist_dout = capture;

  // Replace macro read data during scan
  assign dout = test_mode ? capture : macro_dout;

endmodule
