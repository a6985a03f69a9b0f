// Rapla-FRM reference model
package rapla_model_pkg;

  // Sizes of the part under test
  // Rapla-FRM-J shares the ring's CHIP_ID with release 2.0, so the TAP's IDCODE tells them apart.
`ifdef RAPLA_FRM_J
  localparam string     PART_NAME       = "Rapla-FRM-J";
  localparam bit        PART_J          = 1'b1;
  localparam bit [31:0] IDCODE_VALUE    = 32'h1524_A001;
  localparam int        MAX_LEN_RESET   = 12040;
  localparam int        MAX_LEN_TOP     = 16383;
  localparam int        BUFFER_WORDS    = 4096;
  localparam int        DESC_ENTRIES    = 1024;
  localparam int        DESC_HIGH_MARK  = 768;
  localparam int        BUF_HIGH_MARK   = 3072;
  localparam bit [31:0] BUF_LEVEL_MASK  = 32'hFFFF_FFFF;
  localparam bit [31:0] BUF_LEVEL_FIELDS = 32'h07FF_1FFF;
`else
  localparam string     PART_NAME       = "Rapla-FRM release 2.0";
  localparam bit        PART_J          = 1'b0;
  localparam bit [31:0] IDCODE_VALUE    = 32'h1524_6001;
  localparam int        MAX_LEN_RESET   = 5888;
  localparam int        MAX_LEN_TOP     = 8195;
  localparam int        BUFFER_WORDS    = 2048;
  localparam int        DESC_ENTRIES    = 512;
  localparam int        DESC_HIGH_MARK  = 384;
  localparam int        BUF_HIGH_MARK   = 1536;
  localparam bit [31:0] BUF_LEVEL_MASK  = 32'h03FF_0FFF;
  localparam bit [31:0] BUF_LEVEL_FIELDS = 32'h03FF_0FFF;
`endif

  // Fields of BUF_LEVEL
  function automatic int level_words(bit [31:0] value);
`ifdef RAPLA_FRM_J
    return int'(value[12:0]);
`else
    return int'(value[11:0]);
`endif
  endfunction

  function automatic int level_descriptors(bit [31:0] value);
`ifdef RAPLA_FRM_J
    return int'(value[26:16]);
`else
    return int'(value[25:16]);
`endif
  endfunction

  // Buffer words that a stored packet of L bytes takes
  // Rapla-FRM-J stores no word that would hold only FCS bytes, which release 2.0 reserves.
  function automatic int packet_words(int length);
    return PART_J ? (length - 4 + 7) / 8 : (length + 7) / 8;
  endfunction

  // Identifiers and reset values
  localparam bit [31:0] CHIP_ID_VALUE   = 32'h5246_4D01;
  localparam bit [31:0] LINE_CFG_RESET  = 32'h0008_1801;
  localparam bit [31:0] SYS_CFG_RESET   = 32'h0000_0001;
  localparam int        MIN_LEN_RESET   = 8;

  // Ring domain registers
  localparam bit [9:0] R_CHIP_ID     = 10'h000;
  localparam bit [9:0] R_SCRATCH     = 10'h001;
  localparam bit [9:0] R_SOFT_RESET  = 10'h002;
  localparam bit [9:0] R_RING_STATUS = 10'h003;

  // Line domain registers
  localparam bit [9:0] R_LINE_CFG    = 10'h100;
  localparam bit [9:0] R_LINE_STATUS = 10'h101;
  localparam bit [9:0] R_LINE_ALARM  = 10'h102;
  localparam bit [9:0] R_POINTER     = 10'h103;
  localparam bit [9:0] R_PATH_OH     = 10'h104;
  localparam bit [9:0] R_CNT_B1      = 10'h108;
  localparam bit [9:0] R_CNT_B2      = 10'h109;
  localparam bit [9:0] R_CNT_B3      = 10'h10A;
  localparam bit [9:0] R_CNT_OOF     = 10'h10B;
  localparam bit [9:0] R_CNT_PTR_INC = 10'h10C;
  localparam bit [9:0] R_CNT_PTR_DEC = 10'h10D;
  localparam bit [9:0] R_CNT_NDF     = 10'h10E;
  localparam bit [9:0] R_CNT_ES_OVF  = 10'h10F;
  localparam bit [9:0] R_CNT_CLEAR   = 10'h11F;

  // System domain registers
  localparam bit [9:0] R_SYS_CFG     = 10'h200;
  localparam bit [9:0] R_SYS_STATUS  = 10'h201;
  localparam bit [9:0] R_SYS_ALARM   = 10'h202;
  localparam bit [9:0] R_MIN_LEN     = 10'h203;
  localparam bit [9:0] R_MAX_LEN     = 10'h204;
  localparam bit [9:0] R_BUF_LEVEL   = 10'h205;
  localparam bit [9:0] R_STAT_CLEAR  = 10'h21F;
  localparam bit [9:0] R_STAT_BASE   = 10'h220;

  // LINE_STATUS and LINE_ALARM bits
  localparam int LS_OOF = 0;
  localparam int LS_LOF = 1;
  localparam int LS_LOS = 2;
  localparam int LS_LOP = 3;
  localparam int LS_AIS = 4;
  localparam int LS_NORMAL = 5;
  localparam int LA_B1 = 5;
  localparam int LA_B2 = 6;
  localparam int LA_B3 = 7;
  localparam int LA_NDF = 8;
  localparam int LA_INC = 9;
  localparam int LA_DEC = 10;
  localparam int LA_ES_OVF = 11;

  // SYS_STATUS bits
  localparam int SS_LOS_CLK = 0;
  localparam int SS_LINE_RESET = 1;
  localparam int SS_BUF_EMPTY = 2;
  localparam int SS_BIST = 3;

  // TAP instructions
  localparam bit [3:0] IR_BIST = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;

  // BIST_STATUS of a run without failures, and its done bits
  localparam bit [15:0] BIST_PASSED = 16'h0015;
  localparam int BS_DONE = 0;
  localparam int BS_LINE_DONE = 2;
  localparam int BS_SYS_DONE = 4;

  // Statistics counters
  localparam int ST_RX_GOOD_PKTS      = 0;
  localparam int ST_RX_GOOD_BYTES     = 1;
  localparam int ST_RX_FCS_ERR        = 2;
  localparam int ST_RX_ABORT          = 3;
  localparam int ST_RX_RUNT           = 4;
  localparam int ST_RX_GIANT          = 5;
  localparam int ST_DROP_BUF_FULL     = 6;
  localparam int ST_DROP_DESC_FULL    = 7;
  localparam int ST_TX_PKTS           = 8;
  localparam int ST_TX_BYTES          = 9;
  localparam int ST_TX_ERR_PKTS       = 10;
  localparam int ST_RX_FWD_ERR        = 11;
  localparam int ST_RX_FRAMES         = 12;
  localparam int ST_RX_ESCAPES        = 13;
  localparam int ST_TX_CUT_PKTS       = 14;
  localparam int ST_ES_FLUSHES        = 15;
  localparam int ST_LOS_CLK_EVENTS    = 16;
  localparam int ST_BANK_STALLS       = 17;
  localparam int ST_RX_FCS_ERR_BYTES  = 18;
  localparam int ST_DROP_FULL_BYTES   = 19;
  localparam int ST_RX_MIN_PKTS       = 20;
  localparam int ST_DESC_HIGH_WATER   = 21;
  localparam int ST_BUF_HIGH_WATER    = 22;
  localparam int ST_TX_GAP_CYCLES     = 23;
  localparam int ST_RX_PKTS_64        = 24;
  localparam int ST_RX_PKTS_65_127    = 25;
  localparam int ST_RX_PKTS_128_255   = 26;
  localparam int ST_RX_PKTS_256_511   = 27;
  localparam int ST_RX_PKTS_512_1023  = 28;
  localparam int ST_RX_PKTS_1024_1518 = 29;
  localparam int ST_RX_PKTS_1519_MAX  = 30;
  localparam int ST_RX_FWD_ERR_BYTES  = 31;

  // This chip builds every counter of the list
  localparam int STAT_COUNTERS = 32;

  // Idle ones the ring controller sends before a start bit, after rst_n and after a frame
  localparam int RING_RESET_ONES = 84;
  localparam int RING_FRAME_ONES = 16;
  localparam int RING_LEAD_ONES  = 8;

  // Ring status codes
  localparam bit [1:0] RS_DONE    = 2'b00;
  localparam bit [1:0] RS_CRC     = 2'b01;
  localparam bit [1:0] RS_TIMEOUT = 2'b10;
  localparam bit [1:0] RS_NONE    = 2'b11;
  localparam bit [1:0] CMD_READ   = 2'b00;
  localparam bit [1:0] CMD_WRITE  = 2'b01;

  // Frame geometry in 32-bit words
  localparam int ROW_WORDS      = 1080;
  localparam int TOH_WORDS      = 36;
  localparam int FRAME_WORDS    = 9720;
  localparam int SPE_ROW_WORDS  = 1044;
  localparam int SPE_WORDS      = 9396;
  localparam int PTR_UNIT_WORDS = 12;
  localparam int PTR_MAX        = 782;

  // Payload rate of an STS-48c in Mb/s
  localparam real PAYLOAD_MBPS = 2396.16;

  // Frame outcomes
  localparam int O_GOOD  = 0;
  localparam int O_FWD   = 1;
  localparam int O_FCS   = 2;
  localparam int O_ABORT = 3;
  localparam int O_RUNT  = 4;
  localparam int O_GIANT = 5;

  // Frame kinds
  localparam int K_PACKET = 0;
  localparam int K_ABORT  = 1;
  localparam int K_RAW    = 2;

  // Payload styles
  localparam int P_RANDOM  = 0;
  localparam int P_DENSE   = 1;
  localparam int P_PLAIN   = 2;
  localparam int P_ESCAPED = 3;

  // Traffic profiles
  localparam int TR_IDLE  = 0;
  localparam int TR_FIXED = 1;
  localparam int TR_RANGE = 2;
  localparam int TR_MIXED = 3;

  // Count set bits of a word
  function automatic int popcount(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += value[i];
    return count;
  endfunction

  // Fold a word into one BIP-8 byte
  function automatic bit [7:0] fold8(bit [31:0] value);
    return value[31:24] ^ value[23:16] ^ value[15:8] ^ value[7:0];
  endfunction

  // Advance the RFC 1662 FCS-32 by one byte
  function automatic bit [31:0] fcs_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // Compute the RFC 1662 FCS-32 of a byte string
  function automatic bit [31:0] fcs32(const ref bit [7:0] data[$], input int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = fcs_byte(crc, data[i]);
    return ~crc;
  endfunction

  // Check a frame with its FCS against the good residue
  function automatic bit fcs_good(const ref bit [7:0] data[$]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    if (data.size() < 4)
      return 0;
    foreach (data[i])
      crc = fcs_byte(crc, data[i]);
    return crc == 32'hDEBB_20E3;
  endfunction

  // Change of the residue when the FCS bits in flip are inverted; the CRC is
  // linear, so this is the register after the flipped bytes from a zero start
  function automatic bit [31:0] fcs_residue_change(bit [31:0] flip);
    bit [31:0] crc = 32'h0;
    for (int b = 0; b < 4; b++)
      crc = fcs_byte(crc, flip[8 * b +: 8]);
    return crc;
  endfunction

  // FCS bits to invert so that the residue differs from the good one in
  // exactly one bit, by Gauss-Jordan elimination over GF(2)
  function automatic bit [31:0] fcs_flip_for_residue(int target);
    bit [31:0] left[32];
    bit [31:0] right[32];
    bit [31:0] column;
    bit [31:0] swap;
    bit [31:0] flip = 32'h0;
    int pivot;

    // row r of the system holds residue bit r as a function of the flipped bits
    for (int r = 0; r < 32; r++) begin
      left[r] = 32'h0;
      right[r] = 32'h1 << r;
    end
    for (int j = 0; j < 32; j++) begin
      column = fcs_residue_change(32'h1 << j);
      for (int r = 0; r < 32; r++)
        left[r][j] = column[r];
    end

    // reduce the left side to the identity, so the right side becomes the inverse
    for (int p = 0; p < 32; p++) begin
      pivot = -1;
      for (int r = p; r < 32 && pivot < 0; r++)
        if (left[r][p])
          pivot = r;
      if (pivot < 0)
        return 32'h0;
      swap = left[p];
      left[p] = left[pivot];
      left[pivot] = swap;
      swap = right[p];
      right[p] = right[pivot];
      right[pivot] = swap;
      for (int r = 0; r < 32; r++)
        if (r != p && left[r][p]) begin
          left[r] ^= left[p];
          right[r] ^= right[p];
        end
    end

    for (int j = 0; j < 32; j++)
      flip[j] = right[j][target];
    return flip;
  endfunction

  // Residue of a frame with its FCS
  function automatic bit [31:0] fcs_residue(const ref bit [7:0] data[$]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = fcs_byte(crc, data[i]);
    return crc;
  endfunction

  // Ring CRC-8 over hop, cmd, addr and data
  function automatic bit [7:0] ring_crc(bit [47:0] bits);
    bit [7:0] crc = 8'h00;
    bit feedback;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Ring frame fields; bit 74 is the start bit, first in time
  function automatic bit [74:0] ring_frame(bit [3:0] hop, bit [1:0] cmd, bit [9:0] addr, bit [31:0] data);
    bit [7:0] crc = ring_crc({hop, cmd, addr, data});
    return {1'b0, hop, cmd, addr, 8'hFF, data, crc, 8'hFF, 2'b11};
  endfunction

  function automatic bit [3:0]  rf_hop(bit [74:0] f);    return f[73:70]; endfunction
  function automatic bit [1:0]  rf_cmd(bit [74:0] f);    return f[69:68]; endfunction
  function automatic bit [9:0]  rf_addr(bit [74:0] f);   return f[67:58]; endfunction
  function automatic bit [7:0]  rf_gap1(bit [74:0] f);   return f[57:50]; endfunction
  function automatic bit [31:0] rf_data(bit [74:0] f);   return f[49:18]; endfunction
  function automatic bit [7:0]  rf_crc(bit [74:0] f);    return f[17:10]; endfunction
  function automatic bit [7:0]  rf_gap2(bit [74:0] f);   return f[9:2];   endfunction
  function automatic bit [1:0]  rf_status(bit [74:0] f); return f[1:0];   endfunction

  // Check the CRC of a frame as it stands
  function automatic bit ring_crc_ok(bit [74:0] f);
    return ring_crc({rf_hop(f), rf_cmd(f), rf_addr(f), rf_data(f)}) == rf_crc(f);
  endfunction

  // Expected forwarded frame: received CRC XOR the CRC of the changed bits
  function automatic bit [74:0] ring_forward(bit [74:0] f, bit execute_read, bit [31:0] read_data, bit [1:0] status,
                                             bit write_status);
    bit [3:0] hop_new = rf_hop(f) - 4'd1;
    bit [31:0] data_new = execute_read ? read_data : rf_data(f);
    bit [7:0] crc_new = rf_crc(f) ^ ring_crc({rf_hop(f) ^ hop_new, 2'b00, 10'h000, rf_data(f) ^ data_new});
    bit [74:0] g = f;
    g[73:70] = hop_new;
    g[49:18] = data_new;
    g[17:10] = crc_new;
    if (write_status)
      g[1:0] = status;
    return g;
  endfunction

  // Length histogram counter of a good packet of L bytes
  function automatic int length_counter(int length);
    if (length <= 64)
      return ST_RX_PKTS_64;
    if (length <= 127)
      return ST_RX_PKTS_65_127;
    if (length <= 255)
      return ST_RX_PKTS_128_255;
    if (length <= 511)
      return ST_RX_PKTS_256_511;
    if (length <= 1023)
      return ST_RX_PKTS_512_1023;
    if (length <= 1518)
      return ST_RX_PKTS_1024_1518;
    return ST_RX_PKTS_1519_MAX;
  endfunction

  // Name of a statistics counter
  function automatic string stat_name(int k);
    case (k)
      ST_RX_GOOD_PKTS:      return "RX_GOOD_PKTS";
      ST_RX_GOOD_BYTES:     return "RX_GOOD_BYTES";
      ST_RX_FCS_ERR:        return "RX_FCS_ERR";
      ST_RX_ABORT:          return "RX_ABORT";
      ST_RX_RUNT:           return "RX_RUNT";
      ST_RX_GIANT:          return "RX_GIANT";
      ST_DROP_BUF_FULL:     return "DROP_BUF_FULL";
      ST_DROP_DESC_FULL:    return "DROP_DESC_FULL";
      ST_TX_PKTS:           return "TX_PKTS";
      ST_TX_BYTES:          return "TX_BYTES";
      ST_TX_ERR_PKTS:       return "TX_ERR_PKTS";
      ST_RX_FWD_ERR:        return "RX_FWD_ERR";
      ST_RX_FRAMES:         return "RX_FRAMES";
      ST_RX_ESCAPES:        return "RX_ESCAPES";
      ST_TX_CUT_PKTS:       return "TX_CUT_PKTS";
      ST_ES_FLUSHES:        return "ES_FLUSHES";
      ST_LOS_CLK_EVENTS:    return "LOS_CLK_EVENTS";
      ST_BANK_STALLS:       return "BANK_STALLS";
      ST_RX_FCS_ERR_BYTES:  return "RX_FCS_ERR_BYTES";
      ST_DROP_FULL_BYTES:   return "DROP_FULL_BYTES";
      ST_RX_MIN_PKTS:       return "RX_MIN_PKTS";
      ST_DESC_HIGH_WATER:   return "DESC_HIGH_WATER";
      ST_BUF_HIGH_WATER:    return "BUF_HIGH_WATER";
      ST_TX_GAP_CYCLES:     return "TX_GAP_CYCLES";
      ST_RX_PKTS_64:        return "RX_PKTS_64";
      ST_RX_PKTS_65_127:    return "RX_PKTS_65_127";
      ST_RX_PKTS_128_255:   return "RX_PKTS_128_255";
      ST_RX_PKTS_256_511:   return "RX_PKTS_256_511";
      ST_RX_PKTS_512_1023:  return "RX_PKTS_512_1023";
      ST_RX_PKTS_1024_1518: return "RX_PKTS_1024_1518";
      ST_RX_PKTS_1519_MAX:  return "RX_PKTS_1519_MAX";
      ST_RX_FWD_ERR_BYTES:  return "RX_FWD_ERR_BYTES";
      default:              return $sformatf("STAT_%0d", k);
    endcase
  endfunction

  // Name of a frame outcome
  function automatic string outcome_name(int outcome);
    case (outcome)
      O_GOOD:  return "good";
      O_FWD:   return "forwarded FCS error";
      O_FCS:   return "FCS error";
      O_ABORT: return "abort";
      O_RUNT:  return "runt";
      O_GIANT: return "giant";
      default: return "unknown";
    endcase
  endfunction

  // Repeatable random numbers (xorshift), independent of the simulator's seed
  class prng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // One HDLC frame as sent, with its expected outcome
  class hdlc_frame;
    int id;
    int kind;
    bit [7:0] data[$];
    bit [7:0] coded[$];
    int escapes;
    int align_first = -1;
    int align_close = -1;
    int extra_flags;
    bit one_word;
    bit at_min_len;
    int outcome;
    bit may_lose;
    bit may_full;
    bit either_limit;
    bit done;
    bit matched;
    bit lost;
    longint start_frame;
    longint end_frame;
    realtime t_start;
    realtime t_end;

    // Bytes expected on the packet bus
    function int out_len();
      return data.size() - 4;
    endfunction

    function bit deliverable();
      return outcome == O_GOOD || outcome == O_FWD;
    endfunction

    function string describe();
      string text;
      text = $sformatf("frame %0d (L=%0d, %s", id, data.size(), outcome_name(outcome));
      if (may_lose)
        text = {text, ", may be lost"};
      if (may_full)
        text = {text, ", may find no room"};
      if (either_limit)
        text = {text, ", MAX_LEN changed during it"};
      text = {text, $sformatf(", sent %0.3f..%0.3f us", t_start / 1000.0, t_end / 1000.0)};
      return {text, ")"};
    endfunction
  endclass

  // Expected range of one statistics counter
  class stat_expect;
    longint low[STAT_COUNTERS];
    longint high[STAT_COUNTERS];

    // frames dropped for lack of room, when no disruption leaves doubt
    bit     drops_exact;
    longint full_drops;
    longint full_drop_bytes;

    function void clear();
      foreach (low[k]) begin
        low[k] = 0;
        high[k] = 0;
      end
      drops_exact = 1;
      full_drops = 0;
      full_drop_bytes = 0;
    endfunction

    function void add(int k, longint amount);
      low[k] += amount;
      high[k] += amount;
    endfunction

    function void add_high(int k, longint amount);
      high[k] += amount;
    endfunction

    function void add_range(int k, longint amount, bit exact);
      high[k] += amount;
      if (exact)
        low[k] += amount;
    endfunction
  endclass

  // POS transmitter: HDLC framing, FCS-32, byte stuffing and x^43 + 1 scrambling
  class pos_encoder;
    // chip configuration that decides outcomes
    int min_len = MIN_LEN_RESET;
    int max_len = MAX_LEN_RESET;
    bit fwd_err;
    bit scramble = 1;

    // automatic traffic
    int profile = TR_IDLE;
    int len_low = 8;
    int len_high = 8;
    int style = P_RANDOM;
    prng rng;

    // frames waiting, on their way and since the last statistics clear
    hdlc_frame pending[$];
    hdlc_frame sent[$];
    hdlc_frame log[$];

    // stream state
    bit [7:0] stream[$];
    hdlc_frame current;
    int current_prefix;
    int current_left;
    bit last_flag = 1;
    longint unsigned byte_count;
    bit [42:0] history;
    int next_id;

    // context given by the line transmitter and the bench
    longint frame_no;
    realtime now;
    bit may_active;
    bit full_active;
    longint frames_emitted;
    longint payload_frames;

    function new(bit [31:0] seed);
      rng = new(seed);
    endfunction

    // Build a packet of total length L (FCS included) in a payload style
    function hdlc_frame make_packet(int length, int payload_style, bit bad_fcs = 0);
      hdlc_frame frame = new();
      bit [31:0] fcs;
      bit clean;
      int tries = 0;
      frame.kind = K_PACKET;
      do begin
        frame.data.delete();
        for (int i = 0; i < length - 4; i++)
          frame.data.push_back(payload_byte(payload_style));
        fcs = fcs32(frame.data, length - 4);
        if (bad_fcs)
          fcs = fcs ^ (32'h1 << rng.below(32));
        frame.data.push_back(fcs[7:0]);
        frame.data.push_back(fcs[15:8]);
        frame.data.push_back(fcs[23:16]);
        frame.data.push_back(fcs[31:24]);
        clean = 1;
        if (payload_style == P_PLAIN)
          foreach (frame.data[i])
            if (frame.data[i] == 8'h7E || frame.data[i] == 8'h7D)
              clean = 0;
        tries++;
      end while (!clean && tries < 64);
      escape(frame);
      return frame;
    endfunction

    // Build a packet whose residue misses the good one in one bit only
    function hdlc_frame make_residue_error(int length, int payload_style, int residue_bit);
      hdlc_frame frame = make_packet(length, payload_style);
      bit [31:0] flip = fcs_flip_for_residue(residue_bit);
      for (int b = 0; b < 4; b++)
        frame.data[length - 4 + b] ^= flip[8 * b +: 8];
      escape(frame);
      return frame;
    endfunction

    // Build a frame that ends with an abort after n bytes
    function hdlc_frame make_abort(int length, int payload_style);
      hdlc_frame frame = new();
      frame.kind = K_ABORT;
      for (int i = 0; i < length; i++)
        frame.data.push_back(payload_byte(payload_style));
      escape(frame);
      frame.coded.push_back(8'h7D);
      return frame;
    endfunction

    // Build a frame from bytes sent as they are
    function hdlc_frame make_raw(bit [7:0] bytes[$]);
      hdlc_frame frame = new();
      frame.kind = K_RAW;
      foreach (bytes[i]) begin
        frame.data.push_back(bytes[i]);
        frame.coded.push_back(bytes[i]);
      end
      return frame;
    endfunction

    function bit [7:0] payload_byte(int payload_style);
      bit [7:0] value;
      case (payload_style)
        P_DENSE: begin
          case (rng.below(10))
            0, 1, 2, 3: value = 8'h7E;
            4, 5, 6:    value = 8'h7D;
            default:    value = rng.next();
          endcase
        end
        P_PLAIN: begin
          do value = rng.next(); while (value == 8'h7E || value == 8'h7D);
        end
        P_ESCAPED: value = rng.below(2) ? 8'h7E : 8'h7D;
        default: value = rng.next();
      endcase
      return value;
    endfunction

    // Stuff 0x7E and 0x7D as RFC 1662 prescribes
    function void escape(hdlc_frame frame);
      frame.coded.delete();
      frame.escapes = 0;
      foreach (frame.data[i]) begin
        if (frame.data[i] == 8'h7E || frame.data[i] == 8'h7D) begin
          frame.coded.push_back(8'h7D);
          frame.coded.push_back(frame.data[i] ^ 8'h20);
          frame.escapes++;
        end else begin
          frame.coded.push_back(frame.data[i]);
        end
      end
    endfunction

    function void queue(hdlc_frame frame);
      pending.push_back(frame);
    endfunction

    // Create traffic when nothing is queued
    function void generate_traffic();
      int length;
      case (profile)
        TR_FIXED: length = len_low;
        TR_RANGE: length = rng.range(len_low, len_high);
        TR_MIXED: begin
          case (rng.below(8))
            0, 1, 2: length = rng.range(8, 64);
            3, 4:    length = rng.range(65, 300);
            5:       length = rng.range(301, 1600);
            default: length = rng.range(len_low, len_high);
          endcase
        end
        default: return;
      endcase
      pending.push_back(make_packet(length, style));
    endfunction

    // Decide the outcome in the order the specification gives
    function void classify(hdlc_frame frame);
      int length = frame.data.size();
      int min_used = (min_len < 4) ? 4 : min_len;
      int max_used = (max_len > MAX_LEN_TOP) ? MAX_LEN_TOP : max_len;
      frame.at_min_len = (length == min_used);
      if (length > max_used)
        frame.outcome = O_GIANT;
      else if (frame.one_word)
        frame.outcome = O_RUNT;
      else if (frame.kind == K_ABORT)
        frame.outcome = O_ABORT;
      else if (length < min_used)
        frame.outcome = O_RUNT;
      else if (!fcs_good(frame.data))
        frame.outcome = fwd_err ? O_FWD : O_FCS;
      else
        frame.outcome = O_GOOD;
    endfunction

    // Put the next frame into the byte stream
    function void start_next();
      hdlc_frame frame;
      int prefix = 0;
      longint unsigned first;
      longint unsigned close;
      if (pending.size() == 0)
        generate_traffic();
      if (pending.size() == 0)
        return;
      frame = pending.pop_front();

      // open with a flag, then idle flags and alignment
      if (!last_flag) begin
        stream.push_back(8'h7E);
        prefix++;
      end
      for (int i = 0; i < frame.extra_flags; i++) begin
        stream.push_back(8'h7E);
        prefix++;
      end
      if (frame.align_first >= 0)
        while (((byte_count + prefix) % 4) != frame.align_first) begin
          stream.push_back(8'h7E);
          prefix++;
        end
      if (frame.align_close >= 0)
        while (((byte_count + prefix + frame.coded.size()) % 4) != frame.align_close) begin
          stream.push_back(8'h7E);
          prefix++;
        end

      // note a frame that opens and closes inside one word
      first = byte_count + prefix;
      close = first + frame.coded.size();
      frame.one_word = ((first - 1) / 4) == (close / 4);

      foreach (frame.coded[i])
        stream.push_back(frame.coded[i]);
      stream.push_back(8'h7E);

      frame.id = next_id++;
      classify(frame);
      if (full_active && frame.deliverable())
        frame.may_full = 1;
      current = frame;
      current_prefix = prefix;
      current_left = frame.coded.size() + 1;
      sent.push_back(frame);
      log.push_back(frame);
    endfunction

    // Next payload byte, scrambled
    function bit [7:0] next_byte();
      bit [7:0] value;
      bit [7:0] result;
      if (stream.size() == 0)
        start_next();
      if (stream.size() == 0)
        value = 8'h7E;
      else
        value = stream.pop_front();

      // follow the frame that owns this byte
      if (current != null) begin
        if (current_prefix > 0) begin
          current_prefix--;
        end else begin
          if (current_left == current.coded.size() + 1) begin
            current.t_start = now;
            current.start_frame = frame_no;
          end
          if (may_active)
            current.may_lose = 1;
          current_left--;
          if (current_left == 0) begin
            current.t_end = now;
            current.end_frame = frame_no;
            current.done = 1;
            frames_emitted++;
            current = null;
          end
        end
      end
      last_flag = (value == 8'h7E);
      byte_count++;

      // x^43 + 1 self-synchronous scrambler, most significant bit first
      result = value;
      if (scramble)
        for (int i = 7; i >= 0; i--) begin
          result[i] = value[i] ^ history[42];
          history = {history[41:0], result[i]};
        end
      return result;
    endfunction

    function bit [31:0] next_word();
      bit [31:0] word;
      word[31:24] = next_byte();
      word[23:16] = next_byte();
      word[15:8] = next_byte();
      word[7:0] = next_byte();
      return word;
    endfunction

    // True when nothing more is queued and the last frame has left
    function bit idle();
      return pending.size() == 0 && stream.size() == 0 && current == null;
    endfunction

    // Mark frames that ended after a time as possibly lost
    function void mark_may_since(realtime since);
      foreach (sent[i])
        if (!sent[i].done || sent[i].t_end >= since)
          sent[i].may_lose = 1;
      if (current != null)
        current.may_lose = 1;
    endfunction

    // Start counting afresh after a statistics clear
    function void clear_log();
      log.delete();
    endfunction

    // Compare a packet from the bus with the next expected one
    function bit same_packet(hdlc_frame frame, const ref bit [7:0] got[$], input bit err);
      if (got.size() != frame.out_len())
        return 0;
      if (err != (frame.outcome == O_FWD))
        return 0;
      foreach (got[i])
        if (got[i] != frame.data[i])
          return 0;
      return 1;
    endfunction

    function string show_bytes(const ref bit [7:0] bytes[$], input int limit);
      string text = "";
      for (int i = 0; i < bytes.size() && i < limit; i++)
        text = {text, $sformatf("%02x", bytes[i])};
      if (bytes.size() > limit)
        text = {text, "..."};
      return text;
    endfunction

    // Describe where a packet of the right length differs from its frame
    function string wrong_bytes(hdlc_frame frame, const ref bit [7:0] got[$], input bit err);
      int first = -1;
      int last = -1;
      int count = 0;
      foreach (got[i])
        if (got[i] != frame.data[i]) begin
          if (first < 0)
            first = i;
          last = i;
          count++;
        end
      if (count == 0)
        return $sformatf("packet with pkt_err: %s left with its %0d bytes intact and pkt_err %0d", frame.describe(),
                         got.size(), err);
      return $sformatf("packet with wrong bytes: %s left as %0d bytes with pkt_err %0d, of which %0d differ from those sent, from byte %0d to byte %0d (byte %0d seen %02x, sent %02x)",
                       frame.describe(), got.size(), err, count, first, last, first, got[first], frame.data[first]);
    endfunction

    // Match one output packet; returns an empty string when it is expected
    function string check_packet(const ref bit [7:0] got[$], input bit err);
      hdlc_frame frame;
      string message;
      int skipped = 0;
      while (sent.size() > 0) begin
        frame = sent[0];
        if (!frame.done)
          break;
        if (!frame.deliverable()) begin
          void'(sent.pop_front());
          continue;
        end
        if (same_packet(frame, got, err)) begin
          frame.matched = 1;
          void'(sent.pop_front());
          return "";
        end

        // A frame under a changed MAX_LEN is either stored whole or dropped as a giant,
        // so a packet of its length that differs from it is wrong, not another frame
        if (frame.either_limit) begin
          frame.lost = 1;
          void'(sent.pop_front());
          if (got.size() == frame.out_len())
            return wrong_bytes(frame, got, err);
          continue;
        end
        if (frame.may_lose || frame.may_full) begin
          frame.lost = 1;
          void'(sent.pop_front());
          skipped++;
          continue;
        end

        // a frame that must arrive does not match; look a little ahead
        message = $sformatf("packet mismatch: expected %s len %0d err %0d data %s, seen len %0d err %0d data %s",
                            frame.describe(), frame.out_len(), frame.outcome == O_FWD,
                            show_bytes(frame.data, 24), got.size(), err, show_bytes(got, 24));
        for (int k = 1; k < sent.size() && k < 16; k++)
          if (sent[k].done && sent[k].deliverable() && same_packet(sent[k], got, err)) begin
            for (int j = 0; j < k; j++) begin
              if (sent[0].deliverable())
                sent[0].lost = 1;
              void'(sent.pop_front());
            end
            sent[0].matched = 1;
            void'(sent.pop_front());
            return {message, $sformatf(" (it matches the one %0d frames later: frames lost)", k)};
          end
        return message;
      end
      return $sformatf("unexpected packet: len %0d err %0d data %s", got.size(), err, show_bytes(got, 24));
    endfunction

    // Match a packet cut by a reset (prefix only, the frame may be lost)
    function string check_cut(const ref bit [7:0] got[$]);
      hdlc_frame frame;
      while (sent.size() > 0) begin
        frame = sent[0];
        if (!frame.deliverable() && frame.done) begin
          void'(sent.pop_front());
          continue;
        end
        if (got.size() > frame.out_len())
          return $sformatf("cut packet of %0d bytes is longer than %s", got.size(), frame.describe());
        foreach (got[i])
          if (got[i] != frame.data[i])
            return $sformatf("cut packet data differ from %s at byte %0d: seen %s", frame.describe(), i,
                             show_bytes(got, 24));
        if (!frame.may_lose)
          return $sformatf("packet cut but %s was expected whole", frame.describe());
        frame.lost = 1;
        void'(sent.pop_front());
        return "";
      end
      return $sformatf("cut packet of %0d bytes with no frame expected", got.size());
    endfunction

    // Frames still expected on the bus
    function int awaited();
      int count = 0;
      foreach (sent[i])
        if (sent[i].deliverable() && !sent[i].matched && !sent[i].may_lose && !sent[i].may_full &&
            !sent[i].either_limit)
          count++;
      return count;
    endfunction

    // Packets that have left the line and are still awaited on the bus
    function int done_awaited();
      int count = 0;
      foreach (sent[i])
        if (sent[i].done && sent[i].deliverable() && !sent[i].matched && !sent[i].lost)
          count++;
      return count;
    endfunction

    // Frames that had to arrive and did not
    function int count_missing(ref string first);
      int missing = 0;
      foreach (sent[i])
        if (sent[i].done && sent[i].deliverable() && !sent[i].matched && !sent[i].may_lose && !sent[i].may_full &&
            !sent[i].either_limit) begin
          if (missing == 0)
            first = sent[i].describe();
          missing++;
        end
      return missing;
    endfunction

    // Add a stored packet to the expected statistics, exactly or as a bound
    function void add_stored(stat_expect expected, hdlc_frame frame, bit exact);
      longint bytes = frame.data.size() - 4;
      int bucket = length_counter(frame.data.size());
      if (frame.outcome == O_GOOD) begin
        expected.add_range(ST_RX_GOOD_PKTS, 1, exact);
        expected.add_range(ST_RX_GOOD_BYTES, bytes, exact);
        expected.add_range(bucket, 1, exact);
        if (frame.at_min_len)
          expected.add_range(ST_RX_MIN_PKTS, 1, exact);
      end else if (frame.outcome == O_FWD) begin
        expected.add_range(ST_RX_FWD_ERR, 1, exact);
        expected.add_range(ST_RX_FWD_ERR_BYTES, bytes, exact);
      end
    endfunction

    // Expected statistics since the last clear
    function void expected_stats(stat_expect expected, int garbage);
      longint bytes;
      int max_used = (max_len > MAX_LEN_TOP) ? MAX_LEN_TOP : max_len;
      expected.clear();
      foreach (log[i]) begin
        hdlc_frame frame = log[i];
        bytes = frame.data.size() - 4;
        if (frame.matched) begin
          expected.add(ST_RX_FRAMES, 1);
          expected.add(ST_RX_ESCAPES, frame.escapes);
          add_stored(expected, frame, 1);
        end else if (frame.either_limit && frame.done) begin
          // stored whole would have matched, so it was dropped as a giant
          expected.add(ST_RX_FRAMES, 1);
          expected.add(ST_RX_ESCAPES, frame.escapes);
          expected.add(ST_RX_GIANT, 1);
        end else if (frame.may_lose) begin
          // cut or joined with garbage by a disruption, so any outcome and any length up to MAX_LEN
          expected.add_high(ST_RX_FRAMES, 1);
          expected.add_high(ST_RX_ESCAPES, frame.escapes);
          expected.add_high(ST_RX_ABORT, 1);
          expected.add_high(ST_RX_FCS_ERR, 1);
          expected.add_high(ST_RX_FCS_ERR_BYTES, max_used - 4);
          expected.add_high(ST_RX_RUNT, 1);
          expected.add_high(ST_RX_GIANT, 1);
          add_stored(expected, frame, 0);
          if (frame.deliverable()) begin
            expected.add_high(ST_DROP_BUF_FULL, 1);
            expected.add_high(ST_DROP_DESC_FULL, 1);
            expected.add_high(ST_DROP_FULL_BYTES, bytes);
            expected.drops_exact = 0;
          end
        end else if (!frame.done) begin
          // still on the line
          continue;
        end else if (frame.may_full && frame.deliverable()) begin
          // sent while the buffer could be full and never seen on the bus, so dropped for room
          expected.add(ST_RX_FRAMES, 1);
          expected.add(ST_RX_ESCAPES, frame.escapes);
          expected.add_high(ST_DROP_BUF_FULL, 1);
          expected.add_high(ST_DROP_DESC_FULL, 1);
          expected.add_high(ST_DROP_FULL_BYTES, bytes);
          expected.full_drops++;
          expected.full_drop_bytes += bytes;
        end else begin
          expected.add(ST_RX_FRAMES, 1);
          expected.add(ST_RX_ESCAPES, frame.escapes);
          case (frame.outcome)
            O_FCS: begin
              expected.add(ST_RX_FCS_ERR, 1);
              expected.add(ST_RX_FCS_ERR_BYTES, bytes);
            end
            O_ABORT: expected.add(ST_RX_ABORT, 1);
            O_RUNT:  expected.add(ST_RX_RUNT, 1);
            O_GIANT: expected.add(ST_RX_GIANT, 1);
            default: add_stored(expected, frame, 1);
          endcase
        end
      end

      // frames made of garbage around a disruption
      if (garbage > 0) begin
        expected.add_high(ST_RX_FRAMES, garbage);
        expected.add_high(ST_RX_FCS_ERR, garbage);
        expected.add_high(ST_RX_FCS_ERR_BYTES, garbage * (max_used - 4));
        expected.add_high(ST_RX_ABORT, garbage);
        expected.add_high(ST_RX_RUNT, garbage);
        expected.add_high(ST_RX_GIANT, garbage);
        expected.add_high(ST_RX_ESCAPES, 64 * garbage);
      end
    endfunction
  endclass

  // SONET STS-48 transmitter carrying one STS-48c SPE
  class sonet_tx;
    pos_encoder pos;

    // line settings
    int offset;
    int next_offset = -1;
    bit scramble = 1;

    // position in the frame
    longint frame_no = -1;
    int word_index;
    bit [31:0] last_word;

    // pointer of this frame and the envelope frames
    int pointer;
    int envelope_pointer;
    int previous_pointer;
    bit envelope_ais;
    bit previous_ais;
    bit envelope_valid;
    bit previous_valid;
    int justify;
    bit [15:0] h1h2;

    // pointer requests for coming frames
    int request_justify;
    int request_ndf = -1;
    int request_pointer = -1;
    bit ais;
    int lop_frames;
    int bad_pointer_frames;
    int framing_error_frames;
    int zero_words;

    // framing pattern alone, sent at its own bit offset in place of the frame
    int hunt_offset = -1;
    int hunt_phase;
    bit [31:0] hunt_last;

    // events sent
    longint spe_starts;
    longint sent_inc;
    longint sent_dec;
    longint sent_ndf;

    // path overhead
    bit [7:0] j1 = 8'h4A;
    bit [7:0] c2 = 8'h16;
    bit [7:0] g1 = 8'h09;
    bit [7:0] h4 = 8'h05;

    // parity state
    bit [31:0] b1_sum;
    bit [7:0]  b1_value;
    bit [31:0] b2_sum[12];
    bit [31:0] b2_value[12];
    bit [31:0] b3_sum;
    bit [7:0]  b3_value;
    bit [7:0]  b1_mask;
    bit [31:0] b2_mask[12];
    bit [7:0]  b3_mask;
    bit [31:0] stuff_error;
    int wire_error_rows[$];
    int wire_error_cols[$];
    bit [31:0] wire_error_masks[$];
    bit [31:0] word_error;

    // parity errors the receiver must count
    longint expect_b1;
    longint expect_b2;
    longint expect_b3;

    // frame-synchronous scrambler sequence per word
    bit [31:0] scrambler[FRAME_WORDS];

    function new(pos_encoder encoder, int start_pointer, int bit_offset);
      bit [6:0] state;
      bit [31:0] word;
      pos = encoder;
      pointer = start_pointer;
      envelope_pointer = start_pointer;
      offset = bit_offset;

      // scrambler x^7 + x^6 + 1, reset to all ones after the last J0/Z0 byte
      state = 7'h7F;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (w < TOH_WORDS) begin
          scrambler[w] = 32'h0;
        end else begin
          for (int b = 31; b >= 0; b--) begin
            word[b] = state[6];
            state = {state[5:0], state[6] ^ state[5]};
          end
          scrambler[w] = word;
        end
      end
    endfunction

    // Transport overhead word
    function bit [31:0] toh_word(int row, int col);
      bit [31:0] word = 32'h0;
      case (row)
        0: begin
          if (col < 12)
            word = (framing_error_frames > 0) ? 32'h5555_5555 : 32'hF6F6_F6F6;
          else if (col < 24)
            word = (framing_error_frames > 0) ? 32'h5555_5555 : 32'h2828_2828;
          else if (col == 24)
            word = 32'h01CC_CCCC;
          else
            word = 32'hCCCC_CCCC;
        end
        1: begin
          if (col == 0) begin
            word = {b1_value ^ b1_mask, 24'h0};
            b1_mask = 0;
          end
        end
        3: begin
          if (envelope_ais && col < 36)
            word = 32'hFFFF_FFFF;
          else if (col == 0)
            word = {h1h2[15:8], 24'h93_9393};
          else if (col < 12)
            word = 32'h9393_9393;
          else if (col == 12)
            word = {h1h2[7:0], 24'hFF_FFFF};
          else if (col < 24)
            word = 32'hFFFF_FFFF;
          else if (justify < 0)
            word = envelope_word(-PTR_UNIT_WORDS + (col - 24), 0);
        end
        4: begin
          if (col < 12) begin
            word = b2_value[col] ^ b2_mask[col];
            b2_mask[col] = 0;
          end
        end
        default: ;
      endcase
      return word;
    endfunction

    // SPE word at an envelope position of the current (or previous) envelope frame
    function bit [31:0] envelope_word(int position, bit previous);
      int index;
      if (previous ? previous_ais : envelope_ais)
        return 32'hFFFF_FFFF;
      if (!(previous ? previous_valid : envelope_valid))
        return 32'h0000_0000;
      index = (position - PTR_UNIT_WORDS * (previous ? previous_pointer : envelope_pointer)) % SPE_WORDS;
      if (index < 0)
        index += SPE_WORDS;
      return spe_word(index);
    endfunction

    // Word of the SPE: path overhead, fixed stuff or payload
    function bit [31:0] spe_word(int index);
      bit [31:0] word;
      int row = index / SPE_ROW_WORDS;
      int col = index % SPE_ROW_WORDS;
      if (index == 0) begin
        b3_value = fold8(b3_sum);
        b3_sum = 0;
        spe_starts++;
      end
      if (col == 0) begin
        case (row)
          0: word = {j1, 24'h0};
          1: begin
            word = {b3_value ^ b3_mask, 24'h0};
            b3_mask = 0;
          end
          2: word = {c2, 24'h0};
          3: word = {g1, 24'h0};
          5: word = {h4, 24'h0};
          default: word = 32'h0;
        endcase
      end else if (col < 4) begin
        word = 32'h0;
        if (col == 2 && stuff_error != 0) begin
          word_error = stuff_error;
          expect_b3 += popcount({24'h0, fold8(stuff_error)});
          stuff_error = 0;
        end
      end else begin
        word = pos.next_word();
      end
      b3_sum = b3_sum ^ word;
      return word;
    endfunction

    // Start of a frame: parity results and the pointer action
    function void start_frame();
      frame_no++;
      pos.frame_no = frame_no;
      if (next_offset >= 0) begin
        offset = next_offset;
        next_offset = -1;
      end
      b1_value = fold8(b1_sum);
      b1_sum = 0;
      foreach (b2_sum[i]) begin
        b2_value[i] = b2_sum[i];
        b2_sum[i] = 0;
      end
      if (framing_error_frames > 0)
        framing_error_frames--;

      // the envelope of the previous frame runs on in rows 0 to 2
      previous_pointer = envelope_pointer;
      previous_ais = envelope_ais;
      previous_valid = envelope_valid;
      justify = 0;
      envelope_valid = 1;
      envelope_ais = ais;

      if (ais) begin
        h1h2 = 16'hFFFF;
      end else if (request_ndf >= 0) begin
        pointer = request_ndf;
        envelope_pointer = pointer;
        h1h2 = {4'b1001, 2'b00, 10'(pointer)};
        request_ndf = -1;
        sent_ndf++;
      end else if (request_pointer >= 0) begin
        pointer = request_pointer;
        envelope_pointer = pointer;
        h1h2 = {4'b0110, 2'b00, 10'(pointer)};
        request_pointer = -1;
      end else if (request_justify > 0) begin
        justify = 1;
        h1h2 = {4'b0110, 2'b00, 10'(pointer) ^ 10'h2AA};
        envelope_pointer = pointer + 1;
        pointer = (pointer + 1) % (PTR_MAX + 1);
        request_justify = 0;
        sent_inc++;
      end else if (request_justify < 0) begin
        justify = -1;
        h1h2 = {4'b0110, 2'b00, 10'(pointer) ^ 10'h155};
        envelope_pointer = pointer - 1;
        pointer = (pointer + PTR_MAX) % (PTR_MAX + 1);
        request_justify = 0;
        sent_dec++;
      end else begin
        envelope_pointer = pointer;
        h1h2 = {4'b0110, 2'b00, 10'(pointer)};
      end

      // Send invalid pointers for loss of pointer: a new data flag code that is
      // neither normal nor enabled, with a value that inverts no majority of the
      // I or D bits, so that no justification can be read into it
      if (!ais && lop_frames > 0) begin
        h1h2 = {4'b0000, 2'b00, 10'(pointer) ^ 10'h300};
        lop_frames--;
      end else if (!ais && bad_pointer_frames > 0) begin
        h1h2 = h1h2 ^ 16'h0004;
        bad_pointer_frames--;
      end
    endfunction

    // Apply a wire error to the next word at (row, col)
    function void inject_wire(int row, int col, bit [31:0] mask);
      wire_error_rows.push_back(row);
      wire_error_cols.push_back(col);
      wire_error_masks.push_back(mask);
    endfunction

    // Next aligned frame word (before the bit offset)
    function bit [31:0] frame_word();
      bit [31:0] word;
      bit [31:0] sent_word;
      int row;
      int col;
      if (word_index == 0)
        start_frame();
      row = word_index / ROW_WORDS;
      col = word_index % ROW_WORDS;
      word_error = 0;
      pos.now = $realtime;

      if (col < TOH_WORDS)
        word = toh_word(row, col);
      else if (row < 3)
        word = envelope_word((row + 6) * SPE_ROW_WORDS + col - TOH_WORDS, 1);
      else if (row == 3 && col < TOH_WORDS + PTR_UNIT_WORDS && justify > 0)
        word = 32'h0000_0000;
      else
        word = envelope_word((row - 3) * SPE_ROW_WORDS + col - TOH_WORDS, 0);

      // B2 covers all but the section overhead, before scrambling
      if (row >= 3 || col >= TOH_WORDS)
        b2_sum[col % 12] = b2_sum[col % 12] ^ word;

      sent_word = scramble ? (word ^ scrambler[word_index]) : word;
      b1_sum = b1_sum ^ sent_word;

      // wire errors the parity checks must see
      for (int i = wire_error_rows.size() - 1; i >= 0; i--)
        if (wire_error_rows[i] == row && wire_error_cols[i] == col) begin
          word_error = word_error ^ wire_error_masks[i];
          wire_error_rows.delete(i);
          wire_error_cols.delete(i);
          wire_error_masks.delete(i);
        end
      if (word_error != 0) begin
        expect_b1 += popcount({24'h0, fold8(word_error)});
        if (row >= 3 || col >= TOH_WORDS)
          expect_b2 += popcount(word_error);
        sent_word = sent_word ^ word_error;
      end

      word_index++;
      if (word_index == FRAME_WORDS)
        word_index = 0;
      return sent_word;
    endfunction

    // Next word on the line bus
    function bit [31:0] next_word();
      bit [31:0] word = frame_word();
      bit [63:0] both = {last_word, word};
      bit [31:0] out = (offset == 0) ? word : 32'(both >> offset);
      last_word = word;
      if (hunt_offset >= 0)
        out = hunt_word();
      if (zero_words > 0) begin
        zero_words--;
        out = 32'h0;
      end
      return out;
    endfunction

    // Next word of a repeated stretch of four A1 and four A2 words, then
    // eight filler words, at the hunt offset; the frame runs on beneath it
    function bit [31:0] hunt_word();
      bit [31:0] word;
      bit [63:0] both;
      if (hunt_phase < 4)
        word = 32'hF6F6_F6F6;
      else if (hunt_phase < 8)
        word = 32'h2828_2828;
      else
        word = 32'hCCCC_CCCC;
      both = {hunt_last, word};
      hunt_last = word;
      hunt_phase = (hunt_phase + 1) % 16;
      return (hunt_offset == 0) ? word : 32'(both >> hunt_offset);
    endfunction

    // Parity error masks for the next B1, B2 and B3 bytes
    function void inject_b1(bit [7:0] mask);
      b1_mask = mask;
      expect_b1 += popcount({24'h0, mask});
    endfunction

    function void inject_b2(int index, bit [31:0] mask);
      b2_mask[index] = mask;
      expect_b2 += popcount(mask);
    endfunction

    function void inject_b3(bit [7:0] mask);
      b3_mask = mask;
      expect_b3 += popcount({24'h0, mask});
    endfunction

    // Error in a fixed-stuff word: B1, B2 and B3 each see it, no packet does
    function void inject_stuff(bit [31:0] mask);
      stuff_error = mask;
    endfunction
  endclass

endpackage
