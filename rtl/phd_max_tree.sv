// Pipelined search for the bin with the largest accumulator, taking the lower bin on a tie.
module phd_max_tree #(
  parameter  int PHASE_BINS = 64,
  localparam int LEVELS     = $clog2(PHASE_BINS),
  localparam int LEAVES     = 1 << LEVELS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [16*PHASE_BINS-1:0] counts,
  input  logic                     counts_changed,   // a count was loaded at the last edge
  output logic [7:0]               deepest_bin,
  output logic [15:0]              deepest_value
);

  // STAGE CLOCKS
  // Each registered level has one clock gate. The first stage is clocked only in a cycle after a count was
  // loaded and each later stage one cycle after the stage before it, because the counts change only during a
  // window. Reset opens every gate, so the stages flush as before and the root takes its reset.
  localparam int STAGES = (LEVELS + 1) / 2;

  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:1] input_loaded;   // the stage before was clocked at the last edge

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      input_loaded[s] <= stage_enable[s-1];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage_gate
    if (s == 0) begin : first
      assign stage_enable[s] = rst | counts_changed;
    end else begin : later
      assign stage_enable[s] = rst | input_loaded[s];
    end

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // COMPARE LEVELS
  // Level h holds the winner of each group of 2^h bins and its offset in h bits inside the group. Every second
  // level is registered, and so is the root. Leaves past PHASE_BINS read as zero and lose every tie. A group
  // that lies wholly past PHASE_BINS is a constant with no register, and a node whose right group is such a
  // constant passes its left group through with no compare. Only the root has a reset, because a reset of at
  // least four cycles flushes the inner stages from the cleared counts.
  for (genvar h = 1; h <= LEVELS; h++) begin : level
    for (genvar i = 0; i < (LEAVES >> h); i++) begin : node
      logic [15:0]  left_value;
      logic [15:0]  right_value;
      logic         pick_right;
      logic [15:0]  next_value;
      logic [h-1:0] next_offset;
      logic [15:0]  value;
      logic [h-1:0] offset;

      if (h == 1) begin : leaf_pair
        if (2*i < PHASE_BINS) begin : left_bin
          assign left_value = counts[16*(2*i) +: 16];
        end else begin : left_pad
          assign left_value = '0;
        end
        if (2*i+1 < PHASE_BINS) begin : right_bin
          assign right_value = counts[16*(2*i+1) +: 16];
          assign pick_right = right_value > left_value;
        end else begin : right_pad
          assign right_value = '0;
          assign pick_right = 1'b0;
        end
        assign next_offset = pick_right;
      end else begin : inner
        assign left_value = level[h-1].node[2*i].value;
        assign right_value = level[h-1].node[2*i+1].value;
        if (((2*i+1) << (h-1)) < PHASE_BINS && h % 2 == 0) begin : right_group_parallel
          // A registered level's compare runs beside those of the level below it: each of the four pairings
          // of a left and a right grandchild is compared at once, and the lower level's picks select the one
          // that holds. A stage then takes one compare and a select in place of two compare-selects. The four
          // results are kept as wires, or synthesis shares them into one compare of the selected values, which
          // puts the two compares back in a row.
          logic [15:0] left_low;
          logic [15:0] left_high;
          logic [15:0] right_low;
          logic [15:0] right_high;
          (* keep *) logic [3:0] right_wins;

          assign left_low = level[h-1].node[2*i].left_value;
          assign left_high = level[h-1].node[2*i].right_value;
          assign right_low = level[h-1].node[2*i+1].left_value;
          assign right_high = level[h-1].node[2*i+1].right_value;
          assign right_wins = {right_high > left_high, right_low > left_high, right_high > left_low, right_low > left_low};
          assign pick_right = right_wins[{level[h-1].node[2*i].pick_right, level[h-1].node[2*i+1].pick_right}];
        end else if (((2*i+1) << (h-1)) < PHASE_BINS) begin : right_group
          assign pick_right = right_value > left_value;
        end else begin : right_empty
          assign pick_right = 1'b0;
        end
        assign next_offset = {pick_right, pick_right ? level[h-1].node[2*i+1].offset : level[h-1].node[2*i].offset};
      end

      assign next_value = pick_right ? right_value : left_value;

      if ((i << h) >= PHASE_BINS) begin : empty
        assign value = '0;
        assign offset = '0;
      end else if (h == LEVELS) begin : root
        always_ff @(posedge stage_clk[STAGES-1]) begin
          if (rst) begin
            value <= '0;
            offset <= '0;
          end else begin
            value <= next_value;
            offset <= next_offset;
          end
        end
      end else if (h % 2 == 0) begin : stage
        always_ff @(posedge stage_clk[h/2-1]) begin
          value <= next_value;
          offset <= next_offset;
        end
      end else begin : through
        assign value = next_value;
        assign offset = next_offset;
      end
    end
  end

  // RESULT
  assign deepest_value = level[LEVELS].node[0].value;
  assign deepest_bin = 8'(level[LEVELS].node[0].offset);

endmodule
