// AXI4 traffic generator that writes seeded pattern data and folds read data into signatures.
module mtg_generator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE ADDRESS, DATA AND RESPONSE
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // READ ADDRESS AND DATA
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // CORE DOMAIN
  input  logic [7:0]   w_requests,
  input  logic [7:0]   r_requests,
  input  logic         core_in_reset,
  input  logic [255:0] seed,
  output logic [7:0]   w_issued,
  output logic [7:0]   r_issued,

  // CONFIGURATION
  input  logic [7:0]   len,
  input  logic [31:12] wbase,
  input  logic [31:12] rbase,
  input  logic [15:0]  wregion,
  input  logic [15:0]  rregion,
  input  logic         sig_clear,

  // STATUS
  output logic [31:0]  writes,
  output logic [31:0]  reads,
  output logic [15:0]  errors_b,
  output logic [15:0]  errors_r,
  output logic [7:0]   pending_w,
  output logic [7:0]   pending_r,
  output logic [3:0]   outstanding_w,
  output logic [3:0]   outstanding_r,
  output logic [255:0] sig
);

  // WRITE BURSTS
  logic w_issue;
  logic w_done;

  mtg_issue u_write_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .requests      (w_requests),
    .core_in_reset (core_in_reset),
    .len           (len),
    .base          (wbase),
    .region        (wregion),
    .axi_addr      (axi_awaddr),
    .axi_len       (axi_awlen),
    .axi_valid     (axi_awvalid),
    .axi_ready     (axi_awready),
    .issue         (w_issue),
    .done          (w_done),
    .issued        (w_issued),
    .pending       (pending_w),
    .outstanding   (outstanding_w)
  );

  mtg_write_data u_write_data (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .seed          (seed),
    .issue         (w_issue),
    .burst_address (axi_awaddr[31:5]),
    .burst_len     (axi_awlen),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready)
  );

  // WRITE RESPONSES
  logic       b_beat;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_beat <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_beat <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= axi_bresp;
  end

  assign w_done = b_beat;

  always_ff @(posedge clk) begin
    if (rst || sig_clear) begin
      writes <= '0;
      errors_b <= '0;
    end else begin
      writes <= writes + 32'(b_beat);
      errors_b <= errors_b + 16'(b_beat && b_resp != 2'b00 && errors_b != 16'hFFFF);
    end
  end

  // READ BURSTS
  logic r_done;

  mtg_issue u_read_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .requests      (r_requests),
    .core_in_reset (core_in_reset),
    .len           (len),
    .base          (rbase),
    .region        (rregion),
    .axi_addr      (axi_araddr),
    .axi_len       (axi_arlen),
    .axi_valid     (axi_arvalid),
    .axi_ready     (axi_arready),
    .issue         (),
    .done          (r_done),
    .issued        (r_issued),
    .pending       (pending_r),
    .outstanding   (outstanding_r)
  );

  mtg_read_data u_read_data (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (sig_clear),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .burst_done (r_done),
    .reads      (reads),
    .errors     (errors_r),
    .sig        (sig)
  );

endmodule
