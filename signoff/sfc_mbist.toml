include = ["signoff/sfc.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_mbist/src/design.json"

# The derivative's sources, synthesized and laid out anew on the floorplan of release 1.4
[files]
synth = "build/sfc_mbist/synth.v"
def = "build/sfc_mbist/final.def"
gds = "build/sfc_mbist/final.gds"

# SRAM macros, with the derivative's models, which take injected faults
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_mbist/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_mbist/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_mbist/src/tb/models/thermal_sensor_model.sv"]

# At-speed capture, launch on capture
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Drop-in for release 1.4
# The derivative is laid out anew, so only what the SoC floorplan sees is kept: ports,
# pin shapes and order, and the outline.
[frozen]
start = "build/sfc_chain7_head/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A comparator that never reports a mismatch
# The copy is made again with the fault patch after the self-test's own, so every run
# passes and the fault runs of the bench fail.
[[fault]]
name = "selftest_compare_never_fails"
build = "make mbist-sources MBIST_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch derivative/sfc_mbist/fault_no_mismatch.patch'"
fails = "bench:run/test=selftest,cases=cases"
