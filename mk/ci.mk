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

# the runner itself: an unlisted failure must stop ci, a listed one must not
.PHONY: ci-sample-fail test-ci
ci-sample-fail:
	@echo "FAIL sample_check: planted"
	@echo "0 passed, 1 failed"
	@exit 1

CI_TEST_TARGETS += test-ci
test-ci:
	@pass=0; fail=0; \
	if BUILD=$(BUILD)/ci_self/empty KNOWN_MISSES=tests/cases/ci/known_misses_empty.txt \
	   sh scripts/ci/run_tests.sh ci-sample-fail > /dev/null 2>&1; then \
	  echo "FAIL unlisted failure passed the runner"; fail=$$((fail + 1)); \
	else echo "pass unlisted failure stops the runner"; pass=$$((pass + 1)); fi; \
	if BUILD=$(BUILD)/ci_self/listed KNOWN_MISSES=tests/cases/ci/known_misses_sample.txt \
	   sh scripts/ci/run_tests.sh ci-sample-fail > $(BUILD)/ci_self.log 2>&1 \
	   && grep -q '^MISS ci-sample-fail' $(BUILD)/ci_self.log; then \
	  echo "pass listed miss is reported and does not stop the runner"; pass=$$((pass + 1)); \
	else echo "FAIL listed miss"; fail=$$((fail + 1)); fi; \
	echo "ci: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]
