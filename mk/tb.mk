# TOP-LEVEL TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 4
TB_RUNS ?= $(TB_JOBS)
CASE ?= ci
SCENARIO ?= normal
OPTIONS ?=
TB_ONLY ?=

TB_SOURCES := tb/top/tb_top.sv tb/top/tb_top_dut.svh

# Dynamic delays in the testbench are intended, and the design units may warn freely here because lint
# judges them.
TB_VERILATOR := verilator --binary --timing -O2 -j $(TB_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module tb_top -Itb/top

.PHONY: tb-top tb-ci tb-selftest tb-build

# LANE_TAPS lets the testbench read the DELAYF taps of the RTL hierarchy, which the netlist and the
# boards around the top do not have.
$(TB_BUILD)/top/obj/tb_top: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) +define+LANE_TAPS -Mdir $(TB_BUILD)/top/obj -o tb_top $(SIM_MODELS) $(RTL_PACKAGES) $(RTL_SOURCES) \
		tb/top/tb_top.sv

$(TB_BUILD)/echo/obj/tb_echo: rtl/tsf_pkg.sv tb/top/echo_board.sv $(TB_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) +define+ECHO_BOARD -Mdir $(TB_BUILD)/echo/obj -o tb_echo rtl/tsf_pkg.sv tb/top/echo_board.sv tb/top/tb_top.sv

tb-build: $(TB_BUILD)/top/obj/tb_top

tb-top: $(TB_BUILD)/top/obj/tb_top
	$(PYTHON) tb/top/run_cases.py one --simulator $< --build $(TB_BUILD)/runs \
		--case $(CASE) --scenario $(SCENARIO) $(if $(OPTIONS),--option "$(OPTIONS)")

tb-selftest: $(TB_BUILD)/echo/obj/tb_echo
	$(PYTHON) tb/top/run_cases.py selftest --simulator $< --build $(TB_BUILD)/selftest --jobs $(TB_RUNS)

# A failed build still runs the case table, so every case is counted and none is skipped
tb-ci:
	@$(MAKE) --no-print-directory $(TB_BUILD)/top/obj/tb_top || echo "tb-ci: testbench build failed"
	$(PYTHON) tb/top/run_cases.py ci --simulator $(TB_BUILD)/top/obj/tb_top --build $(TB_BUILD)/runs --jobs $(TB_RUNS) \
		$(foreach name,$(TB_ONLY),--only $(name))

# CLOCK AND FLYWHEEL UNIT TESTBENCHES
CLOCKS_BUILD := $(TB_BUILD)/clocks
CLOCKS_IVERILOG := iverilog -g2012 -Wno-timescale

.PHONY: tb-clocks

$(CLOCKS_BUILD)/tb_clocks.vvp: $(SIM_MODELS) rtl/common/sync2.sv rtl/top/reset_sync.sv rtl/top/clock_monitor.sv \
		rtl/top/clocks.sv tb/clocks/tb_clocks.sv
	@mkdir -p $(@D)
	$(CLOCKS_IVERILOG) -s tb_clocks -o $@ $^

$(CLOCKS_BUILD)/tb_flywheel.vvp: rtl/tsf_pkg.sv rtl/top/flywheel.sv tb/clocks/tb_flywheel.sv
	@mkdir -p $(@D)
	$(CLOCKS_IVERILOG) -s tb_flywheel -o $@ $^

# Each testbench must pass on the design and fail with its planted fault
tb-clocks: $(CLOCKS_BUILD)/tb_clocks.vvp $(CLOCKS_BUILD)/tb_flywheel.vvp
	@failed=0; \
	for run in "clocks none" "clocks link_stays_down" "flywheel none" "flywheel late_mark"; do \
		set -- $$run; \
		log=$(CLOCKS_BUILD)/$$1-$$2.log; \
		if [ $$2 = none ]; then expected=PASSED; else expected=FAILED; fi; \
		vvp -n $(CLOCKS_BUILD)/tb_$$1.vvp +fault=$$2 > $$log 2>&1; \
		if grep -q "^tb_$$1: $$expected" $$log; then echo "ok   tb_$$1, fault $$2: $$expected as expected"; \
		else echo "FAIL tb_$$1, fault $$2: expected $$expected, log $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "tb-clocks: $$failed of 4 runs failed"; \
	test $$failed -eq 0

# LINE COVERAGE, OUTSIDE CI
# The CI cases and the host cases on testbenches built with line coverage. Each simulator is
# called through a wrapper that gives every run its own coverage file, so the case runners stay
# as they are. The merged figure counts the lines of rtl/ and fails below 90%.
COVERAGE_BUILD := $(TB_BUILD)/coverage
COVERAGE_WRAPPER = printf '\043!/bin/sh\nexec %s "$$@" +verilator+coverage+file+%s/run-$$$$.dat\n' $(abspath $(1)) $(abspath $(2)) > $(3); chmod +x $(3)

.PHONY: coverage

$(COVERAGE_BUILD)/top/tb_top: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line +define+LANE_TAPS -Mdir $(@D) -o tb_top $(SIM_MODELS) $(RTL_PACKAGES) $(RTL_SOURCES) \
		tb/top/tb_top.sv \
		> $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

$(COVERAGE_BUILD)/host/tb_host: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(HOSTCASES_SOURCES) $(HOSTCASES_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line +define+DUT=host_board -Mdir $(@D) -o tb_host $(SIM_MODELS) $(RTL_PACKAGES) \
		$(RTL_SOURCES) $(HOSTCASES_SOURCES) > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

coverage: $(COVERAGE_BUILD)/top/tb_top $(COVERAGE_BUILD)/host/tb_host
	rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/runs $(COVERAGE_BUILD)/host-runs
	mkdir -p $(COVERAGE_BUILD)/data
	$(call COVERAGE_WRAPPER,$(COVERAGE_BUILD)/top/tb_top,$(COVERAGE_BUILD)/data,$(COVERAGE_BUILD)/top_run)
	$(call COVERAGE_WRAPPER,$(COVERAGE_BUILD)/host/tb_host,$(COVERAGE_BUILD)/data,$(COVERAGE_BUILD)/host_run)
	-$(PYTHON) tb/top/run_cases.py ci --simulator $(COVERAGE_BUILD)/top_run --build $(COVERAGE_BUILD)/runs --jobs $(TB_RUNS)
	-$(PYTHON) tb/top/host_cases.py run --simulator $(COVERAGE_BUILD)/host_run --build $(COVERAGE_BUILD)/host-runs --jobs $(TB_RUNS)
	verilator_coverage --write-info $(COVERAGE_BUILD)/rtl.info $(COVERAGE_BUILD)/data/*.dat
	$(PYTHON) tools/line_coverage.py $(COVERAGE_BUILD)/rtl.info
