# OUT-OF-CONTEXT TIMING
# The sector engine's search side and its binner, each placed and routed alone at
# 160 MHz, a third above the 120 MHz core clock, which the full device takes back.
# nextpnr uses one core, so run the units side by side with make -j.
OOC_BUILD := $(BUILD)/ooc
OOC_FREQ ?= 160
OOC_SEED ?= 1
OOC_UNITS := search_core binner

ENGINE_RTL := rtl/tsf_pkg.sv rtl/generated/tsf_tables_pkg.sv rtl/engine/engine_pkg.sv \
	rtl/engine/store_ebr.sv rtl/engine/pattern_store.sv rtl/engine/layer2_list.sv \
	rtl/engine/band_projection.sv rtl/engine/road_search.sv rtl/engine/search_core.sv rtl/engine/binner.sv

.PHONY: ooc $(addprefix ooc-,$(OOC_UNITS))

ooc: $(addprefix ooc-,$(OOC_UNITS))

$(OOC_BUILD)/%/netlist.json: $(ENGINE_RTL) mk/ooc.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang -D SYNTHESIS $(ENGINE_RTL) --top $*; \
		synth_ecp5 -top $* -nowidelut -json $@; tee -q -o $(@D)/synth_stat.txt stat"

# The run fails when the clock misses the target, so allow-fail only keeps the report.
$(addprefix ooc-,$(OOC_UNITS)): ooc-%: $(OOC_BUILD)/%/netlist.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(OOC_FREQ) \
		--seed $(OOC_SEED) --placer static --timing-allow-fail --json $< \
		--report $(OOC_BUILD)/$*/report.json --log $(OOC_BUILD)/$*/pnr.log
	$(PYTHON) -c "import json, sys; r = json.load(open('$(OOC_BUILD)/$*/report.json')); \
		f = r['fmax']['clk']; print('$*: %.1f MHz for %.1f MHz' % (f['achieved'], f['constraint'])); \
		sys.exit(f['achieved'] < f['constraint'])"

# ENGINE UNIT TESTBENCHES
ENGINE_TB_BUILD := $(BUILD)/engine/tb
ENGINE_VERILATOR := verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert

.PHONY: tb-engine tb-engine-store

$(ENGINE_TB_BUILD)/store/Vtb_store: $(ENGINE_RTL) tb/engine/tb_store.sv
	mkdir -p $(@D)
	$(ENGINE_VERILATOR) --Mdir $(@D) --top-module tb_store rtl/tsf_pkg.sv rtl/engine/store_ebr.sv \
		rtl/engine/pattern_store.sv rtl/engine/binner.sv tb/engine/tb_store.sv

# The run with one expected bit flipped in event 3 must fail and name that event.
tb-engine-store: $(ENGINE_TB_BUILD)/store/Vtb_store
	$< +verilator+error+limit+1000 > $(ENGINE_TB_BUILD)/store.log 2>&1; status=$$?; \
	grep -h "PASS\|FAIL\|scrub\|Error" $(ENGINE_TB_BUILD)/store.log | head -20; \
	if $< +corrupt=3 +verilator+error+limit+1000 > $(ENGINE_TB_BUILD)/store_corrupt.log 2>&1; then \
		echo "tb-engine-store: the corrupted expectation passed"; status=1; \
	elif ! grep -q "event 3 copy 0 row 57" $(ENGINE_TB_BUILD)/store_corrupt.log; then \
		echo "tb-engine-store: the corrupted run failed without naming event 3"; status=1; \
	else echo "tb-engine-store: the corrupted expectation failed as it should"; fi; \
	exit $$status

tb-engine: tb-engine-store

$(ENGINE_TB_BUILD)/search/Vtb_search: $(ENGINE_RTL) tb/engine/tb_search.sv
	mkdir -p $(@D)
	$(ENGINE_VERILATOR) --Mdir $(@D) --top-module tb_search $(ENGINE_RTL) tb/engine/tb_search.sv

# Matches of eight sector-1 events from the model, one of them dense enough to
# stop on the work budget, and 40 at full occupancy, run without and with output
# stalls. The copy with one wrong road in event 2 must fail and name that event.
tb-engine-search: $(ENGINE_TB_BUILD)/search/Vtb_search
	$(PYTHON) tb/engine/search_cases.py --out $(ENGINE_TB_BUILD)/search.vec --events 8 --full 40
	$(PYTHON) tb/engine/search_cases.py --out $(ENGINE_TB_BUILD)/search_corrupt.vec --events 3 --corrupt 2 > /dev/null
	status=0; \
	for stall in 0 20; do \
		$< +vectors=$(ENGINE_TB_BUILD)/search.vec +stall=$$stall +verilator+error+limit+1000 \
			> $(ENGINE_TB_BUILD)/search_stall$$stall.log 2>&1 || status=1; \
		grep -h "^event\|PASS\|FAIL\|Error" $(ENGINE_TB_BUILD)/search_stall$$stall.log | head -20; \
	done; \
	if $< +vectors=$(ENGINE_TB_BUILD)/search_corrupt.vec +verilator+error+limit+1000 \
		> $(ENGINE_TB_BUILD)/search_corrupt.log 2>&1; then \
		echo "tb-engine-search: the corrupted expectation passed"; status=1; \
	elif ! grep -q "event 2 match 2" $(ENGINE_TB_BUILD)/search_corrupt.log; then \
		echo "tb-engine-search: the corrupted run failed without naming event 2"; status=1; \
	else echo "tb-engine-search: the corrupted expectation failed as it should"; fi; \
	exit $$status

# A work register that never runs out must trip the check that the match count
# and the extraction agree on a hit's last token.
$(ENGINE_TB_BUILD)/extraction/Vtb_search: $(ENGINE_RTL) tb/engine/tb_search.sv
	mkdir -p $(@D)
	sed 's/work_single <= one_bit(work & ~work_low);/work_single <= 1'"'"'b0;/' rtl/engine/road_search.sv \
		> $(@D)/road_search.sv
	! cmp -s rtl/engine/road_search.sv $(@D)/road_search.sv
	$(ENGINE_VERILATOR) --Mdir $(@D) --top-module tb_search $(filter-out rtl/engine/road_search.sv,$(ENGINE_RTL)) \
		$(@D)/road_search.sv tb/engine/tb_search.sv

tb-engine-extraction: $(ENGINE_TB_BUILD)/extraction/Vtb_search tb-engine-search
	$< +vectors=$(ENGINE_TB_BUILD)/search_corrupt.vec +verilator+error+limit+1000 \
		> $(ENGINE_TB_BUILD)/search_extraction.log 2>&1; \
	if grep -q "match count and extraction disagree" $(ENGINE_TB_BUILD)/search_extraction.log; then \
		echo "tb-engine-extraction: the extraction fault was caught"; \
	else echo "tb-engine-extraction: the extraction fault was not caught"; exit 1; fi

tb-engine: tb-engine-search tb-engine-extraction
