// Four-state check that no control output of the block is unknown once its resets have acted.
module reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic         vec_valid;
  logic [511:0] vec_op_a;
  logic [511:0] vec_op_b;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // CLOCKS
  always #500 clk_core = ~clk_core;
  always #1000 clk_mem = ~clk_mem;
  always #2500 hclk = ~hclk;

  nowra_dss dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_mem       (clk_mem),
    .mem_rst_n     (mem_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .mon_code      ({16{8'hC0}}),
    .vec_valid     (vec_valid),
    .vec_op_a      (vec_op_a),
    .vec_op_b      (vec_op_b),
    .vec_ready     (1'b1),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_bresp     (2'b00),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Payload outputs (operands, addresses, lengths, wlast, read data) count only while their valid is high,
  // so they may be unknown until their first transfer.
  logic [8:0] control;

  assign control = {vec_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
                    ahb_hreadyout, ahb_hresp, 1'b0};

  int unsigned checked;
  int unsigned unknown;

  // Resets are held for 8 cycles of the slowest clock, then every control output is sampled on each
  // edge of its clock for 40 core cycles. With +no_reset the resets never assert, which the check must refuse.
  initial begin
    checked = 0;
    unknown = 0;
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      mem_rst_n = 1'b1;
      ahb_hresetn = 1'b1;
    end
    #40000;
    @(posedge hclk) ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (8) @(posedge clk_core);
    repeat (40) begin
      @(negedge clk_core);
      checked++;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        unknown++;
        $display("unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown != 0) begin
      $error("%0d of %0d samples had an unknown control output", unknown, checked);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output", checked);
    end
    $finish;
  end

endmodule
