NETLIST_SMOKE       := $(BUILD)/netlist_smoke
NETLIST_SYNTH       := $(NETLIST_SMOKE)/synth
NETLIST_SMOKE_SEED  ?= 1
NETLIST_SMOKE_JOBS  ?= 8
NETLIST_CELL_MODELS := $(shell yosys-config --datdir 2>/dev/null)

# the table load, a short port phase and a short generator phase. Every other
# check of tb/checks.txt is left to the rtl run
NETLIST_SMOKE_CHECKS := host_registers host_protocol table_load lookup_results lookup_latency port_keys \
                        port_egress port_counters generator_keys generator_rate hit_counters latency_monitor sdram_pins
NETLIST_SMOKE_ARGS   := +phases=port,generator +frames=4 +generator_cycles=1000 +time_limit_ms=20 +latency_fault_ok

.PHONY: netlist-smoke

# the flow's synthesis again, in its own folder, with the nets that the
# testbench reads inside the design tied to output ports
$(NETLIST_SYNTH)/synth.stamp: flow-force
	$(call content_stamp,yosys -V; echo $(FLOW_SOURCES),$(FLOW_SOURCES) scripts/synth/synth.tcl \
	  scripts/netlist/synth_taps.tcl scripts/netlist/taps.txt)

$(NETLIST_SYNTH)/fib_top.json: $(NETLIST_SYNTH)/synth.stamp
	@rm -f $@
	@printf '%s\n' $(FLOW_SOURCES) > $(@D)/rtl.f
	FLOW_DIR=$(@D) /usr/bin/time -f '%e s elapsed, %M KB' -o $(@D)/synth.time \
	  yosys -q -l $(@D)/synth.log -c scripts/netlist/synth_taps.tcl
	@echo "netlist-smoke: synthesis $$(cat $(@D)/synth.time)"

$(NETLIST_SMOKE)/fib_top_netlist.v: $(NETLIST_SYNTH)/fib_top.json scripts/netlist/netlist.tcl scripts/netlist/check_taps.py
	@rm -f $@
	python3 scripts/netlist/check_taps.py --self-test $< scripts/netlist/taps.txt
	@python3 scripts/netlist/check_taps.py $< scripts/netlist/taps.txt > $(@D)/taps.log || { grep FAIL $(@D)/taps.log; exit 1; }
	NETLIST_JSON=$< NETLIST_DIR=$(@D) yosys -q -l $(@D)/netlist.log -c scripts/netlist/netlist.tcl

# Verilator writes about 300 MB of C++ for the netlist. The files are compiled
# one by one rather than joined per job, and at -O1 (-O0 for the code that
# runs once), to keep each compiler run short
NETLIST_SMOKE_CXX := --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1

# the installed cell models, read where they lie. simcells.v brings the
# tristate buffer that Yosys leaves on each bidirectional pin
NETLIST_SMOKE_SOURCES := $(NETLIST_CELL_MODELS)/lattice/common_sim.vh $(NETLIST_CELL_MODELS)/lattice/ccu2c_sim.vh \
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
	@scripts/netlist/run_smoke.sh $(NETLIST_SMOKE) $(NETLIST_SMOKE)/sim/fib_tb $(NETLIST_SMOKE_SEED) \
	  "$(NETLIST_SMOKE_CHECKS)" $(NETLIST_SMOKE_ARGS)
