# Release 3.2, the output stage's reset and the band checks mended in the 1.2 GHz grade
# Release 3.1's sources with the output stage cleared one cycle ahead of the rest of the
# block, its data register held through reset, and the band hand-off checks counting rows
# past their 6-bit wrap. It is synthesized and laid out anew with release 3.1's settings, in
# release 3.0's outline and pins, and its shift mode times scan_en.

OUTPUT_RESET := output_reset
OUTPUT_RESET_NAME := $(COMPACT_GRADE_NAME)_$(OUTPUT_RESET)
OUTPUT_RESET_BUILD := build/$(OUTPUT_RESET_NAME)
OUTPUT_RESET_SRC := $(OUTPUT_RESET_BUILD)/src
OUTPUT_RESET_DIR := eco/$(OUTPUT_RESET)
OUTPUT_RESET_CONFIG := signoff/$(OUTPUT_RESET_NAME).toml
OUTPUT_RESET_PATCHES := $(COMPACT_GRADE_PATCHES) $(OUTPUT_RESET_DIR)/rtl.patch $(OUTPUT_RESET_DIR)/test.patch

.PHONY: output-reset-sources output-reset-synth output-reset-layout output-reset-equiv output-reset-equiv-control \
	output-reset-pin-access output-reset-chains output-reset-early output-reset-selftest-ir

# Patched copy, with its cases at the grade's period
$(eval $(call grade_copy,$(OUTPUT_RESET_BUILD),$(OUTPUT_RESET_PATCHES)))

output-reset-sources: $(OUTPUT_RESET_SRC)/design.json

# Synthesis at the grade's period
$(OUTPUT_RESET_BUILD)/synth.stamp: FORCE $(OUTPUT_RESET_SRC)/design.json
	$(call stamp,$(OUTPUT_RESET_SRC)/rtl/*.v $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS) CORE_PERIOD=$(COMPACT_GRADE_PERIOD) $(COMPACT_GRADE_SYNTH_SETTINGS) FILES=$(call compact_rtl,$(OUTPUT_RESET_SRC)))

$(OUTPUT_RESET_BUILD)/synth.v: private RTL_FILES = $(call compact_rtl,$(OUTPUT_RESET_SRC))
$(OUTPUT_RESET_BUILD)/synth.v: export CORE_PERIOD := $(COMPACT_GRADE_PERIOD)
$(OUTPUT_RESET_BUILD)/synth.v: $(OUTPUT_RESET_BUILD)/synth.stamp
	@echo "output reset: synthesis of $(OUTPUT_RESET_SRC) at $(COMPACT_GRADE_PERIOD) ps with CONTEXTS $(CONTEXTS)"
	rm -rf $(OUTPUT_RESET_BUILD)/synth
	$(call run_synthesis,$@,$(OUTPUT_RESET_BUILD)/synth,$(CONTEXTS),$(COMPACT_GRADE_SYNTH_SETTINGS))

output-reset-synth: $(OUTPUT_RESET_BUILD)/synth.v

# Layout stages, output-reset-floorplan to output-reset-finish
# Release 3.1's floorplan, grid and stage settings. SCAN_EN_TIMED reaches the hand-off
# views, whose shift constraints then time scan_en as the sign-off does.
OUTPUT_RESET_STAGE_ENV := $(COMPACT_GRADE_STAGE_ENV) SCAN_EN_TIMED=1
$(eval $(call layout_stages,$(OUTPUT_RESET_BUILD),$(OUTPUT_RESET_STAGE_ENV),output-reset-))

$(OUTPUT_RESET_BUILD)/floorplan.stamp: $(COMPACT_BUILD)/final.odb
$(OUTPUT_RESET_BUILD)/floorplan.stamp: private FLOW_COMMON += $(COMPACT_GRADE_PIN_DEF)

output-reset-layout: $(OUTPUT_RESET_BUILD)/final.v

# Checks of the layout take the copy's tracer and benches, the grade's floorplan targets
# and the release's own chain table
OUTPUT_RESET_CHAINS := handoff/chains_3.2.tsv
ifeq ($(BUILD),$(OUTPUT_RESET_BUILD))
SCAN_TEST_SRC = $(OUTPUT_RESET_SRC)
SCAN_TEST_SOURCES = output-reset-sources
NOTE_TRACER := $(OUTPUT_RESET_SRC)/tb
GRADE_ENV := $(OUTPUT_RESET_STAGE_ENV)
FLOORPLAN_TARGETS := REQUIRED_UTILISATION=$(COMPACT_GRADE_UTILISATION) REQUIRED_DIE_AREA=$(COMPACT_DIE_AREA)
CHAINS_RELEASED := $(OUTPUT_RESET_CHAINS)
endif

# Equivalence of the final netlist with the release's RTL
# The control proves the same netlist against the RTL of release 3.1, whose output stage
# clears a cycle later, so it must end with a difference.
output-reset-equiv: private RTL_FILES = $(call compact_rtl,$(OUTPUT_RESET_SRC))
output-reset-equiv: $(OUTPUT_RESET_BUILD)/final.v $(OUTPUT_RESET_BUILD)/synth.v
	@echo "output reset equiv: $(OUTPUT_RESET_BUILD)/final.v against the release's RTL"
	$(call run_equivalence,$(OUTPUT_RESET_BUILD)/final.v,$(OUTPUT_RESET_BUILD)/synth/stages,$(OUTPUT_RESET_BUILD)/equiv)
	@echo "output reset equiv: the same netlist against the RTL of release 3.1, which must differ"
	$(MAKE) --no-print-directory otr-sources
	$(MAKE) --no-print-directory output-reset-equiv-control && status=0 || status=$$?; \
	test $$status -ne 0 && grep -q "^equiv: FAIL, the netlist differs from the RTL" $(OUTPUT_RESET_BUILD)/equiv_control.log \
		|| { echo "output reset equiv: FAIL, the netlist was not found to differ from the 3.1 RTL"; exit 1; }
	@echo "output reset equiv: PASS, the netlist equals the release's RTL and differs from the 3.1 RTL"

output-reset-equiv-control: private RTL_FILES = $(call compact_rtl,$(COMPACT_SRC))
output-reset-equiv-control:
	$(call run_equivalence,$(OUTPUT_RESET_BUILD)/final.v,$(OUTPUT_RESET_BUILD)/synth/stages,$(OUTPUT_RESET_BUILD)/equiv_control) \
		2>&1 | tee $(OUTPUT_RESET_BUILD)/equiv_control.log

# Pin access of the band macros and the sensor, before placement and on the final layout
$(OUTPUT_RESET_BUILD)/pin_access.pass: $(OUTPUT_RESET_BUILD)/floorplan.odb scripts/check_pin_access.tcl
	@echo "check: pin access of the release 3.2 floorplan"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(OUTPUT_RESET_BUILD) STAGE=floorplan,$(OUTPUT_RESET_BUILD)/check_pin_access_floorplan.log)
	touch $@

$(OUTPUT_RESET_BUILD)/placed.stamp: $(OUTPUT_RESET_BUILD)/pin_access.pass

output-reset-pin-access: $(OUTPUT_RESET_BUILD)/pin_access.pass
	@echo "check: pin access of the release 3.2 final layout"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(OUTPUT_RESET_BUILD) STAGE=final,$(OUTPUT_RESET_BUILD)/check_pin_access_final.log)

# Chain table of release 3.2, from its final netlist
output-reset-chains: $(OUTPUT_RESET_BUILD)/final.v
	$(MAKE) --no-print-directory output-reset-sources
	python3 scripts/check_chain_cycles.py --tb $(OUTPUT_RESET_SRC)/tb --write $(OUTPUT_RESET_CHAINS) $(OUTPUT_RESET_BUILD)/final.v

# Early sign-off and floorplan check of the placed layout, for CI
output-reset-early: $(OUTPUT_RESET_BUILD)/placed.odb
	$(MAKE) --no-print-directory output-reset-sources
	signoff run $(OUTPUT_RESET_CONFIG) --early $(OUTPUT_RESET_BUILD)/placed.def --out build/signoff-early-output-reset
	$(MAKE) --no-print-directory check-floorplan-placed BUILD=$(OUTPUT_RESET_BUILD) SIGNOFF_NAME=$(OUTPUT_RESET_NAME)

# Self-test IR drop at the grade's clock
output-reset-selftest-ir:
	$(MAKE) --no-print-directory selftest-ir SELFTEST_IR_BUILD=$(OUTPUT_RESET_BUILD) $(COMPACT_GRADE_SELFTEST)
