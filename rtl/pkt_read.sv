// Packet buffer reader

module pkt_read #(
  parameter int BUFFER_ADDRESS_WIDTH = 11,
  parameter int LENGTH_WIDTH = 13,
  parameter int FCS_WORD_STORED = 1,
  parameter int BANK_READ_CYCLES = 1,
  parameter int PREFETCH_WORDS = 2
) (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [15:0] head_desc,
  output logic        pop,

  output logic        read_request,
  output logic [BUFFER_ADDRESS_WIDTH-1:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  output logic [BUFFER_ADDRESS_WIDTH:0] pb_free_ptr,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_sop,
  output logic        word_eop,
  output logic [1:0]  word_mod,
  output logic        word_err
);

  // Tag kept with each 64-bit word
  typedef struct packed {
    logic       sop;
    logic       eop;
    logic       single;
    logic [1:0] mod;
    logic       err;
  } word_tag_t;

  localparam int POINTER_WIDTH = BUFFER_ADDRESS_WIDTH + 1;
  localparam int READS_WIDTH = LENGTH_WIDTH - 2;
  localparam int SELECT_WIDTH = $clog2(PREFETCH_WORDS);
  localparam int COUNT_WIDTH = $clog2(PREFETCH_WORDS + 1);
  localparam int RESERVE_WIDTH = COUNT_WIDTH + 1;

  logic [LENGTH_WIDTH-1:0] head_length;
  logic [2:0]  head_tail;
  logic [READS_WIDTH-1:0] head_reads;
  logic        head_single;
  logic        head_skip;

  logic        current_valid;
  logic        current_empty;
  logic [READS_WIDTH-1:0] reads_left;
  logic        current_first;
  logic        current_single;
  logic        current_skip;
  logic [1:0]  current_mod;
  logic        current_err;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic        last_read;
  logic        done;
  logic        load;
  word_tag_t   issue_tag;

  logic        wait_valid;
  word_tag_t   wait_tag;
  logic        late_valid;
  word_tag_t   late_tag;
  logic        ready_valid;
  word_tag_t   ready_tag;

  logic [63:0] slot_data [PREFETCH_WORDS];
  word_tag_t   slot_tag [PREFETCH_WORDS];
  logic [COUNT_WIDTH-1:0] slot_count;
  logic [SELECT_WIDTH-1:0] slot_write_select;
  logic [SELECT_WIDTH-1:0] slot_read_select;
  logic        slot_pop;
  logic [PREFETCH_WORDS-1:0] slot_load;
  logic [PREFETCH_WORDS-1:0] slot_clk;
  logic [63:0] head_data;
  word_tag_t   head_tag;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] late_reserved;
  logic        credit;

  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_eop;
  logic [1:0]  hold_mod;
  logic        hold_err;
  logic        hold_load;
  logic        hold_clk;

  // Decode the head descriptor
  // Only ceil(N/8) words hold packet bytes. Where the writer keeps a last word
  // that holds FCS bytes alone, it is skipped without a read but still freed.
  assign head_length = head_desc[LENGTH_WIDTH-1:0];
  assign head_tail = head_length[2:0];
  assign head_reads = {1'b0, head_length[LENGTH_WIDTH-1:3]} + {{(READS_WIDTH - 1){1'b0}}, head_tail != 3'd0};
  assign head_single = (head_tail != 3'd0) & (head_tail <= 3'd4);
  if (FCS_WORD_STORED != 0) begin : g_fcs_word_skipped
    assign head_skip = (head_tail == 3'd0) | (head_tail >= 3'd5);
  end else begin : g_fcs_word_absent
    assign head_skip = 1'b0;
  end

  // Issue reads while the prefetch has room
  assign slot_pop = ~hold_valid & (slot_count != '0);
  assign reserved = {1'b0, slot_count} + {{COUNT_WIDTH{1'b0}}, wait_valid} + {{COUNT_WIDTH{1'b0}}, ready_valid}
                  + late_reserved;
  assign credit = reserved < (RESERVE_WIDTH'(PREFETCH_WORDS) + {{COUNT_WIDTH{1'b0}}, slot_pop});
  assign read_request = current_valid & ~current_empty & credit;
  assign read_address = read_pointer[BUFFER_ADDRESS_WIDTH-1:0];

  assign last_read = reads_left == READS_WIDTH'(1);
  assign done = current_valid & (current_empty | (read_grant & last_read));
  assign load = head_valid & (~current_valid | done);
  assign pop = load;

  assign issue_tag.sop = current_first;
  assign issue_tag.eop = last_read;
  assign issue_tag.single = last_read & current_single;
  assign issue_tag.mod = current_mod;
  assign issue_tag.err = current_err;

  // Step the read pointer past the packet
  always_comb begin
    read_pointer_next = read_pointer;
    if (read_grant) begin
      read_pointer_next = read_pointer + POINTER_WIDTH'(1) + {{(POINTER_WIDTH - 1){1'b0}}, last_read & current_skip};
    end else if (current_valid & current_empty) begin
      read_pointer_next = read_pointer + POINTER_WIDTH'(FCS_WORD_STORED != 0);
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      current_valid <= 1'b0;
      current_empty <= 1'b0;
      reads_left <= '0;
      current_first <= 1'b0;
      current_single <= 1'b0;
      current_skip <= 1'b0;
      current_mod <= '0;
      current_err <= 1'b0;
      read_pointer <= '0;
      pb_free_ptr <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      if (done) begin
        pb_free_ptr <= read_pointer_next;
      end
      if (load) begin
        current_valid <= 1'b1;
        current_empty <= head_length == '0;
        reads_left <= head_reads;
        current_first <= 1'b1;
        current_single <= head_single;
        current_skip <= head_skip;
        current_mod <= 2'd0 - head_length[1:0];
        current_err <= head_desc[LENGTH_WIDTH];
      end else if (done) begin
        current_valid <= 1'b0;
      end else if (read_grant) begin
        reads_left <= reads_left - READS_WIDTH'(1);
        current_first <= 1'b0;
      end
    end
  end

  // Follow the read through the macro and its output register
  // A two-cycle read spends one more cycle before its register loads.
  if (BANK_READ_CYCLES == 2) begin : g_two_cycle
    always_ff @(posedge sys_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        late_valid <= 1'b0;
        late_tag <= '0;
      end else begin
        late_valid <= wait_valid;
        late_tag <= wait_tag;
      end
    end

    assign late_reserved = {{COUNT_WIDTH{1'b0}}, late_valid};
  end else begin : g_one_cycle
    assign late_valid = wait_valid;
    assign late_tag = wait_tag;
    assign late_reserved = '0;
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      wait_valid <= 1'b0;
      wait_tag <= '0;
      ready_valid <= 1'b0;
      ready_tag <= '0;
    end else begin
      wait_valid <= read_grant;
      wait_tag <= issue_tag;
      ready_valid <= late_valid;
      ready_tag <= late_tag;
    end
  end

  // Keep the words of prefetch, each slot on its own gated clock
  for (genvar slot = 0; slot < PREFETCH_WORDS; slot++) begin : g_slot_load
    assign slot_load[slot] = ready_valid & (slot_write_select == SELECT_WIDTH'(slot));
  end

  for (genvar slot = 0; slot < PREFETCH_WORDS; slot++) begin : g_slot
    clock_gate u_clock_gate (
      .clk     (sys_clk),
      .en      (slot_load[slot] || !sys_rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot] or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        slot_data[slot] <= '0;
        slot_tag[slot] <= '0;
      end else begin
        slot_data[slot] <= read_data;
        slot_tag[slot] <= ready_tag;
      end
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      slot_write_select <= '0;
      slot_read_select <= '0;
      slot_count <= '0;
    end else begin
      if (ready_valid) begin
        slot_write_select <= slot_write_select + SELECT_WIDTH'(1);
      end
      if (slot_pop) begin
        slot_read_select <= slot_read_select + SELECT_WIDTH'(1);
      end
      slot_count <= slot_count + {{(COUNT_WIDTH - 1){1'b0}}, ready_valid} - {{(COUNT_WIDTH - 1){1'b0}}, slot_pop};
    end
  end

  assign head_data = slot_data[slot_read_select];
  assign head_tag = slot_tag[slot_read_select];

  // Hold the second half of a word
  // Taking the low half aside frees its slot a cycle early, which keeps a
  // spare read in the prefetch so that a lost bank cycle is not seen.
  // slot_pop is only high while no half is held.
  assign hold_load = slot_pop & ~head_tag.single;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk     (sys_clk),
    .en      (hold_load || !sys_rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      hold_data <= '0;
      hold_eop <= 1'b0;
      hold_mod <= '0;
      hold_err <= 1'b0;
    end else begin
      hold_data <= head_data[31:0];
      hold_eop <= head_tag.eop;
      hold_mod <= head_tag.mod;
      hold_err <= head_tag.err;
    end
  end

  // Present one 32-bit word a cycle
  always_comb begin
    if (hold_valid) begin
      word_valid = 1'b1;
      word_data = hold_data;
      word_sop = 1'b0;
      word_eop = hold_eop;
      word_mod = hold_mod;
      word_err = hold_err;
    end else begin
      word_valid = slot_pop;
      word_data = head_data[63:32];
      word_sop = head_tag.sop;
      word_eop = head_tag.eop & head_tag.single;
      word_mod = head_tag.mod;
      word_err = head_tag.err;
    end
  end

endmodule
