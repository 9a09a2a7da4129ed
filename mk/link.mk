LINK_BUILD := $(BUILD)/link
LINK_TABLES := $(if $(wildcard rtl/generated/tsf_tables_pkg.sv),rtl/generated/tsf_tables_pkg.sv,$(LINK_BUILD)/tsf_tables_pkg.sv)
LINK_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv $(LINK_TABLES) \
	rtl/common/sync2.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv \
	rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv rtl/link/link_rx.sv \
	rtl/link/lane_merge.sv rtl/link/hit_convert.sv rtl/link/output_link.sv
LINK_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX2F.v
LINK_LINT_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET

.PHONY: tb-link tb-link-mutant tb-link-models lint-link ooc-link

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

# Layer-1 frames of the ci case with the model's merge order and rows
$(LINK_BUILD)/model_vectors.txt: tb/link/model_vectors.py $(LINK_TABLES) tests/cases/ci/link0.txt tests/cases/ci/link1.txt
	mkdir -p $(LINK_BUILD)
	PYTHONPATH=model $(PYTHON) tb/link/model_vectors.py tests/cases/ci $(LINK_TABLES) $@

tb-link: $(LINK_BUILD)/obj/Vtb_link $(LINK_BUILD)/model_vectors.txt
	cd $(LINK_BUILD) && status=0 && ./obj/Vtb_link +verilator+seed+1 $(LINK_TB_ARGS) > tb_link.log 2>&1 || status=$$?; \
	  cat tb_link.log; grep -q "^[0-9]* passed, 0 failed" tb_link.log && exit $$status; exit 1

# The testbench must fail when one expected hit is moved out of merge order.
tb-link-mutant: $(LINK_BUILD)/obj/Vtb_link $(LINK_BUILD)/model_vectors.txt
	cd $(LINK_BUILD) && if ./obj/Vtb_link +break_order > tb_link_mutant.log 2>&1; then \
	  echo "order check missed a swapped hit"; exit 1; \
	else grep -m1 "FAIL" tb_link_mutant.log; echo "order check caught the swapped hit"; fi

# The I/O models must round-trip a lane in both simulators and fail with swapped bits.
tb-link-models: tb/link/tb_models.v $(LINK_MODELS)
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -o $(LINK_BUILD)/tb_models.vvp $^
	vvp -n $(LINK_BUILD)/tb_models.vvp | tee $(LINK_BUILD)/tb_models_icarus.log | grep -q "^1 passed, 0 failed"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
	  -Mdir $(LINK_BUILD)/obj_models $^ > $(LINK_BUILD)/verilate_models.log 2>&1
	$(LINK_BUILD)/obj_models/Vtb_models | tee $(LINK_BUILD)/tb_models_verilator.log | grep -q "^1 passed, 0 failed"
	if vvp -n $(LINK_BUILD)/tb_models.vvp +break_order | grep -q "^1 passed"; then \
	  echo "model check missed swapped bits"; exit 1; fi
	echo "1 passed, 0 failed"

# Placed and routed timing at a third above the 120 and 240 MHz clocks. The input link is
# placed with its pins because DELAYF and IDDRX1F must sit at a pad, the core-side units run
# out of context. Every unit must keep its I/O primitives and multipliers as cells.
LINK_SEED ?= 1
LINK_RX_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/common/sync2.sv rtl/common/async_fifo.sv \
	rtl/common/sync_fifo.sv rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv \
	rtl/link/link_rx.sv tb/link/link_rx_timing.sv
LINK_CORE_UNITS := lane_merge hit_convert_1 hit_convert_2

$(LINK_BUILD)/link_rx_timing.json: $(LINK_RX_RTL)
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth_link_rx.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang --top link_rx_timing $(LINK_RX_RTL); \
	  synth_ecp5 -top link_rx_timing -json $@; \
	  select -assert-count 3 t:DELAYF; select -assert-count 3 t:IDDRX1F; \
	  tee -q -o $(LINK_BUILD)/link_rx_stat.txt stat"

$(LINK_BUILD)/lane_merge.json: rtl/tsf_pkg.sv rtl/link/lane_merge.sv
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth_lane_merge.log -p "read_slang --top lane_merge $^; \
	  synth_ecp5 -top lane_merge -json $@; tee -q -o $(LINK_BUILD)/lane_merge_stat.txt stat"

$(LINK_BUILD)/hit_convert_%.json: rtl/tsf_pkg.sv $(LINK_TABLES) rtl/link/hit_convert.sv
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth_hit_convert_$*.log -p "read_slang -G LAYER=$* --top hit_convert $^; \
	  synth_ecp5 -top hit_convert -json $@; select -assert-count $(if $(filter 2,$*),0,1) t:MULT18X18D; \
	  tee -q -o $(LINK_BUILD)/hit_convert_$*_stat.txt stat"

$(LINK_BUILD)/output_link.json: rtl/tsf_pkg.sv rtl/link/output_link.sv
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth_output_link.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang --top output_link $^; synth_ecp5 -top output_link -json $@; \
	  select -assert-count 4 t:ODDRX2F"

$(LINK_BUILD)/core_clock.py:
	mkdir -p $(LINK_BUILD)
	echo 'ctx.addClock("clk_core", 160)' > $@

ooc-link: $(LINK_BUILD)/link_rx_timing.json $(LINK_BUILD)/output_link.json \
	  $(LINK_CORE_UNITS:%=$(LINK_BUILD)/%.json) $(LINK_BUILD)/core_clock.py
	status=0; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(LINK_BUILD)/link_rx_timing.json \
	  --lpf tb/link/link_rx_timing.lpf --seed $(LINK_SEED) > $(LINK_BUILD)/link_rx_pnr.log 2>&1 || status=1; \
	echo "link_rx:"; grep -E "Max frequency" $(LINK_BUILD)/link_rx_pnr.log | tail -2; \
	for unit in $(LINK_CORE_UNITS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(LINK_BUILD)/$$unit.json --out-of-context \
	    --pre-pack $(LINK_BUILD)/core_clock.py --seed $(LINK_SEED) > $(LINK_BUILD)/$${unit}_pnr.log 2>&1 || status=1; \
	  echo "$$unit:"; grep -E "Max frequency" $(LINK_BUILD)/$${unit}_pnr.log | tail -1; \
	done; \
	exit $$status
