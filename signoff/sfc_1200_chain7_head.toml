include = ["signoff/sfc_1200.limits.toml", "signoff/sfc.block.toml"]
design = "build/sfc_1200/src/design.json"

# The grade's sources and netlist, and the ECO's layout
[files]
synth = "build/sfc_1200/synth.v"
def = "build/sfc_1200_chain7_head/final.def"
gds = "build/sfc_1200_chain7_head/final.gds"

# SRAM macros, with the patched register file model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_1200/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_1200/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_1200/src/tb/models/thermal_sensor_model.sv"]

# Modes at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "833" }

# Release 1.3 as the start of a metal-only change
# Only chain 7's hops are reconnected, with the cells that are there, so every cell
# and fill cell keeps its place and the clock tree stays as released.
[frozen]
start = "build/sfc_1200/final.def"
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
# The ECO changes the pins of 4 nets, and the router routed no other net again in the
# ECO's run. The goal allows two more, for a neighbour that the router may rip up.
[[goal]]
figure = "nets_rerouted"
max = 6

# Chain 7 as released
# The copy's final netlist is that of release 1.3, whose chain 7 ends on its
# falling-edge flop and takes 61 shift cycles for 62 flops.
[[fault]]
name = "chain7_tail"
build = "cp build/sfc_1200/final.v build/sfc_1200_chain7_head/final.v"
command = "make chain-cycles-check BUILD=build/sfc_1200_chain7_head"
says = "chain cycles: FAIL"
needs = ["build/sfc_1200_chain7_head/final.v", "build/sfc_1200/final.v"]

# Clock gates opened by test_mode
# The copy's final netlist has test_mode on every clock gate's test enable in place of
# scan_en, so gated registers load in capture while their gates are closed in function.
# The capture test is the release's copy, since the locked bench can't load chain 7's
# head flop apart from its successor.
[[fault]]
name = "clock_gate_test_enable_on_test_mode"
build = "python3 scripts/capture_fault.py build/sfc_1200_chain7_head/final.v build/sfc_1200_chain7_head/final.v"
command = "make chain7-capture-test BUILD=build/sfc_1200_chain7_head"
says = "CAPTURE FAIL"
needs = ["build/sfc_1200_chain7_head/final.v"]
