diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -23,6 +23,7 @@
     output logic [12:0] cfg_tick_window,
     output logic [3:0]  cfg_chan_window,
     output logic [5:0]  cfg_min_hits,
+    output logic [5:0]  cfg_ceiling,
     output logic [63:0] cfg_template,
     output logic [15:0] cfg_chi2,
     output logic [7:0]  cfg_scale_min,
@@ -53,7 +54,7 @@
     localparam logic [5:0] ADDRESS_COUNT   = 6'h09;
     localparam logic [5:0] ADDRESS_LOOKUPS = 6'h0a;
 
-    localparam logic [31:0] IDENTITY = 32'h4754_5201;
+    localparam logic [31:0] IDENTITY = 32'h4754_5202;
 
     // Synchronize the request and the state of the other reset
     logic request;
@@ -209,12 +210,13 @@
         end
     end
 
-    // THRESH[29:24] is reserved in this revision and is not stored
     always_ff @(posedge clk_thresh or negedge rst_n) begin
         if (!rst_n) begin
             cfg_min_hits <= 6'd3;
+            cfg_ceiling <= 6'd63;
         end else begin
             cfg_min_hits <= held_wdata[5:0];
+            cfg_ceiling <= held_wdata[29:24];
         end
     end
 
@@ -301,7 +303,7 @@
             ADDRESS_CTRL:    read_value = {29'd0, cfg_flush, cfg_enable};
             ADDRESS_CHAIN:   read_value = {8'd0, cfg_high, cfg_low, cfg_gap};
             ADDRESS_MATCH:   read_value = {12'd0, cfg_chan_window, 3'd0, cfg_tick_window};
-            ADDRESS_THRESH:  read_value = {26'd0, cfg_min_hits};
+            ADDRESS_THRESH:  read_value = {2'd0, cfg_ceiling, 18'd0, cfg_min_hits};
             ADDRESS_TMPL0:   read_value = template_low;
             ADDRESS_TMPL1:   read_value = template_high;
             ADDRESS_CUT:     read_value = {cfg_scale_max, cfg_scale_min, cfg_chi2};
diff -ruN a/rtl/godwit_trg.sv b/rtl/godwit_trg.sv
--- a/rtl/godwit_trg.sv
+++ b/rtl/godwit_trg.sv
@@ -74,6 +74,7 @@
     logic [12:0] cfg_tick_window;
     logic [3:0]  cfg_chan_window;
     logic [5:0]  cfg_min_hits;
+    logic [5:0]  cfg_ceiling;
     logic [63:0] cfg_template;
     logic [15:0] cfg_chi2;
     logic [7:0]  cfg_scale_min;
@@ -284,6 +285,7 @@
         .cfg_tick_window (cfg_tick_window),
         .cfg_chan_window (cfg_chan_window),
         .cfg_min_hits    (cfg_min_hits),
+        .cfg_ceiling     (cfg_ceiling),
         .join_valid      (join_valid),
         .join_ring       (join_ring),
         .join_hit        (join_hit),
@@ -339,6 +341,7 @@
         .cfg_tick_window  (cfg_tick_window),
         .cfg_chan_window  (cfg_chan_window),
         .cfg_min_hits     (cfg_min_hits),
+        .cfg_ceiling      (cfg_ceiling),
         .cfg_template     (cfg_template),
         .cfg_chi2         (cfg_chi2),
         .cfg_scale_min    (cfg_scale_min),
diff -ruN a/rtl/matcher.sv b/rtl/matcher.sv
--- a/rtl/matcher.sv
+++ b/rtl/matcher.sv
@@ -35,6 +35,7 @@
     input  logic [12:0] cfg_tick_window,
     input  logic [3:0]  cfg_chan_window,
     input  logic [5:0]  cfg_min_hits,
+    input  logic [5:0]  cfg_ceiling,
 
     // Live result to the delay line
     output logic        join_valid,
@@ -86,12 +87,7 @@
     logic [4:0]  hit_channel_low_bits;
     logic [13:0] hit_tick;
     logic [7:0]  hit_charge;
-    // The integral ceiling of the next revision needs to know whether the
-    // integral has bits below the charge, so keep that bit although nothing
-    // reads it in this revision.
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic hit_remainder;
-    /* verilator lint_on UNUSEDSIGNAL */
+    logic        hit_remainder;
     logic        hit_has_home;
     logic [8:0]  hit_home;
     logic [9:0]  hit_ring;
@@ -129,11 +125,14 @@
         tick_wrap <= source_tick_low > source_tick_high;
     end
 
-    // Keep this a single net, because the integral ceiling of the next
-    // revision is ANDed in here.
+    // Reject a hit whose integral exceeds 64 times the ceiling. The ceiling
+    // enters the loop straight from its register, which is written only
+    // between runs.
+    logic below_ceiling;
     logic broadcast_valid;
 
-    assign broadcast_valid = hit_valid;
+    assign below_ceiling = {hit_charge, hit_remainder} <= {2'b00, cfg_ceiling, 1'b0};
+    assign broadcast_valid = hit_valid && below_ceiling;
 
     // Entries
     logic [NUM_ENTRIES-1:0] match;
