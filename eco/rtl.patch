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
+    output reg         region_flat
 );
 
     // ========================================================================
@@ -725,4 +729,55 @@
         end
     end
 
+    // ---- Variance floor ----------------------------------------------------
+
+    // From the edge that enters WIDE_DONE until the next search, the winner
+    // flag and the best varx of both flips hold. done rises one edge later
+    // and the result registers load on the edge after that, so region_flat,
+    // loaded on every edge, holds the winner's compare when they load. Each
+    // flip has its own compare, so that its path starts at stored values and
+    // the winner flag only picks a bit.
+    //
+    // The floor comes from the snapshot in the search control, across the
+    // partition, and floor_held keeps a copy of it beside the compares. The
+    // snapshot loads as a search starts, many cycles ahead of done, so the
+    // copy equals it whenever region_flat is read. Each compare is written
+    // as nibble compares joined from the top nibble down, because a plain
+    // 16-bit compare was mapped as a ripple of twelve gates.
+    function floor_above;
+        input [15:0] value;
+        input [15:0] floor;
+        reg   [3:0]  less;
+        reg   [3:0]  equal;
+        integer      nibble;
+        begin
+            for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
+                less[nibble]  = value[nibble*4 +: 4] <  floor[nibble*4 +: 4];
+                equal[nibble] = value[nibble*4 +: 4] == floor[nibble*4 +: 4];
+            end
+            floor_above = less[3]
+                        | (equal[3] & less[2])
+                        | (equal[3] & equal[2] & less[1])
+                        | (equal[3] & equal[2] & equal[1] & less[0]);
+        end
+    endfunction
+
+    reg  [15:0] floor_held;
+    wire [1:0]  flip_flat;
+
+    always @(posedge clk) begin
+        floor_held <= varx_floor;
+    end
+
+    assign flip_flat[0] = floor_above(best_varx[0][35:20], floor_held);
+    assign flip_flat[1] = floor_above(best_varx[1][35:20], floor_held);
+
+    always @(posedge clk) begin
+        if (rst) begin
+            region_flat <= 1'b0;
+        end else begin
+            region_flat <= flip_flat[winner];
+        end
+    end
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
 
