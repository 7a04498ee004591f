XSTATE     := $(BUILD)/xstate
XSTATE_RUN := scripts/xstate/run.sh

.PHONY: four-state

# the long form on every unit with sources, without the testbench build that
# tb-x waits for. tb-x runs the short form
four-state:
	@tb/select_units.sh --candidates $(XSTATE)/units
	@XSTATE_FORM=long $(XSTATE_RUN) $(XSTATE)/alone $(XSTATE)/units/candidates.txt $(XSTATE)/alone/x.log $(TB_EXTRA)
