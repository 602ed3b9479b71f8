# Scan chains of release 2.1 against release 2.0

CHAINS_RELEASED := handoff/chains_2.0.tsv
CHAINS_FAULT := tests/cases/chains_2.0_bad.tsv

.PHONY: chains-released chain-polarity-check

# Write release 2.0's chain table from its final netlist, with the derivative's tracer
chains-released:
	@test -f $(MBIST_BUILD)/final.v || { echo "chain cycles: FAIL, $(MBIST_BUILD)/final.v does not exist"; exit 1; }
	$(MAKE) --no-print-directory mbist-sources
	python3 scripts/check_chain_cycles.py --tb $(MBIST_SRC)/tb --write $(CHAINS_RELEASED) $(MBIST_BUILD)/final.v

# Compare every chain of BUILD with release 2.0's table
# Each chain must keep its clock and polarity, and its flops other than spare ones, so only
# the spare flops that the ECO stitched in may lengthen it. The comparison is then shown to
# fail on release 2.0's netlist against a table with chain 3's polarity flipped and chain 5
# one flop longer.
chain-polarity-check:
	$(MAKE) --no-print-directory $(SCAN_TEST_SOURCES)
	@test -f $(CHAIN_NETLIST) || { echo "chain cycles: FAIL, $(CHAIN_NETLIST) does not exist"; exit 1; }
	python3 scripts/check_chain_cycles.py --tb $(SCAN_TEST_SRC)/tb --reference $(CHAINS_RELEASED) $(CHAIN_NETLIST)
	@echo "chain cycles: release 2.0 against $(CHAINS_FAULT), which must fail"
	@python3 scripts/check_chain_cycles.py --tb $(SCAN_TEST_SRC)/tb --reference $(CHAINS_FAULT) $(MBIST_BUILD)/final.v \
		> $(BUILD)/chains_fault.log && status=0 || status=$$?; \
	grep FAIL $(BUILD)/chains_fault.log || true; \
	test $$status -eq 1 && test $$(grep -c '^chain cycles: chain [0-9]*: .*FAIL' $(BUILD)/chains_fault.log) -eq 2 \
		&& grep -q '^chain cycles: chain 3: .*, FAIL, the reference is not inverting$$' $(BUILD)/chains_fault.log \
		&& grep -q '^chain cycles: chain 5: .*, FAIL, 1295 flops other than spare ones, the reference has 1296$$' \
			$(BUILD)/chains_fault.log \
		|| { echo "chain cycles: FAIL, the comparison did not catch both faults of $(CHAINS_FAULT)"; exit 1; }
	@echo "chain cycles: the comparison caught the flipped polarity and the longer chain, PASS"
