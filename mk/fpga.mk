FPGA_BUILD   := $(BUILD)/fpga
FPGA_DEVICE  := --85k --package CABGA756 --speed 8
FPGA_COLUMNS ?= 3808
FPGA_PLACER  ?= static
FPGA_SEED    ?= 1
FPGA_SEEDS   ?= 1 2 3 4
FPGA_LPF     := fpga/otn.lpf
FPGA_TOP_SV  := fpga/fpga_top.sv
NEXTPNR      ?= nextpnr-ecp5
PYTHON       ?= python3
STAMP        := sh flow/stamp.sh
TRELLIS_DB   ?= $(firstword $(wildcard /usr/local/share/trellis/database /usr/share/trellis/database))
IODB         := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
TOOL_VERSIONS = $(shell (yosys -V; $(NEXTPNR) --version 2>&1) | tr -d "\"'")

.PHONY: ooc synth pack pins-check pnr-explore pnr-seeds pnr-seeds-check bitstream ci-fpga fpga-clean

ci: ci-fpga
ci-fpga: synth pack pins-check

# out-of-context run of one unit
# OOC_CLOCKS gives a unit with two clocks its own target per clock (net=MHz).
# nextpnr-ecp5 --out-of-context exits on a timing failure before it writes the
# report, so the run allows the failure and report.py then fails the target.
OOC_TOP    ?=
OOC_FREQ   ?= 50
OOC_CLOCKS ?=
OOC_PARAMS ?=
OOC_DIR     = $(FPGA_BUILD)/ooc/$(OOC_TOP)

ooc:
	@test -n "$(OOC_TOP)" || { echo "usage: make ooc OOC_TOP=module OOC_FREQ=MHz [OOC_CLOCKS='net=MHz ...'] [OOC_PARAMS='NAME=value ...']" >&2; exit 2; }
	@mkdir -p $(OOC_DIR)
	SYNTH_TOP=$(OOC_TOP) SYNTH_SOURCES="$(RTL_ALL)" SYNTH_OPTIONS="-nowidelut" \
	SYNTH_PARAMS="PAYLOAD_COLUMNS=$(FPGA_COLUMNS) $(OOC_PARAMS)" \
	SYNTH_JSON=$(OOC_DIR)/synth.json SYNTH_STAT=$(OOC_DIR)/stat.json TMPDIR=/tmp \
	  yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl
	@: > $(OOC_DIR)/clocks.py
	@for clock in $(OOC_CLOCKS); do \
	  echo "ctx.addClock(\"$${clock%%=*}\", $${clock#*=})" >> $(OOC_DIR)/clocks.py; done
	$(NEXTPNR) $(FPGA_DEVICE) --out-of-context --freq $(OOC_FREQ) --seed 1 --timing-allow-fail \
	  --pre-pack $(OOC_DIR)/clocks.py --json $(OOC_DIR)/synth.json --report $(OOC_DIR)/report.json \
	  -q -l $(OOC_DIR)/pnr.log
	$(PYTHON) flow/report.py --ooc --require-pass --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log \
	  --title "$(OOC_TOP) out of context at $(if $(OOC_CLOCKS),$(OOC_CLOCKS),$(OOC_FREQ) MHz)" \
	  --out $(OOC_DIR)/summary.md

# whole design
# Block RAMs: 16 elastic FIFOs of four each, 16 deskew buffers, 16 lane
# bridges, 4 overhead stores and the counter RAM as before, 10 for the
# trace and management units (event FIFO, four raw capture FIFOs, trace read
# FIFO, two each for the receive frame and reply buffers) and 2 for the slip
# and history unit (history bins, accumulators and slip counters).
# Multipliers: two per DPLL. synth_check.py fails when synthesis keeps more
# or fewer.
SYNTH_DIR     := $(FPGA_BUILD)/synth
SYNTH_JSON    := $(SYNTH_DIR)/fpga_top.json
SYNTH_INPUTS   = flow/synth.tcl flow/synth_check.py $(RTL_ALL) $(FPGA_TOP_SV)
SYNTH_KEY      = $(TOOL_VERSIONS) -nowidelut $(FPGA_COLUMNS)
SYNTH_MULT18  := 32
SYNTH_EBR     := 113

synth:
	@mkdir -p $(SYNTH_DIR)
	@if [ -f $(SYNTH_JSON) ] && $(STAMP) check $(SYNTH_DIR)/stamp "$(SYNTH_KEY)" $(SYNTH_INPUTS); then \
	  echo "synth: inputs unchanged, $(SYNTH_JSON) kept"; \
	else \
	  rm -rf $(SYNTH_DIR)/stamp $(SYNTH_DIR)/sources && \
	  mkdir -p $(SYNTH_DIR)/sources && cp --parents $(SYNTH_INPUTS) $(FPGA_LPF) $(SYNTH_DIR)/sources/ && \
	  echo "synth: yosys on fpga_top, log in $(SYNTH_DIR)/synth.log, sources copied to $(SYNTH_DIR)/sources" && \
	  SYNTH_TOP=fpga_top SYNTH_SOURCES="$(RTL_ALL) $(FPGA_TOP_SV)" SYNTH_OPTIONS=-nowidelut \
	  SYNTH_PARAMS="PAYLOAD_COLUMNS=$(FPGA_COLUMNS)" \
	  SYNTH_JSON=$(SYNTH_JSON) SYNTH_STAT=$(SYNTH_DIR)/stat.json TMPDIR=/tmp \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl && \
	  $(PYTHON) flow/synth_check.py --stat $(SYNTH_DIR)/stat.json --netlist $(SYNTH_JSON) \
	    --mult18 $(SYNTH_MULT18) --ebr $(SYNTH_EBR) && \
	  $(STAMP) write $(SYNTH_DIR)/stamp "$(SYNTH_KEY)" $(SYNTH_INPUTS); \
	fi

pack: synth
	@mkdir -p $(FPGA_BUILD)/pack
	@if $(STAMP) check $(FPGA_BUILD)/pack/stamp "$(TOOL_VERSIONS)" $(SYNTH_JSON) $(FPGA_LPF); then \
	  echo "pack: inputs unchanged"; \
	else \
	  rm -f $(FPGA_BUILD)/pack/stamp && \
	  $(NEXTPNR) $(FPGA_DEVICE) --json $(SYNTH_JSON) --lpf $(FPGA_LPF) --pack-only \
	    -q -l $(FPGA_BUILD)/pack/pack.log && \
	  if grep -E "^(Warning|ERROR)" $(FPGA_BUILD)/pack/pack.log; then \
	    echo "pack: warnings or errors above" >&2; exit 1; fi && \
	  $(STAMP) write $(FPGA_BUILD)/pack/stamp "$(TOOL_VERSIONS)" $(SYNTH_JSON) $(FPGA_LPF); \
	fi

# pin plan, then the same check on broken copies of the LPF, each of which must fail
PINS_CHECK = $(PYTHON) flow/check_pins.py --top $(FPGA_TOP_SV) --iodb $(IODB)
PINS_FAULTS = \
	's/"client_lane\[0\]" SITE "D29"/"client_lane[0]" SITE "R6"/' \
	's/PORT "sdram_a\[0\]" IO_TYPE=LVCMOS33/PORT "sdram_a[0]" IO_TYPE=LVCMOS25/' \
	's/BANK 2 VCCIO 2.5 V/BANK 2 VCCIO 3.3 V/' \
	'/LOCATE COMP "eth_mdc"/d' \
	's/"line_lane\[3\]" SITE "K5"/"line_lane[3]" SITE "K4"/' \
	's/"eth_rxc" SITE "A18"/"eth_rxc" SITE "A23"/'

pins-check:
	@test -f $(IODB) || { echo "pins-check: no Trellis database at $(IODB)" >&2; exit 1; }
	@mkdir -p $(FPGA_BUILD)/pins
	$(PINS_CHECK) --lpf $(FPGA_LPF) --doc doc/pins.rst
	@number=0; for fault in $(PINS_FAULTS); do \
	  number=$$((number + 1)); bad=$(FPGA_BUILD)/pins/fault$$number.lpf; \
	  sed "$$fault" $(FPGA_LPF) > $$bad; \
	  if cmp -s $(FPGA_LPF) $$bad; then echo "pins-check: fault $$number changed nothing" >&2; exit 1; fi; \
	  if $(PINS_CHECK) --lpf $$bad > $$bad.log 2>&1; then \
	    echo "pins-check: fault $$number ($$fault) was not caught" >&2; exit 1; fi; \
	  echo "pins-check: fault $$number caught: $$(grep -m1 '^check_pins: [^F]' $$bad.log)"; \
	done

# full place and route
# FPGA_REGIONS=1 adds the placement regions of flow/regions_place.py, which
# keep each line port's receive logic and reset synchronizer beside its pins.
# Off by default, because it has been run on one seed only.
FPGA_REGIONS ?=
PNR_KEY    = $(TOOL_VERSIONS) $(FPGA_PLACER) $(if $(FPGA_REGIONS),regions)
PNR_INPUTS = $(SYNTH_JSON) $(FPGA_LPF) $(if $(FPGA_REGIONS),flow/regions_place.py)
PNR_FLAGS  = $(FPGA_DEVICE) --json $(abspath $(SYNTH_JSON)) --lpf $(abspath $(FPGA_LPF)) --placer $(FPGA_PLACER) \
	$(if $(FPGA_REGIONS),--pre-place $(abspath flow/regions_place.py))

# exploratory run on the committed seed, failing timing is reported and not fatal
pnr-explore: synth
	@mkdir -p $(FPGA_BUILD)/explore
	@if $(STAMP) check $(FPGA_BUILD)/explore/stamp "$(PNR_KEY) $(FPGA_SEED)" $(PNR_INPUTS); then \
	  echo "pnr-explore: inputs unchanged"; \
	else \
	  rm -f $(FPGA_BUILD)/explore/stamp && cd $(FPGA_BUILD)/explore && start=$$(date +%s) && \
	  $(NEXTPNR) $(PNR_FLAGS) --seed $(FPGA_SEED) --timing-allow-fail \
	    --report report.json --textcfg otn.config --write routed.json -q -l pnr.log && \
	  echo $$(( $$(date +%s) - start )) > runtime && cd $(CURDIR) && \
	  $(STAMP) write $(FPGA_BUILD)/explore/stamp "$(PNR_KEY) $(FPGA_SEED)" $(PNR_INPUTS); \
	fi
	$(PYTHON) flow/report.py --report $(FPGA_BUILD)/explore/report.json --log $(FPGA_BUILD)/explore/pnr.log \
	  --clock-plan doc/clocking.rst --lpf $(FPGA_LPF) \
	  --runtime $(FPGA_BUILD)/explore/runtime --title "Seed $(FPGA_SEED), --timing-allow-fail" \
	  --out $(FPGA_BUILD)/explore/summary.md
	$(call cdc_skew,$(FPGA_BUILD)/explore,Seed $(FPGA_SEED)); cat $(FPGA_BUILD)/explore/skew.log
	$(PYTHON) flow/placement.py --json $(FPGA_BUILD)/explore/routed.json --png $(FPGA_BUILD)/explore/placement.png

# release style: every seed side by side, no allow-fail, every seed reported
pnr-seeds: synth
	@for seed in $(FPGA_SEEDS); do \
	  dir=$(FPGA_BUILD)/seed$$seed; mkdir -p $$dir; \
	  if $(STAMP) check $$dir/stamp "$(PNR_KEY) $$seed" $(PNR_INPUTS); then continue; fi; \
	  rm -f $$dir/stamp; \
	  ( cd $$dir && start=$$(date +%s) && \
	    timeout 5400 $(NEXTPNR) $(PNR_FLAGS) --seed $$seed --report report.json --textcfg otn.config --write routed.json -q -l pnr.log; \
	    echo $$? > status; echo $$(( $$(date +%s) - start )) > runtime ) & \
	done; wait
	@$(MAKE) --no-print-directory pnr-seeds-check

# judges the routed seeds as they stand, so a routed seed can be checked again without routing it
pnr-seeds-check:
	@test -f $(SYNTH_JSON) || { echo "pnr-seeds-check: no netlist $(SYNTH_JSON)" >&2; exit 1; }
	@passed=0; for seed in $(FPGA_SEEDS); do \
	  dir=$(FPGA_BUILD)/seed$$seed; timing=FAILED; skew=FAILED; \
	  if $(PYTHON) flow/report.py --require-pass --report $$dir/report.json --log $$dir/pnr.log \
	       --clock-plan doc/clocking.rst --lpf $(FPGA_LPF) \
	       --runtime $$dir/runtime --title "Seed $$seed" --out $$dir/summary.md > /dev/null && \
	     [ "$$(cat $$dir/status 2>/dev/null)" = 0 ]; then timing=met; fi; \
	  if { $(call cdc_skew,$$dir,Seed $$seed); }; then skew=met; fi; \
	  if [ $$timing = met ] && [ $$skew = met ]; then \
	    echo "pnr-seeds: seed $$seed met timing and every crossing bound"; passed=$$((passed + 1)); \
	    $(STAMP) write $$dir/stamp "$(PNR_KEY) $$seed" $(PNR_INPUTS); \
	  else \
	    rm -f $$dir/stamp; \
	    echo "pnr-seeds: seed $$seed FAILED, timing $$timing, skew $$skew, see $$dir/summary.md and skew.md"; \
	  fi; \
	  sed -n "/Routing complete/,$$ p" $$dir/pnr.log | grep -E "Max frequency for clock" | sed "s/^/  seed $$seed: /"; \
	  grep -h "^cdc_skew: " $$dir/skew.log 2>/dev/null | head -5 | sed "s/^/  seed $$seed: /"; \
	done; \
	[ -f $(FPGA_BUILD)/seed$(FPGA_SEED)/stamp ] || { echo "pnr-seeds: committed seed $(FPGA_SEED) did not meet timing" >&2; exit 1; }; \
	[ $$passed -ge 2 ] || { echo "pnr-seeds: no other seed met timing" >&2; exit 1; }
	$(PYTHON) flow/placement.py --json $(FPGA_BUILD)/seed$(FPGA_SEED)/routed.json \
	  --png $(FPGA_BUILD)/seed$(FPGA_SEED)/placement.png

# packs the routed configuration of the committed seed
FPGA_CONFIG ?= $(FPGA_BUILD)/seed$(FPGA_SEED)/otn.config

bitstream:
	@test -f $(FPGA_CONFIG) || { echo "bitstream: no routed configuration $(FPGA_CONFIG), run pnr-seeds first" >&2; exit 1; }
	@test "$$(cat $(dir $(FPGA_CONFIG))status 2>/dev/null)" = 0 || { echo "bitstream: $(FPGA_CONFIG) comes from a run that failed timing" >&2; exit 1; }
	ecppack --compress --input $(FPGA_CONFIG) --bit $(FPGA_BUILD)/otn.bit

fpga-clean:
	rm -rf $(FPGA_BUILD)

# resources per unit class and device region of a routed design, outside ci
REGIONS_DIR    := $(FPGA_BUILD)/regions
REGIONS_ROUTED ?= $(FPGA_BUILD)/seed$(FPGA_SEED)/routed.json
REGIONS_SCRIPT  = $(PYTHON) flow/regions.py --json $(REGIONS_ROUTED)

# Broken copies of the site list, each of which must fail with its own
# message, and the unplaced netlist in place of a routed design.
REGIONS_FAULTS = \
	's/"DP16KD": [0-9]*/"DP16KD": 0/|tiles without such a site' \
	's/"TRELLIS_COMB": 8/"TRELLIS_COMB": 2/|LUT against'

.PHONY: regions
regions:
	@test -f $(REGIONS_ROUTED) || { echo "regions: no routed design $(REGIONS_ROUTED), run pnr-seeds first" >&2; exit 1; }
	@mkdir -p $(REGIONS_DIR)
	SITES_JSON=$(abspath $(REGIONS_DIR))/sites.json $(NEXTPNR) $(FPGA_DEVICE) --run flow/sites.py -q
	$(REGIONS_SCRIPT) --sites $(REGIONS_DIR)/sites.json --out $(REGIONS_DIR)/regions.md \
	  --title "Resources per unit class and device region, $(REGIONS_ROUTED)"
	@number=0; for fault in $(REGIONS_FAULTS); do \
	  number=$$((number + 1)); expression=$${fault%|*}; expect=$${fault##*|}; bad=$(REGIONS_DIR)/fault$$number; \
	  sed "$$expression" $(REGIONS_DIR)/sites.json > $$bad.json; \
	  if cmp -s $$bad.json $(REGIONS_DIR)/sites.json; then echo "regions: fault $$number changed nothing" >&2; exit 1; fi; \
	  if $(REGIONS_SCRIPT) --sites $$bad.json > $$bad.log 2>&1; then \
	    echo "regions: fault $$number ($$expression) was not caught" >&2; exit 1; fi; \
	  grep -q "$$expect" $$bad.log || { echo "regions: fault $$number failed for another reason, see $$bad.log" >&2; exit 1; }; \
	  echo "regions: fault $$number caught: $$(sed -n 's/^regions: //p' $$bad.log | head -1)"; \
	done
	@if $(PYTHON) flow/regions.py --json $(SYNTH_JSON) --sites $(REGIONS_DIR)/sites.json > $(REGIONS_DIR)/fault3.log 2>&1; then \
	  echo "regions: the unplaced netlist was not caught" >&2; exit 1; fi; \
	grep -q "without a BEL" $(REGIONS_DIR)/fault3.log || { echo "regions: fault 3 failed for another reason, see $(REGIONS_DIR)/fault3.log" >&2; exit 1; }; \
	echo "regions: fault 3 caught: $$(sed -n 's/^regions: //p' $(REGIONS_DIR)/fault3.log | head -1)"

# routing density of a routed design by unit and net, outside ci
CONGESTION_ROUTED ?= $(FPGA_BUILD)/seed$(FPGA_SEED)/routed.json

.PHONY: congestion
congestion:
	@test -f $(CONGESTION_ROUTED) || { echo "congestion: no routed design $(CONGESTION_ROUTED), run pnr-seeds first" >&2; exit 1; }
	$(PYTHON) flow/congestion.py --json $(CONGESTION_ROUTED) > $(FPGA_BUILD)/congestion.md
	@sed -n '3,4p' $(FPGA_BUILD)/congestion.md
