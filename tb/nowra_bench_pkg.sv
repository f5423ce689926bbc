package nowra_bench_pkg;

  // CASE FILES
  localparam int          CASE_WORDS = 1 << 18;
  localparam logic [31:0] CASE_MAGIC = 32'h4E44_5343;
  localparam logic [31:0] CASE_END   = 32'h5EFF_0000;

  localparam int S_WRITES        = 1;
  localparam int S_EXPECT        = 2;
  localparam int S_PAIR_TABLE    = 3;
  localparam int S_PAIR_SEQUENCE = 4;
  localparam int S_SEED          = 5;
  localparam int S_STREAM        = 6;
  localparam int S_EDGES         = 7;
  localparam int S_PARAMS        = 8;
  localparam int S_WINDOW        = 9;
  localparam int S_MEMORY        = 10;
  localparam int S_ERROR_ACCESS  = 11;
  localparam int S_READY_PLAN    = 12;
  localparam int S_WALK          = 13;
  localparam int S_CODE_STREAM   = 14;
  localparam int S_STEPS         = 15;

  localparam int P_STEP            = 1;
  localparam int P_SPACING         = 2;
  localparam int P_BURSTS          = 3;
  localparam int P_PAIRS           = 4;
  localparam int P_DEFAULT_DROOP   = 5;
  localparam int P_WINDOWS         = 6;
  localparam int P_CTRL            = 7;
  localparam int P_EXACT           = 9;
  localparam int P_NOISE           = 10;
  localparam int P_FINAL_DROOP     = 11;
  localparam int P_TRIP_LEVEL      = 12;
  localparam int P_WRITE_BURSTS    = 13;
  localparam int P_READ_BURSTS     = 14;
  localparam int P_INJECT          = 15;
  localparam int P_LENGTH          = 16;
  localparam int P_WBASE           = 17;
  localparam int P_RBASE           = 18;
  localparam int P_WREGION         = 19;
  localparam int P_RREGION         = 20;
  localparam int P_RESET_AFTER     = 21;
  localparam int P_LEAD_FIRST      = 22;
  localparam int P_LEAD_LAST       = 23;
  localparam int P_STEER_LATENCY   = 24;
  localparam int P_TRIP_LATENCY    = 25;
  localparam int P_EXPECT_STEP     = 26;
  localparam int P_EXPECT_STEP_EARLY = 27;
  localparam int P_EARLY_TABLE     = 28;
  localparam int P_KEEP_HISTOGRAM  = 29;
  localparam int P_SNAPSHOT_FROM   = 30;     // and 32, 34
  localparam int P_SNAPSHOT_TO     = 31;     // and 33, 35
  localparam int P_MASK            = 40;
  localparam int P_MASK_FROM       = 41;
  localparam int P_MASK_TO         = 42;
  localparam int P_EXPECT_STATUS   = 43;
  localparam int P_SLVERR_BASE     = 44;
  localparam int P_SLVERR_LIMIT    = 45;
  localparam int P_FILL            = 46;
  localparam int P_MORE            = 47;
  localparam int P_WATCHDOG        = 48;

  localparam int READY_ALWAYS = 0;
  localparam int READY_DROP   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL  = 3;
  localparam int READY_SINGLE = 4;

  // REGISTER MAP
  localparam logic [15:0] R_ID         = 16'h0000;
  localparam logic [15:0] R_DOMAINS    = 16'h0004;
  localparam logic [15:0] R_CTRL       = 16'h0040;
  localparam logic [15:0] R_STATUS     = 16'h0044;
  localparam logic [15:0] R_START      = 16'h0048;
  localparam logic [15:0] R_STEP       = 16'h004C;
  localparam logic [15:0] R_PHASE      = 16'h0050;
  localparam logic [15:0] R_STEP_MIN   = 16'h0054;
  localparam logic [15:0] R_STEP_MAX   = 16'h0058;
  localparam logic [15:0] R_STEER      = 16'h005C;
  localparam logic [15:0] R_TRIP_LEVEL = 16'h0060;
  localparam logic [15:0] R_DEEPEST    = 16'h0064;
  localparam logic [15:0] R_CLEAR      = 16'h0068;
  localparam logic [15:0] R_BURSTS     = 16'h006C;
  localparam logic [15:0] R_MISSED     = 16'h0070;
  localparam logic [15:0] R_PAIRS      = 16'h0074;
  localparam logic [15:0] R_DROPPED    = 16'h0078;
  localparam logic [15:0] R_OFFSET0    = 16'h0080;
  localparam logic [15:0] R_LADDER0    = 16'h0090;
  localparam logic [15:0] R_MON_MASK   = 16'h00A0;
  localparam logic [15:0] R_TRAFFIC    = 16'h0100;
  localparam logic [15:0] R_WBASE      = 16'h0104;
  localparam logic [15:0] R_RBASE      = 16'h0108;
  localparam logic [15:0] R_REGION     = 16'h010C;
  localparam logic [15:0] R_WRITES     = 16'h0110;
  localparam logic [15:0] R_READS      = 16'h0114;
  localparam logic [15:0] R_ERRORS     = 16'h0118;
  localparam logic [15:0] R_PENDING    = 16'h011C;
  localparam logic [15:0] R_SIG0_LO    = 16'h0120;
  localparam logic [15:0] R_SIG_CLEAR  = 16'h0140;
  localparam logic [15:0] R_BIN0       = 16'h0200;
  localparam logic [15:0] R_DESCRIPTOR = 16'h1000;
  localparam logic [15:0] R_PATTERN    = 16'h4000;
  localparam logic [15:0] R_HISTOGRAM  = 16'h8000;

  localparam logic [31:0] CTRL_RUN        = 32'h01;
  localparam logic [31:0] CTRL_STEER_EN   = 32'h02;
  localparam logic [31:0] CTRL_LOG_EN     = 32'h04;
  localparam logic [31:0] CTRL_TRIP_EN    = 32'h08;
  localparam logic [31:0] CTRL_TRAFFIC_EN = 32'h10;

  localparam logic [31:0] STATUS_BUSY     = 32'h01;
  localparam logic [31:0] STATUS_TRIPPED  = 32'h02;
  localparam logic [31:0] STATUS_LOG_BUSY = 32'h04;
  localparam logic [31:0] STATUS_CLEARING = 32'h08;
  localparam logic [31:0] STATUS_PRIMED   = 32'h10;
  localparam logic [31:0] STATUS_MONITOR  = 32'hF00;

  localparam int HALVING_LEVEL = 32768;
  localparam int MAX_BINS      = 128;
  localparam int MAX_ENTRIES   = 512;

  logic [31:0] case_words [CASE_WORDS];

  function automatic bit case_find(int kind, int group, output int offset, output int length);
    int index;
    index = 2;
    offset = 0;
    length = 0;
    while (index < CASE_WORDS - 1) begin
      if (case_words[index] == CASE_END || case_words[index][31:24] != 8'h5E)
        return 0;
      if (case_words[index][23:16] == kind[7:0] && case_words[index][15:0] == group[15:0]) begin
        offset = index + 2;
        length = int'(case_words[index + 1]);
        return 1;
      end
      index += 2 + int'(case_words[index + 1]);
    end
    return 0;
  endfunction

  function automatic longint case_param(int group, int key, longint fallback);
    int offset;
    int length;
    if (!case_find(S_PARAMS, group, offset, length))
      return fallback;
    for (int index = 0; index + 1 < length; index += 2)
      if (case_words[offset + index] == key)
        return longint'(case_words[offset + index + 1]);
    return fallback;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Memory contents before any write: each word is a hash of its own byte address.
  function automatic logic [255:0] memory_init(logic [31:0] address);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = mix32(address + 32'(4 * word));
    return data;
  endfunction

  function automatic logic [255:0] write_beat(logic [255:0] seed, logic [31:0] address);
    return (address[5] ? ~seed : seed) ^ {8{address}};
  endfunction

  function automatic logic [1:0] read_response(logic [31:0] address);
    logic [3:0] code;
    code = mix32(address ^ 32'hA5A5A5A5) & 32'hF;
    return code == 0 ? 2'b10 : code == 1 ? 2'b11 : 2'b00;
  endfunction

  function automatic logic [1:0] write_response(logic [31:0] address);
    logic [2:0] code;
    code = mix32(address ^ 32'h3C3C3C3C) & 32'h7;
    return code == 0 ? 2'b10 : code == 1 ? 2'b11 : 2'b00;
  endfunction

  // A field of DROPPED or ERRORS
  function automatic logic [15:0] saturated16(longint count);
    return count > 64'hFFFF ? 16'hFFFF : 16'(count);
  endfunction

  function automatic logic [63:0] signature_step(logic [63:0] signature, logic [63:0] data);
    return {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'h0) ^ data;
  endfunction

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // A masked monitor is left out, and a sample with every monitor masked has droop 0.
  function automatic int droop_of(logic [127:0] codes, logic [7:0] offsets [16], logic [15:0] mask = '0);
    int lowest;
    int value;
    lowest = 255;
    for (int monitor = 0; monitor < 16; monitor++) begin
      value = int'(codes[8 * monitor +: 8]) - int'(offsets[monitor]);
      if (value < 0)
        value = 0;
      if (!mask[monitor] && value < lowest)
        lowest = value;
    end
    return 255 - lowest;
  endfunction

  function automatic logic [127:0] case_codes(int offset);
    logic [127:0] codes;
    for (int word = 0; word < 4; word++)
      codes[32 * word +: 32] = case_words[offset + word];
    return codes;
  endfunction

  function automatic int bucket_of(int droop, logic [7:0] ladder [16], int levels);
    int bucket;
    bucket = 0;
    for (int level = 0; level < levels; level++)
      if (droop >= int'(ladder[level]))
        bucket++;
    return bucket;
  endfunction

endpackage
