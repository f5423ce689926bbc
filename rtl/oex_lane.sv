// One expander lane: a pattern macro, its hold register and 256 operand bits.
module oex_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         scan_en,

  // WALK READS
  input  logic         pat_read,
  input  logic [7:0]   pat_addr,

  // TABLE ACCESS
  input  logic         table_enable,
  input  logic         table_write,
  input  logic [7:0]   table_entry,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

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

  // PATTERN MACRO
  logic       enable;
  logic       write;
  logic [7:0] addr;

  assign enable = pat_read | table_enable;
  assign write = table_enable & table_write;
  assign addr = table_enable ? table_entry : pat_addr;

  // Each lane names its own macro, so that the floorplan finds u_pat0 to u_pat3 by name.
  case (LANE)
    0: begin : g_macro
      sram_256x128 u_pat0 (.*);
    end
    1: begin : g_macro
      sram_256x128 u_pat1 (.*);
    end
    2: begin : g_macro
      sram_256x128 u_pat2 (.*);
    end
    default: begin : g_macro
      sram_256x128 u_pat3 (.*);
    end
  endcase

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
