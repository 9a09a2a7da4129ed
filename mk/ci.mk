# CONTINUOUS INTEGRATION
CI_BUILD := $(BUILD)/ci
CI_STAGES := lint model-tests tb synth pack

.PHONY: ci ci-lint ci-model-tests ci-tb ci-synth ci-pack

# Every stage runs even after a failure, so one run shows every miss
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/stages.txt
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
		echo "=== $$stage"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$stage; then result=passed; passed=$$((passed + 1)); \
		else result=FAILED; failed=$$((failed + 1)); fi; \
		seconds=$$(( $$(date +%s) - start )); \
		echo "=== $$stage $$result in $$seconds s"; \
		printf '%-12s %-7s %5d s\n' $$stage $$result $$seconds >> $(CI_BUILD)/stages.txt; \
	done; \
	echo; cat $(CI_BUILD)/stages.txt; \
	echo "$$passed passed, $$failed failed" | tee $(CI_BUILD)/summary.txt; \
	test $$failed -eq 0

ci-lint:
	@$(MAKE) --no-print-directory -k lint lint-selftest

# Exit code 5 (no tests collected) is non-zero, so it fails the stage like any other
ci-model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/

ci-tb:
	@$(MAKE) --no-print-directory -k tb-selftest tb-ci tb-clocks

ci-synth:
	@$(MAKE) --no-print-directory synth

ci-pack:
	@$(MAKE) --no-print-directory pack
