diff --git a/rtl/lane/ppg_elastic_buffer.v b/rtl/lane/ppg_elastic_buffer.v
--- a/rtl/lane/ppg_elastic_buffer.v
+++ b/rtl/lane/ppg_elastic_buffer.v
@@ -12,6 +12,7 @@
   output         word_run,
   output         word_first,
   output         next_first,
+  output         first_read,
   output         waiting,
   output         slip,
   output [2:0]   distance
@@ -163,6 +164,7 @@
   assign word_run   = adjust_q ? (delay_run_q && !repeat_q) : read_run_q;
   assign word_first = adjust_q ? (delay_first_q && !repeat_q) : read_first_q;
   assign next_first = adjust_next ? (read_first_q && !repeat_next) : read_first;
+  assign first_read = read_first;
 
   // STATUS
   assign waiting  = !seen_first_q;
diff --git a/rtl/lane/ppg_lane.v b/rtl/lane/ppg_lane.v
--- a/rtl/lane/ppg_lane.v
+++ b/rtl/lane/ppg_lane.v
@@ -87,6 +87,7 @@
   wire         word_run;
   wire         word_first;
   wire         next_first;
+  wire         first_read;
   wire         adjust;
 
   ppg_lane_input u_input (
@@ -113,6 +114,7 @@
     .word_run    (word_run),
     .word_first  (word_first),
     .next_first  (next_first),
+    .first_read  (first_read),
     .waiting     (sts_waiting),
     .slip        (sts_slip),
     .distance    (sts_distance)
@@ -152,6 +154,7 @@
     .cfg_ack     (cfg_ack),
     .ready       (sts_ready),
     .first       (next_first),
+    .first_read  (first_read),
     .seed        (seed),
     .adjust      (adjust),
     .invert      (invert),
diff --git a/rtl/lane/ppg_lane_config.v b/rtl/lane/ppg_lane_config.v
--- a/rtl/lane/ppg_lane_config.v
+++ b/rtl/lane/ppg_lane_config.v
@@ -20,6 +20,7 @@
   output                    cfg_ack,
   output                    ready,
   input                     first,
+  input                     first_read,
   output [30:0]             seed,
   output                    adjust,
   output                    invert,
@@ -48,9 +49,18 @@
     .q   (update_sync)
   );
 
-  // The acknowledge follows the synchronized toggle even in reset, so it matches after release.
+  // No update loads in the cycle in which the buffer reads a word marked first. The one-word
+  // adjustment is taken in that cycle and the other first-word fields one cycle later, so a run
+  // takes all of them from one shadow load. The acknowledge waits with the load, and follows
+  // the synchronized toggle even in reset, so it matches after release.
+  wire hold;
+
+  assign hold = first_read & ready_q;
+
   always @(posedge clk) begin
-    ack_q <= update_sync;
+    if (!hold) begin
+      ack_q <= update_sync;
+    end
   end
 
   always @(posedge clk) begin
@@ -62,7 +72,7 @@
   end
 
   // Shadows also load on the first edge after reset, before ready rises.
-  assign load = !ready_q || (update_sync != ack_q);
+  assign load = !ready_q || ((update_sync != ack_q) && !hold);
 
   // SHADOW REGISTERS
   reg [2:0]            shadow_poly_q;
diff --git a/rtl/top/ppg_clocks.v b/rtl/top/ppg_clocks.v
--- a/rtl/top/ppg_clocks.v
+++ b/rtl/top/ppg_clocks.v
@@ -19,7 +19,13 @@
 
   always @(posedge clk_core) begin
     released <= reset_n;
-    divider  <= ~divider & ~release_cycle;
+  end
+
+  // The divider is assigned at once, so that in simulation clk_axi rises in
+  // the same step as clk_core, before any clk_core register of that edge
+  // takes its new value, as the clocks are timed.
+  always @(posedge clk_core) begin
+    divider = ~divider & ~release_cycle;
   end
 
   // SCAN BYPASS
diff --git a/rtl/top/ppg_regfile.v b/rtl/top/ppg_regfile.v
--- a/rtl/top/ppg_regfile.v
+++ b/rtl/top/ppg_regfile.v
@@ -173,6 +173,7 @@
   wire        error_write;
   wire        write_lane_prbs;
   wire        write_lane_seed_zero;
+  wire        write_lane_seeds_ok;
 
   // POLYNOMIAL LENGTH MASK
   assign poly_mask = (poly == 3'd0) ? 31'h0000_007f :
@@ -219,6 +220,7 @@
   assign write_error_change   = write_data[0] ^ error_request[write_lane_number];
   assign write_lane_prbs      = lane_config[9*write_lane_number+:2] == 2'd0;
   assign write_lane_seed_zero = lane_seed_zero[write_lane_number];
+  assign write_lane_seeds_ok  = ~write_lane_seed_zero & ((write_lane_number == 2'd0) | seeds_valid);
 
   always @(*) begin
     write_defined = 1'b0;
@@ -427,7 +429,12 @@
             end
             REG_UPDATE: begin
               update[lane] <= write_data[0];
-              if (write_update_change) begin
+              // The copies take POLY and the seed only where they pass the
+              // checks that refuse a PRBS lane's update, so that a lane that
+              // selects PRBS later, or loads after its reset, never runs from a
+              // seed that its update would refuse. Otherwise they keep what
+              // they hold.
+              if (write_update_change & write_lane_seeds_ok) begin
                 poly_copy[3*lane+:3]   <= poly;
                 seed_copy[31*lane+:31] <= seeds_by_lane[31*lane+:31];
               end
