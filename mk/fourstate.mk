FOURSTATE_BUILD    ?= $(BUILD)/fourstate
FOURSTATE_RTL      ?= $(RTL_ALL)
FOURSTATE_DIR      := tests/fourstate
FOURSTATE_TB       := $(FOURSTATE_DIR)/fourstate_tb.sv
FOURSTATE_VIEWS    := silicon fpga
FOURSTATE_SEEDS    ?= 11 12
FOURSTATE_US       ?= 400
FOURSTATE_RUN_US   ?= 360
FOURSTATE_TIMEOUT  ?= 3600
FOURSTATE_EDGES     = $(shell echo $$(( $(FOURSTATE_US) * 200 )))
FOURSTATE_ETH       = $(shell echo $$(( $(FOURSTATE_US) * 125 )))
FOURSTATE_STIMULUS := $(FOURSTATE_BUILD)/stimulus-$(FOURSTATE_US).hex
FOURSTATE_SETUP    := $(FOURSTATE_BUILD)/setup-$(FOURSTATE_US).hex
FOURSTATE_REQUESTS := $(FOURSTATE_BUILD)/eth-$(FOURSTATE_US).hex
FOURSTATE_PLAN     := $(FOURSTATE_BUILD)/plan-$(FOURSTATE_US).hex
FOURSTATE_FILES    := $(FOURSTATE_STIMULUS) $(FOURSTATE_SETUP) $(FOURSTATE_REQUESTS) $(FOURSTATE_PLAN)
FOURSTATE_PARAMS    = PAYLOAD_COLUMNS=$(PAYLOAD_COLUMNS) EDGES=$(FOURSTATE_EDGES) ETH_CYCLES=$(FOURSTATE_ETH) \
                      RUN_DEADLINE_US=$(FOURSTATE_RUN_US)

.PHONY: fourstate fourstate-results fourstate-plant
results-runs: fourstate

# line stimulus from the model, management requests from the host frame builder.
# model.mk is read after this file, so the prerequisites name the model library
# and headers directly: $(MODEL_LIB) is still empty here, and a build folder
# without the library failed to link the stimulus.
$(FOURSTATE_BUILD)/stimulus: $(FOURSTATE_DIR)/stimulus.cpp $(BUILD)/model/libotnmodel.a \
  $(wildcard model/*.h) tb/eth_host.cpp tb/eth_host.h
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INC) -Itb $< tb/eth_host.cpp $(MODEL_LIB) -o $@

$(FOURSTATE_FILES) &: $(FOURSTATE_BUILD)/stimulus
	$< $(PAYLOAD_COLUMNS) $(FOURSTATE_US) $(FOURSTATE_FILES)

# Packages come first and the testbench next, so its timescale covers the rtl.
fourstate_files = $(filter %_pkg.sv,$(FOURSTATE_RTL)) $(FOURSTATE_TB) $(filter-out %_pkg.sv,$(FOURSTATE_RTL))
fourstate_view = $(if $(filter fpga,$(1)),-DFPGA_VIEW)

define fourstate_view_rules
$(FOURSTATE_BUILD)/$(1)/icarus.vvp: $(FOURSTATE_RTL) $(FOURSTATE_TB) mk/fourstate.mk
	@mkdir -p $$(@D)
	iverilog -g2012 $(call fourstate_view,$(1)) -s fourstate_tb \
	  $(addprefix -Pfourstate_tb.,$(FOURSTATE_PARAMS)) -o $$@ $(fourstate_files) > $$(@D)/icarus-build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $$(@D)/icarus-build.log | tail -30; exit 1; }

$(FOURSTATE_BUILD)/$(1)/verilator/Vfourstate: $(FOURSTATE_RTL) $(FOURSTATE_TB) mk/fourstate.mk
	@mkdir -p $$(@D)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style $(call fourstate_view,$(1)) \
	  --timescale 1ps/1ps --top-module fourstate_tb $(addprefix -G,$(FOURSTATE_PARAMS)) \
	  --x-assign unique --x-initial unique --x-initial-edge \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  --Mdir $$(@D) -o Vfourstate $(fourstate_files) > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }

# the rule never fails, so both views run, and the result ends in PASS or FAIL
$(FOURSTATE_BUILD)/$(1)/result: $(FOURSTATE_BUILD)/$(1)/icarus.vvp $(FOURSTATE_BUILD)/$(1)/verilator/Vfourstate \
  $(FOURSTATE_FILES) $(FOURSTATE_DIR)/run_view.sh $(FOURSTATE_DIR)/x_state.py $(FOURSTATE_DIR)/allowed_unknown.tsv
	@start=$$$$(date +%s); \
	PYTHON=$(PYTHON) sh $(FOURSTATE_DIR)/run_view.sh $$(@D) $(FOURSTATE_TIMEOUT) $(FOURSTATE_FILES) \
	  $(FOURSTATE_SEEDS) > $$@.tmp 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1) PASS $$$$(( $$$$(date +%s) - start )) s" >> $$@.tmp; \
	else echo "$(1) FAIL" >> $$@.tmp; fi; \
	sed 's/^/$(1): /' $$@.tmp; mv $$@.tmp $$@
endef

$(foreach view,$(FOURSTATE_VIEWS),$(eval $(call fourstate_view_rules,$(view))))

fourstate_results = $(foreach view,$(FOURSTATE_VIEWS),$(FOURSTATE_BUILD)/$(view)/result)

fourstate-results: $(fourstate_results)

# results are removed first, so both views run again
fourstate:
	@rm -f $(fourstate_results)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k fourstate-results || true; \
	for view in $(FOURSTATE_VIEWS); do \
	  file=$(FOURSTATE_BUILD)/$$view/result; \
	  if [ -f $$file ]; then tail -1 $$file; else echo "$$view FAIL did not run"; fi; \
	done > $(FOURSTATE_BUILD)/summary.txt; \
	cat $(FOURSTATE_BUILD)/summary.txt; \
	passed=$$(grep -c '^[a-z]* PASS' $(FOURSTATE_BUILD)/summary.txt); \
	echo "--- $$passed of $(words $(FOURSTATE_VIEWS)) views passed, $$(( $$(date +%s) - start )) s"; \
	[ $$passed -eq $(words $(FOURSTATE_VIEWS)) ]

# A reset taken out of a copy of lane_tx, and one out of eth_tx, must each
# fail the run with an unknown output on its own clock and dumps that differ.
# The short run cannot reach run state.
FOURSTATE_PLANT_BUILD := $(BUILD)/fourstate/plant
FOURSTATE_PLANTS      := lane_tx eth_tx

fourstate_plant_sed_lane_tx    := /^ *scrambler <= .0;$$/d
fourstate_plant_output_lane_tx := tx_nibble
fourstate_plant_dump_lane_tx   := tx
fourstate_plant_sed_eth_tx     := /^ *eth_txd    <= .0;$$/d
fourstate_plant_output_eth_tx  := eth_tx_clk outputs
fourstate_plant_dump_eth_tx    := eth

fourstate-plant:
	@status=0; for plant in $(FOURSTATE_PLANTS); do \
	  $(MAKE) --no-print-directory fourstate-plant-$$plant || status=1; done; exit $$status

fourstate-plant-%:
	@dir=$(FOURSTATE_PLANT_BUILD)/$*; rm -rf $$dir; mkdir -p $$dir/rtl; \
	file="$(filter %/$*.sv,$(FOURSTATE_RTL))"; \
	[ -f "$$file" ] || { echo "FAIL $*.sv is not in the rtl list"; exit 1; }; \
	sed -E '$(fourstate_plant_sed_$*)' $$file > $$dir/rtl/$*.sv; \
	! cmp -s $$file $$dir/rtl/$*.sv || { echo "FAIL plant pattern not found in $$file"; exit 1; }; \
	$(MAKE) --no-print-directory FOURSTATE_BUILD=$$dir \
	  FOURSTATE_RTL="$(patsubst %/$*.sv,$(FOURSTATE_PLANT_BUILD)/$*/rtl/$*.sv,$(FOURSTATE_RTL))" \
	  FOURSTATE_US=40 FOURSTATE_SEEDS=11 fourstate > $$dir/run.log 2>&1; status=$$?; \
	grep -E '^[a-z]+: (FAIL|PASS)' $$dir/run.log | cut -c1-200; \
	unknown=$$(grep -c 'FAIL  t=.*$(fourstate_plant_output_$*)' $$dir/*/icarus.log | awk -F: '{s += $$2} END {print s + 0}'); \
	differ=$$(grep -c 'FAIL $(fourstate_plant_dump_$*) dump of seed 11 differs' $$dir/*/result | awk -F: '{s += $$2} END {print s + 0}'); \
	echo "--- planted missing reset in $*: run exit $$status, unknown $(fourstate_plant_output_$*) in $$unknown reports, differing $(fourstate_plant_dump_$*) dumps in $$differ views"; \
	[ $$status -ne 0 ] && [ $$unknown -gt 0 ] && [ $$differ -eq $(words $(FOURSTATE_VIEWS)) ]
