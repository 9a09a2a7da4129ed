# TOP-LEVEL TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_JOBS ?= $(shell nproc)
CASE ?= ci
SCENARIO ?= normal
OPTIONS ?=

RTL_PACKAGES := rtl/tsf_pkg.sv $(filter-out rtl/tsf_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
RTL_SOURCES := $(sort $(filter-out %_pkg.sv,$(shell find rtl -name '*.sv')))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))
TB_SOURCES := tb/top/tb_top.sv tb/top/tb_top_dut.svh

# Dynamic delays in the testbench are intended, and the design units may warn freely here because lint
# judges them.
TB_VERILATOR := verilator --binary --timing -O2 -j $(TB_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module tb_top -Itb/top

.PHONY: tb-top tb-ci tb-selftest tb-build

$(TB_BUILD)/top/obj/tb_top: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/top/obj -o tb_top $(SIM_MODELS) $(RTL_PACKAGES) $(RTL_SOURCES) tb/top/tb_top.sv

$(TB_BUILD)/echo/obj/tb_echo: rtl/tsf_pkg.sv tb/top/echo_board.sv $(TB_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) +define+ECHO_BOARD -Mdir $(TB_BUILD)/echo/obj -o tb_echo rtl/tsf_pkg.sv tb/top/echo_board.sv tb/top/tb_top.sv

tb-build: $(TB_BUILD)/top/obj/tb_top

tb-top: $(TB_BUILD)/top/obj/tb_top
	$(PYTHON) tb/top/run_cases.py one --simulator $< --build $(TB_BUILD)/runs \
		--case $(CASE) --scenario $(SCENARIO) $(if $(OPTIONS),--option "$(OPTIONS)")

tb-selftest: $(TB_BUILD)/echo/obj/tb_echo
	$(PYTHON) tb/top/run_cases.py selftest --simulator $< --build $(TB_BUILD)/selftest

# A failed build still runs the case table, so every case is counted and none is skipped
tb-ci:
	@$(MAKE) --no-print-directory $(TB_BUILD)/top/obj/tb_top || echo "tb-ci: testbench build failed"
	$(PYTHON) tb/top/run_cases.py ci --simulator $(TB_BUILD)/top/obj/tb_top --build $(TB_BUILD)/runs
