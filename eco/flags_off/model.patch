--- a/model/ddc_model.sv
+++ b/model/ddc_model.sv
@@ -23,9 +23,10 @@
   endfunction
 
   // Scorer on one pixel with one coefficient entry. Dropped measured pixels are not scored here, because they
-  // leave as 65535 with the flag set whatever the mask.
+  // leave as 65535 whatever the entry (see dropped_score).
   function automatic void score_pixel(int meas_t, int meas_r, int pred_t, int pred_r,
-                                      logic [63:0] entry, output int value, output bit flag);
+                                      logic [63:0] entry, output int value, output bit flag,
+                                      input bit flags_off = 0);
     longint a, b, c, dt, dr, sum, q;
     int shift, threshold;
     bit masked;
@@ -45,7 +46,13 @@
       value = SCORE_MAX;
     else
       value = int'(q);
-    flag = value > threshold && !masked;
+    flag = value > threshold && !masked && !flags_off;
+  endfunction
+
+  // Score of a dropped measured pixel: flagged unless FLAGS_OFF is set, whatever the mask
+  function automatic void dropped_score(bit flags_off, output int value, output bit flag);
+    value = SCORE_MAX;
+    flag = !flags_off;
   endfunction
 
   // One set of model parameters, as staged or as a working copy
--- a/model/ddc_model_test.sv
+++ b/model/ddc_model_test.sv
@@ -78,6 +78,22 @@
     expect_int("masked largest sum >> 31", value, 19);
     expect_int("masked largest sum flag", flag, 0);
 
+    // FLAGS_OFF: every flag drops, lost pixels included, and the score stays
+    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 0, 35), value, flag, 0);
+    expect_int("flags on above threshold flag", flag, 1);
+    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 0, 35), value, flag, 1);
+    expect_int("flags off above threshold", value, 36);
+    expect_int("flags off above threshold flag", flag, 0);
+    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 0, 0, 1), value, flag, 1);
+    expect_int("flags off masked saturated score", value, 65535);
+    expect_int("flags off masked saturated flag", flag, 0);
+    dropped_score(0, value, flag);
+    expect_int("dropped pixel score", value, 65535);
+    expect_int("dropped pixel flag", flag, 1);
+    dropped_score(1, value, flag);
+    expect_int("flags off dropped pixel score", value, 65535);
+    expect_int("flags off dropped pixel flag", flag, 0);
+
     // padding at the corners of a three-line swath:
     // layer 1 reads tap 0 (up left), layer 2 tap 8 (down right), layer 3 doubles
     params = new();
