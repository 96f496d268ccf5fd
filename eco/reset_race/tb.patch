--- a/tb/caiman_ddc_tb.sv
+++ b/tb/caiman_ddc_tb.sv
@@ -75,6 +75,7 @@
   bit render_enable = 1'b0;
   bit render_pause = 1'b0;
   bit render_workload = 1'b0;
+  bit render_offer = 1'b0;
 
   // Core-side state seen by the bench
 
@@ -108,6 +109,7 @@
   bit overrun_flag = 1'b0;
   longint last_transfer_edge = -1000;
   longint last_progress_edge = 0;
+  longint reset_transfers = 0;
 
   // Swaths in request order
   bench_swath all_swaths[$];
@@ -561,6 +563,13 @@
     unknown = $isunknown(score_valid) || $isunknown(score_value) || $isunknown(score_flag) ||
               $isunknown(render_ready) || $isunknown(bus_out_valid);
 
+    // no render transfer until the core is out of reset
+    if (rv && rr && (rst_n !== 1'b1 || core_state != CORE_LIVE)) begin
+      reset_transfers++;
+      fail($sformatf("render pixel taken %0.3f ns after rst_n fell, before the core is out of reset",
+                     $realtime - t_core_fall));
+    end
+
     if (rst_n !== 1'b1) begin
       edges_since_fall++;
       if (edges_since_fall >= 2 && render_ready !== 1'b0)
@@ -587,6 +596,9 @@
       end
       if (outputs_armed && (edges_since_fall >= 4 || edges_since_rise >= 3) && (unknown || rr || sv || sval != 0 || sf))
         fail("render port open or score output active while the core leaves reset");
+      else if (outputs_armed && rr)
+        fail($sformatf("render_ready high at clk edge %0d after rst_n rose, before the core is out of reset",
+                       edges_since_rise));
       // after a reset too short to clear the bus stages, their old words may still leave
       if (bov && edges_since_rise <= 2 && edges_since_fall >= 4)
         fail("through-bus output valid right after a core reset");
@@ -707,6 +719,11 @@
       render_coverage <= 8'(sw.coverage[rd_pixel]);
       render_class <= 8'(sw.region_class[rd_pixel]);
       render_tag <= render_tag_next;
+    end else if (render_offer && rst_n === 1'b1) begin
+      // a pixel that no requested swath owns
+      render_valid <= 1'b1;
+      render_coverage <= 8'($urandom);
+      render_class <= 8'($urandom);
     end else begin
       render_valid <= 1'b0;
       render_coverage <= 8'($urandom);
@@ -727,6 +744,7 @@
   int sensor_bypass_pm = 0;
   bit sensor_release_probe = 1'b1;
   bit sensor_reset_noise = 1'b1;
+  bit sensor_offer = 1'b0;
   int burst_at[$];
   int burst_lengths[$];
   int sn_next = 0;
@@ -805,7 +823,7 @@
     end else if (sensor_enable) begin
       if (sn_wait > 0)
         sn_wait--;
-      if (sn_wait == 0 && sn_next < epoch_next_base) begin
+      if (sn_wait == 0 && (sn_next < epoch_next_base || sensor_offer)) begin
         sw = swath_of_index(sn_next);
         flush_pace = 0;
         if (sw != null)
@@ -2951,9 +2969,280 @@
     check_error_status("after clear");
   endtask
 
+  // Runs of short core resets
+
+  // Each address phase lies 10 ps off the 20 ps grid that holds every edge of both clocks at the 680 ps period,
+  // and so do both edges of the reset, so that no edge of rst_n meets a clock edge.
+  real reset_address_ns[8] = '{0.31, 0.93, 1.57, 2.19, 2.83, 3.41, 4.07, 4.69};
+  int reset_flag_scores = 16;
+  int reset_watch_cycles = 300;
+
+  // The slave samples the address phase of op address_ns after rst_n falls, and rst_n stays low for low_ns.
+  // The master drives an address at the first hclk edge after the op is queued, and the slave samples it at
+  // the next, so the op is queued two hclk cycles ahead of that sample.
+  task automatic reset_under_transfer(ahb_op op, real address_ns, real low_ns);
+    @(posedge hclk);
+    #(0.1);
+    ahb_queue.push_back(op);
+    #(2.0 * hclk_period - 0.1 - address_ns);
+    rst_n = 1'b0;
+    #(low_ns);
+    rst_n = 1'b1;
+    while (!op.done)
+      @(posedge hclk);
+    if (op.t_data - t_core_fall < address_ns - 0.002 || op.t_data - t_core_fall > address_ns + 0.002)
+      fail($sformatf("bench sampled the address phase %0.3f ns after rst_n fell, planned %0.3f ns",
+                     op.t_data - t_core_fall, address_ns));
+  endtask
+
+  // Clk registers answer normally from four hclk cycles after rst_n rises
+  task automatic wait_error_window();
+    wait_core_live();
+    while ($realtime < t_core_rise + 4.0 * hclk_period)
+      @(posedge hclk);
+    @(posedge hclk);
+  endtask
+
+  // Idle core: any swath goes with a long core reset
+  task automatic idle_core();
+    core_reset_pulse(5.0);
+    wait_error_window();
+    repeat ($urandom_range(3, 0)) @(posedge hclk);
+  endtask
+
+  function automatic string reset_timing(real low_ns, real address_ns);
+    return $sformatf("rst_n low %0.2f ns, address phase %0.2f ns after its fall", low_ns, address_ns);
+  endfunction
+
+  task automatic test_reset_pulse_ready();
+    bench_swath sw;
+    real offsets[6] = '{0.100, 0.100, 0.100, 0.100, 0.300, 0.400};
+    real widths[6] = '{0.005, 0.033, 0.100, 0.200, 0.033, 0.200};
+    bit found;
+    longint transfers_before;
+    longint slot_edge;
+    set_stream_steady();
+    load_bank_set(5);
+    setup_coefs(pool8, 2);
+    render_enable = 1;
+    sensor_enable = 1;
+
+    foreach (widths[k]) begin
+      random_swath(5, 3, pool8, 2, MEAS_NEAR, sw);
+      request(5, sw);
+      wait_transferred(sw, 20 + k);
+
+      // a slot due at the next edge, with render_valid already high
+      found = 0;
+      for (int c = 0; c < 200 && !found; c++) begin
+        @(posedge clk);
+        #(offsets[k]);
+        found = render_ready === 1'b1 && render_valid === 1'b1;
+      end
+      if (!found) begin
+        fail($sformatf("no render slot found for the %0.0f ps rst_n pulse", 1000.0 * widths[k]));
+        continue;
+      end
+      slot_edge = cyc + 1;
+
+      // the whole pulse lies between two clk edges
+      transfers_before = reset_transfers;
+      rst_n = 1'b0;
+      #(widths[k]);
+      rst_n = 1'b1;
+      wait_core_live();
+      note($sformatf("rst_n pulse of %0.0f ps, %0.0f ps after the clk edge before a render slot: %0d render pixels taken until the core was out of reset",
+                     1000.0 * widths[k], 1000.0 * offsets[k], reset_transfers - transfers_before));
+      if (reset_transfers != transfers_before)
+        fail($sformatf("rst_n pulse of %0.0f ps between two clk edges: render pixel taken at clk edge %0d, the slot that was due, instead of render_ready staying low until the core is out of reset",
+                       1000.0 * widths[k], slot_edge));
+      wait_error_window();
+    end
+
+    // the render port works after the pulses
+    random_swath(5, 3, pool8, 2, MEAS_NEAR, sw);
+    request(5, sw);
+  endtask
+
+  // Coefficient entries with threshold 0, so that every score above 0 is flagged while the flags are on
+  task automatic setup_zero_threshold_coefs(int classes[$]);
+    logic [63:0] entry;
+    foreach (classes[k]) begin
+      entry = bench_lib::random_coef(2);
+      entry[62:47] = 16'd0;
+      write_coef(classes[k], entry);
+    end
+  endtask
+
+  // FLAGS_OFF writes and staging writes whose address phase falls in the first hclk cycles of a core reset.
+  // Whatever the answer, the core reset clears the bit, and after an ERROR the staging register keeps its
+  // reset value. Each FLAGS_OFF try is followed by the first scores of a swath that must be flagged.
+  task automatic test_reset_flags_off();
+    bench_swath sw;
+    ddc_params params;
+    logic [31:0] value, data;
+    logic [15:0] addr;
+    ahb_op op, read;
+    real low_ns, address_ns;
+    int refused, tries;
+    set_stream_steady();
+    load_bank_set(2);
+    setup_zero_threshold_coefs(pool8);
+    random_swath(2, 3, pool8, 2, MEAS_WILD, sw);
+    params = sw.params.copy();
+    request(2, sw);
+    render_enable = 1;
+    sensor_enable = 1;
+    wait_scored(sw, reset_flag_scores);
+
+    // FLAGS_OFF set, resets of one to five clk cycles
+    refused = 0;
+    tries = 0;
+    for (int width = 1; width <= 5; width++)
+      for (int j = 0; j < 4; j++) begin
+        low_ns = width * clk_period;
+        address_ns = reset_address_ns[(width + 2 * j) % 8];
+        idle_core();
+        op = new(1, CORE_STATUS, 32'h0000_0400);
+        reset_under_transfer(op, address_ns, low_ns);
+        tries++;
+        refused += op.resp;
+        wait_error_window();
+        read = new(0, CORE_STATUS);
+        ahb_do(read);
+        note($sformatf("FLAGS_OFF write, %s: %s after %0d wait states; CORE_STATUS then reads 0x%08h",
+                       reset_timing(low_ns, address_ns), bench_lib::resp_name(op.resp), op.waits, read.rdata));
+        bench_lib::check_resp(read, EXPECT_OKAY, "first CORE_STATUS read after the ERROR window");
+        if (!read.resp && read.rdata[FLAGS_OFF])
+          fail($sformatf("FLAGS_OFF write answered %s at a core reset (%s) acted after the reset: CORE_STATUS 0x%08h, FLAGS_OFF expected 0",
+                         bench_lib::resp_name(op.resp), reset_timing(low_ns, address_ns), read.rdata));
+        if (!read.resp && (read.rdata[3] || read.rdata[7]))
+          fail($sformatf("CORE_STATUS 0x%08h after a core reset with no request, expected no swath", read.rdata));
+
+        // flags on for the next swath
+        write_params(params);
+        sw = make_swath(2, COV_MIX, pool8, 2, MEAS_WILD);
+        request(2, sw);
+        wait_scored(sw, reset_flag_scores);
+        if (sw.flagged == 0)
+          fail($sformatf("no flagged score among the first %0d of the swath after the FLAGS_OFF write (%s), with threshold 0",
+                         reset_flag_scores, reset_timing(low_ns, address_ns)));
+      end
+    note($sformatf("%0d of %0d FLAGS_OFF writes met by a core reset answered ERROR", refused, tries));
+
+    // staging writes with the same timing
+    refused = 0;
+    tries = 0;
+    for (int width = 1; width <= 5; width++)
+      for (int j = 0; j < 2; j++) begin
+        low_ns = width * clk_period;
+        address_ns = reset_address_ns[(width + 2 * j + 1) % 8];
+        addr = (j == 0) ? SWATH_LINES : L2_REQUANT + 16'(4 * width);
+        data = (j == 0) ? 32'(4 + width) : {11'd0, 5'(width), 16'($urandom_range(65535, 1))};
+        idle_core();
+        op = new(1, addr, data);
+        reset_under_transfer(op, address_ns, low_ns);
+        tries++;
+        refused += op.resp;
+        if (!op.resp)
+          bench_lib::staging_apply(staging, addr, data);
+        wait_error_window();
+        read_reg(addr, value);
+        note($sformatf("staging write to 0x%04h, %s: %s; the register then reads 0x%08h", addr,
+                       reset_timing(low_ns, address_ns), bench_lib::resp_name(op.resp), value));
+        if (value !== bench_lib::staging_value(staging, addr))
+          fail($sformatf("staging write of 0x%08h to 0x%04h answered %s at a core reset (%s) acted after the reset: reads 0x%08h, expected 0x%08h",
+                         data, addr, bench_lib::resp_name(op.resp), reset_timing(low_ns, address_ns), value,
+                         bench_lib::staging_value(staging, addr)));
+      end
+    note($sformatf("%0d of %0d staging writes met by a core reset answered ERROR", refused, tries));
+  endtask
+
+  // Swath requests whose address phase falls in the first hclk cycles of a core reset, while the renderer
+  // presents a pixel and the sensor keeps two measured pixels waiting. A request answered ERROR must start
+  // no swath, so the render port stays closed.
+  task automatic test_reset_request();
+    bench_swath sw;
+    logic [31:0] status, pending;
+    ahb_op op;
+    real low_ns, address_ns, opened;
+    longint taken;
+    int set, refused, tries;
+    bit accepted;
+    set_stream_steady();
+    load_bank_set(1);
+    load_bank_set(4);
+    setup_coefs(pool8, 2);
+    render_enable = 1;
+    sensor_enable = 1;
+    render_offer = 1;
+    sensor_offer = 1;
+
+    refused = 0;
+    tries = 0;
+    for (int width = 1; width <= 5; width++)
+      for (int j = 0; j < 6; j++) begin
+        low_ns = width * clk_period;
+        address_ns = reset_address_ns[(width + j) % 8];
+        set = (j % 2 == 0) ? 1 : 4;
+        idle_core();
+        taken = transfers_seen + reset_transfers;
+        op = new(1, SWATH_REQUEST, 32'(set));
+        request_in_flight = 1'b1;
+        reset_under_transfer(op, address_ns, low_ns);
+        request_in_flight = 1'b0;
+        tries++;
+        refused += op.resp;
+
+        // a request answered OKAY acted after the reset, on the staging reset values
+        if (!op.resp) begin
+          sw = make_swath(set, COV_MIX, pool8, 2);
+          sw.epoch = core_epoch;
+          sw.base = epoch_next_base;
+          epoch_next_base += sw.pixels();
+          sw.number = all_swaths.size();
+          sw.t_request = op.t_done;
+          all_swaths.push_back(sw);
+          last_progress_edge = cyc;
+        end
+
+        // render port closed from the answer on
+        opened = NEVER;
+        for (int c = 0; c < reset_watch_cycles && opened == NEVER; c++) begin
+          @(posedge clk);
+          #(0.1);
+          if (render_ready === 1'b1 || transfers_seen + reset_transfers != taken)
+            opened = $realtime;
+        end
+        if (op.resp && opened < NEVER)
+          fail($sformatf("swath request answered ERROR at a core reset (%s) started a swath: render port open and %0d render pixels taken by %0.2f ns after rst_n rose",
+                         reset_timing(low_ns, address_ns), transfers_seen + reset_transfers - taken,
+                         opened - t_core_rise));
+
+        wait_error_window();
+        read_reg(CORE_STATUS, status);
+        read_reg(SWATH_REQUEST, pending);
+        taken = transfers_seen + reset_transfers - taken;
+        note($sformatf("swath request for set %0d, %s: %s after %0d wait states; then %0d render pixels taken, CORE_STATUS 0x%08h, SWATH_REQUEST 0x%08h",
+                       set, reset_timing(low_ns, address_ns), bench_lib::resp_name(op.resp), op.waits, taken,
+                       status, pending));
+        if (op.resp && (status[3] || status[7] || pending[8]))
+          fail($sformatf("swath request answered ERROR at a core reset (%s) left a swath in the core: CORE_STATUS 0x%08h, SWATH_REQUEST 0x%08h",
+                         reset_timing(low_ns, address_ns), status, pending));
+      end
+    note($sformatf("%0d of %0d swath requests met by a core reset answered ERROR", refused, tries));
+
+    // a clean swath after the tries
+    render_offer = 0;
+    sensor_offer = 0;
+    idle_core();
+    random_swath(1, 3, pool8, 2, MEAS_NEAR, sw);
+    request_swath(1, sw, EXPECT_OKAY, accepted);
+  endtask
+
   // Runs that share a simulation
-  // The sign-off bench takes twelve runs at most, so the runs of release 1.4 follow an older run in its
-  // simulation (+then=flags_off or +then=host_1_3), each from a fresh reset of both domains.
+  // The sign-off bench takes twelve runs at most, so the runs of releases 1.4 and 1.6 follow an older run in
+  // its simulation (+then=flags_off, +then=host_1_3 or +then=reset_race), each from a fresh reset of both domains.
   task automatic fresh_start();
     wait_swaths_done();
     render_enable = 0;
@@ -2982,6 +3271,8 @@
                 "flags_off_first_access"};
     else if (group == "host_1_3")
       names = '{"host_1_3"};
+    else if (group == "reset_race")
+      names = '{"reset_pulse_ready", "reset_flags_off", "reset_request"};
     else begin
       fail($sformatf("unknown group of runs %s", group));
       return;
@@ -3007,6 +3298,9 @@
       "flags_off_fabric_reset": test_flags_off_fabric_reset();
       "flags_off_first_access": test_flags_off_first_access();
       "host_1_3": test_host_1_3();
+      "reset_pulse_ready": test_reset_pulse_ready();
+      "reset_flags_off": test_reset_flags_off();
+      "reset_request": test_reset_request();
       default: fail($sformatf("unknown run %s", name));
     endcase
     wait_swaths_done();
@@ -3179,7 +3473,8 @@
     if (!(test_name inside {"workload", "random", "switch", "core_reset", "fabric_reset", "ahb", "extremes",
                             "edges", "overrun", "coef_rewrite", "line_pause", "flags_off_boundary",
                             "flags_off_readback", "flags_off_core_reset", "flags_off_fabric_reset",
-                            "flags_off_first_access", "host_1_3"})) begin
+                            "flags_off_first_access", "host_1_3", "reset_pulse_ready", "reset_flags_off",
+                            "reset_request"})) begin
       fail($sformatf("unknown test %s", test_name));
       $display("BENCH FAIL (unknown test)");
       $finish;
@@ -3339,6 +3634,33 @@
       run_followers();
       finish_run();
     end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "reset_pulse_ready") begin
+      test_reset_pulse_ready();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "reset_flags_off") begin
+      test_reset_flags_off();
+      run_followers();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "reset_request") begin
+      test_reset_request();
+      run_followers();
+      finish_run();
+    end
   end
 
 endmodule
