// Event counter behind its own clock gate, cleared by reset. With SATURATE set it holds at its top value.
module bsc_counter #(
  parameter int WIDTH = 32,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  logic counter_clk;
  logic full;

  assign full = SATURATE && &value;

  cell_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | (count & ~full)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= value + 1'b1;
    end
  end

endmodule
