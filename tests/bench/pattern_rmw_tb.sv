module pattern_rmw_tb;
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
  localparam int ENTRIES    = 256;
  localparam int SWEEP_BASE = 8'h40;             // first entry of the reset sweep

  // The sweep runs at three hclk periods, given in clk_core periods. A write that is answered before its
  // write-back can end OKAY and be lost only if hclk samples the acknowledge before the reset clears it. At
  // 200 MHz that sample comes three to four clk_core cycles after the acknowledge rises, and at the two slower
  // clocks within two cycles, so that a short pending write-back is seen too.
  localparam int  PASSES = 3;
  localparam real HCLK_RATIO [PASSES] = '{5.0185, 6.5185, 7.0185};

  int errors = 0;
  int okay_count = 0;
  int error_old_count = 0;
  int error_new_count = 0;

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

  // No run is started, so the vector port and AXI stay quiet.
  always @(negedge clk_core)
    if (core_rst_n && vec_valid)
      fail("vec_valid rose without a run");

  always @(negedge clk_mem)
    if (mem_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid))
      fail("AXI request with traffic disabled");

  // PATTERN MODEL
  // The held words 0 to 2 are shared by every lane and entry. A core reset leaves them undefined here, since
  // the interface note gives no outcome for them.
  logic [31:0]  held [3];
  bit           held_known [3] = '{0, 0, 0};
  logic [127:0] stored [4][ENTRIES];
  bit           stored_known [4][ENTRIES];
  int           serial = 0;

  initial
    foreach (stored_known[lane, entry])
      stored_known[lane][entry] = 0;

  function automatic logic [15:0] pattern_address(int lane, int entry, int word);
    return R_PATTERN + 16'(4096 * lane + 16 * entry + 4 * word);
  endfunction

  function automatic logic [127:0] fresh_entry();
    logic [127:0] words;
    for (int word = 0; word < 4; word++)
      words[32 * word +: 32] = mix32(32'h5A00_0000 + 32'(4 * serial + word));
    serial++;
    return words;
  endfunction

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

  task automatic wait_core_domain(input bit up);
    logic [31:0] data;
    for (int polls = 0; polls < 40; polls++) begin
      reg_read(R_DOMAINS, data);
      if (data[0] == up)
        return;
    end
    fail($sformatf("DOMAINS bit 0 never read %0d", up));
  endtask

  // PATTERN ACCESS
  task automatic pattern_write(input int lane, input int entry, input int word, input logic [31:0] data);
    reg_write(pattern_address(lane, entry, word), data);
    if (word < 3) begin
      held[word] = data;
      held_known[word] = 1;
    end else begin
      stored[lane][entry] = {data, held[2], held[1], held[0]};
      stored_known[lane][entry] = held_known[0] && held_known[1] && held_known[2];
    end
  endtask

  task automatic write_lane(input int lane, input int entry, input logic [127:0] words);
    for (int word = 0; word < 4; word++)
      pattern_write(lane, entry, word, words[32 * word +: 32]);
  endtask

  task automatic read_lane(input int lane, input int entry, output logic [127:0] words);
    for (int word = 0; word < 4; word++)
      reg_read(pattern_address(lane, entry, word), words[32 * word +: 32]);
  endtask

  task automatic check_lane(input int lane, input int entry, input string step);
    logic [127:0] words;
    if (!stored_known[lane][entry])
      return;
    read_lane(lane, entry, words);
    for (int word = 0; word < 4; word++)
      if (words[32 * word +: 32] !== stored[lane][entry][32 * word +: 32])
        fail($sformatf("%s: lane %0d entry %02h word %0d reads %08h, expected %08h", step, lane, entry, word,
                       words[32 * word +: 32], stored[lane][entry][32 * word +: 32]));
  endtask

  task automatic check_all(input string step);
    for (int entry = 0; entry < ENTRIES; entry++)
      for (int lane = 0; lane < 4; lane++)
        check_lane(lane, entry, step);
  endtask

  // HALVES OF ONE ENTRY
  // Lanes 0 and 1 share a word of u_pat0 and lanes 2 and 3 one of u_pat1. Each pair is written in both
  // orders, with its neighbours in both macros written around it, and every word is read back. A half is then
  // rewritten, and a last-word write is made with lower words that were staged for another lane and entry.
  task automatic run_halves();
    int near [4] = '{8'h3B, 8'h3E, 8'hC2, 8'hC5};
    logic [127:0] words;
    logic [31:0]  data;

    foreach (near[index])
      for (int lane = 0; lane < 4; lane++)
        write_lane((lane + index) % 4, near[index], fresh_entry());

    write_lane(0, 8'h3C, fresh_entry());
    write_lane(1, 8'h3C, fresh_entry());
    write_lane(1, 8'h3D, fresh_entry());
    write_lane(0, 8'h3D, fresh_entry());
    write_lane(2, 8'hC3, fresh_entry());
    write_lane(3, 8'hC3, fresh_entry());
    write_lane(3, 8'hC4, fresh_entry());
    write_lane(2, 8'hC4, fresh_entry());
    for (int entry = 8'h3C; entry <= 8'h3D; entry++) begin
      write_lane(2, entry, fresh_entry());
      write_lane(3, entry, fresh_entry());
    end
    for (int entry = 8'hC3; entry <= 8'hC4; entry++) begin
      write_lane(1, entry, fresh_entry());
      write_lane(0, entry, fresh_entry());
    end
    write_lane(0, 8'h00, fresh_entry());
    write_lane(1, 8'h00, fresh_entry());
    write_lane(3, 8'hFF, fresh_entry());
    write_lane(2, 8'hFF, fresh_entry());
    check_all("both halves");

    write_lane(0, 8'h3C, fresh_entry());
    write_lane(3, 8'hC4, fresh_entry());
    check_lane(1, 8'h3C, "lane 0 rewritten");
    check_lane(0, 8'h3C, "lane 0 rewritten");
    check_lane(2, 8'hC4, "lane 3 rewritten");
    check_lane(3, 8'hC4, "lane 3 rewritten");

    // Lower words staged for lane 1 go to lane 2, and a read between changes nothing.
    words = fresh_entry();
    for (int word = 0; word < 3; word++)
      pattern_write(1, 8'h3B, word, words[32 * word +: 32]);
    reg_read(pattern_address(3, 8'h3D, 1), data);
    pattern_write(2, 8'h3D, 3, words[127:96]);
    words = fresh_entry();
    pattern_write(3, 8'h00, 1, words[63:32]);
    pattern_write(0, 8'hFF, 3, words[127:96]);
    pattern_write(1, 8'hC2, 3, words[31:0]);
    check_all("shared lower words");
  endtask

  // RESET SWEEP
  // Both halves of the entry must hold known words, and words 0 to 2 of the new ones are written first.
  // core_rst_n falls a whole number of clk_core cycles after the address phase of the word 3 write and is held
  // until DOMAINS shows the core domain in reset. A table access in that time must end with ERROR.
  task automatic reset_trial(input int offset, input int lane, input int entry, output byte outcome);
    int           other;
    logic [127:0] old_words;
    logic [127:0] partner_words;
    logic [127:0] new_words;
    logic [127:0] words;
    logic [31:0]  data;
    bit           error;
    bit           aborted;
    bit           refused;
    bit           lost;

    other = lane ^ 1;
    if (!stored_known[lane][entry])
      write_lane(lane, entry, fresh_entry());
    if (!stored_known[other][entry])
      write_lane(other, entry, fresh_entry());
    old_words = stored[lane][entry];
    partner_words = stored[other][entry];
    new_words = fresh_entry();
    for (int word = 0; word < 3; word++)
      pattern_write(lane, entry, word, new_words[32 * word +: 32]);

    u_ahb.align();
    fork
      u_ahb.transfer(1, pattern_address(lane, entry, 3), new_words[127:96], 3'd2, data, error, aborted);
      begin
        repeat (offset)
          @(negedge clk_core);
        core_rst_n = 1'b0;
      end
    join
    if (aborted)
      fail($sformatf("offset %0d: word 3 write to lane %0d entry %02h got no response", offset, lane, entry));

    repeat (6)
      @(negedge clk_core);
    wait_core_domain(0);
    u_ahb.transfer(0, pattern_address(other, entry, 0), 32'h0, 3'd2, data, refused, lost);
    if (!refused || lost)
      fail($sformatf("offset %0d: pattern read during the core reset did not end with ERROR", offset));
    @(negedge clk_core);
    core_rst_n = 1'b1;
    held_known = '{0, 0, 0};
    wait_core_domain(1);

    read_lane(lane, entry, words);
    if (!error) begin
      okay_count++;
      outcome = "K";
      if (words != new_words)
        fail({$sformatf("hclk %.4f ns, offset %0d: word 3 write to lane %0d entry %02h ended OKAY, ", hclk_ns,
                        offset, lane, entry),
              $sformatf("but the lane reads %h, not the new %h", words, new_words),
              words == old_words ? " (the old words: an answered write was lost)" : ""});
    end else if (words == new_words) begin
      error_new_count++;
      outcome = "n";
    end else if (words == old_words) begin
      error_old_count++;
      outcome = "o";
    end else begin
      fail({$sformatf("hclk %.4f ns, offset %0d: word 3 write to lane %0d entry %02h ended with ERROR, ", hclk_ns,
                      offset, lane, entry),
            $sformatf("and the lane reads %h, neither the old nor the new words", words)});
      outcome = "?";
    end
    stored[lane][entry] = words;
    stored_known[lane][entry] = 1;

    read_lane(other, entry, words);
    if (words != partner_words)
      fail($sformatf("hclk %.4f ns, offset %0d: lane %0d entry %02h reads %h after the reset, but held %h before",
                     hclk_ns, offset, other, entry, words, partner_words));
  endtask

  // A clean write gives the length of the transfer in clk_core cycles. The sweep starts with the reset
  // asserted together with the address phase and ends once the reset comes after the transfer. The slower
  // passes stop after eight OKAY outcomes in a row, because later offsets only repeat that case.
  task automatic run_sweep(input int pass);
    logic [127:0] words;
    longint       start;
    int           length;
    string        outcomes;
    byte          outcome;
    int           okay_run;

    write_lane(0, SWEEP_BASE, fresh_entry());
    words = fresh_entry();
    for (int word = 0; word < 3; word++)
      pattern_write(1, SWEEP_BASE, word, words[32 * word +: 32]);
    u_ahb.align();
    start = core_cycle;
    pattern_write(1, SWEEP_BASE, 3, words[127:96]);
    length = int'(core_cycle - start);

    outcomes = "";
    okay_run = 0;
    for (int offset = 0; offset <= length + 2; offset++) begin
      reset_trial(offset, (offset + pass) % 4, SWEEP_BASE + 1 + offset, outcome);
      outcomes = {outcomes, string'(outcome)};
      okay_run = outcome == "K" ? okay_run + 1 : 0;
      if (pass > 0 && okay_run == 8)
        break;
    end
    $display("NOTE: hclk at %.4f ns, transfer of %0d cycles, outcome by offset %s", hclk_ns, length, outcomes);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;
    hclk_ns = HCLK_RATIO[0] * period_ns;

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

    wait_core_domain(1);
    reg_read(R_STATUS, data);
    if (data[0])
      fail("STATUS.BUSY set after reset");

    run_halves();

    for (int pass = 0; pass < PASSES; pass++) begin
      hclk_ns = HCLK_RATIO[pass] * period_ns;
      repeat (4)
        @(posedge hclk);
      run_sweep(pass);
    end
    check_all("after the sweeps");

    $display("NOTE: reset sweep: %0d OKAY, %0d ERROR with the old entry, %0d ERROR with the new one", okay_count,
             error_old_count, error_new_count);
    if (okay_count == 0 || error_old_count + error_new_count == 0)
      fail("the reset sweep did not cross the write-back");

    repeat (20)
      @(negedge clk_core);
    errors += u_ahb.errors;
    $display("NOTE: %0d clk_core cycles", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
