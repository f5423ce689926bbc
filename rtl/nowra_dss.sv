// Top level of the Nowra-DSS di/dt stress sequencer.
module nowra_dss #(
  parameter int PHASE_BINS = 102
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_mem,
  input  logic         mem_rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // DROOP MONITORS
  input  logic [127:0] mon_code,

  // VECTOR ISSUE PORT
  output logic         vec_valid,
  output logic [511:0] vec_op_a,
  output logic [511:0] vec_op_b,
  input  logic         vec_ready,

  // AXI4 MASTER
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
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_W   = nowra_pkg::tag_width(PHASE_BINS);
  localparam int BUCKETS = nowra_pkg::bucket_count(PHASE_BINS);

  // CLOCKS
  logic core_clk;
  logic mem_clk;
  logic ahb_clk;

  cell_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  cell_clock_mux u_mem_clock_mux (
    .clk_func  (clk_mem),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mem_clk)
  );

  cell_clock_mux u_ahb_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  // RESETS
  // ahb_hresetn is already synchronous to hclk and goes straight to the AHB front end.
  logic core_rst;
  logic mem_rst;

  cell_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  cell_reset_sync u_mem_reset_sync (
    .clk         (mem_clk),
    .rst_n_async (mem_rst_n),
    .rst         (mem_rst)
  );

  // SCAN
  // The chains are stitched after placement, so the ports are only tied off here.
  assign scan_out = '0;

  // CONFIGURATION AND STROBES
  logic                     run;
  logic                     steer_en;
  logic                     log_en;
  logic                     trip_en;
  logic                     traffic_en;
  logic [7:0]               start_index;
  logic [23:0]              step_min;
  logic [23:0]              step_max;
  logic [7:0]               target;
  logic [7:0]               span;
  logic [3:0]               gain;
  logic [7:0]               trip_level;
  logic [127:0]             offset;
  logic [15:0]              mon_mask;
  logic [8*(BUCKETS-1)-1:0] ladder;
  logic                     step_write;
  logic                     phase_write;
  logic [23:0]              write_data;
  logic                     clear_bins;
  logic                     clear_start;
  logic                     trip_clear;

  // DROOP PATH
  logic [TAG_W-1:0] tag_count;
  logic [7:0]       min_code;
  logic [3:0]       min_index;
  logic             min_masked;
  logic [TAG_W-1:0] min_tag;
  logic [TAG_W-1:0] next_tag;
  logic             burst_start;
  logic             carry;
  logic             trip_hit;
  logic [3:0]       trip_monitor;
  logic [23:0]      step;
  logic [23:0]      phase;
  logic [7:0]       deepest_bin;
  logic [15:0]      deepest_value;
  logic [PHASE_BINS-1:0] bin_select;
  logic [15:0]      bin_value;

  // SCHEDULER TO EXPANDER
  logic         pat_read;
  logic [7:0]   pat_addr;
  logic         hold_load;
  logic         op_load;
  logic         op_from_hold;
  logic [1:0]   op_mode;
  logic         op_odd;
  logic         seed_capture;
  logic [255:0] seed;

  // STATUS
  logic        busy;
  logic        tripped;
  logic        primed;
  logic        log_busy;
  logic        clearing;
  logic        run_done;
  logic [31:0] bursts;
  logic [31:0] missed;
  logic [31:0] pairs;
  logic [15:0] dropped_w;
  logic [15:0] dropped_r;

  // TABLE PORTS
  logic        pat_req;
  logic        pat_write;
  logic [1:0]  pat_lane;
  logic [7:0]  pat_entry;
  logic [1:0]  pat_word;
  logic [31:0] pat_wdata;
  logic        pat_ack;
  logic [31:0] pat_rdata;
  logic        desc_req;
  logic        desc_write;
  logic [7:0]  desc_entry;
  logic        desc_half;
  logic [31:0] desc_wdata;
  logic        desc_ack;
  logic [31:0] desc_rdata;
  logic        hist_req;
  logic [8:0]  hist_entry;
  logic        hist_half;
  logic        hist_ack;
  logic [31:0] hist_rdata;

  // TRAFFIC
  logic [7:0]   w_requests;
  logic [7:0]   r_requests;
  logic [7:0]   w_issued;
  logic [7:0]   r_issued;
  logic [7:0]   len;
  logic [31:12] wbase;
  logic [31:12] rbase;
  logic [15:0]  wregion;
  logic [15:0]  rregion;
  logic         sig_clear;
  logic [31:0]  writes;
  logic [31:0]  reads;
  logic [15:0]  errors_b;
  logic [15:0]  errors_r;
  logic [7:0]   pending_w;
  logic [7:0]   pending_r;
  logic [3:0]   outstanding_w;
  logic [3:0]   outstanding_r;
  logic [255:0] sig;

  // CROSSINGS FROM HCLK
  logic        core_req;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_write;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        core_ready;
  logic        mem_req;
  logic [13:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_write;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        mem_ready;

  // MONITOR FRONT END
  mfe_front_end #(
    .PHASE_BINS (PHASE_BINS)
  ) u_mfe (
    .clk       (core_clk),
    .rst       (core_rst),
    .mon_code  (mon_code),
    .tag_count (tag_count),
    .offset    (offset),
    .mon_mask  (mon_mask),
    .min_code  (min_code),
    .min_index (min_index),
    .min_masked (min_masked),
    .min_tag   (min_tag),
    .next_tag  (next_tag)
  );

  // PHASE DETECTOR
  phd_detector #(
    .PHASE_BINS (PHASE_BINS)
  ) u_phd (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .min_code      (min_code),
    .min_index     (min_index),
    .min_masked    (min_masked),
    .min_tag       (min_tag),
    .next_tag      (next_tag),
    .burst_start   (burst_start),
    .tag_count     (tag_count),
    .steer_en      (steer_en),
    .target        (target),
    .span          (span),
    .gain          (gain),
    .step_min      (step_min),
    .step_max      (step_max),
    .trip_en       (trip_en),
    .trip_level    (trip_level),
    .step_write    (step_write),
    .phase_write   (phase_write),
    .write_data    (write_data),
    .clear_bins    (clear_bins),
    .bin_select    (bin_select),
    .bin_value     (bin_value),
    .carry         (carry),
    .trip_hit      (trip_hit),
    .trip_monitor  (trip_monitor),
    .step          (step),
    .phase         (phase),
    .deepest_bin   (deepest_bin),
    .deepest_value (deepest_value)
  );

  // SWEEP LOGGER
  swl_logger #(
    .PHASE_BINS (PHASE_BINS)
  ) u_swl (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .min_code    (min_code),
    .min_tag     (min_tag),
    .log_en      (log_en),
    .ladder      (ladder),
    .clear_start (clear_start),
    .log_busy    (log_busy),
    .clearing    (clearing),
    .hist_req    (hist_req),
    .hist_entry  (hist_entry),
    .hist_half   (hist_half),
    .hist_ack    (hist_ack),
    .hist_rdata  (hist_rdata)
  );

  // BURST SCHEDULER
  bsc_scheduler u_bsc (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .run          (run),
    .start_index  (start_index),
    .traffic_en   (traffic_en),
    .trip_hit     (trip_hit),
    .trip_clear   (trip_clear),
    .carry        (carry),
    .vec_ready    (vec_ready),
    .mem_in_reset (mem_rst),
    .w_issued     (w_issued),
    .r_issued     (r_issued),
    .desc_req     (desc_req),
    .desc_write   (desc_write),
    .desc_entry   (desc_entry),
    .desc_half    (desc_half),
    .desc_wdata   (desc_wdata),
    .desc_ack     (desc_ack),
    .desc_rdata   (desc_rdata),
    .vec_valid    (vec_valid),
    .burst_start  (burst_start),
    .pat_read     (pat_read),
    .pat_addr     (pat_addr),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .seed_capture (seed_capture),
    .w_requests   (w_requests),
    .r_requests   (r_requests),
    .busy         (busy),
    .tripped      (tripped),
    .primed       (primed),
    .bursts       (bursts),
    .missed       (missed),
    .pairs        (pairs),
    .dropped_w    (dropped_w),
    .dropped_r    (dropped_r),
    .run_done     (run_done)
  );

  // OPERAND EXPANDER
  oex_expander u_oex (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pat_read     (pat_read),
    .pat_addr     (pat_addr),
    .hold_load    (hold_load),
    .op_load      (op_load),
    .op_from_hold (op_from_hold),
    .op_mode      (op_mode),
    .op_odd       (op_odd),
    .seed_capture (seed_capture),
    .pat_req      (pat_req),
    .pat_write    (pat_write),
    .pat_lane     (pat_lane),
    .pat_entry    (pat_entry),
    .pat_word     (pat_word),
    .pat_wdata    (pat_wdata),
    .pat_ack      (pat_ack),
    .pat_rdata    (pat_rdata),
    .vec_op_a     (vec_op_a),
    .vec_op_b     (vec_op_b),
    .seed         (seed)
  );

  // MEMORY TRAFFIC GENERATOR
  // The core-domain counters, seed and reset are read directly, because clk_mem is clk_core divided by two
  // with aligned edges.
  mtg_generator u_mtg (
    .clk           (mem_clk),
    .rst           (mem_rst),
    .scan_en       (scan_en),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .w_requests    (w_requests),
    .r_requests    (r_requests),
    .core_in_reset (core_rst),
    .seed          (seed),
    .w_issued      (w_issued),
    .r_issued      (r_issued),
    .len           (len),
    .wbase         (wbase),
    .rbase         (rbase),
    .wregion       (wregion),
    .rregion       (rregion),
    .sig_clear     (sig_clear),
    .writes        (writes),
    .reads         (reads),
    .errors_b      (errors_b),
    .errors_r      (errors_r),
    .pending_w     (pending_w),
    .pending_r     (pending_r),
    .outstanding_w (outstanding_w),
    .outstanding_r (outstanding_r),
    .sig           (sig)
  );

  // CONTROL
  ctl_ahb #(
    .PHASE_BINS (PHASE_BINS)
  ) u_ctl_ahb (
    .clk           (ahb_clk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_req      (core_req),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_write    (core_write),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .core_ready    (core_ready),
    .mem_req       (mem_req),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_write     (mem_write),
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata),
    .mem_ready     (mem_ready)
  );

  ctl_core_regs #(
    .PHASE_BINS (PHASE_BINS)
  ) u_ctl_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bridge_req    (core_req),
    .bridge_addr   (core_addr),
    .bridge_wdata  (core_wdata),
    .bridge_write  (core_write),
    .bridge_ack    (core_ack),
    .bridge_rdata  (core_rdata),
    .bridge_error  (core_error),
    .bridge_ready  (core_ready),
    .run           (run),
    .steer_en      (steer_en),
    .log_en        (log_en),
    .trip_en       (trip_en),
    .traffic_en    (traffic_en),
    .start_index   (start_index),
    .step_min      (step_min),
    .step_max      (step_max),
    .target        (target),
    .span          (span),
    .gain          (gain),
    .trip_level    (trip_level),
    .offset        (offset),
    .mon_mask      (mon_mask),
    .ladder        (ladder),
    .step_write    (step_write),
    .phase_write   (phase_write),
    .write_data    (write_data),
    .clear_bins    (clear_bins),
    .clear_start   (clear_start),
    .trip_clear    (trip_clear),
    .step          (step),
    .phase         (phase),
    .deepest_bin   (deepest_bin),
    .deepest_value (deepest_value),
    .busy          (busy),
    .tripped       (tripped),
    .trip_monitor  (trip_monitor),
    .primed        (primed),
    .log_busy      (log_busy),
    .clearing      (clearing),
    .run_done      (run_done),
    .bursts        (bursts),
    .missed        (missed),
    .pairs         (pairs),
    .dropped_w     (dropped_w),
    .dropped_r     (dropped_r),
    .pat_req       (pat_req),
    .pat_write     (pat_write),
    .pat_lane      (pat_lane),
    .pat_entry     (pat_entry),
    .pat_word      (pat_word),
    .pat_wdata     (pat_wdata),
    .pat_ack       (pat_ack),
    .pat_rdata     (pat_rdata),
    .desc_req      (desc_req),
    .desc_write    (desc_write),
    .desc_entry    (desc_entry),
    .desc_half     (desc_half),
    .desc_wdata    (desc_wdata),
    .desc_ack      (desc_ack),
    .desc_rdata    (desc_rdata),
    .hist_req      (hist_req),
    .hist_entry    (hist_entry),
    .hist_half     (hist_half),
    .hist_ack      (hist_ack),
    .hist_rdata    (hist_rdata),
    .bin_select    (bin_select),
    .bin_value     (bin_value)
  );

  ctl_mem_regs u_ctl_mem (
    .clk           (mem_clk),
    .rst           (mem_rst),
    .scan_en       (scan_en),
    .bridge_req    (mem_req),
    .bridge_addr   (mem_addr),
    .bridge_wdata  (mem_wdata),
    .bridge_write  (mem_write),
    .bridge_ack    (mem_ack),
    .bridge_rdata  (mem_rdata),
    .bridge_ready  (mem_ready),
    .len           (len),
    .wbase         (wbase),
    .rbase         (rbase),
    .wregion       (wregion),
    .rregion       (rregion),
    .sig_clear     (sig_clear),
    .writes        (writes),
    .reads         (reads),
    .errors_b      (errors_b),
    .errors_r      (errors_r),
    .pending_w     (pending_w),
    .pending_r     (pending_r),
    .outstanding_w (outstanding_w),
    .outstanding_r (outstanding_r),
    .sig           (sig)
  );

endmodule
