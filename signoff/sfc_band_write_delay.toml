include = ["signoff/sfc.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_band_write_delay/src/design.json"

# The patched RTL, synthesized by the frozen script, and the ECO's layout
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

# Release 1.0 as the start
# Fill is taken out to free sites for the new cells and laid again afterwards. The
# placement check does not compare fill, so no exception is needed.
[frozen]
start = "build/sfc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change
# The patch adds 70 cells: 31 stage registers, 30 inverters, one NOR2 and 8 scan enable
# leaf buffers, and the routed repair may add up to 10 hold buffers. It changes the pins
# of 119 nets, and the router and the repair may touch up to 41 more around them. No 1.0
# cell moves.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# The 1.0 band without the ECO's register stage
# The copy is made again with the test patch alone, so the first band write of
# a row meets the last read of the word's previous row on one edge, which the
# register file model answers with an unknown word.
[[fault]]
name = "band_write_stage_removed"
build = "make eco-sources ECO_PATCHES=eco/band_write_delay/test.patch"
fails = "bench:run/test=handoff"
