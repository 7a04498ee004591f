DELAY_LINE_BUILD   := $(BUILD)/delay_line
DELAY_LINE_SOURCES := rtl/fpga/fib_delay_line.sv rtl/asic/lib/fib_delay_line_model.sv
DELAY_LINE_TB      := tests/unit/delay_line/tb_delay_line.sv

.PHONY: test-delay-line test-delay-line-planted

test: test-delay-line
CI_TEST_TARGETS += test-delay-line

# fpga build against the model under verilator and icarus, then the cell
# counts of synth_ecp5
test-delay-line: $(DELAY_LINE_SOURCES) $(DELAY_LINE_TB)
	@mkdir -p $(DELAY_LINE_BUILD)/icarus
	@verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal --Mdir $(DELAY_LINE_BUILD)/sim --top-module tb_delay_line \
	  $(DELAY_LINE_SOURCES) $(DELAY_LINE_TB) > $(DELAY_LINE_BUILD)/sim.log 2>&1 || echo "FAIL verilator build"
	@timeout 120 $(DELAY_LINE_BUILD)/sim/Vtb_delay_line > $(DELAY_LINE_BUILD)/verilator.log 2>&1; echo "$$? exit" >> $(DELAY_LINE_BUILD)/verilator.log
	@iverilog -g2012 -o $(DELAY_LINE_BUILD)/icarus/tb_delay_line.vvp -s tb_delay_line $(DELAY_LINE_SOURCES) $(DELAY_LINE_TB) \
	  > $(DELAY_LINE_BUILD)/icarus/build.log 2>&1 || echo "FAIL icarus build"
	@timeout 120 vvp -n $(DELAY_LINE_BUILD)/icarus/tb_delay_line.vvp > $(DELAY_LINE_BUILD)/icarus.log 2>&1; echo "$$? exit" >> $(DELAY_LINE_BUILD)/icarus.log
	@tests/unit/delay_line/check_mapping.sh $(DELAY_LINE_BUILD)/mapping rtl/fpga/fib_delay_line.sv > $(DELAY_LINE_BUILD)/mapping.log 2>&1
	@sed -n 's/^\(PASS\|FAIL\) /\1 verilator /p' $(DELAY_LINE_BUILD)/verilator.log
	@sed -n 's/^\(PASS\|FAIL\) /\1 icarus /p' $(DELAY_LINE_BUILD)/icarus.log
	@cat $(DELAY_LINE_BUILD)/mapping.log
	@cd $(DELAY_LINE_BUILD) && awk '/^PASS/ {passed++} /^FAIL/ {failed++} / exit$$/ && $$1 != 0 {failed++} \
	  /^[0-9]+ passed/ {summaries++} \
	  END {if (summaries != 2) failed++; if (FILENAME == "mapping.log" && FNR != 6) failed++; \
	  printf "%d passed, %d failed\n", passed, failed; exit failed != 0}' verilator.log icarus.log mapping.log

# the read one word early must make the testbench fail
DELAY_LINE_PLANT := s/pointer - ADDRESS_WIDTH'(DELAY)/pointer - ADDRESS_WIDTH'(DELAY) + 1'b1/

test-delay-line-planted:
	@mkdir -p $(DELAY_LINE_BUILD)/planted
	@sed "$(DELAY_LINE_PLANT)" rtl/fpga/fib_delay_line.sv > $(DELAY_LINE_BUILD)/planted/fib_delay_line.sv
	@if cmp -s rtl/fpga/fib_delay_line.sv $(DELAY_LINE_BUILD)/planted/fib_delay_line.sv; then echo "plant: no change"; exit 1; fi
	@verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal --Mdir $(DELAY_LINE_BUILD)/planted/sim --top-module tb_delay_line \
	  $(DELAY_LINE_BUILD)/planted/fib_delay_line.sv rtl/asic/lib/fib_delay_line_model.sv $(DELAY_LINE_TB) > $(DELAY_LINE_BUILD)/planted/build.log 2>&1
	@if timeout 120 $(DELAY_LINE_BUILD)/planted/sim/Vtb_delay_line > $(DELAY_LINE_BUILD)/planted/run.log 2>&1 \
	  && grep -q '^[0-9]* passed, 0 failed' $(DELAY_LINE_BUILD)/planted/run.log; then \
	  echo "plant: not caught"; exit 1; \
	else echo "plant: caught, $$(grep -E '^[0-9]+ passed' $(DELAY_LINE_BUILD)/planted/run.log)"; fi
