diff -ruN a/tb/capture_flops.py b/tb/capture_flops.py
--- a/tb/capture_flops.py
+++ b/tb/capture_flops.py
@@ -99,6 +99,8 @@
     instances, drivers = scan_chains.read_netlist(arguments.netlist)
     scan_flops = {name for name, (cell, _) in instances.items()
                   if scan_chains.is_scan_flop(cell) and not scan_chains.is_spare(name)}
+    spare_flops = {name for name, (cell, _) in instances.items()
+                   if scan_chains.is_scan_flop(cell) and scan_chains.is_spare(name)}
     other_flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("DFF"))
     macros = sorted((name, cell) for name, (cell, _) in instances.items() if cell in MACROS)
 
@@ -148,7 +150,13 @@
               f"{delay} from scan_in to scan_out, "
               f"oldest bit {max(row[1] for row in rows if row[0] == chain)} cycles before the pause")
 
-    missing = scan_flops - {row[3] for row in rows}
+    # Map a spare flop on a chain as a scan flop, and leave the others off
+    mapped = {row[3] for row in rows}
+    if spare_flops:
+        print(f"capture_flops: {len(spare_flops & mapped)} spare flops on the chains, "
+              f"{len(spare_flops - mapped)} unused spare flops left off")
+
+    missing = scan_flops - mapped
     if missing:
         print(f"capture_flops: ERROR {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
         errors += 1
diff -ruN a/tb/scan_chains.py b/tb/scan_chains.py
--- a/tb/scan_chains.py
+++ b/tb/scan_chains.py
@@ -69,7 +69,7 @@
 
 
 def is_spare(name):
-    """Spare cells wait for a metal-only ECO and stay off the chains."""
+    """Spare cells wait for a metal-only ECO, which may stitch a spare flop into a chain."""
     return name.startswith("spare_")
 
 
@@ -190,9 +190,7 @@
     print(f"scan_chains: reading {arguments.netlist}")
     instances, drivers = read_netlist(arguments.netlist)
     scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell) and not is_spare(name)}
-    spares = sum(1 for name, (cell, _) in instances.items() if is_scan_flop(cell) and is_spare(name))
-    if spares:
-        print(f"scan_chains: {spares} spare flops left off the chains")
+    spares = {name for name, (cell, _) in instances.items() if is_scan_flop(cell) and is_spare(name)}
     other_flops = [name for name, (cell, _) in instances.items() if cell.startswith("DFF")]
     print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops, "
           f"{len(other_flops)} other flops")
@@ -227,6 +225,11 @@
         plusargs += [f"+chain_delay{chain}={delay}", f"+chain_cycles{chain}={cycles}",
                      f"+chain_invert{chain}={parity}"]
 
+    # Count a spare flop on a chain as a scan flop, and the others apart
+    if spares:
+        print(f"scan_chains: {len(spares & stitched)} spare flops on the chains, "
+              f"{len(spares - stitched)} unused spare flops left off")
+
     missing = sorted(scan_flops - stitched)
     if missing:
         print(f"scan_chains: ERROR {len(missing)} scan flops are on no chain, such as {missing[0]}")
