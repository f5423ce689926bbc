// Operand expander: the pattern store, and four lanes that turn its words into operand pairs.
module oex_expander (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // LANE CONTROL
  input  logic         pat_read,
  input  logic [7:0]   pat_addr,
  input  logic         hold_load,
  input  logic         op_load,
  input  logic         op_from_hold,
  input  logic [1:0]   op_mode,
  input  logic         op_odd,
  input  logic         seed_capture,

  // PATTERN TABLE ACCESS
  input  logic         pat_req,
  input  logic         pat_write,
  input  logic [1:0]   pat_lane,
  input  logic [7:0]   pat_entry,
  input  logic [1:0]   pat_word,
  input  logic [31:0]  pat_wdata,
  output logic         pat_ack,
  output logic [31:0]  pat_rdata,

  // OPERANDS
  output logic [511:0] vec_op_a,
  output logic [511:0] vec_op_b,
  output logic [255:0] seed
);

  // WRITE STAGING
  // Words 0 to 2 wait here, and the write of word 3 stores the whole entry in the addressed lane.
  logic [95:0] stage;

  for (genvar word = 0; word < 3; word++) begin : g_stage
    logic        stage_clk;
    logic [31:0] bits;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (pat_req & pat_write & (pat_word == word)),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bits <= pat_wdata;
    end

    assign stage[32*word +: 32] = bits;
  end

  // PATTERN STORE
  logic [511:0] lane_word;
  logic         table_done;

  oex_pattern_store u_store (
    .clk        (clk),
    .rst        (rst),
    .pat_read   (pat_read),
    .pat_addr   (pat_addr),
    .pat_req    (pat_req),
    .pat_write  (pat_write),
    .pat_lane   (pat_lane),
    .pat_entry  (pat_entry),
    .pat_word   (pat_word),
    .wdata      ({pat_wdata, stage}),
    .table_done (table_done),
    .rdata      (lane_word)
  );

  // LANES
  logic [127:0] seed_a;
  logic [127:0] seed_b;

  oex_lane u_lane0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rdata        (lane_word[127:0]),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .next_a       (),
    .next_b       (),
    .op_a         (vec_op_a[127:0]),
    .op_b         (vec_op_b[127:0])
  );

  oex_lane u_lane1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rdata        (lane_word[255:128]),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .next_a       (),
    .next_b       (),
    .op_a         (vec_op_a[255:128]),
    .op_b         (vec_op_b[255:128])
  );

  oex_lane u_lane2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rdata        (lane_word[383:256]),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .next_a       (),
    .next_b       (),
    .op_a         (vec_op_a[383:256]),
    .op_b         (vec_op_b[383:256])
  );

  oex_lane u_lane3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rdata        (lane_word[511:384]),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .next_a       (seed_a),
    .next_b       (seed_b),
    .op_a         (vec_op_a[511:384]),
    .op_b         (vec_op_b[511:384])
  );

  // SEED
  // Lane 3 feeds the traffic generator, so its first pair of a run is kept as {B, A}.
  logic [255:0] seed_next;

  assign seed_next = {seed_b, seed_a};

  for (genvar group = 0; group < 4; group++) begin : g_seed
    logic        seed_clk;
    logic [63:0] bits;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_capture),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      bits <= seed_next[64*group +: 64];
    end

    assign seed[64*group +: 64] = bits;
  end

  // TABLE RESPONSE
  // The readback selects the lane's word first and the 32-bit word within it second. Written as one
  // variable part-select of all 512 bits it took 55 more cells, and its paths out of the pattern macros
  // missed their aims by 70 ps.
  logic [127:0] lane_rdata [4];
  logic         table_read;
  logic [1:0]   table_lane;
  logic [1:0]   table_word;
  logic         readback_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pat_ack <= 1'b0;
    end else begin
      pat_ack <= table_done;
    end
  end

  always_ff @(posedge clk) begin
    table_read <= ~pat_write;
    table_lane <= pat_lane;
    table_word <= pat_word;
  end

  cell_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (table_done & table_read),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_readback
    assign lane_rdata[lane] = lane_word[128*lane +: 128];
  end

  always_ff @(posedge readback_clk) begin
    pat_rdata <= lane_rdata[table_lane][32*table_word +: 32];
  end

endmodule
