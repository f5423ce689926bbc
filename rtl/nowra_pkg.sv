// Sizes and register addresses shared by the Nowra-DSS units.
package nowra_pkg;

  // SIZES
  function automatic int tag_width(int phase_bins);
    return $clog2(phase_bins) + 1;
  endfunction

  function automatic int bucket_count(int phase_bins);
    return 512 / phase_bins;
  endfunction

  localparam logic [15:0] ID_CODE = 16'h4E44;

  // REGISTER WORD ADDRESSES
  // Addresses are byte offsets shifted right by two, as the bridges carry them.
  localparam logic [13:0] REG_ID         = 14'h0000;
  localparam logic [13:0] REG_DOMAINS    = 14'h0001;
  localparam logic [13:0] REG_CTRL       = 14'h0010;
  localparam logic [13:0] REG_STATUS     = 14'h0011;
  localparam logic [13:0] REG_START      = 14'h0012;
  localparam logic [13:0] REG_STEP       = 14'h0013;
  localparam logic [13:0] REG_PHASE      = 14'h0014;
  localparam logic [13:0] REG_STEP_MIN   = 14'h0015;
  localparam logic [13:0] REG_STEP_MAX   = 14'h0016;
  localparam logic [13:0] REG_STEER      = 14'h0017;
  localparam logic [13:0] REG_TRIP_LEVEL = 14'h0018;
  localparam logic [13:0] REG_DEEPEST    = 14'h0019;
  localparam logic [13:0] REG_CLEAR      = 14'h001A;
  localparam logic [13:0] REG_BURSTS     = 14'h001B;
  localparam logic [13:0] REG_MISSED     = 14'h001C;
  localparam logic [13:0] REG_PAIRS      = 14'h001D;
  localparam logic [13:0] REG_DROPPED    = 14'h001E;
  localparam logic [13:0] REG_OFFSET0    = 14'h0020;
  localparam logic [13:0] REG_LADDER0    = 14'h0024;
  localparam logic [13:0] REG_MON_MASK   = 14'h0028;  // added by ECO 1
  localparam logic [13:0] REG_TRAFFIC    = 14'h0040;
  localparam logic [13:0] REG_WBASE      = 14'h0041;
  localparam logic [13:0] REG_RBASE      = 14'h0042;
  localparam logic [13:0] REG_REGION     = 14'h0043;
  localparam logic [13:0] REG_WRITES     = 14'h0044;
  localparam logic [13:0] REG_READS      = 14'h0045;
  localparam logic [13:0] REG_ERRORS     = 14'h0046;
  localparam logic [13:0] REG_PENDING    = 14'h0047;
  localparam logic [13:0] REG_SIG0_LO    = 14'h0048;
  localparam logic [13:0] REG_SIG_CLEAR  = 14'h0050;

  // TABLE WINDOWS
  // Each window is matched on the word-address bits above its own index bits.
  localparam logic [13:0] WIN_BIN        = 14'h0080;  // 0x0200, 128 words
  localparam logic [13:0] WIN_DESC       = 14'h0400;  // 0x1000, 512 words
  localparam logic [13:0] WIN_PATTERN    = 14'h1000;  // 0x4000, 4096 words
  localparam logic [13:0] WIN_HIST       = 14'h2000;  // 0x8000, 1024 words

endpackage
