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
# The sign-off prices each macro at one fixed power, so this check solves each rail with
# every macro at its power in each step, fed at the rails' pin shapes. The logic keeps
# the workload's power, with every input toggling at half the clock rate, which gives
# the workload's drop within 0.03 points of the sign-off's on the 1.4 layout. The check
# is then shown to fail on a power map that puts 60 mW on each macro of bank 2.
SELFTEST_IR_BUILD ?= $(CHAIN7_BUILD)
SELFTEST_SCHEDULE := $(MBIST_DIR)/schedule.json
SELFTEST_POWER_MAP := $(SELFTEST_IR_BUILD)/selftest_schedule.tsv
SELFTEST_IR_SETTINGS := INPUT_ACTIVITY=0.5 STAGE=final

.PHONY: selftest-ir
selftest-ir:
	@test -f $(SELFTEST_IR_BUILD)/final.odb || { echo "selftest ir: FAIL, $(SELFTEST_IR_BUILD)/final.odb does not exist"; exit 1; }
	python3 scripts/selftest_power_map.py $(SELFTEST_SCHEDULE) --out $(SELFTEST_POWER_MAP)
	$(call run_check,scripts/selftest_ir.tcl,BUILD=$(SELFTEST_IR_BUILD) $(SELFTEST_IR_SETTINGS) SCHEDULE_TSV=$(SELFTEST_POWER_MAP) \
		IR_OUT=$(SELFTEST_IR_BUILD)/selftest_ir,$(SELFTEST_IR_BUILD)/selftest_ir.log) | grep '^selftest ir'
	@echo "selftest ir: a power map over the limits, which must fail"
	! $(call run_check,scripts/selftest_ir.tcl,BUILD=$(SELFTEST_IR_BUILD) $(SELFTEST_IR_SETTINGS) \
		SCHEDULE_TSV=tests/cases/selftest_ir_over.tsv IR_OUT=$(SELFTEST_IR_BUILD)/selftest_ir_over,$(SELFTEST_IR_BUILD)/selftest_ir_over.log) \
		> /dev/null
	@grep '^selftest ir' $(SELFTEST_IR_BUILD)/selftest_ir_over.log

# The reference model of a run and the schedule file against it
.PHONY: selftest-model-check
selftest-model-check:
	cd model && python3 -m unittest test_selftest_model
