# Sources of release 2.1, the over-temperature alarm hold

OTR := overtemp_release
OTR_NAME := $(MBIST_NAME)_$(OTR)
OTR_BUILD := build/$(OTR_NAME)
OTR_SRC := $(OTR_BUILD)/src
OTR_DIR := eco/$(OTR)
OTR_CASES := $(OTR_SRC)/tests/cases
OTR_PATCHES := $(MBIST_PATCHES) $(OTR_DIR)/rtl.patch $(OTR_DIR)/test.patch $(OTR_DIR)/spares_test.patch

.PHONY: otr-sources otr-old-rtl-check

# Patched copy of the RTL, the bench, the reference model and the design description
# The copy is the derivative's, with the alarm hold and version 0x03 in the RTL and the
# bench that checks the hold. The design description is pointed at the copy, as for the
# derivative.
$(OTR_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(wildcard model/*.py) design.json $(OTR_PATCHES),OTR=$(OTR))

$(OTR_SRC)/design.json: $(OTR_BUILD)/sources.stamp
	@echo "otr: sources of $(OTR_NAME) in $(OTR_SRC)"
	rm -rf $(OTR_SRC)
	mkdir -p $(OTR_SRC)
	mkdir -p $(OTR_SRC)/tools
	cp -r rtl tb model design.json $(OTR_SRC)/
	cp tools/sim.mk $(OTR_SRC)/tools/
	@for patch in $(OTR_PATCHES); do \
		echo "otr: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(OTR_SRC) < $$patch || exit 1; \
	done
	@echo "otr: cases in $(OTR_CASES)"
	python3 $(OTR_SRC)/model/gen_cases.py --out $(OTR_CASES) > $(OTR_BUILD)/cases.log
	@head -n 1 $(OTR_BUILD)/cases.log
	python3 -c 'import json, re, sys; source = sys.argv[1]; \
		d = json.load(open(source + "/design.json")); \
		d["files"] = [source + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [source + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = [source + "/tests/cases"]; \
		d["bench"]["plusargs"] = [re.sub(r"\s*\+cases=\S+", "", p) + " +cases=" + source + "/tests/cases" for p in d["bench"]["plusargs"]]; \
		json.dump(d, open(source + "/design.json", "w"), indent=2)' $(OTR_SRC)

otr-sources: $(OTR_SRC)/design.json

# The alarm check of the test patch against the RTL of release 2.0
# A second copy takes the derivative's patches and the test patch alone, so it holds the
# RTL of release 2.0 under the bench of release 2.1. The thermal and overtemp_release runs
# must pass on the copy of release 2.1 and fail on this one, each with the alarm check's
# message as its first failure. A pass, another message or a run that stops without the
# bench's verdict fails the target.
OTR_OLD_RTL := $(OTR_BUILD)/old_rtl
OTR_OLD_SRC := $(OTR_OLD_RTL)/src
OTR_OLD_PATCHES := $(MBIST_PATCHES) $(OTR_DIR)/test.patch
OTR_CHECK_RUNS := thermal overtemp_release
OTR_ALARM_FAIL := ^BENCH FAIL \[[0-9]*\] alarm [01] for code [0-9a-f]* against threshold

# Simulate the bench of the copy in shell variable copy on case run into log
otr_bench_files = $$(python3 -c 'import json, os, sys; source = sys.argv[1]; \
	print(" ".join(f if f.startswith(source + "/") else os.path.join(source, f) for f in json.load(open(source + "/design.json"))["files"]))' \
	$$copy) $$copy/tb/models/*.v $$copy/tb/models/*.sv $$copy/tb/sfc_tb.sv
otr_bench_run = $(call sim_run,$$log,sfc_tb,$(otr_bench_files),+test=$$run +cases=$$copy/tests/cases +period_ns=1)

otr-old-rtl-check: $(OTR_SRC)/design.json
	@echo "otr: the RTL of release 2.0 with the test patch of $(OTR), in $(OTR_OLD_SRC)"
	rm -rf $(OTR_OLD_RTL)
	mkdir -p $(OTR_OLD_SRC)
	cp -r rtl tb model design.json $(OTR_OLD_SRC)/
	@for patch in $(OTR_OLD_PATCHES); do \
		echo "otr: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(OTR_OLD_SRC) < $$patch || exit 1; \
	done
	python3 $(OTR_OLD_SRC)/model/gen_cases.py --out $(OTR_OLD_SRC)/tests/cases > $(OTR_OLD_RTL)/cases.log
	@for run in $(OTR_CHECK_RUNS); do \
		echo "otr: $$run on the RTL of release 2.1, which must pass"; \
		copy=$(OTR_SRC); log=$(OTR_OLD_RTL)/new_$$run.log; \
		$(otr_bench_run) && status=0 || status=$$?; \
		grep '^BENCH' $$log || true; \
		test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
			|| { echo "otr old rtl: FAIL, $$run did not pass on the RTL of release 2.1 (log $$log)"; exit 1; }; \
		echo "otr: $$run on the RTL of release 2.0, which must fail on the alarm check"; \
		copy=$(OTR_OLD_SRC); log=$(OTR_OLD_RTL)/old_$$run.log; \
		$(otr_bench_run) && status=0 || status=$$?; \
		grep -m 3 '^BENCH FAIL' $$log || true; \
		test $$status -ne 0 && grep -q '^BENCH FAIL with [0-9]* errors$$' $$log \
			&& grep -m 1 '^BENCH FAIL' $$log | grep -q '$(OTR_ALARM_FAIL)' \
			|| { echo "otr old rtl: FAIL, $$run did not fail on the alarm check (log $$log)"; exit 1; }; \
	done
	@echo "otr old rtl: PASS, the RTL of release 2.0 fails the alarm check of release 2.1"
