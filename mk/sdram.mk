# SDRAM CONTROLLER, SPY RING AND REPLAY
SDRAM_BUILD := $(BUILD)/sdram
SDRAM_TB_BUILD := $(SDRAM_BUILD)/tb
SDRAM_RTL := rtl/sdram/sdram_pkg.sv $(filter-out rtl/sdram/sdram_pkg.sv,$(sort $(wildcard rtl/sdram/*.sv)))
SDRAM_COMMON := rtl/common/sync2.sv rtl/common/async_fifo.sv
SDRAM_TB_MODELS := tb/sdram/sdram_model.sv tb/sdram/sdram_memory.sv tb/sdram/sdram_board.sv
SDRAM_IVERILOG := iverilog -g2012 -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array

.PHONY: tb-sdram tb-sdram-ctrl

# Each testbench prints one PASS or FAIL line. A run passes only with its PASS line and no FAIL.
define sdram_expect_pass
	@grep -q "^PASS $(1)" $(2) && ! grep -q "^FAIL" $(2) \
		&& echo "$(1): passed" || { grep "FAIL\|ERROR" $(2) | head -20; echo "$(1): FAILED, log $(2)"; exit 1; }
endef

# A planted fault passes the check only when its run fails with the named cause
define sdram_expect_fail
	@if grep -q "^PASS" $(2); then echo "$(1): the planted fault passed"; exit 1; \
	elif ! grep -q "$(3)" $(2); then echo "$(1): failed without naming $(3)"; grep "FAIL\|ERROR" $(2) | head; exit 1; \
	else echo "$(1): the planted fault failed as it should"; fi
endef

# CONTROLLER AND MODEL
SDRAM_CTRL_SOURCES := tb/sdram/tb_sdram_ctrl.sv $(SDRAM_TB_MODELS) rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_pads.sv

# One recipe builds all five, so they are a grouped target and a parallel make runs it once
$(SDRAM_TB_BUILD)/ctrl $(SDRAM_TB_BUILD)/ctrl_slow $(SDRAM_TB_BUILD)/ctrl_fast $(SDRAM_TB_BUILD)/ctrl_trcd \
		$(SDRAM_TB_BUILD)/ctrl_refresh &: $(SDRAM_CTRL_SOURCES) mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_IVERILOG) -o $(SDRAM_TB_BUILD)/ctrl $(SDRAM_CTRL_SOURCES)
	$(SDRAM_IVERILOG) -DCORNER_SLOW -o $(SDRAM_TB_BUILD)/ctrl_slow $(SDRAM_CTRL_SOURCES)
	$(SDRAM_IVERILOG) -DCORNER_FAST -o $(SDRAM_TB_BUILD)/ctrl_fast $(SDRAM_CTRL_SOURCES)
	$(SDRAM_IVERILOG) -DPLANT_TRCD -o $(SDRAM_TB_BUILD)/ctrl_trcd $(SDRAM_CTRL_SOURCES)
	$(SDRAM_IVERILOG) -DPLANT_REFRESH -o $(SDRAM_TB_BUILD)/ctrl_refresh $(SDRAM_CTRL_SOURCES)

tb-sdram-ctrl: $(SDRAM_TB_BUILD)/ctrl $(SDRAM_TB_BUILD)/ctrl_trcd $(SDRAM_TB_BUILD)/ctrl_refresh
	vvp -n $(SDRAM_TB_BUILD)/ctrl > $(SDRAM_TB_BUILD)/ctrl.log 2>&1; grep "^PASS\|^FAIL\|words per cycle\|model:" $(SDRAM_TB_BUILD)/ctrl.log
	$(call sdram_expect_pass,tb_sdram_ctrl,$(SDRAM_TB_BUILD)/ctrl.log)
	vvp -n $(SDRAM_TB_BUILD)/ctrl_slow > $(SDRAM_TB_BUILD)/ctrl_slow.log 2>&1 || true
	$(call sdram_expect_pass,tb_sdram_ctrl,$(SDRAM_TB_BUILD)/ctrl_slow.log)
	vvp -n $(SDRAM_TB_BUILD)/ctrl_fast > $(SDRAM_TB_BUILD)/ctrl_fast.log 2>&1 || true
	$(call sdram_expect_pass,tb_sdram_ctrl,$(SDRAM_TB_BUILD)/ctrl_fast.log)
	vvp -n $(SDRAM_TB_BUILD)/ctrl_trcd > $(SDRAM_TB_BUILD)/ctrl_trcd.log 2>&1 || true
	$(call sdram_expect_fail,tb_sdram_ctrl with a slower part,$(SDRAM_TB_BUILD)/ctrl_trcd.log,tRCD)
	vvp -n $(SDRAM_TB_BUILD)/ctrl_refresh > $(SDRAM_TB_BUILD)/ctrl_refresh.log 2>&1 || true
	$(call sdram_expect_fail,tb_sdram_ctrl with a shorter refresh interval,$(SDRAM_TB_BUILD)/ctrl_refresh.log,no auto refresh)

tb-sdram: tb-sdram-ctrl

# SPY AND REPLAY
SDRAM_SYSTEM_SOURCES := rtl/tsf_pkg.sv rtl/sdram/sdram_pkg.sv tb/sdram/tb_sdram_system.sv tb/sdram/sdram_model.sv \
	tb/sdram/sdram_memory.sv $(SDRAM_COMMON) rtl/top/reset_sync.sv $(filter-out rtl/sdram/sdram_pkg.sv,$(SDRAM_RTL))
SDRAM_SCENARIOS := spy core_reset core_reset_busy words_lost cut_after_sectors first_slot idle_loss skip_release busy_freeze replay_switch replay_rate replay_busy replay_core_reset bandwidth
# scenario:planted fault:the failure it must give
SDRAM_PLANTS := spy:plant_no_oldest:FAIL core_reset:plant_no_close:not.frozen \
	core_reset_busy:plant_no_reset_seen:not.in.the.ring \
	first_slot:plant_number_at_start:numbered.by.its.first.header busy_freeze:plant_early_freeze:frozen.before \
	replay_switch:plant_no_empty:entries.injected replay_busy:plant_busy_enable_only:never.answered.BUSY \
	bandwidth:plant_refresh_after_bursts:no.auto.refresh

$(SDRAM_TB_BUILD)/system: $(SDRAM_SYSTEM_SOURCES) mk/sdram.mk
	@mkdir -p $(@D)
	$(SDRAM_IVERILOG) -o $@ $(SDRAM_SYSTEM_SOURCES)

.PHONY: tb-sdram-system $(addprefix tb-sdram-system-,$(SDRAM_SCENARIOS))

$(addprefix tb-sdram-system-,$(SDRAM_SCENARIOS)): tb-sdram-system-%: $(SDRAM_TB_BUILD)/system
	vvp -n $< +scenario=$* > $(SDRAM_TB_BUILD)/system_$*.log 2>&1 || true
	$(call sdram_expect_pass,tb_sdram_system $*,$(SDRAM_TB_BUILD)/system_$*.log)

tb-sdram-system-plants: $(SDRAM_TB_BUILD)/system
	@status=0; for plant in $(SDRAM_PLANTS); do \
		scenario=$${plant%%:*}; rest=$${plant#*:}; fault=$${rest%%:*}; cause=$$(echo $${rest#*:} | tr . ' '); \
		log=$(SDRAM_TB_BUILD)/system_$${scenario}_$$fault.log; \
		vvp -n $< +scenario=$$scenario +$$fault > $$log 2>&1; \
		if grep -q "^PASS" $$log; then echo "$$scenario with $$fault: the planted fault passed"; status=1; \
		elif ! grep -q "$$cause" $$log; then echo "$$scenario with $$fault: failed without '$$cause'"; status=1; \
		else echo "$$scenario with $$fault: failed as it should"; fi; \
	done; exit $$status

tb-sdram-system: $(addprefix tb-sdram-system-,$(SDRAM_SCENARIOS)) tb-sdram-system-plants

tb-sdram: tb-sdram-system

# OUT-OF-CONTEXT TIMING
# The system-side units and the core-side spy and replay, placed and routed without pads at
# 167 MHz, a third above the 125 MHz system clock. The same target covers the 120 MHz core side.
SDRAM_OOC_FREQ ?= 167
SDRAM_OOC_SEEDS ?= 1 2
SDRAM_OOC_SOURCES := rtl/tsf_pkg.sv rtl/sdram/sdram_pkg.sv $(SDRAM_COMMON) $(filter-out rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_pads.sv,$(SDRAM_RTL))

$(SDRAM_BUILD)/ooc/netlist.json: $(SDRAM_OOC_SOURCES) mk/sdram.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(SDRAM_OOC_SOURCES) --top sdram_system; \
		synth_ecp5 -top sdram_system -nowidelut -json $@; tee -q -o $(@D)/synth_stat.txt stat"

.PHONY: ooc-sdram
ooc-sdram: $(SDRAM_BUILD)/ooc/netlist.json
	@status=0; for seed in $(SDRAM_OOC_SEEDS); do \
		( nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(SDRAM_OOC_FREQ) \
			--seed $$seed --placer static --timing-allow-fail --json $< \
			--report $(SDRAM_BUILD)/ooc/report_$$seed.json --log $(SDRAM_BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1 ) & \
	done; wait; \
	for seed in $(SDRAM_OOC_SEEDS); do \
		$(PYTHON) -c "import json, sys; r = json.load(open('$(SDRAM_BUILD)/ooc/report_$$seed.json')); \
			[print('seed $$seed %s: %.1f MHz for %.1f MHz' % (c, f['achieved'], f['constraint'])) for c, f in r['fmax'].items()]; \
			sys.exit(any(f['achieved'] < f['constraint'] for f in r['fmax'].values()))" || status=1; \
	done; exit $$status
