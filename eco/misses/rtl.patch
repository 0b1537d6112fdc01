diff -ruN a/rtl/acq.sv b/rtl/acq.sv
--- a/rtl/acq.sv	2026-12-23 08:43:01.853628605 +0000
+++ b/rtl/acq.sv	2026-12-23 08:50:53.625523803 +0000
@@ -100,6 +100,7 @@
   logic [31:0] cfg_carrier_lock_threshold;
   logic [31:0] cfg_timing_lock_threshold;
   logic [15:0] cfg_holdoff;
+  logic [3:0]  cfg_lock_misses;
   logic [2:0]  cfg_soft_shift;
   logic        cmd_sum_restart;
   logic        seed_request;
@@ -365,6 +366,7 @@
     .carrier_lock_threshold (cfg_carrier_lock_threshold),
     .timing_lock_threshold  (cfg_timing_lock_threshold),
     .holdoff                (cfg_holdoff),
+    .lock_misses            (cfg_lock_misses),
     .soft_shift             (cfg_soft_shift),
     .seed_request           (seed_request),
     .smp_valid              (smp_valid),
@@ -436,6 +438,7 @@
     .cfg_carrier_lock_threshold (cfg_carrier_lock_threshold),
     .cfg_timing_lock_threshold  (cfg_timing_lock_threshold),
     .cfg_holdoff                (cfg_holdoff),
+    .cfg_lock_misses            (cfg_lock_misses),
     .cfg_soft_shift             (cfg_soft_shift),
     .cmd_sum_restart            (cmd_sum_restart),
     .seed_request               (seed_request),
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-23 08:43:01.853858395 +0000
+++ b/rtl/axi_regs.sv	2026-12-23 08:50:53.624682108 +0000
@@ -49,6 +49,7 @@
   output logic [31:0] cfg_carrier_lock_threshold,
   output logic [31:0] cfg_timing_lock_threshold,
   output logic [15:0] cfg_holdoff,
+  output logic [3:0]  cfg_lock_misses,
   output logic [2:0]  cfg_soft_shift,
   output logic        cmd_sum_restart,
   output logic        seed_request,
@@ -179,6 +180,7 @@
     .cfg_carrier_lock_threshold (cfg_carrier_lock_threshold),
     .cfg_timing_lock_threshold  (cfg_timing_lock_threshold),
     .cfg_holdoff                (cfg_holdoff),
+    .cfg_lock_misses            (cfg_lock_misses),
     .cfg_soft_shift             (cfg_soft_shift),
     .cmd_sum_restart            (cmd_sum_restart),
     .seed_request               (seed_request),
diff -ruN a/rtl/lock_detector.sv b/rtl/lock_detector.sv
--- a/rtl/lock_detector.sv	2026-12-23 08:43:01.854179115 +0000
+++ b/rtl/lock_detector.sv	2026-12-23 08:50:53.758730491 +0000
@@ -8,6 +8,7 @@
   input  logic        [11:0] plus,
   input  logic        [11:0] minus,
   input  logic signed [31:0] threshold,
+  input  logic        [3:0]  misses_limit,
   input  logic               clear,
   output logic               lock,
   output logic               fall
@@ -42,15 +43,49 @@
     end
   end
 
-  // Flag
+  // Flag and miss count
+  // The count changes only at a window end or a seed, and is judged at
+  // least 256 terms later, so its compare and increment are registered to
+  // keep them off the path behind the 32-bit compare. A write of the limit
+  // reaches the compare one cycle later, within the time the interface
+  // leaves open between a write and a window end.
+  logic [3:0] misses;
+  logic [3:0] misses_next;
+  logic       within_limit;
+  logic       held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      within_limit <= 1'b0;
+      misses_next  <= 4'd0;
+    end else begin
+      within_limit <= misses < misses_limit;
+      misses_next  <= misses + 4'd1;
+    end
+  end
+
   assign above = total > threshold;
-  assign fall  = judge && lock && !above;
+  assign held  = lock && !above && within_limit;
+  assign fall  = judge && lock && !above && !within_limit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lock <= 1'b0;
     end else if (judge) begin
-      lock <= above;
+      lock <= above || held;
+    end
+  end
+
+  // A seed never meets a window end, so the order of the two is free. The
+  // window end goes first, which keeps the seed off the count's path
+  // behind the 32-bit compare.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      misses <= '0;
+    end else if (judge) begin
+      misses <= held ? misses_next : 4'd0;
+    end else if (clear) begin
+      misses <= '0;
     end
   end
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 08:43:01.854293639 +0000
+++ b/rtl/register_file.sv	2026-12-23 08:50:53.625023497 +0000
@@ -39,6 +39,7 @@
   output logic [31:0] cfg_carrier_lock_threshold,
   output logic [31:0] cfg_timing_lock_threshold,
   output logic [15:0] cfg_holdoff,
+  output logic [3:0]  cfg_lock_misses,
   output logic [2:0]  cfg_soft_shift,
   output logic        cmd_sum_restart,
   output logic        seed_request,
@@ -165,10 +166,13 @@
   logic [31:0] carrier_lock_threshold_q;
   logic [31:0] timing_lock_threshold_q;
   logic [15:0] holdoff_q;
+  logic [3:0]  lock_misses_q;
   logic [2:0]  soft_shift_q;
   logic [31:0] loop_gain_value;
+  logic [31:0] holdoff_value;
 
   assign loop_gain_value = {3'd0, timing_kt_q, 3'd0, carrier_kr_q, 3'd0, carrier_ki_q, 3'd0, carrier_kp_q};
+  assign holdoff_value   = {12'd0, lock_misses_q, holdoff_q};
 
   always_comb begin
     write_merged = 32'd0;
@@ -183,7 +187,7 @@
       ADDR_LOOP_GAIN:              write_merged = merge_bytes(loop_gain_value, write_data, write_strobe);
       ADDR_CARRIER_LOCK_THRESHOLD: write_merged = merge_bytes(carrier_lock_threshold_q, write_data, write_strobe);
       ADDR_TIMING_LOCK_THRESHOLD:  write_merged = merge_bytes(timing_lock_threshold_q, write_data, write_strobe);
-      ADDR_HOLDOFF:                write_merged = merge_bytes({16'd0, holdoff_q}, write_data, write_strobe);
+      ADDR_HOLDOFF:                write_merged = merge_bytes(holdoff_value, write_data, write_strobe);
       ADDR_SOFT_SHIFT:             write_merged = merge_bytes({29'd0, soft_shift_q}, write_data, write_strobe);
       default:                     write_merged = merge_bytes(32'd0, write_data, write_strobe);
     endcase
@@ -205,6 +209,7 @@
       carrier_lock_threshold_q <= 32'd0;
       timing_lock_threshold_q  <= 32'd0;
       holdoff_q                <= 16'd0;
+      lock_misses_q            <= 4'd0;
       soft_shift_q             <= 3'd0;
     end else if (write_go) begin
       case (write_address)
@@ -223,7 +228,10 @@
         end
         ADDR_CARRIER_LOCK_THRESHOLD: carrier_lock_threshold_q <= write_merged;
         ADDR_TIMING_LOCK_THRESHOLD:  timing_lock_threshold_q  <= write_merged;
-        ADDR_HOLDOFF:                holdoff_q                <= write_merged[15:0];
+        ADDR_HOLDOFF: begin
+          holdoff_q     <= write_merged[15:0];
+          lock_misses_q <= write_merged[19:16];
+        end
         ADDR_SOFT_SHIFT:             soft_shift_q             <= write_merged[2:0];
         default:                     ;
       endcase
@@ -288,7 +296,7 @@
       ADDR_LOOP_GAIN:              read_value = loop_gain_value;
       ADDR_CARRIER_LOCK_THRESHOLD: read_value = carrier_lock_threshold_q;
       ADDR_TIMING_LOCK_THRESHOLD:  read_value = timing_lock_threshold_q;
-      ADDR_HOLDOFF:                read_value = {16'd0, holdoff_q};
+      ADDR_HOLDOFF:                read_value = holdoff_value;
       ADDR_SOFT_SHIFT:             read_value = {29'd0, soft_shift_q};
       ADDR_PEAK_VALUE:             read_value = peak_value;
       ADDR_PEAK_INFO:              read_value = {14'd0, peak_seeded_q, peak_detect, 6'd0,
@@ -397,6 +405,7 @@
   assign cfg_carrier_lock_threshold = carrier_lock_threshold_q;
   assign cfg_timing_lock_threshold  = timing_lock_threshold_q;
   assign cfg_holdoff                = holdoff_q;
+  assign cfg_lock_misses            = lock_misses_q;
   assign cfg_soft_shift             = soft_shift_q;
   assign cmd_sum_restart            = sum_restart_q;
   assign seed_request               = seed_request_q;
diff -ruN a/rtl/track_loop.sv b/rtl/track_loop.sv
--- a/rtl/track_loop.sv	2026-12-23 08:43:01.854758780 +0000
+++ b/rtl/track_loop.sv	2026-12-23 08:50:53.625094430 +0000
@@ -15,6 +15,7 @@
   input  logic [31:0] carrier_lock_threshold,
   input  logic [31:0] timing_lock_threshold,
   input  logic [15:0] holdoff,
+  input  logic [3:0]  lock_misses,
   input  logic [2:0]  soft_shift,
   input  logic        seed_request,
 
@@ -289,15 +290,16 @@
   assign carrier_add = stage[6] && sample_strobe;
 
   lock_detector u_carrier_lock (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .add       (carrier_add),
-    .plus      (carrier_plus),
-    .minus     (carrier_minus),
-    .threshold (carrier_lock_threshold),
-    .clear     (seed),
-    .lock      (carrier_lock),
-    .fall      (carrier_fall)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .add          (carrier_add),
+    .plus         (carrier_plus),
+    .minus        (carrier_minus),
+    .threshold    (carrier_lock_threshold),
+    .misses_limit (lock_misses),
+    .clear        (seed),
+    .lock         (carrier_lock),
+    .fall         (carrier_fall)
   );
 
   // Hold-off
@@ -385,15 +387,16 @@
   );
 
   lock_detector u_timing_lock (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .add       (timing_add),
-    .plus      (timing_plus),
-    .minus     (timing_minus),
-    .threshold (timing_lock_threshold),
-    .clear     (seed),
-    .lock      (timing_lock),
-    .fall      ()
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .add          (timing_add),
+    .plus         (timing_plus),
+    .minus        (timing_minus),
+    .threshold    (timing_lock_threshold),
+    .misses_limit (lock_misses),
+    .clear        (seed),
+    .lock         (timing_lock),
+    .fall         ()
   );
 
   // --------------------------------------------------------------------------
