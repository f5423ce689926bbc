// Monitor front end that removes the offsets and finds the lowest of sixteen droop codes.
module mfe_front_end #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [127:0]     mon_code,
  input  logic [TAG_W-1:0] tag_count,
  input  logic [127:0]     offset,
  output logic [7:0]       min_code,
  output logic [3:0]       min_index,
  output logic [TAG_W-1:0] min_tag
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

  // EDGE 2: OFFSET REMOVED
  logic [7:0]       level_code [16];
  logic [TAG_W-1:0] level_tag;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      level_code[m] <= (port_code[m] > offset[8*m +: 8]) ? port_code[m] - offset[8*m +: 8] : 8'd0;
    end
  end

  // EDGE 3: LOWEST OF EACH GROUP OF FOUR
  logic [7:0]       group_code [4];
  logic [1:0]       group_index [4];
  logic [TAG_W-1:0] group_tag;

  for (genvar g = 0; g < 4; g++) begin : group
    logic       pick_second;
    logic       pick_fourth;
    logic [7:0] first_pair;
    logic [7:0] second_pair;
    logic       pick_second_pair;

    // Each compare takes the upper code only when it is strictly lower, so ties keep the lower monitor.
    assign pick_second = level_code[4*g+1] < level_code[4*g];
    assign pick_fourth = level_code[4*g+3] < level_code[4*g+2];
    assign first_pair = pick_second ? level_code[4*g+1] : level_code[4*g];
    assign second_pair = pick_fourth ? level_code[4*g+3] : level_code[4*g+2];
    assign pick_second_pair = second_pair < first_pair;

    always_ff @(posedge clk) begin
      group_code[g] <= pick_second_pair ? second_pair : first_pair;
      group_index[g] <= pick_second_pair ? {1'b1, pick_fourth} : {1'b0, pick_second};
    end
  end

  // EDGE 4: LOWEST OF ALL
  logic       pick_group_1;
  logic       pick_group_3;
  logic [7:0] lower_half;
  logic [7:0] upper_half;
  logic       pick_upper_half;
  logic [1:0] lower_index;
  logic [1:0] upper_index;

  assign pick_group_1 = group_code[1] < group_code[0];
  assign pick_group_3 = group_code[3] < group_code[2];
  assign lower_half = pick_group_1 ? group_code[1] : group_code[0];
  assign upper_half = pick_group_3 ? group_code[3] : group_code[2];
  assign lower_index = pick_group_1 ? group_index[1] : group_index[0];
  assign upper_index = pick_group_3 ? group_index[3] : group_index[2];
  assign pick_upper_half = upper_half < lower_half;

  always_ff @(posedge clk) begin
    min_code <= pick_upper_half ? upper_half : lower_half;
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

endmodule
