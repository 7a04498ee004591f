MUTATE_BUILD := $(BUILD)/mutate
MUTATE_TABLE := tests/cases/mutants/table.tsv
MUTATE_JOBS  ?= 3
MUTATE_SEED  ?= 1

.PHONY: test-mutate mutate-draw

test: test-mutate
CI_TEST_TARGETS += test-mutate

# each unit bench is built with the C++ unoptimized, which more than halves
# its build time; the port bench runs long enough to keep -O1. The resolver
# bench gives 165 MB of C++ (the reference model's functions are inlined at
# every call), 458 s of compile on one core, so each build compiles on
# MUTATE_BUILD_JOBS cores. A build gets 1,200 s and a run 600 s: the port
# build passed 600 s in CI beside place and route
MUTATE_BUILD_JOBS   ?= 4
MUTATE_VERILATOR    := verilator --binary --timing -j $(MUTATE_BUILD_JOBS) -Wno-fatal -MAKEFLAGS OPT_FAST=-O0 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
MUTATE_VERILATOR_O1 := verilator --binary --timing -j $(MUTATE_BUILD_JOBS) -Wno-fatal -MAKEFLAGS OPT_FAST=-O1 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1

define MUTATE_NEWLINE


endef

# icarus steps: check, benches, sources, bench folder, run arguments
mutate_icarus = $(foreach bench,$(2),$(1) build iverilog -g2012 -o {dir}/$(bench).vvp -s $(bench) $(3) $(4)/$(bench).sv$(MUTATE_NEWLINE)$(1) run vvp -n {dir}/$(bench).vvp $(5)$(MUTATE_NEWLINE))

# one check for each group of the table, read by the runner: the source
# lists are the unit tests' own
define mutate_checks
resolver build $(MUTATE_VERILATOR) --timescale 1ns/1ps --top-module tb_resolver --Mdir {dir} $(RESOLVER_PKG) $(RESOLVER_MACROS) $(RESOLVER_RTL) $(RESOLVER_TB)
resolver run {dir}/Vtb_resolver +seed=$(RESOLVER_SEED)
resolver pass ^[0-9]+ passed, 0 failed$$
port build $(MUTATE_VERILATOR_O1) --no-sched-zero-delay --timescale 1ps/1ps --top-module fib_ports_tb --Mdir {dir} rtl/port/fib_port.vlt $(PORT_CELLS) $(PORT_RTL) $(PORT_TB)
port run {dir}/Vfib_ports_tb
port pass ^[0-9]+ passed, 0 failed$$
trie build $(MUTATE_VERILATOR) --timescale 1ns/1ps --top-module trie_pipe_test -Mdir {dir} $(TRIE_PKG) $(TRIE_MODELS) $(TRIE_RTL) $(TRIE_BENCH)
trie run {dir}/Vtrie_pipe_test
trie pass ^[0-9]+ passed, 0 failed$$
manager build $(MUTATE_VERILATOR) --timescale 1ns/1ps --top-module manager_test -Mdir {dir} $(MANAGER_PKG) $(MANAGER_ASIC) $(MANAGER_RTL) $(MANAGER_BENCH)
manager run {dir}/Vmanager_test +seed=$(MANAGER_SEED)
manager pass ^[0-9]+ passed, 0 failed$$
sdram build $(MUTATE_VERILATOR) -Wno-lint -Wno-style --timescale 1ns/1ps --top-module fib_sdram_tb --Mdir {dir} $(SDRAM_RTL) $(SDRAM_TB)
sdram run {dir}/Vfib_sdram_tb +keys=300
sdram pass ^[0-9]+ passed, 0 failed$$
host build $(MUTATE_VERILATOR) -Wno-lint -Wno-style -Wno-ZERODLY +define+FIB_SILENT_BLOCK --timescale 1ns/1ps --top-module tb_host -Mdir {dir} -o tb_host $(HOST_RTL) $(HOST_TB)
host run {dir}/tb_host +verilator+quiet +verilator+seed+$(HOST_SEED)
host pass ^[0-9]+ passed, 0 failed$$
$(call mutate_icarus,test_unit,$(TEST_UNIT_TESTS),$(TEST_UNIT_SOURCES) $(TEST_UNIT_BENCH)/bus_driver.sv,$(TEST_UNIT_BENCH),+latency_fault_ok)
test_unit pass ^check \S+ passed
$(call mutate_icarus,fpga,$(FPGA_TESTS),$(FPGA_LIBRARY) $(FPGA_MODELS) $(FPGA_UNIT)/mem_check.sv,$(FPGA_UNIT),)
fpga pass ^check \S+ passed
pins fixture printf '%s\n' $(FLOW_SOURCES) > {dir}/rtl.f && yosys -q -p "read_slang -f {dir}/rtl.f --top fib_top; hierarchy -top fib_top; write_json {dir}/ports.json"
pins run python3 scripts/pins/make_lpf.py constraints/fib_top.pins > {dir}/generated.lpf && cmp {dir}/generated.lpf $(FLOW_LPF)
pins run python3 scripts/pins/check_pins.py {fixture}/ports.json $(FLOW_LPF)
pins depends /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
flow run python3 scripts/mutate/check_flow.py --nextpnr scripts/pnr/nextpnr.sh --synth scripts/synth/synth.tcl --lpf $(FLOW_LPF) --plan constraints/fib_top.pins --top tests/cases/mutants/flow_top.sv --work {dir}
flow pass ^flow: [0-9]+ passed, 0 failed$$
flow depends scripts/pins/make_lpf.py scripts/pnr/seed
endef

$(MUTATE_BUILD):
	mkdir -p $@

# the self-test first (flow check on bad cases, runner on a sample table),
# then every active row of the table against its own check
test-mutate: | $(MUTATE_BUILD)
	$(file > $(MUTATE_BUILD)/checks.txt,$(mutate_checks))
	@python3 scripts/mutate/self_test.py $(MUTATE_BUILD)/self > $(MUTATE_BUILD)/self_test.log 2>&1; \
	cat $(MUTATE_BUILD)/self_test.log; \
	python3 scripts/mutate/run.py --table $(MUTATE_TABLE) --checks $(MUTATE_BUILD)/checks.txt \
	  --build $(MUTATE_BUILD) --jobs $(MUTATE_JOBS) --timeout 600 --build-timeout 1200 | tee $(MUTATE_BUILD)/run.log; \
	cat $(MUTATE_BUILD)/self_test.log $(MUTATE_BUILD)/run.log | awk \
	  '/^(self-test|mutate): [0-9]+ passed, [0-9]+ failed$$/ {passed += $$2; failed += $$4; closing++} \
	  END {if (closing != 2) failed++; printf "mutate: %d passed, %d failed\n", passed, failed; exit failed != 0}'

# appends one row for each group, or for the groups named in MUTATE_GROUPS
mutate-draw:
	python3 scripts/mutate/draw.py draw --seed $(MUTATE_SEED) $(MUTATE_GROUPS)
