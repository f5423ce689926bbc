--- a/rtl/ctl_ahb.sv
+++ b/rtl/ctl_ahb.sv
@@ -101,6 +101,7 @@
   always_comb begin
     is_local = word == REG_ID || word == REG_DOMAINS;
     is_core = (word >= REG_CTRL && word <= REG_DROPPED) || (word >= REG_OFFSET0 && word <= REG_LADDER0 + 14'd3)
+              || word == REG_MON_MASK
               || in_bins || word[13:9] == WIN_DESC[13:9] || word[13:12] == WIN_PATTERN[13:12] || in_hist;
     is_mem = word >= REG_TRAFFIC && word <= REG_SIG_CLEAR;
     read_only = is_local || word == REG_DEEPEST || (word >= REG_BURSTS && word <= REG_DROPPED) || in_bins
--- a/rtl/ctl_core_regs.sv
+++ b/rtl/ctl_core_regs.sv
@@ -34,6 +34,7 @@
   output logic [3:0]          gain,
   output logic [7:0]          trip_level,
   output logic [127:0]        offset,
+  output logic [15:0]         mon_mask,
   output logic [8*LEVELS-1:0] ladder,
 
   // WRITE STROBES
@@ -238,6 +239,18 @@
     );
   end
 
+  // MONITOR MASK
+  ctl_config_register #(
+    .WIDTH (16)
+  ) u_mon_mask (
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .load    (store && word == REG_MON_MASK),
+    .d       (wdata[15:0]),
+    .q       (mon_mask)
+  );
+
   // LADDER REGISTERS
   // Each register keeps only the bytes that hold a level, and the others read 0.
   logic [31:0] ladder_word [4];
@@ -336,6 +349,7 @@
       REG_LADDER0 + 14'd1: register_value = ladder_word[1];
       REG_LADDER0 + 14'd2: register_value = ladder_word[2];
       REG_LADDER0 + 14'd3: register_value = ladder_word[3];
+      REG_MON_MASK: register_value = {16'd0, mon_mask};
       default: register_value = '0;
     endcase
   end
--- a/rtl/mfe_front_end.sv
+++ b/rtl/mfe_front_end.sv
@@ -1,4 +1,5 @@
-// Monitor front end that removes the offsets and finds the lowest of sixteen droop codes.
+// Monitor front end that removes the offsets and finds the lowest of sixteen droop codes, leaving out the
+// masked monitors.
 module mfe_front_end #(
   parameter  int PHASE_BINS = 64,
   localparam int TAG_W      = nowra_pkg::tag_width(PHASE_BINS)
@@ -8,8 +9,10 @@
   input  logic [127:0]     mon_code,
   input  logic [TAG_W-1:0] tag_count,
   input  logic [127:0]     offset,
+  input  logic [15:0]      mon_mask,
   output logic [7:0]       min_code,
   output logic [3:0]       min_index,
+  output logic             min_masked,
   output logic [TAG_W-1:0] min_tag
 );
 
@@ -25,60 +28,82 @@
     end
   end
 
-  // EDGE 2: OFFSET REMOVED
+  // EDGE 2: OFFSET REMOVED AND MASK APPLIED
+  // The mask bit is the top bit of each monitor's compare key from here to the minimum, so a masked monitor
+  // loses to every unmasked one.
   logic [7:0]       level_code [16];
+  logic             level_masked [16];
   logic [TAG_W-1:0] level_tag;
 
   always_ff @(posedge clk) begin
     for (int m = 0; m < 16; m++) begin
       level_code[m] <= (port_code[m] > offset[8*m +: 8]) ? port_code[m] - offset[8*m +: 8] : 8'd0;
+      level_masked[m] <= mon_mask[m];
     end
   end
 
   // EDGE 3: LOWEST OF EACH GROUP OF FOUR
   logic [7:0]       group_code [4];
   logic [1:0]       group_index [4];
+  logic             group_masked [4];
   logic [TAG_W-1:0] group_tag;
 
   for (genvar g = 0; g < 4; g++) begin : group
+    logic [8:0] key [4];
     logic       pick_second;
     logic       pick_fourth;
-    logic [7:0] first_pair;
-    logic [7:0] second_pair;
+    logic [8:0] first_pair;
+    logic [8:0] second_pair;
     logic       pick_second_pair;
+    logic [8:0] lowest;
 
-    // Each compare takes the upper code only when it is strictly lower, so ties keep the lower monitor.
-    assign pick_second = level_code[4*g+1] < level_code[4*g];
-    assign pick_fourth = level_code[4*g+3] < level_code[4*g+2];
-    assign first_pair = pick_second ? level_code[4*g+1] : level_code[4*g];
-    assign second_pair = pick_fourth ? level_code[4*g+3] : level_code[4*g+2];
+    for (genvar j = 0; j < 4; j++) begin : keys
+      assign key[j] = {level_masked[4*g+j], level_code[4*g+j]};
+    end
+
+    // Each compare takes the upper key only when it is strictly lower, so ties keep the lower monitor.
+    assign pick_second = key[1] < key[0];
+    assign pick_fourth = key[3] < key[2];
+    assign first_pair = pick_second ? key[1] : key[0];
+    assign second_pair = pick_fourth ? key[3] : key[2];
     assign pick_second_pair = second_pair < first_pair;
+    assign lowest = pick_second_pair ? second_pair : first_pair;
 
     always_ff @(posedge clk) begin
-      group_code[g] <= pick_second_pair ? second_pair : first_pair;
+      group_code[g] <= lowest[7:0];
+      group_masked[g] <= lowest[8];
       group_index[g] <= pick_second_pair ? {1'b1, pick_fourth} : {1'b0, pick_second};
     end
   end
 
   // EDGE 4: LOWEST OF ALL
+  // With every monitor masked the sample carries the highest code, which is a droop of 0.
+  logic [8:0] group_key [4];
   logic       pick_group_1;
   logic       pick_group_3;
-  logic [7:0] lower_half;
-  logic [7:0] upper_half;
+  logic [8:0] lower_half;
+  logic [8:0] upper_half;
   logic       pick_upper_half;
   logic [1:0] lower_index;
   logic [1:0] upper_index;
+  logic [8:0] lowest_key;
+
+  for (genvar g = 0; g < 4; g++) begin : group_keys
+    assign group_key[g] = {group_masked[g], group_code[g]};
+  end
 
-  assign pick_group_1 = group_code[1] < group_code[0];
-  assign pick_group_3 = group_code[3] < group_code[2];
-  assign lower_half = pick_group_1 ? group_code[1] : group_code[0];
-  assign upper_half = pick_group_3 ? group_code[3] : group_code[2];
+  assign pick_group_1 = group_key[1] < group_key[0];
+  assign pick_group_3 = group_key[3] < group_key[2];
+  assign lower_half = pick_group_1 ? group_key[1] : group_key[0];
+  assign upper_half = pick_group_3 ? group_key[3] : group_key[2];
   assign lower_index = pick_group_1 ? group_index[1] : group_index[0];
   assign upper_index = pick_group_3 ? group_index[3] : group_index[2];
   assign pick_upper_half = upper_half < lower_half;
+  assign lowest_key = pick_upper_half ? upper_half : lower_half;
 
   always_ff @(posedge clk) begin
-    min_code <= pick_upper_half ? upper_half : lower_half;
+    min_code <= lowest_key[8] ? 8'hFF : lowest_key[7:0];
+    min_masked <= lowest_key[8];
     min_index <= pick_upper_half ? {1'b1, pick_group_3, upper_index} : {1'b0, pick_group_1, lower_index};
   end
 
--- a/rtl/nowra_dss.sv
+++ b/rtl/nowra_dss.sv
@@ -125,6 +125,7 @@
   logic [3:0]               gain;
   logic [7:0]               trip_level;
   logic [127:0]             offset;
+  logic [15:0]              mon_mask;
   logic [8*(BUCKETS-1)-1:0] ladder;
   logic                     step_write;
   logic                     phase_write;
@@ -137,6 +138,7 @@
   logic [TAG_W-1:0] tag_count;
   logic [7:0]       min_code;
   logic [3:0]       min_index;
+  logic             min_masked;
   logic [TAG_W-1:0] min_tag;
   logic             burst_start;
   logic             carry;
@@ -242,8 +244,10 @@
     .mon_code  (mon_code),
     .tag_count (tag_count),
     .offset    (offset),
+    .mon_mask  (mon_mask),
     .min_code  (min_code),
     .min_index (min_index),
+    .min_masked (min_masked),
     .min_tag   (min_tag)
   );
 
@@ -256,6 +260,7 @@
     .scan_en       (scan_en),
     .min_code      (min_code),
     .min_index     (min_index),
+    .min_masked    (min_masked),
     .min_tag       (min_tag),
     .burst_start   (burst_start),
     .tag_count     (tag_count),
@@ -485,6 +490,7 @@
     .gain          (gain),
     .trip_level    (trip_level),
     .offset        (offset),
+    .mon_mask      (mon_mask),
     .ladder        (ladder),
     .step_write    (step_write),
     .phase_write   (phase_write),
--- a/rtl/nowra_pkg.sv
+++ b/rtl/nowra_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [13:0] REG_DROPPED    = 14'h001E;
   localparam logic [13:0] REG_OFFSET0    = 14'h0020;
   localparam logic [13:0] REG_LADDER0    = 14'h0024;
+  localparam logic [13:0] REG_MON_MASK   = 14'h0028;  // added by ECO 1
   localparam logic [13:0] REG_TRAFFIC    = 14'h0040;
   localparam logic [13:0] REG_WBASE      = 14'h0041;
   localparam logic [13:0] REG_RBASE      = 14'h0042;
--- a/rtl/phd_detector.sv
+++ b/rtl/phd_detector.sv
@@ -10,6 +10,7 @@
   // SAMPLES AT EDGE 4
   input  logic [7:0]       min_code,
   input  logic [3:0]       min_index,
+  input  logic             min_masked,
   input  logic [TAG_W-1:0] min_tag,
   input  logic             burst_start,
   output logic [TAG_W-1:0] tag_count,
@@ -89,18 +90,23 @@
   end
 
   // EDGE 5: TRIP COMPARE
+  // A sample whose monitors are all masked never trips.
+  logic trip_reached;
+
+  assign trip_reached = trip_en && !min_masked && droop >= trip_level;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       trip_hit <= 1'b0;
     end else begin
-      trip_hit <= trip_en && droop >= trip_level;
+      trip_hit <= trip_reached;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       trip_monitor <= '0;
-    end else if (trip_en && droop >= trip_level) begin
+    end else if (trip_reached) begin
       trip_monitor <= min_index;
     end
   end
