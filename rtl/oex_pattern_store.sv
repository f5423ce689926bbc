// Pattern store: one 256 x 128 macro per expander lane.
module oex_pattern_store (
  input  logic         clk,
  input  logic         rst,

  // WALK READS
  input  logic         pat_read,
  input  logic [7:0]   pat_addr,

  // TABLE ACCESS
  input  logic         pat_req,
  input  logic         pat_write,
  input  logic [1:0]   pat_lane,
  input  logic [7:0]   pat_entry,
  input  logic [1:0]   pat_word,
  input  logic [127:0] wdata,
  output logic         table_done,

  // READ DATA
  output logic [511:0] rdata
);

  logic [3:0] table_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    assign table_enable[lane] = pat_req & (pat_lane == lane) & (~pat_write | (pat_word == 2'd3));
  end

  // MACROS
  // Each lane's macro has its own name, so that the floorplan finds u_pat0 to u_pat3 by name.
  logic [3:0] enable;
  logic [3:0] write;
  logic [7:0] addr [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_port
    assign enable[lane] = pat_read | table_enable[lane];
    assign write[lane] = table_enable[lane] & pat_write;
    assign addr[lane] = table_enable[lane] ? pat_entry : pat_addr;
  end

  sram_256x128 u_pat0 (.clk(clk), .enable(enable[0]), .write(write[0]), .addr(addr[0]), .wdata(wdata),
                       .rdata(rdata[127:0]));
  sram_256x128 u_pat1 (.clk(clk), .enable(enable[1]), .write(write[1]), .addr(addr[1]), .wdata(wdata),
                       .rdata(rdata[255:128]));
  sram_256x128 u_pat2 (.clk(clk), .enable(enable[2]), .write(write[2]), .addr(addr[2]), .wdata(wdata),
                       .rdata(rdata[383:256]));
  sram_256x128 u_pat3 (.clk(clk), .enable(enable[3]), .write(write[3]), .addr(addr[3]), .wdata(wdata),
                       .rdata(rdata[511:384]));

  // ANSWER
  // A table read or the write of word 3 reaches the lane's macro at the edge that takes the request, and the
  // store answers at that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
    end else begin
      table_done <= pat_req;
    end
  end

endmodule
