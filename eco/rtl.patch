# ----------------------------------------------------------------------------
# rtl.patch  Variance floor on the winner's varx
# ----------------------------------------------------------------------------

--- a/rtl/lcc_channel.v
+++ b/rtl/lcc_channel.v
@@ -442,6 +442,8 @@
     wire [7:0]  q_win;
     wire [7:0]  q_run;
     wire [7:0]  q_other;
+    wire [15:0] varx_floor;
+    wire        region_flat;
 
     score_unit u_score_unit (
         .clk               (clk_core),
@@ -474,7 +476,9 @@
         .win_dx            (win_dx),
         .q_win             (q_win),
         .q_run             (q_run),
-        .q_other           (q_other)
+        .q_other           (q_other),
+        .varx_floor        (varx_floor),
+        .region_flat       (region_flat)
     );
 
     // ---- Search control ----------------------------------------------------
@@ -536,6 +540,8 @@
         .q_win             (q_win),
         .q_run             (q_run),
         .q_other           (q_other),
+        .varx_floor        (varx_floor),
+        .region_flat       (region_flat),
         .rpt_data          (rpt_data),
         .rpt_valid         (rpt_valid),
         .verdict_valid     (verdict_valid),
--- a/rtl/score_unit.v
+++ b/rtl/score_unit.v
@@ -41,7 +41,11 @@
     output reg  [4:0]  win_dx,
     output reg  [7:0]  q_win,
     output reg  [7:0]  q_run,
-    output reg  [7:0]  q_other
+    output reg  [7:0]  q_other,
+
+    // variance floor
+    input  wire [15:0] varx_floor,
+    output wire        region_flat
 );
 
     // ========================================================================
@@ -725,4 +729,11 @@
         end
     end
 
+    // ---- Variance floor ----------------------------------------------------
+
+    // Once done rises q_select has passed the last score and stays there
+    // until the next search finishes, so q_varx is the winner's varx. Taking
+    // it from the score select saves a second select of 16 bits.
+    assign region_flat = (q_varx[35:20] < varx_floor);
+
 endmodule
--- a/rtl/search_ctrl.v
+++ b/rtl/search_ctrl.v
@@ -70,6 +70,8 @@
     input  wire [7:0]   q_win,
     input  wire [7:0]   q_run,
     input  wire [7:0]   q_other,
+    output wire [15:0]  varx_floor,
+    input  wire         region_flat,
 
     // report record and verdict register
     output reg  [31:0]  rpt_data,
@@ -411,11 +413,13 @@
     // Result and verdict
     // ========================================================================
 
+    assign varx_floor = snap_spare0;
+
     wire [7:0]  mirror_margin = q_win - q_other;
     wire [7:0]  delay_margin  = q_win - q_run;
     wire        delay_det     = ~no_result & (delay_margin >= snap_margin[15:8]);
     wire        mirror_det    = ~no_result & (mirror_margin >= snap_margin[7:0]);
-    wire        match         = (q_win != 8'd0) & (q_win >= thresh_q);
+    wire        match         = (q_win != 8'd0) & (q_win >= thresh_q) & ~region_flat;
     wire [31:0] cam_ts        = no_result ? 32'd0 : best_ts[win_flip];
     wire [31:0] disp_ts       = buffer_ts[front];
 
