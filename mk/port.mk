PORT_BUILD := $(BUILD)/port

# the port fifos keep their words in the block wrapper of rtl/fpga
PORT_RTL := rtl/common/fib_pkg.sv rtl/fpga/fib_fpga_pkg.sv rtl/port/fib_port_pkg.sv rtl/fpga/fib_ebr_block.sv \
            $(filter-out rtl/port/fib_port_pkg.sv,$(sort $(wildcard rtl/port/*.sv)))

# ddr i/o wrappers from rtl/fpga, or stand-ins with the same ports where a
# checkout does not have them yet
PORT_CELLS := $(foreach cell,fib_ddr_input fib_ddr_output,\
                $(firstword $(wildcard rtl/fpga/$(cell).sv) $(PORT_BUILD)/stand_in/$(cell).sv))

define port_ddr_input_stand_in
module fib_ddr_input #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] data_rise,
  output logic [WIDTH-1:0] data_fall,
  input  logic             delay_loadn     = 1'b1,
  input  logic             delay_move      = 1'b0,
  input  logic             delay_direction = 1'b0
);
  logic unused_controls;
  assign unused_controls = ^{delay_loadn, delay_move, delay_direction};
`ifdef FIB_OUT_OF_CONTEXT
  always_ff @(posedge clk) begin
    data_rise <= pad;
    data_fall <= pad;
  end
`else
  logic [WIDTH-1:0] rise_sample, fall_sample;
  always_ff @(posedge clk) rise_sample <= pad;
  always_ff @(negedge clk) fall_sample <= pad;
  always_ff @(posedge clk) begin
    data_rise <= rise_sample;
    data_fall <= fall_sample;
  end
`endif
endmodule
endef

define port_ddr_output_stand_in
module fib_ddr_output #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_rise,
  input  logic [WIDTH-1:0] data_fall,
  output logic [WIDTH-1:0] pad
);
`ifdef FIB_OUT_OF_CONTEXT
  always_ff @(posedge clk)
    pad <= data_rise ^ data_fall;
`else
  logic [WIDTH-1:0] rise_word, fall_word, fall_out;
  always_ff @(posedge clk) begin
    rise_word <= data_rise;
    fall_word <= data_fall;
  end
  always_ff @(negedge clk) fall_out <= fall_word;
  assign pad = clk ? rise_word : fall_out;
`endif
endmodule
endef

$(PORT_BUILD)/stand_in:
	mkdir -p $@

$(PORT_BUILD)/stand_in/fib_ddr_input.sv: mk/port.mk | $(PORT_BUILD)/stand_in
	$(file > $@,$(port_ddr_input_stand_in))

$(PORT_BUILD)/stand_in/fib_ddr_output.sv: mk/port.mk | $(PORT_BUILD)/stand_in
	$(file > $@,$(port_ddr_output_stand_in))

# lint
.PHONY: lint-port
lint: lint-port

lint-port: $(PORT_CELLS)
	verilator --lint-only -Wall --top-module fib_ports rtl/fpga/fib_fpga.vlt rtl/port/fib_port.vlt $(PORT_CELLS) $(PORT_RTL)

# unit testbench
PORT_TB  := tests/unit/port/port_tb_pkg.sv tests/unit/port/rgmii_phy_model.sv tests/unit/port/fib_ports_tb.sv
PORT_SIM := $(PORT_BUILD)/sim/Vfib_ports_tb

# compile jobs of the verilator builds
PORT_JOBS ?= 8

$(PORT_SIM): $(PORT_CELLS) $(PORT_RTL) $(PORT_TB) rtl/port/fib_port.vlt
	mkdir -p $(PORT_BUILD)/sim
	verilator --binary --timing --no-sched-zero-delay -O2 -j $(PORT_JOBS) --timescale 1ps/1ps --top-module fib_ports_tb \
	  --Mdir $(PORT_BUILD)/sim rtl/port/fib_port.vlt $(PORT_CELLS) $(PORT_RTL) $(PORT_TB)

.PHONY: test-port
test: test-port
CI_TEST_TARGETS += test-port

test-port: $(PORT_SIM)
	$(PORT_SIM)

# flush markers after a reset, the clean time cut to 20 windows (10 us) so
# that the resets and clock losses of the run take microseconds
PORT_MARKERS_SIM := $(PORT_BUILD)/markers/Vfib_ports_tb

$(PORT_MARKERS_SIM): $(PORT_CELLS) $(PORT_RTL) $(PORT_TB) rtl/port/fib_port.vlt
	mkdir -p $(@D)
	verilator --binary --timing --no-sched-zero-delay -O2 -j $(PORT_JOBS) --timescale 1ps/1ps --top-module fib_ports_tb \
	  -GCLEAN_WINDOWS=20 --Mdir $(@D) rtl/port/fib_port.vlt $(PORT_CELLS) $(PORT_RTL) $(PORT_TB)

.PHONY: test-port-markers
test: test-port-markers
CI_TEST_TARGETS += test-port-markers

test-port-markers: $(PORT_MARKERS_SIM)
	$< +markers_only

# egress queue alone: abandoned copies, admission, round robin
.PHONY: test-port-queue
test: test-port-queue
CI_TEST_TARGETS += test-port-queue

$(PORT_BUILD)/queue/Vfib_egress_queue_tb: $(PORT_RTL) tests/unit/port/fib_egress_queue_tb.sv
	mkdir -p $(PORT_BUILD)/queue
	verilator --binary --timing -O1 --timescale 1ps/1ps --top-module fib_egress_queue_tb \
	  --Mdir $(PORT_BUILD)/queue rtl/common/fib_pkg.sv rtl/port/fib_port_pkg.sv rtl/port/fib_port_ram.sv \
	  rtl/port/fib_egress_queue.sv tests/unit/port/fib_egress_queue_tb.sv

test-port-queue: $(PORT_BUILD)/queue/Vfib_egress_queue_tb
	$<

# port fifos alone: capacity, spacing, random rates, flushes
.PHONY: test-port-fifo
test: test-port-fifo
CI_TEST_TARGETS += test-port-fifo

PORT_FIFO_RTL := rtl/common/fib_pkg.sv rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv \
                 rtl/port/fib_port_sync.sv rtl/port/fib_port_fifo.sv

$(PORT_BUILD)/fifo/Vfib_port_fifo_tb: $(PORT_FIFO_RTL) tests/unit/port/fib_port_fifo_tb.sv
	mkdir -p $(PORT_BUILD)/fifo
	verilator --binary --timing -O1 -j $(PORT_JOBS) --timescale 1ps/1ps --top-module fib_port_fifo_tb \
	  --Mdir $(PORT_BUILD)/fifo $(PORT_FIFO_RTL) tests/unit/port/fib_port_fifo_tb.sv

test-port-fifo: $(PORT_BUILD)/fifo/Vfib_port_fifo_tb
	$<

# short four-state run
.PHONY: test-port-x
test: test-port-x
CI_TEST_TARGETS += test-port-x

$(PORT_BUILD)/x/fib_ports_x_tb.vvp: $(PORT_CELLS) $(PORT_RTL) tests/unit/port/fib_ports_x_tb.sv
	mkdir -p $(@D)
	rm -f $@
	iverilog -g2012 -o $@ -s fib_ports_x_tb $(PORT_CELLS) $(PORT_RTL) tests/unit/port/fib_ports_x_tb.sv \
	  > $(@D)/iverilog.log 2>&1; status=$$?; grep -v 'sorry: constant selects' $(@D)/iverilog.log; exit $$status

$(PORT_BUILD)/x/fib_port_fifo_tb.vvp: $(PORT_FIFO_RTL) tests/unit/port/fib_port_fifo_tb.sv
	mkdir -p $(@D)
	rm -f $@
	iverilog -g2012 -o $@ -s fib_port_fifo_tb $(PORT_FIFO_RTL) tests/unit/port/fib_port_fifo_tb.sv

test-port-x: $(PORT_BUILD)/x/fib_ports_x_tb.vvp $(PORT_BUILD)/x/fib_port_fifo_tb.vvp
	vvp -N $(PORT_BUILD)/x/fib_ports_x_tb.vvp
	vvp -N $(PORT_BUILD)/x/fib_port_fifo_tb.vvp

# each planted fault must make a bench fail: 1 misrouted result, 2 corrupted frame,
# 3 lost result, 4 unknown values checked before reset, 5 fifo words collected a
# cycle early, and on the delay phases alone 6 no LOADN after a core reset, 7 steps
# without the receive hold, 8 no MOVE, 9 LOADN held low, 10 core drops not taken off
# the flush losses, 11 DIRECTION stuck low, 12 a write during a step lost
.PHONY: test-port-plant
test: test-port-plant
CI_TEST_TARGETS += test-port-plant

PORT_PLANT_FIFO := $(PORT_BUILD)/plant_fifo

$(PORT_PLANT_FIFO)/fib_port_fifo.sv: rtl/port/fib_port_fifo.sv
	mkdir -p $(@D)
	sed 's/landing <= started;/landing <= start;/' $< > $@
	grep -q 'landing <= start;' $@ || { rm -f $@; false; }

$(PORT_PLANT_FIFO)/Vfib_port_fifo_tb: $(PORT_PLANT_FIFO)/fib_port_fifo.sv $(PORT_FIFO_RTL) tests/unit/port/fib_port_fifo_tb.sv
	verilator --binary --timing -O1 -j $(PORT_JOBS) --timescale 1ps/1ps --top-module fib_port_fifo_tb \
	  --Mdir $(PORT_PLANT_FIFO) $(filter-out rtl/port/fib_port_fifo.sv,$(PORT_FIFO_RTL)) $< \
	  tests/unit/port/fib_port_fifo_tb.sv

test-port-plant: $(PORT_SIM) $(PORT_BUILD)/x/fib_ports_x_tb.vvp $(PORT_PLANT_FIFO)/Vfib_port_fifo_tb
	@for plant in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  if [ $$plant = 4 ]; then run="vvp -N $(PORT_BUILD)/x/fib_ports_x_tb.vvp +early"; \
	  elif [ $$plant = 5 ]; then run="$(PORT_PLANT_FIFO)/Vfib_port_fifo_tb"; \
	  elif [ $$plant -ge 6 ]; then run="$(PORT_SIM) +plant=$$plant +taps_only"; \
	  else run="$(PORT_SIM) +plant=$$plant"; fi; \
	  if $$run > $(PORT_BUILD)/plant_$$plant.log 2>&1; then \
	    echo "FAIL  plant $$plant not caught"; failed=$$((failed + 1)); \
	  else \
	    echo "pass  plant $$plant caught: $$(grep -c '^FAIL' $(PORT_BUILD)/plant_$$plant.log) checks failed"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	test -z "$$failed"

# one port out of context, rx and tx at 167 MHz, core at 67 MHz. the ddr cells
# need pads, so this run always uses the stand-ins' single-edge flip-flops
PORT_OOC      := $(PORT_BUILD)/ooc
PORT_OOC_SEED ?= 1
PORT_OOC_SRC  := rtl/fpga/fib_ecp5_cells.sv $(PORT_BUILD)/stand_in/fib_ddr_input.sv \
                 $(PORT_BUILD)/stand_in/fib_ddr_output.sv $(PORT_RTL)

.PHONY: ooc-port

$(PORT_OOC)/fib_port.json: $(PORT_OOC_SRC)
	mkdir -p $(PORT_OOC)
	yosys -q -l $(PORT_OOC)/yosys.log -p "read_slang -D SYNTHESIS -D FIB_OUT_OF_CONTEXT --top fib_port \
	  $(PORT_OOC_SRC); synth_ecp5 -nowidelut -top fib_port -json $@; stat"

ooc-port: $(PORT_OOC)/fib_port.json rtl/port/fib_port_ooc.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(PORT_OOC_SEED) \
	  --json $< --sdc rtl/port/fib_port_ooc.sdc \
	  --report $(PORT_OOC)/report_$(PORT_OOC_SEED).json --log $(PORT_OOC)/nextpnr_$(PORT_OOC_SEED).log

# line coverage of rtl/port by the unit testbench, outside ci
.PHONY: coverage-port

coverage-port: $(PORT_CELLS) $(PORT_RTL) $(PORT_TB)
	verilator --binary --timing --no-sched-zero-delay --coverage-line -O2 -j $(PORT_JOBS) --timescale 1ps/1ps \
	  --top-module fib_ports_tb --Mdir $(PORT_BUILD)/coverage rtl/port/fib_port.vlt \
	  $(PORT_CELLS) $(PORT_RTL) $(PORT_TB)
	cd $(PORT_BUILD)/coverage && ./Vfib_ports_tb > run.log
	verilator_coverage --annotate $(PORT_BUILD)/coverage/annotated $(PORT_BUILD)/coverage/coverage.dat \
	  | grep -i 'total'
