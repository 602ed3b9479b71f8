# Sources of the 1.2 GHz grade

GRADE := 1200
GRADE_NAME := $(DESIGN)_$(GRADE)
GRADE_BUILD ?= build/$(GRADE_NAME)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PERIOD_NS := 0.833
GRADE_DIR := grade/$(GRADE_NAME)
GRADE_PATCHES := $(ECO_PATCHES) $(GRADE_DIR)/test.patch
GRADE_CASES := $(GRADE_SRC)/tests/cases
GRADE_MODEL_FILES := $(wildcard model/*.py)

.PHONY: grade-sources grade-cases-check

# Patched copy of the RTL, the bench, the case generator and the design description
# The grade is the RTL of release 1.1 at a shorter clk period, so the copy takes the
# ECO's patches and then the grade's test patch. The patched generator writes the
# cases at the grade's period into the copy. The design description is then pointed at
# the copy, its cases folder included, so that a copy in another build folder reads
# its own cases.
$(GRADE_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(GRADE_MODEL_FILES) design.json $(GRADE_PATCHES),GRADE=$(GRADE) PERIOD_NS=$(GRADE_PERIOD_NS))

$(GRADE_SRC)/design.json: $(GRADE_BUILD)/sources.stamp
	@echo "grade: sources of $(GRADE_NAME) in $(GRADE_SRC)"
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model design.json $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
		echo "grade: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@echo "grade: cases at $(GRADE_PERIOD_NS) ns in $(GRADE_CASES)"
	python3 $(GRADE_SRC)/model/gen_cases.py --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_CASES) > $(GRADE_BUILD)/cases.log
	@head -n 1 $(GRADE_BUILD)/cases.log
	python3 -c 'import json, re, sys; source, period = sys.argv[1], float(sys.argv[2]); \
		d = json.load(open(source + "/design.json")); \
		d["clocks"][0]["period_ns"] == period or sys.exit("grade: FAIL, the patched design.json gives clk %s ns" % d["clocks"][0]["period_ns"]); \
		d["files"] = [source + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [source + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = [source + "/" + f for f in d["bench"]["data"]]; \
		d["bench"]["plusargs"] = [re.sub(r"\+cases=\S+", "+cases=" + source + "/tests/cases", p) for p in d["bench"]["plusargs"]]; \
		json.dump(d, open(source + "/design.json", "w"), indent=2)' $(GRADE_SRC) $(GRADE_PERIOD_NS)

grade-sources: $(GRADE_SRC)/design.json

# Patched generator and bench at 1.0 ns against the locked ones
# At 1.0 ns the generator must write the committed cases byte for byte, and the bench
# must print the sensor reset bound of the locked bench. Both comparisons are then
# shown to fail, on a copy of the cases with one digit changed and on the bench's
# bound at the grade's period.
GRADE_CHECK := $(GRADE_BUILD)/cases_check
GRADE_BENCH_FILES = $(RTL_FILES:%=$(GRADE_SRC)/%) $(BENCH_MODELS:%=$(GRADE_SRC)/%) $(GRADE_SRC)/tb/sfc_tb.sv

# Compare every case in folder $(1) with its namesake in folder $(2): exit 1 on a
# difference or a case of $(2) that $(1) lacks, and 2 on a case that can't be read
define compare_cases
	( count=0; \
	for file in $(1)/*.hex; do \
		cmp $$file $(2)/$${file##*/} || exit $$?; \
		count=$$((count + 1)); \
	done; \
	for file in $(2)/*.hex; do \
		test -f $(1)/$${file##*/} || { echo "cases: $${file##*/} was not written"; exit 1; }; \
	done; \
	echo "cases: $$count files of $(1) equal those of $(2)" )
endef

# Run the config case of the patched bench: log, cases folder and period in ns
define grade_bench_run
	$(call sim_run,$(1),sfc_tb,$(GRADE_BENCH_FILES),+test=config +cases=$(2) +period_ns=$(3)) && status=0 || status=$$?; \
	grep '^bench: \|BENCH' $(1) || true; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1) \
		|| { echo "grade-cases-check: FAIL, the patched bench did not pass at $(3) ns (log $(1))"; exit 1; }
endef

# Compare the sensor reset bound in the log $(1) of the patched bench with the locked
# bench's: exit 1 when they differ, and 2 when one can't be read
define compare_bound
	( locked=$$(sed -n 's/^ *localparam int SENSOR_RESET_SEEN = \([0-9]*\);.*/\1/p' tb/sfc_tb.sv); \
	bound=$$(sed -n 's/^bench: sensor_rst_n reaches the safety outputs within \([0-9]*\) clk cycles at .*/\1/p' $(1)); \
	test -n "$$locked" && test -n "$$bound" || { echo "grade-cases-check: a sensor reset bound could not be read"; exit 2; }; \
	echo "grade-cases-check: patched bench $$bound cycles, locked bench $$locked cycles"; \
	test "$$bound" -eq "$$locked" )
endef

grade-cases-check: $(GRADE_SRC)/design.json
	@rm -rf $(GRADE_CHECK)
	@mkdir -p $(GRADE_CHECK)
	@echo "grade-cases-check: cases of the patched generator at 1.0 ns"
	python3 $(GRADE_SRC)/model/gen_cases.py --period-ns 1.0 --out $(GRADE_CHECK)/cases > $(GRADE_CHECK)/cases.log
	@head -n 1 $(GRADE_CHECK)/cases.log
	@echo "grade-cases-check: against the committed cases"
	@$(call compare_cases,$(GRADE_CHECK)/cases,tests/cases)
	@echo "grade-cases-check: against a copy with one digit of reset_sensor.stimulus.hex changed, which must fail"
	@mkdir -p $(GRADE_CHECK)/altered
	@cp tests/cases/*.hex $(GRADE_CHECK)/altered/
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); word = lines[1]; \
		lines[1] = word[:-1] + "0123456789abcdef"[(int(word[-1], 16) + 1) % 16]; open(path, "w").write("\n".join(lines))' \
		$(GRADE_CHECK)/altered/reset_sensor.stimulus.hex
	@$(call compare_cases,$(GRADE_CHECK)/cases,$(GRADE_CHECK)/altered) && status=0 || status=$$?; \
	test $$status -eq 1 || { echo "grade-cases-check: FAIL, the altered copy was not caught (exit $$status)"; exit 1; }
	@echo "grade-cases-check: sensor reset bound of the patched bench at 1.0 ns"
	@$(call grade_bench_run,$(GRADE_CHECK)/bench_1000.log,tests/cases,1.0)
	@$(call compare_bound,$(GRADE_CHECK)/bench_1000.log) \
		|| { echo "grade-cases-check: FAIL, the patched bench does not take the locked bound at 1.0 ns"; exit 1; }
	@echo "grade-cases-check: the same comparison at $(GRADE_PERIOD_NS) ns, which must fail"
	@$(call grade_bench_run,$(GRADE_CHECK)/bench_grade.log,$(GRADE_CASES),$(GRADE_PERIOD_NS))
	@$(call compare_bound,$(GRADE_CHECK)/bench_grade.log) && status=0 || status=$$?; \
	test $$status -eq 1 || { echo "grade-cases-check: FAIL, the bound does not follow the period (exit $$status)"; exit 1; }
	@echo "grade-cases-check: PASS"
