diff --git a/rtl/lane/ppg_lane.v b/rtl/lane/ppg_lane.v
index 74297a1..b2f10ac 100644
--- a/rtl/lane/ppg_lane.v
+++ b/rtl/lane/ppg_lane.v
@@ -24,6 +24,8 @@ module ppg_lane #(
   input                   cfg_adjust,
   input                   cfg_update,
   output                  cfg_ack,
+  input                   cfg_error,
+  output                  cfg_error_ack,
   output                  sts_ready,
   output                  sts_waiting,
   output                  sts_slip,
@@ -164,6 +166,18 @@ module ppg_lane #(
     .step        (step)
   );
 
+  // ERROR INSERTION
+  wire error_insert;
+
+  ppg_lane_error u_error (
+    .clk           (tx_wclk),
+    .rst_n         (wclk_rst_n),
+    .cfg_error     (cfg_error),
+    .cfg_error_ack (cfg_error_ack),
+    .word_run      (word_run),
+    .insert        (error_insert)
+  );
+
   // PRBS AND MAPPER
   wire [191:0] prbs_bits;
   wire [191:0] symbols;
@@ -186,6 +200,7 @@ module ppg_lane #(
     .word_run      (word_run),
     .word_first    (word_first),
     .prbs_bits     (prbs_bits),
+    .error         (error_insert),
     .source        (source),
     .level         (level),
     .gray          (gray),
diff --git a/rtl/lane/ppg_lane_error.v b/rtl/lane/ppg_lane_error.v
new file mode 100644
index 0000000..215e677
--- /dev/null
+++ b/rtl/lane/ppg_lane_error.v
@@ -0,0 +1,37 @@
+// Error request handshake of a lane on tx_wclk.
+module ppg_lane_error (
+  input  clk,
+  input  rst_n,
+  input  cfg_error,
+  output cfg_error_ack,
+  input  word_run,
+  output insert
+);
+
+  wire error_sync;
+  reg  error_ack_q;
+  wire pending;
+
+  ppg_sync2 #(
+    .WIDTH (1)
+  ) u_error_sync (
+    .clk (clk),
+    .d   (cfg_error),
+    .q   (error_sync)
+  );
+
+  assign pending = error_sync != error_ack_q;
+
+  // The error goes into the first run word at the buffer's output, so none is spent on an idle word.
+  assign insert = pending && word_run;
+
+  // In reset the acknowledge follows the synchronized request, so a request met by a reset is dropped.
+  always @(posedge clk) begin
+    if (!rst_n || insert) begin
+      error_ack_q <= error_sync;
+    end
+  end
+
+  assign cfg_error_ack = error_ack_q;
+
+endmodule
diff --git a/rtl/lane/ppg_mapper.v b/rtl/lane/ppg_mapper.v
index 1d4251b..8de11e2 100644
--- a/rtl/lane/ppg_mapper.v
+++ b/rtl/lane/ppg_mapper.v
@@ -6,6 +6,7 @@ module ppg_mapper (
   input          word_run,
   input          word_first,
   input  [191:0] prbs_bits,
+  input          error,
   input  [1:0]   source,
   input  [1:0]   level,
   input          gray,
@@ -43,6 +44,10 @@ module ppg_mapper (
         level_d[2*s +: 2] = pair[2*s +: 2];
       end
     end
+    // The error inverts b[0] ahead of Gray coding, which flips the MSB of symbol 0 and, with Gray coding,
+    // its LSB too.
+    level_d[1] = level_d[1] ^ error;
+    level_d[0] = level_d[0] ^ (error & gray);
   end
 
   always @(posedge clk) begin
diff --git a/rtl/top/ppg_regfile.v b/rtl/top/ppg_regfile.v
index fdab170..ff839a2 100644
--- a/rtl/top/ppg_regfile.v
+++ b/rtl/top/ppg_regfile.v
@@ -63,9 +63,11 @@ module ppg_regfile #(
   output     [11:0]           lane_poly,
   output     [123:0]          lane_seed,
   output     [3:0]            lane_update,
+  output     [3:0]            lane_error,
 
   // Lane status, tx_wclk
   input      [3:0]            lane_ack_async,
+  input      [3:0]            lane_error_ack_async,
   input      [3:0]            lane_ready_async,
   input      [3:0]            lane_waiting_async,
   input      [3:0]            lane_slip_async,
@@ -108,6 +110,7 @@ module ppg_regfile #(
   localparam [3:0] REG_COEF        = 4'h3;
   localparam [3:0] REG_UPDATE      = 4'h4;
   localparam [3:0] REG_LANE_STATUS = 4'h5;
+  localparam [3:0] REG_ERROR       = 4'h6;
 
   // LANE FIELDS
   reg [35:0]            lane_config;
@@ -115,11 +118,13 @@ module ppg_regfile #(
   reg [27:0]            step;
   reg [4*COEF_BITS-1:0] coef;
   reg [3:0]             update;
+  reg [3:0]             error_request;
   reg [11:0]            poly_copy;
   reg [123:0]           seed_copy;
 
   // LANE STATUS
   wire [3:0]  lane_ack;
+  wire [3:0]  lane_error_ack;
   wire [3:0]  lane_ready;
   wire [3:0]  lane_waiting;
   wire [3:0]  lane_slip;
@@ -134,6 +139,7 @@ module ppg_regfile #(
   wire        seeds_valid;
   wire        run_or_armed;
   wire [3:0]  update_pending;
+  wire [3:0]  error_pending;
   wire [3:0]  lane_blocked;
   wire [3:0]  lane_seed_zero;
   wire        any_pending;
@@ -162,6 +168,8 @@ module ppg_regfile #(
   wire        write_seed_zero;
   wire        write_rotate_high;
   wire        write_update_change;
+  wire        write_error_change;
+  wire        error_write;
   wire        write_lane_prbs;
   wire        write_lane_seed_zero;
 
@@ -177,6 +185,7 @@ module ppg_regfile #(
   assign seeds_valid    = seeds_requested & ~jump_busy;
   assign run_or_armed   = running | armed;
   assign update_pending = update ^ lane_ack;
+  assign error_pending  = error_request ^ lane_error_ack;
   assign lane_blocked   = update_pending | ~lane_ready;
   assign any_pending    = |update_pending;
   assign seed0_zero     = ~|(seed0 & poly_mask);
@@ -206,6 +215,7 @@ module ppg_regfile #(
   assign write_seed_zero      = ~|(write_data[30:0] & poly_mask);
   assign write_rotate_high    = write_data[6:0] > 7'd95;
   assign write_update_change  = write_data[0] ^ update[write_lane_number];
+  assign write_error_change   = write_data[0] ^ error_request[write_lane_number];
   assign write_lane_prbs      = lane_config[9*write_lane_number+:2] == 2'd0;
   assign write_lane_seed_zero = lane_seed_zero[write_lane_number];
 
@@ -275,6 +285,11 @@ module ppg_regfile #(
                               & (write_lane_seed_zero
                                  | ((write_lane_number != 2'd0) & ~seeds_valid))));
         end
+        REG_ERROR: begin
+          write_defined = 1'b1;
+          write_refused = write_error_change
+                        & (~lane_ready[write_lane_number] | error_pending[write_lane_number]);
+        end
         default: begin
           write_defined = 1'b0;
         end
@@ -438,6 +453,22 @@ module ppg_regfile #(
   assign lane_seed    = seed_copy;
   assign lane_update  = update;
 
+  // The request bit takes its own write strobe, which follows only from this register's refusal, so
+  // that its load does not wait for the other registers' refusals.
+  assign error_write = write_exec & write_strobe_ok & write_lane & (write_lane_index == REG_ERROR)
+                     & ~(write_error_change
+                         & (~lane_ready[write_lane_number] | error_pending[write_lane_number]));
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      error_request <= 4'd0;
+    end else if (error_write) begin
+      error_request[write_lane_number] <= write_data[0];
+    end
+  end
+
+  assign lane_error = error_request;
+
   // LANE STATUS SYNCHRONIZERS
   ppg_sync2 #(.WIDTH(7)) u_status_sync0 (
     .clk (clk),
@@ -463,6 +494,12 @@ module ppg_regfile #(
     .q   ({lane_distance[11:9], lane_slip[3], lane_waiting[3], lane_ready[3], lane_ack[3]})
   );
 
+  ppg_sync2 #(.WIDTH(4)) u_error_ack_sync (
+    .clk (clk),
+    .d   (lane_error_ack_async),
+    .q   (lane_error_ack)
+  );
+
   // READ DECODE
   assign read_global      = read_address[9:6] == 4'd0;
   assign read_lane        = read_address[9:6] == 4'd1;
@@ -562,6 +599,10 @@ module ppg_regfile #(
           read_data[2]   = lane_waiting[read_lane_number];
           read_data[3]   = lane_slip[read_lane_number];
           read_data[6:4] = lane_distance[3*read_lane_number+:3];
+          read_data[7]   = error_pending[read_lane_number];
+        end
+        REG_ERROR: begin
+          read_data[0] = error_request[read_lane_number];
         end
         default: begin
           read_error = 1'b1;
diff --git a/rtl/top/ppg_top.v b/rtl/top/ppg_top.v
index e5081df..c5ee606 100644
--- a/rtl/top/ppg_top.v
+++ b/rtl/top/ppg_top.v
@@ -134,6 +134,8 @@ module ppg_top (
   wire [11:0]           lane_poly;
   wire [123:0]          lane_seed;
   wire [3:0]            lane_update;
+  wire [3:0]            lane_error;
+  wire [3:0]            lane_error_ack;
   wire [3:0]            lane_ack;
   wire [3:0]            lane_ready;
   wire [3:0]            lane_waiting;
@@ -276,7 +278,9 @@ module ppg_top (
     .lane_poly           (lane_poly),
     .lane_seed           (lane_seed),
     .lane_update         (lane_update),
+    .lane_error          (lane_error),
     .lane_ack_async      (lane_ack),
+    .lane_error_ack_async (lane_error_ack),
     .lane_ready_async    (lane_ready),
     .lane_waiting_async  (lane_waiting),
     .lane_slip_async     (lane_slip),
@@ -397,6 +401,8 @@ module ppg_top (
     .cfg_adjust   (lane_adjust[0]),
     .cfg_update   (lane_update[0]),
     .cfg_ack      (lane_ack[0]),
+    .cfg_error    (lane_error[0]),
+    .cfg_error_ack (lane_error_ack[0]),
     .sts_ready    (lane_ready[0]),
     .sts_waiting  (lane_waiting[0]),
     .sts_slip     (lane_slip[0]),
@@ -431,6 +437,8 @@ module ppg_top (
     .cfg_adjust   (lane_adjust[1]),
     .cfg_update   (lane_update[1]),
     .cfg_ack      (lane_ack[1]),
+    .cfg_error    (lane_error[1]),
+    .cfg_error_ack (lane_error_ack[1]),
     .sts_ready    (lane_ready[1]),
     .sts_waiting  (lane_waiting[1]),
     .sts_slip     (lane_slip[1]),
@@ -465,6 +473,8 @@ module ppg_top (
     .cfg_adjust   (lane_adjust[2]),
     .cfg_update   (lane_update[2]),
     .cfg_ack      (lane_ack[2]),
+    .cfg_error    (lane_error[2]),
+    .cfg_error_ack (lane_error_ack[2]),
     .sts_ready    (lane_ready[2]),
     .sts_waiting  (lane_waiting[2]),
     .sts_slip     (lane_slip[2]),
@@ -499,6 +509,8 @@ module ppg_top (
     .cfg_adjust   (lane_adjust[3]),
     .cfg_update   (lane_update[3]),
     .cfg_ack      (lane_ack[3]),
+    .cfg_error    (lane_error[3]),
+    .cfg_error_ack (lane_error_ack[3]),
     .sts_ready    (lane_ready[3]),
     .sts_waiting  (lane_waiting[3]),
     .sts_slip     (lane_slip[3]),
