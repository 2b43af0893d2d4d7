--- a/tb/lcc_tb_resets.svh
+++ b/tb/lcc_tb_resets.svh
@@ -717,7 +717,8 @@
         // Let a search that survived end, then one clean search. The
         // threshold margin pins the threshold to THR_LO whatever the
         // average has learnt. The ring registers need the geometry again
-        // only after a ring reset.
+        // only after a ring reset. SPARE0 is the variance floor, so the
+        // random value that a core reset keeps is cleared.
         read_channels(6'h3F, '{REG_SEARCHES});
         for (int c = 0; c < channel_count; c++) searches[c] = int'(channel_registers[c][REG_SEARCHES]);
         wait_searches(6'h3F, searches, step);
@@ -726,6 +727,7 @@
             hops.push_back(c + 1); addresses.push_back(REG_CTRL);   values.push_back(16'h0001);
             hops.push_back(c + 1); addresses.push_back(REG_MARGIN); values.push_back(16'h0810);
             hops.push_back(c + 1); addresses.push_back(REG_EXTENT); values.push_back(RESET_EXTENT);
+            hops.push_back(c + 1); addresses.push_back(REG_SPARE0); values.push_back(16'h0000);
         end
         hops.push_back(0); addresses.push_back(TOP_THR_MARGIN); values.push_back(16'h00FF);
         hops.push_back(0); addresses.push_back(TOP_THR_LIMITS); values.push_back(16'hC040);
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -17,7 +17,8 @@
 # ---- Runs -------------------------------------------------------------------
 
 # Each run is one line of plusargs; the same lists stand in design.json.
-BENCH_RUNS := workload scores delays swap framing monitor reset_search ring reset_domains reset_sweep reset_random
+BENCH_RUNS := workload scores delays swap framing monitor reset_search ring reset_domains reset_sweep reset_random \
+              floor floor_write
 
 BENCH_ARGS_workload      := +test=workload
 BENCH_ARGS_scores        := +test=cases +cases=r1_scores,r7_black,single_delay,rgb_display,faint_scores
@@ -30,6 +31,8 @@
 BENCH_ARGS_reset_domains := +test=reset_domains
 BENCH_ARGS_reset_sweep   := +test=reset_sweep
 BENCH_ARGS_reset_random  := +test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7
+BENCH_ARGS_floor         := +test=cases +cases=floor_flat,floor_equal
+BENCH_ARGS_floor_write   := +test=cases +cases=floor_write
 
 BENCH_PERIOD  ?= 0.709
 
