include = ["signoff/sfc.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "design.json"

[files]
synth = "build/sfc/synth.v"
def = "build/sfc/final.def"
gds = "build/sfc/final.gds"

# SRAM macros, with the team's simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/models/thermal_sensor_model.sv"]
