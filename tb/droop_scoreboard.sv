module droop_scoreboard
  import nowra_bench_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,          // cycle that ends at this rising edge
  input  logic [127:0] mon_code,
  input  logic         edge_now
);

  int         phase_bins = 64;
  int         buckets = 8;
  logic [7:0] offsets [16];
  logic [7:0] ladder [16];
  logic [15:0] mask = '0;
  bit         log_on = 0;

  // BIN ACCUMULATORS
  int accumulators [MAX_BINS];
  bit halve_pending = 0;
  int halvings = 0;
  int shared = 0;                      // halvings in a cycle that also adds a sample

  // HISTOGRAM
  longint histogram [MAX_ENTRIES];
  longint touched [MAX_ENTRIES];
  longint logged = 0;

  // WINDOWS
  bit     active = 0;
  int     bin_now = -1;
  int     droop_now = 0;
  longint samples_in_bins = 0;

  initial begin
    foreach (offsets[monitor])
      offsets[monitor] = 8'h00;
    foreach (ladder[level])
      ladder[level] = 8'h00;
    clear_accumulators();
    clear_histogram();
  end

  function automatic void clear_accumulators();
    foreach (accumulators[bin_index])
      accumulators[bin_index] = 0;
    halve_pending = 0;
  endfunction

  function automatic void clear_histogram();
    foreach (histogram[entry]) begin
      histogram[entry] = 0;
      touched[entry] = -1;
    end
    logged = 0;
  endfunction

  // Bins and accumulators clear, bin 0's row of the histogram clears, the memories keep the rest.
  function automatic void core_reset();
    active = 0;
    clear_accumulators();
    for (int bucket = 0; bucket < buckets; bucket++)
      histogram[bucket] = 0;
    foreach (offsets[monitor])
      offsets[monitor] = 8'h00;
    foreach (ladder[level])
      ladder[level] = 8'h00;
    mask = '0;
  endfunction

  function automatic int deepest_bin();
    int best;
    best = 0;
    for (int bin_index = 1; bin_index < phase_bins; bin_index++)
      if (accumulators[bin_index] > accumulators[best])
        best = bin_index;
    return best;
  endfunction

  function automatic int entry_of(int bin_index, int droop);
    return bin_index * buckets + bucket_of(droop, ladder, buckets - 1);
  endfunction

  always @(posedge clk) begin
    int droop;
    int bin_index;
    int entry;

    droop = droop_of(mon_code, offsets, mask);
    if (edge_now) begin
      active = 1;
      bin_index = 0;
    end else if (active && bin_now + 1 < phase_bins) begin
      bin_index = bin_now + 1;
    end else begin
      active = 0;
      bin_index = -1;
    end

    // The sample of a halving cycle is added to the halved value, as in the model.
    if (halve_pending) begin
      foreach (accumulators[index])
        accumulators[index] = accumulators[index] >> 1;
      halvings++;
      if (bin_index >= 0 && droop != 0)
        shared++;
    end
    if (bin_index >= 0) begin
      accumulators[bin_index] += droop;
      samples_in_bins++;
    end
    halve_pending = 0;
    for (int index = 0; index < phase_bins; index++)
      if (accumulators[index] >= HALVING_LEVEL)
        halve_pending = 1;

    if (bin_index >= 0 && log_on) begin
      entry = entry_of(bin_index, droop);
      histogram[entry]++;
      touched[entry] = cycle;
      logged++;
    end
    bin_now = bin_index;
    droop_now = droop;
  end

endmodule
