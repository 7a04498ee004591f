CI_TESTS ?= $(sort $(filter test-%,$(CI_TEST_TARGETS)))

.PHONY: ci ci-tests

ci: lint ci-tests synth pack-check
	@echo "ci: all stages finished"

ci-tests: $(CI_TESTS)
