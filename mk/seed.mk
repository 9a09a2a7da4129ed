SEED_BUILD := $(BUILD)/seed
SEED_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/generated/tsf_tables_pkg.sv rtl/engine/engine_pkg.sv \
	rtl/seed/seed_pkg.sv rtl/seed/seed_ram.sv \
	rtl/seed/seed_lists.sv rtl/seed/seed_builder.sv rtl/seed/seed_record.sv rtl/seed/seed_unit.sv
SEED_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert

.PHONY: tb-seed tb-seed-mutant lint-seed ooc-seed

$(SEED_BUILD)/obj/Vtb_seed_unit: $(SEED_RTL) tb/seed/tb_seed_unit.sv
	mkdir -p $(SEED_BUILD)
	$(SEED_VERILATOR) --Mdir $(SEED_BUILD)/obj --top-module tb_seed_unit $^

$(SEED_BUILD)/cases.vec: tb/seed/seed_cases.py $(wildcard model/tsf/*.py)
	mkdir -p $(SEED_BUILD)
	$(PYTHON) tb/seed/seed_cases.py --out $@

$(SEED_BUILD)/corrupt.vec: tb/seed/seed_cases.py $(wildcard model/tsf/*.py)
	mkdir -p $(SEED_BUILD)
	$(PYTHON) tb/seed/seed_cases.py --out $@ --corrupt 3 > /dev/null

$(SEED_BUILD)/corrupt_cut.vec: tb/seed/seed_cases.py $(wildcard model/tsf/*.py)
	mkdir -p $(SEED_BUILD)
	$(PYTHON) tb/seed/seed_cases.py --out $@ --corrupt-cut > /dev/null

# Every run goes to the end and reports each wrong record, and a run with a
# failed assertion fails even when its records match. The runs differ in
# list-hit order, gaps, the first token and a core reset. Every run must cut
# the record of forced_stop_queue, so that case keeps reaching the forced stop.
# The runs on copies with one flipped expected symbol must fail, which shows
# that the exact check and the cut check can fail.
SEED_RUNS := "stall=30" "stall=0 +reverse" "stall=30 +reverse +reset_slot=6" "stall=0 +token_start=618 +idle=0"

tb-seed: $(SEED_BUILD)/obj/Vtb_seed_unit $(SEED_BUILD)/cases.vec $(SEED_BUILD)/corrupt.vec $(SEED_BUILD)/corrupt_cut.vec
	status=0; \
	for run in $(SEED_RUNS); do \
		log=$(SEED_BUILD)/tb_$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		echo "run +$$run"; \
		$(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/cases.vec +$$run \
			+verilator+error+limit+1000 > $$log 2>&1 || status=1; \
		grep -h "PASS\|FAIL\|wrong\|Assertion" $$log; \
		if grep -q "%Error" $$log; then echo "run +$$run: assertion failed"; status=1; fi; \
		if ! grep -q "cut record accepted" $$log; then echo "run +$$run: no record cut by the forced stop"; status=1; fi; \
	done; \
	if $(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/corrupt.vec +stall=30 \
		+verilator+error+limit+1000 > $(SEED_BUILD)/tb_corrupt.log 2>&1; then \
		echo "corrupted vectors passed"; status=1; \
	elif ! grep -q "^event 3: 1 symbols wrong" $(SEED_BUILD)/tb_corrupt.log; then \
		echo "corrupted vectors failed without naming event 3"; status=1; \
	fi; \
	if $(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/corrupt_cut.vec +stall=30 \
		+verilator+error+limit+1000 > $(SEED_BUILD)/tb_corrupt_cut.log 2>&1; then \
		echo "corrupted cut vectors passed"; status=1; \
	elif ! grep -q "not a cut of the model's record: seed 0 differs" $(SEED_BUILD)/tb_corrupt_cut.log; then \
		echo "corrupted cut vectors failed without the cut check"; status=1; \
	fi; \
	exit $$status

# A planted fault in a copy of the lists: the forwarding of the hit two ahead
# is cut, so a row written by the hit two before reads stale. The testbench
# must fail on it.
SEED_MUTANT := $(SEED_BUILD)/mutant
tb-seed-mutant: $(SEED_BUILD)/cases.vec
	mkdir -p $(SEED_MUTANT)
	sed 's/newer_same = w1.inserted \&\& w1.row == r1_row;/newer_same = 1'"'"'b0;/' rtl/seed/seed_lists.sv > $(SEED_MUTANT)/seed_lists.sv
	! cmp -s rtl/seed/seed_lists.sv $(SEED_MUTANT)/seed_lists.sv
	$(SEED_VERILATOR) --Mdir $(SEED_MUTANT)/obj --top-module tb_seed_unit \
		$(filter-out rtl/seed/seed_lists.sv,$(SEED_RTL)) $(SEED_MUTANT)/seed_lists.sv tb/seed/tb_seed_unit.sv
	if $(SEED_MUTANT)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/cases.vec +stall=0 \
		+verilator+error+limit+1000 > $(SEED_MUTANT)/tb.log 2>&1 && ! grep -q "%Error" $(SEED_MUTANT)/tb.log; then \
		echo "tb-seed-mutant: the planted fault passed"; exit 1; \
	fi
	grep -m 3 "%Error\|wrong\|FAIL" $(SEED_MUTANT)/tb.log
	echo "tb-seed-mutant: the planted fault was caught"

lint-seed:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module seed_unit $(SEED_RTL) tb/seed/lint.vlt

# Out-of-context timing of one seed unit at 160 MHz, a third above the 120 MHz
# core clock, on placer seeds 1 and 2 side by side.
$(SEED_BUILD)/seed_unit.json: $(SEED_RTL)
	mkdir -p $(SEED_BUILD)
	rm -f $@
	yosys -q -l $(SEED_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(SEED_RTL) --top seed_unit; \
		synth_ecp5 -top seed_unit -json $@; tee -o $(SEED_BUILD)/synth_stat.txt stat"

ooc-seed: $(SEED_BUILD)/seed_unit.json
	for seed in 1 2; do \
		nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq 160 --placer static \
			--seed $$seed --json $< --report $(SEED_BUILD)/ooc_report_$$seed.json \
			--log $(SEED_BUILD)/ooc_$$seed.log > /dev/null 2>&1 & \
	done; wait; \
	for seed in 1 2; do grep -h "Max frequency\|TRELLIS_COMB\|TRELLIS_FF\|DP16KD\|TRELLIS_RAMW" \
		$(SEED_BUILD)/ooc_$$seed.log | tail -n 6; done
