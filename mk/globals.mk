GLOBALS_BUILD := $(BUILD)/globals
GLOBALS_CASES := tests/cases/pnr/globals

.PHONY: test-globals

test: test-globals
CI_TEST_TARGETS += test-globals

# the check on written logs, then nextpnr's own allocation on a nine-clock design
test-globals:
	@mkdir -p $(GLOBALS_BUILD)
	@pass=0; fail=0; \
	for case in core_in_fabric:1 good:0 no_section:2 unread_line:2; do \
	  name=$${case%:*}; want=$${case#*:}; \
	  python3 scripts/pnr/check_globals.py $(GLOBALS_CASES)/$$name.log > $(GLOBALS_BUILD)/$$name.out 2>&1; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "pass $$name: exit $$got, $$(tail -1 $(GLOBALS_BUILD)/$$name.out)"; pass=$$((pass + 1)); \
	  else echo "FAIL $$name: exit $$got, expected $$want: $$(tail -1 $(GLOBALS_BUILD)/$$name.out)"; fail=$$((fail + 1)); fi; \
	done; \
	for variant in plain buffered unbuffered; do \
	  rm -f $(GLOBALS_BUILD)/$$variant.*; \
	  python3 $(GLOBALS_CASES)/nine_clocks.py write --folder $(GLOBALS_BUILD) --variant $$variant && \
	  yosys -q -l $(GLOBALS_BUILD)/$$variant.synth.log -p "read_slang -D SYNTHESIS $(GLOBALS_BUILD)/$$variant.sv \
	    rtl/fpga/fib_global_buffer.sv rtl/fpga/fib_ecp5_cells.sv --top nine_clocks; \
	    synth_ecp5 -top nine_clocks -json $(GLOBALS_BUILD)/$$variant.json" > /dev/null 2>&1 && \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(GLOBALS_BUILD)/$$variant.json \
	    --lpf $(GLOBALS_BUILD)/$$variant.lpf --lpf-allow-unconstrained --seed 1 \
	    --log $(GLOBALS_BUILD)/$$variant.pnr.log > /dev/null 2>&1; \
	  if ! grep -q '^Info: Routing complete' $(GLOBALS_BUILD)/$$variant.pnr.log 2>/dev/null; then \
	    echo "FAIL nine_clocks_$$variant: not routed, see $(GLOBALS_BUILD)/$$variant.pnr.log"; fail=$$((fail + 1)); continue; fi; \
	  if python3 $(GLOBALS_CASES)/nine_clocks.py check --variant $$variant $(GLOBALS_BUILD)/$$variant.pnr.log; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "globals: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]
