# IMPLEMENTATION
IMPL_BUILD := $(BUILD)/impl
IMPL_PACKAGES := rtl/tsf_pkg.sv $(filter-out rtl/tsf_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
IMPL_SOURCES := $(sort $(filter-out %_pkg.sv,$(shell find rtl -name '*.sv')))
IMPL_LPF := constraints/board.lpf
IMPL_SEEDS := runs/impl/seeds
IMPL_DEVICE := --85k --package CABGA554 --speed 8
IMPL_CELLS := $(shell yosys-config --datdir)/ecp5
IMPL_SLANG_FLAGS ?=

.PHONY: synth pack pnr pnr-seeds bit check-pins FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates.
$(IMPL_BUILD)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(IMPL_PACKAGES) $(IMPL_SOURCES) $(IMPL_SLANG_FLAGS); cat $(IMPL_PACKAGES) $(IMPL_SOURCES) mk/impl.mk; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IMPL_BUILD)/lpf.sha: FORCE
	@mkdir -p $(@D)
	@cat $(IMPL_LPF) rtl/top/top.sv tools/check_pins.py | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IMPL_BUILD)/seeds.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(IMPL_SEEDS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
$(IMPL_BUILD)/top.json: $(IMPL_BUILD)/rtl.sha
	yosys -q -l $(IMPL_BUILD)/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang $(IMPL_PACKAGES) $(IMPL_SOURCES) --libfile $(IMPL_CELLS)/cells_bb.v $(IMPL_SLANG_FLAGS) --top top; \
	  synth_ecp5 -top top -json $@.new; \
	  tee -o $(IMPL_BUILD)/synth_stat.txt stat"
	mv $@.new $@

synth: $(IMPL_BUILD)/top.json

# PINS AND PACKING
$(IMPL_BUILD)/pins.ok: $(IMPL_BUILD)/lpf.sha
	$(PYTHON) tools/check_pins.py --lpf $(IMPL_LPF) --top rtl/top/top.sv
	touch $@

check-pins: $(IMPL_BUILD)/pins.ok

# Packing alone does not reject an image that is larger than the device, so the utilisation table
# of the log is checked too. A log without that table fails.
$(IMPL_BUILD)/pack.ok: $(IMPL_BUILD)/top.json $(IMPL_BUILD)/pins.ok
	nextpnr-ecp5 $(IMPL_DEVICE) --lpf $(IMPL_LPF) --json $< --pack-only --log $(IMPL_BUILD)/pack.log > /dev/null
	awk '/Device utilisation/ { table = 1; next } \
	  table && /^Info: *\t/ { split($$0, f, /[:\/ \t%]+/); used = f[3]; total = f[4]; rows++; \
	    if (used + 0 > total + 0) { print "pack: " f[2] " uses " used " of " total; over++ } next } \
	  table { table = 0 } \
	  END { if (rows == 0) { print "pack: no utilisation table in the log"; exit 1 } \
	    if (over) exit 1; print "pack: " rows " resource types within the device" }' $(IMPL_BUILD)/pack.log
	touch $@

pack: $(IMPL_BUILD)/pack.ok

# PLACE AND ROUTE
# The first line of the seeds file is the release seed, the other three are the alternatives.
define IMPL_PNR
	mkdir -p $(1)
	nextpnr-ecp5 $(IMPL_DEVICE) --lpf $(IMPL_LPF) --json $(IMPL_BUILD)/top.json --placer static --seed $(2) \
	  --textcfg $(1)/top.config.new --report $(1)/report.json --detailed-timing-report \
	  --placed-svg $(1)/placed.svg --log $(1)/pnr.log > /dev/null
	convert -background white -density 20 $(1)/placed.svg -resize 640x640 $(1)/placed.png
	mv $(1)/top.config.new $(1)/top.config
endef

$(IMPL_BUILD)/top.config: $(IMPL_BUILD)/pack.ok $(IMPL_BUILD)/seeds.sha
	$(call IMPL_PNR,$(IMPL_BUILD),$$(head -n 1 $(IMPL_SEEDS)))

pnr: $(IMPL_BUILD)/top.config

# Every seed is run and reported. The release seed and at least one other must meet timing.
pnr-seeds: $(IMPL_BUILD)/pack.ok
	@passed=0; first=$$(head -n 1 $(IMPL_SEEDS)); first_ok=0; \
	for seed in $$(cat $(IMPL_SEEDS)); do \
	  if $(MAKE) --no-print-directory $(IMPL_BUILD)/seed-$$seed/top.config; then \
	    echo "seed $$seed: passed"; passed=$$((passed + 1)); test $$seed = $$first && first_ok=1; \
	  else echo "seed $$seed: FAILED"; fi; \
	  grep -h "Max frequency" $(IMPL_BUILD)/seed-$$seed/pnr.log | tail -n 12; \
	done; \
	test $$first_ok = 1 && test $$passed -ge 2

$(IMPL_BUILD)/seed-%/top.config: $(IMPL_BUILD)/pack.ok
	$(call IMPL_PNR,$(IMPL_BUILD)/seed-$*,$*)

# BITSTREAM
$(IMPL_BUILD)/top.bit: $(IMPL_BUILD)/top.config
	ecppack --compress --input $< --bit $@.new
	mv $@.new $@

bit: $(IMPL_BUILD)/top.bit
