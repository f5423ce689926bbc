  // BACKGROUND TRANSFER, FOR RESETS THAT MEET ONE
  logic [31:0] background_data;
  bit          background_error;
  bit          background_aborted;
  bit          background_done;

  task automatic background_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    background_done = 0;
    fork
      begin
        u_ahb.transfer(write, address, wdata, 3'd2, background_data, background_error, background_aborted);
        background_done = 1;
      end
    join_none
  endtask

  // Drives ahb_hresetn low a number of cycles into the wait states of the transfer now open, and waits for
  // the transfer to give up.
  task automatic ahb_reset_during_transfer(input int into, input int cycles);
    wait (u_ahb.in_data_phase);
    repeat (into) @(posedge hclk);
    #(u_ahb.skew_ns);
    ahb_hresetn = 1'b0;
    wait (background_done);
    if (!background_aborted)
      info("the transfer ended before ahb_hresetn fell");
    repeat (cycles) @(posedge hclk);
    #(u_ahb.skew_ns);
  endtask

  function automatic longint next_edge(longint after, int spacing);
    longint at;
    at = u_sink.last_edge;
    while (at <= after)
      at += spacing;
    return at;
  endfunction

  function automatic longint first_low(longint from, longint limit);
    for (longint at = from; at <= limit; at++)
      if (!u_sink.valid_history[at[7:0]])
        return at;
    return -1;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint total;
    longint first_edge;
    longint due;
    longint shot;
    longint low;
    int     steer_latency;
    int     trip_latency;
    int     spacing;
    bit     moved;
    real    issue_rate;
    real    write_rate;
    real    read_rate;
    real    update_rate;
    real    started_ns;
    real    ended_ns;

    apply_writes(0);
    apply_expects(0, 0);
    clear_histogram();

    // SUSTAINED RUN
    apply_writes(1);
    configure_slave(1);
    core_sync();
    u_axi.measuring = 1;
    u_sink.strict_bursts = 1;
    u_monitor.use_window(1, param(1, P_DEFAULT_DROOP), 0, 0);
    u_monitor.noise = param(1, P_NOISE);
    u_droop.log_on = 1;
    started_ns = $realtime;
    begin_run(1);
    end_run(param(1, P_BURSTS) * param(1, P_SPACING) * 2 + 4000);
    wait_traffic_idle();
    ended_ns = $realtime;
    core_sync();
    u_axi.measuring = 0;
    u_sink.strict_bursts = 0;
    u_monitor.steady(param(1, P_DEFAULT_DROOP));
    apply_expects(1, 0);
    check_memory(1);
    check_traffic_counters("sustained run");
    core_sync();
    for (int index = 1; index < u_sink.edge_cycles.size(); index++)
      if (u_sink.edge_cycles[index] - u_sink.edge_cycles[index - 1] > param(1, P_SPACING) + 1) begin
        fail($sformatf("burst %0d came %0d cycles after the one before, so a carry was missed", index,
                       u_sink.edge_cycles[index] - u_sink.edge_cycles[index - 1]));
        break;
      end
    check_histogram(phase_bins, "sustained run", total);
    check_bins(phase_bins, "sustained run");

    core_sync();
    issue_rate = u_sink.burst_cycles > 0 ? real'(u_sink.burst_pairs) / real'(u_sink.burst_cycles) : 0.0;
    write_rate = u_axi.w_measured > 0 ? real'(u_axi.w_measured) / real'(u_axi.w_last - u_axi.w_first + 1) : 0.0;
    read_rate = u_axi.r_measured > 0 ? real'(u_axi.r_measured) / real'(u_axi.r_last - u_axi.r_first + 1) : 0.0;
    update_rate = u_droop.logged > 0 ? real'(total) / real'(u_droop.logged) : 0.0;
    info($sformatf("%0d pairs in %0d burst cycles, %0d W beats in %0d and %0d R beats in %0d clk_mem cycles",
                   u_sink.burst_pairs, u_sink.burst_cycles, u_axi.w_measured, u_axi.w_last - u_axi.w_first + 1,
                   u_axi.r_measured, u_axi.r_last - u_axi.r_first + 1));
    info($sformatf("%0d histogram counts read back over %0d cycles in bins", total, u_droop.logged));

    // STEERING PATH: one late vote a known number of cycles before a due carry
    apply_writes(2);
    core_sync();
    u_monitor.steady(0);
    spacing = param(2, P_SPACING);
    steer_latency = -1;
    for (int lead = param(2, P_LEAD_FIRST); lead <= param(2, P_LEAD_LAST); lead++) begin
      begin_run(2);
      wait_first_edge(4000, first_edge);
      due = first_edge + 3 * spacing;
      core_sync();
      if (core_cycle + 2 >= due - lead)
        fail("no time left to place the steering vote");
      u_monitor.shoot(due - lead, 1);
      wait_edges(4, 8 * spacing);
      core_sync();
      moved = u_sink.edge_cycles[3] == due + 1;
      if (u_sink.edge_cycles[1] != first_edge + spacing || u_sink.edge_cycles[2] != first_edge + 2 * spacing
          || (u_sink.edge_cycles[3] != due && !moved))
        fail($sformatf("steering trial: edges at %0d, %0d, %0d after the first", u_sink.edge_cycles[1] - first_edge,
                       u_sink.edge_cycles[2] - first_edge, u_sink.edge_cycles[3] - first_edge));
      if (moved)
        info($sformatf("a vote %0d cycles before a due edge moves it", lead));
      else
        info($sformatf("a vote %0d cycles before a due edge does not move it", lead));
      if (moved && steer_latency < 0)
        steer_latency = lead;
      if (!moved && steer_latency >= 0)
        fail("an earlier vote failed to move the edge that a later one moved");
      end_run(20 * spacing);
    end
    if (steer_latency != param(2, P_STEER_LATENCY))
      fail($sformatf("steering path takes %0d cycles from code to burst, the note gives %0d", steer_latency,
                     param(2, P_STEER_LATENCY)));

    // TRIP PATH: a code at the trip level in the second cycle of a burst
    apply_writes(3);
    core_sync();
    u_sink.trip_possible = 1;
    begin_run(3);
    wait_first_edge(4000, first_edge);
    shot = first_edge + param(3, P_SPACING) + 1;
    core_sync();
    u_monitor.shoot(shot, param(3, P_TRIP_LEVEL));
    wait_cycles(int'(shot - core_cycle) + 16);
    core_sync();
    low = first_low(shot, shot + 14);
    trip_latency = low < 0 ? 99 : int'(low - shot);
    if (trip_latency != param(3, P_TRIP_LATENCY))
      fail($sformatf("trip path removes vec_valid %0d cycles after the code, the note gives %0d", trip_latency,
                     param(3, P_TRIP_LATENCY)));
    reg_check(R_STATUS, STATUS_TRIPPED, STATUS_TRIPPED, "trip trial");
    reg_write(R_STATUS, STATUS_TRIPPED);
    end_run(20 * param(3, P_SPACING));
    core_sync();
    u_sink.trip_possible = 0;

    $display("FIGURE issue_pairs_per_cycle %0.4f", issue_rate);
    $display("FIGURE axi_write_beats_per_cycle %0.4f", write_rate);
    $display("FIGURE axi_read_beats_per_cycle %0.4f", read_rate);
    $display("FIGURE hist_updates_per_cycle %0.4f", update_rate);
    $display("FIGURE droop_to_gate_cycles %0d", steer_latency > trip_latency ? steer_latency : trip_latency);
    $display("FIGURE workload_start_ns %0.1f", started_ns);
    $display("FIGURE workload_end_ns %0.1f", ended_ns);
    info($sformatf("steering path %0d cycles, trip path %0d cycles", steer_latency, trip_latency));
  endtask

  // VECTOR BACK-PRESSURE
  task automatic test_backpressure();
    apply_writes(0);
    apply_expects(0, 0);
    apply_writes(1);
    begin_run(1);
    end_run(60_000);
    apply_expects(1, 0);
    core_sync();
    if (u_sink.pairs != param(1, P_PAIRS) || u_sink.edges != param(1, P_BURSTS))
      fail($sformatf("%0d pairs in %0d bursts, the model gives %0d in %0d", u_sink.pairs, u_sink.edges,
                     param(1, P_PAIRS), param(1, P_BURSTS)));
    if (u_sink.truncations != 0)
      fail("a burst ended early");
    info($sformatf("%0d cycles with a pair held by vec_ready low", u_sink.stalls));
    if (u_sink.stalls < longint'(param(1, P_PAIRS)) / 2)
      fail("too few stalls for a back-pressure run");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    longint      total;
    longint      asserted;
    real         released_ns;
    real         asked_ns;
    logic [31:0] data;
    bit          first_error;
    bit          error;
    bit          seen;

    apply_writes(0);
    apply_expects(0, 0);
    clear_histogram();

    // LOGGING RUN BEFORE THE RESET
    apply_writes(1);
    core_sync();
    u_monitor.use_window(1, param(1, P_DEFAULT_DROOP), 0, 0);
    u_droop.log_on = 1;
    begin_run(1);
    end_run(param(1, P_BURSTS) * param(1, P_SPACING) + 4000);
    core_sync();
    u_monitor.steady(param(1, P_DEFAULT_DROOP));

    // RESET DURING A BURST AND A WRITE BURST
    apply_writes(2);
    configure_slave(2);
    begin_run(2);
    seen = 0;
    for (int waited = 0; waited < 20_000 && !seen; waited++) begin
      @(negedge clk_core);
      seen = u_sink.edges >= param(2, P_RESET_AFTER) && vec_valid && u_axi.aw_queue.size() > 0 && u_axi.w_beat >= 2;
    end
    if (!seen)
      fail("no cycle with a burst and a write burst both open");
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
    asserted = core_cycle;
    core_sync();
    u_sink.core_reset(asserted);
    u_axi.no_new_after = asserted + 3 + 8;
    wait_cycles(6);
    core_sync();
    u_droop.core_reset();
    clear_shadows();
    reg_check(R_DOMAINS, 32'h3, 32'h2, "DOMAINS during the core reset");
    expect_error(0, R_STEP, 32'h0, "core register during the core reset");
    expect_error(1, R_TRIP_LEVEL, 32'h10, "core register write during the core reset");
    expect_error(0, R_DESCRIPTOR, 32'h0, "descriptor during the core reset");

    // RELEASE, WITH A WRITE IN THE FIRST hclk CYCLE AFTER IT
    u_ahb.align();
    core_rst_n = 1'b1;
    released_ns = $realtime;
    access(1, R_STEER, 32'h0003_0205, data, first_error);
    if (first_error)
      info("write in the first cycle after the core reset was refused");
    else
      info("write in the first cycle after the core reset was taken");
    seen = 0;
    for (int attempt = 0; attempt < 20 && !seen; attempt++) begin
      asked_ns = $realtime;
      reg_read(R_DOMAINS, data);
      seen = data[0];
      if (!seen && asked_ns > released_ns + 2.0 * period_ns + 5.0 * hclk_ns)
        fail("DOMAINS bit 0 still 0 more than 4 hclk cycles after the core domain left reset");
    end
    reg_read(R_STEER, data);
    if (!first_error && data != 32'h0003_0205)
      fail("a write that ended with OKAY after the core reset was lost");
    if (first_error && data != 32'h0003_0205 && data != 32'h0)
      fail($sformatf("STEER reads %08h after a write that ended with ERROR", data));
    apply_expects(3, 0);
    check_histogram(phase_bins, "histogram kept across the core reset", total);
    wait_traffic_idle();
    check_traffic_counters("after the core reset");

    // SECOND RUN OF THE SAME TABLE
    core_sync();
    u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
    apply_writes(4);
    configure_slave(4);
    begin_run(4);
    end_run(param(4, P_BURSTS) * param(4, P_SPACING) * 2 + 4000);
    wait_traffic_idle();
    apply_expects(4, 0);
    check_traffic_counters("second run");
  endtask

  // MEMORY RESET
  task automatic test_reset_mem();
    longint      first_edge;
    longint      release_edge;
    longint      normal;
    longint      after;
    real         released_ns;
    real         asked_ns;
    logic [31:0] data;
    bit          first_error;
    bit          seen;
    int          spacing;

    apply_writes(0);
    apply_expects(0, 0);
    apply_writes(1);
    configure_slave(1);
    core_sync();
    u_axi.aw_starts.delete();
    begin_run(1);
    wait_first_edge(4000, first_edge);
    spacing = param(1, P_SPACING);
    wait_cycles(spacing);
    core_sync();
    normal = u_axi.aw_starts.size() > 0 ? u_axi.aw_starts[0] - first_edge : -1;
    info($sformatf("first AW %0d clk_core cycles after the first burst edge", normal));
    if (normal < 0)
      fail("no AW after the first burst edge");

    // RESET WITH A WRITE BURST OPEN AND A READ OUTSTANDING
    seen = 0;
    for (int waited = 0; waited < 20_000 && !seen; waited++) begin
      @(negedge clk_core);
      seen = u_sink.edges >= param(1, P_RESET_AFTER) && u_axi.aw_queue.size() > 0 && u_axi.w_beat >= 1
             && u_axi.outstanding_r > 0;
    end
    if (!seen)
      fail("no cycle with a write burst open and a read outstanding");
    #(0.37 * period_ns);
    mem_rst_n = 1'b0;
    wait_cycles(8);
    reg_check(R_DOMAINS, 32'h3, 32'h1, "DOMAINS during the memory reset");
    expect_error(0, R_WRITES, 32'h0, "memory register during the memory reset");
    expect_error(1, R_TRAFFIC, 32'h3, "memory register write during the memory reset");

    // RELEASE SO THAT A BURST EDGE FOLLOWS THE DOMAIN OUT OF RESET
    core_sync();
    release_edge = next_edge(core_cycle + 12, spacing);
    while (core_cycle < release_edge - 7)
      @(negedge clk_core);
    u_axi.cfg_length = 0;
    u_axi.cfg_wbase = '0;
    u_axi.cfg_rbase = '0;
    u_axi.cfg_wregion = 0;
    u_axi.cfg_rregion = 0;
    u_axi.aw_starts.delete();
    u_axi.ar_starts.delete();
    #(0.4 * period_ns);
    mem_rst_n = 1'b1;
    released_ns = $realtime;
    u_ahb.align();
    access(0, R_TRAFFIC, 32'h0, data, first_error);
    if (first_error)
      info("read in the first cycle after the memory reset was refused");
    else
      info("read in the first cycle after the memory reset was answered");
    if (!first_error && data != 32'h0)
      fail($sformatf("TRAFFIC reads %08h right after the memory reset", data));
    seen = 0;
    for (int attempt = 0; attempt < 20 && !seen; attempt++) begin
      asked_ns = $realtime;
      reg_read(R_DOMAINS, data);
      seen = data[1];
      if (!seen && asked_ns > released_ns + 4.0 * period_ns + 5.0 * hclk_ns)
        fail("DOMAINS bit 1 still 0 long after the memory domain left reset");
    end
    core_sync();
    after = -1;
    foreach (u_axi.aw_starts[index])
      if (after < 0 && u_axi.aw_starts[index] >= release_edge)
        after = u_axi.aw_starts[index] - release_edge;
    info($sformatf("first AW %0d clk_core cycles after the first burst edge after the reset", after));
    if (after < 0 || after > normal)
      fail("the first request after the memory reset did not start its burst as promptly as in normal operation");
    apply_expects(2, 0);

    end_run(param(1, P_BURSTS) * spacing * 2 + 4000);
    wait_traffic_idle();
    check_traffic_counters("after the memory reset");
    reg_check(R_DROPPED, '1, 32'h0, "requests lost in the memory reset are not counted");

    // SECOND RUN WITH THE TRAFFIC REGISTERS WRITTEN AGAIN
    apply_writes(3);
    configure_slave(3);
    begin_run(3);
    end_run(param(3, P_BURSTS) * spacing * 2 + 4000);
    wait_traffic_idle();
    check_traffic_counters("second run");
  endtask

  // AHB RESET
  task automatic test_reset_ahb();
    longint      total;
    logic [31:0] data;
    bit          error;
    bit          aborted;

    apply_writes(0);
    apply_expects(0, 0);
    clear_histogram();
    apply_writes(1);
    configure_slave(1);
    core_sync();
    u_monitor.use_window(1, param(1, P_DEFAULT_DROOP), 0, 0);
    u_monitor.noise = param(1, P_NOISE);
    u_droop.log_on = 1;
    u_sink.strict_bursts = 1;
    begin_run(1);
    wait_edges(10, 4000);

    // RESET DURING A CORE-REGISTER READ, THEN A WRITE IN THE FIRST CYCLE AFTER IT
    background_transfer(0, R_STEP, 32'h0);
    ahb_reset_during_transfer(2, 5);
    ahb_hresetn = 1'b1;
    u_ahb.transfer(1, R_STEER, 32'h0004_0306, 3'd2, data, error, aborted);
    if (error || aborted)
      fail("write in the first cycle after ahb_hresetn rose did not end with OKAY");
    if (u_ahb.last_waits < 2)
      fail($sformatf("write in the first cycle after ahb_hresetn rose took %0d wait states, not at least 2",
                     u_ahb.last_waits));
    reg_check(R_STEER, '1, 32'h0004_0306, "write in the first cycle after ahb_hresetn rose");

    // RESET DURING A MEMORY-REGISTER WRITE, THEN A READ IN THE FIRST CYCLE AFTER IT
    wait_edges(30, 4000);
    background_transfer(1, R_REGION, 32'((param(1, P_RREGION) << 16) | param(1, P_WREGION)));
    ahb_reset_during_transfer(2, 6);
    ahb_hresetn = 1'b1;
    u_ahb.transfer(0, R_ID, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted || data != (32'h4E44_0000 | 32'(phase_bins)))
      fail($sformatf("ID read in the first cycle after ahb_hresetn rose gave %08h", data));
    if (u_ahb.last_waits < 2 || u_ahb.last_waits > 2 + id_waits)
      fail($sformatf("ID read in the first cycle after ahb_hresetn rose took %0d wait states", u_ahb.last_waits));
    reg_check(R_DOMAINS, '1, 32'h3, "core and memory domains kept running");

    // RESET IN THE FIRST WAIT STATE OF A MEMORY-REGISTER READ
    background_transfer(0, R_WBASE, 32'h0);
    ahb_reset_during_transfer(0, 4);
    ahb_hresetn = 1'b1;
    u_ahb.transfer(0, R_RBASE, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted || data != 32'(param(1, P_RBASE)))
      fail($sformatf("RBASE read in the first cycle after ahb_hresetn rose gave %08h", data));

    // BOTH BRIDGES ANSWER AS BEFORE
    reg_check(R_REGION, '1, 32'((param(1, P_RREGION) << 16) | param(1, P_WREGION)), "REGION after an abandoned write");
    reg_check(R_TRAFFIC, '1, 32'(param(1, P_LENGTH)), "TRAFFIC after the AHB resets");
    reg_check(R_WBASE, '1, 32'(param(1, P_WBASE)), "WBASE after the AHB resets");
    reg_check(R_RBASE, '1, 32'(param(1, P_RBASE)), "RBASE after the AHB resets");
    reg_check(R_START, '1, 32'h0, "START after the AHB resets");
    reg_check(R_STEER, '1, 32'h0004_0306, "STEER after the AHB resets");

    end_run(param(1, P_BURSTS) * param(1, P_SPACING) * 2 + 4000);
    wait_traffic_idle();
    core_sync();
    u_sink.strict_bursts = 0;
    apply_expects(1, 0);
    check_edges(1);
    check_histogram(phase_bins, "logging across AHB resets", total);
    check_bins(phase_bins, "logging across AHB resets");
  endtask

  // AXI STALLS, ERRORS AND RESETS
  task automatic test_axi();
    logic [255:0] kept [int unsigned];
    logic [31:0]  pending;
    logic [31:0]  dropped;
    longint       asserted;
    int           offset;
    int           length;
    int           requests;
    bit           seen;

    apply_writes(0);
    apply_expects(0, 0);

    // PASS 1
    apply_writes(1);
    configure_slave(1);
    core_sync();
    u_axi.inject = param(1, P_INJECT) != 0;
    u_axi.aw_percent = 60;
    u_axi.w_percent = 70;
    u_axi.ar_percent = 60;
    u_axi.r_percent = 70;
    u_axi.b_delay = 3;
    u_axi.w_stall_burst = 2;
    u_axi.w_stall_beat = 3;
    u_axi.w_stall_cycles = 20;
    u_axi.aw_during_stall = 0;
    begin_run(1);
    end_run(param(1, P_BURSTS) * param(1, P_SPACING) * 4 + 4000);
    wait_traffic_idle();
    apply_expects(1, 0);
    check_memory(1);
    check_traffic_counters("pass 1");
    core_sync();
    if (u_axi.aw_during_stall == 0)
      fail("no AW was issued while wready was held low");
    void'(case_find(S_MEMORY, 1, offset, length));
    for (int beat = 0; beat < int'(case_words[offset + 1]); beat++)
      kept[beat] = u_axi.memory[(case_words[offset] + 32'(32 * beat)) >> 5];
    u_axi.erase(case_words[offset], int'(case_words[offset + 1]));

    // PASS 2, SAME TABLE, OTHER STALLS
    u_axi.lfsr = 32'hC0FF_EE11;
    u_axi.aw_percent = 40;
    u_axi.w_percent = 50;
    u_axi.ar_percent = 45;
    u_axi.r_percent = 55;
    u_axi.b_delay = 6;
    u_axi.w_stall_burst = param(1, P_WRITE_BURSTS) + 5;
    u_axi.w_stall_beat = 6;
    u_axi.w_stall_cycles = 25;
    apply_writes(2);
    configure_slave(2);
    begin_run(2);
    end_run(param(2, P_BURSTS) * param(2, P_SPACING) * 4 + 4000);
    wait_traffic_idle();
    apply_expects(2, 0);
    check_memory(2);
    check_traffic_counters("pass 2");
    core_sync();
    foreach (kept[beat])
      if (u_axi.memory[(case_words[offset] + 32'(32 * beat)) >> 5] != kept[beat]) begin
        fail($sformatf("beat %0d of the write region differs between the two passes", beat));
        break;
      end

    // CORE RESET FIVE BEATS INTO A WRITE BURST
    core_sync();
    u_axi.inject = 0;
    u_axi.aw_percent = 100;
    u_axi.ar_percent = 100;
    u_axi.r_percent = 100;
    u_axi.w_percent = 50;
    u_axi.b_delay = 2;
    u_axi.w_stall_burst = -1;
    apply_writes(3);
    configure_slave(3);
    begin_run(3);
    seen = 0;
    for (int waited = 0; waited < 20_000 && !seen; waited++) begin
      @(negedge clk_core);
      seen = u_sink.edges >= 4 && u_axi.aw_queue.size() > 0 && u_axi.w_beat == 5;
    end
    if (!seen)
      fail("no write burst reached its fifth beat");
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
    asserted = core_cycle;
    core_sync();
    u_sink.core_reset(asserted);
    u_axi.no_new_after = asserted + 3 + 8;
    wait_cycles(40);
    core_sync();
    u_droop.core_reset();
    clear_shadows();
    #(0.37 * period_ns);
    core_rst_n = 1'b1;
    u_ahb.align();
    wait_domains(32'h3);
    wait_traffic_idle();
    check_traffic_counters("bursts finished after the core reset");
    core_sync();
    u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
    apply_writes(3);
    begin_run(3);
    end_run(param(3, P_BURSTS) * param(3, P_SPACING) * 4 + 4000);
    wait_traffic_idle();
    check_traffic_counters("run after the core reset");

    // REQUESTS OVER 255 ARE DROPPED
    core_sync();
    u_axi.w_percent = 100;
    apply_writes(4);
    configure_slave(4);
    core_sync();
    u_axi.stall_aw = 1;
    u_axi.stall_ar = 1;
    begin_run(4);
    wait_run_done(param(4, P_BURSTS) * param(4, P_SPACING) * 2 + 4000);
    wait_status(STATUS_BUSY, 0, 50, "run against a stalled slave");
    reg_read(R_PENDING, pending);
    reg_read(R_DROPPED, dropped);
    requests = param(4, P_BURSTS);
    info($sformatf("PENDING %08h, DROPPED %08h after %0d requests of each kind", pending, dropped, requests));
    if (pending[7:0] != 8'd255 || pending[15:8] != 8'd255)
      fail($sformatf("PENDING %08h, expected 255 requests of each kind waiting", pending));
    if (int'(dropped[15:0]) + int'(pending[7:0]) + int'(pending[19:16]) != requests)
      fail("write requests made, waiting, started and dropped do not add up");
    if (int'(dropped[31:16]) + int'(pending[15:8]) + int'(pending[23:20]) != requests)
      fail("read requests made, waiting, started and dropped do not add up");
    core_sync();
    u_axi.stall_aw = 0;
    u_axi.stall_ar = 0;
    reg_write(R_CTRL, 32'h0);
    wait_traffic_idle();
    check_traffic_counters("after the dropped requests");
    core_sync();
    if (u_axi.b_count != requests - int'(dropped[15:0]) || u_axi.r_bursts != requests - int'(dropped[31:16]))
      fail("the bursts done differ from the requests kept");
  endtask

  // AHB RULES
  task automatic test_ahb_rules();
    longint      total;
    logic [31:0] data;
    logic [31:0] old [4];
    logic [31:0] kept [4];
    logic [15:0] base;
    logic [15:0] other;
    bit          error;
    bit          aborted;
    int          spacing;

    apply_expects(1, 0);
    u_ahb.quiet_transfers(2'b00, 4);
    u_ahb.quiet_transfers(2'b01, 4);
    u_ahb.unselected_write(R_START, 32'h55);
    reg_check(R_START, '1, 32'h0, "write with HSEL low");

    // SIZES AND ALIGNMENT
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      u_ahb.transfer(1, R_START, 32'hAA, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("write of size %0d ended with OKAY", size));
      u_ahb.transfer(0, R_START, 32'h0, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("read of size %0d ended with OKAY", size));
    end
    reg_check(R_START, '1, 32'h0, "writes of the wrong size");
    expect_error(1, R_START + 16'd1, 32'hAA, "unaligned word");
    expect_error(0, R_START + 16'd2, 32'h0, "unaligned word");
    expect_errors(4);

    // RESERVED BITS
    apply_writes(2);
    apply_expects(2, 0);
    apply_writes(3);
    apply_writes(7);
    apply_expects(7, 0);
    reg_write(R_STEP, 32'h0);
    reg_write(R_PHASE, 32'h0);
    reg_write(R_STATUS, 32'hFFFF_FFFF);
    reg_check(R_STATUS, '1, 32'h0, "STATUS after writing ones");
    reg_check(R_CLEAR, '1, 32'h0, "CLEAR reads 0");
    reg_check(R_SIG_CLEAR, '1, 32'h0, "SIG_CLEAR reads 0");

    // SET-UP, THEN TABLE WRITES HELD UNTIL THE LAST WORD
    apply_writes(0);
    apply_expects(0, 0);
    base = R_PATTERN + 16'h1000 + 16'(16 * 8'h80);
    for (int word = 0; word < 4; word++)
      reg_read(base + 16'(4 * word), old[word]);
    for (int word = 0; word < 3; word++)
      reg_write(base + 16'(4 * word), ~old[word]);
    reg_check(base, '1, old[0], "pattern entry before its last word");
    reg_write(base + 16'd12, ~old[3]);
    for (int word = 0; word < 4; word++)
      reg_check(base + 16'(4 * word), '1, ~old[word], "pattern entry after its last word");
    for (int word = 0; word < 4; word++)
      reg_write(base + 16'(4 * word), old[word]);

    // The held words are shared by every entry and lane: the last word of another entry takes them.
    other = R_PATTERN + 16'h2000;
    for (int word = 0; word < 4; word++)
      reg_read(other + 16'(4 * word), kept[word]);
    for (int word = 0; word < 3; word++)
      reg_write(base + 16'(4 * word), 32'h5A00_0000 | 32'(word));
    reg_write(other + 16'd12, 32'h5A00_0003);
    for (int word = 0; word < 4; word++)
      reg_check(other + 16'(4 * word), '1, 32'h5A00_0000 | 32'(word), "entry written with held words of another");
    for (int word = 0; word < 4; word++)
      reg_check(base + 16'(4 * word), '1, old[word], "entry whose words were held for another");
    for (int word = 0; word < 4; word++)
      reg_write(other + 16'(4 * word), kept[word]);
    base = R_DESCRIPTOR + 16'd8;
    reg_read(base, old[0]);
    reg_read(base + 16'd4, old[1]);
    reg_write(base, ~old[0]);
    reg_check(base, '1, old[0], "descriptor before its high word");
    reg_write(base + 16'd4, old[1]);
    reg_check(base, '1, ~old[0], "descriptor after its high word");
    reg_write(base, old[0]);
    reg_write(base + 16'd4, old[1]);
    reg_read(R_DESCRIPTOR, kept[0]);
    reg_read(R_DESCRIPTOR + 16'd4, kept[1]);
    reg_write(base, 32'h0F0F_0F0F);
    reg_write(R_DESCRIPTOR + 16'd4, kept[1]);
    reg_check(R_DESCRIPTOR, '1, 32'h0F0F_0F0F, "descriptor written with the held word of another");
    reg_write(R_DESCRIPTOR, kept[0]);
    reg_write(R_DESCRIPTOR + 16'd4, kept[1]);

    // HISTOGRAM CLEAR
    reg_write(R_CLEAR, 32'h1);
    reg_check(R_STATUS, STATUS_CLEARING, STATUS_CLEARING, "CLEARING during the clear");
    expect_error(0, R_HISTOGRAM + 16'd72, 32'h0, "histogram read during the clear");
    wait_status(STATUS_CLEARING, 0, 100, "histogram clear");
    reg_check(R_HISTOGRAM + 16'd72, '1, 32'h0, "histogram entry after the clear");
    core_sync();
    u_droop.clear_histogram();

    // A RUN LOCKS THE TABLES, AND A RUNNING LOGGER LOCKS THE HISTOGRAM
    apply_writes(5);
    core_sync();
    u_monitor.use_window(5, param(5, P_DEFAULT_DROOP), 0, 0);
    u_droop.log_on = 1;
    begin_run(5);
    wait_edges(2, 4000);
    reg_check(R_STATUS, STATUS_BUSY | STATUS_LOG_BUSY, STATUS_BUSY | STATUS_LOG_BUSY, "STATUS during a logging run");
    expect_error(1, R_DESCRIPTOR, 32'h1234, "descriptor write during a run");
    expect_error(1, R_DESCRIPTOR + 16'd4, 32'h5678, "descriptor write during a run");
    expect_error(0, R_DESCRIPTOR, 32'h0, "descriptor read during a run");
    for (int word = 0; word < 4; word++)
      expect_error(1, R_PATTERN + 16'(4 * word), 32'hDEAD_0000 | 32'(word), "pattern write during a run");
    expect_error(0, R_PATTERN + 16'h3808, 32'h0, "pattern read during a run");
    expect_error(0, R_HISTOGRAM + 16'd160, 32'h0, "histogram read while the logger runs");
    expect_error(1, R_CLEAR, 32'h1, "histogram clear while the logger runs");
    wait_run_done(param(5, P_BURSTS) * param(5, P_SPACING) + 4000);
    wait_status(STATUS_BUSY, 0, 50, "run end");
    expect_error(0, R_HISTOGRAM, 32'h0, "histogram read with LOG_EN set after the run");
    expect_error(1, R_CLEAR, 32'h1, "histogram clear with LOG_EN set after the run");
    wait_cycles(phase_bins + 8);
    reg_write(R_CTRL, 32'h0);
    core_sync();
    u_droop.log_on = 0;
    wait_status(STATUS_LOG_BUSY, 0, 50, "logger stop");
    check_histogram(phase_bins, "histogram after refused clears", total);
    check_bins(phase_bins, "bins after the run");
    apply_expects(5, 0);

    // RUN CLEARED DURING A BURST ENDS THE RUN AFTER THAT BURST
    apply_writes(8);
    begin_run(8);
    wait_edges(2, 4000);
    core_sync();
    u_sink.stop_after_burst = 1;
    reg_write(R_CTRL, 32'h0);
    wait_run_done(2 * param(8, P_SPACING));
    wait_status(STATUS_BUSY, 0, 50, "run after RUN was cleared");
    wait_cycles(3 * param(8, P_SPACING));
    core_sync();
    if (u_sink.edges != 2)
      fail($sformatf("%0d bursts after RUN was cleared in the second", u_sink.edges));

    // RUN SET AGAIN DURING THE LAST BURST STARTS A NEW RUN AFTER IT
    begin_run(8);
    wait_edges(2, 4000);
    core_sync();
    u_sink.restart_after_burst = 1;
    reg_write(R_CTRL, 32'h0);
    reg_write(R_CTRL, CTRL_RUN);
    end_run(8 * param(8, P_SPACING));
    core_sync();
    if (u_sink.edges != 2 + param(8, P_BURSTS))
      fail($sformatf("%0d bursts where RUN was set again during the second, expected %0d", u_sink.edges,
                     2 + param(8, P_BURSTS)));

    // RUN CLEARED IN EVERY CYCLE OF THE BURST PERIOD
    // The ring changes descriptor at every burst. Each trial clears RUN from an hclk edge one cycle later in
    // the burst period, so that the clear lands in every cycle of it, the one in which the ring fetches its next
    // descriptor included. The crossing can take a cycle more or less from trial to trial, so two trials more
    // than the period close any gap. The run after each clear must still begin at START.
    spacing = param(9, P_SPACING);
    for (int phase = 0; phase < spacing + 2; phase++) begin
      apply_writes(9);
      begin_run(9);
      wait_edges(3, 4000);
      do
        u_ahb.align();
      while ((core_cycle - u_sink.last_edge) % spacing != phase % spacing);
      reg_write(R_CTRL, 32'h0);
      wait_status(STATUS_BUSY, 0, 50, "ring run after RUN was cleared");
      apply_writes(10);
      begin_run(10);
      wait_run_done(4 * param(10, P_BURSTS) * spacing + 200);
      wait_status(STATUS_BUSY, 0, 50, "run after the ring");
    end
    wait_cycles(phase_bins + 8);

    // CLEAR OF THE BIN ACCUMULATORS
    reg_write(R_CLEAR, 32'h2);
    wait_cycles(20);
    core_sync();
    u_droop.clear_accumulators();
    check_bins(phase_bins, "bins after CLEAR bit 1");
  endtask

  // SPACING SWEEP
  task automatic test_sweep();
    longint total;
    int     offset;
    int     length;
    int     spacing;
    int     checked;

    apply_writes(0);
    apply_expects(0, 0);
    for (int group = 1; case_find(S_PARAMS, group, offset, length); group++) begin
      spacing = param(group, P_SPACING);
      // The resumed group keeps the histogram that the group before it has just read back, so every entry
      // must then hold the counts of both runs. Only the bin accumulators are cleared.
      if (case_param(group, P_KEEP_HISTOGRAM, 0) != 0) begin
        reg_write(R_CLEAR, 32'h2);
        wait_cycles(20);
        core_sync();
        u_droop.clear_accumulators();
      end else begin
        clear_histogram();
      end
      apply_writes(group);
      core_sync();
      u_monitor.use_stream(group, param(group, P_DEFAULT_DROOP));
      u_droop.log_on = 1;
      begin_run(group);
      if (spacing == phase_bins) begin
        wait_edges(2, 4000);
        expect_error(0, R_HISTOGRAM + 16'(8 * (5 * buckets + 1)), 32'h0, "histogram read during a sweep");
      end
      end_run(param(group, P_BURSTS) * (spacing + 12) + 4000);
      core_sync();
      u_monitor.steady(0);
      info($sformatf("spacing %0d: %0d edges, %0d samples in bins", spacing, u_sink.edges, u_droop.samples_in_bins));
      if (case_param(group, P_EXACT, 0) != 0) begin
        check_edges(group);
        apply_expects(group, 1);
      end else begin
        checked = spacing < 16 ? 16 : spacing;
        check_histogram(checked, $sformatf("spacing %0d", spacing), total);
        check_bins(checked, $sformatf("spacing %0d", spacing));
      end
    end
  endtask

  // STEERING
  task automatic test_steer();
    int edges_before;
    int ends;

    apply_writes(0);
    apply_expects(0, 0);
    for (int group = 1; case_param(group, P_EARLY_TABLE, -1) < 0; group++) begin
      apply_writes(group);
      core_sync();
      u_monitor.use_window(group, param(group, P_DEFAULT_DROOP), param(group, P_WINDOWS), param(group, P_FINAL_DROOP));
      begin_run(group);
      for (int waited = 0; waited < 20_000 && !u_monitor.shaping_done; waited++)
        @(negedge clk_core);
      wait_cycles(20);
      reg_check(R_STEP, '1, 32'(param(group, P_EXPECT_STEP)), $sformatf("STEP after the votes of part %0d", group));
      end_run(param(group, P_BURSTS) * param(group, P_SPACING) * 2 + 4000);
      core_sync();
      u_monitor.steady(0);
    end

    // BOTH ENDS OF THE STEP WORD
    for (ends = 1; case_param(ends, P_EARLY_TABLE, -1) < 0; ends++)
      ;
    apply_writes(ends);
    core_sync();
    u_monitor.use_window(ends, 0, 0, 0);
    begin_run(ends);
    wait_edges(1, 4000);
    wait_cycles(40);
    reg_check(R_STEP, '1, 32'(param(ends, P_EXPECT_STEP)), "STEP after late votes past STEP_MIN");
    core_sync();
    edges_before = u_sink.edges;
    wait_cycles(100);
    if (u_sink.edges != edges_before)
      fail("a burst started with STEP at 0");
    core_sync();
    u_monitor.use_window(param(ends, P_EARLY_TABLE), 0, 0, 0);
    reg_write(R_STEP, 32'(param(ends, P_STEP)));
    wait_edges(edges_before + 3, 4000);
    wait_cycles(20);
    reg_check(R_STEP, '1, 32'(param(ends, P_EXPECT_STEP_EARLY)), "STEP after early votes past STEP_MAX");
    core_sync();
    u_monitor.steady(0);
    end_run(param(ends, P_BURSTS) * param(ends, P_SPACING) * 2 + 4000);
  endtask

  // TRIP
  task automatic test_trip();
    longint       at;
    longint       shot;
    longint       low;
    logic [31:0]  missed_before;
    logic [31:0]  missed_after;
    logic [127:0] codes;
    int           level;
    int           spacing;
    int           edges_at_trip;

    apply_writes(0);
    apply_expects(0, 0);
    apply_writes(1);
    level = param(1, P_TRIP_LEVEL);
    spacing = param(1, P_SPACING);
    core_sync();
    u_monitor.steady(param(1, P_DEFAULT_DROOP));

    // LEVEL AND ENABLE, OUTSIDE ANY WINDOW
    reg_write(R_CTRL, CTRL_TRIP_EN);
    core_sync();
    u_monitor.shoot(core_cycle + 3, level - 1);
    wait_cycles(20);
    reg_check(R_STATUS, STATUS_TRIPPED, 32'h0, "droop one below TRIP_LEVEL");
    core_sync();
    u_monitor.shoot(core_cycle + 3, level);
    wait_cycles(20);
    reg_check(R_STATUS, STATUS_TRIPPED | STATUS_MONITOR, STATUS_TRIPPED | 32'(u_monitor.shot_monitor) << 8,
              "droop at TRIP_LEVEL outside any window");
    reg_write(R_STATUS, STATUS_TRIPPED);
    reg_check(R_STATUS, STATUS_TRIPPED, 32'h0, "TRIPPED after writing 1");
    codes = '1;
    codes[8 * 3 +: 8] = 8'd3;
    core_sync();
    u_monitor.shoot_codes(core_cycle + 3, codes);
    wait_cycles(20);
    reg_check(R_STATUS, STATUS_TRIPPED | STATUS_MONITOR, STATUS_TRIPPED | 32'h300,
              "code below its offset saturates to the deepest droop");
    reg_write(R_STATUS, STATUS_TRIPPED);
    reg_write(R_CTRL, 32'h0);
    core_sync();
    u_monitor.shoot(core_cycle + 3, 255);
    wait_cycles(20);
    reg_check(R_STATUS, STATUS_TRIPPED, 32'h0, "droop with TRIP_EN clear");

    // TRIP WITH vec_ready HIGH
    // The run starts with the step at 0, so it waits with its first pair ready and no carry to issue it.
    core_sync();
    u_sink.trip_possible = 1;
    u_sink.start_run(1);
    reg_write(R_STEP, 32'h0);
    reg_write(R_PHASE, 32'h0);
    reg_write(R_CTRL, 32'(param(1, P_CTRL)));
    reg_check(R_STATUS, 32'h1F, STATUS_BUSY | STATUS_PRIMED, "STATUS of a run waiting for its first carry");
    core_sync();
    if (u_sink.edges != 0)
      fail("a burst started with STEP at 0");
    reg_write(R_STEP, 32'(param(1, P_STEP)));
    wait_edges(5, 4000);
    core_sync();
    at = next_edge(core_cycle + 3, spacing);
    shot = at + 1;
    u_monitor.shoot(shot, level + 10);
    wait_cycles(int'(shot - core_cycle) + 16);
    core_sync();
    low = first_low(at, shot + 14);
    if (low != shot + param(1, P_TRIP_LATENCY))
      fail($sformatf("vec_valid fell %0d cycles after the tripping code, expected %0d", low - shot,
                     param(1, P_TRIP_LATENCY)));
    edges_at_trip = u_sink.edges;
    reg_read(R_MISSED, missed_before);
    wait_cycles(10 * spacing);
    reg_read(R_MISSED, missed_after);
    core_sync();
    if (u_sink.edges != edges_at_trip)
      fail("a burst started while TRIPPED was set");
    if (missed_after - missed_before < 8)
      fail($sformatf("MISSED rose by %0d over ten carry periods while tripped", missed_after - missed_before));
    reg_check(R_STATUS, STATUS_BUSY | STATUS_TRIPPED | STATUS_MONITOR,
              STATUS_BUSY | STATUS_TRIPPED | 32'(u_monitor.shot_monitor) << 8, "STATUS while tripped");
    reg_write(R_STATUS, STATUS_TRIPPED);
    wait_edges(edges_at_trip + 2, 20 * spacing);

    // TRIP WHILE THE FIRST PAIR OF A BURST IS STALLED
    core_sync();
    at = next_edge(core_cycle + 6, spacing);
    while (core_cycle < at - 3)
      @(negedge clk_core);
    u_sink.hold_low = 1;
    shot = at + 4;
    u_monitor.shoot(shot, level + 10);
    wait_cycles(int'(shot - core_cycle) + 16);
    core_sync();
    low = first_low(at, shot + 14);
    if (low != shot + param(1, P_TRIP_LATENCY))
      fail($sformatf("stalled pair withdrawn %0d cycles after the tripping code, expected %0d", low - shot,
                     param(1, P_TRIP_LATENCY)));
    u_sink.hold_low = 0;
    reg_write(R_STATUS, STATUS_TRIPPED);
    end_run(param(1, P_BURSTS) * spacing * 2 + 4000);
    core_sync();
    u_sink.trip_possible = 0;
    if (u_sink.truncations != 2)
      fail($sformatf("%0d bursts cut by a trip, expected 2", u_sink.truncations));
    reg_check(R_PAIRS, '1, 32'(u_sink.total_pairs), "PAIRS counts issued pairs only");
    reg_check(R_BURSTS, '1, 32'(u_sink.edges), "BURSTS");
  endtask

  // HALVING
  task automatic test_halving();
    longint first_edge;
    longint from;
    longint to;
    longint at;
    int     spacing;
    int     offset;
    int     length;
    int     first;
    int     second;

    apply_writes(0);
    apply_expects(0, 0);
    clear_histogram();
    apply_writes(1);
    core_sync();
    u_monitor.use_stream(1, param(1, P_DEFAULT_DROOP));
    begin_run(1);
    wait_first_edge(4000, first_edge);

    // BINS WHILE THE DROOP STOPS AFTER A HALVING
    for (int snapshot = 0; case_param(1, P_SNAPSHOT_FROM + 2 * snapshot, -1) >= 0; snapshot++) begin
      from = first_edge + case_param(1, P_SNAPSHOT_FROM + 2 * snapshot, 0) + 8;
      to = first_edge + case_param(1, P_SNAPSHOT_TO + 2 * snapshot, 0);
      while (core_cycle < from)
        @(negedge clk_core);
      apply_expects(2 + snapshot, 1);
      core_sync();
      if (core_cycle >= to)
        fail("the bins were read after the droop started again");
    end

    end_run(param(1, P_BURSTS) * param(1, P_SPACING) + 4000);
    check_edges(1);
    apply_expects(1, 1);
    info($sformatf("%0d halvings, %0d of them in a cycle with a sample", u_droop.halvings, u_droop.shared));

    // DEEPEST AT EVERY BIN, ONE CODE A WINDOW
    reg_write(R_CLEAR, 32'h2);
    apply_writes(10);
    core_sync();
    u_monitor.steady(0);
    u_droop.clear_accumulators();
    spacing = param(10, P_SPACING);
    if (!case_find(S_WALK, 10, offset, length))
      fail("case file has no walk");
    begin_run(10);
    wait_first_edge(4000, first_edge);
    for (int step = 0; step + 4 <= length; step += 4) begin
      first = int'(case_words[offset + step]);
      second = int'(case_words[offset + step + 1]);
      if (second != 16'hFFFF && int'(case_words[offset + step - 3]) == 16'hFFFF) begin
        reg_write(R_CLEAR, 32'h2);
        core_sync();
        u_droop.clear_accumulators();
      end
      core_sync();
      at = next_edge(core_cycle + 2, spacing);
      u_monitor.shoot(at + first, int'(case_words[offset + step + 2]));
      if (second != 16'hFFFF)
        u_monitor.shoot_second(at + second, int'(case_words[offset + step + 2]));
      while (core_cycle < at + (second != 16'hFFFF ? second : first) + 12)
        @(negedge clk_core);
      reg_check(R_DEEPEST, '1, case_words[offset + step + 3], $sformatf("DEEPEST after a code in bin %0d", first));
    end
    core_sync();
    u_sink.stop_after_burst = 1;
    reg_write(R_CTRL, 32'h0);
    wait_status(STATUS_BUSY, 0, 50, "walk run after RUN was cleared");
    wait_cycles(2 * spacing);
    core_sync();
    u_sink.run_active = 0;
  endtask

  // MONITOR MASK
  task automatic test_mask();
    longint       total;
    longint       first_edge;
    longint       asserted;
    longint       address_cycle;
    logic [31:0]  data;
    int           write_offset;
    int           write_length;
    int           expect_offset;
    int           expect_length;
    int           offset;
    int           length;
    int           per_write;
    int           at;
    bit           error;
    bit           seen;

    apply_writes(0);
    apply_expects(0, 0);

    // OFFSETS AND MASK WRITTEN IN TURN
    // All five registers are read after every write, so that a mask loaded by another register's enable, or
    // an offset loaded by the mask's, shows at the write that causes it.
    if (!case_find(S_WRITES, 1, write_offset, write_length) || !case_find(S_EXPECT, 1, expect_offset, expect_length))
      fail("case file has no interleaved writes");
    per_write = write_length > 0 ? expect_length / 3 / (write_length / 2) : 0;
    for (int index = 0; 2 * index + 1 < write_length; index++) begin
      reg_write(case_words[write_offset + 2 * index][15:0], case_words[write_offset + 2 * index + 1]);
      for (int check = 0; check < per_write; check++) begin
        at = expect_offset + 3 * (per_write * index + check);
        reg_check(case_words[at][15:0], case_words[at + 1], case_words[at + 2],
                  $sformatf("write %0d of the offsets and mask in turn", index));
      end
    end

    // SETTLED SAMPLES
    core_sync();
    u_monitor.hold_codes('1);
    apply_writes(3);
    if (!case_find(S_STEPS, 3, offset, length))
      fail("case file has no settled steps");
    for (int step = 0; step + 7 <= length; step += 7) begin
      core_sync();
      u_monitor.hold_codes(case_codes(offset + step));
      wait_cycles(4);
      reg_write(R_MON_MASK, case_words[offset + step + 4]);
      reg_write(R_TRIP_LEVEL, case_words[offset + step + 5]);
      wait_cycles(12);
      reg_write(R_STATUS, STATUS_TRIPPED);
      wait_cycles(12);
      reg_check(R_STATUS, STATUS_TRIPPED | STATUS_MONITOR, case_words[offset + step + 6],
                $sformatf("settled step %0d, MON_MASK %04h, TRIP_LEVEL %0d", step / 7, case_words[offset + step + 4],
                          case_words[offset + step + 5]));
    end

    // EVERY MONITOR MASKED IN A LOGGING RUN
    // The codes would trip at once if any monitor were left in, and a trip would hold the run.
    core_sync();
    u_monitor.use_codes(4);
    apply_writes(4);
    reg_write(R_STATUS, STATUS_TRIPPED);
    clear_histogram();
    core_sync();
    u_droop.log_on = 1;
    begin_run(4);
    end_run(param(4, P_BURSTS) * param(4, P_SPACING) * 2 + 4000);
    check_edges(4);
    apply_expects(4, 1);

    // DEEPEST MONITOR MASKED IN MID-WINDOW
    core_sync();
    u_monitor.use_codes(5);
    apply_writes(5);
    clear_histogram();
    core_sync();
    u_droop.log_on = 1;
    begin_run(5);
    wait_first_edge(4000, first_edge);
    while (core_cycle < first_edge + param(5, P_MASK_FROM))
      @(negedge clk_core);
    reg_write(R_MON_MASK, 32'(param(5, P_MASK)));
    core_sync();
    if (core_cycle >= first_edge + param(5, P_MASK_TO))
      fail($sformatf("the mask write took until cycle %0d after the edge, past the codes that need the new mask",
                     core_cycle - first_edge));
    end_run(param(5, P_BURSTS) * param(5, P_SPACING) * 2 + 4000);
    check_edges(5);
    apply_expects(5, 1);
    reg_write(R_STATUS, STATUS_TRIPPED);

    // MASK WRITTEN IN MID-TRAFFIC
    // The address phase starts on the hclk edge that the alignment waits for, and the code of that cycle and of
    // the cycles before it reach edge 2 before the write can land, so they must use the old mask. The next
    // codes give the same sample with either mask until the OKAY, and the code after the OKAY must use the new
    // one. The edge that stores the write is not visible at the ports, so no code is placed between.
    if (!case_find(S_CODE_STREAM, 6, offset, length) || length < 12)
      fail("case file has no codes for the mask write in mid-traffic");
    core_sync();
    u_monitor.hold_codes(case_codes(offset));
    apply_writes(6);
    clear_histogram();
    core_sync();
    u_droop.log_on = 1;
    u_sink.trip_possible = 1;
    begin_run(6);
    wait_edges(4, 4000);
    core_sync();
    u_monitor.hold_codes(case_codes(offset + 4));
    wait_cycles(3);
    u_ahb.align();
    address_cycle = core_cycle;
    u_monitor.hold_codes(case_codes(offset));
    reg_write(R_MON_MASK, 32'(param(6, P_MASK)));
    core_sync();
    u_monitor.shoot_codes(core_cycle + 1, case_codes(offset + 8));
    info($sformatf("mask write from cycle %0d to %0d, new-mask code in cycle %0d", address_cycle, core_cycle,
                   core_cycle + 1));
    wait_cycles(20);
    reg_check(R_STATUS, STATUS_TRIPPED | STATUS_MONITOR, 32'(param(6, P_EXPECT_STATUS)),
              "code after the OKAY of a mask write");
    reg_write(R_STATUS, STATUS_TRIPPED);
    end_run(param(6, P_BURSTS) * param(6, P_SPACING) * 2 + 4000);
    core_sync();
    u_sink.trip_possible = 0;
    check_histogram(phase_bins, "mask written in mid-traffic", total);
    check_bins(phase_bins, "mask written in mid-traffic");

    // CORE RESET WITH THE MASK SET
    if (!case_find(S_CODE_STREAM, 7, offset, length))
      fail("case file has no codes for the core reset");
    core_sync();
    u_monitor.hold_codes(case_codes(offset));
    apply_writes(7);
    configure_slave(7);
    begin_run(7);
    wait_edges(2, 4000);
    reg_check(R_STATUS, STATUS_TRIPPED, 32'h0, "held codes with the deep monitor masked");
    seen = 0;
    for (int waited = 0; waited < 20_000 && !seen; waited++) begin
      @(negedge clk_core);
      seen = u_sink.edges >= param(7, P_RESET_AFTER) && vec_valid && u_axi.aw_queue.size() > 0;
    end
    if (!seen)
      fail("no cycle with a burst and a write burst both open");
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
    asserted = core_cycle;
    core_sync();
    u_sink.core_reset(asserted);
    u_axi.no_new_after = asserted + 3 + 8;
    wait_cycles(6);
    core_sync();
    u_droop.core_reset();
    clear_shadows();
    reg_check(R_DOMAINS, 32'h3, 32'h2, "DOMAINS during the core reset");
    expect_error(0, R_MON_MASK, 32'h0, "MON_MASK read during the core reset");
    expect_error(1, R_MON_MASK, 32'h0000_0F0F, "MON_MASK write during the core reset");

    // RELEASE, WITH A MON_MASK READ IN THE FIRST hclk CYCLE AFTER IT
    // DOMAINS bit 0 can't read 1 yet, so the read must end with ERROR.
    u_ahb.align();
    core_rst_n = 1'b1;
    access(0, R_MON_MASK, 32'h0, data, error);
    if (!error)
      fail($sformatf("MON_MASK read in the first cycle after the core reset ended with OKAY (%08h), expected ERROR",
                     data));
    wait_domains(32'h3);
    apply_expects(7, 0);
    apply_writes(8);
    wait_cycles(20);
    apply_expects(8, 0);
    reg_write(R_CTRL, 32'h0);
    reg_write(R_STATUS, STATUS_TRIPPED);
    wait_traffic_idle();
    check_traffic_counters("traffic across the core reset with the mask set");
    core_sync();
    u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
    u_monitor.steady(0);
  endtask

  // SATURATING COUNTS
  // A request made from now on is dropped unless its burst completes, or it is among the 255 waiting and four
  // outstanding (260 with the request of the last edge), so the burst edges bound the drops from below.
  task automatic wait_events(input longint drops, input longint answers, input longint cycles, input string what);
    longint edges_from;
    longint writes_from;
    longint reads_from;
    longint write_errors_from;
    longint read_errors_from;
    longint edges;
    bit     done;
    core_sync();
    edges_from = u_sink.edges;
    writes_from = u_axi.b_count;
    reads_from = u_axi.r_bursts;
    write_errors_from = u_axi.b_errors;
    read_errors_from = u_axi.r_error_beats;
    done = 0;
    for (longint waited = 0; waited < cycles && !done; waited++) begin
      @(negedge clk_core);
      edges = u_sink.edges - edges_from - 260;
      done = edges - (u_axi.b_count - writes_from) >= drops && edges - (u_axi.r_bursts - reads_from) >= drops
             && u_axi.b_errors - write_errors_from >= answers && u_axi.r_error_beats - read_errors_from >= answers;
    end
    if (!done)
      fail($sformatf("%s: %0d burst edges, %0d B and %0d R errors in %0d cycles", what, u_sink.edges - edges_from,
                     u_axi.b_errors - write_errors_from, u_axi.r_error_beats - read_errors_from, cycles));
  endtask

  task automatic test_saturate();
    logic [31:0] data;
    longint      asserted;
    longint      started;
    longint      fill;
    longint      more;
    bit          error;

    if (int'(case_words[1]) != phase_bins)
      fail($sformatf("the saturation case has %0d bins and the design %0d", case_words[1], phase_bins));
    apply_writes(0);
    apply_expects(0, 0);
    fill = param(1, P_FILL);
    more = param(1, P_MORE);

    // EVERY FIELD PAST 65,535
    // A carry in every cycle starts a burst in every cycle, twice as fast as the generator serves requests, so
    // half of them are dropped and the other half end with SLVERR.
    apply_writes(1);
    configure_slave(1);
    core_sync();
    u_axi.slverr_base = 32'(param(1, P_SLVERR_BASE));
    u_axi.slverr_limit = 32'(param(1, P_SLVERR_LIMIT));
    u_axi.b_delay = 0;
    u_axi.r_delay = 0;
    u_sink.cyclic = 1;
    started = core_cycle;
    begin_run(1);
    wait_events(fill, fill, 8 * fill, "first fill");
    apply_expects(2, 0);
    wait_events(more, more, 8 * more, "events after the first reading");
    apply_expects(2, 0);

    // SIG_CLEAR
    apply_writes(3);
    wait_traffic_idle();
    check_traffic_counters("traffic stopped with ERRORS held");
    apply_writes(4);
    apply_expects(4, 0);

    // MEMORY RESET IN MID-TRAFFIC
    // Traffic is switched off during the reset, so that ERRORS and the other counters read 0 after it.
    apply_writes(5);
    wait_events(0, fill, 8 * fill, "second fill");
    apply_expects(2, 0);
    #(0.37 * period_ns);
    mem_rst_n = 1'b0;
    wait_cycles(8);
    reg_write(R_CTRL, CTRL_RUN);
    #(0.4 * period_ns);
    mem_rst_n = 1'b1;
    u_ahb.align();
    access(0, R_ERRORS, 32'h0, data, error);
    if (!error && data != 32'h0)
      fail($sformatf("ERRORS reads %08h in the first cycle after the memory reset", data));
    wait_domains(32'h3);
    apply_expects(6, 0);
    check_traffic_counters("after the memory reset");

    // CORE RESET IN MID-TRAFFIC
    apply_writes(7);
    configure_slave(1);
    wait_events(more, more, 8 * more, "traffic before the core reset");
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
    asserted = core_cycle;
    core_sync();
    u_sink.core_reset(asserted);
    u_axi.no_new_after = asserted + 3 + 8;
    wait_cycles(6);
    core_sync();
    u_droop.core_reset();
    clear_shadows();
    u_ahb.align();
    core_rst_n = 1'b1;
    access(0, R_DROPPED, 32'h0, data, error);
    if (!error && data != 32'h0)
      fail($sformatf("DROPPED reads %08h in the first cycle after the core reset", data));
    wait_domains(32'h3);
    apply_expects(8, 0);
    wait_traffic_idle();
    check_traffic_counters("bursts finished after the core reset");
    core_sync();
    u_axi.no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
    u_axi.slverr_limit = '0;
    u_axi.b_delay = 2;
    u_axi.r_delay = 2;
    u_sink.cyclic = 0;
    info($sformatf("saturating counts: %0d clk_core cycles", core_cycle - started));
  endtask
