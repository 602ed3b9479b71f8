# ECO overtemp_release: release 2.1 on the routed layout of release 2.0

OTR_CONFIG = signoff/$(OTR_NAME).toml

.PHONY: otr-synth otr-layout

# Synthesis of the 2.1 sources, the netlist that the sign-off proves the layout against
$(OTR_BUILD)/synth.stamp: FORCE $(OTR_SRC)/design.json
	$(call stamp,$(OTR_SRC)/design.json $(OTR_SRC)/rtl/*.v $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS))

$(OTR_BUILD)/synth.v: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OTR_SRC)/design.json"))["files"]))')
$(OTR_BUILD)/synth.v: $(OTR_BUILD)/synth.stamp
	@echo "overtemp_release: synthesis of $(OTR_SRC) with CONTEXTS $(CONTEXTS)"
	rm -rf $(OTR_BUILD)/synth
	$(call run_synthesis,$@,$(OTR_BUILD)/synth,$(CONTEXTS))

otr-synth: $(OTR_BUILD)/synth.v

# Copy of the 2.0 database that the ECO starts from
$(OTR_BUILD)/start.odb: $(MBIST_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# ECO stage, then the final database, GDS and netlist
$(OTR_BUILD)/eco.stamp: FORCE $(OTR_BUILD)/start.odb
	$(call stamp,$(OTR_DIR)/eco.tcl $(OTR_BUILD)/start.odb $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(OTR_BUILD)/eco.odb: private override BUILD = $(OTR_BUILD)
$(OTR_BUILD)/eco.odb: private GRADE_ENV = ECO_START=$(OTR_BUILD)/start.odb ECO_BUILD=$(OTR_BUILD)
$(OTR_BUILD)/eco.odb: $(OTR_BUILD)/eco.stamp
	@echo "eco: $(OTR) on $(OTR_BUILD)/start.odb"
	$(call run_layout,$(OTR_DIR)/eco.tcl,$(OTR_BUILD)/eco.log)
	@test -f $(OTR_BUILD)/eco.def || { echo "eco: $(OTR_BUILD)/eco.def was not written"; exit 1; }

$(OTR_BUILD)/final.stamp: FORCE $(OTR_BUILD)/eco.odb
	$(call stamp,flow/finish.tcl flow/stream_gds.py $(OTR_BUILD)/eco.odb,THREADS=$(THREADS))

$(OTR_BUILD)/final.odb: private override BUILD = $(OTR_BUILD)
$(OTR_BUILD)/final.odb: $(OTR_BUILD)/final.stamp
	@echo "eco: final layout of $(OTR) in $(OTR_BUILD)"
	$(call run_layout,flow/finish.tcl,$(OTR_BUILD)/finish.log)
	@test -f $(OTR_BUILD)/final.gds || { echo "eco: $(OTR_BUILD)/final.gds was not written"; exit 1; }

# Write the netlist, and list the nets whose wiring differs from release 2.0's
$(OTR_BUILD)/final.v: $(OTR_BUILD)/final.odb
	$(call run_write_netlist,$(OTR_BUILD)/final.odb,$(OTR_BUILD)/final.v)
	python3 scripts/rerouted_nets.py $(MBIST_BUILD)/final.def $(OTR_BUILD)/final.def \
		--list $(OTR_BUILD)/reports/rerouted_nets.tsv

otr-layout: $(OTR_BUILD)/final.v

# Checks of the ECO's layout take its own copy of the tracer and benches, which counts the
# spare flops on a chain as scan flops
ifeq ($(BUILD),$(OTR_BUILD))
SCAN_TEST_SRC = $(OTR_SRC)
SCAN_TEST_SOURCES = otr-sources
NOTE_TRACER := $(OTR_SRC)/tb
endif

# Picture of the spare cells that the ECO used, written to DOC_BUILD
# The highlights need the graphical session, which runs without a display here.
OTR_PICTURE_SCRIPT := $(OTR_BUILD)/picture_session.tcl

.PHONY: otr-picture
otr-picture:
	@test -f $(OTR_BUILD)/final.def || { echo "otr-picture: FAIL, $(OTR_BUILD)/final.def does not exist"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	rm -f $(DOC_BUILD)/eco_overtemp_release.png
	printf '%s\n' 'if {[catch {source $(OTR_DIR)/picture.tcl} error]} {puts "eco picture: FAIL, $$error"}' 'exit' > $(OTR_PICTURE_SCRIPT)
	$(STAGE_ENV) BUILD=$(OTR_BUILD) PICTURE_DIR=$(DOC_BUILD) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -gui -threads $(THREADS) -no_splash $(OTR_PICTURE_SCRIPT) > $(DOC_BUILD)/otr_picture.log 2>&1
	@grep '^eco picture' $(DOC_BUILD)/otr_picture.log
	@test -s $(DOC_BUILD)/eco_overtemp_release.png || { echo "otr-picture: FAIL, eco_overtemp_release.png was not drawn"; exit 1; }

# A self-test run started through the chains, on the final netlist of OTR_SCAN_BUILD (the
# ECO's, or release 3.0's, which has the same sources) with the 2.1 tracer
OTR_SCAN_BUILD := $(OTR_BUILD)
.PHONY: otr-selftest-scan
otr-selftest-scan: $(OTR_SCAN_BUILD)/final.v
	$(MAKE) --no-print-directory otr-sources
	$(MAKE) --no-print-directory -C $(OTR_SRC) -f tb/bench.mk selftest-scan \
		SELFTEST_SCAN_NETLIST=$(CURDIR)/$(OTR_SCAN_BUILD)/final.v BENCH_BUILD=$(CURDIR)/$(OTR_SCAN_BUILD)/scan_bench
	$(MAKE) --no-print-directory -C $(OTR_SRC) -f tb/bench.mk selftest-scan-no-request \
		SELFTEST_SCAN_NETLIST=$(CURDIR)/$(OTR_SCAN_BUILD)/final.v BENCH_BUILD=$(CURDIR)/$(OTR_SCAN_BUILD)/scan_bench

# Worst paths through the ECO's cells at each mode and corner, from the sign-off's timing
.PHONY: otr-paths
otr-paths:
	@test -f build/signoff/$(OTR_NAME)/report.json || { echo "otr paths: FAIL, no sign-off run of $(OTR_NAME)"; exit 1; }
	python3 scripts/eco_paths.py build/signoff/$(OTR_NAME) --record $(OTR_BUILD)/reports/overtemp_release.txt

# Equivalence of the ECO's netlist with the 2.1 RTL, each spare flop mapped to its register
# A copy of the final netlist takes the names that synthesis of the 2.1 sources gives the
# new registers, from the ECO's record. The check must then find a difference in a copy with
# the alarm register's D pin put back on its net from before the ECO (the 2.0 per-code alarm).
# An earlier control, the two count bits swapped, is equal at every port (the check pairs
# registers by behaviour, and the count's order only renames its states), so it could only end
# undecided; it is no longer used.
OTR_REGISTERS := mark=u_thermal.code_mark$$_DFF_P_ count0=u_thermal.overtemp_count[0]$$_DFF_P_ \
	count1=u_thermal.overtemp_count[1]$$_DFF_P_
OTR_UNDO := u_thermal.stage_overtemp$$_DFF_P_/D
OTR_RECORD = $(OTR_BUILD)/reports/overtemp_release.txt

.PHONY: otr-equiv
otr-equiv: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OTR_SRC)/design.json"))["files"]))')
otr-equiv: $(OTR_BUILD)/final.v $(OTR_BUILD)/synth.v
	python3 scripts/map_spare_flops.py $(OTR_BUILD)/final.v $(OTR_RECORD) $(OTR_REGISTERS:%=--register '%') \
		--out $(OTR_BUILD)/final_mapped.v
	$(call run_equivalence,$(OTR_BUILD)/final_mapped.v,$(OTR_BUILD)/synth/stages,$(OTR_BUILD)/equiv)
	@echo "otr equiv: the alarm register's D pin put back on its 2.0 net, which must fail"
	python3 scripts/map_spare_flops.py $(OTR_BUILD)/final.v $(OTR_RECORD) $(OTR_REGISTERS:%=--register '%') \
		--undo '$(OTR_UNDO)' --out $(OTR_BUILD)/final_undone.v
	$(call run_equivalence,$(OTR_BUILD)/final_undone.v,$(OTR_BUILD)/synth/stages,$(OTR_BUILD)/equiv_undone) \
		&& status=0 || status=$$?; \
	test $$status -eq 1 || { echo "otr equiv: FAIL, the netlist with the ECO pin undone ended with status $$status, not a difference"; exit 1; }
	@echo "otr equiv: PASS, the mapped netlist equals the 2.1 RTL and the one with the ECO pin undone differs"
