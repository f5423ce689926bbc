module vector_sink
  import nowra_bench_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,          // cycle that ends at this rising edge
  input  logic         vec_valid,
  input  logic [511:0] vec_op_a,
  input  logic [511:0] vec_op_b,
  output logic         vec_ready,
  output logic         edge_now        // the cycle now ending is a burst edge
);

  // SETTINGS
  bit          checking = 0;
  int          ready_mode = READY_ALWAYS;
  bit          strict_bursts = 0;      // vec_ready high: a burst must not pause
  bit          trip_possible = 0;      // a pause or a withdrawal ends the burst
  bit          hold_low = 0;
  bit          cyclic = 0;             // a ring run: the sequence starts again after its last pair
  logic [31:0] lfsr = 32'h1;

  // RUN
  bit     run_active = 0;
  bit     first_pending = 0;
  bit     run_done = 0;
  int     table_offset = 0;
  int     sequence_offset = 0;
  int     sequence_length = 0;
  bit     plan_on = 0;
  int     plan_offset = 0;
  int     plan_length = 0;
  int     position = 0;
  int     burst = 0;
  int     pair_in_burst = 0;
  bit     dropped = 0;
  bit     quiet = 0;
  longint quiet_from = 0;
  bit     stop_after_burst = 0;       // RUN cleared: the burst under way is the last
  bit     restart_after_burst = 0;    // RUN set again: a new run follows the burst under way

  // RECORDS
  int           errors = 0;
  int           mismatches = 0;
  int           pairs = 0;
  int           edges = 0;
  int           truncations = 0;
  longint       stalls = 0;                  // cycles with a pair presented and vec_ready low
  longint       total_pairs = 0;
  longint       edge_cycles [$];
  longint       last_edge = -1;
  longint       burst_start = 0;
  bit           burst_stalled = 0;
  longint       burst_cycles = 0;
  longint       burst_pairs = 0;
  bit           valid_history [256];
  logic [511:0] last_a = '0;
  logic [511:0] last_b = '0;
  bit           have_last = 0;
  bit           prev_valid = 0;
  bit           prev_ready = 0;
  logic [511:0] prev_a = '0;
  logic [511:0] prev_b = '0;
  int           stall_left = 0;
  int           run_left = 0;
  bit           single_low = 0;

  initial begin
    vec_ready = 1'b1;
    foreach (valid_history[index])
      valid_history[index] = 0;
  end

  assign edge_now = vec_valid && first_pending && run_active;

  function automatic void note(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: vector port %s (cycle %0d, pair %0d, burst %0d)", text, cycle, position, burst);
  endfunction

  function automatic logic [31:0] sequence_word(int index);
    return case_words[sequence_offset + index];
  endfunction

  function automatic logic [511:0] expected_operand(int entry, int half);
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = case_words[table_offset + 32 * entry + 16 * half + word];
    return value;
  endfunction

  function automatic int plan_word(int index);
    if (!plan_on || index >= plan_length)
      return ready_mode;
    return int'(case_words[plan_offset + index]);
  endfunction

  // Called between rising edges.
  function automatic void start_run(int group);
    int length;
    if (!case_find(S_PAIR_TABLE, 0, table_offset, length))
      note("case file has no pair table");
    if (!case_find(S_PAIR_SEQUENCE, group, sequence_offset, sequence_length))
      note($sformatf("case file has no pair sequence for group %0d", group));
    plan_on = case_find(S_READY_PLAN, group, plan_offset, plan_length);
    position = 0;
    burst = 0;
    pair_in_burst = 0;
    dropped = 0;
    pairs = 0;
    edges = 0;
    truncations = 0;
    edge_cycles.delete();
    run_done = 0;
    quiet = 0;
    stop_after_burst = 0;
    restart_after_burst = 0;
    run_active = sequence_length > 0;
    first_pending = 1;
  endfunction

  // The core domain enters reset three edges after core_rst_n falls; until a new run, vec_valid stays low.
  function automatic void core_reset(longint asserted);
    quiet = 1;
    quiet_from = asserted + 3;
  endfunction

  function automatic void skip_burst();
    position++;
    while (position < sequence_length && !sequence_word(position)[31])
      position++;
    burst++;
    pair_in_burst = 0;
    dropped = 0;
    truncations++;
  endfunction

  function automatic bit next_ready(bit active);
    int word;
    int mode;
    lfsr = lfsr_next(lfsr);
    if (hold_low)
      return 0;
    word = active ? plan_word(burst) : ready_mode;
    mode = word & 8'hFF;
    case (mode)
      READY_DROP:
        return !(active && !dropped && pair_in_burst == (word >> 8));
      READY_RANDOM:
        return lfsr[0];
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (run_left > 0) begin
          run_left--;
          return 1;
        end
        stall_left = 20 + int'(lfsr[5:0]);
        run_left = 1 + int'(lfsr[11:8]);
        return 1;
      end
      READY_SINGLE: begin
        single_low = !single_low && lfsr[1:0] == 2'b00;
        return !single_low;
      end
      default:
        return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [31:0]  word;
    logic [511:0] want_a;
    logic [511:0] want_b;
    bit           transfer;
    bit           next_first;
    bit           next_active;
    bit           in_reset;

    next_first = first_pending;
    next_active = run_active;
    transfer = vec_valid && vec_ready;
    in_reset = quiet && cycle >= quiet_from;
    valid_history[cycle[7:0]] = vec_valid;

    if (checking) begin
      // A STALLED PAIR HOLDS
      if (prev_valid && !prev_ready) begin
        if (!vec_valid) begin
          if (quiet) begin
            next_active = 0;
          end else if (trip_possible) begin
            if (run_active && !first_pending) begin
              skip_burst();
              next_first = 1;
            end
          end else begin
            note("vec_valid fell without a transfer");
          end
        end else if (vec_op_a != prev_a || vec_op_b != prev_b) begin
          note("pair changed while vec_ready was low");
        end
      end

      if (vec_valid) begin
        if (in_reset) begin
          note("vec_valid high while the core domain is in reset");
        end else if (!run_active) begin
          note("pair presented with no run");
        end else begin
          word = sequence_word(position);
          if (first_pending) begin
            if (!word[31])
              note("burst started in the middle of the sequence");
            edges++;
            edge_cycles.push_back(cycle);
            last_edge = cycle;
            burst_start = cycle;
            burst_stalled = 0;
            next_first = 0;
          end
          want_a = expected_operand(int'(word[15:0]), 0);
          want_b = expected_operand(int'(word[15:0]), 1);
          if (vec_op_a != want_a || vec_op_b != want_b) begin
            mismatches++;
            note($sformatf("pair %0d of burst %0d differs from the model (A %s, B %s)", pair_in_burst, burst,
                           vec_op_a == want_a ? "right" : "wrong", vec_op_b == want_b ? "right" : "wrong"));
          end
          if (!vec_ready) begin
            stalls++;
            burst_stalled = 1;
            if ((plan_word(burst) & 8'hFF) == READY_DROP && pair_in_burst == (plan_word(burst) >> 8))
              dropped = 1;
          end
          if (transfer) begin
            pairs++;
            total_pairs++;
            if (word[30]) begin
              next_first = 1;
              if (stop_after_burst) begin
                stop_after_burst = 0;
                position = sequence_length - 1;
              end else if (cyclic && position == sequence_length - 1) begin
                position = -1;
              end
              if (restart_after_burst) begin
                restart_after_burst = 0;
                position = -1;
              end
              if (!burst_stalled) begin
                burst_cycles += cycle - burst_start + 1;
                burst_pairs += pair_in_burst + 1;
              end
              burst++;
              pair_in_burst = 0;
              dropped = 0;
            end else begin
              pair_in_burst++;
            end
            position++;
          end
        end
        last_a = vec_op_a;
        last_b = vec_op_b;
        have_last = 1;
      end else if (!in_reset) begin
        // BETWEEN PAIRS
        // The operands hold the last pair presented, which after a trip is the withdrawn one.
        if (have_last && (vec_op_a != last_a || vec_op_b != last_b))
          note("operands changed while vec_valid was low");
        if (run_active && !first_pending && prev_valid && prev_ready) begin
          if (trip_possible) begin
            skip_burst();
            next_first = 1;
          end else if (strict_bursts) begin
            note("burst paused with vec_ready high");
          end
        end
      end

      if (run_active && position >= sequence_length && next_first) begin
        next_active = 0;
        run_done = 1;
      end
    end

    if (in_reset) begin
      next_active = 0;
      next_first = 0;
      have_last = 0;
    end

    prev_valid = vec_valid;
    prev_ready = vec_ready;
    prev_a = vec_op_a;
    prev_b = vec_op_b;
    first_pending <= next_first;
    run_active <= next_active;
    vec_ready <= next_ready(next_active);
  end

endmodule
