// Elastic store read side

module es_read (
  input  logic        sys_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        sys_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        sys_pad_rst_n,
  input  logic [8:0]  es_wr_gray,
  input  logic        line_in_reset_s,
  input  logic [63:0] es_rd_data,
  output logic        es_rd_en,
  output logic [7:0]  es_rd_addr,
  output logic [8:0]  es_rd_gray,
  output logic        es_valid,
  output logic [31:0] es_word,
  output logic        es_flush
);

  logic [8:0]  write_gray_sync;
  logic [8:0]  write_binary;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        store_empty;
  logic        read_issue;
  logic        read_pending;
  logic [63:0] read_data;
  logic        data_valid;
  logic        low_pending;
  logic        line_reset_previous;
  logic        line_reset_start;
  logic        flush_pending;
  logic        flush_now;

  // Synchronize the write pointer bit by bit
  for (genvar i = 0; i < 9; i++) begin : g_sync_wr_gray
    sync_bit u_sync_wr_gray (
      .clk   (sys_clk),
      .rst_n (sys_pad_rst_n),
      .d     (es_wr_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_binary[i] = ^(write_gray_sync >> i);
    end
  end

  assign store_empty = (read_pointer == write_pointer);
  assign read_issue  = sys_rst_n && !store_empty && !es_rd_en;

  // Discard the store during reset by stepping the read pointer up to the
  // synchronized write pointer. It moves one step a cycle, so that its Gray
  // copy never changes more than one bit at a time.
  always_ff @(posedge sys_clk or negedge sys_pad_rst_n) begin
    if (!sys_pad_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      es_rd_gray    <= '0;
    end else begin
      write_pointer <= write_binary;
      if ((!sys_rst_n && !store_empty) || read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      es_rd_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  // Read at most every other cycle, so one word a cycle drains it
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      es_rd_en   <= 1'b0;
      es_rd_addr <= '0;
    end else begin
      es_rd_en <= read_issue;
      if (read_issue) begin
        es_rd_addr <= read_pointer[7:0];
      end
    end
  end

  // Detect the start of a line domain reset
  // The detector runs on the pad reset and its previous state resets to 1,
  // because rst_n leaves the line domain in reset too and must flush
  // nothing. A line reset that starts during a system soft reset is kept
  // and flushed once this side runs again, so every line reset counts once.
  assign line_reset_start = line_in_reset_s && !line_reset_previous;
  assign flush_now        = sys_rst_n && (line_reset_start || flush_pending);

  always_ff @(posedge sys_clk or negedge sys_pad_rst_n) begin
    if (!sys_pad_rst_n) begin
      line_reset_previous <= 1'b1;
      flush_pending       <= 1'b0;
    end else begin
      line_reset_previous <= line_in_reset_s;
      if (!sys_rst_n && line_reset_start) begin
        flush_pending <= 1'b1;
      end else if (sys_rst_n) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      es_flush <= 1'b0;
    end else begin
      es_flush <= flush_now;
    end
  end

  // Register the macro output every cycle (it holds between reads) and
  // unpack the high word first
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_pending <= 1'b0;
      read_data    <= '0;
      data_valid   <= 1'b0;
      low_pending  <= 1'b0;
      es_valid     <= 1'b0;
      es_word      <= '0;
    end else begin
      read_pending <= es_rd_en && !flush_now;
      data_valid   <= read_pending && !flush_now;
      read_data    <= es_rd_data;

      if (flush_now) begin
        es_valid    <= 1'b0;
        low_pending <= 1'b0;
      end else if (data_valid) begin
        es_valid    <= 1'b1;
        es_word     <= read_data[63:32];
        low_pending <= 1'b1;
      end else if (low_pending) begin
        es_valid    <= 1'b1;
        es_word     <= read_data[31:0];
        low_pending <= 1'b0;
      end else begin
        es_valid <= 1'b0;
      end
    end
  end

endmodule
