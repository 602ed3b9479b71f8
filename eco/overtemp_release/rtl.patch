diff -ruN a/rtl/sfc_thermal.v b/rtl/sfc_thermal.v
--- a/rtl/sfc_thermal.v
+++ b/rtl/sfc_thermal.v
@@ -262,6 +262,8 @@
     reg [9:0] stage_code;
     reg       stage_valid;
     reg       stage_overtemp;
+    reg       code_mark;
+    reg [1:0] overtemp_count;
 
     // The sensor side clears its code one sensor_clk edge after its reset
     // rises, long after the synchronised reset has arrived here. Take
@@ -290,16 +292,29 @@
         end
     end
 
-    // Compare with the threshold
+    // Mark a code written in the last cycle, taken or cleared. The mark needs
+    // no reset, because every reset writes the code.
+    always @(posedge clk) begin
+        code_mark <= core_reset | sensor_reset_seen | code_take;
+    end
+
+    // A high alarm holds while the code stays valid, and falls with the fourth
+    // code in a row below the threshold.
+    wire overtemp_now = received_valid & (received_code >= overtemp_threshold);
+    wire overtemp_held = received_valid & stage_overtemp & ~overtemp_now;
+
+    // Compare with the threshold and count codes below it
     always @(posedge clk) begin
         if (core_reset) begin
             stage_code <= 10'd0;
             stage_valid <= 1'b0;
             stage_overtemp <= 1'b0;
+            overtemp_count <= 2'd0;
         end else begin
             stage_code <= received_code;
             stage_valid <= received_valid;
-            stage_overtemp <= received_valid & (received_code >= overtemp_threshold);
+            stage_overtemp <= overtemp_now | (overtemp_held & ~(code_mark & (overtemp_count == 2'd3)));
+            overtemp_count <= overtemp_held ? overtemp_count + {1'b0, code_mark} : 2'd0;
         end
     end
 
diff -ruN a/rtl/sfc_unpack.v b/rtl/sfc_unpack.v
--- a/rtl/sfc_unpack.v
+++ b/rtl/sfc_unpack.v
@@ -63,7 +63,7 @@
     input  wire [31:0]  selftest_status
 );
 
-    localparam [7:0] VERSION = 8'h02;
+    localparam [7:0] VERSION = 8'h03;
 
     // tile tracking state
     reg         tile_open;
