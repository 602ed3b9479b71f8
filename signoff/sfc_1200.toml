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
