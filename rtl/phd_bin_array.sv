// Droop accumulators, one for each phase bin, with common halving and a registered read port.
module phd_bin_array #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS),
  localparam int GROUPS     = (PHASE_BINS + 7) / 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [TAG_W-1:0]         next_tag,
  input  logic [7:0]               sample_droop,
  input  logic                     clear,
  input  logic [PHASE_BINS-1:0]    bin_select,   // one flag a bin
  output logic [15:0]              bin_value,
  output logic [16*PHASE_BINS-1:0] counts,
  output logic                     counts_changed   // a count was loaded at the last edge
);

  // SAMPLE BIN
  // The tag is decoded one edge ahead into one select flag for each bin, so that the accumulators and the
  // halving flags start from a flop of their own bin and not from a decode that all the bins share. NO_BIN
  // sets no flag. The flags have no reset of their own, because the tags are reset and a reset lasts at least
  // four cycles.
  logic [PHASE_BINS-1:0] sample_select;

  always_ff @(posedge clk) begin
    for (int b = 0; b < PHASE_BINS; b++) begin
      sample_select[b] <= next_tag == TAG_W'(b);
    end
  end

  // ACCUMULATORS
  logic [GROUPS-1:0]     halve;
  logic [PHASE_BINS-1:0] selects;
  logic [PHASE_BINS-1:0] loads;

  for (genvar b = 0; b < PHASE_BINS; b++) begin : bin
    logic        select;
    logic        halving;
    logic [15:0] base;
    logic [15:0] sum;
    logic        load;
    logic        gated_clk;
    logic [15:0] count;

    assign select = sample_select[b];
    assign halving = halve[b / 8];
    assign selects[b] = select;

    // A sample that lands in the halving cycle is added after the halving, at full weight.
    assign base = halving ? {1'b0, count[15:1]} : count;
    assign sum = base + {8'd0, sample_droop & {8{select}}};
    assign load = rst | clear | halving | select;
    assign loads[b] = load;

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

  // CHANGE FLAG
  always_ff @(posedge clk) begin
    counts_changed <= |loads;
  end

  // HALVING FLAG
  // The flag is taken from the count of the sample's bin, the only one that can reach bit 15, and not from the
  // halved sums, so that the flag's own fanout stays out of its input. A halving cycle can't cross, because a
  // halved count plus one droop stays below 32768. Outside it every count is below 32768, so one droop of at
  // most 255 crosses only from bits 14:8 all set and with a carry out of the low byte. Each bin gives that
  // high-byte flag itself, and only it and the low byte pass the sample mux.
  // Each group of eight bins has its own copy of the flag, to keep the fanout of each near 140 loads.
  logic [7:0] sample_low;
  logic       sample_near;
  logic       sample_carry;

  always_comb begin
    sample_low = '0;
    sample_near = 1'b0;
    for (int b = 0; b < PHASE_BINS; b++) begin
      sample_low = sample_low | (counts[16*b +: 8] & {8{selects[b]}});
      sample_near = sample_near | (&counts[16*b+8 +: 7] & selects[b]);
    end
  end

  assign sample_carry = (9'(sample_low) + 9'(sample_droop)) >> 8;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        halve[g] <= 1'b0;
      end else begin
        halve[g] <= !halve[g] && sample_near && sample_carry;
      end
    end
  end

  // READ PORT
  logic [15:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < PHASE_BINS; b++) begin
      selected = selected | (counts[16*b +: 16] & {16{bin_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    bin_value <= selected;
  end

endmodule
