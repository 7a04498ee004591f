SDRAM_BUILD := $(BUILD)/sdram

SDRAM_CELLS := rtl/fpga/fib_synchronizer.sv rtl/fpga/fib_reset_synchronizer.sv rtl/fpga/fib_async_fifo.sv \
               rtl/fpga/fib_io_out.sv rtl/fpga/fib_io_inout.sv rtl/fpga/fib_ddr_output.sv rtl/fpga/fib_global_buffer.sv
SDRAM_RTL   := rtl/common/fib_pkg.sv rtl/sdram/fib_sdram_pkg.sv $(SDRAM_CELLS) \
               $(filter-out rtl/sdram/fib_sdram_pkg.sv,$(sort $(wildcard rtl/sdram/*.sv)))
SDRAM_TOPS  := fib_sdram_subsystem fib_sdram_controller fib_capture_intake fib_replay_reader fib_sdram_registers
SDRAM_TB    := tests/unit/sdram/sdram_device.sv tests/unit/sdram/fib_sdram_tb.sv
SDRAM_SIM   := verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
               --top-module fib_sdram_tb

# planted copies of unit files, each built in place of its original
SDRAM_PLANTS  := tests/cases/sdram
sdram_planted = $(filter-out rtl/sdram/$(1),$(SDRAM_RTL)) $(SDRAM_PLANTS)/$(2)

# lint, each module of the unit as its own top
.PHONY: lint-sdram
lint: lint-sdram

lint-sdram:
	@for top in $(SDRAM_TOPS); do \
	  verilator --lint-only -Wall --quiet-stats --timescale 1ns/1ps --top-module $$top scripts/lint/waivers.vlt \
	    rtl/fpga/fib_fpga.vlt $(SDRAM_RTL) || exit 1; \
	  echo "lint pass  $$top"; \
	done

# unit testbench, the nominal pin delays and the four corners of the budget
$(SDRAM_BUILD)/sim/Vfib_sdram_tb: $(SDRAM_RTL) $(SDRAM_TB) mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_SIM) --Mdir $(@D) $(SDRAM_RTL) $(SDRAM_TB) > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; echo "0 passed, 1 failed"; exit 1; }

.PHONY: test-sdram test-sdram-corners test-sdram-plant
test: test-sdram test-sdram-corners test-sdram-plant
CI_TEST_TARGETS += test-sdram test-sdram-corners test-sdram-plant

test-sdram: $(SDRAM_BUILD)/sim/Vfib_sdram_tb
	@$< +keys=20000 > $(SDRAM_BUILD)/test_sdram.log 2>&1; status=$$?; \
	 grep -v -E '^(- |\[)' $(SDRAM_BUILD)/test_sdram.log; \
	 if [ $$status -ne 0 ] && ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $(SDRAM_BUILD)/test_sdram.log; then \
	   echo "0 passed, 1 failed"; fi; \
	 exit $$status

test-sdram-corners: $(SDRAM_BUILD)/sim/Vfib_sdram_tb
	@for corner in command_setup command_hold read_setup read_hold; do \
	  if $< +keys=300 +corner=$$corner > $(SDRAM_BUILD)/corner_$$corner.log 2>&1; then \
	    echo "pass  corner $$corner: $$(grep -E '^[0-9]+ passed' $(SDRAM_BUILD)/corner_$$corner.log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  corner $$corner: $$(grep -E '^FAIL' $(SDRAM_BUILD)/corner_$$corner.log | head -3 | tr '\n' ' ')"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	test -z "$$failed"

# The whole capture ring filled and wrapped at the port rate, with replay of
# the whole key region beside it, outside ci. The planted copy that wraps one
# record early runs beside it and must fail a wrap check.
$(SDRAM_BUILD)/plant_short_ring/Vfib_sdram_tb: $(call sdram_planted,fib_capture_intake.sv,fib_capture_intake_short_ring.sv) \
                                               $(SDRAM_TB)
	@mkdir -p $(@D)
	$(SDRAM_SIM) --Mdir $(@D) $(filter %.sv,$^) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

.PHONY: test-sdram-wrap

test-sdram-wrap: $(SDRAM_BUILD)/sim/Vfib_sdram_tb $(SDRAM_BUILD)/plant_short_ring/Vfib_sdram_tb
	@$(SDRAM_BUILD)/plant_short_ring/Vfib_sdram_tb +wrap +keys=524288 > $(SDRAM_BUILD)/wrap_plant.log 2>&1 & plant=$$!; \
	 $(SDRAM_BUILD)/sim/Vfib_sdram_tb +wrap +keys=524288 > $(SDRAM_BUILD)/wrap.log 2>&1; status=$$?; \
	 wait $$plant; plant_status=$$?; \
	 grep -v -E '^(- |\[)' $(SDRAM_BUILD)/wrap.log; \
	 if [ $$status -eq 0 ] && grep -q -E '^[0-9]+ passed, 0 failed$$' $(SDRAM_BUILD)/wrap.log \
	    && grep -q -E '^pass  wrap_ring ' $(SDRAM_BUILD)/wrap.log; then passed=1; \
	 else echo "FAIL  wrap run, see $(SDRAM_BUILD)/wrap.log"; failed=1; fi; \
	 if [ $$plant_status -ne 0 ] && grep -q -E '^FAIL  wrap_' $(SDRAM_BUILD)/wrap_plant.log; then \
	   echo "pass  planted short ring caught: $$(grep -m 1 -E '^FAIL  wrap_' $(SDRAM_BUILD)/wrap_plant.log | cut -c 7-120)"; \
	   passed=$$((passed + 1)); \
	 else echo "FAIL  planted short ring not caught, see $(SDRAM_BUILD)/wrap_plant.log"; failed=$$((failed + 1)); fi; \
	 echo "$${passed:-0} passed, $${failed:-0} failed"; \
	 test -z "$$failed"

# The top-level testbench's sdram model watching the unit's pins through the
# bench's resets, for the unit and for planted fault 9, outside ci. The unit
# must pass and the planted copy must fail that model's check.
$(SDRAM_BUILD)/top_model/Vfib_sdram_tb: $(SDRAM_RTL) $(SDRAM_TB) tb/sdram_model.sv mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_SIM) +define+TOP_LEVEL_MODEL --Mdir $(@D) $(filter %.sv,$^) > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

$(SDRAM_BUILD)/top_model_late_reset/Vfib_sdram_tb: \
    $(call sdram_planted,fib_sdram_subsystem.sv,fib_sdram_subsystem_late_reset.sv) $(SDRAM_TB) tb/sdram_model.sv mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_SIM) +define+TOP_LEVEL_MODEL --Mdir $(@D) $(filter %.sv,$^) > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

.PHONY: test-sdram-top-model

test-sdram-top-model: $(SDRAM_BUILD)/top_model/Vfib_sdram_tb $(SDRAM_BUILD)/top_model_late_reset/Vfib_sdram_tb
	@for run in top_model top_model_late_reset; do \
	  $(SDRAM_BUILD)/$$run/Vfib_sdram_tb +keys=300 > $(SDRAM_BUILD)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -E '^[0-9]+ passed' $(SDRAM_BUILD)/$$run.log)"; \
	  grep -E '^(pass|FAIL)  (top_level_model|restart|reset_refresh|reset_traffic) ' $(SDRAM_BUILD)/$$run.log; \
	done; \
	if grep -q -E '^[0-9]+ passed, 0 failed$$' $(SDRAM_BUILD)/top_model.log \
	   && grep -q -E '^pass  top_level_model ' $(SDRAM_BUILD)/top_model.log; then passed=1; else failed=1; fi; \
	if grep -q -E '^FAIL  top_level_model ' $(SDRAM_BUILD)/top_model_late_reset.log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	test -z "$$failed"

# Resets between an ACTIVE and its access with auto precharge, under capture
# and replay, seen by the unit's device model and by the top-level testbench's
# model: four short sdram resets, then the sdram, core and board resets held
# 150 us and an sdram reset written again for 120 us. Every bank must still be
# closed within tRAS (max).
.PHONY: test-sdram-open-bank
test: test-sdram-open-bank
CI_TEST_TARGETS += test-sdram-open-bank

test-sdram-open-bank: $(SDRAM_BUILD)/sim/Vfib_sdram_tb $(SDRAM_BUILD)/top_model/Vfib_sdram_tb
	@for run in sim top_model; do \
	  $(SDRAM_BUILD)/$$run/Vfib_sdram_tb +keys=300 +open_bank > $(SDRAM_BUILD)/open_bank_$$run.log 2>&1; \
	  grep -v -E '^\[' $(SDRAM_BUILD)/open_bank_$$run.log | sed "s/^/$$run: /"; \
	  if grep -q -E '^[0-9]+ passed, 0 failed$$' $(SDRAM_BUILD)/open_bank_$$run.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	test -z "$$failed"

# short four-state run in icarus, no unknown control output after reset
SDRAM_X := $(SDRAM_BUILD)/x/fib_sdram_x_tb.vvp

$(SDRAM_X): $(SDRAM_RTL) tests/unit/sdram/fib_sdram_x_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s fib_sdram_x_tb $(SDRAM_RTL) tests/unit/sdram/fib_sdram_x_tb.sv \
	  2>&1 | { grep -v 'sorry: constant selects' || true; }

.PHONY: test-sdram-x
test: test-sdram-x
CI_TEST_TARGETS += test-sdram-x

test-sdram-x: $(SDRAM_X)
	vvp -N $<

# each planted fault must make a bench fail: 1 read window 3 ns late,
# 2 commands 5 ns late at the device, 3 a capture record corrupted in the
# device, 4 refresh every 8.0 us, 5 a 50 us power-up wait, 6 unknown values
# checked before reset, 7 the sdram reset not reaching the unit, 8 replay keys
# spaced from the key taken (must fail replay_rate), 9 the sdram reset reaching
# the command side through two flip-flops (must fail restart), 10 a lone
# ACTIVE forced on the pins of an idle unit (must fail open_bank), 11 the same
# seen by the top-level testbench's model (must fail its open_bank), 12 the
# copy of fault 9 under the held resets (must fail open_bank_held), 13 the
# same seen by the top-level testbench's model
$(SDRAM_BUILD)/plant_spacing/Vfib_sdram_tb: $(call sdram_planted,fib_replay_reader.sv,fib_replay_reader_spacing.sv) $(SDRAM_TB)
	@mkdir -p $(@D)
	$(SDRAM_SIM) --Mdir $(@D) $(filter %.sv,$^) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

$(SDRAM_BUILD)/plant_late_reset/Vfib_sdram_tb: $(call sdram_planted,fib_sdram_subsystem.sv,fib_sdram_subsystem_late_reset.sv) $(SDRAM_TB)
	@mkdir -p $(@D)
	$(SDRAM_SIM) --Mdir $(@D) $(filter %.sv,$^) > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

$(SDRAM_BUILD)/plant_refresh/Vfib_sdram_tb: $(SDRAM_RTL) $(SDRAM_TB) mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_SIM) -GREFRESH_INTERVAL=800 --Mdir $(@D) $(SDRAM_RTL) $(SDRAM_TB) > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

$(SDRAM_BUILD)/plant_init/Vfib_sdram_tb: $(SDRAM_RTL) $(SDRAM_TB) mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_SIM) -GINIT_WAIT=5000 --Mdir $(@D) $(SDRAM_RTL) $(SDRAM_TB) > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

test-sdram-plant: $(SDRAM_BUILD)/sim/Vfib_sdram_tb $(SDRAM_BUILD)/plant_refresh/Vfib_sdram_tb \
                  $(SDRAM_BUILD)/plant_init/Vfib_sdram_tb $(SDRAM_X) $(SDRAM_BUILD)/plant_spacing/Vfib_sdram_tb \
                  $(SDRAM_BUILD)/plant_late_reset/Vfib_sdram_tb $(SDRAM_BUILD)/top_model/Vfib_sdram_tb \
                  $(SDRAM_BUILD)/top_model_late_reset/Vfib_sdram_tb
	@for plant in 1 2 3 4 5 6 7 8 9 10 11 12 13; do \
	  want='^FAIL'; \
	  case $$plant in \
	    4) run="$(SDRAM_BUILD)/plant_refresh/Vfib_sdram_tb +keys=300";; \
	    5) run="$(SDRAM_BUILD)/plant_init/Vfib_sdram_tb +keys=300";; \
	    6) run="vvp -N $(SDRAM_X) +early";; \
	    8) run="$(SDRAM_BUILD)/plant_spacing/Vfib_sdram_tb +keys=300"; want='^FAIL  replay_rate ';; \
	    9) run="$(SDRAM_BUILD)/plant_late_reset/Vfib_sdram_tb +keys=300"; want='^FAIL  restart ';; \
	    10) run="$(SDRAM_BUILD)/sim/Vfib_sdram_tb +keys=300 +open_bank +plant=10"; want='^FAIL  open_bank ';; \
	    11) run="$(SDRAM_BUILD)/top_model/Vfib_sdram_tb +keys=300 +open_bank +plant=10"; \
	        want='^FAIL  open_bank +top-level model';; \
	    12) run="$(SDRAM_BUILD)/plant_late_reset/Vfib_sdram_tb +keys=300 +open_bank"; \
	        want='^FAIL  open_bank_held +[a-z ]+ reset held [0-9]+ us: [0-9]+ banks open past 100 us';; \
	    13) run="$(SDRAM_BUILD)/top_model_late_reset/Vfib_sdram_tb +keys=300 +open_bank"; \
	        want='^FAIL  open_bank_held +[a-z ]+ reset held [0-9]+ us: top-level model';; \
	    *) run="$(SDRAM_BUILD)/sim/Vfib_sdram_tb +keys=300 +plant=$$plant";; \
	  esac; \
	  if $$run > $(SDRAM_BUILD)/plant_$$plant.log 2>&1; then \
	    echo "FAIL  plant $$plant not caught"; failed=$$((failed + 1)); \
	  elif grep -q -E "$$want" $(SDRAM_BUILD)/plant_$$plant.log; then \
	    echo "pass  plant $$plant caught: $$(grep -c -E '^FAIL' $(SDRAM_BUILD)/plant_$$plant.log) checks failed, first" \
	      "$$(grep -m 1 -E '^FAIL' $(SDRAM_BUILD)/plant_$$plant.log | cut -c 7-80)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  plant $$plant stopped the bench without failing $$want"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	test -z "$$failed"

# out of context with the flow's synthesis options, clk_sdram and clk_core2x
# at 133 MHz and clk at 67 MHz. The i/o registers and the clock forwarding
# need pads, so this run replaces the three i/o wrappers with fabric
# flip-flops that keep their registers, and the data pins read back their
# own output. nextpnr cannot route a DCCA out of context (router1 stops on an
# assertion, router2 fails the arc from the global to a slice's LSR), so the
# command reset's global buffer is a plain net here and its fan-out is timed
# in general routing.
SDRAM_OOC      := $(SDRAM_BUILD)/ooc
SDRAM_OOC_SEED ?= 1
SDRAM_OOC_SDC  ?= tests/unit/sdram/fib_sdram_ooc.sdc

define sdram_io_out_stand_in
module fib_io_out #(parameter int WIDTH = 1, parameter logic [WIDTH-1:0] RESET_VALUE = '0) (
  input logic clk, input logic rst_n, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] pad);
  always_ff @(posedge clk or negedge rst_n) if (!rst_n) pad <= RESET_VALUE; else pad <= d;
endmodule
endef

define sdram_io_inout_stand_in
module fib_io_inout #(parameter int WIDTH = 1) (
  input logic clk, input logic rst_n, inout wire [WIDTH-1:0] pad, input logic [WIDTH-1:0] d, input logic oe,
  output logic [WIDTH-1:0] q);
  logic [WIDTH-1:0] out_word;
  logic [WIDTH-1:0] release_pad;
  always_ff @(posedge clk) out_word <= d;
  always_ff @(posedge clk or negedge rst_n) if (!rst_n) release_pad <= '1; else release_pad <= {WIDTH{~oe}};
  always_ff @(posedge clk) q <= pad;
  assign pad = out_word ^ release_pad;
endmodule
endef

define sdram_global_buffer_stand_in
module fib_global_buffer (input logic in, output logic out);
  assign out = in;
endmodule
endef

define sdram_ddr_output_stand_in
module fib_ddr_output #(parameter int WIDTH = 1) (
  input logic clk, input logic [WIDTH-1:0] data_rise, input logic [WIDTH-1:0] data_fall,
  output logic [WIDTH-1:0] pad);
  always_ff @(posedge clk) pad <= data_rise ^ data_fall;
endmodule
endef

SDRAM_STAND_INS := $(SDRAM_BUILD)/stand_in/fib_io_out.sv $(SDRAM_BUILD)/stand_in/fib_io_inout.sv \
                   $(SDRAM_BUILD)/stand_in/fib_ddr_output.sv $(SDRAM_BUILD)/stand_in/fib_global_buffer.sv
SDRAM_OOC_RTL   := rtl/fpga/fib_ecp5_cells.sv \
                   $(filter-out rtl/fpga/fib_io_% rtl/fpga/fib_ddr_% rtl/fpga/fib_global_buffer.sv,$(SDRAM_RTL)) \
                   $(SDRAM_STAND_INS)

$(SDRAM_BUILD)/stand_in:
	mkdir -p $@

$(SDRAM_BUILD)/stand_in/fib_io_out.sv: mk/sdram.mk | $(SDRAM_BUILD)/stand_in
	$(file > $@,$(sdram_io_out_stand_in))

$(SDRAM_BUILD)/stand_in/fib_io_inout.sv: mk/sdram.mk | $(SDRAM_BUILD)/stand_in
	$(file > $@,$(sdram_io_inout_stand_in))

$(SDRAM_BUILD)/stand_in/fib_ddr_output.sv: mk/sdram.mk | $(SDRAM_BUILD)/stand_in
	$(file > $@,$(sdram_ddr_output_stand_in))

$(SDRAM_BUILD)/stand_in/fib_global_buffer.sv: mk/sdram.mk | $(SDRAM_BUILD)/stand_in
	$(file > $@,$(sdram_global_buffer_stand_in))

$(SDRAM_OOC)/fib_sdram_subsystem.json: $(SDRAM_OOC_RTL) mk/sdram.mk
	@mkdir -p $(@D)
	yosys -q -l $(SDRAM_OOC)/yosys.log -p "read_slang -D SYNTHESIS $(SDRAM_OOC_RTL) --top fib_sdram_subsystem; \
	  synth_ecp5 -nowidelut -top fib_sdram_subsystem -json $@; tee -q -o $(SDRAM_OOC)/stat.txt stat"

# the controller alone, its ports untimed, to separate it from the fifos
$(SDRAM_OOC)/fib_sdram_controller.json: rtl/common/fib_pkg.sv rtl/sdram/fib_sdram_pkg.sv rtl/sdram/fib_sdram_controller.sv \
                                       mk/sdram.mk
	@mkdir -p $(@D)
	yosys -q -l $(SDRAM_OOC)/yosys_controller.log -p "read_slang -D SYNTHESIS $(filter %.sv,$^) --top fib_sdram_controller; \
	  synth_ecp5 -nowidelut -top fib_sdram_controller -json $@; tee -q -o $(SDRAM_OOC)/stat_controller.txt stat"

.PHONY: ooc-sdram

ooc-sdram: $(SDRAM_OOC)/fib_sdram_subsystem.json $(SDRAM_OOC)/fib_sdram_controller.json
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(SDRAM_OOC_SEED) \
	  --json $(SDRAM_OOC)/fib_sdram_subsystem.json --sdc $(SDRAM_OOC_SDC) \
	  --report $(SDRAM_OOC)/report_$(SDRAM_OOC_SEED).json --log $(SDRAM_OOC)/nextpnr_$(SDRAM_OOC_SEED).log > /dev/null 2>&1
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(SDRAM_OOC_SEED) \
	  --json $(SDRAM_OOC)/fib_sdram_controller.json --sdc tests/unit/sdram/fib_sdram_controller_ooc.sdc \
	  --log $(SDRAM_OOC)/nextpnr_controller_$(SDRAM_OOC_SEED).log > /dev/null 2>&1
	@{ grep -E 'Max frequency' $(SDRAM_OOC)/nextpnr_$(SDRAM_OOC_SEED).log | tail -n 2; \
	   grep -E 'Max frequency' $(SDRAM_OOC)/nextpnr_controller_$(SDRAM_OOC_SEED).log | tail -n 1; \
	   grep -h -E '^ERROR' $(SDRAM_OOC)/nextpnr_$(SDRAM_OOC_SEED).log \
	     $(SDRAM_OOC)/nextpnr_controller_$(SDRAM_OOC_SEED).log || true; } > $(SDRAM_OOC)/summary_$(SDRAM_OOC_SEED).txt
	@cat $(SDRAM_OOC)/summary_$(SDRAM_OOC_SEED).txt
	@test $$(grep -c 'PASS at' $(SDRAM_OOC)/summary_$(SDRAM_OOC_SEED).txt) -eq 3

# line coverage of rtl/sdram by the unit testbench, outside ci
.PHONY: coverage-sdram

coverage-sdram: $(SDRAM_RTL) $(SDRAM_TB)
	@mkdir -p $(SDRAM_BUILD)/coverage
	$(SDRAM_SIM) --coverage-line --Mdir $(SDRAM_BUILD)/coverage $(SDRAM_RTL) $(SDRAM_TB) > $(SDRAM_BUILD)/coverage/build.log 2>&1
	cd $(SDRAM_BUILD)/coverage && ./Vfib_sdram_tb +keys=1000 > run.log
	verilator_coverage --annotate $(SDRAM_BUILD)/coverage/annotated $(SDRAM_BUILD)/coverage/coverage.dat > /dev/null
	@cd $(SDRAM_BUILD)/coverage/annotated && for file in $(notdir $(filter rtl/sdram/%,$(SDRAM_RTL))); do \
	  [ -f $$file ] || continue; \
	  lines=$$(grep -c -E '^[ %][0-9]{6}' $$file); missed=$$(grep -c -E '^%0{6}' $$file); \
	  echo "$$file: $$((lines - missed)) of $$lines lines run"; \
	  all=$$((all + lines)); miss=$$((miss + missed)); \
	done; \
	echo "rtl/sdram: $$((all - miss)) of $$all lines run"

# the unit packed alone with the real i/o cells against the pins of the
# constraints: every pin register must be in its i/o cell, as the budget assumes
SDRAM_PACK := $(SDRAM_BUILD)/pack

$(SDRAM_PACK)/fib_sdram_subsystem.json: rtl/fpga/fib_ecp5_cells.sv $(SDRAM_RTL) mk/sdram.mk
	@mkdir -p $(@D)
	yosys -q -l $(SDRAM_PACK)/yosys.log -p "read_slang -D SYNTHESIS $(filter %.sv,$^) --top fib_sdram_subsystem; \
	  synth_ecp5 -nowidelut -top fib_sdram_subsystem -json $@"

$(SDRAM_PACK)/sdram.lpf: constraints/fib_top.lpf
	@mkdir -p $(@D)
	grep -E '"sdram_' $< > $@

.PHONY: test-sdram-pack
test: test-sdram-pack
CI_TEST_TARGETS += test-sdram-pack

test-sdram-pack: $(SDRAM_PACK)/fib_sdram_subsystem.json $(SDRAM_PACK)/sdram.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(SDRAM_PACK)/sdram.lpf \
	  --lpf-allow-unconstrained --pack-only --write $(SDRAM_PACK)/packed.json --log $(SDRAM_PACK)/pack.log > /dev/null 2>&1 \
	  || { echo "FAIL  nextpnr could not pack the unit, see $(SDRAM_PACK)/pack.log"; echo "0 passed, 1 failed"; exit 1; }
	python3 tests/unit/sdram/check_iologic.py $(SDRAM_PACK)/packed.json
