RELEASE := $(BUILD)/release

# the committed seed first, then three others
RELEASE_SEED  := $(shell cat scripts/pnr/seed)
RELEASE_SEEDS ?= $(RELEASE_SEED) $(wordlist 1,3,$(filter-out $(RELEASE_SEED),1 2 3 4 5 6))

# full-length runs after the netlist smoke test, one after another. Each
# closes with "N passed, M failed", or with the coverage line of coverage-tb
RELEASE_TB_TARGETS ?= test-tb-full test-tb-rate coverage-tb four-state

# a seed still routing after six hours is stopped and reported as unfinished
RELEASE_PNR_LIMIT ?= 21600

# compile jobs of the simulations, which run beside the four nextpnr processes
RELEASE_SIM_JOBS ?= 4

# for a dry run: RELEASE_PRODUCTS holds earlier nextpnr outputs in seed<N>
# folders, RELEASE_SYNTH the synthesis they came from, and RELEASE_SKIP names
# items not to run. Such a run never passes
RELEASE_PRODUCTS ?=
RELEASE_SYNTH    ?=
RELEASE_SKIP     ?=

.PHONY: release test-release

CI_TEST_TARGETS += test-release

release:
	$(if $(PNR_OPTIONS),$(error release: PNR_OPTIONS must be empty, it is "$(PNR_OPTIONS)"))
	@RELEASE=$(RELEASE) RELEASE_SEEDS="$(RELEASE_SEEDS)" RELEASE_TB_TARGETS="$(RELEASE_TB_TARGETS)" \
	  RELEASE_PNR_LIMIT=$(RELEASE_PNR_LIMIT) RELEASE_SIM_JOBS=$(RELEASE_SIM_JOBS) FLOW=$(FLOW) \
	  RELEASE_PRODUCTS=$(RELEASE_PRODUCTS) RELEASE_SYNTH=$(RELEASE_SYNTH) RELEASE_SKIP="$(RELEASE_SKIP)" \
	  scripts/release/release.sh

test-release:
	@python3 scripts/release/run_cases.py --cases tests/cases/release/cases.txt --build $(BUILD)/release_cases
