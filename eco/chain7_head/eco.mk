# ECO chain7_head

CHAIN7 := chain7_head
CHAIN7_DIR := eco/$(CHAIN7)
CHAIN7_NAME := $(DESIGN)_$(CHAIN7)
CHAIN7_BUILD := build/$(CHAIN7_NAME)
CHAIN7_CONFIG := signoff/$(CHAIN7_NAME).toml
CHAIN7_GRADE_NAME := $(GRADE_NAME)_$(CHAIN7)
CHAIN7_GRADE_BUILD := build/$(CHAIN7_GRADE_NAME)
CHAIN7_GRADE_CONFIG := signoff/$(CHAIN7_GRADE_NAME).toml
CHAIN7_NAMES := $(CHAIN7_NAME) $(CHAIN7_GRADE_NAME)

.PHONY: chain7-layout chain7-grade-layout

# ECO of a routed layout, then its final database, GDS and netlist: $(1) the ECO's
# folder, $(2) the released folder, $(3) the target's name, $(4) the stage settings
define chain7_build
$(1)/eco.stamp: FORCE $(2)/final.odb
	$$(call stamp,$(CHAIN7_DIR)/eco.tcl $(2)/final.odb $$(FLOW_COMMON) $$(FUNC_SDC) $$(SHIFT_SDC),THREADS=$$(THREADS) $(4))

$(1)/eco.odb: private override BUILD = $(1)
$(1)/eco.odb: private GRADE_ENV = $(4) ECO_START=$(2)/final.odb ECO_BUILD=$(1)
$(1)/eco.odb: $(1)/eco.stamp
	@echo "eco: $(CHAIN7) on $(2)/final.odb"
	$$(call run_layout,$(CHAIN7_DIR)/eco.tcl,$(1)/eco.log)
	@test -f $(1)/eco.def || { echo "eco: $(1)/eco.def was not written"; exit 1; }

$(1)/final.stamp: FORCE $(1)/eco.odb
	$$(call stamp,flow/finish.tcl flow/stream_gds.py $(1)/eco.odb,THREADS=$$(THREADS))

$(1)/final.odb: private override BUILD = $(1)
$(1)/final.odb: $(1)/final.stamp
	@echo "eco: final layout of $(CHAIN7) in $(1)"
	$$(call run_layout,flow/finish.tcl,$(1)/finish.log)
	@test -f $(1)/final.gds || { echo "eco: $(1)/final.gds was not written"; exit 1; }

$(1)/final.v: $(1)/final.odb
	$$(call run_write_netlist,$(1)/final.odb,$(1)/final.v)

$(3): $(1)/final.v
endef

$(eval $(call chain7_build,$(CHAIN7_BUILD),$(ECO_BUILD),chain7-layout,))
$(eval $(call chain7_build,$(CHAIN7_GRADE_BUILD),$(GRADE_BUILD),chain7-grade-layout,$(GRADE_STAGE_ENV)))

# Checks and views of the grade's ECO read the constraints at the grade's period
ifeq ($(BUILD),$(CHAIN7_GRADE_BUILD))
GRADE_ENV := $(GRADE_STAGE_ENV)
endif

# Scan tracer and benches for chains that start on a falling-edge flop
# The locked tracer counts the cycles from scan_in to scan_out, and the locked capture
# bench holds the falling edge of sensor_clk at the pause and at the unload, as a chain
# that ends on its falling-edge flop needs. A copy of the tracer and both benches gets
# the test patch, which counts the cycles that load and unload every flop, pauses
# sensor_clk after its falling edge where no falling-edge flop follows a rising-edge
# one, and fails a flop that has no unloaded bit of its own.
CHAIN7_SRC := build/$(CHAIN7)/src
CHAIN7_TEST_FILES := $(wildcard tb/*.sv tb/*.py tb/*.mk tb/models/*) design.json tools/sim.mk

.PHONY: chain7-sources chain-cycles-check chain7-scan-shift chain7-capture-test chain7-checks

build/$(CHAIN7)/sources.stamp: FORCE
	$(call stamp,$(CHAIN7_TEST_FILES) $(CHAIN7_DIR)/test.patch,CHAIN7=$(CHAIN7))

$(CHAIN7_SRC)/tb/scan_chains.py: build/$(CHAIN7)/sources.stamp
	@echo "eco: tracer and benches of $(CHAIN7) in $(CHAIN7_SRC)"
	rm -rf $(CHAIN7_SRC)
	mkdir -p $(CHAIN7_SRC)/tools
	cp -r tb design.json $(CHAIN7_SRC)/
	cp tools/sim.mk $(CHAIN7_SRC)/tools/
	patch -p1 -s --no-backup-if-mismatch -d $(CHAIN7_SRC) < $(CHAIN7_DIR)/test.patch

chain7-sources: $(CHAIN7_SRC)/tb/scan_chains.py

# Every chain's shift cycles must equal its flops
CHAIN_NETLIST ?= $(BUILD)/final.v

# Later layouts give their own copy, which takes this patch too, in SCAN_TEST_SRC. The copy
# is made in the recipe, since the later layouts set these variables after this file.
SCAN_TEST_SRC = $(CHAIN7_SRC)
SCAN_TEST_SOURCES = chain7-sources

chain-cycles-check:
	$(MAKE) --no-print-directory $(SCAN_TEST_SOURCES)
	@test -f $(CHAIN_NETLIST) || { echo "chain cycles: FAIL, $(CHAIN_NETLIST) does not exist"; exit 1; }
	python3 scripts/check_chain_cycles.py --tb $(SCAN_TEST_SRC)/tb $(CHAIN_NETLIST)

# Scan shift and capture with the patched copy, on the netlist of BUILD
CHAIN7_BENCH = $(CURDIR)/$(BUILD)/chain7_bench

chain7-scan-shift:
	$(MAKE) --no-print-directory $(SCAN_TEST_SOURCES)
	$(MAKE) --no-print-directory -C $(SCAN_TEST_SRC) -f tb/bench.mk scan-shift \
		SCAN_NETLIST=$(CURDIR)/$(BUILD)/final.v BENCH_BUILD=$(CHAIN7_BENCH)

chain7-capture-test:
	$(MAKE) --no-print-directory $(SCAN_TEST_SOURCES)
	$(MAKE) --no-print-directory -C $(SCAN_TEST_SRC) -f tb/bench.mk capture-test \
		CAPTURE_NETLIST=$(CURDIR)/$(BUILD)/final.v BENCH_BUILD=$(CHAIN7_BENCH)

chain7-checks: chain-cycles-check chain7-scan-shift chain7-capture-test
