include = ["signoff/sfc_compact.limits.toml", "signoff/sfc_capture.limits.toml", "signoff/sfc.modes.toml", "signoff/sfc.block.toml"]
design = "build/sfc_mbist_overtemp_release/src/design.json"

# Release 3.0: the 2.1 sources, synthesized and laid out anew in the smaller outline
# The smaller outline's limits stand in place of the block's. Release 3.0 is not a drop-in,
# so it has no frozen table: its outline, pins, pin order and port timing are its own.
[files]
synth = "build/sfc_compact/synth.v"
def = "build/sfc_compact/final.def"
gds = "build/sfc_compact/final.gds"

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

# The faults of release 2.0 and 2.1, each on the 2.1 copy
# A comparator that never reports a mismatch: the copy is made again with the self-test's
# fault patch after the 2.1 patches, so every self-test run passes and the fault runs of the
# bench fail.
[[fault]]
name = "selftest_compare_never_fails"
build = "make otr-sources OTR_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_mbist/fault_no_mismatch.patch'"
fails = "bench:run/test=selftest,cases=cases"

# The alarm falls with the third code below the threshold: the copy is made again with the
# fault patch after the 2.1 patches, so a high alarm ends one code early and the
# overtemp_release run fails.
[[fault]]
name = "alarm_falls_on_third_code"
build = "make otr-sources OTR_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch eco/overtemp_release/fault_count_three.patch'"
fails = "bench:run/test=overtemp_release,cases=cases"
