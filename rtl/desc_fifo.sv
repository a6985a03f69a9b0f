// Descriptor FIFO

module desc_fifo #(
  parameter int DESC_ADDRESS_WIDTH = 8,
  parameter int FLAGS_FROM_LEVEL = 0
) (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        scan_en,

  input  logic        df_push,
  input  logic [15:0] df_desc,
  output logic        df_full,

  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_desc,
  output logic [DESC_ADDRESS_WIDTH+1:0] level,

  output logic        df_a_men,
  output logic        df_a_wen,
  output logic [DESC_ADDRESS_WIDTH-1:0] df_a_addr,
  output logic [31:0] df_a_din,
  output logic [31:0] df_a_bm,
  output logic        df_b_men,
  output logic        df_b_ren,
  output logic [DESC_ADDRESS_WIDTH-1:0] df_b_addr,
  input  logic [31:0] df_dout
);

  localparam int POINTER_WIDTH = DESC_ADDRESS_WIDTH + 2;
  localparam logic [POINTER_WIDTH-1:0] DESCRIPTORS = POINTER_WIDTH'(1) << (DESC_ADDRESS_WIDTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] fetch_pointer;
  logic [POINTER_WIDTH-1:0] level_next;
  logic        full;
  logic        one_left;
  logic        full_next;
  logic        one_left_next;
  logic        accept;
  logic        pop_accept;
  logic        available;
  logic        collision;
  logic        room;
  logic        fetch;
  logic        fetch_pending;
  logic        fetch_half;
  logic [15:0] fetched_desc;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_write_select;
  logic [1:0]  buffer_read_select;
  logic [15:0] buffer_desc [3];
  logic [2:0]  buffer_load;
  logic [2:0]  buffer_clk;

  // Write through the bit mask
  // Descriptor 2n goes to bits [31:16] of entry n and descriptor 2n+1 to [15:0].
  assign accept = df_push & ~full;
  assign df_a_men = accept;
  assign df_a_wen = accept;
  assign df_a_addr = write_pointer[DESC_ADDRESS_WIDTH:1];
  assign df_a_din = {df_desc, df_desc};
  assign df_a_bm = write_pointer[0] ? 32'h0000_FFFF : 32'hFFFF_0000;

  // Count stored descriptors
  assign pop_accept = pop & head_valid;
  assign level_next = level + {{(POINTER_WIDTH - 1){1'b0}}, accept} - {{(POINTER_WIDTH - 1){1'b0}}, pop_accept};

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      write_pointer <= '0;
      level <= '0;
      full <= 1'b0;
      one_left <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      level <= level_next;
      full <= full_next;
      one_left <= one_left_next;
    end
  end

  // Decode the full flags
  // The pop comes late in the cycle from the reader. Taking the flags from the stored
  // level and the two requests, rather than from the sum, keeps the pop off the adder.
  if (FLAGS_FROM_LEVEL != 0) begin : g_flags_from_level
    logic at_full;
    logic at_one_left;
    logic at_two_left;
    logic grow;
    logic shrink;

    assign at_full = level == DESCRIPTORS;
    assign at_one_left = level == DESCRIPTORS - POINTER_WIDTH'(1);
    assign at_two_left = level == DESCRIPTORS - POINTER_WIDTH'(2);
    assign grow = accept & ~pop_accept;
    assign shrink = pop_accept & ~accept;
    assign full_next = (at_full & ~shrink) | (at_one_left & grow);
    assign one_left_next = (at_one_left & ~grow & ~shrink) | (at_two_left & grow) | (at_full & shrink);
  end else begin : g_flags_from_sum
    assign full_next = level_next == DESCRIPTORS;
    assign one_left_next = level_next == DESCRIPTORS - POINTER_WIDTH'(1);
  end

  // Flag full one entry early
  // The writer's push is a flop set from df_full one cycle earlier, so one
  // push can be under way when df_full rises; it still finds the last entry.
  assign df_full = full | one_left;

  // Fetch the next descriptor into the head buffer
  // A read of the entry whose other half is written in the same cycle is
  // undefined on the two ports, so the fetch waits one cycle then. Room is
  // judged without this cycle's pop to keep the pop off the macro pins, and
  // three head entries still let the reader pop every cycle.
  assign available = write_pointer != fetch_pointer;
  assign collision = accept & (write_pointer[DESC_ADDRESS_WIDTH:1] == fetch_pointer[DESC_ADDRESS_WIDTH:1]);
  assign room = ({1'b0, buffer_count} + {2'd0, fetch_pending}) < 3'd3;
  assign fetch = available & room & ~collision;
  assign df_b_men = fetch;
  assign df_b_ren = fetch;
  assign df_b_addr = fetch_pointer[DESC_ADDRESS_WIDTH:1];

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      fetch_pointer <= '0;
      fetch_pending <= 1'b0;
      fetch_half <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_pointer + POINTER_WIDTH'(1);
        fetch_half <= fetch_pointer[0];
      end
      fetch_pending <= fetch;
    end
  end

  // Capture the fetched half behind the macro
  assign fetched_desc = fetch_half ? df_dout[15:0] : df_dout[31:16];

  // Clock each head entry only when it takes a fetched descriptor
  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    assign buffer_load[entry] = fetch_pending && (buffer_write_select == 2'(entry));

    clock_gate u_clock_gate (
      .clk     (sys_clk),
      .en      (buffer_load[entry] || !sys_rst_n),
      .scan_en (scan_en),
      .gclk    (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry] or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        buffer_desc[entry] <= '0;
      end else begin
        buffer_desc[entry] <= fetched_desc;
      end
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      buffer_write_select <= '0;
      buffer_read_select <= '0;
      buffer_count <= '0;
    end else begin
      if (fetch_pending) begin
        buffer_write_select <= (buffer_write_select == 2'd2) ? 2'd0 : buffer_write_select + 2'd1;
      end
      if (pop_accept) begin
        buffer_read_select <= (buffer_read_select == 2'd2) ? 2'd0 : buffer_read_select + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, fetch_pending} - {1'b0, pop_accept};
    end
  end

  assign head_valid = buffer_count != 2'd0;
  // Select the head entry; select value 3 never occurs
  assign head_desc = buffer_read_select[1] ? buffer_desc[2] :
                     (buffer_read_select[0] ? buffer_desc[1] : buffer_desc[0]);

endmodule
