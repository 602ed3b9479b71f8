--- a/rtl/sfc_band.v
+++ b/rtl/sfc_band.v
@@ -24,9 +24,9 @@
     // lane col[2:1].
 
     // register the incoming pixel
-    // With this register, the assembly and the write registers, a pixel is
-    // written at the fourth edge after its acceptance and a read from the
-    // fifth edge on returns it.
+    // With this register, the stage after it, the assembly and the write
+    // registers, a pixel is written at the fifth edge after its acceptance and
+    // a read from the sixth edge on returns it.
     reg        input_valid;
     reg [8:0]  input_col;
     reg [5:0]  input_band_row;
@@ -48,10 +48,35 @@
         input_disp_t1 <= pixel_disp_t1;
     end
 
+    // delay the pixel by one more edge
+    // The last band read of a row and the first write of the row that replaces
+    // it in its slot would otherwise fall on one edge at W = 1, and the register
+    // file gives no order for a read and a write of one word on one edge.
+    reg        stage_valid;
+    reg [8:0]  stage_col;
+    reg [5:0]  stage_band_row;
+    reg        stage_row_end;
+    reg [15:0] stage_disp_t1;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            stage_valid <= 1'b0;
+        end else begin
+            stage_valid <= input_valid;
+        end
+    end
+
+    always @(posedge clk) begin
+        stage_col <= input_col;
+        stage_band_row <= input_band_row;
+        stage_row_end <= input_row_end;
+        stage_disp_t1 <= input_disp_t1;
+    end
+
     // assemble one word for each column parity, then register it for its write
-    wire       input_parity = input_col[0];
-    wire [1:0] input_lane = input_col[2:1];
-    wire       input_close = input_row_end | (input_lane == 2'd3);
+    wire       stage_parity = stage_col[0];
+    wire [1:0] stage_lane = stage_col[2:1];
+    wire       stage_close = stage_row_end | (stage_lane == 2'd3);
 
     wire [1:0]   write_valid;
     wire [7:0]   write_slot_bits;
@@ -75,21 +100,21 @@
             reg [5:0]  last_row;
             reg [5:0]  last_word;
 
-            wire here = input_valid & (input_parity == p);
-            wire other_closes = input_valid & (input_parity != p) & input_row_end & assembly_open;
+            wire here = stage_valid & (stage_parity == p);
+            wire other_closes = stage_valid & (stage_parity != p) & stage_row_end & assembly_open;
 
             // Select the lane with a case. Yosys writes a variable part-select on
             // the left as one with a negative start, which Verilator reads from bit 0.
             always @(posedge clk) begin
                 if (here) begin
-                    case (input_lane)
-                        2'd0: assembly_data[15:0] <= input_disp_t1;
-                        2'd1: assembly_data[31:16] <= input_disp_t1;
-                        2'd2: assembly_data[47:32] <= input_disp_t1;
-                        default: assembly_data[63:48] <= input_disp_t1;
+                    case (stage_lane)
+                        2'd0: assembly_data[15:0] <= stage_disp_t1;
+                        2'd1: assembly_data[31:16] <= stage_disp_t1;
+                        2'd2: assembly_data[47:32] <= stage_disp_t1;
+                        default: assembly_data[63:48] <= stage_disp_t1;
                     endcase
-                    assembly_word <= input_col[8:3];
-                    assembly_band_row <= input_band_row;
+                    assembly_word <= stage_col[8:3];
+                    assembly_band_row <= stage_band_row;
                 end
             end
 
@@ -99,8 +124,8 @@
                     assembly_open <= 1'b0;
                     assembly_close <= 1'b0;
                 end else if (here) begin
-                    assembly_open <= ~input_close;
-                    assembly_close <= input_close;
+                    assembly_open <= ~stage_close;
+                    assembly_close <= stage_close;
                 end else if (other_closes) begin
                     assembly_open <= 1'b0;
                     assembly_close <= 1'b1;
