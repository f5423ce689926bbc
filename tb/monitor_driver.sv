module monitor_driver
  import nowra_bench_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,          // cycle that ends at this rising edge
  input  logic         edge_now,
  output logic [127:0] mon_code
);

  // SETTINGS
  logic [7:0] offsets [16];
  int         default_droop = 0;
  int         noise = 0;

  // WINDOW MODE: droop by cycles since the last edge seen, bin 0 taking the default
  bit window_on = 0;
  int window_offset = 0;
  int window_length = 0;
  int window_limit = 0;                // windows to shape, 0 for all
  int final_droop = 0;
  bit shaping_done = 0;
  int windows_seen = 0;
  int window_bin = 0;

  // STREAM MODE: droop by cycles since the first edge seen
  bit     stream_armed = 0;
  bit     stream_started = 0;
  int     stream_offset = 0;
  int     stream_length = 0;
  longint stream_start = 0;

  // HELD CODES, OR CODES BY CYCLE SINCE THE FIRST EDGE SEEN
  // Whole code words from the case file, in place of one monitor carrying the droop.
  bit           held_on = 0;
  logic [127:0] held_codes = '1;
  bit           codes_armed = 0;
  bit           codes_started = 0;
  int           codes_offset = 0;
  int           codes_length = 0;
  longint       codes_start = 0;

  // SINGLE CYCLES
  bit           shot_on = 0;
  longint       shot_cycle = 0;
  int           shot_droop = 0;
  bit           second_on = 0;
  longint       second_cycle = 0;
  int           second_droop = 0;
  bit           raw_on = 0;
  longint       raw_cycle = 0;
  logic [127:0] raw_codes = '1;

  int          driven_droop = 0;
  int          chosen = 0;                   // monitor that carries the droop
  int          shot_monitor = 0;
  int          errors = 0;
  int          clamped = 0;                  // cycles whose droop lay below an offset
  logic [31:0] lfsr = 32'h2468_ACE1;

  initial begin
    mon_code = '1;
    foreach (offsets[monitor])
      offsets[monitor] = 8'h00;
  end

  function automatic void note(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: monitor driver %s (cycle %0d)", text, cycle);
  endfunction

  // Called between rising edges.
  function automatic void use_window(int group, int shaping_default, int windows, int final_value);
    int length;
    window_on = case_find(S_WINDOW, group, window_offset, length);
    if (!window_on)
      note($sformatf("case file has no droop window for group %0d", group));
    window_length = length;
    default_droop = shaping_default;
    window_limit = windows;
    final_droop = final_value;
    shaping_done = 0;
    windows_seen = 0;
  endfunction

  function automatic void use_stream(int group, int fallback);
    stream_armed = case_find(S_STREAM, group, stream_offset, stream_length);
    if (!stream_armed)
      note($sformatf("case file has no droop stream for group %0d", group));
    stream_started = 0;
    default_droop = fallback;
  endfunction

  function automatic void hold_codes(logic [127:0] codes);
    held_on = 1;
    held_codes = codes;
    codes_armed = 0;
  endfunction

  // The first word set of the stream is also held before the first edge and after the stream ends.
  function automatic void use_codes(int group);
    int length;
    codes_armed = case_find(S_CODE_STREAM, group, codes_offset, length);
    if (!codes_armed)
      note($sformatf("case file has no code stream for group %0d", group));
    codes_length = length / 4;
    codes_started = 0;
    held_on = 1;
    held_codes = case_codes(codes_offset);
  endfunction

  function automatic void steady(int droop);
    window_on = 0;
    stream_armed = 0;
    stream_started = 0;
    held_on = 0;
    codes_armed = 0;
    noise = 0;
    default_droop = droop;
  endfunction

  function automatic void shoot(longint at, int droop);
    shot_on = 1;
    shot_cycle = at;
    shot_droop = droop;
  endfunction

  function automatic void shoot_second(longint at, int droop);
    second_on = 1;
    second_cycle = at;
    second_droop = droop;
  endfunction

  function automatic void shoot_codes(longint at, logic [127:0] codes);
    raw_on = 1;
    raw_cycle = at;
    raw_codes = codes;
  endfunction

  // One monitor carries the droop after its offset; the others read higher by a random margin.
  function automatic logic [127:0] spread(int droop);
    logic [127:0] codes;
    int           largest;
    int           code;
    largest = 0;
    foreach (offsets[monitor])
      if (int'(offsets[monitor]) > largest)
        largest = int'(offsets[monitor]);
    // A droop below the largest offset cannot be shown; the scoreboards work from the codes, so they follow.
    if (droop < largest) begin
      clamped++;
      droop = largest;
    end
    lfsr = lfsr_next(lfsr);
    chosen = int'(lfsr[3:0]);
    for (int monitor = 0; monitor < 16; monitor++) begin
      code = 255 - droop + int'(offsets[monitor]);
      if (monitor != chosen)
        code += 1 + int'(mix32(lfsr ^ 32'(monitor)) & 32'h1F);
      codes[8 * monitor +: 8] = 8'(code > 255 ? 255 : code);
    end
    return codes;
  endfunction

  always @(posedge clk) begin
    int           droop;
    int           largest;
    longint       next;
    logic [127:0] codes;

    next = cycle + 1;
    if (edge_now) begin
      window_bin = 1;
      windows_seen++;
    end else if (window_bin > 0) begin
      window_bin++;
    end

    droop = default_droop;
    if (window_on) begin
      if (window_limit > 0 && (windows_seen > window_limit || (windows_seen == window_limit && window_bin >= window_length)))
        shaping_done = 1;
      if (shaping_done)
        droop = final_droop;
      else if (window_bin > 0 && window_bin < window_length)
        droop = int'(case_words[window_offset + window_bin]);
      if (noise > 0 && !shaping_done) begin
        lfsr = lfsr_next(lfsr);
        droop += int'(lfsr[15:0] % (2 * noise + 1)) - noise;
        largest = 0;
        foreach (offsets[monitor])
          if (int'(offsets[monitor]) > largest)
            largest = int'(offsets[monitor]);
        droop = droop < largest ? largest : droop > 255 ? 255 : droop;
      end
    end

    if (stream_armed) begin
      if (!stream_started && edge_now) begin
        stream_started = 1;
        stream_start = cycle;
      end
      if (stream_started && next - stream_start < stream_length)
        droop = int'(case_words[stream_offset + int'(next - stream_start)]);
    end

    if (shot_on && shot_cycle == next) begin
      droop = shot_droop;
    end
    if (second_on && second_cycle == next) begin
      droop = second_droop;
      second_on = 0;
    end
    codes = spread(droop);
    if (shot_on && shot_cycle == next) begin
      shot_monitor = chosen;
      shot_on = 0;
    end
    if (held_on)
      codes = held_codes;
    if (codes_armed) begin
      if (!codes_started && edge_now) begin
        codes_started = 1;
        codes_start = cycle;
      end
      if (codes_started && next - codes_start < codes_length)
        codes = case_codes(codes_offset + 4 * int'(next - codes_start));
    end
    if (raw_on && raw_cycle == next) begin
      codes = raw_codes;
      raw_on = 0;
    end
    driven_droop = droop;
    mon_code <= codes;
  end

endmodule
