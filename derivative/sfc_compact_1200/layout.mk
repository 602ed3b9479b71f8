# Release 3.1, the 1.2 GHz grade of the cost-down derivative, sfc_compact_1200
# Release 3.0's function (the 2.1 sources, BLOCK_INFO 0x03), synthesized and laid out anew
# with clk at 833 ps in release 3.0's outline, with its signal and supply pins, so that the
# cost-down SoC floorplan takes either block. It stands to release 3.0 as release 1.3 stands
# to release 1.1.

COMPACT_GRADE_CONFIG := signoff/$(COMPACT_GRADE_NAME).toml

.PHONY: compact-grade-synth compact-grade-layout

# Synthesis of the 2.1 sources at the grade's period
# The grade's test patch changes no RTL, so synthesis reads the RTL of release 3.0's copy.
$(COMPACT_GRADE_BUILD)/synth.stamp: FORCE $(COMPACT_SRC)/design.json
	$(call stamp,$(COMPACT_SRC)/design.json $(COMPACT_SRC)/rtl/*.v $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS) CORE_PERIOD=$(COMPACT_GRADE_PERIOD) $(COMPACT_GRADE_SYNTH_SETTINGS))

$(COMPACT_GRADE_BUILD)/synth.v: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')
$(COMPACT_GRADE_BUILD)/synth.v: export CORE_PERIOD := $(COMPACT_GRADE_PERIOD)
$(COMPACT_GRADE_BUILD)/synth.v: $(COMPACT_GRADE_BUILD)/synth.stamp
	@echo "compact grade: synthesis of $(COMPACT_SRC) at $(COMPACT_GRADE_PERIOD) ps with CONTEXTS $(CONTEXTS)"
	rm -rf $(COMPACT_GRADE_BUILD)/synth
	$(call run_synthesis,$@,$(COMPACT_GRADE_BUILD)/synth,$(CONTEXTS),$(COMPACT_GRADE_SYNTH_SETTINGS))

compact-grade-synth: $(COMPACT_GRADE_BUILD)/synth.v

# Floorplan targets and stage settings
# Release 3.0's core height keeps its outline, die and macro places, and the signal pins are
# copied from its final DEF. The utilisation target follows the floorplan document's sizing
# rule from the grade's first synthesis: 6,508 um2 of cells, 1.24 times that in the finished
# layout, and 13,353 um2 of macros over the 32,960 um2 core give 65%.
COMPACT_GRADE_UTILISATION := 0.65
COMPACT_GRADE_CORE_HEIGHT := 152.82
COMPACT_GRADE_PIN_DEF := $(COMPACT_BUILD)/final.def

# Added M7 straps
# At 1.2 GHz self-test step 4 drops 3.11% on VSS at macro 3 of bank 3, east of the last M9
# VSS strap and north of the last M8 one (trial layout k1). Two
# more M7 pairs over that macro take it to 2.70%, where the block's worst node is then
# macro 3 of bank 0 at 2.81%.
COMPACT_GRADE_M7_EXTRA := u_band.g_bank[3].g_macro[3].u_ram.u_macro
COMPACT_GRADE_STAGE_ENV := ARRANGEMENT=compact TARGET_UTILISATION=$(COMPACT_GRADE_UTILISATION) MAX_DIE_AREA=$(COMPACT_DIE_AREA) \
	SPARE_PITCH=20 M7_STRAP_PITCH=5.4 ECO_HOLD_MARGIN=6 CORE_PERIOD=$(COMPACT_GRADE_PERIOD) \
	CORE_HEIGHT=$(COMPACT_GRADE_CORE_HEIGHT) PIN_DEF=$(COMPACT_GRADE_PIN_DEF) \
	M7_EXTRA_INSTANCES="$(COMPACT_GRADE_M7_EXTRA)"

# Layout stages, compact-grade-floorplan to compact-grade-finish
$(eval $(call layout_stages,$(COMPACT_GRADE_BUILD),$(COMPACT_GRADE_STAGE_ENV),compact-grade-))

$(COMPACT_GRADE_BUILD)/floorplan.stamp: $(COMPACT_BUILD)/final.odb
$(COMPACT_GRADE_BUILD)/floorplan.stamp: private FLOW_COMMON += $(COMPACT_GRADE_PIN_DEF)

compact-grade-layout: $(COMPACT_GRADE_BUILD)/final.v

# Checks of the grade's layout take the grade's copy of the tracer and benches, its own
# floorplan settings and targets, and its own chain table
COMPACT_GRADE_CHAINS := handoff/chains_3.1.tsv
ifeq ($(BUILD),$(COMPACT_GRADE_BUILD))
SCAN_TEST_SRC = $(COMPACT_GRADE_SRC)
SCAN_TEST_SOURCES = compact-grade-sources
NOTE_TRACER := $(COMPACT_GRADE_SRC)/tb
GRADE_ENV := $(COMPACT_GRADE_STAGE_ENV)
FLOORPLAN_TARGETS := REQUIRED_UTILISATION=$(COMPACT_GRADE_UTILISATION) REQUIRED_DIE_AREA=$(COMPACT_DIE_AREA)
CHAINS_RELEASED := $(COMPACT_GRADE_CHAINS)
LIBERTY_WAIVERS := handoff/liberty_waivers_3.1.tsv
endif

# Equivalence of the final netlist with the 2.1 RTL, and its control against the 2.0 RTL
.PHONY: compact-grade-equiv compact-grade-equiv-control
compact-grade-equiv: private RTL_FILES = $(call compact_rtl,$(COMPACT_SRC))
compact-grade-equiv: $(COMPACT_GRADE_BUILD)/final.v $(COMPACT_GRADE_BUILD)/synth.v
	@echo "compact grade equiv: $(COMPACT_GRADE_BUILD)/final.v against the 2.1 RTL"
	$(call run_equivalence,$(COMPACT_GRADE_BUILD)/final.v,$(COMPACT_GRADE_BUILD)/synth/stages,$(COMPACT_GRADE_BUILD)/equiv)
	@echo "compact grade equiv: the same netlist against the RTL of release 2.0, which must differ"
	$(MAKE) --no-print-directory mbist-sources
	$(MAKE) --no-print-directory compact-grade-equiv-control && status=0 || status=$$?; \
	test $$status -ne 0 && grep -q "^equiv: FAIL, the netlist differs from the RTL" $(COMPACT_GRADE_BUILD)/equiv_control.log \
		|| { echo "compact grade equiv: FAIL, the netlist was not found to differ from the 2.0 RTL"; exit 1; }
	@echo "compact grade equiv: PASS, the netlist equals the 2.1 RTL and differs from the 2.0 RTL"

compact-grade-equiv-control: private RTL_FILES = $(call compact_rtl,$(MBIST_SRC))
compact-grade-equiv-control:
	$(call run_equivalence,$(COMPACT_GRADE_BUILD)/final.v,$(COMPACT_GRADE_BUILD)/synth/stages,$(COMPACT_GRADE_BUILD)/equiv_control) \
		2>&1 | tee $(COMPACT_GRADE_BUILD)/equiv_control.log

# Pin access of the band macros and the sensor, before placement and on the final layout
$(COMPACT_GRADE_BUILD)/pin_access.pass: $(COMPACT_GRADE_BUILD)/floorplan.odb scripts/check_pin_access.tcl
	@echo "check: pin access of the release 3.1 floorplan"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(COMPACT_GRADE_BUILD) STAGE=floorplan,$(COMPACT_GRADE_BUILD)/check_pin_access_floorplan.log)
	touch $@

$(COMPACT_GRADE_BUILD)/placed.stamp: $(COMPACT_GRADE_BUILD)/pin_access.pass

.PHONY: compact-grade-pin-access
compact-grade-pin-access: $(COMPACT_GRADE_BUILD)/pin_access.pass
	@echo "check: pin access of the release 3.1 final layout"
	$(call run_check,scripts/check_pin_access.tcl,BUILD=$(COMPACT_GRADE_BUILD) STAGE=final,$(COMPACT_GRADE_BUILD)/check_pin_access_final.log)

# Chain table of release 3.1, from its final netlist
.PHONY: compact-grade-chains
compact-grade-chains: $(COMPACT_GRADE_BUILD)/final.v
	$(MAKE) --no-print-directory compact-grade-sources
	python3 scripts/check_chain_cycles.py --tb $(COMPACT_GRADE_SRC)/tb --write $(COMPACT_GRADE_CHAINS) $(COMPACT_GRADE_BUILD)/final.v

# Early sign-off and floorplan check of the placed layout, for CI
.PHONY: compact-grade-early
compact-grade-early: $(COMPACT_GRADE_BUILD)/placed.odb
	$(MAKE) --no-print-directory compact-grade-sources
	signoff run $(COMPACT_GRADE_CONFIG) --early $(COMPACT_GRADE_BUILD)/placed.def --out build/signoff-early-compact-grade
	$(MAKE) --no-print-directory check-floorplan-placed BUILD=$(COMPACT_GRADE_BUILD) SIGNOFF_NAME=$(COMPACT_GRADE_NAME)

# Self-test IR drop at the grade's clock, with the grade's macro power
COMPACT_GRADE_SELFTEST := SELFTEST_CLOCK_GHZ=1.2 SELFTEST_LIMITS=signoff/$(COMPACT_GRADE_NAME).limits.toml

.PHONY: compact-grade-selftest-ir
compact-grade-selftest-ir:
	$(MAKE) --no-print-directory selftest-ir SELFTEST_IR_BUILD=$(COMPACT_GRADE_BUILD) $(COMPACT_GRADE_SELFTEST)

# The Liberty check's waiver of release 3.1, on a copy with its figure changed, which must fail
.PHONY: compact-grade-waiver-check
compact-grade-waiver-check:
	@echo "check: the shift model of release 3.1 against a waiver with another figure, which must fail"
	sed 's/\t144.00\t/\t143.00\t/' handoff/liberty_waivers_3.1.tsv > $(COMPACT_GRADE_BUILD)/views/work/waivers_altered.tsv
	! python3 handoff/check_liberty.py $(COMPACT_GRADE_BUILD)/views/$(DESIGN)_shift_ss.lib \
		$(COMPACT_GRADE_BUILD)/views/work/ports_shift_ss.tsv $(COMPACT_GRADE_BUILD)/views/$(DESIGN)_shift.sdc \
		--waivers $(COMPACT_GRADE_BUILD)/views/work/waivers_altered.tsv > $(COMPACT_GRADE_BUILD)/views/work/waivers_altered.log
	grep '^STALE waiver s_axis_tuser\[2\] hold rise' $(COMPACT_GRADE_BUILD)/views/work/waivers_altered.log
