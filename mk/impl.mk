# IMPLEMENTATION
IMPL_BUILD := $(BUILD)/impl
IMPL_PACKAGES := rtl/tsf_pkg.sv $(filter-out rtl/tsf_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
IMPL_SOURCES := $(sort $(filter-out %_pkg.sv,$(shell find rtl -name '*.sv')))
IMPL_LPF := constraints/board.lpf
IMPL_SEEDS := runs/impl/seeds
IMPL_FLOORPLAN := tools/floorplan.py
IMPL_DEVICE := --85k --package CABGA554 --speed 8
IMPL_CELLS := $(shell yosys-config --datdir)/ecp5
IMPL_SLANG_FLAGS ?=

.PHONY: synth pack pnr pnr-seeds pnr-seeds-selftest bit check-pins FORCE

IMPL_SYNTH_SCRIPT = read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang $(IMPL_PACKAGES) $(IMPL_SOURCES) --libfile $(IMPL_CELLS)/cells_bb.v $(IMPL_SLANG_FLAGS) --top top; \
  synth_ecp5 -top top -json $(IMPL_BUILD)/top.json.new; \
  tee -o $(IMPL_BUILD)/synth_stat.txt stat

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates.
$(IMPL_BUILD)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(IMPL_SYNTH_SCRIPT)"; cat $(IMPL_PACKAGES) $(IMPL_SOURCES); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IMPL_BUILD)/lpf.sha: FORCE
	@mkdir -p $(@D)
	@cat $(IMPL_LPF) rtl/top/top.sv tools/check_pins.py | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IMPL_BUILD)/floorplan.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(IMPL_FLOORPLAN) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IMPL_BUILD)/seeds.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(IMPL_SEEDS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
$(IMPL_BUILD)/top.json: $(IMPL_BUILD)/rtl.sha
	yosys -q -l $(IMPL_BUILD)/synth.log -p "$(IMPL_SYNTH_SCRIPT)"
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
# ImageMagick needs many minutes for the 350,000 rectangles of the placement picture, so a short
# script draws the filled ones straight into a PNG.
define IMPL_PNG_SCRIPT
import re, struct, sys, zlib
text = open(sys.argv[1]).read()
view = [float(v) for v in re.search(r'viewBox="([^"]+)"', text).group(1).split()]
scale = 640.0 / max(view[2], view[3])
width, height = int(view[2] * scale) + 1, int(view[3] * scale) + 1
pixels = bytearray(b"\xff" * (3 * width * height))
for x, y, w, h, fill in re.findall(r'<rect x="([-.0-9]+)" y="([-.0-9]+)" width="([.0-9]+)" height="([.0-9]+)"[^>]*fill="(#[0-9a-fA-F]{6})"', text):
    if fill.lower() == "#ffffff":
        continue
    colour = bytes.fromhex(fill[1:])
    x0, y0 = int(float(x) * scale), int(float(y) * scale)
    x1, y1 = max(x0 + 1, int((float(x) + float(w)) * scale)), max(y0 + 1, int((float(y) + float(h)) * scale))
    for row in range(max(y0, 0), min(y1, height)):
        start = 3 * (row * width + max(x0, 0))
        pixels[start:start + 3 * (min(x1, width) - max(x0, 0))] = colour * (min(x1, width) - max(x0, 0))
rows = b"".join(b"\x00" + bytes(pixels[3 * width * r:3 * width * (r + 1)]) for r in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
open(sys.argv[2], "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                              + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
endef
export IMPL_PNG_SCRIPT

# The first line of the seeds file is the release seed, the other three are the alternatives.
# The picture and the summary of routed figures are made whether or not timing is met, and the
# run fails when nextpnr fails or the summary finds a clock or hold miss. Every result of the
# previous run is removed first, so a top.config present afterwards always comes from this run.
# nextpnr logs to stderr and its file, so its stdout holds only the band fills of the floorplan.
define IMPL_PNR
	mkdir -p $(1)
	rm -f $(1)/top.config $(1)/top.config.new $(1)/placed.svg $(1)/placed.png $(1)/report.json $(1)/summary.txt $(1)/pnr.log \
	  $(1)/floorplan.txt
	status=0; nextpnr-ecp5 $(IMPL_DEVICE) --lpf $(IMPL_LPF) --json $(IMPL_BUILD)/top.json --placer static --seed $(2) \
	  --pre-place $(IMPL_FLOORPLAN) \
	  --parallel-refine --router router2 --textcfg $(1)/top.config.new --report $(1)/report.json --detailed-timing-report \
	  --placed-svg $(1)/placed.svg --log $(1)/pnr.log > $(1)/floorplan.txt || status=$$?; \
	if test -f $(1)/placed.svg; then $(PYTHON) -c "$$IMPL_PNG_SCRIPT" $(1)/placed.svg $(1)/placed.png; fi; \
	$(PYTHON) tools/pnr_summary.py $(1)/pnr.log $(1)/report.json > $(1)/summary.txt || status=1; \
	cat $(1)/floorplan.txt $(1)/summary.txt; test $$status = 0
	mv $(1)/top.config.new $(1)/top.config
endef

$(IMPL_BUILD)/top.config: $(IMPL_BUILD)/pack.ok $(IMPL_BUILD)/seeds.sha $(IMPL_BUILD)/floorplan.sha
	$(call IMPL_PNR,$(IMPL_BUILD),$$(head -n 1 $(IMPL_SEEDS)))

pnr: $(IMPL_BUILD)/top.config

# Every seed is run and reported. nextpnr uses one core, so the seeds run side by side
# in one make, which also evaluates the content stamps only once. The release seed
# and at least one other must meet timing. The sub-make goes on past a failed seed, and
# each seed is then judged by what its own latest run left: a top.config and a summary.
IMPL_SEED_LIST = $(shell cat $(IMPL_SEEDS))

pnr-seeds: $(IMPL_BUILD)/pack.ok
	-@$(MAKE) --no-print-directory -k -j $(words $(IMPL_SEED_LIST)) \
	  $(foreach seed,$(IMPL_SEED_LIST),$(IMPL_BUILD)/seed-$(seed)/top.config)
	@passed=0; first=$$(head -n 1 $(IMPL_SEEDS)); first_ok=0; \
	for seed in $(IMPL_SEED_LIST); do \
	  if test -f $(IMPL_BUILD)/seed-$$seed/top.config && test -f $(IMPL_BUILD)/seed-$$seed/summary.txt; then \
	    echo "seed $$seed: passed"; passed=$$((passed + 1)); test $$seed = $$first && first_ok=1; \
	  else echo "seed $$seed: FAILED"; fi; \
	  cat $(IMPL_BUILD)/seed-$$seed/summary.txt 2> /dev/null || echo "seed $$seed: no summary of routed figures"; \
	done; \
	test $$first_ok = 1 && test $$passed -ge 2

$(IMPL_BUILD)/seed-%/top.config: $(IMPL_BUILD)/pack.ok $(IMPL_BUILD)/floorplan.sha
	$(call IMPL_PNR,$(IMPL_BUILD)/seed-$*,$*)

# BITSTREAM
$(IMPL_BUILD)/top.bit: $(IMPL_BUILD)/top.config
	ecppack --compress --input $< --bit $@.new
	mv $@.new $@

bit: $(IMPL_BUILD)/top.bit

# SEED JUDGEMENT SELF-TEST
# Stand-ins for yosys and nextpnr-ecp5 replay the case of a build tree closed once: a first netlist
# on which every seed meets timing, then a second on which seeds 1 and 2 miss. The second netlist
# comes from a changed synthesis flag, which changes the synthesis stamp.
IMPL_SELFTEST := $(BUILD)/impl-selftest
IMPL_STAND_INS := $(CURDIR)/tests/cases/pnr_seeds

pnr-seeds-selftest:
	@rm -rf $(IMPL_SELFTEST)
	@mkdir -p $(IMPL_SELFTEST)
	@PATH=$(IMPL_STAND_INS):$$PATH $(MAKE) --no-print-directory IMPL_BUILD=$(IMPL_SELFTEST)/impl \
	  pnr-seeds > $(IMPL_SELFTEST)/first.log 2>&1 \
	  || { cat $(IMPL_SELFTEST)/first.log; echo "pnr-seeds-selftest: failed on a netlist that meets timing on every seed"; exit 1; }
	@test $$(grep -c '^seed [1-4]: passed' $(IMPL_SELFTEST)/first.log) = 4 \
	  || { cat $(IMPL_SELFTEST)/first.log; echo "pnr-seeds-selftest: not every seed passed on the first netlist"; exit 1; }
	@if PATH=$(IMPL_STAND_INS):$$PATH PNR_STUB_MISS="1 2" $(MAKE) --no-print-directory IMPL_BUILD=$(IMPL_SELFTEST)/impl \
	  IMPL_SLANG_FLAGS=-DSECOND_NETLIST pnr-seeds > $(IMPL_SELFTEST)/second.log 2>&1; then \
	  cat $(IMPL_SELFTEST)/second.log; echo "pnr-seeds-selftest: passed although the release seed and seed 2 miss timing"; exit 1; \
	fi
	@grep -q '^seed 1: FAILED' $(IMPL_SELFTEST)/second.log && grep -q '^seed 2: FAILED' $(IMPL_SELFTEST)/second.log \
	  && test $$(grep -c '^seed [34]: passed' $(IMPL_SELFTEST)/second.log) = 2 \
	  || { cat $(IMPL_SELFTEST)/second.log; echo "pnr-seeds-selftest: the seeds were not judged by their own runs"; exit 1; }
	@echo "pnr-seeds-selftest: seeds 1 and 2 failed on the second netlist, seeds 3 and 4 passed"
