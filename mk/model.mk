MODEL_BUILD := $(BUILD)/model
MODEL_SOURCES := rtl/common/fib_pkg.sv model/fib_model_pkg.sv
MODEL_FLAGS := --binary -j 0 -O2 -MAKEFLAGS OPT_FAST=-O2 --x-assign fast --x-initial fast -Wno-IMPLICITSTATIC
MODEL_PLANTED := $(basename $(notdir $(wildcard model/planted/*.sed)))

.PHONY: model-lib model-selfcheck model-speed model-capacity model-planted

model-lib: $(MODEL_BUILD)/lint.stamp

$(MODEL_BUILD)/lint.stamp: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM $(MODEL_SOURCES)
	touch $@

$(MODEL_BUILD)/selfcheck/Vfib_model_selfcheck: $(MODEL_SOURCES) model/fib_model_selfcheck.sv
	verilator $(MODEL_FLAGS) --top-module fib_model_selfcheck -Mdir $(MODEL_BUILD)/selfcheck \
	  $(MODEL_SOURCES) model/fib_model_selfcheck.sv

model-selfcheck: $(MODEL_BUILD)/selfcheck/Vfib_model_selfcheck
	$< > $(MODEL_BUILD)/selfcheck.log
	grep "checks," $(MODEL_BUILD)/selfcheck.log

model-speed: $(MODEL_BUILD)/selfcheck/Vfib_model_selfcheck
	time $< +speed

model-capacity: $(MODEL_BUILD)/selfcheck/Vfib_model_selfcheck
	$< +capacity | tee $(MODEL_BUILD)/capacity.log

# every planted fault must make the selfcheck fail
model-planted: $(addprefix $(MODEL_BUILD)/planted/,$(addsuffix .caught,$(MODEL_PLANTED)))

$(MODEL_BUILD)/planted/%.caught: model/planted/%.sed $(MODEL_SOURCES) model/fib_model_selfcheck.sv
	mkdir -p $(MODEL_BUILD)/planted/$*
	sed -f $< model/fib_model_pkg.sv > $(MODEL_BUILD)/planted/$*/fib_model_pkg.sv
	! cmp -s model/fib_model_pkg.sv $(MODEL_BUILD)/planted/$*/fib_model_pkg.sv
	verilator $(MODEL_FLAGS) --top-module fib_model_selfcheck -Mdir $(MODEL_BUILD)/planted/$* \
	  rtl/common/fib_pkg.sv $(MODEL_BUILD)/planted/$*/fib_model_pkg.sv model/fib_model_selfcheck.sv
	! $(MODEL_BUILD)/planted/$*/Vfib_model_selfcheck > $(MODEL_BUILD)/planted/$*.log 2>&1
	grep -m 3 FAIL $(MODEL_BUILD)/planted/$*.log
	touch $@
