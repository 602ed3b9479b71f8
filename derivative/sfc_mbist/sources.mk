# Sources of the memory self-test derivative

MBIST := mbist
MBIST_NAME := $(DESIGN)_$(MBIST)
MBIST_BUILD := build/$(MBIST_NAME)
MBIST_SRC := $(MBIST_BUILD)/src
MBIST_DIR := derivative/$(MBIST_NAME)
MBIST_CASES := $(MBIST_SRC)/tests/cases
MBIST_PATCHES := $(ECO_PATCHES) $(CHAIN7_DIR)/test.patch $(wildcard $(MBIST_DIR)/rtl.patch $(MBIST_DIR)/test.patch)

.PHONY: mbist-sources

# Patched copy of the RTL, the bench, the reference model and the design description
# The derivative is the RTL of release 1.1 with the self-test patch, and its tests are
# the bench of release 1.1 with the scan benches of release 1.4 and the derivative's
# own test patch. The copy's generator writes its cases into the copy, and the design
# description is pointed at the copy, its cases folder included.
$(MBIST_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(wildcard model/*.py) design.json $(MBIST_PATCHES),MBIST=$(MBIST))

$(MBIST_SRC)/design.json: $(MBIST_BUILD)/sources.stamp
	@echo "mbist: sources of $(MBIST_NAME) in $(MBIST_SRC)"
	rm -rf $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)
	cp -r rtl tb model design.json $(MBIST_SRC)/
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
