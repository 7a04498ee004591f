HOLD := $(BUILD)/hold

.PHONY: test-hold hold-routed

CI_TEST_TARGETS += test-hold

test-hold:
	@python3 scripts/pnr/run_hold_cases.py --cases tests/cases/hold/cases.txt --build $(HOLD)/cases

# same-clock hold of a routed run, outside ci. HOLD_RUN holds the nextpnr
# outputs and the clock insertion delays, HOLD_OUT takes the results
HOLD_RUN ?= $(FLOW)
HOLD_OUT ?= $(HOLD)/$(notdir $(abspath $(HOLD_RUN)))

# the pad inputs of i/o registers belong to the input budgets, and the
# Trellis database has no hold figure for the ddr output data pins. The check
# lists both and repeats this list
HOLD_UNCHECKED ?= IOLOGIC SIOLOGIC

hold-routed:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/hold.json
	@python3 scripts/pnr/check_hold.py --report $(HOLD_RUN)/pnr_report.json --netlist $(HOLD_RUN)/routed.json \
	  --clocks $(HOLD_RUN)/clocks.json $(addprefix --unchecked-kind ,$(HOLD_UNCHECKED)) \
	  --results $(HOLD_OUT)/hold.json > $(HOLD_OUT)/hold.txt; \
	  status=$$?; cat $(HOLD_OUT)/hold.txt; exit $$status
