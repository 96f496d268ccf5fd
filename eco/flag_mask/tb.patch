--- a/tb/caiman_ddc_tb.sv
+++ b/tb/caiman_ddc_tb.sv
@@ -137,6 +137,14 @@
   longint window_scores = 0;
   longint transfers_seen = 0;
 
+  // Flag-mask cases seen
+  int masked_over = 0;
+  int masked_saturated = 0;
+  int flagged = 0;
+  int masked_drops = 0;
+  int plain_drops = 0;
+  int mask_window_scores = 0;
+
   // Host shadows
   ddc_params staging = new();
   logic [575:0] bank_shadow[8][8];
@@ -311,6 +319,7 @@
     bit expected_flag;
     coef_history history;
     int any_match;
+    int masks;
 
     if (skip_aborted(score_swath) != score_swath) begin
       score_swath = skip_aborted(score_swath);
@@ -356,8 +365,19 @@
       fail($sformatf("swath %0d score (%0d,%0d) for measured pixel %0d that never arrived", sw.number, x, y, g));
     end else if (meas_drop[g]) begin
       if (value != SCORE_MAX || flag != 1'b1)
-        fail($sformatf("swath %0d score (%0d,%0d) of dropped measured pixel %0d: got %0d/%0d, expected 65535/1",
-                       sw.number, x, y, g, value, flag));
+        fail($sformatf("swath %0d score (%0d,%0d) class %0d of dropped measured pixel %0d: got %0d/%0d, expected 65535/1",
+                       sw.number, x, y, sw.region_class[i], g, value, flag));
+      history = coef_hist[sw.region_class[i]];
+      if (history.known()) begin
+        history.candidates($realtime, READ_WINDOW * clk_period, index);
+        masks = 0;
+        foreach (index[k])
+          masks += history.changes[index[k]].entry[FLAG_MASK];
+        if (masks == index.size())
+          masked_drops++;
+        else if (masks == 0)
+          plain_drops++;
+      end
     end else begin
       region = sw.region_class[i];
       history = coef_hist[region];
@@ -379,11 +399,14 @@
           fail($sformatf("swath %0d score (%0d,%0d) class %0d: got %0d/%0d, expected %0d/%0d (T %0d R %0d, prediction %0d %0d)",
                          sw.number, x, y, region, value, flag, expected_value, expected_flag,
                          meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i]));
-        end else if (index.size() > 1) begin
-          window_scores++;
-          for (int k = index.size() - 1; k >= 1; k--)
-            if (index[k] == index[k - 1] + 1)
-              history.settle(matched[k - 1], matched[k], index[k], $realtime, READ_WINDOW * clk_period);
+        end else begin
+          count_mask_case(sw, history, index, matched, value, flag);
+          if (index.size() > 1) begin
+            window_scores++;
+            for (int k = index.size() - 1; k >= 1; k--)
+              if (index[k] == index[k - 1] + 1)
+                history.settle(matched[k - 1], matched[k], index[k], $realtime, READ_WINDOW * clk_period);
+          end
         end
       end
     end
@@ -397,6 +420,39 @@
     end
   endfunction
 
+  // A score counts as masked above its threshold only when every entry that it matched says so. A score read
+  // while its mask flips counts when it is above the threshold of an entry that it matched, so that its flag
+  // tells the masks apart.
+  function automatic void count_mask_case(bench_swath sw, coef_history history, int index[$], bit matched[$],
+                                          int value, bit flag);
+    logic [63:0] entry;
+    bit suppressed, over;
+    int masks;
+    suppressed = 1;
+    over = 0;
+    masks = 0;
+    foreach (index[k]) begin
+      entry = history.changes[index[k]].entry;
+      masks += entry[FLAG_MASK];
+      if (matched[k] && value > int'(entry[62:47]))
+        over = 1;
+      if (matched[k] && !(entry[FLAG_MASK] && value > int'(entry[62:47])))
+        suppressed = 0;
+    end
+    if (masks > 0 && masks < index.size() && over)
+      mask_window_scores++;
+    if (suppressed) begin
+      masked_over++;
+      sw.masked_over++;
+      if (value == SCORE_MAX)
+        masked_saturated++;
+    end
+    if (flag) begin
+      flagged++;
+      sw.flagged++;
+    end
+  endfunction
+
   function automatic void resolve_release(int edge_now, logic [255:0] out_data);
     int first;
     first = edge_now - 2;
@@ -1108,9 +1164,10 @@
 
 
 
-  task automatic setup_coefs(int classes[$], int noise);
+  // With mask_odd, every other class of the list has its flag masked
+  task automatic setup_coefs(int classes[$], int noise, bit mask_odd = 0);
     foreach (classes[k])
-      write_coef(classes[k], bench_lib::random_coef(noise));
+      write_coef(classes[k], bench_lib::random_coef(noise, mask_odd && k % 2 == 1));
   endtask
 
   // Core idle as HSTATUS may show it at time t: 0 running, 1 either, 2 idle
@@ -1427,7 +1484,7 @@
       while (classes.size() < 12)
         classes.push_back(int'($urandom_range(255, 0)));
     end
-    setup_coefs(classes, 2);
+    setup_coefs(classes, 2, 1);
     render_enable = 1;
     sensor_enable = 1;
     for (int s = 0; s < 3; s++) begin
@@ -1442,9 +1499,10 @@
       scratch = bench_lib::random_params(int'($urandom_range(5, 3)));
       write_params(scratch);
       if (s == 0) begin
+        // the first two classes swap their masks
         wait_transferred(sw, 600);
-        write_coef(classes[0], bench_lib::random_coef(2));
-        write_coef(classes[1], bench_lib::random_coef(2));
+        write_coef(classes[0], bench_lib::random_coef(2, 1));
+        write_coef(classes[1], bench_lib::random_coef(2, 0));
       end
     end
   endtask
@@ -1575,12 +1633,13 @@
     verify_staging("staging after core reset");
     wait_set_free(0, "after core reset");
 
-    // low half before a core reset, high half after: the whole new entry
-    write_coef(5, bench_lib::random_coef(2));
+    // low half before a core reset, high half after: the whole new entry. Entries 5 to 7 gain the flag mask,
+    // which must outlive the later resets like the rest of the table.
+    write_coef(5, bench_lib::random_coef(2, 1));
     begin
       logic [63:0] entry;
       ahb_op low, high;
-      entry = bench_lib::random_coef(2);
+      entry = bench_lib::random_coef(2, 1);
       low = new(1, COEF + 16'(8 * 6), entry[31:0]);
       ahb_do(low);
       bench_lib::check_resp(low, EXPECT_OKAY, "coefficient low half");
@@ -1597,7 +1656,7 @@
       coef_high_outcome(high, 6, EXPECT_OKAY, "coefficient high half after a core reset");
 
       // core reset while the high half waits: old or new entry, whole
-      entry = bench_lib::random_coef(2);
+      entry = bench_lib::random_coef(2, 1);
       low = new(1, COEF + 16'(8 * 7), entry[31:0]);
       ahb_do(low);
       coef_low_valid = 1'b1;
@@ -2026,7 +2085,7 @@
     write_coef(0, bench_lib::make_coef(16383, 16383, -8192, 0, 65535));
     write_coef(1, bench_lib::make_coef(16383, 16383, -8192, 31, 18));
     write_coef(2, bench_lib::make_coef(16383, 16383, -8192, 20, 40878));
-    write_coef(3, bench_lib::make_coef(0, 0, 8191, 0, 0));
+    write_coef(3, bench_lib::make_coef(0, 0, 8191, 0, 0, 1));
     write_coef(4, bench_lib::make_coef(1, 0, 0, 0, 100));
     write_coef(5, bench_lib::make_coef(16383, 0, 0, 15, 1000));
     write_coef(6, bench_lib::make_coef(0, 16383, -8192, 10, 0));
@@ -2203,7 +2262,7 @@
     real rise;
     set_stream_steady();
     load_bank_set(3);
-    setup_coefs(pool8, 2);
+    setup_coefs(pool8, 2, 1);
     random_swath(3, 3, pool8, 2, MEAS_NEAR, first);
     request(3, first);
     random_swath(3, 3, pool8, 2, MEAS_NEAR, second);
@@ -2212,6 +2271,11 @@
     // dropped pixels: interior, column 510, first of a line, a run of three, the last of the swath
     burst_at = '{298, 508, 1022, 1300, 1533};
     burst_lengths = '{3, 3, 3, 5, 3};
+
+    // bursts alternate between masked class 5 and unmasked class 2
+    foreach (burst_at[k])
+      for (int g = burst_at[k]; g < burst_at[k] + burst_lengths[k]; g++)
+        first.region_class[g] = (k % 2 == 0) ? 5 : 2;
     render_enable = 1;
     sensor_enable = 1;
     wait_transferred(first, first.pixels());
@@ -2263,14 +2327,20 @@
     sensor_enable = 1;
     wait_scored(first, 400);
 
-    // each rewrite changes both halves, so a torn entry cannot match either side
+    // Each rewrite flips the mask. Every fifth flips the mask alone, and the others change both halves too,
+    // so that a torn entry cannot match either side.
     for (int k = 0; k < 40; k++) begin
       int region;
       region = k % 4;
       previous = coef_hist[region].changes[coef_hist[region].changes.size() - 1].entry;
-      do
-        entry = bench_lib::random_coef(2);
-      while (entry[13:0] == previous[13:0] || entry[46:42] == previous[46:42]);
+      if (k % 5 == 4) begin
+        entry = previous;
+      end else begin
+        do
+          entry = bench_lib::random_coef(2);
+        while (entry[13:0] == previous[13:0] || entry[46:42] == previous[46:42]);
+      end
+      entry[FLAG_MASK] = !previous[FLAG_MASK];
       write_coef(region, entry);
       repeat ($urandom_range(60, 5)) @(posedge hclk);
     end
@@ -2305,6 +2375,7 @@
   task automatic finish_run();
     bit open;
     real cycles_per_pixel, worst;
+    int side_by_side;
     bench_swath sw;
     forever begin
       open = 0;
@@ -2352,6 +2423,26 @@
     end
     if (scores_seen == 0)
       fail("no score checked");
+
+    // flag mask
+    side_by_side = 0;
+    foreach (all_swaths[k])
+      if (all_swaths[k].masked_over > 0 && all_swaths[k].flagged > 0)
+        side_by_side++;
+    $display("flag mask: %0d scores above the threshold with the flag masked (%0d of them at 65535), %0d flagged, %0d swaths with both",
+             masked_over, masked_saturated, flagged, side_by_side);
+    $display("flag mask: dropped measured pixels %0d in masked and %0d in unmasked classes, %0d scores above the threshold with either mask possible",
+             masked_drops, plain_drops, mask_window_scores);
+    if (test_name inside {"random", "core_reset", "overrun", "coef_rewrite"} && masked_over == 0)
+      fail("no score above its threshold in a masked class");
+    if (test_name == "random" && side_by_side == 0)
+      fail("no swath with both a masked score above its threshold and a flagged score");
+    if (test_name == "overrun" && (masked_drops == 0 || plain_drops == 0))
+      fail("overrun did not drop measured pixels in both masked and unmasked classes");
+    if (test_name == "coef_rewrite" && mask_window_scores == 0)
+      fail("no score above its threshold read while its mask was being flipped");
+    if (test_name == "extremes" && masked_saturated == 0)
+      fail("no saturated score in a masked class");
     $display("core-idle bit checked low %0d times, high %0d times", idle_checks[0], idle_checks[2]);
     if (test_name inside {"switch", "ahb", "overrun"} && (idle_checks[0] == 0 || idle_checks[2] == 0))
       fail("core-idle bit not checked both while running and idle");
--- a/tb/ddc_bench_pkg.sv
+++ b/tb/ddc_bench_pkg.sv
@@ -21,6 +21,9 @@
   localparam logic [15:0] COEF = 16'h2000;
   localparam logic [15:0] BANK = 16'h4000;
 
+  // Coefficient entry fields
+  localparam int FLAG_MASK = 63;
+
   // Schedule and checking limits
   localparam int SLOT = 8;
   localparam int FLUSH_SLOTS = 1026;
@@ -116,6 +119,8 @@
     longint present_edge[];
     int transferred;
     int scored;
+    int masked_over;
+    int flagged;
     bit aborted;
     real t_request;
     real t_last_transfer;
@@ -137,6 +142,8 @@
       meas_style = 0;
       transferred = 0;
       scored = 0;
+      masked_over = 0;
+      flagged = 0;
       aborted = 0;
       t_last_transfer = 0.0;
       hold_certain_until = NEVER;
@@ -351,7 +358,7 @@
     endfunction
 
 
-    static function logic [63:0] make_coef(int a, int b, int c, int shift, int threshold);
+    static function logic [63:0] make_coef(int a, int b, int c, int shift, int threshold, bit mask = 0);
       logic [63:0] entry;
       entry = '0;
       entry[13:0] = 14'(a);
@@ -359,6 +366,7 @@
       entry[41:28] = 14'(c);
       entry[46:42] = 5'(shift);
       entry[62:47] = 16'(threshold);
+      entry[FLAG_MASK] = mask;
       return entry;
     endfunction
 
@@ -379,7 +387,7 @@
     endfunction
 
 
-    static function logic [63:0] random_coef(int noise);
+    static function logic [63:0] random_coef(int noise, bit mask = 0);
       int a, b, c, spread, shift, threshold;
       a = int'($urandom_range(16383, 0));
       b = int'($urandom_range(16383, 0));
@@ -388,7 +396,7 @@
       shift = clamp_shift(floor_log2(longint'(a + b + (c < 0 ? -c : c) + 1) * spread * spread) - 14 +
                           int'($urandom_range(4, 0)) - 2);
       threshold = int'($urandom_range(65535, 0)) >> $urandom_range(8, 0);
-      return make_coef(a, b, c, shift, threshold);
+      return make_coef(a, b, c, shift, threshold, mask);
     endfunction
 
 
