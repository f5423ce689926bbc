// AHB-Lite slave front end with the hclk registers and the crossings to the core and memory domains.
module ctl_ahb
  import nowra_pkg::*;
#(
  parameter  int PHASE_BINS = 64,
  localparam int BUCKETS    = bucket_count(PHASE_BINS)
) (
  input  logic        clk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CORE CROSSING
  output logic        core_req,
  output logic [13:0] core_addr,
  output logic [31:0] core_wdata,
  output logic        core_write,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_ready,

  // MEMORY CROSSING
  output logic        mem_req,
  output logic [13:0] mem_addr,
  output logic [31:0] mem_wdata,
  output logic        mem_write,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata,
  input  logic        mem_ready
);

  // BACK END RESET
  // ahb_hresetn is synchronous to hclk, so the front end takes it directly and everything else gets this
  // registered copy. The settle flags hold transfers until the synchronizers of the crossings show real
  // states.
  logic       rst;
  logic [1:0] settle;
  logic       active;

  always_ff @(posedge clk) begin
    rst <= !ahb_hresetn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign active = settle[1];

  // ADDRESS PHASE
  // HREADYOUT and HRESP hold the response state. 10 is idle or done, 00 is waiting, and 01 and 11 are the two
  // cycles of an error.
  logic        accept;
  logic        address_clk;
  logic [13:0] word;
  logic        write;
  logic        size_ok;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;

  cell_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    word <= ahb_haddr[15:2];
    write <= ahb_hwrite;
    size_ok <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  end

  // DECODE
  logic is_local;
  logic is_core;
  logic is_mem;
  logic read_only;
  logic in_bins;
  logic in_hist;

  assign in_bins = word[13:7] == WIN_BIN[13:7] && 32'(word[6:0]) < PHASE_BINS;
  assign in_hist = word[13:10] == WIN_HIST[13:10] && 32'(word[9:1]) < PHASE_BINS * BUCKETS;

  always_comb begin
    is_local = word == REG_ID || word == REG_DOMAINS;
    is_core = (word >= REG_CTRL && word <= REG_DROPPED) || (word >= REG_OFFSET0 && word <= REG_LADDER0 + 14'd3)
              || word == REG_MON_MASK
              || in_bins || word[13:9] == WIN_DESC[13:9] || word[13:12] == WIN_PATTERN[13:12] || in_hist;
    is_mem = word >= REG_TRAFFIC && word <= REG_SIG_CLEAR;
    read_only = is_local || word == REG_DEEPEST || (word >= REG_BURSTS && word <= REG_DROPPED) || in_bins
                || in_hist || (word >= REG_WRITES && word < REG_SIG_CLEAR);
  end

  // DISPATCH
  logic        waiting;
  logic        refused;
  logic        core_start;
  logic        core_up;
  logic        core_idle;
  logic        core_done;
  logic [31:0] core_answer;
  logic        core_failed;
  logic        core_attached;
  logic        mem_start;
  logic        mem_up;
  logic        mem_idle;
  logic        mem_done;
  logic [31:0] mem_answer;
  logic        mem_attached;
  logic        finish_ok;
  logic        finish_error;
  logic [31:0] read_data;

  assign waiting = !ahb_hreadyout && !ahb_hresp && active;
  assign refused = !size_ok || !(is_local || is_core || is_mem) || (write && read_only);

  always_comb begin
    core_start = 1'b0;
    mem_start = 1'b0;
    finish_ok = 1'b0;
    finish_error = 1'b0;
    read_data = core_answer;
    if (waiting) begin
      if (refused) begin
        finish_error = 1'b1;
      end else if (is_local) begin
        finish_ok = 1'b1;
        read_data = word[0] ? {30'd0, mem_up, core_up} : {ID_CODE, 16'(PHASE_BINS)};
      end else if (is_core) begin
        if (core_attached && core_done) begin
          finish_ok = !core_failed;
          finish_error = core_failed;
        end else if (!core_up) begin
          finish_error = 1'b1;
        end else begin
          core_start = !core_attached && core_idle;
        end
      end else begin
        read_data = mem_answer;
        if (mem_attached && mem_done) begin
          finish_ok = 1'b1;
        end else if (!mem_up) begin
          finish_error = 1'b1;
        end else begin
          mem_start = !mem_attached && mem_idle;
        end
      end
    end
  end

  // A transfer that ends while its crossing is still open leaves the crossing to finish on its own. The next
  // transfer to that domain waits for it to go idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_attached <= 1'b0;
      mem_attached <= 1'b0;
    end else begin
      core_attached <= core_start || (core_attached && !finish_ok && !finish_error);
      mem_attached <= mem_start || (mem_attached && !finish_ok && !finish_error);
    end
  end

  // CROSSINGS
  ctl_bridge_source u_core_bridge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (core_start),
    .start_addr  (word),
    .start_wdata (ahb_hwdata),
    .start_write (write),
    .up          (core_up),
    .idle        (core_idle),
    .done        (core_done),
    .rdata       (core_answer),
    .error       (core_failed),
    .req         (core_req),
    .req_addr    (core_addr),
    .req_wdata   (core_wdata),
    .req_write   (core_write),
    .ack         (core_ack),
    .ack_rdata   (core_rdata),
    .ack_error   (core_error),
    .target_up   (core_ready)
  );

  ctl_bridge_source #(
    .ERRORS (1'b0)
  ) u_mem_bridge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (mem_start),
    .start_addr  (word),
    .start_wdata (ahb_hwdata),
    .start_write (write),
    .up          (mem_up),
    .idle        (mem_idle),
    .done        (mem_done),
    .rdata       (mem_answer),
    .error       (),
    .req         (mem_req),
    .req_addr    (mem_addr),
    .req_wdata   (mem_wdata),
    .req_write   (mem_write),
    .ack         (mem_ack),
    .ack_rdata   (mem_rdata),
    .ack_error   (1'b0),
    .target_up   (mem_ready)
  );

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= !accept;
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= finish_ok;
      ahb_hresp <= finish_error;
    end
  end

  logic read_clk;

  cell_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst || finish_ok),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
