NETLIST_SMOKE       := $(BUILD)/netlist_smoke
NETLIST_JSON        := $(FLOW)/fib_top.json
NETLIST_STAT        := $(FLOW)/synth_stat.txt
NETLIST_SMOKE_SEED  ?= 1
NETLIST_SMOKE_JOBS  ?= 4
NETLIST_CELL_MODELS := $(shell yosys-config --datdir 2>/dev/null)

# tb.mk is read after this file, so names that use TB_SOURCES expand late
NETLIST_SMOKE_TB     = $(filter %/fib_tb.sv,$(TB_SOURCES))

# checks that read only pins and registers. The second list needs the
# testbench's +pins_only switch, which takes each frame's result from the
# model and the generator's key count from GEN_COUNT
NETLIST_SMOKE_CHECKS   := host_registers host_protocol table_load sdram_pins
NETLIST_SMOKE_SWITCHED := port_egress port_counters generator_rate hit_counters latency_monitor
NETLIST_SMOKE_ARGS     := +frames=4 +generator_cycles=1000 +time_limit_ms=20 +latency_fault_ok

.PHONY: netlist-smoke netlist-smoke-planted test-netlist

CI_TEST_TARGETS += test-netlist

# the netlist that make synth writes and nextpnr places, taken as it stands
# and never synthesized here. It is converted to Verilog and checked cell by
# cell against the json and the stat of its synthesis
$(NETLIST_SMOKE)/netlist.stamp: flow-force
	$(call content_stamp,yosys -V,$(NETLIST_JSON) $(NETLIST_STAT) scripts/netlist/netlist.tcl scripts/netlist/check_netlist.py)

$(NETLIST_SMOKE)/fib_top_netlist.v: $(NETLIST_SMOKE)/netlist.stamp
	@rm -f $@ $(@D)/netlist.txt
	NETLIST_JSON=$(NETLIST_JSON) NETLIST_DIR=$(@D) yosys -q -l $(@D)/netlist.log -c scripts/netlist/netlist.tcl
	@python3 scripts/netlist/check_netlist.py --json $(NETLIST_JSON) --stat $(NETLIST_STAT) --verilog $@ \
	  --net clk_core --net clk_sdram --net host.clock_reset.core_reset > $(@D)/netlist.txt || { grep FAIL $(@D)/netlist.txt; rm -f $@; exit 1; }

# Verilator writes about 300 MB of C++ for the netlist. The files are compiled
# one by one rather than joined per job, and at -O1 (-O0 for the code that
# runs once), to keep each compiler run short
NETLIST_SMOKE_CXX := --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1

# the installed cell models, read where they lie. simcells.v brings the
# tristate buffer that Yosys leaves on each bidirectional pin
NETLIST_SMOKE_SOURCES = $(NETLIST_CELL_MODELS)/lattice/common_sim.vh $(NETLIST_CELL_MODELS)/lattice/ccu2c_sim.vh \
                        $(NETLIST_CELL_MODELS)/simcells.v scripts/netlist/ecp5_models.sv \
                        rtl/common/fib_pkg.sv $(TB_SOURCES) scripts/netlist/fib_top.sv $(NETLIST_SMOKE)/fib_top_netlist.v

$(NETLIST_SMOKE)/sim/fib_tb: $(NETLIST_SMOKE_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	/usr/bin/time -f '%e s elapsed, %M KB' -o $(NETLIST_SMOKE)/compile.time \
	  $(TB_COMPILE) --binary -O2 -j $(NETLIST_SMOKE_JOBS) $(NETLIST_SMOKE_CXX) +incdir+$(NETLIST_CELL_MODELS)/lattice \
	  -GCORE_PRESENT=1 -GPORTS_PRESENT=1 -GTEST_PRESENT=1 -GCAPTURE_PRESENT=1 \
	  $(NETLIST_SMOKE_SOURCES) -Mdir $(@D) -o fib_tb > $(NETLIST_SMOKE)/build.log 2>&1 \
	  || { grep -m5 -E '%Error|error:' $(NETLIST_SMOKE)/build.log; rm -f $@; exit 1; }
	@echo "netlist-smoke: compile $$(cat $(NETLIST_SMOKE)/compile.time)"

# a failed step leaves no verdict in sim.log, so every smoke check fails
netlist-smoke:
	@$(MAKE) --no-print-directory $(NETLIST_SMOKE)/sim/fib_tb || rm -f $(NETLIST_SMOKE)/sim/fib_tb
	@scripts/netlist/run_smoke.sh $(NETLIST_SMOKE) $(NETLIST_SMOKE_SEED) "$(NETLIST_SMOKE_TB)" \
	  "$(NETLIST_SMOKE_CHECKS)" "$(NETLIST_SMOKE_SWITCHED)" $(NETLIST_SMOKE_ARGS)

# the smoke again on a copy of the flow's netlist with the fault of
# NETLIST_PLANT, which one of its checks must catch
NETLIST_PLANT   ?= tests/cases/netlist/plant_bus_wdata.txt
NETLIST_PLANTED := $(BUILD)/netlist_smoke_planted

$(NETLIST_PLANTED)/fib_top.json: flow-force
	@mkdir -p $(@D)
	@python3 scripts/netlist/plant.py $(NETLIST_PLANT) $(FLOW)/fib_top.json $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

netlist-smoke-planted: $(NETLIST_PLANTED)/fib_top.json
	@$(MAKE) --no-print-directory netlist-smoke NETLIST_SMOKE=$(NETLIST_PLANTED)/smoke \
	  NETLIST_JSON=$(NETLIST_PLANTED)/fib_top.json > $(NETLIST_PLANTED)/smoke.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^netlist-smoke: ' $(NETLIST_PLANTED)/smoke.log; \
	  if grep -q -E '^FAIL [a-z_]+: [0-9]+ of [0-9]+ observations failed' $(NETLIST_PLANTED)/smoke.log; then \
	    echo "netlist-smoke-planted: 1 passed, 0 failed"; \
	  else \
	    echo "FAIL planted: no check failed on an observation with $(NETLIST_PLANT)"; \
	    echo "netlist-smoke-planted: 0 passed, 1 failed"; exit 1; \
	  fi

# the netlist record and the planting script on small cases, good and bad
test-netlist:
	@python3 scripts/netlist/test_cases.py tests/cases/netlist/cases.txt tests/cases/netlist/cases_wrong.txt $(BUILD)/netlist_cases
