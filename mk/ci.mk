CI_JOBS ?= 6

.PHONY: ci ci-tests test-flow

ci: lint ci-tests

# synthesis, pin check and packing, run beside the testbenches
CI_TEST_TARGETS += test-flow
test-flow:
	@if $(MAKE) --no-print-directory pack-check; then \
	  echo "flow: 1 passed, 0 failed"; \
	else \
	  echo "flow: 0 passed, 1 failed"; exit 1; \
	fi

ci-tests:
	@CI_JOBS=$(CI_JOBS) sh scripts/ci/run_tests.sh $(sort $(CI_TEST_TARGETS))
