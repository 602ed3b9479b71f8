include = ["signoff/sfc.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_band_write_delay/src/design.json"

# The RTL of release 1.1, its netlist, and the ECO's layout
[files]
synth = "build/sfc_band_write_delay/synth.v"
def = "build/sfc_chain7_head/final.def"
gds = "build/sfc_chain7_head/final.gds"

# SRAM macros, with the patched register file model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_band_write_delay/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_band_write_delay/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_band_write_delay/src/tb/models/thermal_sensor_model.sv"]

# At-speed capture, launch on capture
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Release 1.1 as the start of a metal-only change
# Only chain 7's hops are reconnected, with the cells that are there, so every cell
# and fill cell keeps its place and the clock tree stays as released.
[frozen]
start = "build/sfc_band_write_delay/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted
# The ECO changes the pins of 5 nets, and the router routed no other net again in the
# ECO's run. The goal allows two more, for a neighbour that the router may rip up.
[[goal]]
figure = "nets_rerouted"
max = 7

# Chain 7 as released
# The copy's final netlist is that of release 1.1, whose chain 7 ends on its
# falling-edge flop and takes 61 shift cycles for 62 flops.
[[fault]]
name = "chain7_tail"
build = "cp build/sfc_band_write_delay/final.v build/sfc_chain7_head/final.v"
command = "make chain-cycles-check BUILD=build/sfc_chain7_head"
says = "chain cycles: FAIL"
needs = ["build/sfc_chain7_head/final.v", "build/sfc_band_write_delay/final.v"]

# Clock gates opened by test_mode
# The copy's final netlist has test_mode on every clock gate's test enable in place of
# scan_en, so gated registers load in capture while their gates are closed in function.
# The capture test is the release's copy, since the locked bench can't load chain 7's
# head flop apart from its successor.
[[fault]]
name = "clock_gate_test_enable_on_test_mode"
build = "python3 scripts/capture_fault.py build/sfc_chain7_head/final.v build/sfc_chain7_head/final.v"
command = "make chain7-capture-test BUILD=build/sfc_chain7_head"
says = "CAPTURE FAIL"
needs = ["build/sfc_chain7_head/final.v"]
