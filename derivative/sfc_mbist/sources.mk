# Sources of the memory self-test derivative

MBIST := mbist
MBIST_NAME := $(DESIGN)_$(MBIST)
MBIST_BUILD := build/$(MBIST_NAME)
MBIST_SRC := $(MBIST_BUILD)/src
MBIST_DIR := derivative/$(MBIST_NAME)
MBIST_CASES := $(MBIST_SRC)/tests/cases
MBIST_PATCHES := $(ECO_PATCHES) $(CHAIN7_DIR)/test.patch $(MBIST_DIR)/rtl.patch $(MBIST_DIR)/test.patch \
	$(MBIST_DIR)/spares_test.patch $(MBIST_DIR)/scan_selftest.patch

.PHONY: mbist-sources

# Patched copy of the RTL, the bench, the reference model and the design description
# The derivative is the RTL of release 1.1 with the self-test patch, and its tests are
# the bench of release 1.1 with the scan benches of release 1.4, the derivative's own
# test patch, the patch that leaves the spare flops off the scan tracer and the netlist
# bench that starts a run through the chains. The copy's generator writes its cases into the copy, and the design
# description is pointed at the copy, its cases folder included.
$(MBIST_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(wildcard model/*.py) design.json $(MBIST_PATCHES),MBIST=$(MBIST))

$(MBIST_SRC)/design.json: $(MBIST_BUILD)/sources.stamp
	@echo "mbist: sources of $(MBIST_NAME) in $(MBIST_SRC)"
	rm -rf $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)/tools
	cp -r rtl tb model design.json $(MBIST_SRC)/
	cp tools/sim.mk $(MBIST_SRC)/tools/
	@for patch in $(MBIST_PATCHES); do \
		echo "mbist: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(MBIST_SRC) < $$patch || exit 1; \
	done
	@echo "mbist: cases in $(MBIST_CASES)"
	python3 $(MBIST_SRC)/model/gen_cases.py --out $(MBIST_CASES) > $(MBIST_BUILD)/cases.log
	@head -n 1 $(MBIST_BUILD)/cases.log
	python3 -c 'import json, re, sys; source = sys.argv[1]; \
		d = json.load(open(source + "/design.json")); \
		d["files"] = [source + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [source + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = [source + "/tests/cases"]; \
		d["bench"]["plusargs"] = [re.sub(r"\s*\+cases=\S+", "", p) + " +cases=" + source + "/tests/cases" for p in d["bench"]["plusargs"]]; \
		json.dump(d, open(source + "/design.json", "w"), indent=2)' $(MBIST_SRC)

mbist-sources: $(MBIST_SRC)/design.json

# Static IR drop of each step of the self-test's schedule
# Every instance takes its power in the sign-off's power table of the same layout, which is
# priced at the workload's simulated activity, and each macro its step power on top in the
# place of the fixed power that the sign-off adds. Each rail is fed at its M9 pin shapes, and
# the logic keeps the workload's power in every step, although the datapath idles during a
# run. The check runs in OpenROAD on the DEF, the solver that the sign-off runs: the router's
# own read the band macros' pins up to 2.3 mV higher on the same grid, power and sources, 1.92%
# on VDD against 1.59% (run d2). The workload must then agree with the sign-off's drop within
# 0.1 points on each rail and at the sensor, and the check is shown to fail on a power map that
# puts 60 mW on each macro of bank 2. SELFTEST_IR_OUT takes the outputs, and
# SELFTEST_SIGNOFF_RUN must be the sign-off run of SELFTEST_IR_BUILD's layout.
SELFTEST_IR_BUILD ?= $(CHAIN7_BUILD)
SELFTEST_IR_OUT ?= $(SELFTEST_IR_BUILD)
SELFTEST_SIGNOFF_RUN ?= build/signoff/$(notdir $(SELFTEST_IR_BUILD))
SELFTEST_SCHEDULE := $(MBIST_DIR)/schedule.json
SELFTEST_POWER_MAP ?= $(SELFTEST_IR_OUT)/selftest_schedule.tsv
SELFTEST_IR_ENV = $(STAGE_ENV) BUILD=$(SELFTEST_IR_BUILD) STAGE=final SIGNOFF_RUN=$(SELFTEST_SIGNOFF_RUN) \
	$(if $(SELFTEST_LIMITS),LIMITS=$(SELFTEST_LIMITS))

# A layout at another clock takes the schedule's power scaled to its clock, and the macro
# power of its own limits
SELFTEST_CLOCK_GHZ ?=
SELFTEST_LIMITS ?=

.PHONY: selftest-ir
selftest-ir:
	@for file in $(SELFTEST_IR_BUILD)/final.def $(SELFTEST_SIGNOFF_RUN)/power/instances.tsv \
		$(SELFTEST_SIGNOFF_RUN)/ir/VDD.voltage.csv $(SELFTEST_SIGNOFF_RUN)/ir/VSS.voltage.csv; do \
		test -f $$file || { echo "selftest ir: FAIL, $$file does not exist"; exit 1; }; \
	done
	mkdir -p $(SELFTEST_IR_OUT)
	python3 scripts/selftest_power_map.py $(SELFTEST_SCHEDULE) --out $(SELFTEST_POWER_MAP) \
		$(if $(SELFTEST_CLOCK_GHZ),--clock-ghz $(SELFTEST_CLOCK_GHZ))
	$(SELFTEST_IR_ENV) SCHEDULE_TSV=$(SELFTEST_POWER_MAP) IR_OUT=$(SELFTEST_IR_OUT)/selftest_ir \
		openroad -no_splash -exit -log $(SELFTEST_IR_OUT)/selftest_ir.log scripts/selftest_ir.tcl | grep '^selftest ir'
	@echo "selftest ir: a power map over the limits, which must fail"
	! $(SELFTEST_IR_ENV) SCHEDULE_TSV=tests/cases/selftest_ir_over.tsv IR_OUT=$(SELFTEST_IR_OUT)/selftest_ir_over \
		openroad -no_splash -exit -log $(SELFTEST_IR_OUT)/selftest_ir_over.log scripts/selftest_ir.tcl > /dev/null
	@grep '^selftest ir' $(SELFTEST_IR_OUT)/selftest_ir_over.log
	@grep -q '^selftest ir: bank_2_over .*: FAIL$$' $(SELFTEST_IR_OUT)/selftest_ir_over.log || \
		{ echo "selftest ir: FAIL, the over-limit map did not fail on its limits"; exit 1; }

# The reference model of a run and the schedule file against it
.PHONY: selftest-model-check
selftest-model-check:
	cd model && python3 -m unittest test_selftest_model
