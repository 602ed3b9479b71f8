# Hand-off views of the memory self-test derivative

.PHONY: mbist-dropin-check otr-dropin-check compact-arcs compact-grade-dropin-check output-reset-dropin-check dropin-check \
	view-table

# The views of BUILD, as a view table for the release notes
view-table:
	python3 handoff/view_table.py $(VIEWS)

ifneq ($(filter $(SIGNOFF_NAME),$(MBIST_NAME) $(OTR_NAME) $(COMPACT_NAME) $(COMPACT_GRADE_NAME) $(OUTPUT_RESET_NAME)),)

# The copy that the build folder was laid out from, with its RTL, tracer and SRAM models
# The SRAM models are those that the derivative's tests simulated. Beyond the models of
# release 1.4 they take stuck-at, transition, decoder and coupling faults and a fill of
# every word, which the testbench sets through a package in each model's file, so they
# must be compiled as SystemVerilog. With no fault and no fill set they read and write
# as release 1.4's.
MBIST_VIEW_SRC := $(BUILD)/src
ifneq ($(filter $(SIGNOFF_NAME),$(COMPACT_NAME) $(COMPACT_GRADE_NAME)),)
MBIST_VIEW_SRC := $(COMPACT_SRC)
endif
VIEW_MODEL_SRC := $(MBIST_VIEW_SRC)

# RTL files and their list
# Their names are known once the list is written, so the manifest reads them from it.
MBIST_RTL_LIST := $(VIEWS)/$(DESIGN)_rtl.f
MBIST_FLOORPLAN := $(VIEWS)/$(DESIGN)_floorplan.rst
VIEW_TEST_FILES += $(MBIST_RTL_LIST) $(MBIST_FLOORPLAN)
VIEW_TEST_CHECKS += $(VIEWS)/work/rtl_views.log
VIEW_LISTED = $$(sed 's|^|$(VIEWS)/|' $(MBIST_RTL_LIST))
VIEW_TEST_SOURCES += $$(sed 's|^|$(MBIST_VIEW_SRC)/|' $(MBIST_RTL_LIST))

# Copy the RTL that synthesis of this layout read
# The synthesis stamp, not a prerequisite here since its rule rewrites it, holds the
# checksum of each file that the layout was made from.
$(MBIST_RTL_LIST) $(VIEWS)/work/rtl_views.log &: $(VIEWS)/views.stamp $(MBIST_VIEW_SRC)/design.json handoff/rtl_views.py
	@echo "views: RTL of $(MBIST_VIEW_SRC)"
	python3 handoff/rtl_views.py $(MBIST_VIEW_SRC) --stamp $(BUILD)/synth.stamp --views $(VIEWS) \
		--list $(MBIST_RTL_LIST) | tee $(VIEWS)/work/rtl_views.log.new
	mv $(VIEWS)/work/rtl_views.log.new $(VIEWS)/work/rtl_views.log

# Floorplan tables of the final DEF, traced with the copy's scan tracer, which keeps the
# spare flops that no chain holds apart
$(MBIST_FLOORPLAN): $(VIEWS)/views.stamp $(MBIST_VIEW_SRC)/design.json scripts/floorplan_note.py
	@test -f $(BUILD)/final.v || { echo "views: FAIL, $(BUILD)/final.v is missing"; exit 1; }
	@echo "views: floorplan tables"
	SCAN_TRACER=$(MBIST_VIEW_SRC)/tb python3 scripts/floorplan_note.py --def $(BUILD)/final.def \
		--netlist $(BUILD)/final.v --out $@ --title "$(FLOORPLAN_TITLE)" > $(VIEWS)/work/floorplan_note.log 2>&1 \
		|| { tail -n 5 $(VIEWS)/work/floorplan_note.log; exit 1; }
	@tail -n 1 $(VIEWS)/work/floorplan_note.log

# Drop-in check against the release before
# The block LEF must equal the released one byte for byte, and every port arc of the nine
# Liberty views must exist in both releases. An arc that moves by more than the tolerance
# is listed with the figures of both releases in a generated document, which must equal the
# committed one, so that every such arc is named. The check then runs on altered views,
# which must fail. Each table of both releases is read at every index point of the released
# table, and the tolerance of 5 ps is half a percent of the clock period. Release 2.0 is
# checked against release 1.4, and release 2.1 against release 2.0.
# Release 3.0 is no drop-in, so its LEF is its own, and the arcs that differ from release
# 2.1 by more than the tolerance are listed for the SoC's timing. Release 3.1 is a drop-in
# for release 3.0, whose LEF it keeps, with its arcs that differ listed in the same way, and
# release 3.2 likewise for release 3.1. Release 3.2's shift views time scan_en, which earlier
# releases hold by case analysis, so its arcs at scan_en are new. They are listed apart, and
# the comparison must fail on them when scan_en is not named.
DROPIN_LEF_EQUAL := yes
DROPIN_NEW_PORTS :=
ifeq ($(SIGNOFF_NAME),$(OUTPUT_RESET_NAME))
DROPIN_NAME := release 3.2
DROPIN_RELEASE := release 3.1
DROPIN_RELEASE_VIEWS := $(COMPACT_GRADE_BUILD)/views
DROPIN_ARCS := doc/port_arcs_3.2.rst
DROPIN_TITLE := Release 3.2 against release 3.1: port arcs that differ
DROPIN_COLUMNS := 3.1 3.2
DROPIN_NEW_PORTS := scan_en
else ifeq ($(SIGNOFF_NAME),$(COMPACT_GRADE_NAME))
DROPIN_NAME := release 3.1
DROPIN_RELEASE := release 3.0
DROPIN_RELEASE_VIEWS := $(COMPACT_BUILD)/views
DROPIN_ARCS := doc/port_arcs_3.1.rst
DROPIN_TITLE := Release 3.1 against release 3.0: port arcs that differ
DROPIN_COLUMNS := 3.0 3.1
else ifeq ($(SIGNOFF_NAME),$(COMPACT_NAME))
DROPIN_NAME := release 3.0
DROPIN_RELEASE := release 2.1
DROPIN_RELEASE_VIEWS := $(OTR_BUILD)/views
DROPIN_ARCS := doc/port_arcs_3.0.rst
DROPIN_TITLE := Release 3.0 against release 2.1: port arcs that differ
DROPIN_COLUMNS := 2.1 3.0
DROPIN_LEF_EQUAL :=
else ifeq ($(SIGNOFF_NAME),$(OTR_NAME))
DROPIN_NAME := release 2.1
DROPIN_RELEASE := release 2.0
DROPIN_RELEASE_VIEWS := $(MBIST_BUILD)/views
DROPIN_ARCS := doc/dropin_arcs_2.1.rst
DROPIN_TITLE := Release 2.1 against release 2.0: port arcs that moved
DROPIN_COLUMNS := 2.0 2.1
else
DROPIN_NAME := release 2.0
DROPIN_RELEASE := release 1.4
DROPIN_RELEASE_VIEWS := $(CHAIN7_BUILD)/views
DROPIN_ARCS := doc/dropin_arcs.rst
DROPIN_TITLE := Release 2.0 against release 1.4: port arcs that moved
DROPIN_COLUMNS := 1.4 2.0
endif
DROPIN_TOLERANCE := 5
DROPIN_DIR := $(VIEWS)/work/dropin
DROPIN_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	--pair $(mode)_$(corner) $(DROPIN_RELEASE_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib $(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
DROPIN_COMPARE = python3 handoff/compare_liberty.py --tolerance $(DROPIN_TOLERANCE)

# Compare a released block LEF, $(1), with a new one, $(2)
define dropin_lef
	if cmp -s $(1) $(2); then \
		echo "dropin: block LEF equals $(DROPIN_RELEASE)'s, $$(wc -c < $(2)) bytes"; \
	else \
		diff $(1) $(2) | head -n 10 || true; \
		echo "dropin: FAIL, $(2) differs from $(1)"; \
		false; \
	fi
endef

mbist-dropin-check otr-dropin-check compact-arcs compact-grade-dropin-check output-reset-dropin-check: dropin-check

dropin-check: $(VIEW_FILES) $(VIEW_CHECKS)
	@mkdir -p $(DROPIN_DIR)
	@for file in $(DROPIN_RELEASE_VIEWS)/$(DESIGN).lef $(DROPIN_RELEASE_VIEWS)/$(DESIGN)_func_ss.lib; do \
		test -f $$file || { echo "dropin: FAIL, $$file of $(DROPIN_RELEASE) is missing"; exit 1; }; \
	done
	@echo "dropin: $(VIEWS) against $(DROPIN_RELEASE_VIEWS)"
	@status=0; \
	$(if $(DROPIN_LEF_EQUAL),{ $(call dropin_lef,$(DROPIN_RELEASE_VIEWS)/$(DESIGN).lef,$(VIEWS)/$(DESIGN).lef); } || status=1;,echo "dropin: the block LEF of $(DROPIN_NAME) is its own";) \
	$(DROPIN_COMPARE) --released-name "$(DROPIN_RELEASE)" --name "$(DROPIN_NAME)" $(DROPIN_NEW_PORTS:%=--new-port %) \
		--report $(DROPIN_DIR)/liberty.rpt $(DROPIN_PAIRS) || status=1; \
	echo "dropin: report in $(DROPIN_DIR)/liberty.rpt"; \
	test $$status -eq 0 || { echo "dropin: FAIL"; exit 1; }
ifneq ($(DROPIN_NEW_PORTS),)
	@echo "dropin: the same comparison with no port allowed new arcs, which must fail on $(DROPIN_NEW_PORTS)"
	$(DROPIN_COMPARE) --released-name "$(DROPIN_RELEASE)" --name "$(DROPIN_NAME)" \
		--report $(DROPIN_DIR)/no_new_ports.rpt $(DROPIN_PAIRS) > $(DROPIN_DIR)/no_new_ports.log && status=0 || status=$$?; \
	tail -n 1 $(DROPIN_DIR)/no_new_ports.log; \
	test $$status -eq 1 && test $$(grep -c '^MISSING .*: in $(DROPIN_NAME), not in $(DROPIN_RELEASE)$$' $(DROPIN_DIR)/no_new_ports.log) \
		-eq $$(grep -c '^NEW ' $(DROPIN_DIR)/liberty.rpt) && test $$(grep -c '^NEW ' $(DROPIN_DIR)/liberty.rpt) -gt 0 \
		|| { echo "dropin: FAIL, the arcs new at $(DROPIN_NEW_PORTS) were not failed without the allowance"; exit 1; }
endif

	@echo "dropin: the moved arcs, against $(DROPIN_ARCS)"
	python3 handoff/dropin_summary.py $(DROPIN_DIR)/liberty.rpt --out $(DROPIN_DIR)/dropin_arcs.rst --title "$(DROPIN_TITLE)" \
		--columns $(DROPIN_COLUMNS)
	@cmp -s $(DROPIN_ARCS) $(DROPIN_DIR)/dropin_arcs.rst \
		|| { diff $(DROPIN_ARCS) $(DROPIN_DIR)/dropin_arcs.rst | head -n 10 || true; \
			echo "dropin: FAIL, $(DROPIN_ARCS) differs from the arcs of these views; copy $(DROPIN_DIR)/dropin_arcs.rst once the layout is final"; exit 1; }
ifneq ($(DROPIN_LEF_EQUAL),)
	@echo "dropin: altered LEF, which must fail"
	sed '0,/^  SIZE /s/^  SIZE \([0-9.]*\)/  SIZE 1\1/' $(VIEWS)/$(DESIGN).lef > $(DROPIN_DIR)/altered.lef
	@! { $(call dropin_lef,$(DROPIN_RELEASE_VIEWS)/$(DESIGN).lef,$(DROPIN_DIR)/altered.lef); } \
		|| { echo "dropin: FAIL, the LEF comparison passed an altered LEF"; exit 1; }
endif

	@echo "dropin: func at ss against a copy with a shifted delay table and a missing hold arc, which must fail"
	python3 handoff/alter_liberty.py $(VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/altered.lib \
		--shift m_axis_tvalid=20 --drop 'scan_in[0]=hold_rising'
	$(DROPIN_COMPARE) --released-name "$(DROPIN_NAME)" --name "altered copy" --report $(DROPIN_DIR)/altered.rpt \
		--pair func_ss $(VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/altered.lib \
		> $(DROPIN_DIR)/altered.log && status=0 || status=$$?; \
	grep -E '^(MOVED|MISSING|FAIL)|liberty compare' $(DROPIN_DIR)/altered.log; \
	test $$status -eq 1 && test $$(grep -c '^MOVED' $(DROPIN_DIR)/altered.log) -eq 1 \
		&& grep -q '^MOVED func_ss m_axis_tvalid clk rising_edge late cell_rise: .* +20.00 ps' $(DROPIN_DIR)/altered.log \
		&& test $$(grep -c '^MISSING func_ss scan_in\[0\] clk hold_rising' $(DROPIN_DIR)/altered.log) -eq 2 \
		|| { echo "dropin: FAIL, the comparison did not catch both faults"; exit 1; }

	@echo "dropin: the summary of a report with a moved table left out, which must fail"
	@# Without a moved table of its own, the check takes a comparison with a copy of one
	@# shifted delay table, which passes with that table listed.
	report=$(DROPIN_DIR)/liberty.rpt; \
	if ! grep -q '^MOVED ' $$report; then \
		report=$(DROPIN_DIR)/shifted.rpt; \
		python3 handoff/alter_liberty.py $(VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/shifted.lib --shift m_axis_tvalid=20; \
		$(DROPIN_COMPARE) --released-name "$(DROPIN_NAME)" --name "shifted copy" --report $$report \
			--pair func_ss $(VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/shifted.lib > $(DROPIN_DIR)/shifted.log; \
	fi; \
	echo "dropin: leaving the first moved table out of $$report"; \
	sed '0,/^MOVED /{/^MOVED /d}' $$report > $(DROPIN_DIR)/short.rpt
	python3 handoff/dropin_summary.py $(DROPIN_DIR)/short.rpt --out $(DROPIN_DIR)/short.rst --title "$(DROPIN_TITLE)" \
		> $(DROPIN_DIR)/short.log 2>&1 && status=0 || status=$$?; \
	cat $(DROPIN_DIR)/short.log; \
	test $$status -ne 0 && grep -q 'moved tables read, the report counts' $(DROPIN_DIR)/short.log \
		|| { echo "dropin: FAIL, the summary did not catch the missing table"; exit 1; }

	@echo "dropin: func at ss against a copy with a line that can't be parsed, which must fail"
	python3 handoff/alter_liberty.py $(VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/garbled.lib --garble safety_overtemp
	$(DROPIN_COMPARE) --released-name "$(DROPIN_RELEASE)" --name "garbled copy" --report $(DROPIN_DIR)/garbled.rpt \
		--pair func_ss $(DROPIN_RELEASE_VIEWS)/$(DESIGN)_func_ss.lib $(DROPIN_DIR)/garbled.lib \
		> $(DROPIN_DIR)/garbled.log && status=0 || status=$$?; \
	grep -E '^FAIL|liberty compare' $(DROPIN_DIR)/garbled.log; \
	test $$status -eq 1 && grep -q "expected ':' or '('" $(DROPIN_DIR)/garbled.log \
		|| { echo "dropin: FAIL, the comparison read the broken line"; exit 1; }
	@echo "dropin: PASS, $(if $(DROPIN_LEF_EQUAL),block LEF equal and )every arc of $(DROPIN_RELEASE) present, within $(DROPIN_TOLERANCE) ps or listed"

else ifeq ($(SIGNOFF_NAME),$(DESIGN))

# Without a SIGNOFF_NAME, check the release's own build folder
mbist-dropin-check:
	$(MAKE) --no-print-directory dropin-check BUILD=$(MBIST_BUILD) SIGNOFF_NAME=$(MBIST_NAME)

otr-dropin-check:
	$(MAKE) --no-print-directory dropin-check BUILD=$(OTR_BUILD) SIGNOFF_NAME=$(OTR_NAME)

compact-arcs:
	$(MAKE) --no-print-directory dropin-check BUILD=$(COMPACT_BUILD) SIGNOFF_NAME=$(COMPACT_NAME)

compact-grade-dropin-check:
	$(MAKE) --no-print-directory dropin-check BUILD=$(COMPACT_GRADE_BUILD) SIGNOFF_NAME=$(COMPACT_GRADE_NAME)

output-reset-dropin-check:
	$(MAKE) --no-print-directory dropin-check BUILD=$(OUTPUT_RESET_BUILD) SIGNOFF_NAME=$(OUTPUT_RESET_NAME)

else

mbist-dropin-check otr-dropin-check compact-arcs compact-grade-dropin-check output-reset-dropin-check dropin-check:
	@echo "dropin: FAIL, the drop-in check runs on SIGNOFF_NAME=$(MBIST_NAME), $(OTR_NAME), $(COMPACT_NAME), $(COMPACT_GRADE_NAME) or $(OUTPUT_RESET_NAME) only"; exit 1

endif
