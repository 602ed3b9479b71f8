--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=reset_sensor",
       "+test=reset_both",
       "+test=thermal",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=handoff"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/sfc_band.v
+++ b/rtl/sfc_band.v
@@ -184,14 +184,17 @@
 
             // check the hand-off in both orders
             // A read of band row g must find its word written for row g and not
-            // yet written for row g + 16. A write at the edge of the read does
-            // not count, because the macro returns the old word then.
+            // yet written for row g + 16. A write of the same word at the edge
+            // of the read is an error as well, because the register file gives
+            // no order for the two and the read returns an unknown word.
             wire [5:0] check_row = read_band_row[6*b +: 6];
             wire [5:0] check_word = read_address[7*b +: 6];
             wire [5:0] lead = written_band_row[6*COLUMN +: 6] - check_row;
             wire       word_reached = written_word[6*COLUMN +: 6] >= check_word;
             wire       written = (~lead[5] & (lead != 6'd0)) | ((lead == 6'd0) & word_reached);
             wire       overwritten = (~lead[5] & (lead > 6'd16)) | ((lead == 6'd16) & word_reached);
+            wire       same_edge = write_here & (write_slot[3:2] == read_macro[2*b +: 2])
+                                   & (write_address == read_address[7*b +: 7]);
 
             always @(posedge clk) begin
                 if (!core_reset && read_enable[b]) begin
@@ -201,6 +204,8 @@
                     assert (!overwritten);
                     // row parity matches the bank
                     assert (check_row[0] == ROW[0]);
+                    // word not written on the edge of the read
+                    assert (!same_edge);
                 end
             end
         end
--- a/tb/models/fakeregfile_128x64.v
+++ b/tb/models/fakeregfile_128x64.v
@@ -22,12 +22,27 @@
         end
     end
 
+    // unknown word of a read on the edge of its write
+    // A two-state simulator has no X, so under Verilator the inverse of the
+    // old word stands for the unknown word, and can never pass for the old one.
+`ifdef VERILATOR
+    wire [63:0] unknown_word = ~memory[raddr_in];
+`else
+    wire [63:0] unknown_word = {64{1'bx}};
+`endif
+
     // read, holding the output between reads
-    // A read and a write of one word at the same edge return the old word,
-    // because both clocks sample before the array changes.
+    // The register file gives no order for a read and a write of one word on
+    // one edge, so the bits that the write changes are unknown to the read.
+    // Both clocks are tied to one clock in the design, so a write enable seen
+    // at the read edge is a write on that edge.
     always @(posedge rclk) begin
         if (ren_in) begin
-            read_word <= memory[raddr_in];
+            if (wen_in && waddr_in == raddr_in) begin
+                read_word <= (memory[raddr_in] & ~wmask_in) | (unknown_word & wmask_in);
+            end else begin
+                read_word <= memory[raddr_in];
+            end
         end
     end
 
