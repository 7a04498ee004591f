TEST_UNIT_BUILD := $(BUILD)/test_unit

.PHONY: test-test-unit

# key generator, latency monitor and hit counters
TEST_UNIT_SOURCES := rtl/common/fib_pkg.sv rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv $(sort $(wildcard rtl/test/*.sv))
TEST_UNIT_WAIVERS := $(wildcard scripts/lint/waivers.vlt) rtl/fpga/fib_fpga.vlt rtl/test/fib_test.vlt
TEST_UNIT_BENCH := tests/unit/test_unit
TEST_UNIT_TESTS := key_generator_test latency_monitor_test hit_counters_test
TEST_UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style

test: test-test-unit
CI_TEST_TARGETS += test-test-unit

define test_unit_steps
  "build_$(1)=$(TEST_UNIT_VERILATOR) --top-module $(1) -Mdir $(TEST_UNIT_BUILD)/$(1) $(TEST_UNIT_SOURCES) $(TEST_UNIT_BENCH)/bus_driver.sv $(TEST_UNIT_BENCH)/$(1).sv" \
  "$(1)=$(TEST_UNIT_BUILD)/$(1)/V$(1) +latency_fault_ok" \
  "build_$(1)_icarus=iverilog -g2012 -o $(TEST_UNIT_BUILD)/icarus/$(1).vvp -s $(1) $(TEST_UNIT_SOURCES) $(TEST_UNIT_BENCH)/bus_driver.sv $(TEST_UNIT_BENCH)/$(1).sv" \
  "$(1)_icarus=vvp -n $(TEST_UNIT_BUILD)/icarus/$(1).vvp +latency_fault_ok"
endef

test-test-unit:
	@mkdir -p $(TEST_UNIT_BUILD)/icarus
	@python3 tests/unit/fpga/run_suite.py --log $(TEST_UNIT_BUILD)/test-test-unit.log \
	  "lint=python3 tests/unit/fpga/lint.py $(TEST_UNIT_WAIVERS) -- $(TEST_UNIT_SOURCES)" \
	  $(foreach test,$(TEST_UNIT_TESTS),$(call test_unit_steps,$(test))) \
	  "unit_checks=python3 $(TEST_UNIT_BENCH)/unit_checks.py $(TEST_UNIT_BUILD) $(TEST_UNIT_SOURCES)" \
	  "mutants=python3 $(TEST_UNIT_BENCH)/mutants.py $(TEST_UNIT_BUILD)/mutants"
