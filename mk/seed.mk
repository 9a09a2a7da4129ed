SEED_BUILD := $(BUILD)/seed
SEED_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/seed/seed_ram.sv rtl/seed/seed_lists.sv \
	rtl/seed/seed_builder.sv rtl/seed/seed_record.sv rtl/seed/seed_unit.sv
SEED_VERILATOR := verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert

.PHONY: tb-seed lint-seed ooc-seed

$(SEED_BUILD)/obj/Vtb_seed_unit: $(SEED_RTL) tb/seed/tb_seed_unit.sv
	mkdir -p $(SEED_BUILD)
	$(SEED_VERILATOR) --Mdir $(SEED_BUILD)/obj --top-module tb_seed_unit $^

# Every run goes to the end and reports each wrong record, and a run with a
# failed assertion fails even when its records match. The last run starts
# the tokens at cycle 771, as the engine sends them. The run on a copy with one
# flipped expected symbol must fail, which shows that the check can fail.
tb-seed: $(SEED_BUILD)/obj/Vtb_seed_unit
	$(PYTHON) tb/seed/seed_cases.py --out $(SEED_BUILD)/cases.vec
	$(PYTHON) tb/seed/seed_cases.py --out $(SEED_BUILD)/corrupt.vec --corrupt 3 > /dev/null
	status=0; \
	for run in "stall=30" "stall=0" "stall=30 +reset_slot=5" "stall=0 +token_delay=23"; do \
		log=$(SEED_BUILD)/tb_$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		echo "run +$$run"; \
		$(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/cases.vec +$$run \
			+verilator+error+limit+1000 > $$log 2>&1 || status=1; \
		grep -h "PASS\|FAIL\|wrong\|Assertion" $$log; \
		if grep -q "%Error" $$log; then echo "run +$$run: assertion failed"; status=1; fi; \
	done; \
	if $(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/corrupt.vec +stall=30 \
		+verilator+error+limit+1000 > $(SEED_BUILD)/tb_corrupt.log 2>&1; then \
		echo "corrupted vectors passed"; status=1; \
	elif ! grep -q "^event 3: 1 symbols wrong" $(SEED_BUILD)/tb_corrupt.log; then \
		echo "corrupted vectors failed without naming event 3"; status=1; \
	fi; \
	exit $$status

lint-seed:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module seed_unit $(SEED_RTL)

# Out-of-context timing of one seed unit, 140 MHz against the 120 MHz core clock.
# The margin is kept small because the image is short of logic cells.
$(SEED_BUILD)/seed_unit.json: $(SEED_RTL)
	mkdir -p $(SEED_BUILD)
	rm -f $@
	yosys -q -l $(SEED_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(SEED_RTL) --top seed_unit; \
		synth_ecp5 -top seed_unit -json $@; tee -o $(SEED_BUILD)/synth_stat.txt stat"

ooc-seed: $(SEED_BUILD)/seed_unit.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq 140 --seed 1 \
		--json $< --report $(SEED_BUILD)/ooc_report.json --log $(SEED_BUILD)/ooc.log
