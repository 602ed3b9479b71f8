# Release 3.0, the cost-down derivative sfc_compact
# Release 2.1's function, laid out anew in a slot of the same 1.4:1 shape about 9% smaller.
# Its sources are those of release 2.1 (the copy that otr-sources makes, with the same
# patches and test patches), synthesized anew in its own build folder.

COMPACT := compact
COMPACT_NAME := $(DESIGN)_$(COMPACT)
COMPACT_BUILD := build/$(COMPACT_NAME)
COMPACT_SRC := $(OTR_SRC)
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml

# The configuration's own floorplan targets
# The slot's die area (the locked limits' goal) and the utilisation that the slot and the
# measured cell area give; releases 1.0 to 2.1 keep 56% and their outlines. The spare cells
# follow the rule of release 2.0, a group every 20 um.
COMPACT_UTILISATION := 0.64
COMPACT_DIE_AREA := 34700
COMPACT_STAGE_ENV := ARRANGEMENT=compact TARGET_UTILISATION=$(COMPACT_UTILISATION) MAX_DIE_AREA=$(COMPACT_DIE_AREA) SPARE_PITCH=20 \
	M7_STRAP_PITCH=5.4 ECO_HOLD_MARGIN=6

.PHONY: compact-synth compact-layout

# Synthesis of the 2.1 sources in the derivative's folder
$(COMPACT_BUILD)/synth.stamp: FORCE $(COMPACT_SRC)/design.json
	$(call stamp,$(COMPACT_SRC)/design.json $(COMPACT_SRC)/rtl/*.v $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS) $(COMPACT_SYNTH_SETTINGS))

$(COMPACT_BUILD)/synth.v: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')
$(COMPACT_BUILD)/synth.v: $(COMPACT_BUILD)/synth.stamp
	@echo "compact: synthesis of $(COMPACT_SRC) with CONTEXTS $(CONTEXTS)"
	rm -rf $(COMPACT_BUILD)/synth
	$(call run_synthesis,$@,$(COMPACT_BUILD)/synth,$(CONTEXTS),$(COMPACT_SYNTH_SETTINGS))

compact-synth: $(COMPACT_BUILD)/synth.v

# Layout stages, compact-floorplan to compact-finish
$(eval $(call layout_stages,$(COMPACT_BUILD),$(COMPACT_STAGE_ENV),compact-))

compact-layout: $(COMPACT_BUILD)/final.v

# Checks of the derivative's layout take the 2.1 copy of the tracer and benches
ifeq ($(BUILD),$(COMPACT_BUILD))
SCAN_TEST_SRC = $(COMPACT_SRC)
SCAN_TEST_SOURCES = otr-sources
NOTE_TRACER := $(COMPACT_SRC)/tb
endif

# Checks of the derivative's layout read its own floorplan settings and targets
ifeq ($(BUILD),$(COMPACT_BUILD))
GRADE_ENV := $(COMPACT_STAGE_ENV)
FLOORPLAN_TARGETS := REQUIRED_UTILISATION=$(COMPACT_UTILISATION) REQUIRED_DIE_AREA=$(COMPACT_DIE_AREA)
endif

# Equivalence of the final netlist with the 2.1 RTL
# The spare cells, tied off and on no output's cone, are left to the checker. The control
# proves the same netlist against the RTL of release 2.0, whose alarm falls with the first
# code below the threshold and whose BLOCK_INFO reads version 0x02, so it must end with a
# difference.
.PHONY: compact-equiv compact-equiv-control
compact_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')

compact-equiv: private RTL_FILES = $(call compact_rtl,$(COMPACT_SRC))
compact-equiv: $(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/synth.v
	@echo "compact equiv: $(COMPACT_BUILD)/final.v against the 2.1 RTL"
	$(call run_equivalence,$(COMPACT_BUILD)/final.v,$(COMPACT_BUILD)/synth/stages,$(COMPACT_BUILD)/equiv)
	@echo "compact equiv: the same netlist against the RTL of release 2.0, which must differ"
	$(MAKE) --no-print-directory mbist-sources
	$(MAKE) --no-print-directory compact-equiv-control && status=0 || status=$$?; \
	test $$status -ne 0 && grep -q "^equiv: FAIL, the netlist differs from the RTL" $(COMPACT_BUILD)/equiv_control.log \
		|| { echo "compact equiv: FAIL, the netlist was not found to differ from the 2.0 RTL"; exit 1; }
	@echo "compact equiv: PASS, the netlist equals the 2.1 RTL and differs from the 2.0 RTL"

compact-equiv-control: private RTL_FILES = $(call compact_rtl,$(MBIST_SRC))
compact-equiv-control:
	$(call run_equivalence,$(COMPACT_BUILD)/final.v,$(COMPACT_BUILD)/synth/stages,$(COMPACT_BUILD)/equiv_control) \
		2>&1 | tee $(COMPACT_BUILD)/equiv_control.log

# Pin access of the band macros and the sensor
# Global route can't see the band macros' pin access, so the floorplan is checked before
# placement starts, and the final layout, with that of release 2.0, after routing. A copy of
# the floorplan with one band macro moved east by one M5 track must fail.
PIN_ACCESS_MOVED := $(COMPACT_BUILD)/pin_access_moved.def

$(COMPACT_BUILD)/pin_access.pass: $(COMPACT_BUILD)/floorplan.odb scripts/check_pin_access.tcl
	@echo "check: pin access of the release 3.0 floorplan"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(COMPACT_BUILD) STAGE=floorplan,$(COMPACT_BUILD)/check_pin_access_floorplan.log)
	touch $@

$(COMPACT_BUILD)/placed.stamp: $(COMPACT_BUILD)/pin_access.pass

.PHONY: compact-pin-access markers-per-edge markers-per-edge-check
compact-pin-access: $(COMPACT_BUILD)/pin_access.pass
	@echo "check: pin access of the release 3.0 final layout"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(COMPACT_BUILD) STAGE=final,$(COMPACT_BUILD)/check_pin_access_final.log)
	@echo "check: pin access of the release 2.0 final layout"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(MBIST_BUILD) STAGE=final,$(MBIST_BUILD)/check_pin_access_final.log)
	@echo "check: pin access with a band macro moved east by one M5 track, which must fail"
	python3 tests/cases/pin_access_moved_macro.py $(COMPACT_BUILD)/floorplan.def $(PIN_ACCESS_MOVED)
	! $(call run_check,scripts/check_pin_access.tcl,BUILD=$(COMPACT_BUILD) CHECK_DEF=$(PIN_ACCESS_MOVED),$(COMPACT_BUILD)/check_pin_access_moved.log) > /dev/null
	grep '^FAIL  band .*M5 strip missing' $(COMPACT_BUILD)/check_pin_access_moved.log

# Router markers per macro pin edge
# The table of the first detailed route goes to the run records. A hand-written report with
# eight markers must count six at pin edges and two elsewhere, and a report with a broken
# bbox line must fail.
MARKERS_BUILD := $(COMPACT_BUILD)
MARKERS_REPORT = $(MARKERS_BUILD)/reports/routed_drc.rpt

markers-per-edge:
	@echo "check: router markers per macro pin edge in $(MARKERS_REPORT)"
	python3 scripts/markers_per_edge.py $(MARKERS_REPORT) $(MARKERS_BUILD)/final.def --rst $(MARKERS_BUILD)/reports/markers_per_edge.rst

markers-per-edge-check:
	@echo "check: markers per edge on a hand-written report"
	python3 scripts/markers_per_edge.py tests/cases/markers_pin_edges.rpt $(MARKERS_BUILD)/final.def | tee $(MARKERS_BUILD)/markers_pin_edges.log
	grep -qx 'markers per edge: PASS, 8 markers in the report, 6 near a pin edge, 2 near none' $(MARKERS_BUILD)/markers_pin_edges.log
	@echo "check: markers per edge on a malformed report, which must fail"
	! python3 scripts/markers_per_edge.py tests/cases/markers_malformed.rpt $(MARKERS_BUILD)/final.def

# Early sign-off and floorplan check of the placed layout, for CI
.PHONY: compact-early
compact-early: $(COMPACT_BUILD)/placed.odb
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/placed.def --out build/signoff-early-compact
	$(MAKE) --no-print-directory check-floorplan-placed BUILD=$(COMPACT_BUILD) SIGNOFF_NAME=$(COMPACT_NAME)
	@echo "check: the placed layout against the 2.1 utilisation and a ceiling of 34,000 um2, which must fail"
	! $(call run_check,scripts/check_floorplan.tcl,BUILD=$(COMPACT_BUILD) $(COMPACT_STAGE_ENV) STAGE=placed \
		REQUIRED_UTILISATION=0.56 REQUIRED_DIE_AREA=34000,$(COMPACT_BUILD)/check_floorplan_targets.log) > /dev/null
	grep -E '^FAIL  (die area|setting target_utilisation)' $(COMPACT_BUILD)/check_floorplan_targets.log
	test $$(grep -cE '^FAIL  (die area|setting target_utilisation|utilisation)' $(COMPACT_BUILD)/check_floorplan_targets.log) -eq 3

# Chain table of release 3.0, from its final netlist
# The project checks compare every chain of the final netlist with the committed table, for
# its clock, length and polarity, as release 2.1 compares its chains with release 2.0's.
COMPACT_CHAINS := handoff/chains_3.0.tsv

.PHONY: compact-chains
compact-chains: $(COMPACT_BUILD)/final.v
	$(MAKE) --no-print-directory otr-sources
	python3 scripts/check_chain_cycles.py --tb $(COMPACT_SRC)/tb --write $(COMPACT_CHAINS) $(COMPACT_BUILD)/final.v

ifeq ($(BUILD),$(COMPACT_BUILD))
CHAINS_RELEASED := $(COMPACT_CHAINS)
endif
