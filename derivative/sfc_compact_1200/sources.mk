# Sources of release 3.1

COMPACT_GRADE_NAME := $(COMPACT_NAME)_1200
COMPACT_GRADE_BUILD := build/$(COMPACT_GRADE_NAME)
COMPACT_GRADE_DIR := derivative/$(COMPACT_GRADE_NAME)
COMPACT_GRADE_SRC := $(COMPACT_GRADE_BUILD)/src
COMPACT_GRADE_PERIOD := 833
COMPACT_GRADE_PERIOD_NS := 0.833

# Patches of the grade's copy
# A fault build of the sign-off gives its own list on the command line.
COMPACT_GRADE_PATCHES := $(OTR_PATCHES) $(COMPACT_GRADE_DIR)/test.patch
COMPACT_GRADE_CASES := $(COMPACT_GRADE_SRC)/tests/cases

.PHONY: compact-grade-sources compact-grade-cases-check

# Patched copy of the 2.1 RTL, bench, case generator and design description
# The copy in build folder $(1) takes patch list $(2), which ends with the grade's test patch
# (it counts the sensor clock's figures at the grade's clk period) and, for a later release,
# that release's patches. The patched generator writes the cases at that period into the
# copy, and the design description is pointed at the copy. The stamp is named apart from
# those of the layout stages, which share the build folder.
define grade_copy
$(1)/tb_sources.stamp: FORCE
	$$(call stamp,$$(RTL_FILES) $$(ECO_TB_FILES) $$(wildcard tb/*.mk model/*.py) design.json tools/sim.mk $(2),COMPACT_GRADE=$(notdir $(1)) PERIOD_NS=$$(COMPACT_GRADE_PERIOD_NS))

$(1)/src/design.json: $(1)/tb_sources.stamp
	@echo "compact grade: sources of $(notdir $(1)) in $(1)/src"
	rm -rf $(1)/src
	mkdir -p $(1)/src/tools
	cp -r rtl tb model design.json $(1)/src/
	cp tools/sim.mk $(1)/src/tools/
	@for patch in $(2); do \
		echo "compact grade: applying $$$$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(1)/src < $$$$patch || exit 1; \
	done
	@echo "compact grade: cases at $$(COMPACT_GRADE_PERIOD_NS) ns in $(1)/src/tests/cases"
	python3 $(1)/src/model/gen_cases.py --period-ns $$(COMPACT_GRADE_PERIOD_NS) --out $(1)/src/tests/cases \
		> $(1)/cases.log
	@head -n 1 $(1)/cases.log
	python3 -c 'import json, re, sys; source, period = sys.argv[1], float(sys.argv[2]); \
		d = json.load(open(source + "/design.json")); \
		d["clocks"][0]["period_ns"] == period or sys.exit("compact grade: FAIL, the patched design.json gives clk %s ns" % d["clocks"][0]["period_ns"]); \
		d["files"] = [source + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [source + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = [source + "/tests/cases"]; \
		d["bench"]["plusargs"] = [re.sub(r"\s*\+cases=\S+", "", p) + " +cases=" + source + "/tests/cases" for p in d["bench"]["plusargs"]]; \
		json.dump(d, open(source + "/design.json", "w"), indent=2)' $(1)/src $$(COMPACT_GRADE_PERIOD_NS)
endef

$(eval $(call grade_copy,$(COMPACT_GRADE_BUILD),$(COMPACT_GRADE_PATCHES)))

compact-grade-sources: $(COMPACT_GRADE_SRC)/design.json

# Patched generator and bench against those of release 2.1
# A second copy takes the 2.1 patches alone, and its generator writes the reference cases at
# 1.0 ns. The patched generator must write the same cases at 1.0 ns byte for byte, and its
# windows at the grade's period must be the ones derived from the period by
# scripts/check_case_windows.py. The patched bench must print the 2.1 bench's sensor reset
# bound at 1.0 ns and a longer one at the grade's period. Each comparison is also shown to
# fail on a bad input.
COMPACT_GRADE_CHECK := $(COMPACT_GRADE_BUILD)/cases_check
COMPACT_GRADE_REFERENCE := $(COMPACT_GRADE_CHECK)/release_2.1
compact_grade_bench_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_GRADE_SRC)/design.json"))["files"]))') \
	$(COMPACT_GRADE_SRC)/tb/models/*.v $(COMPACT_GRADE_SRC)/tb/models/*.sv $(COMPACT_GRADE_SRC)/tb/sfc_tb.sv

# Compare the cases of folder $(1) with those of folder $(2) run by run: exit 1 on a
# difference or a case that one folder lacks, and 2 when a case can't be read
define compact_grade_compare
	( ls $(2)/*.stimulus.hex > /dev/null 2>&1 || { echo "compact grade cases: no cases in $(2)"; exit 2; }; \
	status=0; runs=0; files=0; \
	for stimulus in $(2)/*.stimulus.hex; do \
		run=$${stimulus##*/}; run=$${run%.stimulus.hex}; differ=""; \
		for kind in stimulus result response row tile; do \
			file=$$run.$$kind.hex; \
			test -r $(2)/$$file || { echo "compact grade cases: can't read $(2)/$$file"; exit 2; }; \
			if ! test -f $(1)/$$file; then differ="$$differ $$kind (not written)"; continue; fi; \
			cmp -s $(1)/$$file $(2)/$$file && result=0 || result=$$?; \
			test $$result -le 1 || { echo "compact grade cases: can't read $(1)/$$file"; exit 2; }; \
			test $$result -eq 0 && files=$$((files + 1)) || differ="$$differ $$kind"; \
		done; \
		runs=$$((runs + 1)); \
		if test -n "$$differ"; then echo "compact grade cases: $$run differs in$$differ"; status=1; \
		else echo "compact grade cases: $$run equal"; fi; \
	done; \
	for file in $(1)/*.hex; do \
		test -f $(2)/$${file##*/} || { echo "compact grade cases: $${file##*/} has no namesake in $(2)"; status=1; }; \
	done; \
	echo "compact grade cases: $$runs runs, $$files files equal"; \
	exit $$status )
endef

# Run the config case of the patched bench: log, cases folder and period in ns
define compact_grade_bench
	$(call sim_run,$(1),sfc_tb,$(compact_grade_bench_files),+test=config +cases=$(2) +period_ns=$(3)) && status=0 || status=$$?; \
	grep '^bench: \|^BENCH' $(1) || true; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1) \
		|| { echo "compact-grade-cases-check: FAIL, the patched bench did not pass at $(3) ns (log $(1))"; exit 1; }
endef

# Sensor reset bound that the bench printed in log $(1)
compact_grade_bound = $$(sed -n 's/^bench: sensor_rst_n reaches the safety outputs within \([0-9]*\) clk cycles at .*/\1/p' $(1))

compact-grade-cases-check: $(COMPACT_GRADE_SRC)/design.json
	@rm -rf $(COMPACT_GRADE_CHECK)
	@mkdir -p $(COMPACT_GRADE_REFERENCE)
	@echo "compact-grade-cases-check: the 2.1 copy without the grade's test patch in $(COMPACT_GRADE_REFERENCE)"
	cp -r rtl tb model design.json $(COMPACT_GRADE_REFERENCE)/
	@for patch in $(OTR_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_GRADE_REFERENCE) < $$patch || exit 1; \
	done
	python3 $(COMPACT_GRADE_REFERENCE)/model/gen_cases.py --out $(COMPACT_GRADE_REFERENCE)/tests/cases > $(COMPACT_GRADE_CHECK)/reference.log

	@echo "compact-grade-cases-check: cases of the patched generator at 1.0 ns against those of the 2.1 generator"
	python3 $(COMPACT_GRADE_SRC)/model/gen_cases.py --period-ns 1.0 --out $(COMPACT_GRADE_CHECK)/cases_1000 > $(COMPACT_GRADE_CHECK)/cases_1000.log
	@head -n 1 $(COMPACT_GRADE_CHECK)/cases_1000.log
	@runs=$$(python3 -c 'import json; print(" ".join(p.split()[0].split("=")[1] for p in json.load(open("$(COMPACT_GRADE_SRC)/design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs" || { echo "compact-grade-cases-check: FAIL, $(COMPACT_GRADE_SRC)/design.json names no bench run"; exit 1; }; \
	for run in $$runs; do \
		test -f $(COMPACT_GRADE_REFERENCE)/tests/cases/$$run.stimulus.hex \
			|| { echo "compact-grade-cases-check: FAIL, the bench run $$run has no case of the 2.1 generator"; exit 1; }; \
	done
	@$(call compact_grade_compare,$(COMPACT_GRADE_CHECK)/cases_1000,$(COMPACT_GRADE_REFERENCE)/tests/cases) \
		|| { echo "compact-grade-cases-check: FAIL, the cases at 1.0 ns differ from those of release 2.1"; exit 1; }
	@echo "compact-grade-cases-check: cases at 1.0 ns: PASS"

	@echo "compact-grade-cases-check: against a copy with one window of overtemp_release a cycle longer, which must fail"
	@cp -r $(COMPACT_GRADE_REFERENCE)/tests/cases $(COMPACT_GRADE_CHECK)/altered
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
		index = next(i for i, line in enumerate(lines) if line and not line.startswith("//") and int(line, 16) >> 72 & 15 == 7); \
		lines[index] = "%024x" % (int(lines[index], 16) + (1 << 36)); open(path, "w").write("\n".join(lines)); \
		print("compact-grade-cases-check: upper bound of the window in line %d raised" % (index + 1))' \
		$(COMPACT_GRADE_CHECK)/altered/overtemp_release.stimulus.hex
	@$(call compact_grade_compare,$(COMPACT_GRADE_CHECK)/cases_1000,$(COMPACT_GRADE_CHECK)/altered) && status=0 || status=$$?; \
	test $$status -eq 1 || { echo "compact-grade-cases-check: FAIL, the altered copy was not caught (exit $$status)"; exit 1; }
	@echo "compact-grade-cases-check: altered copy fails the comparison: PASS"

	@echo "compact-grade-cases-check: windows at $(COMPACT_GRADE_PERIOD_NS) ns against those derived from the period"
	@python3 scripts/check_case_windows.py --design design.json --reference $(COMPACT_GRADE_REFERENCE)/tests/cases \
		--cases $(COMPACT_GRADE_CASES) --period-ns $(COMPACT_GRADE_PERIOD_NS) --summary $(COMPACT_GRADE_BUILD)/cases.log \
		|| { echo "compact-grade-cases-check: FAIL, the windows at $(COMPACT_GRADE_PERIOD_NS) ns are not those of the period"; exit 1; }
	@echo "compact-grade-cases-check: windows at $(COMPACT_GRADE_PERIOD_NS) ns: PASS"

	@echo "compact-grade-cases-check: against a copy with the first alarm window of overtemp_release at its 1.0 ns value, which must fail"
	@cp -r $(COMPACT_GRADE_CASES) $(COMPACT_GRADE_CHECK)/stale
	@python3 -c 'import sys; path, reference = sys.argv[1:3]; lines = open(path).read().split("\n"); old = open(reference).read().split("\n"); \
		window = (1 << 60) - (1 << 12); \
		index = next(i for i, line in enumerate(lines) if line and not line.startswith("//") and int(line, 16) >> 72 & 15 == 7 and int(line, 16) >> 60 & 1); \
		lines[index] = "%024x" % (int(lines[index], 16) & ~window | int(old[index], 16) & window); open(path, "w").write("\n".join(lines)); \
		print("compact-grade-cases-check: window in line %d set to its 1.0 ns value" % (index + 1))' \
		$(COMPACT_GRADE_CHECK)/stale/overtemp_release.stimulus.hex $(COMPACT_GRADE_REFERENCE)/tests/cases/overtemp_release.stimulus.hex
	@python3 scripts/check_case_windows.py --design design.json --reference $(COMPACT_GRADE_REFERENCE)/tests/cases \
		--cases $(COMPACT_GRADE_CHECK)/stale --period-ns $(COMPACT_GRADE_PERIOD_NS) && status=0 || status=$$?; \
	test $$status -eq 1 || { echo "compact-grade-cases-check: FAIL, the stale window was not caught (exit $$status)"; exit 1; }
	@echo "compact-grade-cases-check: stale window fails the window check: PASS"

	@echo "compact-grade-cases-check: sensor reset bound of the patched bench at 1.0 ns against the 2.1 bench's"
	@$(call compact_grade_bench,$(COMPACT_GRADE_CHECK)/bench_1000.log,$(COMPACT_GRADE_CHECK)/cases_1000,1.0)
	@locked=$$(sed -n 's/^ *localparam int SENSOR_RESET_SEEN = \([0-9]*\);.*/\1/p' $(COMPACT_GRADE_REFERENCE)/tb/sfc_tb.sv); \
	bound=$(call compact_grade_bound,$(COMPACT_GRADE_CHECK)/bench_1000.log); \
	test -n "$$locked" && test -n "$$bound" || { echo "compact-grade-cases-check: FAIL, a sensor reset bound could not be read"; exit 1; }; \
	echo "compact-grade-cases-check: patched bench $$bound cycles, 2.1 bench $$locked cycles"; \
	test "$$bound" -eq "$$locked" || { echo "compact-grade-cases-check: FAIL, the patched bench does not take the 2.1 bound at 1.0 ns"; exit 1; }
	@echo "compact-grade-cases-check: bound at 1.0 ns: PASS"

	@echo "compact-grade-cases-check: the same comparison at $(COMPACT_GRADE_PERIOD_NS) ns, which must fail"
	@$(call compact_grade_bench,$(COMPACT_GRADE_CHECK)/bench_grade.log,$(COMPACT_GRADE_CASES),$(COMPACT_GRADE_PERIOD_NS))
	@locked=$$(sed -n 's/^ *localparam int SENSOR_RESET_SEEN = \([0-9]*\);.*/\1/p' $(COMPACT_GRADE_REFERENCE)/tb/sfc_tb.sv); \
	bound=$(call compact_grade_bound,$(COMPACT_GRADE_CHECK)/bench_grade.log); \
	test -n "$$locked" && test -n "$$bound" || { echo "compact-grade-cases-check: FAIL, a sensor reset bound could not be read"; exit 1; }; \
	echo "compact-grade-cases-check: patched bench $$bound cycles, 2.1 bench $$locked cycles"; \
	test "$$bound" -ne "$$locked" || { echo "compact-grade-cases-check: FAIL, the bound does not follow the period"; exit 1; }
	@echo "compact-grade-cases-check: bound at $(COMPACT_GRADE_PERIOD_NS) ns differs: PASS"
	@echo "compact-grade-cases-check: PASS"
