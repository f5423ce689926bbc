--- a/rtl/bsc_counter.sv
+++ b/rtl/bsc_counter.sv
@@ -1,6 +1,7 @@
-// Event counter behind its own clock gate, cleared by reset.
+// Event counter behind its own clock gate, cleared by reset. With SATURATE set it holds at its top value.
 module bsc_counter #(
-  parameter int WIDTH = 32
+  parameter int WIDTH = 32,
+  parameter bit SATURATE = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -10,10 +11,13 @@
 );
 
   logic counter_clk;
+  logic full;
+
+  assign full = SATURATE && &value;
 
   cell_clock_gate u_gate (
     .clk         (clk),
-    .enable      (rst | count),
+    .enable      (rst | (count & ~full)),
     .test_enable (scan_en),
     .gated_clk   (counter_clk)
   );
--- a/rtl/bsc_scheduler.sv
+++ b/rtl/bsc_scheduler.sv
@@ -550,7 +550,7 @@
     end
   end
 
-  bsc_counter #(.WIDTH(16)) u_dropped_w (
+  bsc_counter #(.WIDTH(16), .SATURATE(1'b1)) u_dropped_w (
     .clk     (clk),
     .rst     (rst),
     .scan_en (scan_en),
@@ -558,7 +558,7 @@
     .value   (dropped_w)
   );
 
-  bsc_counter #(.WIDTH(16)) u_dropped_r (
+  bsc_counter #(.WIDTH(16), .SATURATE(1'b1)) u_dropped_r (
     .clk     (clk),
     .rst     (rst),
     .scan_en (scan_en),
--- a/rtl/mtg_generator.sv
+++ b/rtl/mtg_generator.sv
@@ -120,7 +120,7 @@
       errors_b <= '0;
     end else begin
       writes <= writes + 32'(b_beat);
-      errors_b <= errors_b + 16'(b_beat && b_resp != 2'b00);
+      errors_b <= errors_b + 16'(b_beat && b_resp != 2'b00 && errors_b != 16'hFFFF);
     end
   end
 
--- a/rtl/mtg_read_data.sv
+++ b/rtl/mtg_read_data.sv
@@ -85,7 +85,7 @@
       errors <= '0;
     end else begin
       reads <= reads + 32'(burst_done);
-      errors <= errors + 16'(beat && beat_resp != 2'b00);
+      errors <= errors + 16'(beat && beat_resp != 2'b00 && errors != 16'hFFFF);
     end
   end
 
