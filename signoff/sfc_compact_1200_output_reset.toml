include = ["signoff/sfc_compact_1200.limits.toml", "signoff/sfc.block.toml"]
design = "build/sfc_compact_1200_output_reset/src/design.json"

# Release 3.2: release 3.1's sources with the output stage's reset and the band checks
# mended, synthesized and laid out anew at 833 ps in release 3.0's outline
# It takes the grade's limits, and keeps release 3.0's outline and pins, which its drop-in
# check compares with release 3.1's, so it has no frozen table.
[files]
synth = "build/sfc_compact_1200_output_reset/synth.v"
def = "build/sfc_compact_1200_output_reset/final.def"
gds = "build/sfc_compact_1200_output_reset/final.gds"

# SRAM macros, with the derivative's models, which take injected faults
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sfc_compact_1200_output_reset/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/sfc_compact_1200_output_reset/src/tb/models/fakeram_256x128.v"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["build/sfc_compact_1200_output_reset/src/tb/models/thermal_sensor_model.sv"]

# Modes at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

# scan_en is timed in shift, bounded by one core period (the shift constraints'
# set_max_delay from scan_en; hold from scan_en is false)
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833", SCAN_EN_TIMED = "1" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "833" }

# The faults of release 2.0 and 2.1, each on the release's copy at 833 ps
# A comparator that never reports a mismatch: the copy is made again with the self-test's
# fault patch after the 2.1 patches and before the test patches of the grade and the
# release, so every self-test run passes and the fault runs of the bench fail.
[[fault]]
name = "selftest_compare_never_fails"
build = "make output-reset-sources OUTPUT_RESET_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_mbist/fault_no_mismatch.patch derivative/sfc_compact_1200/test.patch eco/output_reset/rtl.patch eco/output_reset/test.patch'"
fails = "bench:run/test=selftest,cases=cases"

# The alarm falls with the third code below the threshold: the copy is made again with the
# fault patch after the 2.1 patches and before the test patches of the grade and the
# release, so a high alarm ends one code early and the overtemp_release run fails.
[[fault]]
name = "alarm_falls_on_third_code"
build = "make output-reset-sources OUTPUT_RESET_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch eco/overtemp_release/fault_count_three.patch derivative/sfc_compact_1200/test.patch eco/output_reset/rtl.patch eco/output_reset/test.patch'"
fails = "bench:run/test=overtemp_release,cases=cases"

# The RTL of release 3.1 under the release's tests: the copy is made again without the
# release's RTL patch. Its output stage sends a beat in the first cycle of reset, its data
# register keeps a result that the reset dropped, and its band check takes band row 64 for
# row 0, so each of the three runs below fails.
[[fault]]
name = "release_3.1_tvalid_in_reset"
build = "make output-reset-sources OUTPUT_RESET_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_compact_1200/test.patch eco/output_reset/test.patch'"
fails = "bench:run/test=reset_core,cases=cases"

[[fault]]
name = "release_3.1_tdata_of_dropped_result"
build = "make output-reset-sources OUTPUT_RESET_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_compact_1200/test.patch eco/output_reset/test.patch'"
fails = "bench:run/test=selftest,cases=cases"

[[fault]]
name = "release_3.1_band_row_wrap"
build = "make output-reset-sources OUTPUT_RESET_PATCHES='eco/band_write_delay/rtl.patch eco/band_write_delay/test.patch eco/chain7_head/test.patch derivative/sfc_mbist/rtl.patch derivative/sfc_mbist/test.patch derivative/sfc_mbist/spares_test.patch derivative/sfc_mbist/scan_selftest.patch eco/overtemp_release/rtl.patch eco/overtemp_release/test.patch eco/overtemp_release/spares_test.patch derivative/sfc_compact_1200/test.patch eco/output_reset/test.patch'"
fails = "bench:run/test=handoff,cases=cases"
