// Write data channel that makes each beat from the burst's own copy of the seed and the beat address.
module mtg_write_data (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // BURSTS FROM THE ADDRESS CHANNEL
  input  logic [255:0] seed,
  input  logic         issue,
  input  logic [31:5]  burst_address,
  input  logic [7:0]   burst_len,

  // WRITE DATA CHANNEL
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready
);

  // SEED COPY
  // The seed is taken from clk_core into this one register as the AW is loaded, and the queue below is filled
  // from it a cycle later, so only these 256 flops sample the other domain.
  logic [255:0] seed_copy;
  logic         seed_clk;
  logic         fill;
  logic [1:0]   fill_slot;

  cell_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_copy <= seed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 1'b0;
      fill_slot <= '0;
    end else begin
      fill <= issue;
      fill_slot <= fill_slot + 2'(fill);
    end
  end

  // BURST QUEUE
  // One slot for each burst that may be outstanding, each with its own seed, so bursts of two runs can wait
  // side by side.
  logic [3:0]   slot_ready;
  logic [255:0] slot_seeds [4];
  logic [31:5]  slot_addresses [4];
  logic [7:0]   slot_lens [4];
  logic [1:0]   head;
  logic         take;
  logic         last;

  for (genvar s = 0; s < 4; s++) begin : slot
    logic         filling;
    logic         slot_clk;
    logic [255:0] slot_seed;
    logic [31:5]  slot_address;
    logic [7:0]   slot_len;

    assign filling = fill && fill_slot == 2'(s);

    cell_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (filling),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_seed <= seed_copy;
      slot_address <= burst_address;
      slot_len <= burst_len;
    end

    assign slot_seeds[s] = slot_seed;
    assign slot_addresses[s] = slot_address;
    assign slot_lens[s] = slot_len;

    // A one-beat burst can be filled and finished at the same edge, and then its slot stays free.
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[s] <= 1'b0;
      end else begin
        slot_ready[s] <= (slot_ready[s] || filling) && !(take && last && head == 2'(s));
      end
    end
  end

  // HEAD OF THE QUEUE
  // A burst whose slot is filled in this cycle is read from the seed copy and the address port registers,
  // so its first beat does not wait for the fill.
  logic         head_stored;
  logic         head_ready;
  logic [255:0] head_seed;
  logic [31:5]  head_address;
  logic [7:0]   head_len;

  assign head_stored = slot_ready[head];
  assign head_ready = head_stored || (fill && fill_slot == head);
  assign head_seed = head_stored ? slot_seeds[head] : seed_copy;
  assign head_address = head_stored ? slot_addresses[head] : burst_address;
  assign head_len = head_stored ? slot_lens[head] : burst_len;

  // BEAT SEQUENCE
  // The address of each later beat is kept in a register, so no adder sits between the queue and the data.
  logic        continuing;
  logic [7:0]  beat;
  logic [31:5] beat_address;
  logic [31:5] following_address;
  logic [31:0] byte_address;
  logic        address_clk;

  assign beat_address = continuing ? following_address : head_address;
  assign byte_address = {beat_address, 5'd0};
  assign last = beat == head_len;
  assign take = head_ready && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      beat <= '0;
      continuing <= 1'b0;
    end else if (take) begin
      head <= head + 2'(last);
      beat <= last ? 8'd0 : beat + 1'b1;
      continuing <= !last;
    end
  end

  cell_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    following_address <= beat_address + 1'b1;
  end

  // PORT REGISTERS
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      axi_wvalid <= head_ready || (axi_wvalid && !axi_wready);
      axi_wlast <= take ? last : axi_wlast;
    end
  end

  cell_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    axi_wdata <= head_seed ^ {8{byte_address}} ^ {256{byte_address[5]}};
  end

endmodule
