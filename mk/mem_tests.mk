MEM_TESTS_BUILD := $(BUILD)/mem_tests
MEM_WRAPPERS := rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv rtl/fpga/fib_mem_2r1w.sv rtl/fpga/fib_mem_1r1w.sv
MEM_MODELS := rtl/asic/lib/fib_sram_2r1w_model.sv rtl/asic/lib/fib_sram_1r1w_model.sv
MEM_MUTANT_MODELS := tests/unit/mem/fib_sram_2r1w_mutant.sv rtl/asic/lib/fib_sram_1r1w_model.sv
MEM_BENCH := tests/unit/mem/mem_bench.sv tests/unit/mem/mem_tests.sv
MEM_CYCLES ?= 20000
MEM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mem_tests

.PHONY: test-mem test-mem-mutant

test: test-mem
CI_TEST_TARGETS += test-mem

$(MEM_TESTS_BUILD)/bench/mem_tests: $(MEM_WRAPPERS) $(MEM_MODELS) $(MEM_BENCH)
	$(MEM_VERILATOR) -Mdir $(MEM_TESTS_BUILD)/bench -o mem_tests $^

$(MEM_TESTS_BUILD)/icarus/mem_tests.vvp: $(MEM_WRAPPERS) $(MEM_MODELS) $(MEM_BENCH)
	mkdir -p $(MEM_TESTS_BUILD)/icarus
	iverilog -g2012 -s mem_tests -o $@ $^

$(MEM_TESTS_BUILD)/mutant/mem_tests: $(MEM_WRAPPERS) $(MEM_MUTANT_MODELS) $(MEM_BENCH)
	$(MEM_VERILATOR) -Mdir $(MEM_TESTS_BUILD)/mutant -o mem_tests $^

# the bench must fail the mutant model on the read that meets a write, in all five 2r1w sizes
test-mem-mutant:
	@mkdir -p $(MEM_TESTS_BUILD)
	@rm -f $(MEM_TESTS_BUILD)/mutant.log $(MEM_TESTS_BUILD)/mutant_run.txt
	@if $(MAKE) --no-print-directory $(MEM_TESTS_BUILD)/mutant/mem_tests > $(MEM_TESTS_BUILD)/mutant_build.txt 2>&1; then \
	  timeout 300 $(MEM_TESTS_BUILD)/mutant/mem_tests +cycles=$(MEM_CYCLES) > $(MEM_TESTS_BUILD)/mutant_run.txt 2>&1; \
	  caught=$$(grep -c '^FAIL 2r1w.*read meeting a write returns the old word' $(MEM_TESTS_BUILD)/mutant_run.txt); \
	  if [ "$$caught" -eq 5 ] && grep -q '^END ' $(MEM_TESTS_BUILD)/mutant_run.txt; then \
	    echo "PASS mutant model returning the new word on a collision is caught in $$caught of 5 sizes" > $(MEM_TESTS_BUILD)/mutant.log; \
	  else \
	    echo "FAIL mutant model returning the new word on a collision is caught in $$caught of 5 sizes" > $(MEM_TESTS_BUILD)/mutant.log; \
	  fi; \
	else \
	  echo "FAIL mutant bench does not build (see $(MEM_TESTS_BUILD)/mutant_build.txt)" > $(MEM_TESTS_BUILD)/mutant.log; \
	fi
	@echo "END mutant" >> $(MEM_TESTS_BUILD)/mutant.log
	@cat $(MEM_TESTS_BUILD)/mutant.log | grep -E '^(PASS|FAIL)'

test-mem: test-mem-mutant
	@rm -f $(MEM_TESTS_BUILD)/bench.log
	@if $(MAKE) --no-print-directory $(MEM_TESTS_BUILD)/bench/mem_tests > $(MEM_TESTS_BUILD)/bench_build.txt 2>&1; then \
	  start=$$(date +%s); \
	  timeout 300 $(MEM_TESTS_BUILD)/bench/mem_tests +cycles=$(MEM_CYCLES) > $(MEM_TESTS_BUILD)/bench.log 2>&1; \
	  grep -E '^(PASS|FAIL)|^     ' $(MEM_TESTS_BUILD)/bench.log; \
	  echo "mem bench: $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '%Error|error:' $(MEM_TESTS_BUILD)/bench_build.txt | head -20; \
	  echo "FAIL mem bench does not build (see $(MEM_TESTS_BUILD)/bench_build.txt)" > $(MEM_TESTS_BUILD)/bench.log; \
	fi
	@rm -f $(MEM_TESTS_BUILD)/icarus.log
	@if $(MAKE) --no-print-directory $(MEM_TESTS_BUILD)/icarus/mem_tests.vvp > $(MEM_TESTS_BUILD)/icarus_build.txt 2>&1; then \
	  start=$$(date +%s); \
	  timeout 600 vvp -n $(MEM_TESTS_BUILD)/icarus/mem_tests.vvp +cycles=$(MEM_CYCLES) 2>&1 | \
	    sed -E 's/^(PASS|FAIL) /\1 four-state /' > $(MEM_TESTS_BUILD)/icarus.log; \
	  grep -E '^(PASS|FAIL)' $(MEM_TESTS_BUILD)/icarus.log; \
	  echo "mem bench on icarus: $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "FAIL four-state mem bench does not build (see $(MEM_TESTS_BUILD)/icarus_build.txt)" > $(MEM_TESTS_BUILD)/icarus.log; \
	fi
	@sh tests/model/summarize.sh $(MEM_TESTS_BUILD)/bench.log $(MEM_TESTS_BUILD)/icarus.log $(MEM_TESTS_BUILD)/mutant.log
