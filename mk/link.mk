LINK_BUILD := $(BUILD)/link
LINK_TABLES := $(if $(wildcard rtl/generated/tsf_tables_pkg.sv),rtl/generated/tsf_tables_pkg.sv,$(LINK_BUILD)/tsf_tables_pkg.sv)
LINK_PACKAGES := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv $(LINK_TABLES) rtl/link/link_pkg.sv
LINK_UNITS := rtl/common/sync2.sv rtl/common/async_fifo.sv \
	rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv rtl/link/link_rx.sv \
	rtl/link/module_table.sv rtl/link/hit_convert.sv rtl/link/hit_fifo.sv rtl/link/link_route.sv \
	rtl/link/l2_merge.sv rtl/link/link_hits.sv rtl/link/link_side.sv rtl/link/output_link.sv
LINK_RTL := $(LINK_PACKAGES) $(LINK_UNITS)
LINK_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX2F.v
LINK_LINT_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET
LINK_VERILATE := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module tb_link

.PHONY: tb-link tb-link-rx tb-link-rx-mutant tb-link-mutant tb-link-models lint-link ooc-link ooc-link-rx ooc-link-hits

$(LINK_BUILD)/tsf_tables_pkg.sv: tb/link/standin_tables.py
	mkdir -p $(LINK_BUILD)
	$(PYTHON) tb/link/standin_tables.py $@

lint-link: $(LINK_TABLES)
	for top in link_side output_link; do \
	  verilator --lint-only -Wall $(LINK_LINT_WAIVERS) --timing --timescale 1ps/1ps --top-module $$top \
	    $(LINK_RTL) tb/link/lint.vlt $(LINK_MODELS) || exit 1; \
	done

$(LINK_BUILD)/obj/Vtb_link: $(LINK_TABLES) $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv
	mkdir -p $(LINK_BUILD)
	$(LINK_VERILATE) -Mdir $(LINK_BUILD)/obj $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv \
	  > $(LINK_BUILD)/verilate.log 2>&1 || (tail -40 $(LINK_BUILD)/verilate.log; exit 1)

# Layer-ordered frames built with the model and the hits that each sector must receive
$(LINK_BUILD)/link_vectors.txt: tb/link/link_vectors.py $(LINK_TABLES) $(wildcard model/tsf/*.py)
	mkdir -p $(LINK_BUILD)
	PYTHONPATH=model $(PYTHON) tb/link/link_vectors.py $(LINK_TABLES) $@

tb-link: $(LINK_BUILD)/obj/Vtb_link $(LINK_BUILD)/link_vectors.txt tb-link-rx
	cd $(LINK_BUILD) && status=0 && ./obj/Vtb_link +verilator+seed+1 $(LINK_TB_ARGS) > tb_link.log 2>&1 || status=$$?; \
	  cat tb_link.log; grep -q "^[0-9]* passed, 0 failed" tb_link.log && exit $$status; exit 1

# RECEIVER WITH DRIFTING CLOCKS
LINK_RX_TB := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/link/link_pkg.sv rtl/common/sync2.sv rtl/common/async_fifo.sv \
	rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv rtl/link/link_rx.sv \
	rtl/link/output_link.sv
LINK_RX_VERILATE := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module tb_link_rx

$(LINK_BUILD)/rx/obj/Vtb_link_rx: $(LINK_RX_TB) $(LINK_MODELS) tb/link/tb_link_rx.sv
	mkdir -p $(LINK_BUILD)/rx
	$(LINK_RX_VERILATE) -Mdir $(LINK_BUILD)/rx/obj $(LINK_RX_TB) $(LINK_MODELS) tb/link/tb_link_rx.sv \
	  > $(LINK_BUILD)/rx/verilate.log 2>&1 || (tail -40 $(LINK_BUILD)/rx/verilate.log; exit 1)

# The second run moves every lane edge over 300 ps peak to peak, with equal pair delays
tb-link-rx: $(LINK_BUILD)/rx/obj/Vtb_link_rx
	cd $(LINK_BUILD)/rx && status=0 && ./obj/Vtb_link_rx > tb_link_rx.log 2>&1 || status=$$?; \
	  cat tb_link_rx.log; grep -q "^[0-9]* passed, 0 failed" tb_link_rx.log || exit 1; test $$status -eq 0 || exit 1; \
	  ./obj/Vtb_link_rx +jitter=300 +equal_skew > tb_link_rx_jitter.log 2>&1 || status=$$?; \
	  cat tb_link_rx_jitter.log; grep -q "^[0-9]* passed, 0 failed" tb_link_rx_jitter.log && exit $$status; exit 1

# Two planted faults must each fail: the receiver that drops every idle at the high-water mark,
# and one that drops them without the idle guard while the parser's state still lags.
LINK_RX_FAULTS := any_idle no_guard
LINK_RX_FAULT_any_idle := s/between_frames_link \&\& idle_guard/1'b1/
LINK_RX_FAULT_no_guard := s/between_frames_link \&\& idle_guard/between_frames_link/

$(LINK_BUILD)/rx/%/link_rx.sv: rtl/link/link_rx.sv
	mkdir -p $(@D)
	sed "$(LINK_RX_FAULT_$*)" $< > $@
	! cmp -s $< $@

$(LINK_BUILD)/rx/%/obj/Vtb_link_rx: $(LINK_RX_TB) $(LINK_MODELS) tb/link/tb_link_rx.sv $(LINK_BUILD)/rx/%/link_rx.sv
	$(LINK_RX_VERILATE) -Mdir $(@D) $(filter-out rtl/link/link_rx.sv,$(LINK_RX_TB)) $(LINK_BUILD)/rx/$*/link_rx.sv \
	  $(LINK_MODELS) tb/link/tb_link_rx.sv > $(LINK_BUILD)/rx/$*/verilate.log 2>&1 \
	  || (tail -40 $(LINK_BUILD)/rx/$*/verilate.log; exit 1)

# Three planted inputs must each fail their own check: a trained tap moved 12 taps off, a bit
# flipped in a frame sent while the link is up, and a forwarded clock stopped for 100 us just after
# a retraining starts.
LINK_RX_PLANTS := tap crc stop
LINK_RX_PLANT_tap := taps of the eye centre
LINK_RX_PLANT_crc := received as sent
LINK_RX_PLANT_stop := up within

tb-link-rx-mutant: $(foreach fault,$(LINK_RX_FAULTS),$(LINK_BUILD)/rx/$(fault)/obj/Vtb_link_rx) $(LINK_BUILD)/rx/obj/Vtb_link_rx
	for fault in $(LINK_RX_FAULTS); do \
	  if $(LINK_BUILD)/rx/$$fault/obj/Vtb_link_rx > $(LINK_BUILD)/rx/$$fault/tb.log 2>&1; then \
	    echo "receiver testbench missed the $$fault fault"; exit 1; \
	  else grep -m1 "FAIL" $(LINK_BUILD)/rx/$$fault/tb.log; echo "receiver testbench caught the $$fault fault"; fi; \
	done
	$(foreach plant,$(LINK_RX_PLANTS),\
	  if $(LINK_BUILD)/rx/obj/Vtb_link_rx +plant=$(plant) > $(LINK_BUILD)/rx/plant_$(plant).log 2>&1; then \
	    echo "receiver testbench missed the planted $(plant)"; exit 1; fi; \
	  grep -m1 "FAIL.*$(LINK_RX_PLANT_$(plant))" $(LINK_BUILD)/rx/plant_$(plant).log \
	    || { echo "receiver testbench failed the planted $(plant) on another check"; exit 1; }; \
	  echo "receiver testbench caught the planted $(plant)";)

# Four planted faults must each fail: one expected layer-2 hit moved out of key order, the
# tie-break between equal indices turned round in a copy of l2_merge, a copy of l2_merge that
# passes the hits at or above the layer-2 cut, and a copy that writes rho1 into the rho3 half of
# its ratio table.
LINK_MUTANT := $(LINK_BUILD)/mutant
$(LINK_MUTANT)/l2_merge.sv: rtl/link/l2_merge.sv
	mkdir -p $(LINK_MUTANT)
	sed 's/lower\[a\]\[b\] = !(bound\[b\] < bound\[a\]);/lower[a][b] = !(bound[b] <= bound[a]);/' $< > $@
	! cmp -s $< $@

$(LINK_MUTANT)/obj/Vtb_link: $(LINK_TABLES) $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv $(LINK_MUTANT)/l2_merge.sv
	$(LINK_VERILATE) -Mdir $(LINK_MUTANT)/obj $(filter-out rtl/link/l2_merge.sv,$(LINK_RTL)) \
	  $(LINK_MUTANT)/l2_merge.sv $(LINK_MODELS) tb/link/tb_link.sv > $(LINK_MUTANT)/verilate.log 2>&1 \
	  || (tail -40 $(LINK_MUTANT)/verilate.log; exit 1)

LINK_CUT_MUTANT := $(LINK_BUILD)/cut_mutant
$(LINK_CUT_MUTANT)/l2_merge.sv: rtl/link/l2_merge.sv
	mkdir -p $(LINK_CUT_MUTANT)
	sed 's/out_late <= cut_valid && !(selected.key < cut_key);/out_late <= 1'"'"'b0;/' $< > $@
	! cmp -s $< $@

$(LINK_CUT_MUTANT)/obj/Vtb_link: $(LINK_TABLES) $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv $(LINK_CUT_MUTANT)/l2_merge.sv
	$(LINK_VERILATE) -Mdir $(LINK_CUT_MUTANT)/obj $(filter-out rtl/link/l2_merge.sv,$(LINK_RTL)) \
	  $(LINK_CUT_MUTANT)/l2_merge.sv $(LINK_MODELS) tb/link/tb_link.sv > $(LINK_CUT_MUTANT)/verilate.log 2>&1 \
	  || (tail -40 $(LINK_CUT_MUTANT)/verilate.log; exit 1)

LINK_RATIO_MUTANT := $(LINK_BUILD)/ratio_mutant
$(LINK_RATIO_MUTANT)/l2_merge.sv: rtl/link/l2_merge.sv
	mkdir -p $(LINK_RATIO_MUTANT)
	sed 's/if (ratio_write && !tbl_addr\[7\])/if (ratio_write \&\& tbl_addr[7])/' $< > $@
	! cmp -s $< $@

$(LINK_RATIO_MUTANT)/obj/Vtb_link: $(LINK_TABLES) $(LINK_RTL) $(LINK_MODELS) tb/link/tb_link.sv $(LINK_RATIO_MUTANT)/l2_merge.sv
	$(LINK_VERILATE) -Mdir $(LINK_RATIO_MUTANT)/obj $(filter-out rtl/link/l2_merge.sv,$(LINK_RTL)) \
	  $(LINK_RATIO_MUTANT)/l2_merge.sv $(LINK_MODELS) tb/link/tb_link.sv > $(LINK_RATIO_MUTANT)/verilate.log 2>&1 \
	  || (tail -40 $(LINK_RATIO_MUTANT)/verilate.log; exit 1)

tb-link-mutant: $(LINK_BUILD)/obj/Vtb_link $(LINK_MUTANT)/obj/Vtb_link $(LINK_CUT_MUTANT)/obj/Vtb_link \
		$(LINK_RATIO_MUTANT)/obj/Vtb_link $(LINK_BUILD)/link_vectors.txt tb-link-rx-mutant
	cd $(LINK_BUILD) && if ./obj/Vtb_link +break_order > tb_link_mutant.log 2>&1; then \
	  echo "order check missed a swapped hit"; exit 1; \
	else grep -m1 "FAIL" tb_link_mutant.log; echo "order check caught the swapped hit"; fi
	cd $(LINK_BUILD) && if ./mutant/obj/Vtb_link > tb_link_tiebreak.log 2>&1; then \
	  echo "testbench missed the turned tie-break"; exit 1; \
	else grep -m1 "FAIL" tb_link_tiebreak.log; echo "testbench caught the turned tie-break"; fi
	cd $(LINK_BUILD) && if ./cut_mutant/obj/Vtb_link > tb_link_cut.log 2>&1; then \
	  echo "testbench missed the hits passed above the cut"; exit 1; \
	else grep -m1 "above the cut" tb_link_cut.log; echo "testbench caught the hits passed above the cut"; fi
	cd $(LINK_BUILD) && if ./ratio_mutant/obj/Vtb_link > tb_link_ratio.log 2>&1; then \
	  echo "testbench missed the ratio written into the wrong half"; exit 1; \
	else grep -m1 "FAIL" tb_link_ratio.log; echo "testbench caught the ratio written into the wrong half"; fi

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

# OUT-OF-CONTEXT TIMING
# A third above the clocks: 320 MHz on the forwarded link clock and 160 MHz on the core clock.
# One receiver is placed with its pins, because DELAYF and IDDRX1F must sit at a pad, and its
# core-side ports go through a scan chain. The hit path of all six links runs out of context.
# LINK_SEEDS run side by side, two at a time.
LINK_SEEDS ?= 1 2
LINK_OOC := $(LINK_BUILD)/ooc
LINK_RX_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/link/link_pkg.sv rtl/common/sync2.sv \
	rtl/common/async_fifo.sv rtl/link/link_capture.sv rtl/link/link_train.sv rtl/link/link_parser.sv \
	rtl/link/link_rx.sv tb/link/link_rx_timing.sv
LINK_HITS_RTL := rtl/tsf_pkg.sv $(LINK_TABLES) rtl/link/link_pkg.sv rtl/link/module_table.sv \
	rtl/link/hit_convert.sv rtl/link/hit_fifo.sv rtl/link/link_route.sv rtl/link/l2_merge.sv \
	rtl/link/link_hits.sv

$(LINK_OOC)/link_rx.json: $(LINK_RX_RTL)
	mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/synth_link_rx.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang --top link_rx_timing $(LINK_RX_RTL); \
	  synth_ecp5 -top link_rx_timing -json $@; \
	  select -assert-count 3 t:DELAYF; select -assert-count 3 t:IDDRX1F; \
	  tee -q -o $(LINK_OOC)/link_rx_stat.txt stat"

$(LINK_OOC)/link_hits.json: $(LINK_HITS_RTL)
	mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/synth_link_hits.log -p "read_slang --top link_hits $(LINK_HITS_RTL); \
	  synth_ecp5 -top link_hits -json $@; select -assert-count 6 t:MULT18X18D; \
	  tee -q -o $(LINK_OOC)/link_hits_stat.txt stat"

$(LINK_OOC)/core_clock.py:
	mkdir -p $(LINK_OOC)
	echo 'ctx.addClock("clk_core", 160)' > $@

$(LINK_OOC)/link_rx_%.log: $(LINK_OOC)/link_rx.json tb/link/link_rx_timing.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf tb/link/link_rx_timing.lpf \
	  --placer static --seed $* --report $(LINK_OOC)/link_rx_$*.report.json > $@ 2>&1 || (tail -5 $@; exit 1)

$(LINK_OOC)/link_hits_%.log: $(LINK_OOC)/link_hits.json $(LINK_OOC)/core_clock.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --out-of-context \
	  --pre-pack $(LINK_OOC)/core_clock.py --placer static --seed $* \
	  --report $(LINK_OOC)/link_hits_$*.report.json > $@ 2>&1 || (tail -5 $@; exit 1)

# Each unit is judged apart by its routed figures, and every seed runs even after one misses
ooc-link-rx ooc-link-hits: ooc-link-%:
	status=0; $(MAKE) -k -j 2 $(foreach seed,$(LINK_SEEDS),$(LINK_OOC)/link_$*_$(seed).log) || status=1; \
	for seed in $(LINK_SEEDS); do \
	  echo "link_$* seed $$seed:"; \
	  $(PYTHON) tools/pnr_summary.py $(LINK_OOC)/link_$*_$$seed.log $(LINK_OOC)/link_$*_$$seed.report.json || status=1; \
	done; exit $$status

ooc-link:
	status=0; $(MAKE) ooc-link-rx || status=1; $(MAKE) ooc-link-hits || status=1; exit $$status
