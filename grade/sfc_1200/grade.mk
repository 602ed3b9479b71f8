# Speed grade 1.2 GHz

include grade/sfc_1200/sources.mk

GRADE_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_RTL_FILES = $(RTL_FILES:%=$(GRADE_SRC)/%)

# Core period in ps, as GRADE_PERIOD_NS, the released core height in um, and the pins
# The grade is a drop-in for the released block, so its floorplan takes the outline of
# release 1.1 (die 231.336 x 165.240 um) in place of one sized from its own netlist, and
# the signal pins of its final DEF.
GRADE_PERIOD := 833
GRADE_CORE_HEIGHT := 160.92
GRADE_PIN_DEF := $(ECO_BUILD)/final.def
GRADE_STAGE_ENV := CORE_PERIOD=$(GRADE_PERIOD) CORE_HEIGHT=$(GRADE_CORE_HEIGHT) PIN_DEF=$(GRADE_PIN_DEF)

.PHONY: grade-synth grade-layout

# Synthesis of the grade's copy at its period
$(GRADE_BUILD)/synth.stamp: FORCE $(GRADE_SRC)/design.json
	$(call stamp,$(GRADE_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS) $(GRADE_STAGE_ENV) $(GRADE_SYNTH_SETTINGS))

$(GRADE_BUILD)/synth.v: private RTL_FILES := $(GRADE_RTL_FILES)
$(GRADE_BUILD)/synth.v: export CORE_PERIOD := $(GRADE_PERIOD)
$(GRADE_BUILD)/synth.v: $(GRADE_BUILD)/synth.stamp
	@echo "grade: synthesis of $(GRADE_SRC) at $(GRADE_PERIOD) ps with CONTEXTS $(CONTEXTS)"
	rm -rf $(GRADE_BUILD)/synth
	$(call run_synthesis,$@,$(GRADE_BUILD)/synth,$(CONTEXTS),$(GRADE_SYNTH_SETTINGS))

grade-synth: $(GRADE_BUILD)/synth.v

# Layout stages at the grade's period, grade-floorplan to grade-finish
$(eval $(call layout_stages,$(GRADE_BUILD),$(GRADE_STAGE_ENV) $(RELEASED_STITCH),grade-))

# Read the pins from the final DEF of release 1.1
$(GRADE_BUILD)/floorplan.stamp: $(ECO_BUILD)/final.odb
$(GRADE_BUILD)/floorplan.stamp: private FLOW_COMMON += $(GRADE_PIN_DEF)

grade-layout: $(GRADE_BUILD)/final.v

# Checks and views of the grade's layout read its constraints at its period
ifeq ($(BUILD),$(GRADE_BUILD))
GRADE_ENV := $(GRADE_STAGE_ENV)
endif

# Checks of the grade that the sign-off does not make
.PHONY: grade-checks grade-lef-check
grade-checks: grade-cases-check

# Compare the grade's block abstract with that of release 1.1
# The SoC floorplan takes either block, so every line of the two LEF views must agree.
grade-lef-check:
	@for lef in $(GRADE_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef; do \
		test -s $$lef || { echo "grade-lef-check: FAIL, $$lef is missing"; exit 1; }; \
	done
	@if diff $(ECO_BUILD)/views/$(DESIGN).lef $(GRADE_BUILD)/views/$(DESIGN).lef > $(GRADE_BUILD)/lef.diff; then \
		echo "grade-lef-check: PASS, the grade's LEF equals that of release 1.1 ($$(wc -l < $(GRADE_BUILD)/views/$(DESIGN).lef) lines)"; \
	else \
		head -n 20 $(GRADE_BUILD)/lef.diff; \
		echo "grade-lef-check: FAIL, $$(grep -c '^[<>]' $(GRADE_BUILD)/lef.diff) lines differ from the LEF of release 1.1"; \
		exit 1; \
	fi

# Count the SLVT work set of release 1.1: the cells in the fan-in cones of its endpoints
# within 210 ps at SS, from the endpoint slacks of its sign-off, against the 32% share
.PHONY: slvt-cones
slvt-cones:
	@mkdir -p $(GRADE_BUILD)
	$(call run_check,scripts/slvt_cones.tcl,BUILD=$(ECO_BUILD) ENDPOINT_REPORT=build/signoff/$(ECO_NAME)/timing/func/SS/sta.tsv,$(GRADE_BUILD)/slvt_cones.log) \
		| grep '^slvt cones'
