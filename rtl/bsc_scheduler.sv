// Burst scheduler: walks the descriptor table, reads pattern words ahead of issue and owns the issue gate.
module bsc_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CONTROL
  input  logic        run,
  input  logic [7:0]  start_index,
  input  logic        traffic_en,
  input  logic        trip_clear,

  // DROOP LOOP
  input  logic        carry,
  input  logic        trip_hit,
  output logic        burst_start,

  // VECTOR PORT
  input  logic        vec_ready,
  output logic        vec_valid,

  // LANE CONTROL
  output logic        pat_read,
  output logic [7:0]  pat_addr,
  output logic        hold_load,
  output logic        op_load,
  output logic        op_from_hold,
  output logic [1:0]  op_mode,
  output logic        op_odd,
  output logic        seed_capture,

  // TRAFFIC REQUESTS
  input  logic        mem_in_reset,
  input  logic [7:0]  w_issued,
  input  logic [7:0]  r_issued,
  output logic [7:0]  w_requests,
  output logic [7:0]  r_requests,

  // DESCRIPTOR TABLE ACCESS
  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [7:0]  desc_entry,
  input  logic        desc_half,
  input  logic [31:0] desc_wdata,
  output logic        desc_ack,
  output logic [31:0] desc_rdata,

  // STATUS
  output logic        busy,
  output logic        tripped,
  output logic        primed,
  output logic        run_done,
  output logic [31:0] bursts,
  output logic [31:0] missed,
  output logic [31:0] pairs,
  output logic [15:0] dropped_w,
  output logic [15:0] dropped_r
);

  // RUN CONTROL
  logic stopping;
  logic stop_request;
  logic start_event;
  logic stop_end;
  logic end_now;
  logic done_event;

  assign start_event = run & ~busy;
  assign stop_request = ~run | stopping;
  assign stop_end = busy & stop_request & ~vec_valid;
  assign end_now = stop_end | run_done;

  // run_done is high in the last cycle of busy. The run bit must be cleared at the edge that ends
  // that cycle, or a new run starts. A stop stays latched until busy falls, so a run bit set again
  // during the last burst starts a fresh run from start_index.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      stopping <= 1'b0;
      run_done <= 1'b0;
    end else begin
      busy <= start_event | (busy & ~end_now);
      stopping <= busy & stop_request;
      run_done <= done_event & ~end_now;
    end
  end

  // TRIP LATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      tripped <= 1'b0;
    end else begin
      tripped <= trip_hit | (tripped & ~trip_clear);
    end
  end

  // DESCRIPTOR MEMORY
  logic        fetch;
  logic        fetch_pending;
  logic        desc_enable;
  logic        desc_store;
  logic [7:0]  desc_addr;
  logic [63:0] desc_word;
  logic [31:0] desc_stage;
  logic [7:0]  current_next;

  assign desc_enable = desc_req | start_event | fetch;
  assign desc_store = desc_req & desc_write & desc_half;

  always_comb begin
    if (desc_req) begin
      desc_addr = desc_entry;
    end else if (start_event) begin
      desc_addr = start_index;
    end else begin
      desc_addr = current_next;
    end
  end

  sram_256x64 u_desc (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_store),
    .addr   (desc_addr),
    .wdata  ({desc_wdata, desc_stage}),
    .rdata  (desc_word)
  );

  // DESCRIPTOR TABLE ACCESS
  logic table_pending;
  logic table_read;
  logic table_high;
  logic stage_clk;
  logic readback_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      desc_ack <= 1'b0;
    end else begin
      table_pending <= desc_req;
      desc_ack <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    table_read <= ~desc_write;
    table_high <= desc_half;
  end

  cell_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (desc_req & desc_write & ~desc_half),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    desc_stage <= desc_wdata;
  end

  cell_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (table_pending & table_read),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    desc_rdata <= table_high ? desc_word[63:32] : desc_word[31:0];
  end

  // DESCRIPTOR PREFETCH
  // The walk reads from the current descriptor while the one it links to waits in the queued registers.
  logic       swap;
  logic       queued_valid;
  logic       queued_clk;
  logic [7:0] queued_length;
  logic [7:0] queued_base;
  logic [7:0] queued_stride;
  logic [1:0] queued_mode;
  logic       queued_write;
  logic       queued_read;
  logic       queued_stop;
  logic [7:0] queued_repeats;
  logic [7:0] queued_next;
  logic       current_clk;
  logic [7:0] current_length;
  logic [7:0] current_base;
  logic [7:0] current_stride;
  logic [1:0] current_mode;
  logic       current_write;
  logic       current_read;
  logic       current_stop;
  logic [7:0] current_repeats;

  assign fetch = busy & ~fetch_pending & ~queued_valid & ~current_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      fetch_pending <= (start_event | fetch) & ~end_now;
      queued_valid <= (fetch_pending | (queued_valid & ~swap)) & ~end_now;
    end
  end

  cell_clock_gate u_queued_gate (
    .clk         (clk),
    .enable      (fetch_pending),
    .test_enable (scan_en),
    .gated_clk   (queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_length <= desc_word[7:0];
    queued_base <= desc_word[15:8];
    queued_stride <= desc_word[23:16];
    queued_mode <= desc_word[25:24];
    queued_write <= desc_word[26];
    queued_read <= desc_word[27];
    queued_stop <= desc_word[28];
    queued_repeats <= desc_word[39:32];
    queued_next <= desc_word[47:40];
  end

  cell_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_length <= queued_length;
    current_base <= queued_base;
    current_stride <= queued_stride;
    current_mode <= queued_mode;
    current_write <= queued_write;
    current_read <= queued_read;
    current_stop <= queued_stop;
    current_repeats <= queued_repeats;
    current_next <= queued_next;
  end

  // READ WALK
  // The walk position is the next word that still has to be captured. The macros read the position's
  // next value, so a word is on the macro outputs exactly when the walk stands on it (arrival).
  logic       arrival;
  logic       captured;
  logic       flush;
  logic       keep;
  logic       jump;
  logic       want;
  logic       hold_full;
  logic       hold_first;
  logic [7:0] walk_addr;
  logic [7:0] walk_pair;
  logic [7:0] walk_burst;
  logic       walk_wait;
  logic       walk_end;
  logic [7:0] walk_addr_next;
  logic [7:0] walk_pair_next;
  logic [7:0] walk_burst_next;
  logic       walk_wait_next;
  logic       walk_end_next;
  logic       walk_first;
  logic       pair_last;
  logic       burst_last;
  logic       step_pair;
  logic       step_burst;
  logic       leave_descriptor;

  // Whether the walk stands on the first or the last pair of its burst is held in flags of its own, each set
  // from what the step below does, so that the next step starts from flops and not from compares of the
  // position. Every branch computes the flags of the next position and length afresh, so they match the
  // position from the first clock on, whatever they held before; the reset lasts at least four clocks.
  logic first_flag;
  logic last_flag;
  logic walk_first_next;
  logic pair_last_next;

  assign walk_first = first_flag;
  assign pair_last = last_flag;
  assign burst_last = walk_burst == current_repeats;

  // A trip skips the rest of the running burst unless the walk is already past it.
  assign jump = flush & ~keep & ~walk_first;
  assign step_pair = captured & ~pair_last;
  assign step_burst = (captured & pair_last) | jump;
  assign leave_descriptor = step_burst & burst_last;
  assign swap = queued_valid & (walk_wait | (leave_descriptor & ~current_stop));

  always_comb begin
    walk_addr_next = walk_addr;
    walk_pair_next = walk_pair;
    walk_burst_next = walk_burst;
    walk_wait_next = walk_wait;
    walk_end_next = walk_end;
    walk_first_next = walk_pair == 8'd0;
    pair_last_next = swap ? walk_pair == queued_length : walk_pair == current_length;
    if (end_now) begin
      walk_wait_next = 1'b0;
      walk_end_next = 1'b1;
    end else if (start_event) begin
      walk_wait_next = 1'b1;
      walk_end_next = 1'b0;
    end else if (swap) begin
      walk_addr_next = queued_base;
      walk_pair_next = 8'd0;
      walk_burst_next = 8'd0;
      walk_wait_next = 1'b0;
      walk_first_next = 1'b1;
      pair_last_next = queued_length == 8'd0;
    end else if (step_pair) begin
      walk_addr_next = walk_addr + current_stride;
      walk_pair_next = walk_pair + 8'd1;
      walk_first_next = walk_pair == 8'hFF;
      pair_last_next = walk_pair + 8'd1 == current_length;
    end else if (leave_descriptor) begin
      walk_wait_next = ~current_stop;
      walk_end_next = current_stop;
    end else if (step_burst) begin
      walk_addr_next = current_base;
      walk_pair_next = 8'd0;
      walk_burst_next = walk_burst + 8'd1;
      walk_first_next = 1'b1;
      pair_last_next = current_length == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_wait <= 1'b0;
      walk_end <= 1'b1;
    end else begin
      walk_wait <= walk_wait_next;
      walk_end <= walk_end_next;
    end
  end

  always_ff @(posedge clk) begin
    walk_addr <= walk_addr_next;
    walk_pair <= walk_pair_next;
    walk_burst <= walk_burst_next;
    first_flag <= walk_first_next;
    last_flag <= pair_last_next;
  end

  // PATTERN READS
  // During a stall the macros read the walk position again every cycle, so the word is there when
  // the held pair goes. Between bursts they stop once the next burst's first word is held.
  logic start_idle;

  assign want = vec_valid | start_idle | (~hold_full & ~arrival);
  assign pat_read = want & ~walk_wait_next & ~walk_end_next;
  assign pat_addr = walk_addr_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival <= 1'b0;
    end else begin
      arrival <= pat_read;
    end
  end

  // HOLD REGISTER
  // An arriving word is taken whenever the hold register is empty, whatever vec_ready does. If the
  // operand register takes the same word, the hold copy is simply marked empty.
  logic       was_loaded;
  logic       hold_kept;
  logic       hold_last;
  logic       hold_odd;
  logic [1:0] hold_mode;
  logic       hold_write;
  logic       hold_read;

  assign hold_full = hold_kept & ~was_loaded;
  assign keep = (hold_full & hold_first) | (arrival & walk_first);
  assign captured = arrival & (flush ? (walk_first & ~(hold_full & hold_first)) : ~hold_full);
  assign hold_load = captured;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_kept <= 1'b0;
    end else begin
      hold_kept <= ~end_now & (flush ? keep : (hold_full | arrival));
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_first <= walk_first;
      hold_last <= pair_last;
      hold_odd <= walk_pair[0];
      hold_mode <= current_mode;
      hold_write <= current_write;
      hold_read <= current_read;
    end
  end

  // NEXT WORD FOR THE OPERAND REGISTER
  logic source_first;
  logic source_last;
  logic source_write;
  logic source_read;

  assign op_from_hold = hold_full;
  assign source_first = hold_full ? hold_first : walk_first;
  assign source_last = hold_full ? hold_last : pair_last;
  assign source_write = hold_full ? hold_write : current_write;
  assign source_read = hold_full ? hold_read : current_read;
  assign op_mode = hold_full ? hold_mode : current_mode;
  assign op_odd = hold_full ? hold_odd : walk_pair[0];
  assign primed = (hold_full | arrival) & source_first;

  // ISSUE GATE
  logic gate_open;
  logic start_chained;
  logic load_on_ready;
  logic op_last;
  logic valid_on_ready;
  logic valid_on_stall;
  logic seed_pending;

  assign flush = vec_valid & tripped;
  assign gate_open = carry & ~stop_request & ~tripped & primed;
  assign start_idle = gate_open & ~vec_valid;
  assign start_chained = gate_open & vec_valid & op_last;
  assign load_on_ready = (vec_valid & ~tripped & ~op_last) | start_chained;

  // vec_ready arrives late, so it passes one gate here and reaches nothing else but ready_q.
  assign burst_start = start_idle | (vec_ready & start_chained);
  assign op_load = start_idle | (vec_ready & load_on_ready);
  assign valid_on_ready = ~rst & (start_idle | load_on_ready);
  assign valid_on_stall = ~rst & (start_idle | (vec_valid & ~tripped));

  always_ff @(posedge clk) begin
    vec_valid <= vec_ready ? valid_on_ready : valid_on_stall;
  end

  assign seed_capture = start_idle & seed_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_pending <= 1'b0;
    end else begin
      seed_pending <= start_event | (seed_pending & ~start_idle);
    end
  end

  // PREVIOUS CYCLE
  // The rest of the scheduler learns what vec_ready did one cycle later, from these copies.
  logic ready_q;
  logic valid_q;
  logic start_idle_q;
  logic start_chained_q;
  logic load_on_ready_q;
  logic carry_q;
  logic run_q;
  logic source_last_q;
  logic last_kept_q;
  logic source_write_q;
  logic source_read_q;
  logic was_started;
  logic was_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      start_idle_q <= 1'b0;
      start_chained_q <= 1'b0;
      load_on_ready_q <= 1'b0;
      carry_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      valid_q <= vec_valid;
      start_idle_q <= start_idle;
      start_chained_q <= start_chained;
      load_on_ready_q <= load_on_ready;
      carry_q <= carry;
      run_q <= run;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= vec_ready;
    source_last_q <= source_last;
    last_kept_q <= op_last;
    source_write_q <= source_write;
    source_read_q <= source_read;
  end

  assign was_loaded = start_idle_q | (ready_q & load_on_ready_q);
  assign was_started = start_idle_q | (ready_q & start_chained_q);
  assign was_taken = valid_q & ready_q;
  assign op_last = was_loaded ? source_last_q : last_kept_q;
  assign done_event = busy & walk_end & ~vec_valid & ~hold_full;

  // COUNTERS
  bsc_counter #(.WIDTH(32)) u_pairs (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .count   (was_taken),
    .value   (pairs)
  );

  bsc_counter #(.WIDTH(32)) u_bursts (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .count   (was_started),
    .value   (bursts)
  );

  bsc_counter #(.WIDTH(32)) u_missed (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .count   (carry_q & run_q & ~was_started),
    .value   (missed)
  );

  // TRAFFIC REQUESTS
  // Requests are counted one cycle after their burst edge. While the memory domain is in reset its
  // side takes these counts as issued, so nothing is counted here.
  logic write_request;
  logic read_request;
  logic write_full;
  logic read_full;

  assign write_request = was_started & source_write_q & traffic_en & ~mem_in_reset;
  assign read_request = was_started & source_read_q & traffic_en & ~mem_in_reset;
  assign write_full = (w_requests - w_issued) == 8'hFF;
  assign read_full = (r_requests - r_issued) == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_requests <= 8'd0;
      r_requests <= 8'd0;
    end else begin
      if (write_request & ~write_full) begin
        w_requests <= w_requests + 8'd1;
      end
      if (read_request & ~read_full) begin
        r_requests <= r_requests + 8'd1;
      end
    end
  end

  bsc_counter #(.WIDTH(16), .SATURATE(1'b1)) u_dropped_w (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .count   (write_request & write_full),
    .value   (dropped_w)
  );

  bsc_counter #(.WIDTH(16), .SATURATE(1'b1)) u_dropped_r (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .count   (read_request & read_full),
    .value   (dropped_r)
  );

endmodule
