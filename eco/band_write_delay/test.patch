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
@@ -201,8 +204,95 @@
                     assert (!overwritten);
                     // row parity matches the bank
                     assert (check_row[0] == ROW[0]);
+                    // word not written on the edge of the read
+                    assert (!same_edge);
                 end
             end
+
+            // check the read schedule against row starts and last writes
+            // Row g + 16 takes slot g[3:0] from row g. Its first pixel is accepted
+            // at edge A, which loads it into the port register (pixel_valid with
+            // pixel_col 0), and the band can write it from edge A + 5 on, so every
+            // read of row g must be issued by edge A + 4. A read or write is issued
+            // at the edge that samples its enable, and a word is one address of one
+            // macro. The row of a write shows as written_band_row in the cycle
+            // after it. The last write of a word for row g is the last write to it
+            // with that row, and every read of the word for row g must follow it:
+            // the word was last written for row g, and no write for row g comes at
+            // the edge of the read or later.
+            reg [31:0]  edge_number;
+            reg [7:0]   start_seen;
+            reg [5:0]   start_row [0:7];
+            reg [31:0]  start_edge [0:7];
+            reg         write_seen;
+            reg [8:0]   written_location;
+            reg [511:0] word_valid;
+            reg [511:0] word_read;
+            reg [5:0]   word_row [0:511];
+
+            wire       row_start = pixel_valid & (pixel_col == 9'd0) & (pixel_band_row[0] == ROW[0]);
+            wire [2:0] start_slot = pixel_band_row[3:1];
+            wire [2:0] read_slot = check_row[3:1];
+            wire [5:0] slot_lead = start_row[read_slot] - check_row;
+            wire       replaced = start_seen[read_slot] & ((slot_lead == 6'd16) | (slot_lead == 6'd32));
+            wire       in_time = (slot_lead == 6'd16) & (edge_number + 32'd1 <= start_edge[read_slot] + 32'd4);
+
+            wire [5:0] written_row = written_band_row[6*COLUMN +: 6];
+            wire [8:0] read_location = {read_macro[2*b +: 2], read_address[7*b +: 7]};
+            wire       same_location = write_seen & (written_location == read_location);
+            wire       last_written = (same_location & (written_row == check_row))
+                                      | (~same_location & word_valid[read_location]
+                                         & (word_row[read_location] == check_row));
+            wire       read_too_early = word_valid[written_location] & word_read[written_location]
+                                        & (word_row[written_location] == written_row);
+
+            // record the newest row start of each slot
+            always @(posedge clk) begin
+                if (core_reset) begin
+                    edge_number <= 32'd0;
+                    start_seen <= 8'd0;
+                end else begin
+                    edge_number <= edge_number + 32'd1;
+                    if (row_start) begin
+                        start_seen[start_slot] <= 1'b1;
+                        start_row[start_slot] <= pixel_band_row;
+                        start_edge[start_slot] <= edge_number;
+                    end
+                end
+            end
+
+            // record the row of each word's last write, and its reads
+            always @(posedge clk) begin
+                if (core_reset) begin
+                    write_seen <= 1'b0;
+                    word_valid <= 512'd0;
+                    word_read <= 512'd0;
+                end else begin
+                    write_seen <= write_here;
+                    written_location <= {write_slot[3:2], write_address};
+                    if (write_seen) begin
+                        word_valid[written_location] <= 1'b1;
+                        word_row[written_location] <= written_row;
+                        word_read[written_location] <= 1'b0;
+                    end
+                    if (read_enable[b] & last_written) begin
+                        word_read[read_location] <= 1'b1;
+                    end
+                end
+            end
+
+            always @(posedge clk) begin
+                if (!core_reset && read_enable[b]) begin
+                    // old row read by edge A + 4 of the row replacing it
+                    assert (!replaced || in_time);
+                    // word last written for the row of the read
+                    assert (last_written);
+                end
+                if (!core_reset && write_seen) begin
+                    // no read of the word for this row before this write
+                    assert (!read_too_early);
+                end
+            end
         end
     endgenerate
 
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
 
