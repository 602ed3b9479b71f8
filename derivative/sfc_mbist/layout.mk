# Layout of the memory self-test derivative

MBIST_CONFIG := signoff/$(MBIST_NAME).toml

# Drop-in for release 1.4: its outline and signal pins, and a spare group every 20 um
MBIST_CORE_HEIGHT := 160.92
MBIST_PIN_DEF := $(CHAIN7_BUILD)/final.def
MBIST_STAGE_ENV := CORE_HEIGHT=$(MBIST_CORE_HEIGHT) PIN_DEF=$(MBIST_PIN_DEF) SPARE_PITCH=20

.PHONY: mbist-synth mbist-layout

# Synthesis of the derivative's copy, with the files that its design description lists
$(MBIST_BUILD)/synth.stamp: FORCE $(MBIST_SRC)/design.json
	$(call stamp,$(MBIST_SRC)/design.json $(MBIST_SRC)/rtl/*.v $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS))

$(MBIST_BUILD)/synth.v: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MBIST_SRC)/design.json"))["files"]))')
$(MBIST_BUILD)/synth.v: $(MBIST_BUILD)/synth.stamp
	@echo "mbist: synthesis of $(MBIST_SRC) with CONTEXTS $(CONTEXTS)"
	rm -rf $(MBIST_BUILD)/synth
	$(call run_synthesis,$@,$(MBIST_BUILD)/synth,$(CONTEXTS))

mbist-synth: $(MBIST_BUILD)/synth.v

# Layout stages, mbist-floorplan to mbist-finish
$(eval $(call layout_stages,$(MBIST_BUILD),$(MBIST_STAGE_ENV),mbist-))

# Read the pins from the final DEF of release 1.4
$(MBIST_BUILD)/floorplan.stamp: $(CHAIN7_BUILD)/final.odb
$(MBIST_BUILD)/floorplan.stamp: private FLOW_COMMON += $(MBIST_PIN_DEF)

mbist-layout: $(MBIST_BUILD)/final.v

# Checks of the derivative's layout take its own copy of the scan tracer and benches,
# which leaves the spare flops off the chains
ifeq ($(BUILD),$(MBIST_BUILD))
SCAN_TEST_SRC = $(MBIST_SRC)
SCAN_TEST_SOURCES = mbist-sources
NOTE_TRACER := $(MBIST_SRC)/tb
endif

# A run started through the chains, on the final netlist
# The bench loads the state after a reset with the request flop set, runs clk with
# scan_en at 0 and reads the status from the unload, for a fault-free run and runs with
# faults in the macros. It is then shown to fail on a load without the request.
.PHONY: mbist-selftest-scan
mbist-selftest-scan: $(MBIST_BUILD)/final.v
	$(MAKE) --no-print-directory mbist-sources
	$(MAKE) --no-print-directory -C $(MBIST_SRC) -f tb/bench.mk selftest-scan \
		SELFTEST_SCAN_NETLIST=$(CURDIR)/$(MBIST_BUILD)/final.v BENCH_BUILD=$(CURDIR)/$(MBIST_BUILD)/scan_bench
	$(MAKE) --no-print-directory -C $(MBIST_SRC) -f tb/bench.mk selftest-scan-no-request \
		SELFTEST_SCAN_NETLIST=$(CURDIR)/$(MBIST_BUILD)/final.v BENCH_BUILD=$(CURDIR)/$(MBIST_BUILD)/scan_bench

# Worst paths of the block and of the self-test, after placement and on the final layout
.PHONY: mbist-paths
mbist-paths: $(MBIST_BUILD)/final.v
	@for stage in placed final; do \
		echo "mbist paths: $$stage"; \
		$(call run_check,scripts/selftest_paths.tcl,BUILD=$(MBIST_BUILD) STAGE=$$stage,$(MBIST_BUILD)/selftest_paths_$$stage.log) \
			> /dev/null || exit 1; \
		grep -E '^(selftest paths|worst|path)' $(MBIST_BUILD)/selftest_paths_$$stage.log || true; \
	done
