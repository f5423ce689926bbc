module halving_groups_tb;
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
  longint watchdog_cycles = 30_000;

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
  localparam int          HOT_BIN     = 0;
  localparam logic [31:0] LONG_STEP   = 32'h0002_0000;    // a burst every 128 cycles
  localparam logic [31:0] SHORT_STEP  = 32'h0020_0000;    // a burst every 8 cycles

  int phase_bins = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s (cycle %0d)", text, core_cycle);
  endfunction

  // The hot bin takes full droop and crosses 32768 first. Every other bin takes a smaller droop of its own,
  // at least 3, so that the halving changes every BIN value.
  function automatic int droop_for(int bin);
    if (bin == HOT_BIN)
      return 255;
    return 3 + (bin * 41) % 181;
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
    $display("ERROR: watchdog after %0d clk_core cycles", watchdog_cycles);
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // CODES AND EXPECTED ACCUMULATORS
  // Every pair is a whole burst with vec_ready held high, so each cycle with vec_valid high is a burst edge.
  // The code for the bin is presented from the falling edge of the same cycle. A halving flagged by one sample
  // is applied to the expected values before the next cycle's sample is added, as the accumulators do it.
  int bin_now = -1;
  bit hot_on = 1;
  bit halve_pending = 0;
  int halvings = 0;
  int empty_at_halving = 0;
  int edges = 0;
  int expected [MAX_BINS];

  initial
    foreach (expected[bin])
      expected[bin] = 0;

  always @(negedge clk_core) begin
    int droop;
    if (vec_valid) begin
      bin_now = 0;
      edges++;
    end else if (bin_now >= 0 && bin_now < phase_bins - 1) begin
      bin_now++;
    end else begin
      bin_now = -1;
    end

    droop = 0;
    if (bin_now >= 0 && (bin_now != HOT_BIN || hot_on))
      droop = droop_for(bin_now);
    mon_code = '1;
    if (bin_now >= 0)
      mon_code[8 * (bin_now % 16) +: 8] = 8'(255 - droop);

    if (halve_pending) begin
      for (int bin = 0; bin < MAX_BINS; bin++) begin
        if (bin < phase_bins && expected[bin] == 0)
          empty_at_halving++;
        expected[bin] = expected[bin] >> 1;
      end
      halve_pending = 0;
      halvings++;
    end
    if (bin_now >= 0) begin
      expected[bin_now] += droop;
      if (expected[bin_now] >= HALVING_LEVEL) begin
        halve_pending = 1;
        hot_on = 0;                                    // one halving only
      end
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

  task automatic wait_until_idle(input int cycles);
    for (int waited = 0; waited < cycles; waited++) begin
      @(negedge clk_core);
      if (bin_now < 0 && !halve_pending)
        return;
    end
    fail("the bins did not go quiet");
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    int          deepest;
    int          waited;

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
      $display("BENCH FAIL");
      $finish;
    end

    // RUN SETUP
    // Descriptor 0 issues one pair per burst and points back at itself, so the run lasts until RUN is cleared.
    reg_write(R_DESCRIPTOR, 32'h0000_0000);
    reg_write(R_DESCRIPTOR + 16'h4, 32'h0000_00FF);
    reg_write(R_STEP, 32'h0);
    reg_write(R_PHASE, 32'h0);
    reg_write(R_CTRL, CTRL_RUN);
    reg_write(R_STEP, LONG_STEP);

    // ONE FULL WINDOW
    for (waited = 0; waited < 2000; waited++) begin
      @(negedge clk_core);
      if (edges > 0 && bin_now < 0)
        break;
    end
    if (edges == 0)
      fail("no burst edge");

    // SHORT WINDOWS UNTIL THE HOT BIN CROSSES
    reg_write(R_STEP, SHORT_STEP);
    for (waited = 0; waited < 4000; waited++) begin
      @(negedge clk_core);
      if (halvings > 0)
        break;
    end
    if (halvings == 0)
      fail($sformatf("bin %0d did not reach %0d after %0d burst edges", HOT_BIN, HALVING_LEVEL, edges));

    // RUN STOP
    reg_write(R_CTRL, 32'h0);
    for (waited = 0; waited < 50; waited++) begin
      reg_read(R_STATUS, data);
      if (!data[0])
        break;
    end
    if (data[0])
      fail("STATUS.BUSY still set after RUN was cleared");
    wait_until_idle(2 * phase_bins);

    // Samples reach the accumulators four edges after the port register and DEEPEST lags by up to ten more,
    // so the readout starts well after the last code in a bin.
    repeat (20)
      @(negedge clk_core);
    if (halvings != 1)
      fail($sformatf("%0d halvings, the test needs exactly 1", halvings));
    if (empty_at_halving > 0)
      fail($sformatf("%0d bins held no droop when they were halved, so their halving can't be seen",
                     empty_at_halving));

    // READBACK OF EVERY BIN
    for (int bin = 0; bin < phase_bins; bin++) begin
      reg_read(R_BIN0 + 16'(4 * bin), data);
      if (data != 32'(expected[bin]))
        fail($sformatf("BIN[%0d] reads %0d, expected %0d", bin, data, expected[bin]));
    end

    deepest = 0;
    for (int bin = 1; bin < phase_bins; bin++)
      if (expected[bin] > expected[deepest])
        deepest = bin;
    reg_read(R_DEEPEST, data);
    if (data != {16'(expected[deepest]), 16'(deepest)})
      fail($sformatf("DEEPEST reads %08h, expected %08h", data, {16'(expected[deepest]), 16'(deepest)}));

    repeat (20)
      @(negedge clk_core);
    errors += u_ahb.errors;
    $display("NOTE: %0d burst edges, %0d halvings, %0d bins read, %0d clk_core cycles", edges, halvings, phase_bins,
             core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
