// Model of the 256 x 256 pattern macro of the derivative nowra_dss_w256, in which a write replaces the word and
// a read returns the old one.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [256];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
