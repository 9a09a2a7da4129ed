# CONTINUOUS INTEGRATION
CI_BUILD := $(BUILD)/ci
CI_STAGES := lint model-tests units tb mutants synth pack

# Stages that fail for a reason listed in the README's known issues. Such a stage still runs and
# prints its failure, and it fails the run as soon as it passes, so the list cannot go stale.
CI_KNOWN_MISSES ?= pack

.PHONY: ci ci-lint ci-model-tests ci-units ci-tb ci-mutants ci-synth ci-pack

# Every stage runs even after a failure, so one run shows every miss. The stages run in four
# lanes side by side, because synthesis alone takes most of the run on one core. Each stage
# writes its own log, and the logs are printed in stage order at the end.
CI_LANES := "lint model-tests mutants" "units" "tb" "synth pack"

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/stages.txt $(CI_BUILD)/*.result $(CI_BUILD)/*.log
	@for lane in $(CI_LANES); do \
		( for stage in $$lane; do \
			start=$$(date +%s); \
			listed=no; for miss in $(CI_KNOWN_MISSES); do test $$miss = $$stage && listed=yes; done; \
			if $(MAKE) --no-print-directory ci-$$stage > $(CI_BUILD)/$$stage.log 2>&1; then \
				if test $$listed = yes; then result="FAILED (listed as a known miss but passed)"; \
				else result=passed; fi; \
			elif test $$listed = yes; then result="known miss"; \
			else result=FAILED; fi; \
			echo "$$(( $$(date +%s) - start )) $$result" > $(CI_BUILD)/$$stage.result; \
			echo "=== $$stage $$result in $$(( $$(date +%s) - start )) s"; \
		done ) & \
	done; wait
	@passed=0; failed=0; known=0; \
	for stage in $(CI_STAGES); do \
		echo; echo "=== $$stage"; cat $(CI_BUILD)/$$stage.log 2> /dev/null; \
		if test -f $(CI_BUILD)/$$stage.result; then read seconds result < $(CI_BUILD)/$$stage.result; \
		else seconds=0; result="FAILED (no result)"; fi; \
		case "$$result" in passed) passed=$$((passed + 1));; "known miss") known=$$((known + 1));; *) failed=$$((failed + 1));; esac; \
		printf '%-12s %5d s  %s\n' $$stage $$seconds "$$result" >> $(CI_BUILD)/stages.txt; \
	done; \
	echo; cat $(CI_BUILD)/stages.txt; \
	test $$known -eq 0 || echo "$$known known misses, listed in the README"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_BUILD)/summary.txt; \
	test $$failed -eq 0

ci-lint:
	@$(MAKE) --no-print-directory -k lint lint-selftest pnr-seeds-selftest

# Exit code 5 (no tests collected) is non-zero, so it fails the stage like any other
ci-model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/

ci-units:
	@$(MAKE) --no-print-directory -k -j6 tb-link tb-link-models tb-seed tb-engine tb-extract equiv-array tb-clocks tb-host tb-sdram tb-host-peer tb-host-peer-port tb-host-spy-reader

ci-tb:
	@$(MAKE) --no-print-directory -k TB_JOBS=8 tb-selftest tb-ci tb-host-ci

# Faults planted in copies of the design by the committed table; each must be caught
ci-mutants:
	$(PYTHON) tools/mutate.py run

ci-synth:
	@$(MAKE) --no-print-directory synth

ci-pack:
	@$(MAKE) --no-print-directory pack
