# LINT
LINT_BUILD := $(BUILD)/lint
LINT_SOURCES = $(SIM_MODELS) $(RTL_PACKAGES) $(RTL_SOURCES)
# Unit owners keep their own waivers, each with its reason, next to their unit testbench or RTL
UNIT_WAIVERS = $(sort $(wildcard tb/*/lint.vlt) $(shell find rtl -name '*.vlt'))

# Every -Wall warning fails the run except these waivers:
#   MULTITOP       every unit is linted, also those that the top does not instantiate yet
#   UNUSEDPARAM    in packages only, because shared constants are not all used by every unit
#   PINCONNECTEMPTY an empty named connection is how an unused output is left open
#   sim/ecp5       behavioural primitive models use delays and several drivers on purpose,
#                  and are never synthesized
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps -Wno-MULTITOP -Wno-PINCONNECTEMPTY

define LINT_WAIVERS
`verilator_config
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -file "sim/ecp5/*"
lint_off -rule ZERODLY -file "sim/ecp5/*"
lint_off -rule MULTIDRIVEN -file "sim/ecp5/*"
lint_off -rule TIMESCALEMOD -file "sim/ecp5/*"
endef
export LINT_WAIVERS

.PHONY: lint lint-selftest

$(LINT_BUILD)/waivers.vlt: mk/lint.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$LINT_WAIVERS" > $@

lint: $(LINT_BUILD)/waivers.vlt
	@test -n "$(RTL_SOURCES)" || { echo "lint: no RTL found"; exit 1; }
	verilator $(LINT_FLAGS) $< $(UNIT_WAIVERS) $(LINT_SOURCES)
	@echo "lint: $(words $(RTL_PACKAGES) $(RTL_SOURCES)) RTL files clean"

# A half-driven output must fail with the same flags and waivers
lint-selftest: $(LINT_BUILD)/waivers.vlt
	@printf 'module lint_bad (input logic a, output logic [1:0] y);\n  assign y[0] = a;\nendmodule\n' > $(LINT_BUILD)/lint_bad.sv
	@if verilator $(LINT_FLAGS) $< $(SIM_MODELS) rtl/tsf_pkg.sv $(LINT_BUILD)/lint_bad.sv > $(LINT_BUILD)/selftest.log 2>&1; then \
		echo "lint-selftest: a bad unit passed lint"; exit 1; \
	else \
		grep -q "lint_bad.sv" $(LINT_BUILD)/selftest.log || { echo "lint-selftest: failed without naming the bad unit"; cat $(LINT_BUILD)/selftest.log; exit 1; }; \
		echo "lint-selftest: the bad unit failed lint as expected"; \
	fi
