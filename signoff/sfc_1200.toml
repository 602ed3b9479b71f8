include = ["signoff/sfc_1200.limits.toml", "signoff/sfc.block.toml"]
design = "build/sfc_1200/src/design.json"

# The sources of release 1.1 with the grade's test patch, synthesized and laid out at 833 ps
[files]
synth = "build/sfc_1200/synth.v"
def = "build/sfc_1200/final.def"
gds = "build/sfc_1200/final.gds"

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

# Drop-in for release 1.1
# The grade is laid out anew, so only what the SoC floorplan sees is kept: ports, pin
# shapes and order, and the outline.
[frozen]
start = "build/sfc_band_write_delay/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The 1.0 band without the ECO's register stage
# The copy is made again without the ECO's RTL patch, so the first band write of a row
# meets the last read of the word's previous row on one edge, which the register file
# model answers with an unknown word.
[[fault]]
name = "band_write_stage_removed"
build = "make grade-sources GRADE_PATCHES='eco/band_write_delay/test.patch grade/sfc_1200/test.patch'"
fails = "bench:run/test=handoff,cases=cases"

# Clock gates opened by test_mode
# The copy's final netlist has test_mode on every clock gate's test enable in place of
# scan_en, so gated registers load in capture while their gates are closed in function.
[[fault]]
name = "clock_gate_test_enable_on_test_mode"
build = "python3 scripts/capture_fault.py build/sfc_1200/final.v build/sfc_1200/final.v"
command = "make capture-test CAPTURE_NETLIST=build/sfc_1200/final.v"
says = "CAPTURE FAIL"
needs = ["build/sfc_1200/final.v"]
