IO_BUILD := $(BUILD)/io
IO_CASES := tests/cases/io

# the bridge and the rgmii receivers as the top level builds them, on the
# top level's pins, for a check of the packed i/o cells
IO_HARNESS_RTL := rtl/fpga/fib_ecp5_cells.sv rtl/common/fib_pkg.sv rtl/host/fib_host_pkg.sv \
  rtl/port/fib_port_pkg.sv rtl/fpga/fib_io_in.sv rtl/fpga/fib_io_out.sv rtl/fpga/fib_io_inout.sv \
  rtl/fpga/fib_ddr_input.sv rtl/host/fib_usb_fifo_port.sv rtl/port/fib_rgmii_rx.sv $(IO_CASES)/io_harness.sv
IO_HARNESS_PORTS := usb_[a-z_]+(\[[0-9]+\])?|rgmii_rxc\[[0-3]\]|rgmii_rx_ctl\[[0-3]\]|rgmii_rxd\[[0-9]+\]|reset_n

.PHONY: test-io

CI_TEST_TARGETS += test-io

$(IO_BUILD)/harness.lpf: constraints/fib_top.lpf $(IO_CASES)/io_harness.lpf
	@mkdir -p $(@D)
	grep -E '"($(IO_HARNESS_PORTS))"' constraints/fib_top.lpf | cat - $(IO_CASES)/io_harness.lpf > $@

$(IO_BUILD)/harness.json: $(IO_HARNESS_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(IO_BUILD)/harness_synth.log -p "read_slang $(IO_HARNESS_RTL) --top io_harness; \
	  synth_ecp5 -top io_harness -json $@"

$(IO_BUILD)/packed.json: $(IO_BUILD)/harness.json $(IO_BUILD)/harness.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(IO_BUILD)/harness.lpf \
	  --pack-only --write $@ -l $(IO_BUILD)/harness_pack.log > /dev/null 2>&1

# every margin of the budget table against the committed figures of the
# routed run, a table with a negative margin that must fail, the written
# routed runs, the packed i/o cells against the table, and a wrong tap count
# that must fail
test-io:
	@mkdir -p $(IO_BUILD); passed=0; failed=0; \
	python3 scripts/io/check_budgets.py $(IO_CASES)/budgets.json --routed $(IO_CASES)/routed_figures.json \
	  > $(IO_BUILD)/budgets.txt; status=$$?; \
	cat $(IO_BUILD)/budgets.txt; \
	margins=$$(grep -c ' ok$$' $(IO_BUILD)/budgets.txt); negative=$$(grep -c ' NEGATIVE$$' $(IO_BUILD)/budgets.txt); \
	passed=$$((passed + margins)); failed=$$((failed + negative)); \
	if [ $$status -ne 0 ] && [ $$negative -eq 0 ]; then failed=$$((failed + 1)); fi; \
	python3 scripts/io/run_routed_cases.py --cases $(IO_CASES)/routed/cases.txt --build $(IO_BUILD)/routed_cases \
	  > $(IO_BUILD)/routed_cases.txt; \
	cat $(IO_BUILD)/routed_cases.txt; \
	passed=$$((passed + $$(grep -c '^pass ' $(IO_BUILD)/routed_cases.txt))); \
	failed=$$((failed + $$(grep -c '^FAIL ' $(IO_BUILD)/routed_cases.txt))); \
	grep -q '^routed cases: [0-9]* passed' $(IO_BUILD)/routed_cases.txt || failed=$$((failed + 1)); \
	python3 scripts/io/check_budgets.py $(IO_CASES)/negative_margin.json > $(IO_BUILD)/negative_margin.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q ' NEGATIVE$$' $(IO_BUILD)/negative_margin.txt; then \
	  passed=$$((passed + 1)); echo "pass negative_margin.json fails: $$(grep NEGATIVE $(IO_BUILD)/negative_margin.txt)"; \
	else failed=$$((failed + 1)); echo "FAIL negative_margin.json gave exit $$status"; cat $(IO_BUILD)/negative_margin.txt; fi; \
	if $(MAKE) --no-print-directory $(IO_BUILD)/packed.json > $(IO_BUILD)/harness.log 2>&1; then \
	  python3 scripts/io/check_packing.py $(IO_BUILD)/packed.json $(IO_CASES)/budgets.json > $(IO_BUILD)/packing.txt; \
	  cat $(IO_BUILD)/packing.txt; \
	  passed=$$((passed + $$(grep -c '^pass ' $(IO_BUILD)/packing.txt))); \
	  failed=$$((failed + $$(grep -c '^FAIL ' $(IO_BUILD)/packing.txt))); \
	  grep -q '^check_packing: [0-9]* of' $(IO_BUILD)/packing.txt || failed=$$((failed + 1)); \
	  python3 scripts/io/check_packing.py $(IO_BUILD)/packed.json $(IO_CASES)/packing_mismatch.json \
	    > $(IO_BUILD)/packing_mismatch.txt; status=$$?; \
	  if [ $$status -eq 1 ]; then passed=$$((passed + 1)); echo "pass packing_mismatch.json fails"; \
	  else failed=$$((failed + 1)); echo "FAIL packing_mismatch.json gave exit $$status"; fi; \
	else \
	  failed=$$((failed + 2)); echo "FAIL harness did not build or pack"; tail -20 $(IO_BUILD)/harness.log; \
	fi; \
	echo "io: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the same pin check on the whole design as synthesized for the flow, outside ci
.PHONY: io-top-check

io-top-check: $(FLOW)/fib_top.json
	@mkdir -p $(IO_BUILD)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf constraints/fib_top.lpf \
	  --pack-only --write $(IO_BUILD)/top_packed.json -l $(IO_BUILD)/top_pack.log > /dev/null 2>&1
	python3 scripts/io/check_packing.py $(IO_BUILD)/top_packed.json $(IO_CASES)/budgets.json

# figures of a routed run against the budget, outside ci. IO_RUN holds the
# nextpnr outputs and the clock insertion delays of the route stage
IO_RUN        ?= $(FLOW)
IO_ROUTED_OUT ?= $(IO_BUILD)/routed/$(notdir $(abspath $(IO_RUN)))

.PHONY: io-routed

io-routed:
	@mkdir -p $(IO_ROUTED_OUT)
	@python3 scripts/io/routed_figures.py $(IO_RUN) --output $(IO_ROUTED_OUT)/routed_figures.json \
	  > $(IO_ROUTED_OUT)/figures.txt; status=$$?; cat $(IO_ROUTED_OUT)/figures.txt; exit $$status
	@python3 scripts/io/check_budgets.py $(IO_CASES)/budgets.json --routed $(IO_ROUTED_OUT)/routed_figures.json \
	  > $(IO_ROUTED_OUT)/budgets.txt; status=$$?; cat $(IO_ROUTED_OUT)/budgets.txt; exit $$status
