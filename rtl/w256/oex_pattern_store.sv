// Pattern store of the derivative: two 256 x 256 macros, each holding the words of two lanes.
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

  // REQUESTS
  // Macro k holds lane 2k's word in bits 127:0 and lane 2k+1's in bits 255:128. A read or the write of word 3
  // reaches the macro of the lane pair, and words 0 to 2 only wait in the expander's staging register.
  logic [1:0] table_enable;
  logic       entry_write;
  logic       write_back;

  for (genvar k = 0; k < 2; k++) begin : g_select
    assign table_enable[k] = pat_req & (pat_lane[1] == k) & (~pat_write | (pat_word == 2'd3));
  end

  assign entry_write = pat_req & pat_write & (pat_word == 2'd3);

  // A lane's entry write reads the whole entry at the edge that takes the request (A) and writes it back with
  // the lane's half replaced at the next (B). The answer comes only from edge B, under the same synchronous
  // reset, so a write that is answered is always in the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_back <= 1'b0;
    end else begin
      write_back <= entry_write;
    end
  end

  // MACROS
  // Each macro has its own name, so that the floorplan finds u_pat0 and u_pat1 by name. Each writes back its
  // own read data beside the new half, so no write data crosses from one macro to the other.
  logic [255:0] entry [2];
  logic [255:0] merged [2];
  logic [1:0]   enable;
  logic [1:0]   write;
  logic [7:0]   addr [2];

  for (genvar k = 0; k < 2; k++) begin : g_port
    assign write[k] = write_back & (pat_lane[1] == k);
    assign enable[k] = pat_read | table_enable[k] | write[k];
    assign addr[k] = (table_enable[k] | write[k]) ? pat_entry : pat_addr;
    assign merged[k] = pat_lane[0] ? {wdata, entry[k][127:0]} : {entry[k][255:128], wdata};
  end

  sram_256x256 u_pat0 (.clk(clk), .enable(enable[0]), .write(write[0]), .addr(addr[0]), .wdata(merged[0]),
                       .rdata(entry[0]));
  sram_256x256 u_pat1 (.clk(clk), .enable(enable[1]), .write(write[1]), .addr(addr[1]), .wdata(merged[1]),
                       .rdata(entry[1]));

  assign rdata = {entry[1], entry[0]};

  // ANSWER
  // A read and a staged word answer at edge A, the write of word 3 at edge B.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
    end else begin
      table_done <= (pat_req & ~entry_write) | write_back;
    end
  end

  // HANDSHAKE SPACING
  // No wait logic: the core register block holds the request until the acknowledge, and the hclk bridge puts
  // at least seven clk_core cycles between two table requests, so none can meet the write-back.
  always_ff @(posedge clk) begin
    if (!rst && write_back) begin
      assert (!pat_req) else $error("pattern store: a table request met the pending write-back");
      assert ($stable({pat_write, pat_lane, pat_entry, pat_word}))
        else $error("pattern store: the request changed while its write-back was pending");
    end
  end

endmodule
