include = ["signoff/sfc_compact_1200.limits.toml", "signoff/sfc.block.toml"]
design = "build/sfc_compact_1200/src/design.json"

# Release 3.1: the 2.1 sources with the grade's test patch, synthesized and laid out at 833 ps
# in release 3.0's outline
# The grade's limits stand alone, capture included. Release 3.1 keeps release 3.0's outline
# and pins, which its own drop-in check compares, so it has no frozen table.
[files]
synth = "build/sfc_compact_1200/synth.v"
def = "build/sfc_compact_1200/final.def"
gds = "build/sfc_compact_1200/final.gds"

# SRAM macros, with the derivative's models, which take injected faults
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_compact_1200/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_compact_1200/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_compact_1200/src/tb/models/thermal_sensor_model.sv"]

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

# The faults of release 2.0 and 2.1, each on the grade's copy at 833 ps
# A comparator that never reports a mismatch: the copy is made again with the self-test's
# fault patch after the 2.1 patches and before the grade's test patch, so every self-test
# run passes and the fault runs of the bench fail.
[[fault]]
name = "selftest_compare_never_fails"
build = "make compact-grade-sources COMPACT_GRADE_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_mbist/fault_no_mismatch.patch derivative/sfc_compact_1200/test.patch'"
fails = "bench:run/test=selftest,cases=cases"

# The alarm falls with the third code below the threshold: the copy is made again with the
# fault patch after the 2.1 patches and before the grade's test patch, so a high alarm ends
# one code early and the overtemp_release run fails.
[[fault]]
name = "alarm_falls_on_third_code"
build = "make compact-grade-sources COMPACT_GRADE_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch eco/overtemp_release/fault_count_three.patch derivative/sfc_compact_1200/test.patch'"
fails = "bench:run/test=overtemp_release,cases=cases"
