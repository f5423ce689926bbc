--- a/tb/axi_slave_memory.sv
+++ b/tb/axi_slave_memory.sv
@@ -45,10 +45,13 @@
   int           ar_percent = 100;
   int           r_percent = 100;
   int           b_delay = 2;
+  int           r_delay = 2;
   bit           stall_aw = 0;
   bit           stall_ar = 0;
   bit           inject = 0;
   bit           check_addresses = 0;
+  logic [31:0]  slverr_base = '0;      // bursts and beats from here up to slverr_limit answer SLVERR
+  logic [31:0]  slverr_limit = '0;
   int           cfg_length = 0;
   logic [31:0]  cfg_wbase = '0;
   logic [31:0]  cfg_rbase = '0;
@@ -161,6 +164,10 @@
            && outstanding_w == 0 && outstanding_r == 0;
   endfunction
 
+  function automatic logic [1:0] region_response(logic [31:0] address);
+    return address >= slverr_base && address < slverr_limit ? 2'b10 : 2'b00;
+  endfunction
+
   function automatic bit chance(int percent);
     lfsr = lfsr_next(lfsr);
     return int'(lfsr[6:0]) < percent * 128 / 100;
@@ -284,7 +291,7 @@
           if (aw_queue[0].number == w_stall_burst && w_beat == w_stall_beat)
             w_stall_left = w_stall_cycles;
           if (w_beat > aw_queue[0].length) begin
-            response.resp = inject ? write_response(aw_queue[0].address) : 2'b00;
+            response.resp = inject ? write_response(aw_queue[0].address) : region_response(aw_queue[0].address);
             response.due = mem_cycle + b_delay;
             b_queue.push_back(response);
             void'(aw_queue.pop_front());
@@ -308,7 +315,7 @@
         burst.address = araddr;
         burst.length = int'(arlen);
         burst.number = ar_number;
-        burst.ready_at = mem_cycle + 2;
+        burst.ready_at = mem_cycle + r_delay;
         ar_queue.push_back(burst);
         ar_number++;
         outstanding_r++;
@@ -359,7 +366,7 @@
         address = ar_queue[0].address + 32'(32 * r_beat);
         rvalid <= 1'b1;
         rdata <= read_word(address);
-        rresp <= inject ? read_response(address) : 2'b00;
+        rresp <= inject ? read_response(address) : region_response(address);
         rlast <= r_beat == ar_queue[0].length;
       end else begin
         rvalid <= 1'b0;
--- a/tb/nowra_bench_pkg.sv
+++ b/tb/nowra_bench_pkg.sv
@@ -55,6 +55,11 @@
   localparam int P_MASK_FROM       = 41;
   localparam int P_MASK_TO         = 42;
   localparam int P_EXPECT_STATUS   = 43;
+  localparam int P_SLVERR_BASE     = 44;
+  localparam int P_SLVERR_LIMIT    = 45;
+  localparam int P_FILL            = 46;
+  localparam int P_MORE            = 47;
+  localparam int P_WATCHDOG        = 48;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_DROP   = 1;
@@ -179,6 +184,11 @@
     return code == 0 ? 2'b10 : code == 1 ? 2'b11 : 2'b00;
   endfunction
 
+  // A field of DROPPED or ERRORS
+  function automatic logic [15:0] saturated16(longint count);
+    return count > 64'hFFFF ? 16'hFFFF : 16'(count);
+  endfunction
+
   function automatic logic [63:0] signature_step(logic [63:0] signature, logic [63:0] data);
     return {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'h0) ^ data;
   endfunction
--- a/tb/nowra_dss_tb.sv
+++ b/tb/nowra_dss_tb.sv
@@ -178,13 +178,14 @@
     core_cycle <= core_cycle + 1;
 
   // BENCH STATE
+  localparam longint WATCHDOG_CYCLES = 600_000;    // unless the case file gives its own
   string  test_name = "workload";
   string  cases_dir = "tests/cases/";
   int     errors = 0;
   int     phase_bins = 64;
   int     buckets = 8;
   int     id_waits = 0;
-  longint watchdog_cycles = 600_000;
+  longint watchdog_cycles = WATCHDOG_CYCLES;
   logic [7:0] offsets [16];
   logic [7:0] ladder [16];
   logic [15:0] mon_mask = '0;
@@ -220,8 +221,11 @@
     end
   endtask
 
+  // A case file loaded later in the run can move the limit on.
   task automatic run_watchdog();
-    #(watchdog_cycles * period_ns);
+    do
+      #((watchdog_cycles - core_cycle) * period_ns);
+    while (core_cycle < watchdog_cycles);
     $display("ERROR: watchdog after %0d clk_core cycles in test %s", watchdog_cycles, test_name);
     $display("BENCH FAIL watchdog");
     $finish;
@@ -334,6 +338,15 @@
   endtask
 
   // CASE DATA
+  function automatic bit load_case(string name);
+    case_words[0] = '0;
+    $readmemh({cases_dir, name, ".hex"}, case_words);
+    if (case_words[0] != CASE_MAGIC)
+      return 0;
+    watchdog_cycles = core_cycle + case_param(0, P_WATCHDOG, WATCHDOG_CYCLES);
+    return 1;
+  endfunction
+
   task automatic do_apply_writes(input int group);
     int offset;
     int length;
@@ -546,7 +559,7 @@
   task automatic do_check_traffic_counters(input string what);
     do_reg_check(R_WRITES, '1, 32'(u_axi.b_count), {what, ", WRITES"});
     do_reg_check(R_READS, '1, 32'(u_axi.r_bursts), {what, ", READS"});
-    do_reg_check(R_ERRORS, '1, {16'(u_axi.r_error_beats), 16'(u_axi.b_errors)}, {what, ", ERRORS"});
+    do_reg_check(R_ERRORS, '1, {saturated16(u_axi.r_error_beats), saturated16(u_axi.b_errors)}, {what, ", ERRORS"});
     for (int index = 0; index < 4; index++) begin
       do_reg_check(R_SIG0_LO + 16'(8 * index), '1, u_axi.signature[index][31:0], {what, ", signature low"});
       do_reg_check(R_SIG0_LO + 16'(8 * index + 4), '1, u_axi.signature[index][63:32], {what, ", signature high"});
@@ -807,9 +820,7 @@
       offsets[index] = 8'h00;
       ladder[index] = 8'h00;
     end
-    case_words[0] = '0;
-    $readmemh({cases_dir, test_name, ".hex"}, case_words);
-    if (case_words[0] != CASE_MAGIC) begin
+    if (!load_case(test_name)) begin
       $display("ERROR: no case file %s%s.hex", cases_dir, test_name);
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
@@ -837,7 +848,15 @@
       "reset_core":   test_reset_core();
       "reset_mem":    test_reset_mem();
       "reset_ahb":    test_reset_ahb();
-      "axi":          test_axi();
+      // Sign-off takes twelve runs at most, so the saturating counts follow the AXI test in its run.
+      "axi": begin
+        test_axi();
+        if (!load_case("saturate"))
+          fail({"no case file ", cases_dir, "saturate.hex"});
+        else
+          test_saturate();
+      end
+      "saturate":     test_saturate();
       "ahb_rules":    test_ahb_rules();
       "sweep":        test_sweep();
       "steer":        test_steer();
--- a/tb/nowra_dss_tests.svh
+++ b/tb/nowra_dss_tests.svh
@@ -1239,3 +1239,123 @@
     u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
     u_monitor.steady(0);
   endtask
+
+  // SATURATING COUNTS
+  // A request made from now on is dropped unless its burst completes, or it is among the 255 waiting and four
+  // outstanding (260 with the request of the last edge), so the burst edges bound the drops from below.
+  task automatic wait_events(input longint drops, input longint answers, input longint cycles, input string what);
+    longint edges_from;
+    longint writes_from;
+    longint reads_from;
+    longint write_errors_from;
+    longint read_errors_from;
+    longint edges;
+    bit     done;
+    core_sync();
+    edges_from = u_sink.edges;
+    writes_from = u_axi.b_count;
+    reads_from = u_axi.r_bursts;
+    write_errors_from = u_axi.b_errors;
+    read_errors_from = u_axi.r_error_beats;
+    done = 0;
+    for (longint waited = 0; waited < cycles && !done; waited++) begin
+      @(negedge clk_core);
+      edges = u_sink.edges - edges_from - 260;
+      done = edges - (u_axi.b_count - writes_from) >= drops && edges - (u_axi.r_bursts - reads_from) >= drops
+             && u_axi.b_errors - write_errors_from >= answers && u_axi.r_error_beats - read_errors_from >= answers;
+    end
+    if (!done)
+      fail($sformatf("%s: %0d burst edges, %0d B and %0d R errors in %0d cycles", what, u_sink.edges - edges_from,
+                     u_axi.b_errors - write_errors_from, u_axi.r_error_beats - read_errors_from, cycles));
+  endtask
+
+  task automatic test_saturate();
+    logic [31:0] data;
+    longint      asserted;
+    longint      started;
+    longint      fill;
+    longint      more;
+    bit          error;
+
+    if (int'(case_words[1]) != phase_bins)
+      fail($sformatf("the saturation case has %0d bins and the design %0d", case_words[1], phase_bins));
+    apply_writes(0);
+    apply_expects(0, 0);
+    fill = param(1, P_FILL);
+    more = param(1, P_MORE);
+
+    // EVERY FIELD PAST 65,535
+    // A carry in every cycle starts a burst in every cycle, twice as fast as the generator serves requests, so
+    // half of them are dropped and the other half end with SLVERR.
+    apply_writes(1);
+    configure_slave(1);
+    core_sync();
+    u_axi.slverr_base = 32'(param(1, P_SLVERR_BASE));
+    u_axi.slverr_limit = 32'(param(1, P_SLVERR_LIMIT));
+    u_axi.b_delay = 0;
+    u_axi.r_delay = 0;
+    u_sink.cyclic = 1;
+    started = core_cycle;
+    begin_run(1);
+    wait_events(fill, fill, 8 * fill, "first fill");
+    apply_expects(2, 0);
+    wait_events(more, more, 8 * more, "events after the first reading");
+    apply_expects(2, 0);
+
+    // SIG_CLEAR
+    apply_writes(3);
+    wait_traffic_idle();
+    check_traffic_counters("traffic stopped with ERRORS held");
+    apply_writes(4);
+    apply_expects(4, 0);
+
+    // MEMORY RESET IN MID-TRAFFIC
+    // Traffic is switched off during the reset, so that ERRORS and the other counters read 0 after it.
+    apply_writes(5);
+    wait_events(0, fill, 8 * fill, "second fill");
+    apply_expects(2, 0);
+    #(0.37 * period_ns);
+    mem_rst_n = 1'b0;
+    wait_cycles(8);
+    reg_write(R_CTRL, CTRL_RUN);
+    #(0.4 * period_ns);
+    mem_rst_n = 1'b1;
+    u_ahb.align();
+    access(0, R_ERRORS, 32'h0, data, error);
+    if (!error && data != 32'h0)
+      fail($sformatf("ERRORS reads %08h in the first cycle after the memory reset", data));
+    wait_domains(32'h3);
+    apply_expects(6, 0);
+    check_traffic_counters("after the memory reset");
+
+    // CORE RESET IN MID-TRAFFIC
+    apply_writes(7);
+    configure_slave(1);
+    wait_events(more, more, 8 * more, "traffic before the core reset");
+    #(0.37 * period_ns);
+    core_rst_n = 1'b0;
+    asserted = core_cycle;
+    core_sync();
+    u_sink.core_reset(asserted);
+    u_axi.no_new_after = asserted + 3 + 8;
+    wait_cycles(6);
+    core_sync();
+    u_droop.core_reset();
+    clear_shadows();
+    u_ahb.align();
+    core_rst_n = 1'b1;
+    access(0, R_DROPPED, 32'h0, data, error);
+    if (!error && data != 32'h0)
+      fail($sformatf("DROPPED reads %08h in the first cycle after the core reset", data));
+    wait_domains(32'h3);
+    apply_expects(8, 0);
+    wait_traffic_idle();
+    check_traffic_counters("bursts finished after the core reset");
+    core_sync();
+    u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
+    u_axi.slverr_limit = '0;
+    u_axi.b_delay = 2;
+    u_axi.r_delay = 2;
+    u_sink.cyclic = 0;
+    info($sformatf("saturating counts: %0d clk_core cycles", core_cycle - started));
+  endtask
--- a/tb/vector_sink.sv
+++ b/tb/vector_sink.sv
@@ -16,6 +16,7 @@
   bit          strict_bursts = 0;      // vec_ready high: a burst must not pause
   bit          trip_possible = 0;      // a pause or a withdrawal ends the burst
   bit          hold_low = 0;
+  bit          cyclic = 0;             // a ring run: the sequence starts again after its last pair
   logic [31:0] lfsr = 32'h1;
 
   // RUN
@@ -241,6 +242,8 @@
               if (stop_after_burst) begin
                 stop_after_burst = 0;
                 position = sequence_length - 1;
+              end else if (cyclic && position == sequence_length - 1) begin
+                position = -1;
               end
               if (restart_after_burst) begin
                 restart_after_burst = 0;
