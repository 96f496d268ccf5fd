--- a/rtl/ddc_scorer.sv
+++ b/rtl/ddc_scorer.sv
@@ -1,5 +1,6 @@
 // Scorer: compares the predicted pixel with the measured one and scores the residual,
-// score = min(max((a dT^2 + b dR^2 + c dT dR) >> s, 0), 65535) with the flag for score > threshold.
+// score = min(max((a dT^2 + b dR^2 + c dT dR) >> s, 0), 65535) with the flag for score > threshold, unless the
+// entry's mask bit is set.
 // The transmitted prediction arrives a cycle ahead of the reflected one, so the coefficient entry of the
 // pixel's region class is read with it, and the a dT^2 term is formed a cycle ahead of the other two.
 // Every product is a radix-4 Booth array whose digits were recoded in the stage before.
@@ -114,6 +115,7 @@
   logic [13:0]                               coef_c;
   logic [4:0]                                coef_shift;
   logic [15:0]                               coef_threshold;
+  logic                                      coef_mask;
 
   logic [16:0]                               recode_a;
   logic [16:0]                               recode_b;
@@ -357,6 +359,7 @@
   assign coef_c = coef_q[41:28];
   assign coef_shift = coef_q[46:42];
   assign coef_threshold = coef_q[62:47];
+  assign coef_mask = coef_q[63];
 
   // Coefficient digits and the flag's limit, a cycle ahead of the products
   assign recode_a = {2'b00, coef_a, 1'b0};
@@ -372,7 +375,7 @@
       booth_c_q[digit] <= booth_digit(recode_c[2 * digit +: 3]);
     end
     limit_q <= LIMIT_WIDTH'(coef_threshold + 17'd1) << coef_shift;
-    limit_off_q <= &coef_threshold;
+    limit_off_q <= &coef_threshold | coef_mask;
   end
 
   // Weighted terms
@@ -457,6 +460,7 @@
   end
 
   // Shift, saturation and threshold
+  // A masked class never flags on its score, while a dropped pixel still does.
   // The flag compares the unshifted sum with (threshold + 1) << s, which gives the same answer as the
   // saturated score against the threshold and keeps the comparator off the shifter's path.
   assign shifted = $signed(sum_q) >>> coef_shift;
