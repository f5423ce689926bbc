// Address sequence of the AXI bursts of one kind, wrapping over a region of bursts.
module mtg_address (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic [7:0]   len,
  input  logic [31:12] base,
  input  logic [15:0]  region,
  output logic         ready,
  output logic [7:0]   burst_len,
  output logic [31:5]  address
);

  // BURST INDEX
  // The index is the burst count modulo region + 1. It steps with each burst, and when software writes a new
  // region it is found again from the count by a serial division of one bit per cycle, during which no burst
  // starts. The count is kept to 32 bits and steps a cycle after its burst, off the issue path, which is
  // timed over one core period.
  logic [31:0] count;
  logic        counted;
  logic [15:0] index;
  logic [15:0] region_used;
  logic        dividing;
  logic [4:0]  bit_index;
  logic [16:0] partial;
  logic [16:0] divisor;
  logic        changed;

  assign changed = region != region_used;
  assign ready = !changed && !dividing;
  assign partial = {index, count[bit_index]};
  assign divisor = {1'b0, region} + 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
      count <= '0;
    end else begin
      counted <= advance;
      count <= count + 32'(counted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      region_used <= '0;
      dividing <= 1'b0;
      bit_index <= '0;
    end else if (changed) begin
      index <= '0;
      region_used <= region;
      dividing <= 1'b1;
      bit_index <= 5'd31;
    end else if (dividing) begin
      index <= (partial >= divisor) ? 16'(partial - divisor) : partial[15:0];
      dividing <= bit_index != 5'd0;
      bit_index <= bit_index - 1'b1;
    end else if (advance) begin
      index <= (index == region) ? 16'd0 : index + 1'b1;
    end
  end

  // BURST SIZE
  // The length is registered with its power of two beside it, so the address and AxLEN of a burst always
  // agree and the address path starts from registers.
  logic [8:0] beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_len <= '0;
      beats <= 9'd1;
    end else begin
      burst_len <= len;
      beats <= {1'b0, len} + 9'd1;
    end
  end

  // OFFSET IN BEATS
  // Software keeps the burst length a power of two, so index * (len + 1) is a shift of the index. A product
  // rather than a running sum keeps a length written between runs from moving the rest of the region.
  logic [23:0] offset;

  always_comb begin
    offset = '0;
    for (int j = 0; j < 9; j++) begin
      offset = offset | ({8'd0, index} << j & {24{beats[j]}});
    end
  end

  assign address = {base, 7'd0} + {3'd0, offset};

endmodule
