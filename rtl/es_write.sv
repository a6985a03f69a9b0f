// Elastic store write side

module es_write (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        line_pad_rst_n,
  input  logic        payload_valid,
  input  logic [31:0] payload_word,
  input  logic [8:0]  es_rd_gray,
  output logic        es_wr_en,
  output logic [7:0]  es_wr_addr,
  output logic [63:0] es_wr_data,
  output logic [8:0]  es_wr_gray,
  output logic        es_overflow
);

  logic [8:0]  read_gray_sync;
  logic [8:0]  read_binary;
  logic [8:0]  read_pointer;
  logic [8:0]  write_pointer;
  logic        half_valid;
  logic [31:0] half_word;
  logic        pair_ready;
  logic        store_full;

  // Synchronize the read pointer bit by bit
  for (genvar i = 0; i < 9; i++) begin : g_sync_rd_gray
    sync_bit u_sync_rd_gray (
      .clk   (line_clk),
      .rst_n (line_pad_rst_n),
      .d     (es_rd_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_sync >> i);
    end
  end

  always_ff @(posedge line_clk or negedge line_pad_rst_n) begin
    if (!line_pad_rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  // Pair payload words, first word high
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      half_valid <= 1'b0;
      half_word  <= '0;
    end else if (payload_valid) begin
      half_valid <= !half_valid;
      if (!half_valid) begin
        half_word <= payload_word;
      end
    end
  end

  assign pair_ready = payload_valid && half_valid && line_rst_n;
  assign store_full = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);

  // Write a pair, or drop it when the store is full
  always_ff @(posedge line_clk or negedge line_pad_rst_n) begin
    if (!line_pad_rst_n) begin
      write_pointer <= '0;
      es_wr_en      <= 1'b0;
      es_wr_addr    <= '0;
      es_wr_data    <= '0;
    end else begin
      es_wr_en <= pair_ready && !store_full;
      if (pair_ready && !store_full) begin
        es_wr_addr    <= write_pointer[7:0];
        es_wr_data    <= {half_word, payload_word};
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // Publish the pointer once the macro has taken the write
  always_ff @(posedge line_clk or negedge line_pad_rst_n) begin
    if (!line_pad_rst_n) begin
      es_wr_gray <= '0;
    end else begin
      es_wr_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      es_overflow <= 1'b0;
    end else begin
      es_overflow <= pair_ready && store_full;
    end
  end

endmodule
