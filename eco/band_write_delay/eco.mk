# ECO band_write_delay

ECO := band_write_delay
ECO_DIR := eco/$(ECO)
ECO_NAME := $(DESIGN)_$(ECO)
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/test.patch
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_START := $(MAIN_BUILD)/final.odb
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_TB_FILES := $(wildcard tb/*.sv tb/*.py tb/models/*)

.PHONY: eco-sources eco-synth eco-layout eco-pictures

# Patched copy of the RTL, the bench and the design description
# The frozen sources stay as they are. The patches are applied to a copy, whose
# design description is then pointed at the copy for synthesis and the sign-off.
$(ECO_BUILD)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) design.json $(ECO_PATCHES),ECO=$(ECO))

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.stamp
	@echo "eco: sources of $(ECO) in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; source = sys.argv[1]; d = json.load(open(source + "/design.json")); \
		d["files"] = [source + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [source + "/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open(source + "/design.json", "w"), indent=2)' $(ECO_SRC)

eco-sources: $(ECO_SRC)/design.json

# Synthesis of the patched RTL with the frozen script, as the reference for
# equivalence and the names of the new registers
$(ECO_BUILD)/synth.stamp: FORCE $(ECO_SRC)/design.json
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(wildcard views/thermal_sensor_ss.lib views/thermal_sensor.v),CONTEXTS=$(CONTEXTS))

$(ECO_BUILD)/synth.v: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@echo "eco: synthesis of the patched RTL with CONTEXTS $(CONTEXTS)"
	rm -rf $(ECO_BUILD)/synth
	$(call run_synthesis,$@,$(ECO_BUILD)/synth,$(CONTEXTS))

eco-synth: $(ECO_BUILD)/synth.v

# ECO of the routed 1.0 layout, then its final database and GDS
$(ECO_BUILD)/eco.stamp: FORCE $(ECO_START) $(ECO_BUILD)/synth.v
	$(call stamp,$(ECO_DIR)/eco.tcl tools/routed_repair.tcl $(ECO_START) $(ECO_BUILD)/synth.v $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(ECO_BUILD)/eco.odb: private STAGE_ENV += ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_NETLIST=$(ECO_BUILD)/synth.v
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	@echo "eco: $(ECO) on $(ECO_START)"
	$(call run_layout,$(ECO_DIR)/eco.tcl,$(ECO_BUILD)/eco.log)
	@test -f $(ECO_BUILD)/eco.def || { echo "eco: $(ECO_BUILD)/eco.def was not written"; exit 1; }

$(ECO_BUILD)/final.stamp: FORCE $(ECO_BUILD)/eco.odb
	$(call stamp,flow/finish.tcl flow/stream_gds.py $(ECO_BUILD)/eco.odb,THREADS=$(THREADS))

$(ECO_BUILD)/final.odb: private override BUILD = $(ECO_BUILD)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@echo "eco: final layout of $(ECO)"
	$(call run_layout,flow/finish.tcl,$(ECO_BUILD)/finish.log)
	@test -f $(ECO_BUILD)/final.gds || { echo "eco: $(ECO_BUILD)/final.gds was not written"; exit 1; }

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	$(call run_write_netlist,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/final.v)

eco-layout: $(ECO_BUILD)/final.v

# Pictures of the new cells beside the band's input registers, written to DOC_BUILD
# The highlights need the graphical session, which runs without a display here.
ECO_PICTURE_SCRIPT := $(ECO_BUILD)/picture_session.tcl

eco-pictures:
	@test -f $(ECO_BUILD)/final.def || { echo "eco-pictures: FAIL, $(ECO_BUILD)/final.def does not exist"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	rm -f $(DOC_BUILD)/eco_block.png $(DOC_BUILD)/eco_band.png
	printf '%s\n' 'source $(ECO_DIR)/picture.tcl' 'exit' > $(ECO_PICTURE_SCRIPT)
	$(STAGE_ENV) BUILD=$(ECO_BUILD) PICTURE_DIR=$(DOC_BUILD) QT_QPA_PLATFORM=offscreen \
		openroad -gui -threads $(THREADS) -no_splash $(ECO_PICTURE_SCRIPT) > $(DOC_BUILD)/eco_pictures.log 2>&1
	@grep '^eco picture' $(DOC_BUILD)/eco_pictures.log
	@for picture in eco_block eco_band; do \
		test -s $(DOC_BUILD)/$$picture.png || { echo "eco-pictures: FAIL, $$picture.png was not drawn"; exit 1; }; \
	done
