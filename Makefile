# sfc build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := sfc
THREADS := 8
MAIN_BUILD := build/$(DESIGN)
BUILD := $(MAIN_BUILD)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_ARGS :=
SIGNOFF_NAME := $(DESIGN)
FLOORPLAN_NOTE_CHECK := yes
CI_CHECKS := lock,design,bench,mutants,coverage

# Design files from design.json
design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_json,d["files"])

# Contexts follow the default of the top's parameter, unless given here
CONTEXTS := $(shell sed -n 's/^ *parameter *CONTEXTS *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).v)

# Layout stages, each with its script flow/STAGE.tcl
LAYOUT_STAGES := floorplan place cts route eco finish
CI_STAGE := placed
FLOW_COMMON = $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl) flow/picture.tcl,$(wildcard flow/*.tcl flow/*.mk)) \
	$(wildcard views/*.lef views/*.lib)
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL TAPCELL_ASAP7_75t_R
SYNTH_NETLIST = $(BUILD)/synth.v
STAGE_ENV = DESIGN=$(DESIGN) BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) \
	SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(GRADE_ENV)
GRADE_ENV :=

include tools/tools.mk

# ECOs on the released layout
include eco/band_write_delay/eco.mk

# Release 1.2: the layout of release 1.1, signed off in the capture mode as well
CAPTURE_SDC := constraints/capture.sdc
CAPTURE_NAME := $(DESIGN)_capture
CAPTURE_BUILD := build/$(CAPTURE_NAME)
CAPTURE_CONFIG := signoff/$(CAPTURE_NAME).toml
CAPTURE_FILES := final.odb final.def final.gds final.v

.PHONY: all synth $(LAYOUT_STAGES) capture-layout check-placed equiv early ci signoff project-checks views clean FORCE
all: place

# Rewrite a stamp only when the checksums of its inputs change, so that every
# stage follows content and not file dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
# Synthesis and the layout stages build only the main layout. An ECO's folder, given as
# BUILD to its checks and views, has its own rules in the ECO's make include.
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v)

ifeq ($(BUILD),$(MAIN_BUILD))
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),CONTEXTS=$(CONTEXTS))

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	@echo "synth: $(DESIGN) with CONTEXTS $(CONTEXTS)"
	rm -rf $(BUILD)/synth
	$(call run_synthesis,$@,$(BUILD)/synth,$(CONTEXTS))

synth: $(SYNTH_NETLIST)
endif

# Layout stages: the target and script NAME, the database that it writes, the file that
# it starts from, the build folder, the stage settings that the grade adds and the prefix
# of the target's name
define layout_stage
$(4)/$(2).stamp: FORCE $(3)
	@test -f flow/$(1).tcl || { echo "$(1): not built yet, flow/$(1).tcl is missing"; exit 1; }
	$$(call stamp,flow/$(1).tcl $(3) $$(FLOW_COMMON) $$(FUNC_SDC) $$(SHIFT_SDC),THREADS=$$(THREADS)$(if $(5), $(5)))

$(4)/$(2).odb: private override BUILD = $(4)
$(4)/$(2).odb: private GRADE_ENV = $(5)
$(4)/$(2).odb: $(4)/$(2).stamp
	@echo "$(1): layout from $(3)"
	$$(call run_layout,flow/$(1).tcl,$(4)/$(1).log)
	@test -f $(4)/$(2).def || { echo "$(1): $(4)/$(2).def was not written"; exit 1; }

$(4)/$(2).v: $(4)/$(2).odb
	$$(call run_write_netlist,$(4)/$(2).odb,$(4)/$(2).v)

$(6)$(1): $(4)/$(2).odb

# Add the routed repair to the ECO stage's inputs, and the GDS writer to the finish stage's
# They are private, so that the stages that a stage starts from keep their own inputs.
$(4)/eco.stamp: private FLOW_COMMON += tools/routed_repair.tcl
$(4)/final.stamp: private FLOW_COMMON += flow/stream_gds.py
endef

# The stages of a build folder: $(1) the folder, $(2) the stage settings, $(3) the prefix
define layout_stages
$(eval $(call layout_stage,floorplan,floorplan,$(1)/synth.v,$(1),$(2),$(3)))
$(eval $(call layout_stage,place,placed,$(1)/floorplan.odb,$(1),$(2),$(3)))
$(eval $(call layout_stage,cts,cts,$(1)/placed.odb,$(1),$(2),$(3)))
$(eval $(call layout_stage,route,routed,$(1)/cts.odb,$(1),$(2),$(3)))
$(eval $(call layout_stage,eco,eco,$(1)/routed.odb,$(1),$(2),$(3)))
$(eval $(call layout_stage,finish,final,$(1)/eco.odb,$(1),$(2),$(3)))
endef

# The released layouts keep the scan stitch of their release, with the falling-edge flop
# at the tail of chain 7, so that they rebuild to their checksums.
RELEASED_STITCH := SCAN_FALLING_EDGE=tail

ifeq ($(BUILD),$(MAIN_BUILD))
$(eval $(call layout_stages,$(MAIN_BUILD),$(RELEASED_STITCH),))
endif

# Speed grade 1.2 GHz
include grade/sfc_1200/grade.mk

# Release 1.4: chain 7 from its falling-edge flop, on the layouts of releases 1.1 and 1.3
include eco/chain7_head/eco.mk

# Release 2.0, the memory self-test derivative
include derivative/sfc_mbist/sources.mk
include derivative/sfc_mbist/layout.mk
include derivative/sfc_mbist/proof.mk
include eco/overtemp_release/sources.mk
include eco/overtemp_release/eco.mk
include eco/overtemp_release/chains.mk

# Release 3.0, the cost-down derivative in a smaller outline
include derivative/sfc_compact/layout.mk

# Release 3.1, the 1.2 GHz grade of the cost-down derivative
include derivative/sfc_compact_1200/sources.mk
include derivative/sfc_compact_1200/layout.mk

# Release 3.2, the output stage's reset and the band checks mended in the 1.2 GHz grade
include eco/output_reset/release.mk

# Placement checks in both modes
$(BUILD)/check_placed.stamp: FORCE $(BUILD)/placed.odb
	$(call stamp,$(BUILD)/placed.odb scripts/check_placed.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(BUILD)/placed.checked: $(BUILD)/check_placed.stamp
	@echo "check: placed layout against the func and shift constraints"
	$(call run_check,scripts/check_placed.tcl,STAGE=placed MODE=func,$(BUILD)/check_placed_func.log)
	$(call run_check,scripts/check_placed.tcl,STAGE=placed MODE=shift,$(BUILD)/check_placed_shift.log)
	touch $@

check-placed: $(BUILD)/placed.checked

# Equivalence of the last CI netlist with the RTL
$(BUILD)/equiv.stamp: FORCE $(BUILD)/$(CI_STAGE).v $(SYNTH_NETLIST)
	$(call stamp,$(BUILD)/$(CI_STAGE).v $(RTL_FILES) tools/equiv.sh tools/drop_port.py $(wildcard views/thermal_sensor_ss.lib),CONTEXTS=$(CONTEXTS))

$(BUILD)/equiv.pass: $(BUILD)/equiv.stamp
	@echo "equiv: $(BUILD)/$(CI_STAGE).v against the RTL"
	rm -f $@
	$(call run_equivalence,$(BUILD)/$(CI_STAGE).v,$(BUILD)/synth/stages,$(BUILD)/equiv)
	touch $@

equiv: $(BUILD)/equiv.pass

# Early sign-off of the placed layout, in the modes of release 1.0 and in capture
early: $(BUILD)/$(CI_STAGE).odb $(ECO_SRC)/design.json
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CI_STAGE).def --out build/signoff-early
	signoff run $(CAPTURE_CONFIG) --early $(BUILD)/$(CI_STAGE).def --out build/signoff-early-capture

# Continuous integration, in order, stopping at the first failure
ci:
	@echo "ci: sign-off of the design, the bench, its mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci
	@echo "ci: the same for the patched sources of ECO $(ECO)"
	$(MAKE) --no-print-directory eco-sources
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-$(ECO)
	@echo "ci: the limits of release 1.2"
	signoff run $(CAPTURE_CONFIG) --only lock --out build/signoff-ci-capture
	@echo "ci: the limits of the 1.2 GHz grade, and its cases against the committed ones"
	signoff run $(GRADE_CONFIG) --only lock --out build/signoff-ci-grade
	$(MAKE) --no-print-directory grade-cases-check
	@echo "ci: the limits of release 1.4, on both layouts"
	signoff run $(CHAIN7_CONFIG) --only lock --out build/signoff-ci-chain7
	signoff run $(CHAIN7_GRADE_CONFIG) --only lock --out build/signoff-ci-chain7-grade
	@echo "ci: the design, bench, mutants and coverage of the self-test derivative, and its model"
	$(MAKE) --no-print-directory selftest-model-check
	$(MAKE) --no-print-directory mbist-sources
	signoff run $(MBIST_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-mbist
	@echo "ci: the band macro pins over every register state"
	$(MAKE) --no-print-directory macro-pins-proof
	@echo "ci: the design, bench, mutants and coverage of release 2.1, and its alarm check on the RTL of release 2.0"
	$(MAKE) --no-print-directory otr-sources
	signoff run $(OTR_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-otr
	$(MAKE) --no-print-directory otr-old-rtl-check
	@echo "ci: synthesis"
	$(MAKE) --no-print-directory synth
	@echo "ci: layout through placement"
	$(MAKE) --no-print-directory place check-placed
	@echo "ci: equivalence"
	$(MAKE) --no-print-directory equiv
	@echo "ci: early sign-off"
	$(MAKE) --no-print-directory early
	@echo "ci: floorplan check"
	@test -f scripts/check_floorplan.tcl || { echo "ci: scripts/check_floorplan.tcl is missing"; exit 1; }
	$(MAKE) --no-print-directory check-floorplan-placed
	@echo "ci: release 3.0 through placement, with the pin access of its floorplan, early sign-off and floorplan check"
	$(MAKE) --no-print-directory compact-early
	@echo "ci: the limits of release 3.1 and its cases check"
	signoff run $(COMPACT_GRADE_CONFIG) --only lock --out build/signoff-ci-compact-grade
	$(MAKE) --no-print-directory compact-grade-cases-check
	@echo "ci: release 3.2, its design, bench, mutants and coverage, and its layout through placement with early sign-off and floorplan check"
	$(MAKE) --no-print-directory output-reset-sources
	signoff run $(OUTPUT_RESET_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-output-reset
	$(MAKE) --no-print-directory output-reset-early
	@echo "ci: PASS"

# Floorplan check of the placed layout in BUILD
.PHONY: check-floorplan-placed
check-floorplan-placed: $(BUILD)/$(CI_STAGE).odb
	$(call run_check,scripts/check_floorplan.tcl,STAGE=$(CI_STAGE) $(FLOORPLAN_TARGETS),$(BUILD)/check_floorplan.log)

# Layout of release 1.2
# Capture meets on the routed layout of release 1.1, so release 1.2 takes its files
# unchanged.
$(CAPTURE_FILES:%=$(CAPTURE_BUILD)/%) &: $(CAPTURE_FILES:%=$(ECO_BUILD)/%)
	@mkdir -p $(CAPTURE_BUILD)
	@echo "capture: release 1.2 takes the layout of $(ECO_BUILD)"
	cp $(CAPTURE_FILES:%=$(ECO_BUILD)/%) $(CAPTURE_BUILD)/

capture-layout: $(CAPTURE_FILES:%=$(CAPTURE_BUILD)/%)

# Release sign-off of release 3.2, the output stage's reset and the band checks mended in the
# 1.2 GHz grade
# The release's sign-off is followed by the project's own checks of what the sign-off does
# not measure, the alarm check against the RTL of release 2.0, the self-test checks at the
# grade's clock, the equivalence of the final netlist with the release's RTL, the pin
# access of the floorplan and final layout, the hand-off views and the drop-in check
# against release 3.1. Releases 1.0 to 3.1 are rebuilt from a clean build and compared with
# their release notes. Each was signed off by its own release run, so its configurations
# are not signed off again, and its rebuilt databases and views must equal its notes
# instead. The worst of the verdicts, checks, views and comparisons is the make target's
# result.
RELEASE_LAYOUTS = finish $(BUILD)/final.v sensor-views $(ECO_BUILD)/final.v capture-layout $(GRADE_BUILD)/final.v \
	$(CHAIN7_BUILD)/final.v $(CHAIN7_GRADE_BUILD)/final.v $(MBIST_BUILD)/final.v $(OTR_BUILD)/final.v $(OTR_BUILD)/synth.v \
	$(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/synth.v $(COMPACT_GRADE_BUILD)/final.v $(COMPACT_GRADE_BUILD)/synth.v

# Pass FLOORPLAN_NOTE_CHECK=yes, so that a value given on the command line can't turn off
# the note check of the layout that the tables describe.
signoff: $(RELEASE_LAYOUTS) $(OUTPUT_RESET_BUILD)/final.v $(OUTPUT_RESET_SRC)/design.json
	worst=0; \
	note() { if [ $$1 -gt $$worst ]; then worst=$$1; fi; }; \
	$(MAKE) --no-print-directory release-check || note 1; \
	$(MAKE) --no-print-directory chain7-lef-check check-sdf-readback-fault || note 1; \
	$(MAKE) --no-print-directory compact-pin-access output-reset-pin-access || note 1; \
	$(MAKE) --no-print-directory markers-per-edge markers-per-edge-check MARKERS_BUILD=$(OUTPUT_RESET_BUILD) || note 1; \
	signoff run $(OUTPUT_RESET_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(OUTPUT_RESET_BUILD) SIGNOFF_NAME=$(OUTPUT_RESET_NAME) FLOORPLAN_NOTE_CHECK=yes || note 1; \
	$(MAKE) --no-print-directory compact-grade-cases-check || note 1; \
	$(MAKE) --no-print-directory otr-old-rtl-check || note 1; \
	$(MAKE) --no-print-directory output-reset-selftest-ir || note 1; \
	$(MAKE) --no-print-directory macro-pins-proof || note 1; \
	$(MAKE) --no-print-directory otr-selftest-scan OTR_SCAN_BUILD=$(OUTPUT_RESET_BUILD) || note 1; \
	$(MAKE) --no-print-directory output-reset-equiv || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(OUTPUT_RESET_BUILD) SIGNOFF_NAME=$(OUTPUT_RESET_NAME) || note 1; \
	$(MAKE) --no-print-directory output-reset-dropin-check || note 1; \
	exit $$worst

# Release sign-off of release 3.1, the 1.2 GHz grade of the cost-down derivative, as its
# release run made it
signoff-3.1: $(RELEASE_LAYOUTS) $(COMPACT_GRADE_SRC)/design.json
	worst=0; \
	note() { if [ $$1 -gt $$worst ]; then worst=$$1; fi; }; \
	$(MAKE) --no-print-directory compact-grade-pin-access || note 1; \
	$(MAKE) --no-print-directory markers-per-edge markers-per-edge-check MARKERS_BUILD=$(COMPACT_GRADE_BUILD) || note 1; \
	signoff run $(COMPACT_GRADE_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(COMPACT_GRADE_BUILD) SIGNOFF_NAME=$(COMPACT_GRADE_NAME) FLOORPLAN_NOTE_CHECK=yes || note 1; \
	$(MAKE) --no-print-directory compact-grade-cases-check || note 1; \
	$(MAKE) --no-print-directory otr-old-rtl-check || note 1; \
	$(MAKE) --no-print-directory compact-grade-selftest-ir || note 1; \
	$(MAKE) --no-print-directory macro-pins-proof || note 1; \
	$(MAKE) --no-print-directory otr-selftest-scan OTR_SCAN_BUILD=$(COMPACT_GRADE_BUILD) || note 1; \
	$(MAKE) --no-print-directory compact-grade-equiv || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(COMPACT_GRADE_BUILD) SIGNOFF_NAME=$(COMPACT_GRADE_NAME) || note 1; \
	$(MAKE) --no-print-directory compact-grade-waiver-check || note 1; \
	$(MAKE) --no-print-directory compact-grade-dropin-check || note 1; \
	exit $$worst

# Release sign-off of release 3.0, the cost-down derivative in the smaller outline, as its
# release run made it
signoff-3.0: $(RELEASE_LAYOUTS) $(COMPACT_SRC)/design.json
	worst=0; \
	note() { if [ $$1 -gt $$worst ]; then worst=$$1; fi; }; \
	$(MAKE) --no-print-directory compact-pin-access markers-per-edge markers-per-edge-check || note 1; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(COMPACT_BUILD) SIGNOFF_NAME=$(COMPACT_NAME) FLOORPLAN_NOTE_CHECK=yes || note 1; \
	$(MAKE) --no-print-directory otr-old-rtl-check || note 1; \
	$(MAKE) --no-print-directory selftest-ir SELFTEST_IR_BUILD=$(COMPACT_BUILD) || note 1; \
	$(MAKE) --no-print-directory macro-pins-proof || note 1; \
	$(MAKE) --no-print-directory otr-selftest-scan OTR_SCAN_BUILD=$(COMPACT_BUILD) || note 1; \
	$(MAKE) --no-print-directory compact-equiv || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(COMPACT_BUILD) SIGNOFF_NAME=$(COMPACT_NAME) || note 1; \
	$(MAKE) --no-print-directory compact-arcs || note 1; \
	exit $$worst

# Release sign-off of release 2.1, the metal-only ECO overtemp_release on release 2.0, as
# its release run made it
signoff-2.1: $(RELEASE_LAYOUTS) $(OTR_SRC)/design.json $(OTR_BUILD)/synth.v
	worst=0; \
	note() { if [ $$1 -gt $$worst ]; then worst=$$1; fi; }; \
	signoff run $(OTR_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(OTR_BUILD) SIGNOFF_NAME=$(OTR_NAME) FLOORPLAN_NOTE_CHECK=yes || note 1; \
	$(MAKE) --no-print-directory otr-old-rtl-check || note 1; \
	$(MAKE) --no-print-directory selftest-ir SELFTEST_IR_BUILD=$(OTR_BUILD) || note 1; \
	$(MAKE) --no-print-directory macro-pins-proof || note 1; \
	$(MAKE) --no-print-directory otr-selftest-scan || note 1; \
	$(MAKE) --no-print-directory otr-equiv || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(OTR_BUILD) SIGNOFF_NAME=$(OTR_NAME) || note 1; \
	$(MAKE) --no-print-directory otr-dropin-check || note 1; \
	exit $$worst

# Full sign-off of every configuration, for a change to the flow that touches the
# released builds: releases 1.0 to 3.1 as they were signed off, then release 3.2
# The floorplan tables describe the layouts of releases 2.1 to 3.2, so the older
# layouts skip the floorplan note check.
signoff-all: $(RELEASE_LAYOUTS) $(OTR_SRC)/design.json
	worst=0; \
	note() { if [ $$1 -gt $$worst ]; then worst=$$1; fi; }; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views || note 1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(ECO_BUILD) SIGNOFF_NAME=$(ECO_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) SIGNOFF_NAME=$(ECO_NAME) || note 1; \
	signoff run $(CAPTURE_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(CAPTURE_BUILD) SIGNOFF_NAME=$(CAPTURE_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(CAPTURE_BUILD) SIGNOFF_NAME=$(CAPTURE_NAME) || note 1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(GRADE_BUILD) SIGNOFF_NAME=$(GRADE_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(GRADE_BUILD) SIGNOFF_NAME=$(GRADE_NAME) || note 1; \
	$(MAKE) --no-print-directory grade-lef-check || note 1; \
	signoff run $(CHAIN7_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(CHAIN7_BUILD) SIGNOFF_NAME=$(CHAIN7_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(CHAIN7_BUILD) SIGNOFF_NAME=$(CHAIN7_NAME) || note 1; \
	signoff run $(CHAIN7_GRADE_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory grade-checks || note 1; \
	$(MAKE) --no-print-directory project-checks BUILD=$(CHAIN7_GRADE_BUILD) SIGNOFF_NAME=$(CHAIN7_GRADE_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(CHAIN7_GRADE_BUILD) SIGNOFF_NAME=$(CHAIN7_GRADE_NAME) || note 1; \
	signoff run $(MBIST_CONFIG) $(SIGNOFF_ARGS) && note 0 || note $$?; \
	$(MAKE) --no-print-directory project-checks BUILD=$(MBIST_BUILD) SIGNOFF_NAME=$(MBIST_NAME) FLOORPLAN_NOTE_CHECK= || note 1; \
	$(MAKE) --no-print-directory selftest-ir SELFTEST_IR_BUILD=$(MBIST_BUILD) || note 1; \
	$(MAKE) --no-print-directory mbist-selftest-scan || note 1; \
	$(MAKE) --no-print-directory views BUILD=$(MBIST_BUILD) SIGNOFF_NAME=$(MBIST_NAME) || note 1; \
	$(MAKE) --no-print-directory mbist-dropin-check || note 1; \
	$(MAKE) --no-print-directory signoff-2.1 || note 1; \
	$(MAKE) --no-print-directory signoff-3.0 || note 1; \
	$(MAKE) --no-print-directory signoff-3.1 || note 1; \
	$(MAKE) --no-print-directory signoff || note 1; \
	exit $$worst

# Views of releases 1.0 to 3.1 against their release notes
# The views of 2.1 to 3.1 hold their RTL, checked against the checksums that each
# synthesis stamp records, so their syntheses are among the release layouts' targets.
# Each release's views are built again from its rebuilt layout, without the manifest,
# and compared with the view table of its release notes. Release 1.4 has a table for the
# block and one for the grade, and each views folder is compared with the table that the
# notes give to it. The final DEF and GDS must have the checksums of the notes where
# these give them (1.3 to 3.1), and the 1.2 layout those of release 1.1. Note that the
# notes give only the first 8 digits of a final DEF's checksum, so only these are compared.
# The comparison is then shown to fail on the views of release 1.1 against the notes of
# release 1.0, on the 1.4 grade against the block's table and checksums, and on a table
# row that it can't read.
RELEASED := 1.0:$(MAIN_BUILD):$(DESIGN) 1.1:$(ECO_BUILD):$(ECO_NAME) 1.2:$(CAPTURE_BUILD):$(CAPTURE_NAME) \
	1.3:$(GRADE_BUILD):$(GRADE_NAME) 1.4:$(CHAIN7_BUILD):$(CHAIN7_NAME) 1.4:$(CHAIN7_GRADE_BUILD):$(CHAIN7_GRADE_NAME) \
	2.0:$(MBIST_BUILD):$(MBIST_NAME) 2.1:$(OTR_BUILD):$(OTR_NAME) 3.0:$(COMPACT_BUILD):$(COMPACT_NAME) \
	3.1:$(COMPACT_GRADE_BUILD):$(COMPACT_GRADE_NAME)
RELEASE_FAULT_NOTES := tests/cases/release_notes_unreadable.rst

.PHONY: release-check view-files signoff-all signoff-2.1 signoff-3.0 signoff-3.1

release-check: $(RELEASE_LAYOUTS)
	@failed=0; \
	for entry in $(RELEASED); do \
		IFS=: read release build name <<< "$$entry"; \
		echo "release check $$release: views of $$build"; \
		$(MAKE) --no-print-directory view-files BUILD=$$build SIGNOFF_NAME=$$name > $$build/release_views.log 2>&1 \
			|| { tail -n 5 $$build/release_views.log; echo "release check $$release: FAIL, the views were not built"; failed=1; continue; }; \
		python3 scripts/release_check.py $$build/views --release $$release --layout $$build || failed=1; \
	done; \
	$(MAKE) --no-print-directory capture-unchanged BUILD=$(CAPTURE_BUILD) || failed=1; \
	echo "release check: the views of release 1.1 against the notes of release 1.0, which must fail"; \
	if python3 scripts/release_check.py $(ECO_BUILD)/views --release 1.0 > $(ECO_BUILD)/release_check_fault.log; then \
		echo "release check: FAIL, the comparison passed the wrong release"; failed=1; \
	elif ! grep -q DIFFERS $(ECO_BUILD)/release_check_fault.log; then \
		echo "release check: FAIL, the wrong release's views were missing, not compared"; failed=1; \
	else \
		echo "release check: $$(grep -c DIFFERS $(ECO_BUILD)/release_check_fault.log) views of release 1.1 differ from the notes of release 1.0, as they must"; \
	fi; \
	echo "release check: the views and layout of the 1.4 grade against the table of the 1.4 block, which must fail"; \
	if python3 scripts/release_check.py $(CHAIN7_GRADE_BUILD)/views --release 1.4 --table $(CHAIN7_BUILD)/views \
			--layout $(CHAIN7_GRADE_BUILD) > $(CHAIN7_GRADE_BUILD)/release_check_fault.log; then \
		echo "release check: FAIL, the comparison passed the grade against the block's table"; failed=1; \
	elif ! grep -q 'DIFFERS final.def' $(CHAIN7_GRADE_BUILD)/release_check_fault.log; then \
		echo "release check: FAIL, the grade's final DEF was not compared with the block's checksum"; failed=1; \
	else \
		echo "release check: $$(grep -c DIFFERS $(CHAIN7_GRADE_BUILD)/release_check_fault.log) files of the grade differ from the block's table and checksums, as they must"; \
	fi; \
	echo "release check: notes with a view row that the script can't read, which must fail"; \
	if python3 scripts/release_check.py $(CHAIN7_BUILD)/views --release 1.4 --notes $(RELEASE_FAULT_NOTES) \
			> $(CHAIN7_BUILD)/release_check_fault.log 2>&1; then \
		echo "release check: FAIL, the comparison passed a table with an unreadable row"; failed=1; \
	elif ! grep -q "can't read the view table's row" $(CHAIN7_BUILD)/release_check_fault.log; then \
		cat $(CHAIN7_BUILD)/release_check_fault.log; echo "release check: FAIL, the unreadable row was not reported"; failed=1; \
	else \
		cat $(CHAIN7_BUILD)/release_check_fault.log; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "release check: PASS"; else echo "release check: FAIL"; fi; \
	exit $$failed

# The block LEF of release 1.4 must be that of release 1.1, for the grade too
.PHONY: chain7-lef-check
chain7-lef-check:
	@for build in $(CHAIN7_BUILD) $(CHAIN7_GRADE_BUILD); do \
		test -s $$build/views/$(DESIGN).lef || { echo "chain7-lef-check: FAIL, $$build/views/$(DESIGN).lef is missing"; exit 1; }; \
		cmp $(ECO_BUILD)/views/$(DESIGN).lef $$build/views/$(DESIGN).lef \
			|| { echo "chain7-lef-check: FAIL, the LEF of $$build differs from that of release 1.1"; exit 1; }; \
	done
	@echo "chain7-lef-check: PASS, both LEF views of release 1.4 equal that of release 1.1"

# Floorplan targets, sensor supply and interface timing in both modes at both
# corners, the four-state reset check and the scan shift on the final netlist.
# The sensor check runs in OpenROAD, which reads the sign-off's report with
# tcllib's json package.
SENSOR_CHECKS := func-slow func-fast shift-slow shift-fast
ifneq ($(filter $(SIGNOFF_NAME),$(CAPTURE_NAME) $(GRADE_NAME) $(CHAIN7_NAMES) $(MBIST_NAME) $(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)
SENSOR_CHECKS += capture-slow capture-fast
CAPTURE_CHECKS := yes
endif
ifeq ($(SIGNOFF_NAME),$(CAPTURE_NAME))
CAPTURE_UNCHANGED := yes
endif

# Chains from release 1.4 on start on their falling-edge flop, which the locked capture
# bench can't load apart from its successor, so their checks take the release's copy of
# the tracer and benches.
SCAN_TEST = scan-shift SCAN_NETLIST=$(BUILD)/final.v
CAPTURE_TEST = capture-test CAPTURE_NETLIST=$(BUILD)/final.v
ifneq ($(filter $(SIGNOFF_NAME),$(CHAIN7_NAMES) $(MBIST_NAME) $(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)
SCAN_TEST = chain-cycles-check chain7-scan-shift BUILD=$(BUILD)
CAPTURE_TEST = chain7-capture-test BUILD=$(BUILD)
endif

# Release 2.1 adds spare flops to a chain, so its chains are compared with release 2.0's too,
# and release 3.0's with its own chain table
ifneq ($(filter $(SIGNOFF_NAME),$(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)
SCAN_TEST += chain-polarity-check
endif
project-checks: $(BUILD)/final.v
	@echo "check: floorplan targets of the final layout"
	$(call run_check,scripts/check_floorplan.tcl,STAGE=final $(FLOORPLAN_TARGETS),$(BUILD)/check_floorplan_final.log)
	@for check in $(SENSOR_CHECKS); do \
		echo "check: sensor, $$check"; \
		$(STAGE_ENV) SIGNOFF_RUN=build/signoff/$(SIGNOFF_NAME) MODE=$${check%-*} CORNER=$${check#*-} openroad -no_splash -exit \
			-log $(BUILD)/check_sensor_$$check.log scripts/check_sensor.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(BUILD)/final.v
	$(MAKE) --no-print-directory $(SCAN_TEST)
	$(if $(CAPTURE_UNCHANGED),$(MAKE) --no-print-directory capture-unchanged BUILD=$(BUILD))
	$(if $(CAPTURE_CHECKS),$(MAKE) --no-print-directory $(CAPTURE_TEST))
	$(if $(CAPTURE_CHECKS),$(MAKE) --no-print-directory capture-modes BUILD=$(BUILD) SIGNOFF_NAME=$(SIGNOFF_NAME))
	$(if $(FLOORPLAN_NOTE_CHECK),$(MAKE) --no-print-directory floorplan-note-check BUILD=$(BUILD),@echo "check: floorplan note skipped, since the tables describe the layout of release 2.0")
	@echo "check: SLVT share of the final netlist"
	python3 scripts/vt_share.py $(BUILD)/final.v
	@echo "check: SLVT share check on a netlist over the limit"
	! python3 scripts/vt_share.py tests/cases/vt_share_over.v
	@echo "check: project checks PASS"

# Layout of release 1.2 against release 1.1
# Release 1.2 is the 1.1 layout, so its final DEF and GDS must have the checksums of
# release 1.1.
RELEASE_1_1_SUMS := handoff/release_1.1.sha256

.PHONY: capture-unchanged
capture-unchanged:
	@echo "check: the layout in $(BUILD) is that of release 1.1"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(RELEASE_1_1_SUMS)
	@echo "check: the same comparison on the layout of release 1.0, which must fail"
	! { cd $(MAIN_BUILD) && sha256sum --strict --quiet -c $(CURDIR)/$(RELEASE_1_1_SUMS); }

# Capture against function, from the sign-off's endpoint slacks at each corner
# No endpoint may be worse in capture. Endpoints that are better, other than by losing a
# path from the reset network, must have a cell on their functional path with an input
# that only the capture mode holds constant.
CAPTURE_RESET_STARTS := rst_n sensor_rst_n u_core_reset. u_sensor_reset.
CAPTURE_COMPARE := $(BUILD)/capture_modes

.PHONY: capture-modes
capture-modes:
	@mkdir -p $(CAPTURE_COMPARE)
	@for corner in SS TT FF; do \
		echo "check: capture against function at $$corner"; \
		python3 scripts/mode_slack_diff.py build/signoff/$(SIGNOFF_NAME)/timing/func/$$corner/sta.tsv \
			build/signoff/$(SIGNOFF_NAME)/timing/capture/$$corner/sta.tsv \
			$(CAPTURE_RESET_STARTS:%=--reset-start %) --path-list $(CAPTURE_COMPARE)/paths_$$corner.tsv || exit 1; \
	done
	@for corner in slow fast; do \
		spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
		echo "check: functional paths of the changed endpoints in capture, $$corner"; \
		$(STAGE_ENV) SIGNOFF_RUN=build/signoff/$(SIGNOFF_NAME) CORNER=$$corner PATH_LIST=$(CAPTURE_COMPARE)/paths_$$spef.tsv \
			openroad -no_splash -exit -log $(CAPTURE_COMPARE)/paths_$$corner.log scripts/check_capture_paths.tcl > /dev/null \
			|| { grep FAIL $(CAPTURE_COMPARE)/paths_$$corner.log | head -n 5; exit 1; }; \
		tail -n 1 $(CAPTURE_COMPARE)/paths_$$corner.log; \
	done
	@echo "check: the comparison of function with shift, which must fail"
	! python3 scripts/mode_slack_diff.py build/signoff/$(SIGNOFF_NAME)/timing/func/SS/sta.tsv \
		build/signoff/$(SIGNOFF_NAME)/timing/shift/SS/sta.tsv $(CAPTURE_RESET_STARTS:%=--reset-start %) --examples 0
	@echo "check: the path check on endpoints that capture leaves unchanged, which must fail"
	! $(STAGE_ENV) SIGNOFF_RUN=build/signoff/$(SIGNOFF_NAME) CORNER=slow PATH_LIST=tests/cases/capture_paths_unchanged.tsv \
		openroad -no_splash -exit -log $(CAPTURE_COMPARE)/paths_unchanged.log scripts/check_capture_paths.tcl > /dev/null
	@tail -n 1 $(CAPTURE_COMPARE)/paths_unchanged.log

# Floorplan tables and pictures of the final layout, written to DOC_BUILD
# The committed tables must equal those of the layout in BUILD, so that a table left
# behind by a new layout fails the check.
DOC_BUILD := build/doc
FLOORPLAN_TABLES := doc/floorplan_tables.rst
# Releases 3.0 to 3.2 have their own tables, and those of release 2.1 stay as they are
FLOORPLAN_TITLE := Harzburgite-SFC floorplan tables
ifeq ($(BUILD),$(COMPACT_BUILD))
FLOORPLAN_TABLES := doc/floorplan_tables_3.0.rst
FLOORPLAN_TITLE := Harzburgite-SFC floorplan tables, release 3.0
endif
ifeq ($(BUILD),$(COMPACT_GRADE_BUILD))
FLOORPLAN_TABLES := doc/floorplan_tables_3.1.rst
FLOORPLAN_TITLE := Harzburgite-SFC floorplan tables, release 3.1
endif
ifeq ($(BUILD),$(OUTPUT_RESET_BUILD))
FLOORPLAN_TABLES := doc/floorplan_tables_3.2.rst
FLOORPLAN_TITLE := Harzburgite-SFC floorplan tables, release 3.2
endif

.PHONY: floorplan-note floorplan-note-check pictures
# Layouts of release 1.4 and later count their shift cycles with the tracer of release 1.4.
ifneq ($(filter $(BUILD),$(CHAIN7_BUILD) $(CHAIN7_GRADE_BUILD)),)
NOTE_TRACER := $(CHAIN7_SRC)/tb
endif

floorplan-note:
	$(if $(NOTE_TRACER),$(MAKE) --no-print-directory $(SCAN_TEST_SOURCES))
	@mkdir -p $(DOC_BUILD)
	$(if $(NOTE_TRACER),SCAN_TRACER=$(NOTE_TRACER)) python3 scripts/floorplan_note.py --def $(BUILD)/final.def \
		--netlist $(BUILD)/final.v --out $(DOC_BUILD)/floorplan_tables.rst --title "$(FLOORPLAN_TITLE)"

floorplan-note-check: floorplan-note
	@if cmp -s $(FLOORPLAN_TABLES) $(DOC_BUILD)/floorplan_tables.rst; then \
		echo "floorplan-note: $(FLOORPLAN_TABLES) matches $(BUILD)/final.def"; \
	else \
		diff -u $(FLOORPLAN_TABLES) $(DOC_BUILD)/floorplan_tables.rst | head -n 40 || true; \
		echo "floorplan-note: FAIL, $(FLOORPLAN_TABLES) differs from the tables of $(BUILD)/final.def"; \
		echo "floorplan-note: copy $(DOC_BUILD)/floorplan_tables.rst to doc/ once the layout is final"; \
		exit 1; \
	fi

# The pictures are drawn in OpenROAD, since the router draws none.
pictures:
	@test -f $(BUILD)/final.def || { echo "pictures: FAIL, $(BUILD)/final.def does not exist"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	rm -f $(DOC_BUILD)/final.png $(DOC_BUILD)/final_routing.png
	$(STAGE_ENV) STAGE=final PICTURE_DIR=$(DOC_BUILD) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit -log $(DOC_BUILD)/pictures.log flow/picture.tcl
	@for picture in final final_routing; do \
		test -s $(DOC_BUILD)/$$picture.png || { echo "pictures: FAIL, $$picture.png was not drawn"; exit 1; }; \
	done

# Hand-off views
# Every view comes from the final database, DEF and GDS in BUILD, which no rule here
# remakes, so that a hand-off never starts a layout stage. Each Liberty is written in a
# session of its own corner and mode, and checked against the port timing of the netlist
# view with its SPEF.
VIEWS := $(BUILD)/views
SENSOR_VIEWS := $(BUILD)/sensor_views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
MODE_SDC_capture := $(CAPTURE_SDC)
SIGNOFF_REPORT := build/signoff/$(SIGNOFF_NAME)/report.json
VIEW_SOURCES = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds
SENSOR_FILES := thermal_sensor.lef thermal_sensor_ss.lib thermal_sensor_tt.lib thermal_sensor_ff.lib
VIEW_LAYOUT = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_lvs.v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef
VIEW_SDC = $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.lib))
VIEW_SENSOR = $(SENSOR_FILES:%=$(VIEWS)/%) $(VIEWS)/thermal_sensor.v
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_SENSOR) $(VIEW_TEST_FILES)
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/work/check_$(mode)_%.log)) $(VIEW_TEST_CHECKS)

# Views for pattern generation
# Release 1.2 is the layout of release 1.1 signed off in capture mode as well. Its views,
# in its own build folder, add the delay files, the SRAM models and the capture endpoints
# near the clock period.
SRAM_MODELS := fakeregfile_128x64 fakeram_256x128
VIEW_SDF = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.sdf)
VIEW_MODELS = $(SRAM_MODELS:%=$(VIEWS)/%.v)
VIEW_ENDPOINTS = $(VIEWS)/$(DESIGN)_capture_endpoints.tsv
VIEW_TEST_FILES :=
VIEW_TEST_SOURCES :=
VIEW_TEST_CHECKS :=
VIEW_MODEL_SRC := $(ECO_SRC)
ifneq ($(filter $(SIGNOFF_NAME),$(GRADE_NAME) $(CHAIN7_GRADE_NAME)),)
VIEW_MODEL_SRC := $(GRADE_SRC)
endif
ifneq ($(filter $(SIGNOFF_NAME),$(CAPTURE_NAME) $(GRADE_NAME) $(CHAIN7_NAMES) $(MBIST_NAME) $(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)
VIEW_MODES := func shift capture
VIEW_TEST_FILES = $(VIEW_SDF) $(VIEW_MODELS) $(VIEW_ENDPOINTS)
VIEW_TEST_SOURCES = $(SRAM_MODELS:%=$(VIEW_MODEL_SRC)/tb/models/%.v)
VIEW_TEST_CHECKS = $(VIEWS)/work/check_sdf.log
endif

# Release 1.4 reads each delay file back with OpenSTA, which must annotate every cell
ifneq ($(filter $(SIGNOFF_NAME),$(CHAIN7_NAMES) $(MBIST_NAME) $(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)
VIEW_TEST_CHECKS += $(VIEW_CORNERS:%=$(VIEWS)/work/sdf_readback_%.log)
endif

# Release 2.0 adds its RTL and floorplan tables, and its drop-in check against release 1.4
VIEW_LISTED :=
include derivative/sfc_mbist/views.mk

# The grade's note of the views that differ from those of release 1.2, whose layout is
# that of release 1.1
ifeq ($(SIGNOFF_NAME),$(GRADE_NAME))
VIEW_NOTE := $(VIEWS)/$(GRADE_NAME)_views.rst
VIEW_TEST_FILES += $(VIEW_NOTE)

$(VIEW_NOTE): $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_SENSOR) $(VIEW_SDF) \
		$(VIEW_MODELS) $(VIEW_ENDPOINTS) handoff/view_note.py
	@echo "views: note of the views that differ from release 1.2"
	python3 handoff/view_note.py $(VIEWS) $(CAPTURE_BUILD)/views --out $@ --released-name "release 1.2"
endif

.PHONY: sensor-views check-liberty-fault check-sdf-fault

# Sensor views from their generator, for the sign-off's comparison with the committed ones
sensor-views:
	@echo "sensor views: generator output in $(SENSOR_VIEWS)"
	rm -rf $(SENSOR_VIEWS)
	python3 views/thermal_sensor_views.py $(SENSOR_VIEWS)

$(VIEWS)/views.stamp: FORCE
	@for source in $(VIEW_SOURCES); do \
		test -f $$source || { echo "views: FAIL, $$source is missing, so the layout is not finished"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)/work
	$(call stamp,$(VIEW_SOURCES) $(foreach mode,$(VIEW_MODES),$(MODE_SDC_$(mode))) flow/setup.tcl $(wildcard handoff/*.tcl views/*.lib),DESIGN=$(DESIGN))

$(VIEWS)/$(DESIGN).gds: $(VIEWS)/views.stamp
	@echo "views: GDS"
	cp $(BUILD)/final.gds $@

$(VIEW_LAYOUT) &: $(VIEWS)/views.stamp
	@echo "views: netlists, abstract and parasitics of $(BUILD)/final.odb"
	$(call run_handoff,handoff/views.tcl,,$(VIEWS)/work/views.log)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN).spef
	@echo "views: $* constraints"
	$(call run_handoff,handoff/sdc.tcl,MODE=$* MODE_SDC=$(MODE_SDC_$*),$(VIEWS)/work/sdc_$*.log)

# Liberty of a mode and corner, and its check
define view_liberty
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN).spef
	@echo "views: $(1) Liberty at $(2)"
	$$(call run_handoff,handoff/liberty.tcl,MODE=$(1) CORNER=$(2) MODE_SDC=$$(MODE_SDC_$(1)),$(VIEWS)/work/liberty_$(1)_$(2).log)

$(VIEWS)/work/check_$(1)_$(2).log: $(VIEWS)/$(DESIGN)_$(1)_$(2).lib $(VIEWS)/$(DESIGN)_$(1).sdc $(VIEW_LAYOUT) \
		handoff/check_liberty.py $(LIBERTY_WAIVERS)
	@echo "views: port timing of the netlist, $(1) at $(2)"
	$$(call run_handoff,handoff/port_timing.tcl,MODE=$(1) CORNER=$(2),$(VIEWS)/work/ports_$(1)_$(2).log)
	@echo "views: Liberty check, $(1) at $(2)"
	python3 handoff/check_liberty.py $(VIEWS)/$(DESIGN)_$(1)_$(2).lib $(VIEWS)/work/ports_$(1)_$(2).tsv \
		$(VIEWS)/$(DESIGN)_$(1).sdc $(if $(LIBERTY_WAIVERS),--waivers $(LIBERTY_WAIVERS)) | tee $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(mode),$(corner)))))

# Copy the sensor views once they equal their generator's output
$(VIEW_SENSOR) &: sensor-views
	@for file in $(SENSOR_FILES); do \
		cmp -s views/$$file $(SENSOR_VIEWS)/$$file || { echo "views: FAIL, views/$$file differs from its generator's output"; exit 1; }; \
	done
	cp $(SENSOR_FILES:%=views/%) views/thermal_sensor.v $(VIEWS)/

# Delays of a corner, for simulation in every mode
# Releases 1.2 and 1.3 keep the . divider of their release.
SDF_DIVIDER := /
ifneq ($(filter $(SIGNOFF_NAME),$(CAPTURE_NAME) $(GRADE_NAME)),)
SDF_DIVIDER := .
endif

$(VIEW_SDF): $(VIEWS)/$(DESIGN)_%.sdf: $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN).spef
	@echo "views: delays at $*"
	$(call run_handoff,handoff/sdf.tcl,CORNER=$* MODE_SDC=$(FUNC_SDC) SDF_DIVIDER=$(SDF_DIVIDER),$(VIEWS)/work/sdf_$*.log)

# Check the delay files against the netlist view and each other, slowest corner first
$(VIEWS)/work/check_sdf.log: $(VIEW_SDF) $(VIEW_LAYOUT) handoff/check_sdf.py
	@echo "views: delay file check"
	python3 handoff/check_sdf.py $(VIEWS)/$(DESIGN).v \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/$(DESIGN)_$(corner).sdf $(VIEWS)/work/sdf_$(corner).libs) \
		| tee $@.new
	mv $@.new $@

# Read a delay file back with OpenSTA: the views folder, corner, file and log name
define sdf_readback
	VIEWS=$(1) DESIGN=$(DESIGN) CORNER=$(2) SDF=$(3) READBACK_DIR=$(1)/work/readback_$(4) \
		sta -no_splash -exit handoff/sdf_readback.tcl > $(1)/work/readback_$(4).log 2>&1
	python3 handoff/check_sdf_readback.py $(1)/work/readback_$(4) --log $(1)/work/readback_$(4).log --corner $(2)
endef

$(VIEWS)/work/sdf_readback_%.log: $(VIEWS)/$(DESIGN)_%.sdf $(VIEW_LAYOUT) handoff/sdf_readback.tcl handoff/check_sdf_readback.py
	@echo "views: delay file read back at $*"
	$(call sdf_readback,$(VIEWS),$*,$(VIEWS)/$(DESIGN)_$*.sdf,$*) | tee $@.new
	mv $@.new $@
	rm -rf $(VIEWS)/work/readback_$*

# SRAM models as the sign-off simulated them
$(VIEW_MODELS): $(VIEWS)/%.v: $(VIEW_MODEL_SRC)/tb/models/%.v $(VIEWS)/views.stamp
	cp $< $@

# Capture endpoints near the clock period, at the slow corner
$(VIEW_ENDPOINTS): $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_capture.sdc
	@echo "views: capture endpoints near the clock period"
	$(call run_handoff,handoff/endpoints.tcl,MODE_SDC=$(CAPTURE_SDC),$(VIEWS)/work/endpoints.log)

# The views and their checks without the manifest, for the comparison with a release
view-files: $(VIEW_FILES) $(VIEW_CHECKS)

# The manifest is written even without a verdict of PASS, and the target then fails.
views: $(VIEW_FILES) $(VIEW_CHECKS)
	python3 handoff/manifest.py --output $(VIEWS)/MANIFEST --report $(SIGNOFF_REPORT) \
		--sources $(VIEW_SOURCES) $(VIEW_TEST_SOURCES) --signed $(BUILD)/final.def $(BUILD)/final.gds \
		--checks $(VIEW_CHECKS) --views $(VIEW_FILES) $(VIEW_LISTED)

# Worst setup and hold slack of each mode on the views' SPEF, at the slow and fast corners
# The figures show the bias of the views' extraction against the sign-off's.
define view_slack_run
	$(call run_handoff,handoff/view_slack.tcl,MODE=$(1) CORNER=$(2) MODE_SDC=$(MODE_SDC_$(1)),$(VIEWS)/work/view_slack_$(1)_$(2).log) \
		| grep '^view slack'

endef

.PHONY: view-slack
view-slack:
	@for spef in $(VIEWS)/$(DESIGN).spef build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef; do \
		awk '/^\*C_UNIT/ { unit = $$2 " " $$3 } /^\*D_NET/ { nets++; total += $$3 } \
			END { if (unit != "1 PF" || nets == 0) { print "view slack: FAIL, " FILENAME " has no nets in pF"; exit 1 } \
			printf "view slack: %s, %d nets, %.3f pF\n", FILENAME, nets, total }' $$spef || exit 1; \
	done
	$(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(call view_slack_run,$(mode),$(corner))))

# Show that the Liberty check fails on altered copies of a model that passes it
check-liberty-fault: $(VIEWS)/work/check_func_ss.log
	@echo "check: Liberty check on a copy with a shifted delay table and a missing hold arc"
	python3 handoff/alter_liberty.py $(VIEWS)/$(DESIGN)_func_ss.lib $(VIEWS)/work/altered.lib \
		--shift m_axis_tvalid=5 --drop 'scan_in[7]=hold_rising'
	python3 handoff/check_liberty.py $(VIEWS)/work/altered.lib $(VIEWS)/work/ports_func_ss.tsv \
		$(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS)/work/altered.log && status=0 || status=$$?; \
	grep -E '^(MISMATCH|MISSING|FAIL)|liberty check' $(VIEWS)/work/altered.log; \
	test $$status -eq 1 && grep -q '^MISMATCH m_axis_tvalid late rise' $(VIEWS)/work/altered.log \
		&& grep -q '^MISSING arc scan_in\[7\] hold' $(VIEWS)/work/altered.log \
		|| { echo "check: FAIL, the Liberty check did not catch both faults"; exit 1; }
	@echo "check: Liberty check on a copy with a line it can't parse"
	python3 handoff/alter_liberty.py $(VIEWS)/$(DESIGN)_func_ss.lib $(VIEWS)/work/garbled.lib --garble safety_overtemp
	python3 handoff/check_liberty.py $(VIEWS)/work/garbled.lib $(VIEWS)/work/ports_func_ss.tsv \
		$(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS)/work/garbled.log && status=0 || status=$$?; \
	cat $(VIEWS)/work/garbled.log; \
	test $$status -eq 1 && grep -q "expected ':' or '('" $(VIEWS)/work/garbled.log \
		|| { echo "check: FAIL, the Liberty check read the broken line"; exit 1; }
	@echo "check: Liberty check caught every altered copy, PASS"

# Show that the read-back fails on a delay file of release 1.3, whose . divider leaves the
# flat names with escaped dots unannotated
.PHONY: check-sdf-readback-fault
check-sdf-readback-fault:
	@test -f $(GRADE_BUILD)/views/$(DESIGN)_ss.sdf || { echo "check: FAIL, $(GRADE_BUILD)/views/$(DESIGN)_ss.sdf is missing"; exit 1; }
	@echo "check: read-back of the release 1.3 delay file at ss, which must fail"
	$(call sdf_readback,$(GRADE_BUILD)/views,ss,$(GRADE_BUILD)/views/$(DESIGN)_ss.sdf,release_1_3) \
		> $(GRADE_BUILD)/views/work/readback_release_1_3.check && status=0 || status=$$?; \
	grep -E 'cells with arcs|not found|FAIL|PASS' $(GRADE_BUILD)/views/work/readback_release_1_3.check | head -n 6; \
	test $$status -ne 0 && grep -q 'FAIL, [1-9][0-9]* cells unannotated' $(GRADE_BUILD)/views/work/readback_release_1_3.check \
		|| { echo "check: FAIL, the read-back passed the release 1.3 delay file"; exit 1; }
	rm -rf $(GRADE_BUILD)/views/work/readback_release_1_3
	@echo "check: the read-back caught the release 1.3 delay file, PASS"

# Show that the delay file check fails on a copy with a cell and a wire taken out, and on
# the slow file given as the fast one
check-sdf-fault: $(VIEW_TEST_CHECKS)
	@test -n "$(VIEW_TEST_CHECKS)" || { echo "check: FAIL, only SIGNOFF_NAME=$(CAPTURE_NAME) has delay files"; exit 1; }
	@echo "check: delay file check on altered copies"
	python3 handoff/alter_sdf.py $(VIEWS)/$(DESIGN)_tt.sdf $(VIEWS)/work/altered_tt.sdf \
		--drop-cell u_sensor --drop-interconnect m_axis_tvalid
	python3 handoff/check_sdf.py $(VIEWS)/$(DESIGN).v \
		--corner ss $(VIEWS)/$(DESIGN)_ss.sdf $(VIEWS)/work/sdf_ss.libs \
		--corner tt $(VIEWS)/work/altered_tt.sdf $(VIEWS)/work/sdf_tt.libs \
		--corner ff $(VIEWS)/$(DESIGN)_ss.sdf $(VIEWS)/work/sdf_ff.libs \
		> $(VIEWS)/work/altered_sdf.log && status=0 || status=$$?; \
	grep -E '^(tt|ff): (MISSING|HEADER)|^ORDER .*in all|^order|sdf check' $(VIEWS)/work/altered_sdf.log; \
	test $$status -eq 1 && grep -q '^tt: MISSING cell u_sensor ' $(VIEWS)/work/altered_sdf.log \
		&& grep -q '^tt: MISSING interconnect .* to m_axis_tvalid$$' $(VIEWS)/work/altered_sdf.log \
		&& grep -q '^ff: HEADER voltage' $(VIEWS)/work/altered_sdf.log \
		&& grep -q '^ORDER arc ' $(VIEWS)/work/altered_sdf.log \
		|| { echo "check: FAIL, the delay file check did not catch every fault"; exit 1; }
	@echo "check: delay file check caught the missing cell and wire and the swapped corner, PASS"

# Testbench
include tb/bench.mk

clean:
	rm -rf $(BUILD) build/signoff-ci build/signoff-early build/signoff-early-capture
