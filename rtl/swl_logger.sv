// Sweep logger that counts droop samples by phase bin and ladder bucket.
module swl_logger #(
  parameter  int PHASE_BINS = 64,
  localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS),
  localparam int BUCKETS    = nowra_pkg::bucket_count(PHASE_BINS),
  localparam int BUCKET_W   = $clog2(BUCKETS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // SAMPLES AT EDGE 4
  input  logic [7:0]               min_code,
  input  logic [TAG_W-1:0]         min_tag,

  // CONTROL
  input  logic                     log_en,
  input  logic [8*(BUCKETS-1)-1:0] ladder,
  input  logic                     clear_start,
  output logic                     log_busy,
  output logic                     clearing,

  // TABLE READ
  input  logic                     hist_req,
  input  logic [8:0]               hist_entry,
  input  logic                     hist_half,
  output logic                     hist_ack,
  output logic [31:0]              hist_rdata
);

  localparam logic [TAG_W-1:0] NO_BIN = TAG_W'(PHASE_BINS);

  logic [7:0] droop;

  assign droop = ~min_code;

  // EDGE 5: BUCKET AND ENTRY
  logic [BUCKET_W-1:0] bucket;
  logic                sample_valid;
  logic                sample_zero;
  logic                sample_odd;
  logic [7:0]          sample_row;
  logic [BUCKET_W-1:0] sample_bucket;

  always_comb begin
    bucket = '0;
    for (int k = 0; k < BUCKETS - 1; k++) begin
      bucket = bucket + BUCKET_W'(droop >= ladder[8*k +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= log_en && !clearing && min_tag != NO_BIN;
    end
  end

  always_ff @(posedge clk) begin
    sample_zero <= min_tag == '0;
    sample_odd <= min_tag[0];
    sample_row <= 8'(min_tag[TAG_W-1:1]) * 8'(BUCKETS);
    sample_bucket <= bucket;
  end

  // EDGE 6: BANK READ, BIN 0 INCREMENT
  // Bins 1 and up alternate parity from one sample to the next, so a bank read at one edge is followed by its own
  // write at the next and never by another update. A restart after an even bin goes to bin 0, which is kept in
  // registers for that reason. The read of the next update to a bank therefore always sees the last write, and no
  // forwarding is needed.
  logic       read_even;
  logic       read_odd;
  logic [7:0] sample_address;
  logic       pending_valid;
  logic       pending_odd;
  logic [7:0] pending_address;
  logic       write_even;
  logic       write_odd;

  assign read_even = sample_valid && !sample_zero && !sample_odd;
  assign read_odd = sample_valid && !sample_zero && sample_odd;
  assign sample_address = sample_row + 8'(sample_bucket);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= sample_valid && !sample_zero;
    end
  end

  always_ff @(posedge clk) begin
    pending_odd <= sample_odd;
    pending_address <= sample_address;
  end

  // EDGE 7: BANK WRITE
  assign write_even = pending_valid && !pending_odd;
  assign write_odd = pending_valid && pending_odd;
  assign log_busy = log_en || sample_valid || pending_valid;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_even && write_even) && !(read_odd && write_odd));
    end
  end

  // CLEAR ENGINE
  // A clear asked for while the logger is busy is ignored, so it can't overwrite an update in flight.
  logic       clear_go;
  logic [7:0] clear_address;

  assign clear_go = clear_start && !log_busy && !clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_address <= '0;
    end else begin
      if (clear_go) begin
        clearing <= 1'b1;
      end else if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
    end
  end

  // BIN 0 ROW
  logic [64*(2**BUCKET_W)-1:0] zero_counts;
  logic [63:0]                 zero_next;

  assign zero_next = zero_counts[64*sample_bucket +: 64] + 64'd1;

  // The bucket registers have no reset, and where BUCKETS is not a power of two their unused codes would
  // read past the row. Those rows read as zero, so that the netlist and the RTL agree on every code.
  if (BUCKETS < 2**BUCKET_W) begin : zero_pad
    assign zero_counts[64*(2**BUCKET_W)-1:64*BUCKETS] = '0;
  end

  for (genvar k = 0; k < BUCKETS; k++) begin : zero_entry
    logic        load;
    logic        gated_clk;
    logic [63:0] count;

    assign load = rst || clear_go || (sample_valid && sample_zero && sample_bucket == BUCKET_W'(k));

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || clear_go) begin
        count <= '0;
      end else begin
        count <= zero_next;
      end
    end

    assign zero_counts[64*k +: 64] = count;
  end

  // TABLE READ PIPELINE
  // The request is decoded one cycle after it arrives, so the division by BUCKETS has a cycle of its own.
  logic                look_valid;
  logic [8:0]          look_entry;
  logic                look_half;
  logic [8:0]          look_bin;
  logic [8:0]          look_bucket;
  logic                fetch_valid;
  logic                fetch_zero;
  logic                fetch_odd;
  logic [7:0]          fetch_address;
  logic [BUCKET_W-1:0] fetch_bucket;
  logic                fetch_half;
  logic                fetch_even_bank;
  logic                fetch_odd_bank;
  logic                return_valid;
  logic                return_zero;
  logic                return_odd;
  logic [BUCKET_W-1:0] return_bucket;
  logic                return_half;

  assign look_bin = look_entry / 9'(BUCKETS);
  assign look_bucket = look_entry % 9'(BUCKETS);

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      fetch_valid <= 1'b0;
      return_valid <= 1'b0;
      hist_ack <= 1'b0;
    end else begin
      look_valid <= hist_req;
      fetch_valid <= look_valid;
      return_valid <= fetch_valid;
      hist_ack <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_entry <= hist_entry;
    look_half <= hist_half;
    fetch_zero <= look_bin == '0;
    fetch_odd <= look_bin[0];
    fetch_address <= 8'((look_bin >> 1) * 9'(BUCKETS) + look_bucket);
    fetch_bucket <= BUCKET_W'(look_bucket);
    fetch_half <= look_half;
    return_zero <= fetch_zero;
    return_odd <= fetch_odd;
    return_bucket <= fetch_bucket;
    return_half <= fetch_half;
  end

  assign fetch_even_bank = fetch_valid && !fetch_half && !fetch_zero && !fetch_odd;
  assign fetch_odd_bank = fetch_valid && !fetch_half && !fetch_zero && fetch_odd;

  // BANKS
  // Updates and the clear take the address before a table read, so a read sent while the logger runs can't
  // disturb a count.
  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic [63:0] even_wdata;
  logic [63:0] even_rdata;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;

  assign even_enable = read_even || write_even || clearing || fetch_even_bank;
  assign even_write = write_even || clearing;
  assign even_wdata = clearing ? 64'd0 : even_rdata + 64'd1;
  assign odd_enable = read_odd || write_odd || clearing || fetch_odd_bank;
  assign odd_write = write_odd || clearing;
  assign odd_wdata = clearing ? 64'd0 : odd_rdata + 64'd1;

  always_comb begin
    if (write_even) begin
      even_address = pending_address;
    end else if (read_even) begin
      even_address = sample_address;
    end else if (clearing) begin
      even_address = clear_address;
    end else begin
      even_address = fetch_address;
    end
  end

  always_comb begin
    if (write_odd) begin
      odd_address = pending_address;
    end else if (read_odd) begin
      odd_address = sample_address;
    end else if (clearing) begin
      odd_address = clear_address;
    end else begin
      odd_address = fetch_address;
    end
  end

  sram_256x64 u_hist_even (
    .clk    (clk),
    .enable (even_enable),
    .write  (even_write),
    .addr   (even_address),
    .wdata  (even_wdata),
    .rdata  (even_rdata)
  );

  sram_256x64 u_hist_odd (
    .clk    (clk),
    .enable (odd_enable),
    .write  (odd_write),
    .addr   (odd_address),
    .wdata  (odd_wdata),
    .rdata  (odd_rdata)
  );

  // READ RESULT
  logic [63:0] entry_value;
  logic        result_clk;
  logic        capture_load;
  logic        capture_clk;
  logic [31:0] high_capture;

  always_comb begin
    if (return_zero) begin
      entry_value = zero_counts[64*return_bucket +: 64];
    end else if (return_odd) begin
      entry_value = odd_rdata;
    end else begin
      entry_value = even_rdata;
    end
  end

  cell_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hist_rdata <= return_half ? high_capture : entry_value[31:0];
  end

  // A low-half read keeps the high half, so both halves of a count that carries between them read as one value.
  assign capture_load = rst || (return_valid && !return_half);

  cell_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      high_capture <= '0;
    end else begin
      high_capture <= entry_value[63:32];
    end
  end

endmodule
