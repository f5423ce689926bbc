// Monitor front end that removes the offsets and finds the lowest of sixteen droop codes, leaving out the
// masked monitors.
module mfe_front_end #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [127:0]     mon_code,
  input  logic [TAG_W-1:0] tag_count,
  input  logic [127:0]     offset,
  input  logic [15:0]      mon_mask,
  output logic [7:0]       min_code,
  output logic [3:0]       min_index,
  output logic             min_masked,
  output logic [TAG_W-1:0] min_tag,
  output logic [TAG_W-1:0] next_tag        // min_tag of the next edge
);

  localparam logic [TAG_W-1:0] NO_BIN = TAG_W'(PHASE_BINS);

  // EDGE 1: PORT REGISTER AND BIN TAG
  logic [7:0]       port_code [16];
  logic [TAG_W-1:0] port_tag;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      port_code[m] <= mon_code[8*m +: 8];
    end
  end

  // EDGE 2: OFFSET REMOVED AND MASK APPLIED
  // The mask bit is the top bit of each monitor's compare key from here to the minimum, so a masked monitor
  // loses to every unmasked one.
  logic [7:0]       level_code [16];
  logic             level_masked [16];
  logic [TAG_W-1:0] level_tag;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      level_code[m] <= (port_code[m] > offset[8*m +: 8]) ? port_code[m] - offset[8*m +: 8] : 8'd0;
      level_masked[m] <= mon_mask[m];
    end
  end

  // EDGE 3: LOWEST OF EACH GROUP OF FOUR
  logic [7:0]       group_code [4];
  logic [1:0]       group_index [4];
  logic             group_masked [4];
  logic [TAG_W-1:0] group_tag;

  for (genvar g = 0; g < 4; g++) begin : group
    logic [8:0] key [4];
    logic       pick_second;
    logic       pick_fourth;
    logic [8:0] first_pair;
    logic [8:0] second_pair;
    logic       pick_second_pair;
    logic [8:0] lowest;

    for (genvar j = 0; j < 4; j++) begin : keys
      assign key[j] = {level_masked[4*g+j], level_code[4*g+j]};
    end

    // Each compare takes the upper key only when it is strictly lower, so ties keep the lower monitor.
    assign pick_second = key[1] < key[0];
    assign pick_fourth = key[3] < key[2];
    assign first_pair = pick_second ? key[1] : key[0];
    assign second_pair = pick_fourth ? key[3] : key[2];
    assign pick_second_pair = second_pair < first_pair;
    assign lowest = pick_second_pair ? second_pair : first_pair;

    always_ff @(posedge clk) begin
      group_code[g] <= lowest[7:0];
      group_masked[g] <= lowest[8];
      group_index[g] <= pick_second_pair ? {1'b1, pick_fourth} : {1'b0, pick_second};
    end
  end

  // EDGE 4: LOWEST OF ALL
  // With every monitor masked the sample carries the highest code, which is a droop of 0.
  logic [8:0] group_key [4];
  logic       pick_group_1;
  logic       pick_group_3;
  logic [8:0] lower_half;
  logic [8:0] upper_half;
  logic       pick_upper_half;
  logic [1:0] lower_index;
  logic [1:0] upper_index;
  logic [8:0] lowest_key;

  for (genvar g = 0; g < 4; g++) begin : group_keys
    assign group_key[g] = {group_masked[g], group_code[g]};
  end

  assign pick_group_1 = group_key[1] < group_key[0];
  assign pick_group_3 = group_key[3] < group_key[2];
  assign lower_half = pick_group_1 ? group_key[1] : group_key[0];
  assign upper_half = pick_group_3 ? group_key[3] : group_key[2];
  assign lower_index = pick_group_1 ? group_index[1] : group_index[0];
  assign upper_index = pick_group_3 ? group_index[3] : group_index[2];
  assign pick_upper_half = upper_half < lower_half;
  assign lowest_key = pick_upper_half ? upper_half : lower_half;

  always_ff @(posedge clk) begin
    min_code <= lowest_key[8] ? 8'hFF : lowest_key[7:0];
    min_masked <= lowest_key[8];
    min_index <= pick_upper_half ? {1'b1, pick_group_3, upper_index} : {1'b0, pick_group_1, lower_index};
  end

  // TAG PIPELINE
  // The tags are reset with the counter, because a reset of the minimum four cycles would leave the last stage
  // holding a tag from before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_tag <= NO_BIN;
      level_tag <= NO_BIN;
      group_tag <= NO_BIN;
      min_tag <= NO_BIN;
    end else begin
      port_tag <= tag_count;
      level_tag <= port_tag;
      group_tag <= level_tag;
      min_tag <= group_tag;
    end
  end

  assign next_tag = group_tag;

endmodule
