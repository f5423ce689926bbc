// Read data channel that registers each beat and folds it into four 64-bit signatures.
module mtg_read_data (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,

  // READ DATA CHANNEL
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // RESULTS
  output logic         burst_done,
  output logic [31:0]  reads,
  output logic [15:0]  errors,
  output logic [255:0] sig
);

  // PORT REGISTERS
  logic         beat;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      beat <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
  end

  cell_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (axi_rvalid && axi_rready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= axi_rdata;
  end

  assign burst_done = beat && beat_last;

  // SIGNATURES
  logic sig_clk;

  cell_clock_gate u_sig_gate (
    .clk         (clk),
    .enable      (rst || clear || beat),
    .test_enable (scan_en),
    .gated_clk   (sig_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : fold
    logic [63:0] value;

    assign value = sig[64*k +: 64];

    always_ff @(posedge sig_clk) begin
      if (rst || clear) begin
        sig[64*k +: 64] <= '0;
      end else begin
        sig[64*k +: 64] <= {value[62:0], 1'b0} ^ (value[63] ? 64'h1B : 64'h0) ^ beat_data[64*k +: 64];
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reads <= '0;
      errors <= '0;
    end else begin
      reads <= reads + 32'(burst_done);
      errors <= errors + 16'(beat && beat_resp != 2'b00 && errors != 16'hFFFF);
    end
  end

endmodule
