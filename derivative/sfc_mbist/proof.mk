# Band macro pins over every register state
# A proof that no state of the registers driving the band macros' pins gives a read and a
# write of one word of a macro on one edge, on the derivative's RTL. The same proof on
# the RTL of releases 1.1 to 1.4 must fail, since their band has no such guard.
COLLISION_BUILD := build/collision

.PHONY: macro-pins-proof
macro-pins-proof:
	$(MAKE) --no-print-directory mbist-sources $(ECO_SRC)/design.json
	@mkdir -p $(COLLISION_BUILD)
	@echo "macro pins: band of $(MBIST_SRC), every register state"
	BAND_SOURCE=$(MBIST_SRC)/rtl yosys -c scripts/collision/band_pins.tcl > $(COLLISION_BUILD)/band_$(MBIST).log 2>&1 \
		|| { grep -E 'ERROR|FAIL' $(COLLISION_BUILD)/band_$(MBIST).log | head -n 3; \
			echo "macro pins: FAIL, a register state gives a read and a write of one band word"; exit 1; }
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(COLLISION_BUILD)/band_$(MBIST).log \
		|| { echo "macro pins: FAIL, the proof gave no answer"; exit 1; }
	@echo "macro pins: PASS, no state of the band's registers reads and writes one word on one edge"
	@echo "macro pins: band of $(ECO_SRC), which must fail"
	! BAND_SOURCE=$(ECO_SRC)/rtl yosys -c scripts/collision/band_pins.tcl > $(COLLISION_BUILD)/band_$(ECO).log 2>&1
	@grep -q 'SAT proof finished - model found: FAIL' $(COLLISION_BUILD)/band_$(ECO).log \
		|| { echo "macro pins: FAIL, the proof on $(ECO_SRC) stopped without a counterexample"; exit 1; }
	@grep -E '^ +1 \\(read_enable|read_macro|read_address) ' $(COLLISION_BUILD)/band_$(ECO).log
	@grep -E '^ +init \\g_parity\[[01]\]\.(write_pending|write_row|write_index) ' $(COLLISION_BUILD)/band_$(ECO).log
	@echo "macro pins: the band of $(ECO_SRC) reads and writes one word on one edge from the state above, as expected"
