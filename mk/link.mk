LINK_BUILD := $(BUILD)/link
LINK_TABLES := $(if $(wildcard rtl/generated/tsf_tables_pkg.sv),rtl/generated/tsf_tables_pkg.sv,$(LINK_BUILD)/tsf_tables_pkg.sv)
LINK_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv $(LINK_TABLES) \
	rtl/common/sync2.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv \
	rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv rtl/link/link_rx.sv \
	rtl/link/lane_merge.sv rtl/link/hit_convert.sv rtl/link/output_link.sv
LINK_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX2F.v
LINK_LINT_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET

.PHONY: tb-link tb-link-mutant lint-link synth-link ooc-link

$(LINK_BUILD)/tsf_tables_pkg.sv: tb/link/standin_tables.py
	mkdir -p $(LINK_BUILD)
	$(PYTHON) tb/link/standin_tables.py $@

lint-link: $(LINK_TABLES)
	for top in link_rx lane_merge hit_convert output_link; do \
	  verilator --lint-only -Wall $(LINK_LINT_WAIVERS) --timing --timescale 1ps/1ps --top-module $$top \
	    $(LINK_RTL) tb/link/lint.vlt $(LINK_MODELS) || exit 1; \
	done

$(LINK_BUILD)/obj/Vtb_link: $(LINK_TABLES) $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv
	mkdir -p $(LINK_BUILD)
	verilator --binary --timing -j 0 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_link -Mdir $(LINK_BUILD)/obj $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv \
	  > $(LINK_BUILD)/verilate.log 2>&1 || (tail -40 $(LINK_BUILD)/verilate.log; exit 1)

tb-link: $(LINK_BUILD)/obj/Vtb_link
	cd $(LINK_BUILD) && ./obj/Vtb_link +verilator+seed+1 | tee tb_link.log

# The testbench must fail when one expected hit is moved out of merge order.
tb-link-mutant: $(LINK_BUILD)/obj/Vtb_link
	cd $(LINK_BUILD) && if ./obj/Vtb_link +break_order > tb_link_mutant.log 2>&1; then \
	  echo "order check missed a swapped hit"; exit 1; \
	else grep -m1 "FAIL" tb_link_mutant.log; echo "order check caught the swapped hit"; fi

# Placed and routed timing of one input link at a third above the 120 and 240 MHz clocks.
LINK_SEED ?= 1
LINK_RX_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/common/sync2.sv rtl/common/async_fifo.sv \
	rtl/common/sync_fifo.sv rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv \
	rtl/link/link_rx.sv tb/link/link_rx_timing.sv

$(LINK_BUILD)/link_rx_timing.json: $(LINK_RX_RTL)
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth_link_rx.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang --top link_rx_timing $(LINK_RX_RTL); \
	  synth_ecp5 -top link_rx_timing -json $@; \
	  select -assert-count 3 t:DELAYF; select -assert-count 3 t:IDDRX1F; \
	  tee -o $(LINK_BUILD)/link_rx_stat.txt stat"

ooc-link: $(LINK_BUILD)/link_rx_timing.json tb/link/link_rx_timing.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf tb/link/link_rx_timing.lpf \
	  --seed $(LINK_SEED) --report $(LINK_BUILD)/link_rx_timing_report.json > $(LINK_BUILD)/link_rx_pnr.log 2>&1; \
	  status=$$?; grep -E "Max frequency|ERROR" $(LINK_BUILD)/link_rx_pnr.log; exit $$status
