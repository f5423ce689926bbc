// Pattern store that answers a table write at acceptance and finishes the read-modify-write after the answer.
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
  logic [1:0] table_read;
  logic       entry_write;

  for (genvar k = 0; k < 2; k++) begin : g_select
    assign table_read[k] = pat_req & ~pat_write & (pat_lane[1] == k);
  end

  assign entry_write = pat_req & pat_write & (pat_word == 2'd3);

  // WRITE-BACK PIPELINE
  // The write is taken at acceptance, and the entry is read from the held request at the next edge. The read
  // data and the merged entry are registered, so the entry is written back four edges after acceptance.
  logic [3:0]   step;                   // read, read data, merge, write
  logic [1:0]   held_lane;
  logic [7:0]   held_entry;
  logic [127:0] held_half;
  logic [255:0] entry [2];
  logic [255:0] read_entry;
  logic [255:0] merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[2:0], entry_write};
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      held_lane <= pat_lane;
      held_entry <= pat_entry;
      held_half <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      read_entry <= entry[held_lane[1]];
    end
    if (step[2]) begin
      merged <= held_lane[0] ? {held_half, read_entry[127:0]} : {read_entry[255:128], held_half};
    end
  end

  // MACROS
  logic [1:0] enable;
  logic [1:0] write;
  logic [7:0] addr [2];

  for (genvar k = 0; k < 2; k++) begin : g_port
    logic owner;

    assign owner = (step[0] | step[3]) & (held_lane[1] == k);
    assign enable[k] = pat_read | table_read[k] | owner;
    assign write[k] = step[3] & owner;
    assign addr[k] = owner ? held_entry : table_read[k] ? pat_entry : pat_addr;
  end

  sram_256x256 u_pat0 (.clk(clk), .enable(enable[0]), .write(write[0]), .addr(addr[0]), .wdata(merged),
                       .rdata(entry[0]));
  sram_256x256 u_pat1 (.clk(clk), .enable(enable[1]), .write(write[1]), .addr(addr[1]), .wdata(merged),
                       .rdata(entry[1]));

  assign rdata = {entry[1], entry[0]};

  // ANSWER
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
    end else begin
      table_done <= pat_req;
    end
  end

endmodule
