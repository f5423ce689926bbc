// The hclk side of a four-phase request and acknowledge crossing into another clock domain.
module ctl_bridge_source #(
  parameter bit ERRORS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ACCESS FROM THE AHB SIDE
  input  logic        start,
  input  logic [13:0] start_addr,
  input  logic [31:0] start_wdata,
  input  logic        start_write,
  output logic        up,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  // CROSSING
  output logic        req,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        target_up
);

  // SYNCHRONIZERS
  // The acknowledge resets to 1 and the crossing resets into the drop phase, so after an hclk reset no request
  // starts until the other side has been seen with its acknowledge low.
  logic ack_sync;

  cell_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_sync)
  );

  cell_sync u_up_sync (
    .clk (clk),
    .rst (rst),
    .d   (target_up),
    .q   (up)
  );

  // HANDSHAKE
  // A request is withdrawn when the other side is seen in reset, because that side never answers a request
  // that its reset cut.
  logic dropping;
  logic acked;

  assign acked = req && ack_sync;
  assign idle = !req && !dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      dropping <= 1'b1;
      done <= 1'b0;
    end else begin
      req <= start || (req && !ack_sync && up);
      dropping <= req || (dropping && ack_sync);
      done <= acked;
    end
  end

  // HELD REQUEST
  logic request_clk;

  cell_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= start_addr;
    req_wdata <= start_wdata;
    req_write <= start_write;
  end

  // RESPONSE
  // The answer is held by the other side while its acknowledge is high, so it is taken once ack_sync shows it.
  logic response_clk;

  cell_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (acked),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata <= ack_rdata;
  end

  if (ERRORS) begin : error_flag
    always_ff @(posedge response_clk) begin
      error <= ack_error;
    end
  end else begin : no_errors
    assign error = 1'b0;
  end

endmodule
