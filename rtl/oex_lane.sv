// One expander lane: the hold register of its pattern word and 256 operand bits.
module oex_lane (
  input  logic         clk,
  input  logic         scan_en,

  // PATTERN WORD
  // The lane's word from the pattern store, in the cycle after each read.
  input  logic [127:0] rdata,

  // LOAD CONTROL
  input  logic         hold_load,
  input  logic         op_load,
  input  logic         op_from_hold,
  input  logic [1:0]   op_mode,
  input  logic         op_odd,

  // OPERANDS
  output logic [127:0] next_a,
  output logic [127:0] next_b,
  output logic [127:0] op_a,
  output logic [127:0] op_b
);

  // HOLD REGISTER
  logic [127:0] hold;

  for (genvar group = 0; group < 2; group++) begin : g_hold
    logic        hold_clk;
    logic [63:0] bits;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      bits <= rdata[64*group +: 64];
    end

    assign hold[64*group +: 64] = bits;
  end

  // EXPANSION
  logic [127:0] source;
  logic         invert_a;
  logic         invert_b;
  logic         rotate_b;

  assign source = op_from_hold ? hold : rdata;
  assign invert_a = (op_mode == 2'd2) & op_odd;
  assign invert_b = (op_mode == 2'd1) | ((op_mode == 2'd2) & ~op_odd);
  assign rotate_b = op_mode == 2'd3;
  assign next_a = source ^ {128{invert_a}};
  assign next_b = rotate_b ? {source[126:0], source[127]} : (source ^ {128{invert_b}});

  // OPERAND REGISTER
  // One clock gate per 64 bits, all on op_load, to keep each gate's fanout short along the edge.
  logic [255:0] operand;
  logic [255:0] operand_next;

  assign operand_next = {next_b, next_a};

  for (genvar group = 0; group < 4; group++) begin : g_operand
    logic        operand_clk;
    logic [63:0] bits;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (op_load),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      bits <= operand_next[64*group +: 64];
    end

    assign operand[64*group +: 64] = bits;
  end

  assign op_a = operand[127:0];
  assign op_b = operand[255:128];

endmodule
