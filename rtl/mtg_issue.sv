// Request accounting and address channel of one AXI burst kind.
module mtg_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // REQUESTS FROM THE CORE DOMAIN
  input  logic [7:0]   requests,
  input  logic         core_in_reset,

  // CONFIGURATION
  input  logic [7:0]   len,
  input  logic [31:12] base,
  input  logic [15:0]  region,

  // ADDRESS CHANNEL
  output logic [31:0]  axi_addr,
  output logic [7:0]   axi_len,
  output logic         axi_valid,
  input  logic         axi_ready,

  // BURST EVENTS
  output logic         issue,
  input  logic         done,

  // STATUS
  output logic [7:0]   issued,
  output logic [7:0]   pending,
  output logic [3:0]   outstanding
);

  // ISSUE DECISION
  // The request counter is a clk_core register read directly, so this path is timed over one core period. A
  // burst that completes in this cycle already frees its place, which saves a cycle on every round trip.
  logic can_issue;
  logic address_ready;

  assign can_issue = requests != issued && !core_in_reset && (!outstanding[2] || done) && address_ready;
  assign issue = can_issue && (!axi_valid || axi_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_valid <= 1'b0;
    end else begin
      axi_valid <= can_issue || (axi_valid && !axi_ready);
    end
  end

  // ADDRESS REGISTER
  logic [31:5] next_address;
  logic [7:0]  next_len;
  logic        address_clk;

  mtg_address u_sequence (
    .clk       (clk),
    .rst       (rst),
    .advance   (issue),
    .len       (len),
    .base      (base),
    .region    (region),
    .ready     (address_ready),
    .burst_len (next_len),
    .address   (next_address)
  );

  cell_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_addr[31:5] <= next_address;
    axi_len <= next_len;
  end

  assign axi_addr[4:0] = 5'd0;

  // COUNTERS
  // A reset on either side takes the core's count, so the requests waiting at that moment are dropped.
  always_ff @(posedge clk) begin
    if (rst || core_in_reset) begin
      issued <= requests;
    end else if (issue) begin
      issued <= issued + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      outstanding <= '0;
    end else begin
      pending <= requests - issued;
      outstanding <= outstanding + 4'(issue) - 4'(done);
    end
  end

endmodule
