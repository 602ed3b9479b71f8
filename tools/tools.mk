# Tool commands

# Synthesis: $(1) is the netlist, $(2) the folder of reports and stages,
# $(3) the number of contexts, $(4) further settings of the script
define run_synthesis
	mkdir -p $(2)
	DESIGN=$(DESIGN) SYNTH_NETLIST=$(1) SYNTH_OUT=$(2) CONTEXTS=$(3) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) $(4) \
	gatesyn tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# Synthesis settings of the 1.2 GHz grade
# Its ports are timed from the registers' clock edge (layout run g3 in the run records).
GRADE_SYNTH_SETTINGS := SYNTH_CLOCK_LATENCY=0

# Synthesis settings of release 3.0
# A port path through the full adder's CON to SN arc came out optimistic in the hand-off
# model (views of layout run c3).
COMPACT_SYNTH_SETTINGS := SYNTH_DONT_USE=FAx1_ASAP7_75t_*

# Synthesis settings of release 3.1, both of the above
COMPACT_GRADE_SYNTH_SETTINGS := $(COMPACT_SYNTH_SETTINGS) $(GRADE_SYNTH_SETTINGS)

# Layout stage: $(1) is the stage script, $(2) its log
define run_layout
	$(STAGE_ENV) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)
endef

# Layout check: $(1) script, $(2) further settings, $(3) log
define run_check
	$(STAGE_ENV) $(2) laypnr -threads $(THREADS) -no_splash -exit -log $(3) $(1)
endef

# Layout netlist for the equivalence check: $(1) database, $(2) netlist
define run_write_netlist
	printf '%s\n' 'read_db $(1)' 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(2)' > $(2).tcl
	laypnr -threads $(THREADS) -no_splash -exit -log $(2).log $(2).tcl
endef

# Equivalence with the RTL: $(1) netlist, $(2) synthesis stages, $(3) work folder
define run_equivalence
	DESIGN=$(DESIGN) CONTEXTS=$(CONTEXTS) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" SCAN_OUT=scan_out \
	tools/equiv.sh $(1) $(2) $(3)
endef

# Tool check
# A rule here would become make's default goal, since this file is read before the first
# rule of the Makefile, so the goal is saved and restored around it.
DESIGN_TOOLS := gatesyn laypnr poppy eqcheck signoff openroad sta yosys verilator klayout
tools_default_goal := $(.DEFAULT_GOAL)

.PHONY: tools-check
tools-check:
	@missing=""; \
	for tool in $(DESIGN_TOOLS); do \
		if path=$$(command -v $$tool); then \
			echo "tools: $$tool at $$path"; \
		else \
			echo "tools: $$tool is not installed"; \
			missing="$$missing $$tool"; \
		fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools: FAIL, missing:$$missing"; exit 1; fi; \
	echo "tools: PASS"

.DEFAULT_GOAL := $(tools_default_goal)

# Hand-off view session: $(1) script, $(2) further settings, $(3) log
define run_handoff
	$(STAGE_ENV) VIEWS=$(VIEWS) $(2) laypnr -threads $(THREADS) -no_splash -exit -log $(3) $(1)
endef
