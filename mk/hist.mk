# unit testbench of chan_history and its planted faults

HIST_BUILD  := $(BUILD)/hist
HIST_RTL    := $(RTL_PKG) $(RTL_PRIMS) rtl/chan_history.sv
HIST_TB     := tests/unit/chan_history/hist_tb.cpp
HIST_PLANTS := tests/cases/hist_plants.tsv
HIST_FLAGS  := --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
               --top-module chan_history -CFLAGS "-O1 -std=c++17" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
HIST_ROWS   := $(shell grep -v '^\#' $(HIST_PLANTS) 2>/dev/null | cut -f1)

.PHONY: hist-test hist-faults
ci: hist-test
plants: hist-faults

$(HIST_BUILD)/silicon/Vchan_history: $(HIST_RTL) $(HIST_TB) mk/hist.mk
	@mkdir -p $(@D)
	verilator $(HIST_FLAGS) -Mdir $(@D) $(HIST_RTL) $(abspath $(HIST_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(HIST_BUILD)/fpga/Vchan_history: $(HIST_RTL) $(HIST_TB) mk/hist.mk
	@mkdir -p $(@D)
	verilator $(HIST_FLAGS) -DFPGA_VIEW -Mdir $(@D) $(HIST_RTL) $(abspath $(HIST_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# both views at once, each with its own seed
hist-test: $(HIST_BUILD)/silicon/Vchan_history $(HIST_BUILD)/fpga/Vchan_history
	@timeout 300 $(HIST_BUILD)/silicon/Vchan_history --seed=1 > $(HIST_BUILD)/silicon/run.log 2>&1 & \
	timeout 300 $(HIST_BUILD)/fpga/Vchan_history --seed=2 > $(HIST_BUILD)/fpga/run.log 2>&1 & \
	wait; status=0; \
	for view in silicon fpga; do \
	  log=$(HIST_BUILD)/$$view/run.log; echo "--- $$view"; grep -v '^PASS' $$log; \
	  grep -c '^PASS' $$log | sed 's/$$/ checks passed/'; \
	  tail -1 $$log | grep -q '^PASS chan_history' || status=1; \
	done; exit $$status

# the unchanged RTL runs once, and its log serves every row
$(HIST_BUILD)/clean.log: $(HIST_BUILD)/silicon/Vchan_history
	@timeout 300 $< > $@.part 2>&1; tail -1 $@.part | grep -q ' chan_history' || \
	  { echo "FAIL the clean run of $< did not finish"; tail -5 $@.part; exit 1; }; mv $@.part $@

# every row of the table in a copy of the RTL must fail the checks it names, and its
# run ends once they have. The rows are separate targets, so make -j runs them side by side.
hist-fault-%: $(HIST_PLANTS) $(HIST_BUILD)/clean.log
	@mkdir -p $(HIST_BUILD)/plants; rm -f $(HIST_BUILD)/plants/$*.status; \
	checks=$$(awk -F'\t' '$$1 == "$*" { print $$2 }' $(HIST_PLANTS)); \
	CLEAN_LOG=$(HIST_BUILD)/clean.log PLANTS=$* BENCH_ARGS=--stop-on=$$checks \
	  tests/unit/sdram/run_plants.sh $(HIST_PLANTS) $(HIST_BUILD)/plants/$* Vchan_history \
	  $(HIST_FLAGS) -- $(HIST_RTL) -- $(abspath $(HIST_TB)) > $(HIST_BUILD)/plants/$*.log 2>&1; \
	echo $$? > $(HIST_BUILD)/plants/$*.status

hist-faults: $(addprefix hist-fault-,$(HIST_ROWS))
	@status=0; caught=0; rows=$(words $(HIST_ROWS)); \
	if [ $$rows -lt 6 ]; then echo "FAIL only $$rows plants in $(HIST_PLANTS)"; status=1; fi; \
	for row in $(HIST_ROWS); do \
	  grep -E '^(caught|FAIL) ' $(HIST_BUILD)/plants/$$row.log || echo "FAIL $$row: no result"; \
	  if [ "$$(cat $(HIST_BUILD)/plants/$$row.status 2>/dev/null)" = 0 ]; then caught=$$((caught + 1)); else status=1; fi; \
	done; \
	echo "$$caught of $$rows planted faults caught"; exit $$status
