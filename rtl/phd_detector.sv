// Phase detector that bins droop by cycles since the burst edge and steers the phase accumulator.
module phd_detector #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SAMPLES AT EDGE 4
  input  logic [7:0]       min_code,
  input  logic [3:0]       min_index,
  input  logic             min_masked,
  input  logic [TAG_W-1:0] min_tag,
  input  logic [TAG_W-1:0] next_tag,
  input  logic             burst_start,
  output logic [TAG_W-1:0] tag_count,

  // CONFIGURATION
  input  logic             steer_en,
  input  logic [7:0]       target,
  input  logic [7:0]       span,
  input  logic [3:0]       gain,
  input  logic [23:0]      step_min,
  input  logic [23:0]      step_max,
  input  logic             trip_en,
  input  logic [7:0]       trip_level,

  // REGISTER ACCESS
  input  logic             step_write,
  input  logic             phase_write,
  input  logic [23:0]      write_data,
  input  logic             clear_bins,
  input  logic [PHASE_BINS-1:0] bin_select,   // one flag a bin
  output logic [15:0]      bin_value,

  // RESULTS
  output logic             carry,
  output logic             trip_hit,
  output logic [3:0]       trip_monitor,   // monitor of the last sample at or past the trip level
  output logic [23:0]      step,
  output logic [23:0]      phase,
  output logic [7:0]       deepest_bin,
  output logic [15:0]      deepest_value
);

  localparam logic [TAG_W-1:0] NO_BIN = TAG_W'(PHASE_BINS);

  logic [7:0] droop;

  assign droop = ~min_code;

  // TIME BASE
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= NO_BIN;
    end else if (burst_start) begin
      tag_count <= '0;
    end else if (tag_count != NO_BIN) begin
      tag_count <= tag_count + 1'b1;
    end
  end

  // EDGE 5: VOTE
  logic        in_window;
  logic [8:0]  ahead;
  logic [8:0]  behind;
  logic        early;
  logic        late;
  logic [22:0] weight;
  logic        vote_valid;
  logic [25:0] vote_weight;

  assign in_window = min_tag != NO_BIN;
  assign ahead = {1'b0, target} - 9'(min_tag);
  assign behind = 9'(min_tag) - {1'b0, target};
  assign early = in_window && !ahead[8] && ahead != 9'd0 && ahead[7:0] <= span;
  assign late = in_window && !behind[8] && behind != 9'd0 && behind[7:0] <= span;
  assign weight = {15'd0, droop} << gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= steer_en && (early || late);
    end
  end

  always_ff @(posedge clk) begin
    vote_weight <= late ? -26'(weight) : 26'(weight);
  end

  // EDGE 5: TRIP COMPARE
  // A sample whose monitors are all masked never trips.
  logic trip_reached;

  assign trip_reached = trip_en && !min_masked && droop >= trip_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      trip_hit <= 1'b0;
    end else begin
      trip_hit <= trip_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trip_monitor <= '0;
    end else if (trip_reached) begin
      trip_monitor <= min_index;
    end
  end

  // EDGE 5: BIN ACCUMULATORS
  logic [16*PHASE_BINS-1:0] counts;
  logic                     counts_changed;

  phd_bin_array #(
    .PHASE_BINS (PHASE_BINS)
  ) u_bins (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .next_tag       (next_tag),
    .sample_droop   (droop),
    .clear          (clear_bins),
    .bin_select     (bin_select),
    .bin_value      (bin_value),
    .counts         (counts),
    .counts_changed (counts_changed)
  );

  phd_max_tree #(
    .PHASE_BINS (PHASE_BINS)
  ) u_deepest (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .counts         (counts),
    .counts_changed (counts_changed),
    .deepest_bin    (deepest_bin),
    .deepest_value  (deepest_value)
  );

  // EDGE 6: STEP WORD
  // The lower limit is applied first and then the upper one, so STEP_MAX holds if software sets the limits the
  // wrong way round.
  logic [25:0] candidate;
  logic        below_min;
  logic        above_max;
  logic        limits_crossed;
  logic [23:0] clamped;
  logic        step_load;
  logic        step_clk;

  assign candidate = {2'b00, step} + vote_weight;
  assign below_min = candidate[25] || candidate[24:0] < {1'b0, step_min};
  assign above_max = !candidate[25] && candidate[24:0] > {1'b0, step_max};
  assign limits_crossed = step_min > step_max;

  always_comb begin
    if (above_max || (below_min && limits_crossed)) begin
      clamped = step_max;
    end else if (below_min) begin
      clamped = step_min;
    end else begin
      clamped = candidate[23:0];
    end
  end

  assign step_load = rst | step_write | vote_valid;

  cell_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step <= '0;
    end else if (step_write) begin
      step <= write_data;
    end else begin
      step <= clamped;
    end
  end

  // EDGE 7: PHASE ACCUMULATOR
  logic [24:0] phase_sum;

  assign phase_sum = {1'b0, phase} + {1'b0, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      carry <= 1'b0;
    end else if (phase_write) begin
      phase <= write_data;
      carry <= 1'b0;
    end else begin
      phase <= phase_sum[23:0];
      carry <= phase_sum[24];
    end
  end

endmodule
