--- a/rtl/sfc.v
+++ b/rtl/sfc.v
@@ -36,20 +36,26 @@
 
     // resets
     wire core_reset;
+    wire output_reset;
     wire sensor_reset;
+    /* verilator lint_off UNUSEDSIGNAL */
+    wire sensor_early_reset;
+    /* verilator lint_on UNUSEDSIGNAL */
 
     sfc_reset_sync u_core_reset (
-        .clk       (clk),
-        .arst_n    (rst_n),
-        .test_mode (test_mode),
-        .reset     (core_reset)
+        .clk         (clk),
+        .arst_n      (rst_n),
+        .test_mode   (test_mode),
+        .reset       (core_reset),
+        .early_reset (output_reset)
     );
 
     sfc_reset_sync u_sensor_reset (
-        .clk       (sensor_clk),
-        .arst_n    (sensor_rst_n),
-        .test_mode (test_mode),
-        .reset     (sensor_reset)
+        .clk         (sensor_clk),
+        .arst_n      (sensor_rst_n),
+        .test_mode   (test_mode),
+        .reset       (sensor_reset),
+        .early_reset (sensor_early_reset)
     );
 
     // unpacker
@@ -482,7 +488,7 @@
     // output beats
     sfc_pack u_pack (
         .clk            (clk),
-        .core_reset     (core_reset),
+        .output_reset   (output_reset),
         .scan_en        (scan_en),
         .motion_valid   (motion_valid),
         .motion_reason  (motion_reason),
--- a/rtl/sfc_band.v
+++ b/rtl/sfc_band.v
@@ -95,12 +95,33 @@
     wire [1:0] stage_lane = stage_col[2:1];
     wire       stage_close = stage_row_end | (stage_lane == 2'd3);
 
+    // count band rows past their 6-bit wrap for the hand-off checks
+    // Every row that is still read or written lies within 32 rows of the newest row start,
+    // so a 6-bit row is taken as the full row nearest to that start.
+    reg [31:0] newest_row;
+
+    function automatic [31:0] full_row(input [5:0] row);
+        reg [5:0] offset;
+        begin
+            offset = row - newest_row[5:0];
+            full_row = newest_row + {{26{offset[5]}}, offset};
+        end
+    endfunction
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            newest_row <= 32'd0;
+        end else if (pixel_valid && pixel_col == 9'd0) begin
+            newest_row <= full_row(pixel_band_row);
+        end
+    end
+
     wire [1:0]   write_valid;
     wire [7:0]   write_slot_bits;
     wire [11:0]  write_word;
     wire [127:0] write_data;
-    wire [11:0]  written_band_row;
     wire [11:0]  written_word;
+    wire [63:0]  written_band_row;
 
     genvar p;
     generate
@@ -114,7 +135,7 @@
             reg [5:0]  write_row;
             reg [5:0]  write_index;
             reg [63:0] write_word_data;
-            reg [5:0]  last_row;
+            reg [31:0] last_row;
             reg [5:0]  last_word;
 
             wire here = stage_valid & (stage_parity == p);
@@ -181,10 +202,10 @@
             // keep the last written row and word for the hand-off check
             always @(posedge clk) begin
                 if (core_reset) begin
-                    last_row <= 6'h3f;
+                    last_row <= 32'hffffffff;
                     last_word <= 6'h3f;
                 end else if (write_pending & ~selftest_running) begin
-                    last_row <= write_row;
+                    last_row <= full_row(write_row);
                     last_word <= write_index;
                 end
             end
@@ -193,7 +214,7 @@
             assign write_slot_bits[4*p +: 4] = write_row[3:0];
             assign write_word[6*p +: 6] = write_index;
             assign write_data[64*p +: 64] = write_word_data;
-            assign written_band_row[6*p +: 6] = last_row;
+            assign written_band_row[32*p +: 32] = last_row;
             assign written_word[6*p +: 6] = last_word;
         end
     endgenerate
@@ -259,12 +280,14 @@
             // yet written for row g + 16. A write of the same word at the edge
             // of the read is an error as well, because the register file gives
             // no order for the two and the read returns an unknown word.
-            wire [5:0] check_row = read_band_row[6*b +: 6];
-            wire [5:0] check_word = read_address[7*b +: 6];
-            wire [5:0] lead = written_band_row[6*COLUMN +: 6] - check_row;
-            wire       word_reached = written_word[6*COLUMN +: 6] >= check_word;
-            wire       written = (~lead[5] & (lead != 6'd0)) | ((lead == 6'd0) & word_reached);
-            wire       overwritten = (~lead[5] & (lead > 6'd16)) | ((lead == 6'd16) & word_reached);
+            wire [5:0]  check_row = read_band_row[6*b +: 6];
+            wire [31:0] check_full_row = full_row(check_row);
+            wire [5:0]  check_word = read_address[7*b +: 6];
+            wire [31:0] written_row = written_band_row[32*COLUMN +: 32];
+            wire signed [31:0] lead = written_row - check_full_row;
+            wire        word_reached = written_word[6*COLUMN +: 6] >= check_word;
+            wire        written = (lead > 0) | ((lead == 0) & word_reached);
+            wire        overwritten = (lead > 16) | ((lead == 16) & word_reached);
             wire       same_macro = write_here & (write_slot[3:2] == read_macro[2*b +: 2]);
             wire       same_edge = same_macro & (write_address == read_address[7*b +: 7]);
 
@@ -302,29 +325,28 @@
             // earlier in the same run.
             reg [31:0]  edge_number;
             reg [7:0]   start_seen;
-            reg [5:0]   start_row [0:7];
+            reg [31:0]  start_row [0:7];
             reg [31:0]  start_edge [0:7];
             reg         write_seen;
             reg         write_seen_test;
             reg [8:0]   written_location;
             reg [511:0] word_valid;
             reg [511:0] word_read;
-            reg [5:0]   word_row [0:511];
+            reg [31:0]  word_row [0:511];
             reg [511:0] word_tested;
 
             wire       row_start = pixel_valid & (pixel_col == 9'd0) & (pixel_band_row[0] == ROW[0]);
             wire [2:0] start_slot = pixel_band_row[3:1];
             wire [2:0] read_slot = check_row[3:1];
-            wire [5:0] slot_lead = start_row[read_slot] - check_row;
-            wire       replaced = start_seen[read_slot] & ((slot_lead == 6'd16) | (slot_lead == 6'd32));
-            wire       in_time = (slot_lead == 6'd16) & (edge_number + 32'd1 <= start_edge[read_slot] + 32'd4);
+            wire [31:0] slot_lead = start_row[read_slot] - check_full_row;
+            wire       replaced = start_seen[read_slot] & ((slot_lead == 32'd16) | (slot_lead == 32'd32));
+            wire       in_time = (slot_lead == 32'd16) & (edge_number + 32'd1 <= start_edge[read_slot] + 32'd4);
 
-            wire [5:0] written_row = written_band_row[6*COLUMN +: 6];
             wire [8:0] read_location = {read_macro[2*b +: 2], read_address[7*b +: 7]};
             wire       same_location = write_seen & (written_location == read_location);
-            wire       last_written = (same_location & (written_row == check_row))
+            wire       last_written = (same_location & (written_row == check_full_row))
                                       | (~same_location & word_valid[read_location]
-                                         & (word_row[read_location] == check_row));
+                                         & (word_row[read_location] == check_full_row));
             wire       read_too_early = word_valid[written_location] & word_read[written_location]
                                         & (word_row[written_location] == written_row);
             wire       tested = (same_location & write_seen_test) | word_tested[read_location];
@@ -338,7 +360,7 @@
                     edge_number <= edge_number + 32'd1;
                     if (row_start) begin
                         start_seen[start_slot] <= 1'b1;
-                        start_row[start_slot] <= pixel_band_row;
+                        start_row[start_slot] <= full_row(pixel_band_row);
                         start_edge[start_slot] <= edge_number;
                     end
                 end
--- a/rtl/sfc_pack.v
+++ b/rtl/sfc_pack.v
@@ -2,7 +2,7 @@
 
 module sfc_pack (
   input  wire        clk,
-  input  wire        core_reset,
+  input  wire        output_reset,
   input  wire        scan_en,
 
   input  wire        motion_valid,
@@ -73,8 +73,10 @@
   wire [50:0] response_beat = {10'd0, head[40:0]};
 
   // Load the output register
+  // The output stage takes its reset a cycle ahead of the rest of the block, so that no beat
+  // leaves in the first cycle of reset.
   always @(posedge clk) begin
-    if (core_reset) begin
+    if (output_reset) begin
       write_pointer <= 5'd0;
       read_pointer <= 5'd0;
       m_axis_tvalid <= 1'b0;
@@ -98,11 +100,13 @@
   end
 
   // Load the beat data only when a beat leaves
+  // The reset closes the gate as well, so that the data of the last beat sent stays on the
+  // port through reset and a self-test run.
   wire output_clk;
 
   sfc_clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (send),
+    .enable      (send & !output_reset),
     .test_enable (scan_en),
     .gated_clk   (output_clk)
   );
@@ -117,7 +121,7 @@
 
   // Catch a push beyond the credit of the unpacker
   always @(posedge clk) begin
-    if (!core_reset)
+    if (!output_reset)
       assert (!(resp_push && response_full && !send_response));
   end
 
--- a/rtl/sfc_reset_sync.v
+++ b/rtl/sfc_reset_sync.v
@@ -4,7 +4,8 @@
     input  wire clk,
     input  wire arst_n,
     input  wire test_mode,
-    output wire reset
+    output wire reset,
+    output wire early_reset
 );
 
     reg meta_n;
@@ -39,4 +40,9 @@
     (* keep *) wire chain_enable = !(test_mode & arst_n);
     assign reset = bypass | (chain_enable & !release_n);
 
+    // Reset one cycle ahead, from the third stage
+    // A register that clears on it holds its reset value from the first cycle of reset, the
+    // cycle in which the rest of the block first clears on reset.
+    assign early_reset = bypass | (chain_enable & !delay_n);
+
 endmodule
