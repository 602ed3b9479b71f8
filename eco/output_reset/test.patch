diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1389,6 +1389,17 @@
     return tile
 
 
+def reach_tile(rng, width, rows):
+    """A tile of random disparities whose pixels point at whole pixels up to seven rows away."""
+    tile = handoff_tile(rng, width, rows)
+    for y in range(rows):
+        for x in range(width):
+            flow_u = 16 * rng.randint(-x, width - 1 - x)
+            flow_v = 16 * rng.randint(-min(y, 7), min(rows - 1 - y, 7))
+            tile.set(x, y, flow_u, flow_v)
+    return tile
+
+
 def run_handoff(seed):
     run = Run("handoff", seed)
     run.text("handoff: contexts with both thresholds open")
@@ -1423,6 +1434,24 @@
         for y in range(12):
             narrow.set(0, y, 0, 16 * run.rng.randint(-min(y, 7), min(11 - y, 7)))
         run.tile(1, 12, 1 + number, narrow.pixel)
+
+    # The 1-wide rows write banks 0 and 2 alone, so band row 64 writes the word
+    # of bank 1 that row 0 wrote last.
+    run.drain(4)
+    run.text("handoff: rst_n, then tiles 2 x 1, 1 x 63 and 2 x 1 on band rows 0, 1 to 63 and 64")
+    run.core_reset(4)
+    for number, (width, rows) in enumerate(((2, 1), (1, 63), (2, 1))):
+        run.tile(width, rows, number, reach_tile(run.rng, width, rows).pixel)
+
+    run.drain(4)
+    run.text("handoff: rst_n, then tiles of mixed widths over 384 band rows")
+    run.core_reset(4)
+    band_rows = 0
+    while band_rows < 384:
+        width = run.rng.choice((1, 2, 3, 4, 6, 8, 10, 16, 20, 24, 33, 40, 64, 96, 130))
+        rows = run.rng.randint(1, 16)
+        run.tile(width, rows, band_rows % 4, reach_tile(run.rng, width, rows).pixel)
+        band_rows += rows
     run.text("handoff: drain")
     return run
 
@@ -1457,6 +1486,36 @@
 )
 
 
+def free_cycle_cut(width, rows, gap_from):
+    """Cycle at which rst_n finds no result due two cycles later and one due three cycles later.
+
+    The tile is sent a beat a cycle, with one idle cycle before each row from row gap_from
+    on, so that the rows read before the last row arrives leave with a free output cycle
+    between them. Returns the beat (x, y) or idle cycle (None) of every cycle, the cycle in
+    which rst_n falls, and the rank in the tile of the result due three cycles later and of
+    the last result sent.
+    """
+    steps = []
+    accepted = {}
+    ends = []
+    beats = 0
+    for y in range(rows):
+        if y >= gap_from:
+            steps.append(None)
+        for x in range(width):
+            accepted[beats] = len(steps) + 1
+            steps.append((x, y))
+            beats += 1
+        ends.append(beats - 1)
+    records = [m.RowRecord(0, row, width, ends[min(row + 7, rows - 1)]) for row in range(rows)]
+    due = m.result_cycles(records, accepted)
+    for cycle in range(due[0] - 1, len(steps)):
+        if cycle + 2 not in due and cycle + 3 in due:
+            sent = max(rank for rank, when in enumerate(due) if when <= cycle + 1)
+            return steps, cycle, due.index(cycle + 3), sent
+    raise ValueError(f"no cycle of a {width} x {rows} tile has a free output cycle two cycles after it")
+
+
 def prepare(run, faults, contents):
     """Drain the datapath, then set the start contents and the faults of the next run."""
     run.drain(4)
@@ -1605,6 +1664,27 @@
         run.selftest(OUTCOME_EITHER, withdraw=True)
         run.read(m.SELFTEST_STATUS, 0, global_page=True)
     run.tile(8, 9, 8)
+
+    run.drain(4)
+    run.text("selftest: a request after an rst_n that dropped a result due three cycles after it fell")
+    width, rows = run.rng.randint(20, 60), 12
+    steps, cut, dropped, sent = free_cycle_cut(width, rows, 3)
+    scene = Scene(run.rng, width, rows)
+    first = len(run.model.results)
+    for step in steps[:cut]:
+        if step is None:
+            run.idle(1)
+        else:
+            x, y = step
+            run.beat(scene.pixel(x, y), m.USER_FIRST if step == (0, 0) else 0, int(x == width - 1), 1)
+    run.core_reset(6)
+
+    # Equal data would hide a beat that leaves the output register without tvalid.
+    if run.model.results[first + dropped].data == run.model.results[first + sent].data:
+        raise ValueError("the dropped result equals the last result sent")
+    run.drain(4)
+    run.selftest()
+    run.read(m.SELFTEST_STATUS, 0, global_page=True)
     run.text("selftest: drain")
     return run
 
diff -ruN a/model/test_sfc_model.py b/model/test_sfc_model.py
--- a/model/test_sfc_model.py
+++ b/model/test_sfc_model.py
@@ -269,6 +269,16 @@
         self.assertEqual(cycles[9], accepted[71] + 3 + 23 + 1)
 
 
+    def test_cut_before_a_free_output_cycle(self):
+        print("timing: rst_n two cycles before the free output cycle between rows 0 and 1")
+        # Row 7 ends after 5 idle cycles and row 8 after 6, so row 0 leaves in cycles
+        # 8W + 31 to 9W + 30 and row 1 from 9W + 32.
+        for width in range(20, 61):
+            steps, cut, dropped, sent = g.free_cycle_cut(width, 12, 3)
+            self.assertEqual(len(steps), 12 * width + 9)
+            self.assertEqual((cut, dropped, sent), (9 * width + 29, width, width - 1))
+
+
 class DirectedTiles(unittest.TestCase):
     def descriptor(self, edge=15, change=0x100):
         return (256 * 16, 64 * 16, 120 * 16, 120 * 16, 1000 * 120, change, edge)
@@ -311,7 +321,22 @@
             self.assertEqual((result.data >> 48) & 7, 0)
             self.assertEqual((16 * result.row + pixel.flow_v) >> 4, result.row - 7)
             self.assertEqual(16 * result.column + pixel.flow_u, 0)
-        self.assertEqual([tile.width for tile in tiles], [1, 16, 1, 512, 1, 3, 1])
+        self.assertEqual([tile.width for tile in tiles[:7]], [1, 16, 1, 512, 1, 3, 1])
+
+    def test_handoff_tiles_past_the_band_row_wrap(self):
+        print("directed tiles: 2 x 1, 1 x 63 and 2 x 1 after a reset, then mixed widths over 384 band rows")
+        run = g.run_handoff(1)
+        run.model.finish()
+        tiles = run.model.tiles
+        self.assertEqual([(tile.width, len(tile.rows)) for tile in tiles[7:10]], [(2, 1), (1, 63), (2, 1)])
+        self.assertEqual({tile.epoch for tile in tiles[7:10]}, {tiles[6].epoch + 1})
+        mix = tiles[10:]
+        self.assertEqual({tile.epoch for tile in mix}, {tiles[6].epoch + 2})
+        self.assertGreaterEqual(sum(len(tile.rows) for tile in mix), 384)
+        self.assertGreater(len({tile.width for tile in mix}), 4)
+        results = [result for result in run.model.results if result.tile >= 7]
+        self.assertEqual(len(results), sum(tile.width * len(tile.rows) for tile in tiles[7:]))
+        self.assertEqual({(result.data >> 48) & 7 for result in results}, {0})
 
     def test_blind_bits_found_in_a_flat_tile(self):
         tile = g.Directed(8, 2)
diff -ruN a/tb/sfc_tb.sv b/tb/sfc_tb.sv
--- a/tb/sfc_tb.sv
+++ b/tb/sfc_tb.sv
@@ -36,6 +36,11 @@
     localparam int CORE_LIFTS_TEST = 0;
     localparam int SENSOR_RESET_SEEN_TEST = 6;
 
+    // In test mode m_axis_tvalid falls one cycle after rst_n, because its
+    // register clears at the next edge, while s_axis_tready falls at once.
+    localparam int VALID_ACTS = 2;
+    localparam int VALID_ACTS_TEST = 1;
+
     // Slack on the cycle in which a freed descriptor, a returned read credit or
     // a new alarm threshold is seen at the ports
     localparam int RELEASE_SLACK = 2;
@@ -189,6 +194,7 @@
     longint core_release;
     int core_acts;
     int core_lifts;
+    int valid_acts;
     longint ready_fell;
     longint ready_rose;
     longint valid_fell;
@@ -780,6 +786,7 @@
                     core_release = NEVER;
                     core_acts = test_mode ? CORE_ACTS_TEST : CORE_ACTS;
                     core_lifts = test_mode ? CORE_LIFTS_TEST : CORE_LIFTS;
+                    valid_acts = test_mode ? VALID_ACTS_TEST : VALID_ACTS;
                     ready_fell = NEVER;
                     ready_rose = NEVER;
                     valid_fell = NEVER;
@@ -989,8 +996,9 @@
         if (n == core_release + core_lifts && s_axis_tready !== 1'b1) begin
             fail($sformatf("s_axis_tready is not high in cycle %0d after rst_n rose", core_lifts));
         end
-        if (n > core_fall + core_acts && n <= core_release + core_lifts && m_axis_tvalid !== 1'b0) begin
-            fail("m_axis_tvalid high while the core reset is high");
+        if (n >= core_fall + valid_acts && n <= core_release + core_lifts && m_axis_tvalid !== 1'b0) begin
+            fail($sformatf("m_axis_tvalid is %b in cycle %0d after rst_n fell, while the core reset is high",
+                           m_axis_tvalid, n - core_fall));
         end
         if (n >= 3 && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axis_tready,
                                   safety_temp_code, safety_temp_valid, safety_overtemp})) begin
@@ -1463,6 +1471,7 @@
         sensor_release_time = 0;
         core_acts = CORE_ACTS;
         core_lifts = CORE_LIFTS;
+        valid_acts = VALID_ACTS;
         ready_fell = NEVER;
         ready_rose = NEVER;
         valid_fell = NEVER;
