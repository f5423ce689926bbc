module nowra_dss_tb;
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

  // PORTS
  logic [127:0] mon_code;
  logic         vec_valid;
  logic [511:0] vec_op_a;
  logic [511:0] vec_op_b;
  logic         vec_ready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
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

  // BENCH PARTS
  logic edge_now;

  vector_sink u_sink (
    .clk       (clk_core),
    .cycle     (core_cycle),
    .vec_valid (vec_valid),
    .vec_op_a  (vec_op_a),
    .vec_op_b  (vec_op_b),
    .vec_ready (vec_ready),
    .edge_now  (edge_now)
  );

  monitor_driver u_monitor (
    .clk      (clk_core),
    .cycle    (core_cycle),
    .edge_now (edge_now),
    .mon_code (mon_code)
  );

  droop_scoreboard u_droop (
    .clk      (clk_core),
    .cycle    (core_cycle),
    .mon_code (mon_code),
    .edge_now (edge_now)
  );

  axi_slave_memory u_axi (
    .clk        (clk_mem),
    .rst_n      (mem_rst_n),
    .core_cycle (core_cycle),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .wdata      (axi_wdata),
    .wlast      (axi_wlast),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .bresp      (axi_bresp),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready)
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

  // A single slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // BENCH STATE
  localparam longint WATCHDOG_CYCLES = 600_000;    // unless the case file gives its own
  string  test_name = "workload";
  string  cases_dir = "tests/cases/";
  int     errors = 0;
  int     phase_bins = 64;
  int     buckets = 8;
  int     id_waits = 0;
  longint watchdog_cycles = WATCHDOG_CYCLES;
  logic [7:0] offsets [16];
  logic [7:0] ladder [16];
  logic [15:0] mon_mask = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s (cycle %0d)", text, core_cycle);
  endfunction

  function automatic void info(string text);
    $display("NOTE: %s", text);
  endfunction

  // CLOCKS
  // clk_mem rises with every second rising edge of clk_core, from the same process.
  task automatic run_core_clocks();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_mem = ~clk_mem;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // hclk is 0.37% slow against a 5:1 ratio, so its edges drift across every clk_core phase.
  task automatic run_hclk();
    #(0.31 * period_ns);
    forever begin
      #(hclk_ns / 2.0);
      hclk = ~hclk;
    end
  endtask

  // A case file loaded later in the run can move the limit on.
  task automatic run_watchdog();
    do
      #((watchdog_cycles - core_cycle) * period_ns);
    while (core_cycle < watchdog_cycles);
    $display("ERROR: watchdog after %0d clk_core cycles in test %s", watchdog_cycles, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // REGISTER ACCESS
  task automatic core_sync();
    @(negedge clk_core);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    bit aborted;
    u_ahb.transfer(write, address, wdata, 3'd2, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("AHB %s of %04h aborted", write ? "write" : "read", address));
      error = 1;
    end
  endtask

  function automatic void shadow(logic [15:0] address, logic [31:0] data);
    if (address >= R_OFFSET0 && address < R_OFFSET0 + 16)
      for (int column = 0; column < 4; column++)
        offsets[4 * ((address - R_OFFSET0) / 4) + column] = data[8 * column +: 8];
    if (address >= R_LADDER0 && address < R_LADDER0 + 16)
      for (int column = 0; column < 4; column++)
        ladder[4 * ((address - R_LADDER0) / 4) + column] = data[8 * column +: 8];
    if (address == R_MON_MASK)
      mon_mask = data[15:0];
  endfunction

  function automatic void publish_shadows();
    for (int index = 0; index < 16; index++) begin
      u_monitor.offsets[index] = offsets[index];
      u_droop.offsets[index] = offsets[index];
      u_droop.ladder[index] = ladder[index];
    end
    u_droop.mask = mon_mask;
  endfunction

  // A core reset clears the offsets, the ladder and the mask.
  function automatic void clear_shadows();
    foreach (offsets[index]) begin
      offsets[index] = 8'h00;
      ladder[index] = 8'h00;
    end
    mon_mask = '0;
    publish_shadows();
  endfunction

  task automatic do_reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    access(1, address, data, ignored, error);
    if (error)
      fail($sformatf("write of %08h to %04h ended with ERROR", data, address));
    shadow(address, data);
    if ((address >= R_OFFSET0 && address < R_OFFSET0 + 16) || (address >= R_LADDER0 && address < R_LADDER0 + 16)
        || address == R_MON_MASK) begin
      core_sync();
      publish_shadows();
    end
  endtask

  task automatic do_reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %04h ended with ERROR", address));
  endtask

  task automatic do_reg_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    do_reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  task automatic do_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    bit          error;
    access(write, address, data, ignored, error);
    if (!error)
      fail($sformatf("%s: %s of %04h ended with OKAY, expected ERROR", what, write ? "write" : "read", address));
  endtask

  task automatic do_wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < reads; attempt++) begin
      do_reg_read(R_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS still %08h", what, data));
  endtask

  task automatic do_wait_domains(input logic [31:0] value);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      do_reg_read(R_DOMAINS, data);
      if (data == value)
        return;
    end
    fail($sformatf("DOMAINS reads %08h, expected %08h", data, value));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // CASE DATA
  function automatic bit load_case(string name);
    case_words[0] = '0;
    $readmemh({cases_dir, name, ".hex"}, case_words);
    if (case_words[0] != CASE_MAGIC)
      return 0;
    watchdog_cycles = core_cycle + case_param(0, P_WATCHDOG, WATCHDOG_CYCLES);
    return 1;
  endfunction

  task automatic do_apply_writes(input int group);
    int offset;
    int length;
    if (!case_find(S_WRITES, group, offset, length)) begin
      fail($sformatf("case file has no writes for group %0d", group));
      return;
    end
    for (int index = 0; index + 1 < length; index += 2) begin
      if (case_words[offset + index][15:0] == R_SIG_CLEAR) begin
        core_sync();
        u_axi.clear_counters();
      end
      do_reg_write(case_words[offset + index][15:0], case_words[offset + index + 1]);
    end
  endtask

  // Reads each address that the model gives a value for. Histogram, BIN and DEEPEST values are also held
  // against the testbench's own scoreboard, so that the two references keep each other honest.
  task automatic do_apply_expects(input int group, input bit against_scoreboard);
    int          offset;
    int          length;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] own;
    bit          known;
    if (!case_find(S_EXPECT, group, offset, length)) begin
      fail($sformatf("case file has no expected values for group %0d", group));
      return;
    end
    for (int index = 0; index + 3 <= length; index += 3) begin
      address = case_words[offset + index][15:0];
      value = case_words[offset + index + 2];
      do_reg_check(address, case_words[offset + index + 1], value, $sformatf("model, group %0d", group));
      if (against_scoreboard) begin
        core_sync();
        known = 1;
        if (address >= R_HISTOGRAM)
          own = address[2] ? 32'h0 : 32'(u_droop.histogram[(address - R_HISTOGRAM) >> 3]);
        else if (address >= R_BIN0 && address < R_BIN0 + 4 * MAX_BINS)
          own = 32'(u_droop.accumulators[(address - R_BIN0) >> 2]);
        else if (address == R_DEEPEST)
          own = {16'(u_droop.accumulators[u_droop.deepest_bin()]), 16'(u_droop.deepest_bin())};
        else
          known = 0;
        if (known && own != value)
          fail($sformatf("testbench scoreboard gives %08h at %04h where the model gives %08h", own, address, value));
      end
    end
  endtask

  task automatic do_expect_errors(input int group);
    int offset;
    int length;
    if (!case_find(S_ERROR_ACCESS, group, offset, length)) begin
      fail($sformatf("case file has no error accesses for group %0d", group));
      return;
    end
    for (int index = 0; index + 1 < length; index += 2)
      do_expect_error(case_words[offset + index + 1][0], case_words[offset + index][15:0], 32'h0,
                   "unmapped or read-only");
  endtask

  function automatic logic [255:0] case_seed(int group);
    int           offset;
    int           length;
    logic [255:0] seed;
    seed = '0;
    if (!case_find(S_SEED, group, offset, length))
      fail($sformatf("case file has no seed for group %0d", group));
    else
      for (int word = 0; word < 8; word++)
        seed[32 * word +: 32] = case_words[offset + word];
    return seed;
  endfunction

  function automatic int param(int group, int key);
    longint value;
    value = case_param(group, key, -1);
    if (value < 0)
      fail($sformatf("case file has no parameter %0d for group %0d", key, group));
    return int'(value);
  endfunction

  task automatic do_check_memory(input int group);
    int           offset;
    int           length;
    logic [31:0]  address;
    logic [255:0] seed;
    int           wrong;
    wrong = 0;
    if (!case_find(S_MEMORY, group, offset, length)) begin
      fail($sformatf("case file has no memory check for group %0d", group));
      return;
    end
    core_sync();
    seed = case_seed(int'(case_words[offset + 2]));
    for (int beat = 0; beat < int'(case_words[offset + 1]); beat++) begin
      address = case_words[offset] + 32'(32 * beat);
      if (!u_axi.memory.exists(address >> 5) || u_axi.memory[address >> 5] != write_beat(seed, address))
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%0d beats of the write region differ from the model", wrong));
  endtask

  task automatic do_check_edges(input int group);
    int offset;
    int length;
    int wrong;
    wrong = 0;
    if (!case_find(S_EDGES, group, offset, length)) begin
      fail($sformatf("case file has no edges for group %0d", group));
      return;
    end
    core_sync();
    if (u_sink.edge_cycles.size() != length)
      fail($sformatf("%0d burst edges, the model gives %0d", u_sink.edge_cycles.size(), length));
    for (int index = 0; index < length && index < u_sink.edge_cycles.size(); index++)
      if (u_sink.edge_cycles[index] - u_sink.edge_cycles[0] != longint'(case_words[offset + index]))
        wrong++;
    if (wrong > 0)
      fail($sformatf("%0d burst edges away from the model's cycles", wrong));
  endtask

  // RUNS
  task automatic configure_slave(input int group);
    core_sync();
    u_axi.cfg_length = param(group, P_LENGTH);
    u_axi.cfg_wbase = 32'(param(group, P_WBASE));
    u_axi.cfg_rbase = 32'(param(group, P_RBASE));
    u_axi.cfg_wregion = param(group, P_WREGION);
    u_axi.cfg_rregion = param(group, P_RREGION);
    u_axi.seed = case_seed(group);
    u_axi.seed_valid = 1;
    u_axi.check_addresses = 1;
  endtask

  // The step is held at 0 while PHASE is cleared and the run starts, so the first carry comes a known
  // number of cycles after the step lands.
  task automatic do_begin_run(input int group);
    core_sync();
    u_sink.start_run(group);
    do_reg_write(R_STEP, 32'h0);
    do_reg_write(R_PHASE, 32'h0);
    do_reg_write(R_CTRL, 32'(param(group, P_CTRL)));
    do_reg_write(R_STEP, 32'(param(group, P_STEP)));
  endtask

  task automatic wait_run_done(input int cycles);
    for (int waited = 0; waited < cycles; waited++) begin
      @(negedge clk_core);
      if (u_sink.run_done)
        return;
    end
    fail($sformatf("run did not end within %0d cycles (pair %0d of %0d)", cycles, u_sink.position,
                   u_sink.sequence_length));
  endtask

  task automatic do_end_run(input int cycles);
    wait_run_done(cycles);
    do_wait_status(STATUS_BUSY, 0, 50, "run end");
    do_reg_check(R_CTRL, CTRL_RUN, 32'h0, "RUN after the run's last burst");
    wait_cycles(phase_bins + 8);
    do_reg_write(R_CTRL, 32'h0);
    core_sync();
    u_droop.log_on = 0;
    do_wait_status(STATUS_LOG_BUSY, 0, 50, "logger stop");
  endtask

  task automatic wait_first_edge(input int cycles, output longint at);
    at = -1;
    for (int waited = 0; waited < cycles; waited++) begin
      @(negedge clk_core);
      if (u_sink.edges > 0) begin
        at = u_sink.edge_cycles[0];
        return;
      end
    end
    fail("no burst edge");
  endtask

  task automatic wait_edges(input int count, input int cycles);
    for (int waited = 0; waited < cycles; waited++) begin
      @(negedge clk_core);
      if (u_sink.edges >= count)
        return;
    end
    fail($sformatf("fewer than %0d burst edges", count));
  endtask

  task automatic do_wait_traffic_idle();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      do_reg_read(R_PENDING, data);
      core_sync();
      if (data[23:0] == 0 && u_axi.idle())
        return;
    end
    fail($sformatf("traffic did not drain, PENDING %08h", data));
  endtask

  task automatic do_clear_histogram();
    do_reg_write(R_CLEAR, 32'h3);
    do_wait_status(STATUS_CLEARING, 0, 100, "histogram clear");
    core_sync();
    u_droop.clear_histogram();
    u_droop.clear_accumulators();
  endtask

  task automatic do_check_traffic_counters(input string what);
    do_reg_check(R_WRITES, '1, 32'(u_axi.b_count), {what, ", WRITES"});
    do_reg_check(R_READS, '1, 32'(u_axi.r_bursts), {what, ", READS"});
    do_reg_check(R_ERRORS, '1, {saturated16(u_axi.r_error_beats), saturated16(u_axi.b_errors)}, {what, ", ERRORS"});
    for (int index = 0; index < 4; index++) begin
      do_reg_check(R_SIG0_LO + 16'(8 * index), '1, u_axi.signature[index][31:0], {what, ", signature low"});
      do_reg_check(R_SIG0_LO + 16'(8 * index + 4), '1, u_axi.signature[index][63:32], {what, ", signature high"});
    end
    do_reg_check(R_PENDING, 32'h00FF_FFFF, 32'h0, {what, ", PENDING"});
  endtask

  // Reads every entry that the scoreboard counted and a few that it did not; returns the sum read.
  task automatic do_check_histogram(input int bin_count, input string what, output longint total);
    logic [31:0] data;
    int          zeros;
    int          highs;
    total = 0;
    zeros = 0;
    highs = 0;
    for (int entry = 0; entry < bin_count * buckets; entry++) begin
      core_sync();
      if (u_droop.histogram[entry] != 0 || (zeros < 8 && entry % 7 == 3)) begin
        if (u_droop.histogram[entry] == 0)
          zeros++;
        do_reg_read(R_HISTOGRAM + 16'(8 * entry), data);
        total += longint'(data);
        if (longint'(data) != u_droop.histogram[entry])
          fail($sformatf("%s: histogram bin %0d bucket %0d reads %0d, expected %0d", what, entry / buckets,
                         entry % buckets, data, u_droop.histogram[entry]));
        if (highs < 4 && u_droop.histogram[entry] != 0) begin
          highs++;
          do_reg_check(R_HISTOGRAM + 16'(8 * entry + 4), '1, 32'h0, {what, ", histogram high half"});
        end
      end
    end
  endtask

  task automatic do_check_bins(input int bin_count, input string what);
    core_sync();
    for (int bin_index = 0; bin_index < bin_count; bin_index++)
      do_reg_check(R_BIN0 + 16'(4 * bin_index), '1, 32'(u_droop.accumulators[bin_index]), {what, ", BIN"});
    core_sync();
    do_reg_check(R_DEEPEST, '1, {16'(u_droop.accumulators[u_droop.deepest_bin()]), 16'(u_droop.deepest_bin())},
              {what, ", DEEPEST"});
  endtask


  // REGISTER SERVICE
  // One process makes every register access and every check built from them, because Verilator copies a task
  // with timing into each place that calls it. The tasks below only hand their work to it.
  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_ERROR = 4;
  localparam int OP_WAIT_STATUS = 5;
  localparam int OP_WAIT_DOMAINS = 6;
  localparam int OP_APPLY_WRITES = 7;
  localparam int OP_APPLY_EXPECTS = 8;
  localparam int OP_EXPECT_ERRORS = 9;
  localparam int OP_CHECK_MEMORY = 10;
  localparam int OP_CHECK_EDGES = 11;
  localparam int OP_BEGIN_RUN = 12;
  localparam int OP_END_RUN = 13;
  localparam int OP_TRAFFIC_IDLE = 14;
  localparam int OP_CLEAR_HISTOGRAM = 15;
  localparam int OP_TRAFFIC_COUNTERS = 16;
  localparam int OP_HISTOGRAM = 17;
  localparam int OP_BINS = 18;

  int          service_op = OP_NONE;
  logic [15:0] service_address = '0;
  logic [31:0] service_data = '0;
  logic [31:0] service_mask = '0;
  int          service_number = 0;
  int          service_count = 0;
  bit          service_flag = 0;
  string       service_text = "";
  logic [31:0] service_result = '0;
  longint      service_total = 0;

  task automatic ask(input int op);
    service_op = op;
    wait (service_op == OP_NONE);
  endtask

  initial begin
    forever begin
      wait (service_op != OP_NONE);
      case (service_op)
        OP_WRITE:            do_reg_write(service_address, service_data);
        OP_READ:             do_reg_read(service_address, service_result);
        OP_CHECK:            do_reg_check(service_address, service_mask, service_data, service_text);
        OP_ERROR:            do_expect_error(service_flag, service_address, service_data, service_text);
        OP_WAIT_STATUS:      do_wait_status(service_mask, service_data, service_count, service_text);
        OP_WAIT_DOMAINS:     do_wait_domains(service_data);
        OP_APPLY_WRITES:     do_apply_writes(service_number);
        OP_APPLY_EXPECTS:    do_apply_expects(service_number, service_flag);
        OP_EXPECT_ERRORS:    do_expect_errors(service_number);
        OP_CHECK_MEMORY:     do_check_memory(service_number);
        OP_CHECK_EDGES:      do_check_edges(service_number);
        OP_BEGIN_RUN:        do_begin_run(service_number);
        OP_END_RUN:          do_end_run(service_count);
        OP_TRAFFIC_IDLE:     do_wait_traffic_idle();
        OP_CLEAR_HISTOGRAM:  do_clear_histogram();
        OP_TRAFFIC_COUNTERS: do_check_traffic_counters(service_text);
        OP_HISTOGRAM:        do_check_histogram(service_count, service_text, service_total);
        OP_BINS:             do_check_bins(service_count, service_text);
        default:             fail($sformatf("unknown service %0d", service_op));
      endcase
      service_op = OP_NONE;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    service_address = address;
    service_data = data;
    ask(OP_WRITE);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    service_address = address;
    ask(OP_READ);
    data = service_result;
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    service_address = address;
    service_mask = mask;
    service_data = expected;
    service_text = what;
    ask(OP_CHECK);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    service_flag = write;
    service_address = address;
    service_data = data;
    service_text = what;
    ask(OP_ERROR);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    service_mask = mask;
    service_data = value;
    service_count = reads;
    service_text = what;
    ask(OP_WAIT_STATUS);
  endtask

  task automatic wait_domains(input logic [31:0] value);
    service_data = value;
    ask(OP_WAIT_DOMAINS);
  endtask

  task automatic apply_writes(input int group);
    service_number = group;
    ask(OP_APPLY_WRITES);
  endtask

  task automatic apply_expects(input int group, input bit against_scoreboard);
    service_number = group;
    service_flag = against_scoreboard;
    ask(OP_APPLY_EXPECTS);
  endtask

  task automatic expect_errors(input int group);
    service_number = group;
    ask(OP_EXPECT_ERRORS);
  endtask

  task automatic check_memory(input int group);
    service_number = group;
    ask(OP_CHECK_MEMORY);
  endtask

  task automatic check_edges(input int group);
    service_number = group;
    ask(OP_CHECK_EDGES);
  endtask

  task automatic begin_run(input int group);
    service_number = group;
    ask(OP_BEGIN_RUN);
  endtask

  task automatic end_run(input int cycles);
    service_count = cycles;
    ask(OP_END_RUN);
  endtask

  task automatic wait_traffic_idle();
    ask(OP_TRAFFIC_IDLE);
  endtask

  task automatic clear_histogram();
    ask(OP_CLEAR_HISTOGRAM);
  endtask

  task automatic check_traffic_counters(input string what);
    service_text = what;
    ask(OP_TRAFFIC_COUNTERS);
  endtask

  task automatic check_histogram(input int bin_count, input string what, output longint total);
    service_count = bin_count;
    service_text = what;
    ask(OP_HISTOGRAM);
    total = service_total;
  endtask

  task automatic check_bins(input int bin_count, input string what);
    service_count = bin_count;
    service_text = what;
    ask(OP_BINS);
  endtask

  task automatic bench_start();
    logic [31:0] data;
    u_ahb.align();
    wait_domains(32'h3);
    reg_read(R_ID, data);
    id_waits = u_ahb.last_waits;
    if (data[31:16] != 16'h4E44)
      fail($sformatf("ID reads %08h", data));
    phase_bins = int'(data[15:0]);
    if (phase_bins < 32 || phase_bins > 128 || phase_bins % 2 != 0) begin
      fail($sformatf("PHASE_BINS %0d out of range", phase_bins));
      phase_bins = 64;
    end
    buckets = 512 / phase_bins;
    if (phase_bins != int'(case_words[1]))
      fail($sformatf("the design has %0d bins and the case file %0d; run model/gen_cases.py with phase_bins = %0d",
                     phase_bins, case_words[1], phase_bins));
    core_sync();
    u_droop.phase_bins = phase_bins;
    u_droop.buckets = buckets;
    u_sink.checking = 1;
    u_axi.checking = 1;
    u_ahb.checking = 1;
  endtask

  // TESTS
  `include "nowra_dss_tests.svh"

  // MAIN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;
    hclk_ns = 5.0185 * period_ns;
    if ($value$plusargs("seed=%d", seed)) begin
      u_sink.lfsr = 32'(seed) | 32'h1;
      u_axi.lfsr = mix32(32'(seed)) | 32'h1;
      u_monitor.lfsr = mix32(32'(seed) ^ 32'h5555) | 32'h1;
    end
    foreach (offsets[index]) begin
      offsets[index] = 8'h00;
      ladder[index] = 8'h00;
    end
    if (!load_case(test_name)) begin
      $display("ERROR: no case file %s%s.hex", cases_dir, test_name);
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    fork
      run_core_clocks();
      run_hclk();
      run_watchdog();
    join_none

    // Every functional clock runs while its reset is held, for at least four of its cycles.
    #(40.3 * period_ns);
    core_rst_n = 1'b1;
    #(1.4 * period_ns);
    mem_rst_n = 1'b1;
    @(posedge hclk);
    #(u_ahb.skew_ns);
    ahb_hresetn = 1'b1;

    bench_start();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_mem":    test_reset_mem();
      "reset_ahb":    test_reset_ahb();
      // Sign-off takes twelve runs at most, so the saturating counts follow the AXI test in its run.
      "axi": begin
        test_axi();
        if (!load_case("saturate"))
          fail({"no case file ", cases_dir, "saturate.hex"});
        else
          test_saturate();
      end
      "saturate":     test_saturate();
      "ahb_rules":    test_ahb_rules();
      "sweep":        test_sweep();
      "steer":        test_steer();
      "trip":         test_trip();
      "halving":      test_halving();
      "mask":         test_mask();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    errors += u_sink.errors + u_monitor.errors + u_axi.errors + u_ahb.errors;
    $display("NOTE: test %s, %0d pairs, %0d clk_core cycles", test_name, u_sink.total_pairs, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
