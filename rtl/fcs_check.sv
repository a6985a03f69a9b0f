// FCS-32 check

module fcs_check (
  input  logic        sys_clk,
  input  logic        sys_rst_n,

  input  logic        segment_valid,
  input  logic [31:0] segment_tail_data,
  input  logic [2:0]  segment_tail_count,
  input  logic        segment_tail_end,
  input  logic [23:0] segment_head_data,
  input  logic [1:0]  segment_head_count,
  input  logic        segment_head_start,

  output logic        fcs_end,
  output logic        fcs_good
);

  localparam logic [31:0] PRESET = 32'hFFFF_FFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  logic [31:0] tail_part;
  logic [31:0] head_crc;

  logic        lane_valid;
  logic [2:0]  lane_tail_count;
  logic        lane_tail_end;
  logic        lane_head_start;
  logic [31:0] lane_tail_part;
  logic [31:0] lane_head_crc;

  logic [31:0] crc;
  logic [31:0] state_part;
  logic [31:0] crc_tail;

  // Reflected CRC over the first count bytes of data
  // Byte b is data[31-8b -: 8] and enters least significant bit first.
  function automatic logic [31:0] crc_update(
    input logic [31:0] state,
    input logic [31:0] data,
    input int          count
  );
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 4; b++) begin
      if (b < count) begin
        for (int i = 0; i < 8; i++) begin
          value = (value >> 1) ^ ({32{value[0] ^ data[24 - 8 * b + i]}} & POLYNOMIAL);
        end
      end
    end
    return value;
  endfunction

  // Fold the data into each lane
  // The CRC is linear, so the data's share of the tail lane and the whole
  // head lane, which starts from the preset, are computed a cycle ahead.
  always_comb begin
    case (segment_tail_count)
      3'd1: tail_part = crc_update('0, segment_tail_data, 1);
      3'd2: tail_part = crc_update('0, segment_tail_data, 2);
      3'd3: tail_part = crc_update('0, segment_tail_data, 3);
      3'd4: tail_part = crc_update('0, segment_tail_data, 4);
      default: tail_part = '0;
    endcase
    case (segment_head_count)
      2'd1: head_crc = crc_update(PRESET, {segment_head_data, 8'h00}, 1);
      2'd2: head_crc = crc_update(PRESET, {segment_head_data, 8'h00}, 2);
      2'd3: head_crc = crc_update(PRESET, {segment_head_data, 8'h00}, 3);
      default: head_crc = PRESET;
    endcase
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      lane_valid <= 1'b0;
      lane_tail_count <= '0;
      lane_tail_end <= 1'b0;
      lane_head_start <= 1'b0;
      lane_tail_part <= '0;
      lane_head_crc <= PRESET;
    end else begin
      lane_valid <= segment_valid;
      lane_tail_count <= segment_tail_count;
      lane_tail_end <= segment_tail_end;
      lane_head_start <= segment_head_start;
      lane_tail_part <= tail_part;
      lane_head_crc <= head_crc;
    end
  end

  // Advance the state over the tail bytes
  always_comb begin
    case (lane_tail_count)
      3'd1: state_part = crc_update(crc, '0, 1);
      3'd2: state_part = crc_update(crc, '0, 2);
      3'd3: state_part = crc_update(crc, '0, 3);
      3'd4: state_part = crc_update(crc, '0, 4);
      default: state_part = crc;
    endcase
    crc_tail = state_part ^ lane_tail_part;
  end

  // Close the old frame and open the new one
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      crc <= PRESET;
      fcs_end <= 1'b0;
      fcs_good <= 1'b0;
    end else begin
      if (lane_valid) begin
        if (lane_head_start) begin
          crc <= lane_head_crc;
        end else if (lane_tail_end) begin
          crc <= PRESET;
        end else begin
          crc <= crc_tail;
        end
      end
      fcs_end <= lane_valid & lane_tail_end;
      fcs_good <= crc_tail == RESIDUE;
    end
  end

endmodule
