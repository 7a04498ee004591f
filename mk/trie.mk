TRIE_BUILD := $(BUILD)/trie
TRIE_PKG    := rtl/common/fib_pkg.sv rtl/asic/fib_trie_pkg.sv
TRIE_RTL    := rtl/asic/fib_secded_decoder.sv rtl/asic/fib_trie_step.sv rtl/asic/fib_trie_pipe.sv \
  rtl/asic/fib_node_bank.sv rtl/asic/fib_key_delay.sv
TRIE_CORE   := rtl/asic/fib_manager_pkg.sv rtl/asic/fib_manager_staging.sv rtl/asic/fib_manager_ecc.sv \
  rtl/asic/fib_update_manager.sv rtl/asic/fib_resolver.sv rtl/asic/fib_ecmp_pair_tables.sv \
  rtl/asic/fib_lookup_core.sv rtl/fpga/fib_delay_line.sv
TRIE_MODELS := rtl/asic/lib/fib_sram_2r1w_model.sv rtl/asic/lib/fib_sram_1r1w_model.sv tests/unit/trie/fib_mem_models.sv
TRIE_FPGA   := rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv rtl/fpga/fib_mem_2r1w.sv rtl/fpga/fib_mem_1r1w.sv
TRIE_BENCH  := tests/unit/trie/trie_pipe_test.sv
TRIE_SIM    := verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal

.PHONY: lint-trie test-trie test-trie-selfcheck test-trie-planted ooc-trie cost-trie

lint: lint-trie
test: test-trie
CI_TEST_TARGETS += test-trie test-trie-selfcheck

# asic view, with the macro models
lint-trie:
	@for top in fib_secded_decoder fib_trie_step fib_trie_pipe fib_node_bank fib_key_delay fib_lookup_core; do \
	  verilator --lint-only -Wall --quiet-stats --timescale 1ns/1ps scripts/lint/waivers.vlt tests/unit/trie/lint.vlt \
	    $(TRIE_PKG) $(TRIE_MODELS) $(TRIE_RTL) $(TRIE_CORE) --top-module $$top || exit 1; \
	  echo "lint pass  $$top"; \
	done

# both benches run on the macro models and on the fpga wrappers
$(TRIE_BUILD)/pipe_asic/Vtrie_pipe_test: $(TRIE_PKG) $(TRIE_MODELS) $(TRIE_RTL) $(TRIE_BENCH)
$(TRIE_BUILD)/pipe_fpga/Vtrie_pipe_test: $(TRIE_PKG) $(TRIE_FPGA) $(TRIE_RTL) $(TRIE_BENCH)
$(TRIE_BUILD)/core_asic/Vlookup_core_test: $(TRIE_PKG) $(TRIE_MODELS) $(TRIE_RTL) $(TRIE_CORE) tests/unit/trie/lookup_core_test.sv
$(TRIE_BUILD)/core_fpga/Vlookup_core_test: $(TRIE_PKG) $(TRIE_FPGA) $(TRIE_RTL) $(TRIE_CORE) tests/unit/trie/lookup_core_test.sv

define trie_sim
	@mkdir -p $(@D)
	$(TRIE_SIM) --top-module $(patsubst V%,%,$(notdir $@)) -Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
endef

$(TRIE_BUILD)/%/Vtrie_pipe_test:
	$(trie_sim)

$(TRIE_BUILD)/%/Vlookup_core_test:
	$(trie_sim)

TRIE_RUNS := pipe_asic/Vtrie_pipe_test pipe_fpga/Vtrie_pipe_test core_asic/Vlookup_core_test core_fpga/Vlookup_core_test

test-trie: $(addprefix $(TRIE_BUILD)/,$(TRIE_RUNS))
	@for run in $(TRIE_RUNS); do \
	  name=$$(dirname $$run); \
	  timeout 600 $(TRIE_BUILD)/$$run > $(TRIE_BUILD)/$$name.log 2>&1; \
	  echo "$$? exit" >> $(TRIE_BUILD)/$$name.log; \
	  sed -n 's/^\(PASS\|FAIL\) /\1 '$$name' /p' $(TRIE_BUILD)/$$name.log; \
	done
	@cd $(TRIE_BUILD) && awk '/^PASS/ {passed++} /^FAIL/ {failed++} / exit$$/ && $$1 != 0 {failed++} \
	  /^[0-9]+ passed/ {summaries++} \
	  END {if (summaries != 4) failed++; printf "%d passed, %d failed\n", passed, failed; exit failed != 0}' \
	  pipe_asic.log pipe_fpga.log core_asic.log core_fpga.log

# each bench must fail when it expects its boundary one cycle early
test-trie-selfcheck: $(TRIE_BUILD)/pipe_asic/Vtrie_pipe_test $(TRIE_BUILD)/core_asic/Vlookup_core_test
	@failed=0; \
	if timeout 300 $(TRIE_BUILD)/pipe_asic/Vtrie_pipe_test +walk_cycle=63 > $(TRIE_BUILD)/selfcheck_pipe.log 2>&1; then \
	  echo "FAIL pipe bench passes with the walk expected in cycle 63"; failed=$$((failed + 1)); \
	else echo "PASS pipe bench fails with the walk expected in cycle 63"; fi; \
	if timeout 600 $(TRIE_BUILD)/core_asic/Vlookup_core_test +latency=83 > $(TRIE_BUILD)/selfcheck_core.log 2>&1; then \
	  echo "FAIL core bench passes with results expected in cycle 83"; failed=$$((failed + 1)); \
	else echo "PASS core bench fails with results expected in cycle 83"; fi; \
	echo "$$((2 - failed)) passed, $$failed failed"; test $$failed -eq 0

# one pipe with its pair's node memories and delay line, out of context
TRIE_OOC      := $(TRIE_BUILD)/ooc
TRIE_OOC_SEED ?= 1
TRIE_OOC_READ := read_slang -D SYNTHESIS rtl/fpga/fib_ecp5_cells.sv $(TRIE_PKG) $(TRIE_FPGA) $(TRIE_RTL) \
  tests/unit/trie/fib_trie_ooc.sv --top fib_trie_ooc

ooc-trie:
	mkdir -p $(TRIE_OOC)
	yosys -q -l $(TRIE_OOC)/synth.log -p "$(TRIE_OOC_READ); synth_ecp5 -nowidelut -top fib_trie_ooc -json $(TRIE_OOC)/trie.json; \
	  tee -q -o $(TRIE_OOC)/stat.txt stat"
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed $(TRIE_OOC_SEED) \
	  --pre-pack tests/unit/trie/fib_trie_ooc_clocks.py --json $(TRIE_OOC)/trie.json \
	  --report $(TRIE_OOC)/report_$(TRIE_OOC_SEED).json -l $(TRIE_OOC)/pnr_$(TRIE_OOC_SEED).log > /dev/null 2>&1
	grep -E "Max frequency for clock" $(TRIE_OOC)/pnr_$(TRIE_OOC_SEED).log | tail -2

# decoder cost in context: the pipe synthesized with and without its fifteen decoders
cost-trie:
	mkdir -p $(TRIE_BUILD)/cost
	yosys -q -p "read_slang $(TRIE_PKG) $(TRIE_RTL) --top fib_trie_pipe; synth_ecp5 -top fib_trie_pipe; \
	  tee -q -o $(TRIE_BUILD)/cost/pipe.txt stat"
	yosys -q -p "read_slang $(TRIE_PKG) tests/unit/trie/fib_secded_bypass.sv \
	  $(filter-out rtl/asic/fib_secded_decoder.sv,$(TRIE_RTL)) --top fib_trie_pipe; synth_ecp5 -top fib_trie_pipe; \
	  tee -q -o $(TRIE_BUILD)/cost/bypass.txt stat"
	yosys -q -p "read_slang $(TRIE_PKG) rtl/asic/fib_secded_decoder.sv tests/unit/trie/fib_secded_cost.sv \
	  --top fib_secded_cost; synth_ecp5 -top fib_secded_cost; tee -q -o $(TRIE_BUILD)/cost/decoder.txt stat"
	@for run in pipe bypass decoder; do \
	  printf '%-8s' $$run; \
	  awk '$$2 ~ /^(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF)$$/ {printf " %s %s", $$2, $$1}' $(TRIE_BUILD)/cost/$$run.txt; \
	  echo; \
	done

# each planted fault must make the pipe bench fail, outside ci
test-trie-planted:
	@passed=0; failed=0; index=0; \
	while IFS='	' read -r file expression; do \
	  index=$$((index + 1)); dir=$(TRIE_BUILD)/planted/$$index; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(TRIE_PKG) $(TRIE_RTL) $$dir/; \
	  sed -i "$$expression" $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "FAIL plant $$index: no change in $$file"; failed=$$((failed + 1)); continue; fi; \
	  sources="$$dir/fib_pkg.sv $$dir/fib_trie_pkg.sv $(TRIE_MODELS) $(addprefix $$dir/,$(notdir $(TRIE_RTL))) $(TRIE_BENCH)"; \
	  if ! $(TRIE_SIM) --top-module trie_pipe_test -Mdir $$dir/sim $$sources > $$dir/build.log 2>&1; then \
	    echo "FAIL plant $$index: build failed"; failed=$$((failed + 1)); continue; fi; \
	  if timeout 300 $$dir/sim/Vtrie_pipe_test > $$dir/run.log 2>&1; then \
	    echo "FAIL plant $$index: not caught ($$file)"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS plant $$index caught: $$(grep -E '^[0-9]+ passed' $$dir/run.log) ($$file)"; passed=$$((passed + 1)); \
	  fi; \
	done < tests/cases/trie/plants.tsv; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
