--- a/model/ddc_model.sv
+++ b/model/ddc_model.sv
@@ -22,16 +22,19 @@
     return int'(product);
   endfunction
 
-  // Scorer on one pixel with one coefficient entry
+  // Scorer on one pixel with one coefficient entry. Dropped measured pixels are not scored here, because they
+  // leave as 65535 with the flag set whatever the mask.
   function automatic void score_pixel(int meas_t, int meas_r, int pred_t, int pred_r,
                                       logic [63:0] entry, output int value, output bit flag);
     longint a, b, c, dt, dr, sum, q;
     int shift, threshold;
+    bit masked;
     a = longint'(entry[13:0]);
     b = longint'(entry[27:14]);
     c = longint'($signed(entry[41:28]));
     shift = int'(entry[46:42]);
     threshold = int'(entry[62:47]);
+    masked = entry[63];
     dt = longint'(meas_t - pred_t);
     dr = longint'(meas_r - pred_r);
     sum = a * dt * dt + b * dr * dr + c * dt * dr;
@@ -42,7 +45,7 @@
       value = SCORE_MAX;
     else
       value = int'(q);
-    flag = value > threshold;
+    flag = value > threshold && !masked;
   endfunction
 
   // One set of model parameters, as staged or as a working copy
--- a/model/ddc_model_test.sv
+++ b/model/ddc_model_test.sv
@@ -13,13 +13,14 @@
     end
   endtask
 
-  function automatic logic [63:0] coef_entry(int a, int b, int c, int shift, int threshold);
+  function automatic logic [63:0] coef_entry(int a, int b, int c, int shift, int threshold, bit mask = 0);
     logic [63:0] entry = '0;
     entry[13:0] = 14'(a);
     entry[27:14] = 14'(b);
     entry[41:28] = 14'(c);
     entry[46:42] = 5'(shift);
     entry[62:47] = 16'(threshold);
+    entry[63] = mask;
     return entry;
   endfunction
 
@@ -66,6 +67,17 @@
     score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 3, 0), value, flag);
     expect_int("sum 36 >> 3", value, 4);
 
+    // flag mask: the score stays, the flag drops
+    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 0, 35, 1), value, flag);
+    expect_int("masked above threshold", value, 36);
+    expect_int("masked above threshold flag", flag, 0);
+    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 0, 0, 1), value, flag);
+    expect_int("masked saturated score", value, 65535);
+    expect_int("masked saturated flag", flag, 0);
+    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 31, 18, 1), value, flag);
+    expect_int("masked largest sum >> 31", value, 19);
+    expect_int("masked largest sum flag", flag, 0);
+
     // padding at the corners of a three-line swath:
     // layer 1 reads tap 0 (up left), layer 2 tap 8 (down right), layer 3 doubles
     params = new();
