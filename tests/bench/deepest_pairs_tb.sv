module deepest_pairs_tb;
  import nowra_bench_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  real    period_ns = 1.0;
  real    hclk_ns = 5.0;
  longint core_cycle = 0;
  longint watchdog_cycles = 400_000;

  // PORTS
  logic [127:0] mon_code = '1;
  logic         vec_valid;
  logic [511:0] vec_op_a;
  logic [511:0] vec_op_b;
  logic         vec_ready = 1'b1;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [1:0]   axi_bresp = 2'b00;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  assign ahb_hready = ahb_hreadyout;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // BENCH STATE
  localparam int WINS     = 0;                   // the right grandchild beats the left one
  localparam int LOSES    = 1;                   // the left grandchild is larger
  localparam int TIES     = 2;                   // equal, so the left one stays
  localparam int OUTCOMES = 3;
  localparam int GROUPS   = MAX_BINS / 4;

  int phase_bins = 0;
  int errors = 0;
  int steps = 0;
  int full_readbacks = 0;
  int decided [3][GROUPS][4][OUTCOMES];           // by registered level 2, 4 or 6

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $error("BENCH FAIL: %s (cycle %0d)", text, core_cycle);
  endfunction

  // CLOCKS
  task automatic run_core_clocks();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_mem = ~clk_mem;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(0.31 * period_ns);
    forever begin
      #(hclk_ns / 2.0);
      hclk = ~hclk;
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_cycles * period_ns);
    $error("BENCH FAIL: watchdog after %0d clk_core cycles", watchdog_cycles);
    $finish;
  endtask

  // CODES AND EXPECTED ACCUMULATORS
  // Each burst is one pair with vec_ready held high, so every cycle with vec_valid high is a burst edge. A bin
  // takes the droop that it still lacks against its target, at most 255 a sample, and droop 0 once it has
  // reached it. The code for the bin is presented from the falling edge of the same cycle.
  int     bin_now = -1;
  int     target [MAX_BINS];
  int     expected [MAX_BINS];
  longint last_droop_cycle = 0;

  initial
    foreach (expected[bin]) begin
      expected[bin] = 0;
      target[bin] = 0;
    end

  always @(negedge clk_core) begin
    int droop;
    if (vec_valid)
      bin_now = 0;
    else if (bin_now >= 0 && bin_now < phase_bins - 1)
      bin_now++;
    else
      bin_now = -1;

    droop = 0;
    if (bin_now >= 0) begin
      droop = target[bin_now] - expected[bin_now];
      if (droop > 255)
        droop = 255;
      if (droop < 0)
        droop = 0;
    end
    mon_code = '1;
    if (bin_now >= 0)
      mon_code[8 * (bin_now % 16) +: 8] = 8'(255 - droop);

    if (droop > 0) begin
      expected[bin_now] += droop;
      last_droop_cycle = core_cycle;
    end
  end

  // AXI stays quiet because TRAFFIC_EN is never set.
  always @(negedge clk_mem)
    if (mem_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid))
      fail("AXI request with traffic disabled");

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          aborted;
    u_ahb.transfer(1, address, data, 3'd2, ignored, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08h to %04h did not complete with OKAY", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    u_ahb.transfer(0, address, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %04h did not complete with OKAY", address));
  endtask

  // GROUP COUNTS
  // Node i of registered level h (2, 4 or 6) compares four grandchild groups of 2^(h-2) bins each: left low,
  // left high, right low and right high. The level below picks one of each pair, and that choice selects
  // which of the four parallel compares decides. The decided pair always differs in bit 8 with the low bytes
  // the other way round, so that a bit 8 stuck at either side flips the result. A grandchild that its pair
  // passes over sits below the opposite winner or ties its partner, so a wrong pick also shows in DEEPEST.
  function automatic void node_counts(input int level, input int node, input int compare, input int outcome,
                                      output int values [4]);
    bit          left_high;
    bit          right_high;
    logic [31:0] spread;
    int          small_byte;
    int          large_byte;
    int          left_value;
    int          left_other;
    int          right_value;
    int          right_other;

    left_high = compare[1];
    right_high = compare[0];
    spread = mix32(32'(4096 * level + 64 * node + 4 * compare + outcome));
    small_byte = 16 + int'(spread[7:0]) % 48;
    large_byte = 160 + int'(spread[15:8]) % 94;

    case (outcome)
      WINS: begin
        right_value = 256 + small_byte;
        left_value = large_byte;
        right_other = left_value - 1 - int'(spread[19:16]);
        left_other = left_high ? left_value - 1 - int'(spread[23:20]) : left_value;
      end
      LOSES: begin
        right_value = large_byte;
        left_value = 256 + small_byte;
        right_other = right_high ? right_value - 1 - int'(spread[19:16]) : right_value;
        left_other = right_value - 1 - int'(spread[23:20]);
      end
      default: begin
        right_value = 256 + large_byte;
        left_value = right_value;
        right_other = large_byte;
        left_other = small_byte;
      end
    endcase

    values[0] = left_high ? left_other : left_value;
    values[1] = left_high ? left_value : left_other;
    values[2] = right_high ? right_other : right_value;
    values[3] = right_high ? right_value : right_other;
  endfunction

  // A last group of two bins has no right pair, so its level-1 compare decides instead.
  function automatic void pair_counts(input int node, input int outcome, output int values [4]);
    logic [31:0] spread;
    int          small_byte;
    int          large_byte;

    spread = mix32(32'(64 * node + outcome));
    small_byte = 16 + int'(spread[7:0]) % 48;
    large_byte = 160 + int'(spread[15:8]) % 94;
    case (outcome)
      WINS: begin
        values[0] = large_byte;
        values[1] = 256 + small_byte;
      end
      LOSES: begin
        values[0] = 256 + small_byte;
        values[1] = large_byte;
      end
      default: begin
        values[0] = 256 + large_byte;
        values[1] = 256 + large_byte;
      end
    endcase
    values[2] = 0;
    values[3] = 0;
  endfunction

  // A right high group that lies wholly past PHASE_BINS is a constant zero and is never picked.
  function automatic bit reachable(int level, int node, int compare);
    return !compare[0] || (node << level) + 3 * (1 << (level - 2)) < phase_bins;
  endfunction

  // MODEL
  function automatic int deepest_in(int first, int count);
    int deepest;
    deepest = first;
    for (int bin = first + 1; bin < first + count && bin < phase_bins; bin++)
      if (expected[bin] > expected[deepest])
        deepest = bin;
    return deepest;
  endfunction

  // The compare that decided the node and its outcome, from the counts as the tree sees them.
  function automatic void classify(input int level, input int node, output int compare, output int outcome,
                                   output int winner);
    int group_bins;
    int grandchild [4];
    bit left_high;
    bit right_high;
    int left_bin;
    int right_bin;

    group_bins = 1 << (level - 2);
    for (int quarter = 0; quarter < 4; quarter++)
      grandchild[quarter] = deepest_in((node << level) + quarter * group_bins, group_bins);
    left_high = expected[grandchild[1]] > expected[grandchild[0]];
    right_high = expected[grandchild[3]] > expected[grandchild[2]];
    compare = 2 * int'(left_high) + int'(right_high);
    left_bin = grandchild[int'(left_high)];
    right_bin = grandchild[2 + int'(right_high)];
    if (expected[right_bin] > expected[left_bin]) begin
      outcome = WINS;
      winner = right_bin;
    end else begin
      outcome = expected[right_bin] == expected[left_bin] ? TIES : LOSES;
      winner = left_bin;
    end
  endfunction

  // ONE STEP
  // The accumulators are cleared while every sample carries droop 0 and then filled. Each grandchild's value
  // goes to one bin of its group, and every other bin takes a count below the four values, or below 256
  // outside the node, so the node holds the deepest bin. DEEPEST and the four loaded BIN registers are read
  // once the last droop has passed the tree.
  task automatic run_step(input int level, input int node, input int values [4], input bit whole_readback,
                          input bit pair_only);
    logic [31:0] data;
    int          group_bins;
    int          first;
    int          lowest;
    int          placed [4];
    int          deepest;
    int          compare;
    int          outcome;
    int          winner;
    int          waited;
    logic [31:0] spread;

    reg_write(R_CLEAR, 32'h2);
    repeat (4)
      @(negedge clk_core);
    foreach (expected[bin]) begin
      expected[bin] = 0;
      target[bin] = 0;
    end

    group_bins = 1 << (level - 2);
    first = node << level;
    lowest = values[0];
    for (int quarter = 1; quarter < 4; quarter++)
      if (values[quarter] < lowest)
        lowest = values[quarter];
    for (int bin = 0; bin < phase_bins; bin++) begin
      spread = mix32(32'(4096 * steps + bin + 1));
      if (bin >= first && bin < first + 4 * group_bins)
        target[bin] = int'(spread % 32'(lowest));
      else
        target[bin] = int'(spread % 241);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      spread = mix32(32'(8191 * steps + quarter));
      placed[quarter] = first + quarter * group_bins;
      if (placed[quarter] < phase_bins)
        placed[quarter] += int'(spread % 32'(placed[quarter] + group_bins > phase_bins ? phase_bins - placed[quarter]
                                                                                      : group_bins));
      if (placed[quarter] < phase_bins)
        target[placed[quarter]] = values[quarter];
    end

    for (waited = 0; waited < 8 * phase_bins; waited++) begin
      @(negedge clk_core);
      if (expected == target)
        break;
    end
    if (expected != target)
      fail($sformatf("level %0d node %0d did not fill", level, node));
    while (core_cycle < last_droop_cycle + 20)
      @(negedge clk_core);

    deepest = deepest_in(0, phase_bins);
    if (pair_only) begin
      compare = 0;
      winner = expected[first + 1] > expected[first] ? first + 1 : first;
      outcome = winner != first ? WINS : expected[first + 1] == expected[first] ? TIES : LOSES;
    end else begin
      classify(level, node, compare, outcome, winner);
    end
    if (winner != deepest)
      fail($sformatf("level %0d node %0d does not hold the deepest bin (%0d against %0d)", level, node, winner,
                     deepest));
    else
      decided[level / 2 - 1][node][compare][outcome]++;

    reg_read(R_DEEPEST, data);
    if (data != {16'(expected[deepest]), 8'h0, 8'(deepest)})
      fail($sformatf("level %0d node %0d compare %0d outcome %0d: DEEPEST reads %08h, expected %08h", level, node,
                     compare, outcome, data, {16'(expected[deepest]), 8'h0, 8'(deepest)}));

    for (int index = 0; index < (whole_readback ? phase_bins : 4); index++) begin
      int bin;
      bin = whole_readback ? index : placed[index];
      if (bin < phase_bins) begin
        reg_read(R_BIN0 + 16'(4 * bin), data);
        if (data != 32'(expected[bin]))
          fail($sformatf("BIN[%0d] reads %0d, expected %0d", bin, data, expected[bin]));
      end
    end

    full_readbacks += int'(whole_readback);
    steps++;
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    int          values [4];
    int          waited;
    int          missing;
    int          levels;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;
    hclk_ns = 5.0185 * period_ns;

    fork
      run_core_clocks();
      run_hclk();
      run_watchdog();
    join_none

    // RESET RELEASE
    #(40.3 * period_ns);
    core_rst_n = 1'b1;
    #(1.4 * period_ns);
    mem_rst_n = 1'b1;
    @(posedge hclk);
    #(u_ahb.skew_ns);
    ahb_hresetn = 1'b1;
    u_ahb.align();
    u_ahb.checking = 1;

    for (waited = 0; waited < 200; waited++) begin
      reg_read(R_DOMAINS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail("core domain did not leave reset");
    reg_read(R_ID, data);
    phase_bins = int'(data[15:0]);
    if (data[31:16] != 16'h4E44 || phase_bins < 32 || phase_bins > MAX_BINS) begin
      fail($sformatf("ID reads %08h", data));
      $finish;
    end
    levels = $clog2(phase_bins);

    // RUN SETUP
    // Descriptor 0 issues one pair per burst and points back at itself. The step puts a burst edge every
    // PHASE_BINS + 2 cycles or so, which leaves each window whole.
    reg_write(R_DESCRIPTOR, 32'h0000_0000);
    reg_write(R_DESCRIPTOR + 16'h4, 32'h0000_00FF);
    reg_write(R_STEP, 32'h0);
    reg_write(R_PHASE, 32'h0);
    reg_write(R_CTRL, CTRL_RUN);
    reg_write(R_STEP, 32'((1 << 24) / (phase_bins + 2)));

    // NODES
    for (int level = 2; level <= levels; level += 2)
      for (int node = 0; (node << level) < phase_bins; node++) begin
        if (((2 * node + 1) << (level - 1)) < phase_bins) begin
          for (int compare = 0; compare < 4; compare++)
            for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
              if (!reachable(level, node, compare))
                continue;
              node_counts(level, node, compare, outcome, values);
              run_step(level, node, values, level > 2 && compare == 3 && outcome == TIES, 0);
            end
        end else if (level == 2) begin
          for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
            pair_counts(node, outcome, values);
            run_step(level, node, values, outcome == TIES, 1);
          end
        end
      end

    // RUN STOP
    reg_write(R_CTRL, 32'h0);
    for (waited = 0; waited < 50; waited++) begin
      reg_read(R_STATUS, data);
      if (!data[0])
        break;
    end
    if (data[0])
      fail("STATUS.BUSY still set after RUN was cleared");

    // COMPARES REACHED
    missing = 0;
    for (int level = 2; level <= levels; level += 2)
      for (int node = 0; (node << level) < phase_bins; node++) begin
        int compares;
        compares = ((2 * node + 1) << (level - 1)) < phase_bins ? 4 : level == 2 ? 1 : 0;
        for (int compare = 0; compare < compares; compare++)
          for (int outcome = 0; outcome < OUTCOMES; outcome++)
            if (reachable(level, node, compare) && decided[level / 2 - 1][node][compare][outcome] == 0)
              missing++;
      end
    if (missing > 0)
      fail($sformatf("%0d compare outcomes never decided DEEPEST", missing));

    repeat (20)
      @(negedge clk_core);
    errors += u_ahb.errors;
    $display("NOTE: %0d steps, %0d whole readbacks, %0d clk_core cycles", steps, full_readbacks, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
