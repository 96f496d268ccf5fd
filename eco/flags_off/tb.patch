--- a/tb/caiman_ddc_tb.sv
+++ b/tb/caiman_ddc_tb.sv
@@ -145,6 +145,13 @@
   int plain_drops = 0;
   int mask_window_scores = 0;
 
+  // FLAGS_OFF cases seen
+  flags_off_history flags_history = new();
+  int flags_hidden = 0;
+  int flags_off_drops = 0;
+  int flags_on_drops = 0;
+  int flags_window_scores = 0;
+
   // Host shadows
   ddc_params staging = new();
   logic [575:0] bank_shadow[8][8];
@@ -214,6 +221,7 @@
       end
     epoch_next_base = 0;
     staging.clear();
+    flags_history.add_reset(now);
     if (outputs_armed)
       fork
         begin
@@ -318,8 +326,11 @@
     int expected_value;
     bit expected_flag;
     coef_history history;
-    int any_match;
     int masks;
+    bit offs[$];
+    int off_changes[$];
+    bit [1:0] allowed, fits;
+    bit hit;
 
     if (skip_aborted(score_swath) != score_swath) begin
       score_swath = skip_aborted(score_swath);
@@ -359,14 +370,27 @@
       end
     end
 
-    // expected value
+    // expected value, under each FLAGS_OFF setting that the score may carry
     g = int'(sw.base) + i;
+    flags_history.candidates($realtime - clk_period, $realtime, offs, off_changes);
+    allowed = '0;
+    foreach (offs[k])
+      allowed[offs[k]] = 1'b1;
+    fits = '0;
     if (g >= meas_drop.size()) begin
       fail($sformatf("swath %0d score (%0d,%0d) for measured pixel %0d that never arrived", sw.number, x, y, g));
     end else if (meas_drop[g]) begin
-      if (value != SCORE_MAX || flag != 1'b1)
-        fail($sformatf("swath %0d score (%0d,%0d) class %0d of dropped measured pixel %0d: got %0d/%0d, expected 65535/1",
-                       sw.number, x, y, sw.region_class[i], g, value, flag));
+      for (int v = 0; v < 2; v++) begin
+        dropped_score(v[0], expected_value, expected_flag);
+        fits[v] = expected_value == value && expected_flag == flag;
+      end
+      if ((fits & allowed) == 0)
+        fail($sformatf("swath %0d score (%0d,%0d) class %0d of dropped measured pixel %0d: got %0d/%0d, expected 65535/%s",
+                       sw.number, x, y, sw.region_class[i], g, value, flag, flags_text({allowed[0], allowed[1]})));
+      else if (flag)
+        flags_on_drops++;
+      else
+        flags_off_drops++;
       history = coef_hist[sw.region_class[i]];
       if (history.known()) begin
         history.candidates($realtime, READ_WINDOW * clk_period, index);
@@ -385,21 +409,27 @@
         fail($sformatf("bench left coefficient entry %0d unwritten", region));
       end else begin
         history.candidates($realtime, READ_WINDOW * clk_period, index);
-        any_match = 0;
         foreach (index[k]) begin
-          score_pixel(meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i], history.changes[index[k]].entry,
-                      expected_value, expected_flag);
-          matched.push_back(expected_value == value && expected_flag == flag);
-          if (expected_value == value && expected_flag == flag)
-            any_match = 1;
+          hit = 0;
+          for (int v = 0; v < 2; v++) begin
+            score_pixel(meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i], history.changes[index[k]].entry,
+                        expected_value, expected_flag, v[0]);
+            if (expected_value == value && expected_flag == flag) begin
+              fits[v] = 1'b1;
+              hit |= allowed[v];
+            end
+          end
+          matched.push_back(hit);
         end
-        if (!any_match) begin
+        if ((fits & allowed) == 0) begin
           score_pixel(meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i],
-                      history.changes[index[index.size() - 1]].entry, expected_value, expected_flag);
-          fail($sformatf("swath %0d score (%0d,%0d) class %0d: got %0d/%0d, expected %0d/%0d (T %0d R %0d, prediction %0d %0d)",
+                      history.changes[index[index.size() - 1]].entry, expected_value, expected_flag, offs[offs.size() - 1]);
+          fail($sformatf("swath %0d score (%0d,%0d) class %0d: got %0d/%0d, expected %0d/%0d (T %0d R %0d, prediction %0d %0d, FLAGS_OFF %s)",
                          sw.number, x, y, region, value, flag, expected_value, expected_flag,
-                         meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i]));
+                         meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i], flags_text(allowed)));
         end else begin
+          if (fits == 2'b10)
+            flags_hidden++;
           count_mask_case(sw, history, index, matched, value, flag);
           if (index.size() > 1) begin
             window_scores++;
@@ -411,6 +441,12 @@
       end
     end
 
+    // a score that tells the settings apart while a write is open shows the change to every later score
+    if (allowed == 2'b11 && (fits == 2'b01 || fits == 2'b10)) begin
+      flags_window_scores++;
+      flags_history.show(fits[1], offs, off_changes, $realtime);
+    end
+
     sw.scored++;
     score_index++;
     if (score_index == n) begin
@@ -420,6 +456,15 @@
     end
   endfunction
 
+  function automatic string flags_text(bit [1:0] settings);
+    case (settings)
+      2'b01: return "0";
+      2'b10: return "1";
+      2'b11: return "0 or 1";
+      default: return "none";
+    endcase
+  endfunction
+
   // A score counts as masked above its threshold only when every entry that it matched says so. A score read
   // while its mask flips counts when it is above the threshold of an entry that it matched, so that its flag
   // tells the masks apart.
@@ -947,6 +992,7 @@
         end
         data_op = address_op;
         if (data_op != null) begin
+          data_op.t_data = $realtime;
           ahb_hwdata <= data_op.wdata;
           data_is_other <= !data_op.sel;
           if (!data_op.sel) begin
@@ -1100,9 +1146,69 @@
     ahb_op op = new(0, addr);
     ahb_do(op);
     bench_lib::check_resp(op, answer, what);
+    check_flags_off_read(op, what);
     data = op.rdata;
   endtask
 
+  // FLAGS_OFF writes join the history when they are queued, because scores may carry them from the first wait
+  // state on, before the answer is known
+  function automatic flags_off_change issue_core_status(ahb_op op);
+    ahb_queue.push_back(op);
+    return flags_history.add_write(op);
+  endfunction
+
+  // A write refused because a core reset met it may have landed before the reset, which clears the bit anyway.
+  // Any other refusal changes nothing. A write cut off by a fabric reset stays open until a read tells.
+  function automatic void core_status_outcome(ahb_op op, flags_off_change change, int answer, string what);
+    if (op.aborted)
+      return;
+    bench_lib::check_resp(op, answer, what);
+    if (!op.resp)
+      change.t_sure = op.t_done;
+    else if (t_core_fall < op.t_data || t_core_fall > op.t_done)
+      flags_history.remove(change);
+  endfunction
+
+  task automatic write_core_status(logic [31:0] data, int answer, string what);
+    ahb_op op = new(1, CORE_STATUS, data);
+    flags_off_change change;
+    change = issue_core_status(op);
+    while (!op.done)
+      @(posedge hclk);
+    core_status_outcome(op, change, answer, what);
+  endtask
+
+  // The read returns a setting that the core may have held while the read waited
+  function automatic void check_flags_off_read(ahb_op op, string what);
+    bit offs[$];
+    int which[$];
+    bit [1:0] allowed;
+    if (op.write || op.resp || op.aborted || op.addr != CORE_STATUS || !op.trans[1] || !op.sel)
+      return;
+    flags_history.candidates(op.t_data, op.t_done, offs, which);
+    allowed = '0;
+    foreach (offs[k])
+      allowed[offs[k]] = 1'b1;
+    if (!allowed[op.rdata[FLAGS_OFF]])
+      fail($sformatf("%s: CORE_STATUS 0x%08h, FLAGS_OFF expected %s", what, op.rdata, flags_text(allowed)));
+  endfunction
+
+  // A write cut off by a fabric reset was completed or never started, as a later read shows
+  function automatic void settle_cut_write(flags_off_change change, ahb_op read, string what);
+    if (read.resp || read.aborted) begin
+      fail($sformatf("%s: no CORE_STATUS read to settle the cut-off write", what));
+      return;
+    end
+    if (read.rdata[FLAGS_OFF] == change.value) begin
+      change.t_sure = read.t_done;
+    end else begin
+      if (change.shown)
+        fail($sformatf("%s: scores carried FLAGS_OFF %0d, but the bit reads back %0d", what, change.value,
+                       read.rdata[FLAGS_OFF]));
+      flags_history.remove(change);
+    end
+  endfunction
+
   task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
     read_expect(addr, EXPECT_OKAY, "register read", data);
   endtask
@@ -1311,8 +1417,9 @@
   endtask
 
   // Swath request; the swath joins the stream when the request is answered OKAY
-  task automatic request_swath(int set, bench_swath sw, int answer, output bit accepted);
-    ahb_op op = new(1, SWATH_REQUEST, 32'(set));
+  task automatic request_swath(int set, bench_swath sw, int answer, output bit accepted,
+                               input logic [31:0] unused_bits = '0);
+    ahb_op op = new(1, SWATH_REQUEST, {unused_bits[31:3], 3'(set)});
     request_in_flight = 1'b1;
     ahb_do(op);
     bench_lib::check_resp(op, answer, "swath request");
@@ -1628,6 +1735,7 @@
         fail($sformatf("clk register refused %0d hclk cycles after the core reset", ops[k].addr_edge - rise_edge));
       if (!ops[k].resp && (ops[k].rdata[3] || ops[k].rdata[7] || !ops[k].rdata[8]))
         fail($sformatf("CORE_STATUS 0x%08h after the core reset, expected idle with no swath", ops[k].rdata));
+      check_flags_off_read(ops[k], "CORE_STATUS after the core reset");
     end
     wait_core_live();
     verify_staging("staging after core reset");
@@ -1900,12 +2008,14 @@
     ops.push_back(mk_op(0, BANK));
     ops.push_back(mk_op(0, BANK + 16'h11fc));
     ops.push_back(mk_op(1, HSTATUS, 0));
-    ops.push_back(mk_op(1, CORE_STATUS, 0));
     ops.push_back(mk_op(1, SETS_IN_USE, 0));
     ahb_run(ops);
     foreach (ops[k])
       bench_lib::check_resp(ops[k], EXPECT_ERROR, "unmapped or wrong direction");
 
+    // CORE_STATUS takes writes from release 1.4 on
+    write_core_status(32'h0, EXPECT_OKAY, "CORE_STATUS write");
+
     // SWATH_LINES under 3 refused and unchanged
     write_expect(SWATH_LINES, 7, EXPECT_OKAY, "SWATH_LINES 7");
     write_expect(SWATH_LINES, 2, EXPECT_ERROR, "SWATH_LINES 2");
@@ -2370,13 +2480,571 @@
     request(5, second);
   endtask
 
+  // Runs of release 1.4: FLAGS_OFF
+
+  // Thresholds of 0 to 3, so that nearly every kept pixel would flag
+  task automatic setup_flagging_coefs(int classes[$], int noise, bit mask_odd = 0);
+    logic [63:0] entry;
+    foreach (classes[k]) begin
+      entry = bench_lib::random_coef(noise, mask_odd && k % 2 == 1);
+      entry[62:47] = 16'($urandom_range(3, 0));
+      write_coef(classes[k], entry);
+    end
+  endtask
+
+  // The slave ignores transfers for three hclk edges after hresetn rises, so the host waits four
+  task automatic pulse_fabric_reset();
+    @(posedge hclk);
+    #(0.6);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(0.3);
+    hresetn = 1'b1;
+    repeat (4) @(posedge hclk);
+  endtask
+
+  task automatic test_flags_off_boundary();
+    bench_swath first;
+    int classes[$] = '{0, 1, 2, 3, 4};
+    int at[$] = '{150, 420, 700, 980, 1250, 1500, 1800, 2100, 2400};
+    bit settings[$] = '{1, 0, 1, 0, 0, 1, 0, 1, 0};
+    ahb_op pair[$];
+    flags_off_change changes[$];
+    set_stream_steady();
+    load_bank_set(2);
+    setup_flagging_coefs(classes, 4, 1);
+    random_swath(2, 5, classes, 4, MEAS_NEAR, first);
+    request(2, first);
+
+    // dropped pixels under both settings, three of them leaving about when a write is answered
+    burst_at = '{300, 560, 850, 1100, 1253, 1350, 1503, 1650, 1950, 2403};
+    burst_lengths = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
+    render_enable = 1;
+    sensor_enable = 1;
+
+    // writes of random words with bit 11 clear, at a random hclk phase
+    foreach (at[k]) begin
+      wait_scored(first, at[k]);
+      repeat ($urandom_range(5, 0)) @(posedge hclk);
+      if (at[k] == 1250) begin
+        // set and clear back to back: the bridge takes them in order
+        pair.push_back(mk_op(1, CORE_STATUS, ($urandom & 32'hffff_f3ff) | 32'h0000_0400));
+        pair.push_back(mk_op(1, CORE_STATUS, $urandom & 32'hffff_f3ff));
+        foreach (pair[m])
+          changes.push_back(issue_core_status(pair[m]));
+        foreach (pair[m])
+          while (!pair[m].done)
+            @(posedge hclk);
+        foreach (pair[m])
+          core_status_outcome(pair[m], changes[m], EXPECT_OKAY, "FLAGS_OFF write, back to back");
+      end else begin
+        write_core_status(($urandom & 32'hffff_f3ff) | {21'd0, settings[k], 10'd0}, EXPECT_OKAY,
+                          "FLAGS_OFF write in mid-swath");
+      end
+    end
+  endtask
+
+  task automatic test_flags_off_readback();
+    bench_swath first, second;
+    logic [31:0] idle_status, status, value, expected;
+    logic [31:0] words[$];
+    bit setting;
+    ahb_op op, ops[$];
+    flags_off_change changes[$];
+    set_stream_steady();
+    load_bank_set(0);
+    load_bank_set(4);
+    setup_flagging_coefs(pool8, 2);
+
+    // Idle core. A word with bit 11 clear sets the bit to its bit 10 and leaves the status bits, and one with
+    // bit 11 set is refused and changes nothing, whichever the bit was.
+    read_reg(CORE_STATUS, idle_status);
+    if (idle_status[FLAGS_OFF] || idle_status[3] || idle_status[7] || !idle_status[8] || idle_status[9])
+      fail($sformatf("CORE_STATUS 0x%08h at idle, expected idle with FLAGS_OFF 0", idle_status));
+    words = '{32'hffff_f7ff, 32'hffff_ffff, 32'hffff_fbff, 32'h0000_0c00, 32'hffff_f3ff, 32'h0000_0800,
+              32'hffff_ffff, 32'h0000_0400, 32'hffff_fbff, 32'h0000_0000, ($urandom & 32'hffff_f3ff) | 32'h0000_0400,
+              $urandom | 32'h0000_0800, $urandom & 32'hffff_f3ff};
+    setting = 0;
+    foreach (words[k]) begin
+      write_core_status(words[k], words[k][11] ? EXPECT_ERROR : EXPECT_OKAY, "CORE_STATUS write at idle");
+      if (!words[k][11])
+        setting = words[k][FLAGS_OFF];
+      read_reg(CORE_STATUS, value);
+      expected = idle_status;
+      expected[FLAGS_OFF] = setting;
+      if (value !== expected)
+        fail($sformatf("CORE_STATUS reads 0x%08h after writing 0x%08h, expected 0x%08h", value, words[k], expected));
+    end
+
+    // refused, IDLE, BUSY and another slave's transfers leave the bit set
+    write_core_status(32'h0000_0400, EXPECT_OKAY, "FLAGS_OFF set");
+    ops.delete();
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        op = new(1, CORE_STATUS, 32'h0);
+        op.size = 3'(size);
+        ops.push_back(op);
+      end
+    ops.push_back(mk_op(1, CORE_STATUS + 2, 32'h0));
+    ahb_run(ops);
+    foreach (ops[k])
+      bench_lib::check_resp(ops[k], EXPECT_ERROR, "CORE_STATUS write of a wrong size or alignment");
+    ops.delete();
+    op = new(1, CORE_STATUS, 32'h0);
+    op.trans = 2'b00;
+    ops.push_back(op);
+    op = new(1, CORE_STATUS, 32'h0);
+    op.trans = 2'b01;
+    ops.push_back(op);
+    op = new(1, CORE_STATUS, 32'h0);
+    op.sel = 0;
+    ops.push_back(op);
+    ahb_run(ops);
+    read_reg(CORE_STATUS, value);
+    if (!value[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS 0x%08h: FLAGS_OFF cleared by a refused or idle transfer", value));
+    check_error_status("after CORE_STATUS writes");
+    verify_staging("staging after CORE_STATUS writes");
+    read_reg(SWATH_REQUEST, value);
+    if (value[8])
+      fail($sformatf("SWATH_REQUEST 0x%08h: a CORE_STATUS write requested a swath", value));
+    write_core_status(32'h0, EXPECT_OKAY, "FLAGS_OFF clear");
+
+    // running and pending swaths, render stopped in line 1 so that the status holds still
+    random_swath(0, 3, pool8, 2, MEAS_NEAR, first);
+    request(0, first);
+    random_swath(4, 3, pool8, 2, MEAS_NEAR, second);
+    request(4, second);
+    render_enable = 1;
+    sensor_enable = 1;
+    wait_transferred(first, LINE_PIXELS + 40);
+    render_pause = 1;
+    repeat (40) @(posedge clk);
+    read_reg(CORE_STATUS, status);
+    if (status[2:0] != 3'd0 || !status[3] || status[6:4] != 3'd4 || !status[7] || status[8] || status[9] ||
+        status[FLAGS_OFF] || status[31:16] != 16'd1)
+      fail($sformatf("CORE_STATUS 0x%08h, expected set 0 active in line 1, set 4 pending, FLAGS_OFF 0", status));
+    words = '{32'hffff_f7ff, 32'hffff_fbff, 32'hffff_f3ff, 32'hffff_ffff, 32'h0000_0400};
+    setting = 0;
+    foreach (words[k]) begin
+      write_core_status(words[k], words[k][11] ? EXPECT_ERROR : EXPECT_OKAY, "CORE_STATUS write with a swath running");
+      if (!words[k][11])
+        setting = words[k][FLAGS_OFF];
+      read_reg(CORE_STATUS, value);
+      expected = status;
+      expected[FLAGS_OFF] = setting;
+      if (value !== expected)
+        fail($sformatf("CORE_STATUS reads 0x%08h after writing 0x%08h, expected 0x%08h", value, words[k], expected));
+    end
+    read_reg(SWATH_REQUEST, value);
+    if (value[2:0] != 3'd4 || !value[8])
+      fail($sformatf("SWATH_REQUEST 0x%08h after CORE_STATUS writes, expected set 4 pending", value));
+    read_reg(SETS_IN_USE, value);
+    if (value != 32'h11)
+      fail($sformatf("SETS_IN_USE 0x%08h after CORE_STATUS writes, expected 0x11", value));
+    render_pause = 0;
+
+    // writes and reads back to back: each read sees the write before it
+    wait_scored(first, 200);
+    ops.delete();
+    changes.delete();
+    ops.push_back(mk_op(1, CORE_STATUS, 32'h0));
+    ops.push_back(mk_op(0, CORE_STATUS));
+    ops.push_back(mk_op(1, CORE_STATUS, 32'h0000_0400));
+    ops.push_back(mk_op(0, CORE_STATUS));
+    changes.push_back(flags_history.add_write(ops[0]));
+    changes.push_back(flags_history.add_write(ops[2]));
+    ahb_run(ops);
+    core_status_outcome(ops[0], changes[0], EXPECT_OKAY, "FLAGS_OFF clear, back to back");
+    core_status_outcome(ops[2], changes[1], EXPECT_OKAY, "FLAGS_OFF set, back to back");
+    bench_lib::check_resp(ops[1], EXPECT_OKAY, "CORE_STATUS read, back to back");
+    bench_lib::check_resp(ops[3], EXPECT_OKAY, "CORE_STATUS read, back to back");
+    if (ops[1].rdata[FLAGS_OFF] || !ops[3].rdata[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS reads 0x%08h and 0x%08h back to back with the writes, expected FLAGS_OFF 0 then 1",
+                     ops[1].rdata, ops[3].rdata));
+
+    // flags back on for the pending swath
+    wait_scored(second, 300);
+    write_core_status(32'h0, EXPECT_OKAY, "FLAGS_OFF clear");
+  endtask
+
+  task automatic test_flags_off_core_reset();
+    bench_swath first, second;
+    logic [31:0] value;
+    ahb_op op;
+    flags_off_change change;
+    int hidden;
+    set_stream_random();
+    render_gap_pct = 2;
+    sensor_pause_pm = 0;
+    sensor_bypass_pm = 0;
+    load_bank_set(0);
+    setup_flagging_coefs(pool8, 2);
+    random_swath(0, 4, pool8, 2, MEAS_NEAR, first);
+    request(0, first);
+    render_enable = 1;
+    sensor_enable = 1;
+
+    // flags off in mid-swath, then a core reset
+    wait_scored(first, 100);
+    write_core_status(32'h0000_0400, EXPECT_OKAY, "FLAGS_OFF set");
+    wait_scored(first, 400);
+    if (flags_hidden == 0)
+      fail("no score unflagged by FLAGS_OFF before the core reset");
+    assert_core_reset();
+    repeat (6) @(posedge hclk);
+    write_core_status(32'h0000_0400, EXPECT_ERROR, "FLAGS_OFF write during the core reset");
+    #(20.0);
+    release_core_reset();
+    wait_core_live();
+    repeat (6) @(posedge hclk);
+    read_reg(CORE_STATUS, value);
+    if (value[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS 0x%08h: FLAGS_OFF survived the core reset", value));
+    wait_set_free(0, "after core reset");
+
+    // a write in flight at a core reset: the reset clears the bit whatever the answer
+    op = new(1, CORE_STATUS, 32'h0000_0400);
+    change = issue_core_status(op);
+    while (op.waits < 1 && !op.done)
+      @(posedge hclk);
+    assert_core_reset();
+    while (!op.done)
+      @(posedge hclk);
+    note($sformatf("FLAGS_OFF write in flight at the core reset answered %s", bench_lib::resp_name(op.resp)));
+    core_status_outcome(op, change, EXPECT_ERROR, "FLAGS_OFF write in flight at the core reset");
+    #(30.0);
+    release_core_reset();
+    wait_core_live();
+    repeat (6) @(posedge hclk);
+    read_reg(CORE_STATUS, value);
+    if (value[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS 0x%08h: FLAGS_OFF set after a core reset met its write", value));
+    wait_set_free(0, "after the second core reset");
+
+    // the next swath flags as in release 1.3, dropped pixels included
+    set_stream_steady();
+    hidden = flags_hidden;
+    random_swath(0, 3, pool8, 2, MEAS_NEAR, second);
+    burst_at = '{400, 1000};
+    burst_lengths = '{3, 3};
+    request(0, second);
+    wait_scored(second, second.pixels());
+    if (second.flagged == 0)
+      fail("no flagged score in the swath after the core reset");
+    if (flags_hidden != hidden)
+      fail("scores unflagged by FLAGS_OFF after the core reset");
+    if (flags_on_drops == 0)
+      fail("no flagged dropped pixel after the core reset");
+  endtask
+
+  task automatic test_flags_off_fabric_reset();
+    bench_swath first;
+    logic [31:0] value;
+    ahb_op op, read;
+    flags_off_change change;
+    int hidden, flagged_before;
+    string outcome;
+    set_stream_random();
+    render_gap_pct = 2;
+    sensor_pause_pm = 0;
+    sensor_bypass_pm = 0;
+    load_bank_set(1);
+    setup_flagging_coefs(pool8, 2);
+    random_swath(1, 5, pool8, 2, MEAS_NEAR, first);
+    request(1, first);
+    render_enable = 1;
+    sensor_enable = 1;
+
+    // flags off, then a fabric reset in mid-swath: the bit and the swath go on
+    wait_scored(first, 100);
+    write_core_status(32'h0000_0400, EXPECT_OKAY, "FLAGS_OFF set");
+    wait_scored(first, 300);
+    hidden = flags_hidden;
+    pulse_fabric_reset();
+    wait_mask_valid("after fabric reset");
+    if (flags_hidden == hidden)
+      fail("no score unflagged by FLAGS_OFF through the fabric reset");
+    read_reg(CORE_STATUS, value);
+    if (!value[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS 0x%08h: FLAGS_OFF lost in the fabric reset", value));
+    hidden = flags_hidden;
+    wait_scored(first, 700);
+    if (flags_hidden == hidden)
+      fail("no score unflagged by FLAGS_OFF after the fabric reset");
+
+    // a clearing write cut off by a fabric reset: completed or not started, and the scores agree
+    op = new(1, CORE_STATUS, 32'h0);
+    change = issue_core_status(op);
+    while (op.waits < 2 && !op.done)
+      @(posedge hclk);
+    #(0.6);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(0.3);
+    hresetn = 1'b1;
+    repeat (4) @(posedge hclk);
+    if (!op.aborted)
+      core_status_outcome(op, change, EXPECT_OKAY, "FLAGS_OFF clear before the fabric reset");
+    wait_mask_valid("second fabric reset");
+    read = new(0, CORE_STATUS);
+    ahb_do(read);
+    bench_lib::check_resp(read, EXPECT_OKAY, "CORE_STATUS read after the fabric reset");
+    check_flags_off_read(read, "CORE_STATUS read after the fabric reset");
+    if (op.aborted) begin
+      outcome = "completed";
+      if (read.rdata[FLAGS_OFF])
+        outcome = "not started";
+      note($sformatf("FLAGS_OFF clear cut off by the fabric reset after %0d wait states: %s", op.waits, outcome));
+      settle_cut_write(change, read, "FLAGS_OFF clear cut off by the fabric reset");
+    end
+
+    // flags back on for the rest of the swath
+    write_core_status(32'h0, EXPECT_OKAY, "FLAGS_OFF clear");
+    flagged_before = first.flagged;
+    wait_scored(first, first.pixels());
+    if (first.flagged == flagged_before)
+      fail("no flagged score after FLAGS_OFF was cleared");
+  endtask
+
+  // A CORE_STATUS read sampled at the k-th hclk edge after the release of each reset. After rst_n it may be
+  // refused for four hclk cycles and then reads 0. After hresetn the slave ignores a transfer until its own
+  // reset has gone, three hclk edges at most, and then the read waits behind the SETS_IN_USE read.
+  task automatic test_flags_off_first_access();
+    bench_swath first;
+    logic [31:0] value;
+    ahb_op op, ops[$];
+    real since;
+    set_stream_steady();
+
+    for (int k = 1; k <= 6; k++) begin
+      write_core_status(32'h0000_0400, EXPECT_OKAY, "FLAGS_OFF set");
+      assert_core_reset();
+      repeat (8) @(posedge hclk);
+      #(0.1);
+      op = new(0, CORE_STATUS);
+      if (k == 1)
+        ahb_queue.push_back(op);
+      @(posedge hclk);
+      #(1.0);
+      rst_n = 1'b1;
+      if (k > 1) begin
+        repeat (k - 2) @(posedge hclk);
+        if (k > 2)
+          #(0.1);
+        ahb_queue.push_back(op);
+      end
+      while (!op.done)
+        @(posedge hclk);
+      since = op.t_data - t_core_rise;
+      note($sformatf("CORE_STATUS read sampled %0.2f ns (edge %0d) after rst_n rose: %s, %0d wait states, 0x%08h",
+                     since, k, bench_lib::resp_name(op.resp), op.waits, op.rdata));
+      if (op.resp && since > 4 * hclk_period)
+        fail($sformatf("CORE_STATUS read refused %0.2f ns after rst_n rose, past four hclk cycles", since));
+      if (!op.resp && op.rdata[FLAGS_OFF])
+        fail($sformatf("first CORE_STATUS read after rst_n rose gives 0x%08h, expected FLAGS_OFF 0", op.rdata));
+      check_flags_off_read(op, "first CORE_STATUS read after the core reset");
+      wait_core_live();
+      repeat (4) @(posedge hclk);
+      read_reg(CORE_STATUS, value);
+      if (value[FLAGS_OFF])
+        fail($sformatf("CORE_STATUS 0x%08h after the core reset, expected FLAGS_OFF 0", value));
+    end
+
+    write_core_status(32'h0000_0400, EXPECT_OKAY, "FLAGS_OFF set");
+    for (int k = 2; k <= 6; k++) begin
+      @(posedge hclk);
+      #(0.6);
+      hresetn = 1'b0;
+      repeat (3) @(posedge hclk);
+      #(1.0);
+      hresetn = 1'b1;
+      if (k > 2) begin
+        repeat (k - 2) @(posedge hclk);
+        #(0.1);
+      end
+      ops.delete();
+      ops.push_back(mk_op(0, CORE_STATUS));
+      ops.push_back(mk_op(0, HSTATUS));
+      ahb_run(ops);
+      since = ops[0].t_data - t_fabric_rise;
+      note($sformatf("CORE_STATUS read sampled %0.2f ns (edge %0d) after hresetn rose: %s, %0d wait states, 0x%08h; HSTATUS next 0x%08h",
+                     since, k, bench_lib::resp_name(ops[0].resp), ops[0].waits, ops[0].rdata, ops[1].rdata));
+      if (!ops[0].resp && ops[0].waits == 0) begin
+        if (since > 3 * hclk_period)
+          fail($sformatf("CORE_STATUS read ignored %0.2f ns after hresetn rose", since));
+      end else begin
+        bench_lib::check_resp(ops[0], EXPECT_OKAY, "CORE_STATUS read after the fabric reset");
+        check_flags_off_read(ops[0], "CORE_STATUS read after the fabric reset");
+        if (!ops[0].resp && !ops[0].rdata[FLAGS_OFF])
+          fail($sformatf("CORE_STATUS 0x%08h after the fabric reset, expected the kept FLAGS_OFF 1", ops[0].rdata));
+        if (!ops[1].rdata[8])
+          fail($sformatf("CORE_STATUS read answered before the SETS_IN_USE read after the fabric reset (HSTATUS 0x%08h)",
+                         ops[1].rdata));
+      end
+      wait_mask_valid("after fabric reset");
+    end
+    read_reg(CORE_STATUS, value);
+    if (!value[FLAGS_OFF])
+      fail($sformatf("CORE_STATUS 0x%08h after the fabric resets, expected FLAGS_OFF 1", value));
+
+    // a swath with the kept bit, cleared halfway
+    load_bank_set(3);
+    setup_flagging_coefs(pool8, 2);
+    random_swath(3, 3, pool8, 2, MEAS_NEAR, first);
+    request(3, first);
+    render_enable = 1;
+    sensor_enable = 1;
+    wait_scored(first, 600);
+    write_core_status(32'h0, EXPECT_OKAY, "FLAGS_OFF clear");
+  endtask
+
+  // A host written for release 1.3: every register that release can write, and CORE_STATUS, swept with all ones.
+  // Its flags must be exactly those of release 1.3.
+  task automatic test_host_1_3();
+    bench_swath first, second;
+    logic [31:0] value;
+    logic [15:0] addresses[$];
+    logic [575:0] ones[8];
+    ahb_op ops[$];
+    bit accepted;
+    int flagging[$] = '{0, 1, 2, 3, 4, 5};
+    int classes[$] = '{0, 1, 2, 3, 4, 5, 9};
+    set_stream_steady();
+
+    // register sweep
+    bench_lib::staging_addresses(addresses);
+    foreach (addresses[k])
+      ops.push_back(mk_op(1, addresses[k], 32'hffff_ffff));
+    ahb_run(ops);
+    bench_lib::apply_staging_writes(ops, staging, EXPECT_OKAY, "staging write of all ones");
+    verify_staging("staging after the sweep");
+    write_expect(ERROR_STATUS, 32'hffff_ffff, EXPECT_OKAY, "ERROR_STATUS write of all ones");
+    check_error_status("after the sweep");
+    write_core_status(32'hffff_ffff, EXPECT_ERROR, "CORE_STATUS write of all ones");
+    foreach (ones[channel])
+      ones[channel] = '1;
+    load_bank_array(6, ones);
+    write_coef(9, '1);
+    read_reg(CORE_STATUS, value);
+
+    // swaths with flags and drops; the first is requested with all ones, which selects set 7
+    load_bank_set(7);
+    setup_flagging_coefs(flagging, 2, 1);
+    random_swath(7, 3, classes, 2, MEAS_NEAR, first);
+    request_swath(7, first, EXPECT_OKAY, accepted, 32'hffff_ffff);
+    random_swath(6, 3, classes, 2, MEAS_WILD, second);
+    request(6, second);
+    burst_at = '{400, 1100, 2000};
+    burst_lengths = '{3, 5, 3};
+    render_enable = 1;
+    sensor_enable = 1;
+    wait_scored(first, 800);
+    read_reg(CORE_STATUS, value);
+    write_core_status(32'hffff_ffff, EXPECT_ERROR, "CORE_STATUS write of all ones with a swath running");
+    wait_scored(second, 800);
+    read_reg(CORE_STATUS, value);
+    check_error_status("after the drops");
+    write_expect(ERROR_STATUS, 32'hffff_ffff, EXPECT_OKAY, "ERROR_STATUS write of all ones");
+    drop_count = 0;
+    overrun_flag = 0;
+    check_error_status("after clear");
+  endtask
+
+  // Runs that share a simulation
+  // The sign-off bench takes twelve runs at most, so the runs of release 1.4 follow an older run in its
+  // simulation (+then=flags_off or +then=host_1_3), each from a fresh reset of both domains.
+  task automatic fresh_start();
+    wait_swaths_done();
+    render_enable = 0;
+    sensor_enable = 0;
+    repeat (20) @(posedge clk);
+    assert_core_reset();
+    @(posedge hclk);
+    #(0.6);
+    hresetn = 1'b0;
+    repeat (12) @(posedge clk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    release_core_reset();
+    wait_core_live();
+    repeat (4) @(posedge hclk);
+    wait_mask_valid("fresh start");
+  endtask
+
+  task automatic run_followers();
+    string group;
+    string names[$];
+    if (!$value$plusargs("then=%s", group))
+      return;
+    if (group == "flags_off")
+      names = '{"flags_off_boundary", "flags_off_readback", "flags_off_core_reset", "flags_off_fabric_reset",
+                "flags_off_first_access"};
+    else if (group == "host_1_3")
+      names = '{"host_1_3"};
+    else begin
+      fail($sformatf("unknown group of runs %s", group));
+      return;
+    end
+    foreach (names[k])
+      run_follower(names[k]);
+  endtask
+
+  task automatic run_follower(string name);
+    int hidden, flagged_before, off_drops, on_drops, window, first_change, writes, shown;
+    fresh_start();
+    $display("run %s follows at %0.3f ns", name, $realtime);
+    hidden = flags_hidden;
+    flagged_before = flagged;
+    off_drops = flags_off_drops;
+    on_drops = flags_on_drops;
+    window = flags_window_scores;
+    first_change = flags_history.changes.size();
+    case (name)
+      "flags_off_boundary": test_flags_off_boundary();
+      "flags_off_readback": test_flags_off_readback();
+      "flags_off_core_reset": test_flags_off_core_reset();
+      "flags_off_fabric_reset": test_flags_off_fabric_reset();
+      "flags_off_first_access": test_flags_off_first_access();
+      "host_1_3": test_host_1_3();
+      default: fail($sformatf("unknown run %s", name));
+    endcase
+    wait_swaths_done();
+    writes = 0;
+    shown = 0;
+    for (int k = first_change; k < flags_history.changes.size(); k++) begin
+      if (flags_history.changes[k].op == null)
+        continue;
+      writes++;
+      shown += flags_history.changes[k].shown;
+    end
+    hidden = flags_hidden - hidden;
+    flagged_before = flagged - flagged_before;
+    off_drops = flags_off_drops - off_drops;
+    on_drops = flags_on_drops - on_drops;
+    window = flags_window_scores - window;
+    $display("run %s: %0d writes of FLAGS_OFF, %0d scores unflagged, %0d flagged, %0d drops unflagged, %0d flagged",
+             name, writes, hidden, flagged_before, off_drops, on_drops);
+    check_flags_run(name, writes, shown, hidden, flagged_before, off_drops, on_drops, window);
+  endtask
+
+  function automatic void check_flags_run(string name, int writes, int shown, int hidden, int flagged_count,
+                                          int off_drops, int on_drops, int window);
+    if (name == "flags_off_boundary" && (hidden == 0 || flagged_count == 0 || off_drops == 0 ||
+                                         on_drops == 0 || window == 0 || shown == 0))
+      fail("boundary run did not see unflagged and flagged scores and drops, and settings told apart inside a write");
+    if (name inside {"flags_off_readback", "flags_off_core_reset", "flags_off_fabric_reset",
+                     "flags_off_first_access"} && (hidden == 0 || flagged_count == 0))
+      fail($sformatf("%s: no score unflagged by FLAGS_OFF, or none flagged", name));
+    if (name == "host_1_3" && (writes != 0 || flagged_count == 0 || on_drops == 0))
+      fail("release 1.3 host run changed FLAGS_OFF, or saw no flagged score or no flagged drop");
+  endfunction
+
   // End of run
 
-  task automatic finish_run();
+  // Every swath scored or aborted, or a stall reported
+  task automatic wait_swaths_done();
     bit open;
-    real cycles_per_pixel, worst;
-    int side_by_side;
-    bench_swath sw;
     forever begin
       open = 0;
       foreach (all_swaths[k])
@@ -2394,6 +3062,16 @@
       @(posedge clk);
     end
     repeat (200) @(posedge clk);
+  endtask
+
+  task automatic finish_run();
+    real cycles_per_pixel, worst;
+    int side_by_side;
+    int writes, shown;
+    string ended, seen;
+    flags_off_change change;
+    bench_swath sw;
+    wait_swaths_done();
 
     worst = 0.0;
     foreach (all_swaths[k]) begin
@@ -2443,6 +3121,32 @@
       fail("no score above its threshold read while its mask was being flipped");
     if (test_name == "extremes" && masked_saturated == 0)
       fail("no saturated score in a masked class");
+
+    // flags off
+    writes = 0;
+    shown = 0;
+    foreach (flags_history.changes[k]) begin
+      change = flags_history.changes[k];
+      if (change.op == null)
+        continue;
+      writes++;
+      shown += change.shown;
+      if (change.t_sure == NEVER || change.value == flags_history.value_before(change))
+        continue;
+      ended = "the response ended";
+      if (change.op.aborted)
+        ended = "a read after the fabric reset";
+      seen = "no score with it before then";
+      if (change.shown)
+        seen = $sformatf("first score with it %0.1f clk cycles after its first wait state",
+                         (change.t_shown - clk_period - change.t_start()) / clk_period);
+      $display("flags off: write of FLAGS_OFF %0d, %0d wait states, %0.1f clk cycles until %s, %s", change.value,
+               change.op.waits, (change.t_sure - change.t_start()) / clk_period, ended, seen);
+    end
+    $display("flags off: %0d writes (%0d shown by a score before their response ended), %0d scores unflagged, %0d dropped measured pixels unflagged and %0d flagged, %0d scores that told the setting while a write was open",
+             writes, shown, flags_hidden, flags_off_drops, flags_on_drops, flags_window_scores);
+    check_flags_run(test_name, writes, shown, flags_hidden, flagged, flags_off_drops, flags_on_drops,
+                    flags_window_scores);
     $display("core-idle bit checked low %0d times, high %0d times", idle_checks[0], idle_checks[2]);
     if (test_name inside {"switch", "ahb", "overrun"} && (idle_checks[0] == 0 || idle_checks[2] == 0))
       fail("core-idle bit not checked both while running and idle");
@@ -2473,7 +3177,9 @@
     void'($value$plusargs("workload_lines=%d", workload_lines));
     void'($urandom(seed));
     if (!(test_name inside {"workload", "random", "switch", "core_reset", "fabric_reset", "ahb", "extremes",
-                            "edges", "overrun", "coef_rewrite", "line_pause"})) begin
+                            "edges", "overrun", "coef_rewrite", "line_pause", "flags_off_boundary",
+                            "flags_off_readback", "flags_off_core_reset", "flags_off_fabric_reset",
+                            "flags_off_first_access", "host_1_3"})) begin
       fail($sformatf("unknown test %s", test_name));
       $display("BENCH FAIL (unknown test)");
       $finish;
@@ -2486,6 +3192,7 @@
     wait (started);
     if (test_name == "workload") begin
       test_workload();
+      run_followers();
       finish_run();
     end
   end
@@ -2494,6 +3201,7 @@
     wait (started);
     if (test_name == "random") begin
       test_random();
+      run_followers();
       finish_run();
     end
   end
@@ -2502,6 +3210,7 @@
     wait (started);
     if (test_name == "switch") begin
       test_switch();
+      run_followers();
       finish_run();
     end
   end
@@ -2510,6 +3219,7 @@
     wait (started);
     if (test_name == "core_reset") begin
       test_core_reset();
+      run_followers();
       finish_run();
     end
   end
@@ -2518,6 +3228,7 @@
     wait (started);
     if (test_name == "fabric_reset") begin
       test_fabric_reset();
+      run_followers();
       finish_run();
     end
   end
@@ -2526,6 +3237,7 @@
     wait (started);
     if (test_name == "ahb") begin
       test_ahb();
+      run_followers();
       finish_run();
     end
   end
@@ -2534,6 +3246,7 @@
     wait (started);
     if (test_name == "extremes") begin
       test_extremes();
+      run_followers();
       finish_run();
     end
   end
@@ -2542,6 +3255,7 @@
     wait (started);
     if (test_name == "edges") begin
       test_edges();
+      run_followers();
       finish_run();
     end
   end
@@ -2550,6 +3264,7 @@
     wait (started);
     if (test_name == "overrun") begin
       test_overrun();
+      run_followers();
       finish_run();
     end
   end
@@ -2558,6 +3273,7 @@
     wait (started);
     if (test_name == "coef_rewrite") begin
       test_coef_rewrite();
+      run_followers();
       finish_run();
     end
   end
@@ -2566,6 +3282,61 @@
     wait (started);
     if (test_name == "line_pause") begin
       test_line_pause();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flags_off_boundary") begin
+      test_flags_off_boundary();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flags_off_readback") begin
+      test_flags_off_readback();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flags_off_core_reset") begin
+      test_flags_off_core_reset();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flags_off_fabric_reset") begin
+      test_flags_off_fabric_reset();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flags_off_first_access") begin
+      test_flags_off_first_access();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "host_1_3") begin
+      test_host_1_3();
+      run_followers();
       finish_run();
     end
   end
--- a/tb/ddc_bench_pkg.sv
+++ b/tb/ddc_bench_pkg.sv
@@ -24,6 +24,9 @@
   // Coefficient entry fields
   localparam int FLAG_MASK = 63;
 
+  // CORE_STATUS fields
+  localparam int FLAGS_OFF = 10;
+
   // Schedule and checking limits
   localparam int SLOT = 8;
   localparam int FLUSH_SLOTS = 1026;
@@ -84,6 +87,7 @@
     int waits;
     int addr_edge;
     real t_addr;
+    real t_data;
     real t_first_wait;
     real t_done;
 
@@ -101,6 +105,7 @@
       waits = 0;
       addr_edge = 0;
       t_addr = 0.0;
+      t_data = NEVER;
       t_first_wait = NEVER;
       t_done = 0.0;
     endfunction
@@ -208,6 +213,104 @@
     endfunction
   endclass
 
+  // One change of FLAGS_OFF. A write may act from the start of its data phase, which is its first wait state, and
+  // is sure once its response has ended. A core reset clears the bit at once. t_sure is NEVER while the outcome
+  // is open.
+  class flags_off_change;
+    bit value;
+    ahb_op op;
+    real t_fixed;
+    real t_sure;
+    real t_shown;
+    bit shown;
+
+    function new(bit value, ahb_op op, real t_fixed, real t_sure);
+      this.value = value;
+      this.op = op;
+      this.t_fixed = t_fixed;
+      this.t_sure = t_sure;
+      t_shown = NEVER;
+      shown = 0;
+    endfunction
+
+    function real t_start();
+      return (op != null) ? op.t_data : t_fixed;
+    endfunction
+  endclass
+
+  // Every FLAGS_OFF change in the order in which the core can take them
+  class flags_off_history;
+    flags_off_change changes[$];
+
+    // The bit goes through a variable first, because a bit select given to new in a declaration reaches the
+    // constructor unmasked in Verilator.
+    function flags_off_change add_write(ahb_op op);
+      flags_off_change change;
+      bit value;
+      value = op.wdata[FLAGS_OFF];
+      change = new(value, op, NEVER, NEVER);
+      changes.push_back(change);
+      return change;
+    endfunction
+
+    // Writes still queued behind the reset start after it, so the reset goes ahead of them
+    function void add_reset(real t);
+      flags_off_change change = new(0, null, t, t);
+      int k;
+      k = changes.size();
+      while (k > 0 && changes[k - 1].t_start() > t)
+        k--;
+      changes.insert(k, change);
+    endfunction
+
+    function void remove(flags_off_change change);
+      foreach (changes[k])
+        if (changes[k] == change) begin
+          changes.delete(k);
+          return;
+        end
+    endfunction
+
+    function bit value_before(flags_off_change change);
+      foreach (changes[k])
+        if (changes[k] == change)
+          return (k == 0) ? 1'b0 : changes[k - 1].value;
+      return 1'b0;
+    endfunction
+
+    // Settings that the core may hold from t_from to t_to: the last change sure before t_from or already shown,
+    // then every later change that has started before t_to. Index -1 stands for the power-on value.
+    function void candidates(real t_from, real t_to, ref bit values[$], ref int which[$]);
+      int first;
+      first = -1;
+      foreach (changes[k])
+        if (changes[k].t_sure < t_from || changes[k].shown)
+          first = k;
+      values.delete();
+      which.delete();
+      values.push_back((first < 0) ? 1'b0 : changes[first].value);
+      which.push_back(first);
+      for (int k = first + 1; k < changes.size(); k++)
+        if (changes[k].t_start() < t_to) begin
+          values.push_back(changes[k].value);
+          which.push_back(k);
+        end
+    endfunction
+
+    // A score showed this setting, so it and every later score carry the earliest change that gives it
+    function void show(bit value, bit values[$], int which[$], real t);
+      if (values[0] == value)
+        return;
+      for (int k = 1; k < values.size(); k++)
+        if (values[k] == value) begin
+          if (!changes[which[k]].shown)
+            changes[which[k]].t_shown = t;
+          changes[which[k]].shown = 1;
+          return;
+        end
+    endfunction
+  endclass
+
   // Stimulus, register images and answer checks, compiled once rather than at every call
   class bench_lib;
 
