include = ["signoff/sfc.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.block.toml"]
design = "build/sfc_band_write_delay/src/design.json"

# The layout of release 1.1, signed off in a third mode
[files]
synth = "build/sfc_band_write_delay/synth.v"
def = "build/sfc_band_write_delay/final.def"
gds = "build/sfc_band_write_delay/final.gds"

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

# Release 1.1 as the start
[frozen]
start = "build/sfc_band_write_delay/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change
# Capture meets on the layout of release 1.1, so release 1.2 changes no cell and no wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
