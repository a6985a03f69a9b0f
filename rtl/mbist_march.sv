// March C- engine for one memory port

module mbist_march #(
  parameter int ADDR_BITS  = 10,
  parameter int DATA_BITS  = 32,
  parameter int PORTS      = 1,
  parameter int SLOW_PORTS = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [ADDR_BITS-1:0] last_addr,
  input  logic [PORTS-1:0]     port_select,
  output logic                 active,
  output logic                 done,
  output logic                 fail,

  output logic [PORTS-1:0]     men,
  output logic                 wen,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] read_data
);

  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam int LAST_ELEMENT = 5;

  logic                 running;
  logic                 background;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;
  logic                 descending;
  logic                 single_op;
  logic                 op_read;
  logic                 op_invert;
  logic                 address_end;
  logic                 element_end;
  logic [1:0]           drain;
  logic                 issue;

  logic                 check_read [1:2];
  logic                 check_invert [1:2];
  logic                 check_background [1:2];
  logic [DATA_BITS-1:0] expected;
  logic                 gap;
  logic                 gap_next;
  logic                 compare_read;
  logic                 compare_invert;
  logic                 compare_background;

  // Decode the current operation
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign single_op   = (element == 3'd0) || (element == 3'd5);
  assign op_read     = (element != 3'd0) && !second_op;
  assign op_invert   = second_op ? ((element == 3'd1) || (element == 3'd3))
                                 : ((element == 3'd2) || (element == 3'd4));
  assign address_end = descending ? (address == '0) : (address == last_addr);
  assign element_end = address_end && (single_op || second_op);

  // Flag the cycles in which any register of the engine can change
  // Outside them the address, element and background hold, so the port flops
  // and the compare pipeline already hold what they would load. The parent
  // gates clk with this flag.
  assign active = start || running || (drain != 2'd0);

  // Leave the cycle after each read of a slow port idle
  // A port in SLOW_PORTS reads over two cycles (t0 to t2), so the engine starts no
  // access to it at t1 and its data are compared one cycle later than a fast port's.
  if (SLOW_PORTS != 0) begin : g_slow
    logic slow;
    logic check_read_late;
    logic check_invert_late;
    logic check_background_late;

    assign slow     = |(port_select & PORTS'(SLOW_PORTS));
    assign gap_next = running && op_read && slow && !gap;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= gap_next && !start;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_read_late       <= 1'b0;
        check_invert_late     <= 1'b0;
        check_background_late <= 1'b0;
      end else begin
        check_read_late       <= check_read[2] && !start;
        check_invert_late     <= check_invert[2];
        check_background_late <= check_background[2];
      end
    end

    assign compare_read       = slow ? check_read_late : check_read[2];
    assign compare_invert     = slow ? check_invert_late : check_invert[2];
    assign compare_background = slow ? check_background_late : check_background[2];
  end else begin : g_fast
    assign gap                = 1'b0;
    assign gap_next           = 1'b0;
    assign compare_read       = check_read[2];
    assign compare_invert     = check_invert[2];
    assign compare_background = check_background[2];
  end

  // Step through addresses, elements and backgrounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
      drain      <= '0;
      done       <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
      done       <= 1'b0;
    end else if (running && !gap_next) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? last_addr : '0;
        end else if (!background) begin
          background <= 1'b1;
          element    <= '0;
          address    <= '0;
        end else begin
          running <= 1'b0;
          drain   <= 2'd3;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
    end
  end

  // Drive the selected memory port from flops
  // A start can arrive while a run is under way, with port_select already moved to
  // the first port, so the start cycle issues nothing.
  assign issue = running && !gap && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men  <= '0;
      wen  <= 1'b0;
      ren  <= 1'b0;
      addr <= '0;
      din  <= '0;
    end else begin
      men  <= {PORTS{issue}} & port_select;
      wen  <= issue && !op_read;
      ren  <= issue && op_read;
      addr <= address;
      din  <= {(DATA_BITS / 2){background ? 2'b01 : 2'b00}} ^ {DATA_BITS{op_invert}};
    end
  end

  // Compare read data two cycles after the macro samples the read
  // A start empties the pipeline, since reads of an interrupted run would be
  // compared against the next port's data after fail has been cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read[1]       <= 1'b0;
      check_read[2]       <= 1'b0;
      check_invert[1]     <= 1'b0;
      check_invert[2]     <= 1'b0;
      check_background[1] <= 1'b0;
      check_background[2] <= 1'b0;
      fail                <= 1'b0;
    end else begin
      // Recover the pattern from the issued data
      check_read[1]       <= ren && !start;
      check_read[2]       <= check_read[1] && !start;
      check_invert[1]     <= din[1];
      check_invert[2]     <= check_invert[1];
      check_background[1] <= din[0] ^ din[1];
      check_background[2] <= check_background[1];
      if (start) begin
        fail <= 1'b0;
      end else if (compare_read && (read_data != expected)) begin
        fail <= 1'b1;
      end
    end
  end

  assign expected = {(DATA_BITS / 2){compare_background ? 2'b01 : 2'b00}} ^ {DATA_BITS{compare_invert}};

endmodule
