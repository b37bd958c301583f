--- a/rtl/jd_lane_writeback.sv
+++ b/rtl/jd_lane_writeback.sv
@@ -1,9 +1,10 @@
 // Write-back of a sweep lane: d = sat16(rnd(acc * m, sh)), I and Q apart.
 // The accumulator is scaled by the two bytes of m in one stage, summed with
 // the rounding constant in the next and shifted and saturated in the third.
-// The rounded iterate then goes to the store, to the output queue in the
-// final sweep and, as the newest value of the row's own code, to the window
-// read of the next row's last product.
+// The rounded iterate, or zero for a code that the field's mask copy marks
+// inactive (rev B), then goes to the store, to the output queue in the final
+// sweep and, as the newest value of the row's own code, to the window read of
+// the next row's last product.
 
 module jd_lane_writeback (
   input  logic        clk,
@@ -196,14 +197,15 @@
   end
 
   // iterate as written
-  // The change order gates iterate_i and iterate_q with wb_active right here,
-  // between the stage 3 registers and every user, so these two assignments
-  // must stay free of other logic and keep their setup slack.
+  // Rev B writes the iterate of an inactive code as zero, to the store, the
+  // window and the output queue alike. The gate sits after the stage 3
+  // registers, so the registers and their scan order stay as in the base
+  // revision.
   logic [15:0] iterate_i;
   logic [15:0] iterate_q;
 
-  assign iterate_i = rounded_i;
-  assign iterate_q = rounded_q;
+  assign iterate_i = wb_active ? rounded_i : 16'd0;
+  assign iterate_q = wb_active ? rounded_q : 16'd0;
 
   assign store_write = stage3_valid;
   assign store_address = {stage3_symbol, stage3_code};
