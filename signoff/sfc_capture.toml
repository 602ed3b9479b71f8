include = ["signoff/sfc.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_band_write_delay/src/design.json"

# The patched RTL's netlist, and the layout of release 1.1 as release 1.2 takes it
[files]
synth = "build/sfc_band_write_delay/synth.v"
def = "build/sfc_capture/final.def"
gds = "build/sfc_capture/final.gds"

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

# Clock gates opened by test_mode
# The copy's final netlist has test_mode on every clock gate's test enable in place of
# scan_en, so gated registers load in capture while their gates are closed in function.
[[fault]]
name = "clock_gate_test_enable_on_test_mode"
build = "python3 scripts/capture_fault.py build/sfc_capture/final.v build/sfc_capture/final.v"
command = "make capture-test CAPTURE_NETLIST=build/sfc_capture/final.v"
says = "CAPTURE FAIL"
needs = ["build/sfc_capture/final.v"]
