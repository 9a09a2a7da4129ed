# MURPHI PROTOCOL MODELS
FORMAL_BUILD := $(BUILD)/formal
MURPHI_MODELS := spy spy_pipe host replay
MURPHI_MUTANTS := spy:1 spy:2 spy:3 spy:4 spy:5 spy_pipe:1 spy_pipe:2 spy_pipe:3 \
	host:1 host:2 host:3 host:4 replay:1 replay:2 replay:3 replay:4

.PHONY: model model-mutants

model:
	@failed=0; for name in $(MURPHI_MODELS); do \
		formal/murphi/check.sh $$name 0 $(FORMAL_BUILD) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Each planted fault must be caught, so this target fails on any miss
model-mutants:
	@failed=0; for mutant in $(MURPHI_MUTANTS); do \
		formal/murphi/check.sh $${mutant%:*} $${mutant#*:} $(FORMAL_BUILD) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
