--- a/rtl/hoist_sync.sv
+++ b/rtl/hoist_sync.sv
@@ -267,6 +267,7 @@
   logic              row_last;
   logic              row_final;
   logic [24:0]       swept_tau;
+  logic              swept_change;
   logic              acc_done;
 
   hs_sweep_ctrl #(
@@ -304,6 +305,7 @@
     .row_last           (row_last),
     .row_final          (row_final),
     .swept_tau          (swept_tau),
+    .swept_change       (swept_change),
     .acc_done           (acc_done),
     .sync_valid         (sync_valid),
     .page_idle          (page_idle),
@@ -367,28 +369,31 @@
   logic [17:0] res_q;
   logic        res_last;
   logic [24:0] sweep_tau;
+  logic        sweep_change;
 
   hs_correlator #(
     .LAGS             (LAGS),
     .REPEAT_BROADCAST (REPEAT_BROADCAST)
   ) u_correlator (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .row_data   (row_data),
-    .window     (window),
-    .row_valid  (row_valid),
-    .row_first  (row_first),
-    .row_last   (row_last),
-    .row_final  (row_final),
-    .swept_tau  (swept_tau),
-    .acc_done   (acc_done),
-    .res_valid  (res_valid),
-    .res_bin    (res_bin),
-    .res_i      (res_i),
-    .res_q      (res_q),
-    .res_last   (res_last),
-    .sweep_tau  (sweep_tau)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
+    .row_data     (row_data),
+    .window       (window),
+    .row_valid    (row_valid),
+    .row_first    (row_first),
+    .row_last     (row_last),
+    .row_final    (row_final),
+    .swept_tau    (swept_tau),
+    .swept_change (swept_change),
+    .acc_done     (acc_done),
+    .res_valid    (res_valid),
+    .res_bin      (res_bin),
+    .res_i        (res_i),
+    .res_q        (res_q),
+    .res_last     (res_last),
+    .sweep_tau    (sweep_tau),
+    .sweep_change (sweep_change)
   );
 
   // Profile accumulator
@@ -401,6 +406,7 @@
     .res_i        (res_i),
     .res_q        (res_q),
     .res_last     (res_last),
+    .res_change   (sweep_change),
     .cfg_int_len  (cfg_int_len),
     .prof_valid   (prof_valid),
     .prof_bin     (prof_bin),
@@ -420,6 +426,7 @@
     .res_q          (res_q),
     .res_last       (res_last),
     .sweep_tau      (sweep_tau),
+    .sweep_change   (sweep_change),
     .cfg_est_enable (cfg_est_enable),
     .cfg_threshold  (cfg_threshold),
     .cfg_kp         (cfg_kp),
--- a/rtl/hs_correlator.sv
+++ b/rtl/hs_correlator.sv
@@ -16,6 +16,7 @@
   input  logic              row_last,
   input  logic              row_final,
   input  logic [24:0]       swept_tau,
+  input  logic              swept_change,
   output logic              acc_done,
 
   output logic              res_valid,
@@ -23,7 +24,8 @@
   output logic [17:0]       res_i,
   output logic [17:0]       res_q,
   output logic              res_last,
-  output logic [24:0]       sweep_tau
+  output logic [24:0]       sweep_tau,
+  output logic              sweep_change
 );
 
   localparam int INDEX_BITS = $clog2(LAGS);
@@ -200,12 +202,14 @@
       res_i <= 18'd0;
       res_q <= 18'd0;
       sweep_tau <= 25'd0;
+      sweep_change <= 1'b0;
     end else if (emit) begin
       res_bin <= drain_bin[7:0];
       res_i <= hold_i[drain_index];
       res_q <= hold_q[drain_index];
       if (drain_bin == 9'd0) begin
         sweep_tau <= swept_tau;
+        sweep_change <= swept_change;
       end
     end
   end
--- a/rtl/hs_estimator.sv
+++ b/rtl/hs_estimator.sv
@@ -10,6 +10,7 @@
   input  logic [17:0] res_q,
   input  logic        res_last,
   input  logic [24:0] sweep_tau,
+  input  logic        sweep_change,
   input  logic        cfg_est_enable,
   input  logic [17:0] cfg_threshold,
   input  logic [3:0]  cfg_kp,
@@ -77,12 +78,18 @@
 
   // Hold the tracking state
   logic       tracking;
+  logic       tracking_now;
   logic [7:0] track_bin;
   logic [7:0] early_bin;
   logic [7:0] late_bin;
   logic [4:0] misses;
+  logic [4:0] misses_now;
   logic [7:0] seq;
 
+  // A code change ends tracking for the period: it is searched afresh
+  assign tracking_now = tracking && !sweep_change;
+  assign misses_now = sweep_change ? 5'd0 : misses;
+
   assign early_bin = track_bin - 8'd1;
   assign late_bin = track_bin + 8'd1;
 
@@ -204,8 +211,8 @@
       acquire <= 1'b0;
       enable_latched <= 1'b0;
     end else if (at_decide) begin
-      update_run <= tracking && guard;
-      acquire <= !tracking && acquire_now;
+      update_run <= tracking_now && guard;
+      acquire <= !tracking_now && acquire_now;
       enable_latched <= cfg_est_enable;
     end
   end
@@ -337,19 +344,19 @@
   assign lock = update_run;
 
   always_comb begin
-    misses_next = misses;
-    tracking_next = tracking;
+    misses_next = misses_now;
+    tracking_next = tracking_now;
     bin_next = track_bin;
     if (acquire) begin
       misses_next = '0;
       tracking_next = 1'b1;
       bin_next = peak_bin;
-    end else if (tracking) begin
+    end else if (tracking_now) begin
       if (update_run) begin
         misses_next = '0;
       end else begin
-        if (misses != 5'd31) begin
-          misses_next = misses + 5'd1;
+        if (misses_now != 5'd31) begin
+          misses_next = misses_now + 5'd1;
         end
         if (misses_next >= miss_limit) begin
           tracking_next = 1'b0;
--- a/rtl/hs_profile_acc.sv
+++ b/rtl/hs_profile_acc.sv
@@ -9,6 +9,7 @@
   input  logic [17:0] res_i,
   input  logic [17:0] res_q,
   input  logic        res_last,
+  input  logic        res_change,
   input  logic [5:0]  cfg_int_len,
   output logic        prof_valid,
   output logic [7:0]  prof_bin,
@@ -23,17 +24,26 @@
   logic [5:0] period_index;
   logic [5:0] last_period;
   logic       ends_integration;
+  logic       restart;
+  logic       first_period;
 
+  // A code change discards the periods added so far. The changed period is
+  // the first of a new integration, and nothing is read out or counted.
   assign ends_integration = (period_index == last_period);
+  assign restart = res_bin == 8'd0 && res_change;
+  assign first_period = period_index == 6'd0 || restart;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       period_index <= 6'd0;
       last_period <= 6'd0;
     end else if (res_valid) begin
-      if (res_bin == 8'd0 && period_index == 6'd0) begin
+      if (res_bin == 8'd0 && first_period) begin
         last_period <= cfg_int_len;
       end
+      if (restart) begin
+        period_index <= 6'd0;
+      end
       if (res_last) begin
         period_index <= ends_integration ? 6'd0 : period_index + 6'd1;
       end
@@ -116,7 +126,7 @@
     r1_i <= res_i;
     r1_q <= res_q;
     r1_last <= res_last;
-    r1_fresh <= (period_index == 6'd0);
+    r1_fresh <= first_period;
     r1_complete <= res_last & ends_integration;
     r2_bin <= r1_bin;
     r2_i <= r1_i;
--- a/rtl/hs_regs.sv
+++ b/rtl/hs_regs.sv
@@ -80,7 +80,7 @@
   localparam logic [7:0] ADDR_CODE_PTR  = 8'h10;
   localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
 
-  localparam logic [31:0] ID_VALUE = 32'h4853_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4853_0101;
 
   // Command sequencing
 
--- a/rtl/hs_sweep_ctrl.sv
+++ b/rtl/hs_sweep_ctrl.sv
@@ -39,6 +39,7 @@
   output logic        row_last,
   output logic        row_final,
   output logic [24:0] swept_tau,
+  output logic        swept_change,
   input  logic        acc_done,
 
   input  logic        sync_valid,
@@ -274,6 +275,25 @@
     end
   end
 
+  // Compare each swept code with the previous swept one
+  logic       last_swept_valid;
+  logic       last_swept_page;
+  logic [1:0] last_swept_code;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_swept_valid <= 1'b0;
+      last_swept_page <= 1'b0;
+      last_swept_code <= 2'd0;
+      swept_change <= 1'b0;
+    end else if (sweep_start) begin
+      last_swept_valid <= 1'b1;
+      last_swept_page <= pending_page;
+      last_swept_code <= pending_code;
+      swept_change <= last_swept_valid && {pending_page, pending_code} != {last_swept_page, last_swept_code};
+    end
+  end
+
   // Schedule row writes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
