// Unit testbench that holds the clock-gated max tree to the deepest bin of its counts, cycle by cycle.
module max_tree_gating_tb;

  localparam int PHASE_BINS = 102;
  localparam int LATENCY    = 4;
  localparam int CYCLES     = 60_000;

  // CLOCK AND INPUTS
  logic                     clk = 1'b0;
  logic                     rst = 1'b0;
  logic [16*PHASE_BINS-1:0] counts = '0;
  logic                     counts_changed = 1'b0;
  logic [7:0]               deepest_bin;
  logic [15:0]              deepest_value;

  always #0.5 clk = !clk;

  phd_max_tree #(
    .PHASE_BINS (PHASE_BINS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .counts         (counts),
    .counts_changed (counts_changed),
    .deepest_bin    (deepest_bin),
    .deepest_value  (deepest_value)
  );

  // REFERENCE
  // The deepest bin of the counts seen LATENCY cycles earlier, the lower bin on a tie. The root holds zero
  // in the cycle after each reset cycle.
  logic [7:0]  expected_bin [LATENCY+1];
  logic [15:0] expected_value [LATENCY+1];
  logic        reset_before [LATENCY+1];

  function automatic void deepest(input logic [16*PHASE_BINS-1:0] values, output logic [7:0] bin,
                                  output logic [15:0] value);
    bin = '0;
    value = values[15:0];
    for (int b = 1; b < PHASE_BINS; b++) begin
      if (values[16*b +: 16] > value) begin
        bin = 8'(b);
        value = values[16*b +: 16];
      end
    end
  endfunction

  // STIMULUS
  // Windows of loads alternate with idle stretches, so the gates stay closed for long runs. Small values
  // make ties common. Some loads write a count's own value, which sets the flag with no change.
  int    seed = 1;
  int    hold_stage = -1;
  int    window_left = 0;
  int    idle_left = 0;
  int    reset_left = 0;
  longint cycle = 0;
  longint checked = 0;
  longint loads = 0;
  longint mismatches = 0;
  longint open_cycles [4] = '{default: 0};
  bit    small_values = 1'b0;
  bit    first_reset_done = 1'b0;

  function automatic logic [16*PHASE_BINS-1:0] halved(input logic [16*PHASE_BINS-1:0] values);
    for (int b = 0; b < PHASE_BINS; b++) begin
      values[16*b +: 16] = {1'b0, values[16*b+1 +: 15]};
    end
    return values;
  endfunction

  task automatic step();
    int action;
    int bin;
    logic [16*PHASE_BINS-1:0] next_counts;

    next_counts = counts;
    action = $urandom_range(999);
    bin = $urandom_range(PHASE_BINS - 1);

    if (reset_left == 0 && action < 2) begin
      reset_left = $urandom_range(6, 4);
      small_values = $urandom_range(1);
    end

    if (reset_left > 0) begin
      reset_left--;
      rst <= 1'b1;
      counts <= '0;
      counts_changed <= 1'b1;
      return;
    end
    rst <= 1'b0;

    if (window_left == 0 && idle_left == 0) begin
      window_left = $urandom_range(PHASE_BINS, 1);
      idle_left = $urandom_range(400);
    end

    if (window_left > 0) begin
      window_left--;
      if (action < 20) begin
        next_counts = '0;
      end else if (action < 60) begin
        next_counts = halved(counts);
      end else if (action < 100) begin
        next_counts[16*bin +: 16] = small_values ? 16'($urandom_range(3)) : 16'($urandom);
      end else if (action < 150) begin
        next_counts = counts;
      end else begin
        next_counts[16*bin +: 16] = counts[16*bin +: 16] + (small_values ? 16'($urandom_range(1)) :
                                                                          16'($urandom_range(255)));
      end
      counts <= next_counts;
      counts_changed <= 1'b1;
      loads++;
    end else begin
      idle_left--;
      counts_changed <= 1'b0;
    end
  endtask

  // BROKEN GATE
  // +hold_stage=N holds one stage's gate closed from the end of the first reset, which the check must refuse.
  initial begin
    void'($value$plusargs("hold_stage=%d", hold_stage));
    wait (first_reset_done && !rst);
    case (hold_stage)
      0: force dut.stage_gate[0].u_gate.enable = 1'b0;
      1: force dut.stage_gate[1].u_gate.enable = 1'b0;
      2: force dut.stage_gate[2].u_gate.enable = 1'b0;
      3: force dut.stage_gate[3].u_gate.enable = 1'b0;
      default: ;
    endcase
  end

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_left = 4;
    repeat (CYCLES) begin
      @(posedge clk);
      step();
      cycle++;
    end
    $display("checked %0d cycles, %0d with a load, %0d mismatches", checked, loads, mismatches);
    $display("stage gates open in %0d %0d %0d %0d cycles", open_cycles[0], open_cycles[1], open_cycles[2],
             open_cycles[3]);
    if (mismatches == 0 && checked > CYCLES / 2) begin
      $display("MAX TREE GATING PASS");
    end else begin
      $display("MAX TREE GATING FAIL");
    end
    $finish;
  end

  // CHECK
  // The reference pipeline advances at each falling edge, and the outputs are compared there.
  always @(negedge clk) begin
    logic [7:0]  bin;
    logic [15:0] value;

    for (int k = LATENCY; k > 0; k--) begin
      expected_bin[k] = expected_bin[k-1];
      expected_value[k] = expected_value[k-1];
      reset_before[k] = reset_before[k-1];
    end
    deepest(counts, bin, value);
    expected_bin[0] = bin;
    expected_value[0] = value;
    reset_before[0] = rst;

    if (first_reset_done) begin
      if (reset_before[1]) begin
        bin = '0;
        value = '0;
      end else begin
        bin = expected_bin[LATENCY];
        value = expected_value[LATENCY];
      end
      checked++;
      for (int s = 0; s < 4; s++) begin
        open_cycles[s] += dut.stage_enable[s];
      end
      if (deepest_bin !== bin || deepest_value !== value) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d: deepest bin %0d value %0d, expected bin %0d value %0d", cycle,
                   deepest_bin, deepest_value, bin, value);
        end
      end
    end else if (rst) begin
      first_reset_done = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    #(2.0 * CYCLES);
    $display("MAX TREE GATING FAIL: watchdog");
    $finish;
  end

endmodule
