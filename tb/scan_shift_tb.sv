module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  MOST_FLOPS = 4096;
  localparam int  CHECKED = 256;          // bits compared at scan_out once a chain is full
  localparam real HALF_PERIOD = 5.0;      // scan_clk at 100 MHz

  // SHIFT MODE
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // FUNCTIONAL INPUTS, HELD
  logic         clk_core = 1'b0;
  logic         clk_mem = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [127:0] mon_code = '0;
  logic         vec_ready = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_arready = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  // FUNCTIONAL OUTPUTS
  wire         vec_valid;
  wire [511:0] vec_op_a;
  wire [511:0] vec_op_b;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  wire [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [31:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  nowra_dss dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_mem       (clk_mem),
    .mem_rst_n     (mem_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .mon_code      (mon_code),
    .vec_valid     (vec_valid),
    .vec_op_a      (vec_op_a),
    .vec_op_b      (vec_op_b),
    .vec_ready     (vec_ready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS AND RECORD
  int   lengths [CHAINS];
  bit   sent [CHAINS][MOST_FLOPS + CHECKED];
  logic seen [CHAINS][MOST_FLOPS + CHECKED];
  logic [15:0] at_start;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // A chain of n SDFH flops gives back bit t - n + 1 after edge t, inverted when n is odd.
  function automatic bit chain_matches(int chain, int flops, bit inverted, int cycles);
    for (int cycle = flops - 1; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - flops + 1] ^ inverted))
        return 0;
    return 1;
  endfunction

  // First cycle from which scan_out stays known, or cycles if it ends unknown.
  function automatic int known_from(int chain, int cycles);
    for (int cycle = cycles - 1; cycle >= 0; cycle--)
      if ($isunknown(seen[chain][cycle]))
        return cycle + 1;
    return 0;
  endfunction

  initial begin
    logic [31:0] state;
    int          longest;
    int          cycles;
    int          total;
    int          wrong;
    int          found;
    int          settled;
    bit          found_inverted;

    // CHAIN LENGTHS FROM THE ORDER FILE
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1
          || lengths[chain] > MOST_FLOPS) begin
        $display("SCAN SHIFT FAIL: no usable length for chain %0d", chain);
        $error("scan shift has no chain lengths");
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      total += lengths[chain];
    end
    cycles = longest + CHECKED;

    // PATTERNS
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = xorshift(state);
        sent[chain][cycle] = state[31];
      end
    end

    // SHIFT
    // Every flop starts unknown, so each scan_out must stay unknown until its chain is flushed. Inputs change
    // while scan_clk is low, and scan_out is sampled at the end of the high phase.
    #(HALF_PERIOD);
    at_start = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      scan_clk = 1'b0;
    end

    // CHECK
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      settled = known_from(chain, cycles);
      if (!$isunknown(at_start[chain])) begin
        wrong++;
        $display("chain %2d: WRONG, scan_out is %b before the first edge, so the chain did not start unknown", chain,
                 at_start[chain]);
        continue;
      end
      if (settled == lengths[chain] - 1 && chain_matches(chain, lengths[chain], lengths[chain][0], cycles)) begin
        $display("chain %2d: %0d flops, %s, unknown for %0d cycles, %0d bits checked", chain, lengths[chain],
                 polarity(lengths[chain][0]), settled, cycles - settled);
        continue;
      end
      wrong++;
      if (settled > cycles - CHECKED) begin
        $display("chain %2d: WRONG, %0d flops, and scan_out is still unknown at cycle %0d, %0d cycles after the flush",
                 chain, lengths[chain], settled - 1, settled - lengths[chain]);
        continue;
      end
      found = -1;
      for (int flops = 1; flops <= cycles - CHECKED && found < 0; flops++)
        for (int inverted = 0; inverted < 2 && found < 0; inverted++)
          if (chain_matches(chain, flops, inverted[0], cycles)) begin
            found = flops;
            found_inverted = inverted[0];
          end
      if (found < 0)
        $display("chain %2d: WRONG, expected %0d flops, and scan_out follows scan_in at no length up to %0d", chain,
                 lengths[chain], cycles - CHECKED);
      else
        $display("chain %2d: WRONG, expected %0d flops %s, scan_out shows %0d flops %s", chain, lengths[chain],
                 polarity(lengths[chain][0]), found, polarity(found_inverted));
    end

    if (wrong == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d scan_clk cycles", CHAINS, total, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", wrong, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
