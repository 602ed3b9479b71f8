include = ["signoff/sfc.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_mbist_overtemp_release/src/design.json"

# The 2.1 sources, synthesized, and the ECO's layout
[files]
synth = "build/sfc_mbist_overtemp_release/synth.v"
def = "build/sfc_mbist_overtemp_release/final.def"
gds = "build/sfc_mbist_overtemp_release/final.gds"

# SRAM macros, with the derivative's models, which take injected faults
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_mbist_overtemp_release/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_mbist_overtemp_release/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_mbist_overtemp_release/src/tb/models/thermal_sensor_model.sv"]

# At-speed capture, launch on capture
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Release 2.0 as the start of a metal-only change
# The ECO reconnects spare cells that release 2.0 placed, so every cell and fill cell keeps
# its place and the clock tree stays as released.
[frozen]
start = "build/sfc_mbist/final.def"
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
# The ECO changes the pins of 44 nets, 21 of them new, and in its run the router routed 5
# more nets again beside them (scripts/rerouted_nets.py on the two final DEFs).
[[goal]]
figure = "nets_rerouted"
max = 49

# The alarm falls with the third code below the threshold
# The copy is made again with the fault patch after the ECO's own patches, so a high alarm
# ends one code early and the overtemp_release run fails.
[[fault]]
name = "alarm_falls_on_third_code"
build = "make otr-sources OTR_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch eco/overtemp_release/fault_count_three.patch'"
fails = "bench:run/test=overtemp_release,cases=cases"
