// Droop accumulators, one for each phase bin, with common halving and a registered read port.
module phd_bin_array #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [TAG_W-1:0]         sample_tag,
  input  logic [7:0]               sample_droop,
  input  logic                     clear,
  input  logic [7:0]               bin_select,
  output logic [15:0]              bin_value,
  output logic [16*PHASE_BINS-1:0] counts
);

  // ACCUMULATORS
  logic                  halve;
  logic [PHASE_BINS-1:0] crossing;

  for (genvar b = 0; b < PHASE_BINS; b++) begin : bin
    logic        select;
    logic [15:0] base;
    logic [15:0] sum;
    logic        load;
    logic        gated_clk;
    logic [15:0] count;

    // Time base comparator
    assign select = sample_tag == TAG_W'(b);

    // A sample that lands in the halving cycle is added after the halving, at full weight.
    assign base = halve ? {1'b0, count[15:1]} : count;
    assign sum = base + {8'd0, sample_droop & {8{select}}};
    assign load = rst | clear | halve | select;
    assign crossing[b] = select & sum[15];

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || clear) begin
        count <= '0;
      end else begin
        count <= sum;
      end
    end

    assign counts[16*b +: 16] = count;
  end

  // HALVING FLAG
  // The flag is set from the sum that is being written, so it equals the OR of bit 15 over all counts and halves
  // them at the next edge. A count below 32768 plus one droop of at most 255 can't pass 65535.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      halve <= 1'b0;
    end else begin
      halve <= |crossing;
    end
  end

  // READ PORT
  logic [15:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < PHASE_BINS; b++) begin
      selected = selected | (counts[16*b +: 16] & {16{bin_select == 8'(b)}});
    end
  end

  always_ff @(posedge clk) begin
    bin_value <= selected;
  end

endmodule
