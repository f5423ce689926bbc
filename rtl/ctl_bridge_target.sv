// The destination side of a four-phase request and acknowledge crossing from hclk.
module ctl_bridge_target #(
  parameter bit ERRORS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CROSSING
  input  logic        req,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        up,
  output logic        capture,   // the request is captured at the end of this cycle

  // ACCESS IN THIS DOMAIN
  output logic [13:0] addr,
  output logic [31:0] wdata,
  output logic        write,
  output logic        start,
  output logic        waiting,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ANSWER
  } state_t;

  // REQUEST SYNCHRONIZER
  // It resets to 1, so up rises only after a real low request has been seen.
  logic req_sync;

  cell_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  // READY FLAG
  // A request that is still high when this domain leaves reset belongs to an access that the reset cut, so
  // it is never served. The hclk side sees up low and withdraws it. With the shortest reset, up stays low for
  // seven cycles of this clock, longer than one hclk period, so the hclk synchronizer always catches it.
  always_ff @(posedge clk) begin
    if (rst) begin
      up <= 1'b0;
    end else begin
      up <= up || !req_sync;
    end
  end

  // HANDSHAKE
  // An access that finishes after the request was withdrawn (an hclk reset) is not acknowledged.
  state_t state;
  logic   answer;

  assign capture = state == IDLE && up && req_sync;
  assign answer = (state == START || state == WAIT) && done && req_sync;
  assign start = state == START;
  assign waiting = state == WAIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: state <= capture ? START : IDLE;
        START: state <= done ? (req_sync ? ANSWER : IDLE) : WAIT;
        WAIT: state <= done ? (req_sync ? ANSWER : IDLE) : WAIT;
        default: state <= req_sync ? ANSWER : IDLE;
      endcase
      ack <= answer || (ack && req_sync);
    end
  end

  // CAPTURED REQUEST
  logic request_clk;

  cell_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr <= req_addr;
    wdata <= req_wdata;
    write <= req_write;
  end

  // HELD ANSWER
  logic answer_clk;

  cell_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= done_rdata;
  end

  if (ERRORS) begin : error_flag
    always_ff @(posedge answer_clk) begin
      ack_error <= done_error;
    end
  end else begin : no_errors
    assign ack_error = 1'b0;
  end

endmodule
