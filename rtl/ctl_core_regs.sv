// Core-domain registers and table access, reached from hclk over a request and acknowledge crossing.
module ctl_core_regs
  import nowra_pkg::*;
#(
  parameter  int PHASE_BINS = 64,
  localparam int BUCKETS    = bucket_count(PHASE_BINS),
  localparam int LEVELS     = BUCKETS - 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // CROSSING FROM HCLK
  input  logic                bridge_req,
  input  logic [13:0]         bridge_addr,
  input  logic [31:0]         bridge_wdata,
  input  logic                bridge_write,
  output logic                bridge_ack,
  output logic [31:0]         bridge_rdata,
  output logic                bridge_error,
  output logic                bridge_ready,

  // CONTROL
  output logic                run,
  output logic                steer_en,
  output logic                log_en,
  output logic                trip_en,
  output logic                traffic_en,
  output logic [7:0]          start_index,
  output logic [23:0]         step_min,
  output logic [23:0]         step_max,
  output logic [7:0]          target,
  output logic [7:0]          span,
  output logic [3:0]          gain,
  output logic [7:0]          trip_level,
  output logic [127:0]        offset,
  output logic [15:0]         mon_mask,
  output logic [8*LEVELS-1:0] ladder,

  // WRITE STROBES
  output logic                step_write,
  output logic                phase_write,
  output logic [23:0]         write_data,
  output logic                clear_bins,
  output logic                clear_start,
  output logic                trip_clear,

  // LIVE VALUES
  input  logic [23:0]         step,
  input  logic [23:0]         phase,
  input  logic [7:0]          deepest_bin,
  input  logic [15:0]         deepest_value,
  input  logic                busy,
  input  logic                tripped,
  input  logic [3:0]          trip_monitor,
  input  logic                primed,
  input  logic                log_busy,
  input  logic                clearing,
  input  logic                run_done,
  input  logic [31:0]         bursts,
  input  logic [31:0]         missed,
  input  logic [31:0]         pairs,
  input  logic [15:0]         dropped_w,
  input  logic [15:0]         dropped_r,

  // PATTERN TABLE
  output logic                pat_req,
  output logic                pat_write,
  output logic [1:0]          pat_lane,
  output logic [7:0]          pat_entry,
  output logic [1:0]          pat_word,
  output logic [31:0]         pat_wdata,
  input  logic                pat_ack,
  input  logic [31:0]         pat_rdata,

  // DESCRIPTOR TABLE
  output logic                desc_req,
  output logic                desc_write,
  output logic [7:0]          desc_entry,
  output logic                desc_half,
  output logic [31:0]         desc_wdata,
  input  logic                desc_ack,
  input  logic [31:0]         desc_rdata,

  // HISTOGRAM
  output logic                hist_req,
  output logic [8:0]          hist_entry,
  output logic                hist_half,
  input  logic                hist_ack,
  input  logic [31:0]         hist_rdata,

  // BIN ACCUMULATORS
  output logic [PHASE_BINS-1:0] bin_select,   // one flag a bin
  input  logic [15:0]         bin_value
);

  // CROSSING
  logic [13:0] word;
  logic [31:0] wdata;
  logic        write;
  logic        start;
  logic        waiting;
  logic        capture;
  logic        done;
  logic [31:0] done_rdata;
  logic        done_error;

  ctl_bridge_target u_bridge (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .req        (bridge_req),
    .req_addr   (bridge_addr),
    .req_wdata  (bridge_wdata),
    .req_write  (bridge_write),
    .ack        (bridge_ack),
    .ack_rdata  (bridge_rdata),
    .ack_error  (bridge_error),
    .up         (bridge_ready),
    .capture    (capture),
    .addr       (word),
    .wdata      (wdata),
    .write      (write),
    .start      (start),
    .waiting    (waiting),
    .done       (done),
    .done_rdata (done_rdata),
    .done_error (done_error)
  );

  // DECODE
  // Only mapped core addresses arrive here, because the hclk side refuses the rest.
  logic in_bins;
  logic in_desc;
  logic in_pattern;
  logic in_hist;
  logic in_table;
  logic logger_on;
  logic refuse;
  logic store;

  assign in_bins = word[13:7] == WIN_BIN[13:7];
  assign in_desc = word[13:9] == WIN_DESC[13:9];
  assign in_pattern = word[13:12] == WIN_PATTERN[13:12];
  assign in_hist = word[13:10] == WIN_HIST[13:10];
  assign in_table = in_bins || in_desc || in_pattern || in_hist;
  assign logger_on = log_en || log_busy || clearing;

  assign refuse = ((in_desc || in_pattern) && busy) || (in_hist && logger_on)
                  || (word == REG_CLEAR && write && wdata[0] && logger_on);
  assign store = start && write && !refuse;

  // CONTROL REGISTER
  // A write in the cycle of run_done wins, so a run that software restarts at that moment is not lost.
  logic [4:0] ctrl;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= '0;
    end else if (store && word == REG_CTRL) begin
      ctrl <= wdata[4:0];
    end else if (run_done) begin
      ctrl[0] <= 1'b0;
    end
  end

  assign {traffic_en, trip_en, log_en, steer_en, run} = ctrl;

  // CONFIGURATION REGISTERS
  logic [19:0] steer;

  ctl_config_register #(
    .WIDTH (8)
  ) u_start (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_START),
    .d       (wdata[7:0]),
    .q       (start_index)
  );

  ctl_config_register #(
    .WIDTH (24)
  ) u_step_min (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_STEP_MIN),
    .d       (wdata[23:0]),
    .q       (step_min)
  );

  ctl_config_register #(
    .WIDTH       (24),
    .RESET_VALUE (24'hFF_FFFF)
  ) u_step_max (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_STEP_MAX),
    .d       (wdata[23:0]),
    .q       (step_max)
  );

  ctl_config_register #(
    .WIDTH (20)
  ) u_steer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_STEER),
    .d       (wdata[19:0]),
    .q       (steer)
  );

  assign {gain, span, target} = steer;

  ctl_config_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'hFF)
  ) u_trip_level (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_TRIP_LEVEL),
    .d       (wdata[7:0]),
    .q       (trip_level)
  );

  for (genvar r = 0; r < 4; r++) begin : offsets
    ctl_config_register #(
      .WIDTH (32)
    ) u_offset (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (store && word == REG_OFFSET0 + 14'(r)),
      .d       (wdata),
      .q       (offset[32*r +: 32])
    );
  end

  // MONITOR MASK
  ctl_config_register #(
    .WIDTH (16)
  ) u_mon_mask (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (store && word == REG_MON_MASK),
    .d       (wdata[15:0]),
    .q       (mon_mask)
  );

  // LADDER REGISTERS
  // Each register keeps only the bytes that hold a level, and the others read 0.
  logic [31:0] ladder_word [4];

  for (genvar r = 0; r < 4; r++) begin : ladders
    localparam int BYTES = (LEVELS - 4*r >= 4) ? 4 : (LEVELS - 4*r > 0) ? LEVELS - 4*r : 0;

    if (BYTES > 0) begin : stored
      ctl_config_register #(
        .WIDTH (8*BYTES)
      ) u_ladder (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (store && word == REG_LADDER0 + 14'(r)),
        .d       (wdata[8*BYTES-1:0]),
        .q       (ladder[32*r +: 8*BYTES])
      );

      assign ladder_word[r] = 32'(ladder[32*r +: 8*BYTES]);
    end else begin : empty
      assign ladder_word[r] = '0;
    end
  end

  // STROBES
  always_ff @(posedge clk) begin
    if (rst) begin
      step_write <= 1'b0;
      phase_write <= 1'b0;
      clear_bins <= 1'b0;
      clear_start <= 1'b0;
      trip_clear <= 1'b0;
    end else begin
      step_write <= store && word == REG_STEP;
      phase_write <= store && word == REG_PHASE;
      clear_bins <= store && word == REG_CLEAR && wdata[1];
      clear_start <= store && word == REG_CLEAR && wdata[0];
      trip_clear <= store && word == REG_STATUS && wdata[1];
    end
  end

  assign write_data = wdata[23:0];

  // TABLE REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      pat_req <= 1'b0;
      desc_req <= 1'b0;
      hist_req <= 1'b0;
    end else begin
      pat_req <= start && in_pattern && !refuse;
      desc_req <= start && in_desc && !refuse;
      hist_req <= start && in_hist && !refuse;
    end
  end

  assign pat_write = write;
  assign pat_lane = word[11:10];
  assign pat_entry = word[9:2];
  assign pat_word = word[1:0];
  assign pat_wdata = wdata;
  assign desc_write = write;
  assign desc_entry = word[8:1];
  assign desc_half = word[0];
  assign desc_wdata = wdata;
  assign hist_entry = word[9:1];
  assign hist_half = word[0];

  // BIN READ SELECT
  // The bin of an access is decoded from the request as the bridge captures it, into one flag for each bin, so
  // that the detector's read port selects from flops of its own and not from a decode of the captured address
  // with a fan-out over all the bins. Indexes past the last bin set no flag and read 0.
  logic select_clk;

  cell_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int b = 0; b < PHASE_BINS; b++) begin
      bin_select[b] <= bridge_addr[6:0] == 7'(b);
    end
  end

  // READ DATA
  logic [31:0] register_value;
  logic [31:0] table_value;

  always_comb begin
    case (word)
      REG_CTRL: register_value = {27'd0, ctrl};
      REG_STATUS: register_value = {20'd0, trip_monitor, 3'd0, primed, clearing, log_busy, tripped, busy};
      REG_START: register_value = {24'd0, start_index};
      REG_STEP: register_value = {8'd0, step};
      REG_PHASE: register_value = {8'd0, phase};
      REG_STEP_MIN: register_value = {8'd0, step_min};
      REG_STEP_MAX: register_value = {8'd0, step_max};
      REG_STEER: register_value = {12'd0, steer};
      REG_TRIP_LEVEL: register_value = {24'd0, trip_level};
      REG_DEEPEST: register_value = {deepest_value, 8'd0, deepest_bin};
      REG_BURSTS: register_value = bursts;
      REG_MISSED: register_value = missed;
      REG_PAIRS: register_value = pairs;
      REG_DROPPED: register_value = {dropped_r, dropped_w};
      REG_OFFSET0: register_value = offset[31:0];
      REG_OFFSET0 + 14'd1: register_value = offset[63:32];
      REG_OFFSET0 + 14'd2: register_value = offset[95:64];
      REG_OFFSET0 + 14'd3: register_value = offset[127:96];
      REG_LADDER0: register_value = ladder_word[0];
      REG_LADDER0 + 14'd1: register_value = ladder_word[1];
      REG_LADDER0 + 14'd2: register_value = ladder_word[2];
      REG_LADDER0 + 14'd3: register_value = ladder_word[3];
      REG_MON_MASK: register_value = {16'd0, mon_mask};
      default: register_value = '0;
    endcase
  end

  always_comb begin
    if (in_bins) begin
      table_value = {16'd0, bin_value};
    end else if (in_desc) begin
      table_value = desc_rdata;
    end else if (in_pattern) begin
      table_value = pat_rdata;
    end else begin
      table_value = hist_rdata;
    end
  end

  // COMPLETION
  // A bin read completes in the cycle after its select, when the detector's read register holds the value.
  always_comb begin
    if (start) begin
      done = refuse || !in_table;
      done_rdata = register_value;
    end else begin
      done = waiting && (in_bins || (in_desc && desc_ack) || (in_pattern && pat_ack) || (in_hist && hist_ack));
      done_rdata = table_value;
    end
  end

  assign done_error = start && refuse;

endmodule
