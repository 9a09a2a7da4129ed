SEED_BUILD := $(BUILD)/seed
SEED_RTL := rtl/tsf_pkg.sv rtl/common/crc32_pkg.sv rtl/seed/seed_ram.sv rtl/seed/seed_lists.sv \
	rtl/seed/seed_builder.sv rtl/seed/seed_record.sv rtl/seed/seed_unit.sv
SEED_VERILATOR := verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert

.PHONY: tb-seed lint-seed ooc-seed

$(SEED_BUILD)/obj/Vtb_seed_unit: $(SEED_RTL) tb/seed/tb_seed_unit.sv
	mkdir -p $(SEED_BUILD)
	$(SEED_VERILATOR) --Mdir $(SEED_BUILD)/obj --top-module tb_seed_unit $^

# The second run flips one expected symbol and must fail, which shows the check can fail.
tb-seed: $(SEED_BUILD)/obj/Vtb_seed_unit
	$(PYTHON) tb/seed/seed_cases.py --out $(SEED_BUILD)/cases.vec
	$(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/cases.vec +stall=30
	$(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/cases.vec +stall=0
	$(PYTHON) tb/seed/seed_cases.py --out $(SEED_BUILD)/corrupt.vec --corrupt 5 > /dev/null
	! $(SEED_BUILD)/obj/Vtb_seed_unit +vectors=$(SEED_BUILD)/corrupt.vec +stall=30 > $(SEED_BUILD)/corrupt.log 2>&1
	grep -q "FAIL" $(SEED_BUILD)/corrupt.log

lint-seed:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module seed_unit $(SEED_RTL)
