--- a/rtl/caiman_ddc.sv
+++ b/rtl/caiman_ddc.sv
@@ -75,6 +75,7 @@
   logic          op_done;
   logic [31:0]   op_rdata;
   logic          op_error;
+  logic          flags_off;
   logic          release_level;
   logic          overrun_level;
   logic          core_idle_level;
@@ -269,6 +270,7 @@
     .op_done         (op_done),
     .op_rdata        (op_rdata),
     .op_error        (op_error),
+    .flags_off       (flags_off),
     .work_params0    (work_params0),
     .work_params1    (work_params1),
     .req_pending     (req_pending),
@@ -557,6 +559,7 @@
     .meas_class      (head_class),
     .meas_drop       (head_drop),
     .meas_pop        (meas_pop),
+    .flags_off       (flags_off),
     .coef_wr_valid   (coef_wr_valid),
     .coef_wr_entry   (coef_wr_entry),
     .coef_wr_data    (coef_wr_data),
--- a/rtl/ddc_config.sv
+++ b/rtl/ddc_config.sv
@@ -19,6 +19,9 @@
   output logic [31:0]   op_rdata,
   output logic          op_error,
 
+  // Scorer control
+  output logic          flags_off,
+
   // Sequencer and pipeline
   output model_params_t work_params0,
   output model_params_t work_params1,
@@ -105,6 +108,7 @@
   logic [7:0]    sets_q;
   logic          sets_capture;
   logic          error_clear;
+  logic          flags_off_write;
   logic [15:0]   drop_base;
   logic [15:0]   drop_count;
   logic          coef_load;
@@ -147,7 +151,8 @@
   assign request_accept = write_valid & select_request & ~req_pending;
   assign refused = register_op & (~register_hit
                                   | ((op_kind == OP_WRITE)
-                                     & (select_core_status | select_sets | (select_lines & lines_refused)
+                                     & (select_sets | (select_core_status & op_data[11])
+                                        | (select_lines & lines_refused)
                                         | (select_request & req_pending))));
 
   // Read mux
@@ -179,8 +184,8 @@
   always_comb begin
     read_value = read_weights_q | read_settings_q;
     read_value |= {32{select_request}} & {23'd0, req_pending, 5'd0, req_set};
-    read_value |= {32{select_core_status}} & {render_line, 6'd0, flushing, core_idle, req_pending, req_set,
-                                              active_valid, active_set};
+    read_value |= {32{select_core_status}} & {render_line, 5'd0, flags_off, flushing, core_idle, req_pending,
+                                              req_set, active_valid, active_set};
     read_value |= {32{select_error_status}} & {drop_count, 15'd0, overrun_level};
     read_value |= {32{select_sets}} & {24'd0, sets_q};
   end
@@ -432,6 +437,19 @@
     end
   end
 
+  // Score flags off
+  // Bit 10 of CORE_STATUS is the only bit that a write changes. A write with bit 11 set is refused as in
+  // release 1.3, so that a host that writes all ones there changes nothing.
+  assign flags_off_write = write_valid & select_core_status & ~op_data[11];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      flags_off <= 1'b0;
+    end else if (flags_off_write) begin
+      flags_off <= op_data[10];
+    end
+  end
+
   // Idle level
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/ddc_scorer.sv
+++ b/rtl/ddc_scorer.sv
@@ -4,7 +4,8 @@
 // The transmitted prediction arrives a cycle ahead of the reflected one, so the coefficient entry of the
 // pixel's region class is read with it, and the a dT^2 term is formed a cycle ahead of the other two.
 // Every product is a radix-4 Booth array whose digits were recoded in the stage before.
-// A pixel whose measured pixel was dropped scores 65535 with the flag set.
+// A pixel whose measured pixel was dropped scores 65535 with the flag set. While the host has flags turned off,
+// every flag leaves as 0 and the scores are unchanged.
 module ddc_scorer
   import ddc_pkg::*;
 (
@@ -25,6 +26,9 @@
   input  logic        meas_drop,
   output logic        meas_pop,
 
+  // Flag control
+  input  logic        flags_off,
+
   // Coefficient writes
   input  logic        coef_wr_valid,
   input  logic [7:0]  coef_wr_entry,
@@ -486,7 +490,7 @@
     end else begin
       score_valid <= final_step;
       score_value <= final_step ? (drop_q ? 16'hffff : score) : 16'd0;
-      score_flag <= final_step & (drop_q | above);
+      score_flag <= final_step & (drop_q | above) & ~flags_off;
       swath_done <= final_step & last_q;
       swath_done_copy <= final_step & copy_q;
     end
