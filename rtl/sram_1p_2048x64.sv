// Single-port 2048x64 SRAM

module sram_1p_2048x64 (
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

  logic [63:0] macro_dout;
  logic        capture_clk;
  logic [63:0] capture;
  logic [63:0] observe;
  logic        bist_read;
  logic        bist_access;
  logic        read_held;
  logic        read_due;
  logic        capture_load;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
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
  assign observe = din ^ bm ^ {50'd0, men, wen, ren, addr};

  // Follow each BIST read from t0 to t2
  // The read data take two cycles, and every path from A_CLK through A_DOUT is timed
  // over two, so the capture register loads them at t2 and at no other edge. These two
  // flops run on the free clock, so that a value left from scan shift clears before
  // the next BIST starts.
  assign bist_read   = bist_en & bist_men & bist_ren;
  assign bist_access = bist_en & bist_men & (bist_wen | bist_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_due  <= 1'b0;
    end else begin
      read_held <= bist_read;
      read_due  <= read_held;
    end
  end

  assign capture_load = read_due;

  // Clock the capture register only in test and BIST
  clock_gate u_gate_capture (
    .clk     (clk),
    .en      (test_mode | bist_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // Capture read data at t2 of a BIST read, or the inputs for scan
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else if (test_mode) begin
      capture <= observe;
    end else if (capture_load) begin
      capture <= macro_dout;
    end
  end

  assign bist_dout = capture;

  // Replace macro read data during scan
  assign dout = test_mode ? capture : macro_dout;

  // Check the two-cycle BIST read
  a_bist_idle_at_t1: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    bist_read |=> !bist_access
  ) else $error("%m: BIST access at t1 of a BIST read");

  a_bist_capture_at_t2: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    (bist_en && capture_load) |-> $past(bist_read, 2)
  ) else $error("%m: BIST capture register loaded A_DOUT other than at t2 of a BIST read");

  a_bist_read_captured: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    $past(bist_read, 2) |-> (bist_en && capture_load)
  ) else $error("%m: BIST read not captured at t2");

endmodule
