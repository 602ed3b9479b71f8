# Deliberate test bug, never to be merged: the alarm falls with the third code
# in a row below the threshold instead of the fourth, so the overtemp_release
# run of the testbench must fail.
diff -ruN a/rtl/sfc_thermal.v b/rtl/sfc_thermal.v
--- a/rtl/sfc_thermal.v
+++ b/rtl/sfc_thermal.v
@@ -313,7 +313,7 @@
         end else begin
             stage_code <= received_code;
             stage_valid <= received_valid;
-            stage_overtemp <= overtemp_now | (overtemp_held & ~(code_mark & (overtemp_count == 2'd3)));
+            stage_overtemp <= overtemp_now | (overtemp_held & ~(code_mark & (overtemp_count == 2'd2)));
             overtemp_count <= overtemp_held ? overtemp_count + {1'b0, code_mark} : 2'd0;
         end
     end
