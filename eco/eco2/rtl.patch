diff --git a/rtl/top/ppg_pattern_store.v b/rtl/top/ppg_pattern_store.v
index 5e27f84..f2b0a5e 100644
--- a/rtl/top/ppg_pattern_store.v
+++ b/rtl/top/ppg_pattern_store.v
@@ -6,6 +6,7 @@ module ppg_pattern_store (
   input              run_first,
   input      [9:0]   loop_start,
   input      [9:0]   loop_end,
+  input              marker_once,
   input              store_request,
   input      [9:0]   store_address,
   input              store_write,
@@ -101,6 +102,8 @@ module ppg_pattern_store (
   end
 
   // SRAM STAGE
+  // With marker once set only the first word keeps its mark. The gate sits
+  // here to stay off at_loop_end, which also feeds the replay address.
   always @(posedge clk) begin
     if (!reset_n) begin
       bank_select     <= 4'd0;
@@ -112,7 +115,7 @@ module ppg_pattern_store (
       bank_select     <= bank_enable;
       sram_run        <= address_run;
       sram_first      <= address_first;
-      sram_marker     <= address_marker;
+      sram_marker     <= address_marker & (address_first | ~marker_once);
       sram_store_read <= address_store & ~write_enable;
     end
   end
diff --git a/rtl/top/ppg_regfile.v b/rtl/top/ppg_regfile.v
index ff839a2..defc8a8 100644
--- a/rtl/top/ppg_regfile.v
+++ b/rtl/top/ppg_regfile.v
@@ -46,6 +46,7 @@ module ppg_regfile #(
   input                       store_done,
   output reg [9:0]            loop_start,
   output reg [9:0]            loop_end,
+  output reg                  marker_once,
   output     [5:0]            stage_write,
   input      [191:0]          stage_data,
 
@@ -467,6 +468,15 @@ module ppg_regfile #(
     end
   end
 
+  // Marker once is lane 0's ERROR bit 1, so it loads with lane 0's request bit.
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      marker_once <= 1'b0;
+    end else if (error_write & (write_lane_number == 2'd0)) begin
+      marker_once <= write_data[1];
+    end
+  end
+
   assign lane_error = error_request;
 
   // LANE STATUS SYNCHRONIZERS
@@ -603,6 +613,7 @@ module ppg_regfile #(
         end
         REG_ERROR: begin
           read_data[0] = error_request[read_lane_number];
+          read_data[1] = marker_once & (read_lane_number == 2'd0);
         end
         default: begin
           read_error = 1'b1;
diff --git a/rtl/top/ppg_top.v b/rtl/top/ppg_top.v
index c5ee606..77ecf0a 100644
--- a/rtl/top/ppg_top.v
+++ b/rtl/top/ppg_top.v
@@ -112,6 +112,7 @@ module ppg_top (
   wire         store_done;
   wire [9:0]   loop_start;
   wire [9:0]   loop_end;
+  wire         marker_once;
   wire [5:0]   stage_write;
   wire [191:0] stage_data;
 
@@ -263,6 +264,7 @@ module ppg_top (
     .store_done          (store_done),
     .loop_start          (loop_start),
     .loop_end            (loop_end),
+    .marker_once         (marker_once),
     .stage_write         (stage_write),
     .stage_data          (stage_data),
     .lane_source         (lane_source),
@@ -308,6 +310,7 @@ module ppg_top (
     .run_first        (run_first),
     .loop_start       (loop_start),
     .loop_end         (loop_end),
+    .marker_once      (marker_once),
     .store_request    (store_request),
     .store_address    (store_address),
     .store_write      (store_write),
