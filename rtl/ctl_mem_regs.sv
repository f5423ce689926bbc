// Memory-domain registers of the traffic generator, reached from hclk over a request and acknowledge crossing.
module ctl_mem_regs
  import nowra_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CROSSING FROM HCLK
  input  logic         bridge_req,
  input  logic [13:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  input  logic         bridge_write,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_ready,

  // CONFIGURATION
  output logic [7:0]   len,
  output logic [31:12] wbase,
  output logic [31:12] rbase,
  output logic [15:0]  wregion,
  output logic [15:0]  rregion,
  output logic         sig_clear,

  // STATUS
  input  logic [31:0]  writes,
  input  logic [31:0]  reads,
  input  logic [15:0]  errors_b,
  input  logic [15:0]  errors_r,
  input  logic [7:0]   pending_w,
  input  logic [7:0]   pending_r,
  input  logic [3:0]   outstanding_w,
  input  logic [3:0]   outstanding_r,
  input  logic [255:0] sig
);

  // CROSSING
  // Every access here completes in its first cycle and none can be refused.
  logic [13:0] word;
  logic [31:0] wdata;
  logic        write;
  logic        start;
  logic [31:0] read_data;
  logic        store;
  logic        fetch;

  ctl_bridge_target #(
    .ERRORS (1'b0)
  ) u_bridge (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .req        (bridge_req),
    .req_addr   (bridge_addr),
    .req_wdata  (bridge_wdata),
    .req_write  (bridge_write),
    .ack        (bridge_ack),
    .ack_rdata  (bridge_rdata),
    .ack_error  (),
    .up         (bridge_ready),
    .capture    (),
    .addr       (word),
    .wdata      (wdata),
    .write      (write),
    .start      (start),
    .waiting    (),
    .done       (start),
    .done_rdata (read_data),
    .done_error (1'b0)
  );

  assign store = start && write;
  assign fetch = start && !write;

  // CONFIGURATION REGISTERS
  logic [31:0] region;

  ctl_config_register #(
    .WIDTH (8)
  ) u_traffic (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_TRAFFIC),
    .d       (wdata[7:0]),
    .q       (len)
  );

  ctl_config_register #(
    .WIDTH (20)
  ) u_wbase (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_WBASE),
    .d       (wdata[31:12]),
    .q       (wbase)
  );

  ctl_config_register #(
    .WIDTH (20)
  ) u_rbase (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_RBASE),
    .d       (wdata[31:12]),
    .q       (rbase)
  );

  ctl_config_register #(
    .WIDTH (32)
  ) u_region (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_REGION),
    .d       (wdata),
    .q       (region)
  );

  assign {rregion, wregion} = region;

  always_ff @(posedge clk) begin
    if (rst) begin
      sig_clear <= 1'b0;
    end else begin
      sig_clear <= store && word == REG_SIG_CLEAR && wdata[0];
    end
  end

  // SIGNATURE HIGH HALVES
  // Reading the low half of a signature keeps its high half, so the two reads show one value.
  logic [31:0] sig_high [4];

  for (genvar k = 0; k < 4; k++) begin : high_half
    ctl_config_register #(
      .WIDTH (32)
    ) u_capture (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (fetch && word == REG_SIG0_LO + 14'(2*k)),
      .d       (sig[64*k+32 +: 32]),
      .q       (sig_high[k])
    );
  end

  // READ DATA
  always_comb begin
    case (word)
      REG_TRAFFIC: read_data = {24'd0, len};
      REG_WBASE: read_data = {wbase, 12'd0};
      REG_RBASE: read_data = {rbase, 12'd0};
      REG_REGION: read_data = region;
      REG_WRITES: read_data = writes;
      REG_READS: read_data = reads;
      REG_ERRORS: read_data = {errors_r, errors_b};
      REG_PENDING: read_data = {8'd0, outstanding_r, outstanding_w, pending_r, pending_w};
      REG_SIG0_LO: read_data = sig[31:0];
      REG_SIG0_LO + 14'd1: read_data = sig_high[0];
      REG_SIG0_LO + 14'd2: read_data = sig[95:64];
      REG_SIG0_LO + 14'd3: read_data = sig_high[1];
      REG_SIG0_LO + 14'd4: read_data = sig[159:128];
      REG_SIG0_LO + 14'd5: read_data = sig_high[2];
      REG_SIG0_LO + 14'd6: read_data = sig[223:192];
      REG_SIG0_LO + 14'd7: read_data = sig_high[3];
      default: read_data = '0;
    endcase
  end

endmodule
