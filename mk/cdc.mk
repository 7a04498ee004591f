CDC      := $(BUILD)/cdc
CDC_FLOW := $(CDC)/flow

.PHONY: test-cdc test-cdc-cases cdc-routed

CI_TEST_TARGETS += test-cdc

# clock names of the pins, and the pins without a clock
CDC_CLOCKS := clk_core,clk_core2x,clk_tx,clk_sdram,clk_rx0,clk_rx1,clk_rx2,clk_rx3,clk_usb
CDC_NAMES  := --alias 'rgmii_rxc[0]=clk_rx0' --alias 'rgmii_rxc[1]=clk_rx1' --alias 'rgmii_rxc[2]=clk_rx2' \
  --alias 'rgmii_rxc[3]=clk_rx3' --alias usb_clkout=clk_usb --alias usb_clock=clk_usb

# quasi-static crossings, each with its rule and reason. A waiver that names no
# unsynchronized crossing fails the check
CDC_WAIVERS := $(addprefix --waivers ,$(sort $(wildcard scripts/cdc/waivers/*.txt)))

CDC_CHECK = python3 scripts/cdc/find_crossings.py $(CDC_NAMES) $(CDC_WAIVERS) --async-pin reset_n \
  --clocks $(CDC_CLOCKS) --min-crossings 1000

# elaboration with the hierarchy kept, for the instance of every register
define cdc_hierarchy
	yosys -q -p "read_slang -f $(1)/rtl.f --top fib_top --keep-hierarchy; hierarchy -top fib_top; write_rtlil $(2)"
endef

# structural check of the tree and of the written cases. The tree is
# synthesized in its own folder, because ci runs test-flow at the same time
# and that target writes build/flow.
test-cdc:
	@$(MAKE) --no-print-directory synth FLOW=$(CDC_FLOW)
	$(call cdc_hierarchy,$(CDC_FLOW),$(CDC_FLOW)/hierarchy.il)
	-$(CDC_CHECK) --netlist $(CDC_FLOW)/fib_top.json --hierarchy $(CDC_FLOW)/hierarchy.il \
	  --inventory $(CDC_FLOW)/inventory.json > $(CDC_FLOW)/crossings.txt; echo $$? > $(CDC_FLOW)/crossings.status
	@python3 scripts/cdc/run_cases.py --cases tests/cases/cdc/cases.txt --routed-cases tests/cases/cdc/routed/cases.txt \
	  --build $(CDC)/cases \
	  --design-log $(CDC_FLOW)/crossings.txt --design-status $(CDC_FLOW)/crossings.status

# the written cases alone, without the design
test-cdc-cases:
	@python3 scripts/cdc/run_cases.py --cases tests/cases/cdc/cases.txt --routed-cases tests/cases/cdc/routed/cases.txt \
	  --build $(CDC)/cases

# routed delays of every crossing, outside ci. CDC_RUN holds the nextpnr
# outputs, CDC_SYNTH the netlist and file list that were routed, CDC_OUT
# takes the results
CDC_RUN   ?= $(FLOW)
CDC_SYNTH ?= $(CDC_RUN)
CDC_OUT   ?= $(CDC)/routed/$(notdir $(abspath $(CDC_RUN)))
CDC_PERIODS := --period clk_core=20 --period clk_core2x=10 --period clk_tx=8 --period clk_sdram=10 \
  --period clk_rx0=8 --period clk_rx1=8 --period clk_rx2=8 --period clk_rx3=8 --period clk_usb=50/3

# registers that take or change values only between core edges: the 2r1w
# wrapper's, and the hit counters' on the same half select
CDC_MID_CAPTURE = $(GATING_MID_CAPTURE)|\.counters\.(held_amount_a|held_slot_a|held_count_b|held_slot_b|read_seen|read_slot_seen|clear_seen)_TRELLIS_FF
CDC_MID_LAUNCH  = $(GATING_MID_LAUNCH)|\.counters\.(read_done_toggle|read_value|clear_done_toggle)_TRELLIS_FF

CDC_ROUTED_INPUTS = $(CDC_SYNTH)/fib_top.json $(CDC_SYNTH)/rtl.f $(CDC_RUN)/pnr_report.json \
  $(CDC_RUN)/routed.json $(CDC_RUN)/clocks.json

# the inventory and the figures are written afresh, so that a failed run
# cannot leave older ones for the routed check or the release summary
cdc-routed:
	@missing="$(filter-out $(wildcard $(CDC_ROUTED_INPUTS)),$(CDC_ROUTED_INPUTS))"; \
	  if [ -n "$$missing" ]; then echo "cdc-routed failed: missing $$missing"; exit 1; fi
	@mkdir -p $(CDC_OUT)
	@rm -f $(CDC_OUT)/inventory.json $(CDC_OUT)/bounds.json
	$(call cdc_hierarchy,$(CDC_SYNTH),$(CDC_OUT)/hierarchy.il)
	-$(CDC_CHECK) --netlist $(CDC_SYNTH)/fib_top.json --hierarchy $(CDC_OUT)/hierarchy.il \
	  --inventory $(CDC_OUT)/inventory.json > $(CDC_OUT)/crossings.txt
	@tail -1 $(CDC_OUT)/crossings.txt
	@test -s $(CDC_OUT)/inventory.json || { echo "cdc-routed failed: no inventory"; exit 1; }
	@python3 scripts/cdc/check_routed.py --inventory $(CDC_OUT)/inventory.json --report $(CDC_RUN)/pnr_report.json \
	  --netlist $(CDC_RUN)/routed.json --clocks $(CDC_RUN)/clocks.json $(CDC_PERIODS) $(CDC_NAMES) \
	  --uncertainty $(GATING_UNCERTAINTY) --mid-capture '$(CDC_MID_CAPTURE)' --mid-launch '$(CDC_MID_LAUNCH)' \
	  --run $(CDC_RUN) --results $(CDC_OUT)/bounds.json > $(CDC_OUT)/bounds.txt; \
	  status=$$?; cat $(CDC_OUT)/bounds.txt; exit $$status
