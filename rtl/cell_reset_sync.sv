// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous one.
module cell_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
