// SRAM models with a stuck cell

// Share one array between up to two ports
// Each port reads and writes at its clock's rising edge like the kit's macros,
// and takes its BIST pins while its BIST_EN is high. The cell at FAULT_ADDR
// always reads FAULT_VALUE in bit FAULT_BIT.
module sram_fault_array #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter int PORTS = 2,
  parameter int FAULT_ADDR = 'h5A,
  parameter int FAULT_BIT = 13,
  parameter bit FAULT_VALUE = 1'b1
) (
  input  logic                 clk [PORTS],
  input  logic                 men [PORTS],
  input  logic                 wen [PORTS],
  input  logic                 ren [PORTS],
  input  logic [ADDR_BITS-1:0] addr [PORTS],
  input  logic [DATA_BITS-1:0] din [PORTS],
  input  logic [DATA_BITS-1:0] bm [PORTS],
  output logic [DATA_BITS-1:0] dout [PORTS]
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];

  function automatic logic [DATA_BITS-1:0] stored(input logic [ADDR_BITS-1:0] address);
    logic [DATA_BITS-1:0] word;
    word = memory[address];
    if (address == FAULT_ADDR) begin
      word[FAULT_BIT] = FAULT_VALUE;
    end
    return word;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge clk[p]) begin
      if (men[p] && wen[p]) begin
        memory[addr[p]] <= (memory[addr[p]] & ~bm[p]) | (din[p] & bm[p]);
      end else if (men[p] && ren[p]) begin
        dout[p] <= stored(addr[p]);
      end
    end
  end

endmodule

module sram_fault_1p_1024x32 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic        clk [1];
  logic        men [1];
  logic        wen [1];
  logic        ren [1];
  logic [9:0]  addr [1];
  logic [31:0] din [1];
  logic [31:0] bm [1];
  logic [31:0] dout [1];

  assign clk[0]  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men[0]  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen[0]  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren[0]  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din[0]  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm[0]   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT  = dout[0];

  sram_fault_array #(.ADDR_BITS (10), .PORTS (1), .FAULT_ADDR ('h2A7)) u_array (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .bm   (bm),
    .dout (dout)
  );

endmodule

module sram_fault_2p_256x32 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        clk [2];
  logic        men [2];
  logic        wen [2];
  logic        ren [2];
  logic [7:0]  addr [2];
  logic [31:0] din [2];
  logic [31:0] bm [2];
  logic [31:0] dout [2];

  assign clk[0]  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men[0]  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen[0]  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren[0]  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din[0]  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm[0]   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT  = dout[0];

  assign clk[1]  = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign men[1]  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign wen[1]  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign ren[1]  = B_BIST_EN ? B_BIST_REN : B_REN;
  assign addr[1] = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign din[1]  = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign bm[1]   = B_BIST_EN ? B_BIST_BM : B_BM;
  assign B_DOUT  = dout[1];

  sram_fault_array #(.ADDR_BITS (8), .PORTS (2), .FAULT_ADDR ('h5A)) u_array (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .bm   (bm),
    .dout (dout)
  );

endmodule

module sram_fault_1p_2048x64 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        clk [1];
  logic        men [1];
  logic        wen [1];
  logic        ren [1];
  logic [10:0] addr [1];
  logic [63:0] din [1];
  logic [63:0] bm [1];
  logic [63:0] dout [1];

  assign clk[0]  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men[0]  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen[0]  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren[0]  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din[0]  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm[0]   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT  = dout[0];

  // Place the cell in the upper half of the word and the upper half of the rows
  sram_fault_array #(.ADDR_BITS (11), .DATA_BITS (64), .PORTS (1), .FAULT_ADDR ('h6A7), .FAULT_BIT (45)) u_array (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .bm   (bm),
    .dout (dout)
  );

endmodule

module sram_fault_2p_512x32 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        clk [2];
  logic        men [2];
  logic        wen [2];
  logic        ren [2];
  logic [8:0]  addr [2];
  logic [31:0] din [2];
  logic [31:0] bm [2];
  logic [31:0] dout [2];

  assign clk[0]  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men[0]  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen[0]  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren[0]  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din[0]  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm[0]   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT  = dout[0];

  assign clk[1]  = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign men[1]  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign wen[1]  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign ren[1]  = B_BIST_EN ? B_BIST_REN : B_REN;
  assign addr[1] = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign din[1]  = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign bm[1]   = B_BIST_EN ? B_BIST_BM : B_BM;
  assign B_DOUT  = dout[1];

  // Place the cell in the upper half of the rows
  sram_fault_array #(.ADDR_BITS (9), .PORTS (2), .FAULT_ADDR ('h15A)) u_array (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .bm   (bm),
    .dout (dout)
  );

endmodule
