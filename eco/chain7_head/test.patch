diff -ruN a/tb/capture_flops.py b/tb/capture_flops.py
--- a/tb/capture_flops.py
+++ b/tb/capture_flops.py
@@ -8,9 +8,12 @@
 import scan_chains
 
 # Phase of the pause between load and capture, in shift cycles after the last
-# rising edge of the load. The bench stops clk low after its falling edge, and
-# sensor_clk high before it.
-PAUSE_PHASE = {"clk": 0.75, "sensor_clk": 0.25}
+# rising edge of the load. The bench stops clk low after its falling edge. It
+# stops sensor_clk high before it where a falling-edge flop follows a rising-edge
+# one, since that flop would copy its neighbour on the falling edge, and low
+# after it otherwise.
+PAUSE_PHASE = {"clk": 0.75, "sensor_clk": 0.75}
+HELD_PAUSE_PHASE = 0.25
 
 # Words and width of each SRAM model
 MACROS = {"fakeregfile_128x64": (128, 64), "fakeram_256x128": (256, 128)}
@@ -96,9 +99,24 @@
     other_flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("DFF"))
     macros = sorted((name, cell) for name, (cell, _) in instances.items() if cell in MACROS)
 
+    # Hold the falling edge of sensor_clk if a falling-edge flop follows a rising-edge one
+    hold_fall = False
+    for chain in range(scan_chains.CHAINS):
+        try:
+            flops = trace_hops(instances, drivers, chain)
+            edges = [rising for _, rising in arrivals(instances, drivers, chain, flops)]
+        except scan_chains.ChainError:
+            continue
+        if any(not rising and index > 0 and edges[index - 1] for index, rising in enumerate(edges)):
+            hold_fall = True
+    if hold_fall:
+        PAUSE_PHASE["sensor_clk"] = HELD_PAUSE_PHASE
+    print(f"capture_flops: sensor_clk pauses {'high before' if hold_fall else 'low after'} its falling edge")
+
     # Trace every chain
     rows = []
     delays = []
+    bits = []
     inverts = []
     errors = 0
     for chain in range(scan_chains.CHAINS):
@@ -115,13 +133,16 @@
             continue
         phase = PAUSE_PHASE[scan_chains.CHAIN_CLOCKS[chain]]
         delay = scan_chains.shift_delay([rising for _, rising in times])
+        cycles = scan_chains.own_bits([rising for _, rising in times])
         out_parity = scan_chains.trace_chain(instances, drivers, chain)[1]
         delays.append(delay)
+        bits.append(cycles)
         inverts.append(out_parity)
         for (name, parity), (arrival, _) in zip(flops, times):
             gated = clock_gates(instances, drivers, name) > 0
             rows.append((chain, math.ceil(arrival - phase), parity, name, int(gated)))
-        print(f"capture_flops: chain {chain}: {len(flops)} flops, {delay} shift cycles, "
+        print(f"capture_flops: chain {chain}: {len(flops)} flops, {cycles} shift cycles, "
+              f"{delay} from scan_in to scan_out, "
               f"oldest bit {max(row[1] for row in rows if row[0] == chain)} cycles before the pause")
 
     missing = scan_flops - {row[3] for row in rows}
@@ -146,7 +167,9 @@
         f"    localparam int MACROS = {len(macros)};",
         f"    localparam int CHAINS = {scan_chains.CHAINS};",
         f"    localparam int CHAIN_DELAY [CHAINS] = '{{{', '.join(str(delay) for delay in delays)}}};",
+        f"    localparam int CHAIN_BITS [CHAINS] = '{{{', '.join(str(count) for count in bits)}}};",
         f"    localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};",
+        f"    localparam bit HOLD_SENSOR_FALL = {int(hold_fall)};",
         "",
         "    localparam int CHAIN [FLOPS] = '{",
         f"        {table([str(row[0]) for row in rows])}",
diff -ruN a/tb/scan_chains.py b/tb/scan_chains.py
--- a/tb/scan_chains.py
+++ b/tb/scan_chains.py
@@ -145,6 +145,37 @@
     return math.floor(arrival - SAMPLE_PHASE) + 1
 
 
+def own_bits(edges):
+    """Flops that hold a bit of their own through a load and an unload, for the best pause."""
+    count = len(edges)
+    best = 0
+    for pause in (SAMPLE_PHASE, DRIVE_PHASE):
+        arrival = DRIVE_PHASE
+        ages = set()
+        for rising in edges:
+            if rising:
+                arrival = math.floor(arrival) + 1.0
+            else:
+                arrival = math.floor(arrival - 0.5) + 1.5
+            ages.add(math.ceil(arrival - pause))
+
+        # Shift the captured bits out, sampling scan_out a quarter cycle before each rising edge
+        state = list(range(count))
+        seen = set()
+        events = ["sample", "rise", "fall"] if pause == SAMPLE_PHASE else ["fall", "sample", "rise"]
+        for _ in range(count + 2):
+            for event in events:
+                if event == "sample":
+                    if state and state[-1] is not None:
+                        seen.add(state[-1])
+                    continue
+                edge = event == "rise"
+                state = [(state[index - 1] if index else None) if rising == edge else state[index]
+                         for index, rising in enumerate(edges)]
+        best = max(best, min(len(ages), len(seen)))
+    return best
+
+
 def main():
     parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
     parser.add_argument("netlist")
@@ -180,11 +211,13 @@
             continue
         stitched.update(flops)
         delay = shift_delay(edges)
+        cycles = own_bits(edges)
         falling = edges.count(False)
         print(f"scan_chains: chain {chain}: {len(flops)} flops on {CHAIN_CLOCKS[chain]}, "
               f"{falling} on the falling edge, {'inverting' if parity else 'not inverting'}, "
-              f"{delay} shift cycles")
-        plusargs += [f"+chain_delay{chain}={delay}", f"+chain_invert{chain}={parity}"]
+              f"{cycles} shift cycles, {delay} cycles from scan_in to scan_out")
+        plusargs += [f"+chain_delay{chain}={delay}", f"+chain_cycles{chain}={cycles}",
+                     f"+chain_invert{chain}={parity}"]
 
     missing = sorted(scan_flops - stitched)
     if missing:
diff -ruN a/tb/sfc_capture_tb.sv b/tb/sfc_capture_tb.sv
--- a/tb/sfc_capture_tb.sv
+++ b/tb/sfc_capture_tb.sv
@@ -198,12 +198,12 @@
             changed[chain] = 0;
             x_bits[chain] = 0;
             flush_errors[chain] = 0;
-            for (int bit_index = 0; bit_index < flops.CHAIN_DELAY[chain] + FLUSH_BITS; bit_index++) begin
+            for (int bit_index = 0; bit_index < flops.CHAIN_BITS[chain] + FLUSH_BITS; bit_index++) begin
                 unchanged = driven[load_cycles - 1 + bit_index - flops.CHAIN_DELAY[chain]][chain]
                             ^ flops.CHAIN_INVERT[chain];
                 if (unloaded[chain][bit_index] !== 1'b0 && unloaded[chain][bit_index] !== 1'b1) begin
                     x_bits[chain] = x_bits[chain] + 1;
-                end else if (bit_index >= flops.CHAIN_DELAY[chain]) begin
+                end else if (bit_index >= flops.CHAIN_BITS[chain]) begin
                     if (unloaded[chain][bit_index] !== unchanged) begin
                         flush_errors[chain] = flush_errors[chain] + 1;
                     end
@@ -223,7 +223,7 @@
             return;
         end
         for (int chain = 0; chain < CHAINS; chain++) begin
-            for (int bit_index = 0; bit_index < flops.CHAIN_DELAY[chain]; bit_index++) begin
+            for (int bit_index = 0; bit_index < flops.CHAIN_BITS[chain]; bit_index++) begin
                 $fwrite(handle, "%b", unloaded[chain][bit_index]);
             end
             $fwrite(handle, "\n");
@@ -231,6 +231,44 @@
         $fclose(handle);
     endtask
 
+    // Check that every scan flop has an unloaded bit of its own
+    task automatic check_names();
+        int owner [CHAINS][MAX_CYCLES];
+        int unnamed;
+        int shared;
+        int bit_index;
+        unnamed = 0;
+        shared = 0;
+        for (int chain = 0; chain < CHAINS; chain++) begin
+            for (int index = 0; index < MAX_CYCLES; index++) begin
+                owner[chain][index] = -1;
+            end
+        end
+        for (int index = 0; index < flops.FLOPS; index++) begin
+            bit_index = flops.CHAIN_DELAY[flops.CHAIN[index]] - flops.AGE[index];
+            if (bit_index < 0 || bit_index >= flops.CHAIN_BITS[flops.CHAIN[index]]) begin
+                unnamed = unnamed + 1;
+                if (unnamed <= 3) begin
+                    $display("CAPTURE FAIL flop %s has no unloaded bit", flops.NAME[index]);
+                end
+            end else if (owner[flops.CHAIN[index]][bit_index] >= 0) begin
+                shared = shared + 1;
+                if (shared <= 3) begin
+                    $display("CAPTURE FAIL flops %s and %s share unloaded bit %0d of chain %0d",
+                             flops.NAME[owner[flops.CHAIN[index]][bit_index]], flops.NAME[index],
+                             bit_index, flops.CHAIN[index]);
+                end
+            end else begin
+                owner[flops.CHAIN[index]][bit_index] = index;
+            end
+        end
+        if (unnamed + shared > 0) begin
+            errors = errors + 1;
+        end
+        $display("capture: %0d of %0d scan flops have an unloaded bit of their own, %0d have none, %0d share one",
+                 flops.FLOPS - unnamed - shared, flops.FLOPS, unnamed, shared);
+    endtask
+
     // Compare the unloaded bits with those of the functional run
     task automatic compare_reference(output int reference_x);
         int handle;
@@ -261,11 +299,11 @@
             return;
         end
         for (int chain = 0; chain < CHAINS; chain++) begin
-            if ($fgets(line, handle) == 0 || line.len() < flops.CHAIN_DELAY[chain]) begin
+            if ($fgets(line, handle) == 0 || line.len() < flops.CHAIN_BITS[chain]) begin
                 fail($sformatf("the functional run's unload of chain %0d is short", chain));
                 break;
             end
-            for (int bit_index = 0; bit_index < flops.CHAIN_DELAY[chain]; bit_index++) begin
+            for (int bit_index = 0; bit_index < flops.CHAIN_BITS[chain]; bit_index++) begin
                 bit_text = $sformatf("%b", unloaded[chain][bit_index]);
                 if (line[bit_index] != "0" && line[bit_index] != "1") begin
                     reference_x = reference_x + 1;
@@ -329,8 +367,8 @@
         end
         longest = 0;
         for (int chain = 0; chain < CHAINS; chain++) begin
-            if (flops.CHAIN_DELAY[chain] > longest) begin
-                longest = flops.CHAIN_DELAY[chain];
+            if (flops.CHAIN_BITS[chain] > longest) begin
+                longest = flops.CHAIN_BITS[chain];
             end
         end
         load_cycles = longest + LOAD_MARGIN;
@@ -341,6 +379,7 @@
             $finish;
         end
         build_load();
+        check_names();
         $display("capture: %s run, %s load, seed %0d, %0d pulses", run_kind, load_kind, seed, pulses);
 
         // Reset with test_mode low, then let both synchronisers release
@@ -358,11 +397,12 @@
         scan_en = 1'b1;
         #(HALF_PERIOD);
         $display("capture: loading %0d cycles at %0.1f ns", load_cycles, 2.0 * HALF_PERIOD);
-        // Hold sensor_clk high after the last rising edge of the load. The
-        // falling-edge flop at the end of chain 7 copies its neighbour on the
-        // next falling edge, and no load could then set both to 1.
+        // Hold sensor_clk high after the last rising edge of the load where a
+        // falling-edge flop ends a run of rising-edge ones, since it would copy
+        // its neighbour on the next falling edge. A falling-edge flop at the head
+        // takes its own bit on that edge.
         for (int cycle = 0; cycle < load_cycles; cycle++) begin
-            shift_cycle(cycle, cycle < load_cycles - 1, -1);
+            shift_cycle(cycle, cycle < load_cycles - 1 || !flops.HOLD_SENSOR_FALL, -1);
         end
         check_load();
 
@@ -392,7 +432,7 @@
             fail($sformatf("the reset synchronisers hold %b after the capture", flops.other_qn));
         end
 
-        // Unload: the held falling edge of sensor_clk, then one bit a cycle
+        // Unload: the held falling edge of sensor_clk, if any, then one bit a cycle
         sensor_clk = 1'b0;
         #(HALF_PERIOD / 2);
         for (int chain = 0; chain < CHAINS; chain++) begin
@@ -420,9 +460,9 @@
         total_flush = 0;
         for (int chain = 0; chain < CHAINS; chain++) begin
             $display("capture: chain %0d, %0d bits, %0d changed, %0d X, %0d mismatches, %0d flush errors",
-                     chain, flops.CHAIN_DELAY[chain], changed[chain], x_bits[chain],
+                     chain, flops.CHAIN_BITS[chain], changed[chain], x_bits[chain],
                      run_kind == "capture" ? mismatches[chain] : 0, flush_errors[chain]);
-            compared = compared + flops.CHAIN_DELAY[chain];
+            compared = compared + flops.CHAIN_BITS[chain];
             total_changed = total_changed + changed[chain];
             total_x = total_x + x_bits[chain];
             total_flush = total_flush + flush_errors[chain];
diff -ruN a/tb/sfc_scan_tb.sv b/tb/sfc_scan_tb.sv
--- a/tb/sfc_scan_tb.sv
+++ b/tb/sfc_scan_tb.sv
@@ -68,6 +68,7 @@
 
     int chain_count;
     int delay [CHAINS];
+    int cycles [CHAINS];
     int invert [CHAINS];
     int compared [CHAINS];
     int mismatches [CHAINS];
@@ -95,6 +96,7 @@
         end
         for (int chain = 0; chain < CHAINS; chain++) begin
             if (!$value$plusargs($sformatf("chain_delay%0d=%%d", chain), delay[chain])
+                || !$value$plusargs($sformatf("chain_cycles%0d=%%d", chain), cycles[chain])
                 || !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) begin
                 $display("SCAN FAIL no length or inversion for chain %0d", chain);
                 $error("scan shift failed");
@@ -146,8 +148,8 @@
         end
 
         for (int chain = 0; chain < CHAINS; chain++) begin
-            $display("scan: chain %0d, %0d shift cycles, %s, %0d bits compared, %0d wrong",
-                     chain, delay[chain], invert[chain] ? "inverting" : "not inverting",
+            $display("scan: chain %0d, %0d shift cycles, %0d from scan_in to scan_out, %s, %0d bits compared, %0d wrong",
+                     chain, cycles[chain], delay[chain], invert[chain] ? "inverting" : "not inverting",
                      compared[chain], mismatches[chain]);
             if (mismatches[chain] > 0 || compared[chain] <= delay[chain]) begin
                 errors = errors + 1;
