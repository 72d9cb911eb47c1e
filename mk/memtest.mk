MEMTEST_BUILD := $(BUILD)/memtest
MEMTEST_MODEL := tb/sdram_model.h tb/sdram_model.cpp
MEMTEST_FLAGS := -std=c++17 -O2 -Wall -Wextra

.PHONY: sdram-model-test sdram-unit-test sdram-unit-faults sdram-unit-faults-ci sdram-full
ci: sdram-model-test sdram-unit-test
plants: sdram-unit-faults-ci
plants-all: sdram-unit-faults

# model self-test, then the same test against a copy of the model without
# its tRCD check, which must fail
$(MEMTEST_BUILD)/model/sdram_model_test: $(MEMTEST_MODEL) tests/unit/sdram_model/sdram_model_test.cpp mk/memtest.mk
	@mkdir -p $(@D)
	g++ $(MEMTEST_FLAGS) -Itb -o $@ tests/unit/sdram_model/sdram_model_test.cpp tb/sdram_model.cpp

$(MEMTEST_BUILD)/model/blind/sdram_model_test: $(MEMTEST_MODEL) tests/unit/sdram_model/sdram_model_test.cpp mk/memtest.mk
	@mkdir -p $(@D)
	perl -0pe '$$n += s/if \(cycle_ < bank\.activated \+ uint64_t\(timing_\.rcd\)\)/if (false)/; END { exit($$n == 1 ? 0 : 3) }' \
	  tb/sdram_model.cpp > $(@D)/sdram_model.cpp || { echo "FAIL the tRCD check was not found in the model"; exit 1; }
	g++ $(MEMTEST_FLAGS) -Wno-unused-variable -Itb -o $@ tests/unit/sdram_model/sdram_model_test.cpp $(@D)/sdram_model.cpp

sdram-model-test: $(MEMTEST_BUILD)/model/sdram_model_test $(MEMTEST_BUILD)/model/blind/sdram_model_test
	@$< > $(MEMTEST_BUILD)/model/run.log 2>&1; status=$$?; \
	grep -v '^PASS' $(MEMTEST_BUILD)/model/run.log; exit $$status
	@if $(MEMTEST_BUILD)/model/blind/sdram_model_test > $(MEMTEST_BUILD)/model/blind/run.log 2>&1; then \
	  echo "FAIL the self-test passed a model without its tRCD check"; exit 1; fi; \
	grep -q '^FAIL plant_trcd:' $(MEMTEST_BUILD)/model/blind/run.log \
	  || { echo "FAIL the model without its tRCD check failed for another reason"; exit 1; }; \
	echo "model without its tRCD check: $$(grep '^FAIL plant_trcd:' $(MEMTEST_BUILD)/model/blind/run.log)"

# sdram_ctrl with the model, CL 3 in the silicon view and CL 2 in the FPGA
# view. The model takes the clock as 20 ppm off, except for the CL 2 run,
# because CL 2 needs a period of at least 10 ns and so a nominal clock.
SDRAM_UNIT_RTL := $(RTL_PKG) $(RTL_PRIMS) rtl/sdram_ctrl.sv
SDRAM_UNIT_TB  := tests/unit/sdram/sdram_tb.cpp tb/sdram_model.cpp
SDRAM_UNIT_FLAGS := --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sdram_ctrl \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

$(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl: $(SDRAM_UNIT_RTL) $(SDRAM_UNIT_TB) $(MEMTEST_MODEL) mk/memtest.mk
	@mkdir -p $(@D)
	verilator $(SDRAM_UNIT_FLAGS) -GCAS_LATENCY=3 -Mdir $(@D) $(SDRAM_UNIT_RTL) $(abspath $(SDRAM_UNIT_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(MEMTEST_BUILD)/sdram-cl2/Vsdram_ctrl: $(SDRAM_UNIT_RTL) $(SDRAM_UNIT_TB) $(MEMTEST_MODEL) mk/memtest.mk
	@mkdir -p $(@D)
	verilator $(SDRAM_UNIT_FLAGS) -DFPGA_VIEW -GCAS_LATENCY=2 -Mdir $(@D) $(SDRAM_UNIT_RTL) $(abspath $(SDRAM_UNIT_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

sdram-unit-test: $(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl $(MEMTEST_BUILD)/sdram-cl2/Vsdram_ctrl
	@status=0; for config in cl3 cl2; do \
	  log=$(MEMTEST_BUILD)/sdram-$$config/run.log; \
	  timeout 300 $(MEMTEST_BUILD)/sdram-$$config/Vsdram_ctrl $$([ $$config = cl2 ] && echo --ppm=0) > $$log 2>&1 || status=1; \
	  tail -1 $$log | grep -q '^PASS sdram_ctrl' || status=1; \
	  echo "--- $$config"; grep -v '^PASS' $$log; grep -E '^PASS (rate|backlog|model):' $$log; \
	done; exit $$status

# whole SDRAM written and read back, outside ci
sdram-full: $(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl
	$< --full | tee $(MEMTEST_BUILD)/sdram-cl3/full.log | grep -v '^PASS count'
	@tail -1 $(MEMTEST_BUILD)/sdram-cl3/full.log | grep -q '^PASS sdram_ctrl'

# every planted fault in a copy of the RTL must fail the checks named in its
# row. ci runs four rows, because each one is a Verilator build of its own.
SDRAM_PLANT_RUN = CLEAN_BINARY=$(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl \
	tests/unit/sdram/run_plants.sh tests/cases/sdram_plants.tsv $(MEMTEST_BUILD)/sdram-plants Vsdram_ctrl \
	$(SDRAM_UNIT_FLAGS) -GCAS_LATENCY=3 -- $(SDRAM_UNIT_RTL) -- $(abspath $(SDRAM_UNIT_TB))

sdram-unit-faults-ci: tests/cases/sdram_plants.tsv $(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl
	PLANTS="refresh_double trcd_short cl_mode bank_swap" $(SDRAM_PLANT_RUN)

sdram-unit-faults: tests/cases/sdram_plants.tsv $(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl
	$(SDRAM_PLANT_RUN)

# trace_top over sdram_ctrl and the model, silicon view with 100 MHz line
# clocks and FPGA view with 200 MHz line clocks and a phase enable
TRACE_UNIT_RTL := $(RTL_PKG) $(RTL_PRIMS) rtl/sdram_ctrl.sv rtl/trace_ctrl.sv rtl/trace_raw.sv rtl/trace_store.sv \
                  rtl/trace_top.sv tests/unit/trace/trace_harness.sv
TRACE_UNIT_TB  := tests/unit/trace/trace_tb.cpp tb/sdram_model.cpp
TRACE_UNIT_FLAGS := --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module trace_harness \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

.PHONY: trace-test trace-faults trace-faults-ci trace-full
ci: trace-test
plants: trace-faults-ci
plants-all: trace-faults

$(MEMTEST_BUILD)/trace-silicon/Vtrace_harness: $(TRACE_UNIT_RTL) $(TRACE_UNIT_TB) $(MEMTEST_MODEL) mk/memtest.mk
	@mkdir -p $(@D)
	verilator $(TRACE_UNIT_FLAGS) -Mdir $(@D) $(TRACE_UNIT_RTL) $(abspath $(TRACE_UNIT_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(MEMTEST_BUILD)/trace-fpga/Vtrace_harness: $(TRACE_UNIT_RTL) $(TRACE_UNIT_TB) $(MEMTEST_MODEL) mk/memtest.mk
	@mkdir -p $(@D)
	verilator $(TRACE_UNIT_FLAGS) -DFPGA_VIEW -Mdir $(@D) $(TRACE_UNIT_RTL) $(abspath $(TRACE_UNIT_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# TRACE_ARGS=--kind2=frame expects a fill and DPLL record at every frame start
# of the port instead of at dpll_sample
TRACE_ARGS ?=

trace-test: $(MEMTEST_BUILD)/trace-silicon/Vtrace_harness $(MEMTEST_BUILD)/trace-fpga/Vtrace_harness
	@status=0; for view in silicon fpga; do \
	  log=$(MEMTEST_BUILD)/trace-$$view/run.log; \
	  timeout 300 $(MEMTEST_BUILD)/trace-$$view/Vtrace_harness $(TRACE_ARGS) $$([ $$view = fpga ] && echo --fpga) \
	    > $$log 2>&1 || status=1; \
	  tail -1 $$log | grep -q '^PASS trace_top' || status=1; \
	  echo "--- $$view"; grep -v '^PASS' $$log; grep -c '^PASS' $$log | sed 's/$$/ checks passed/'; \
	done; exit $$status

# raw capture round the whole buffer, outside ci
trace-full: $(MEMTEST_BUILD)/trace-silicon/Vtrace_harness
	$< --full $(TRACE_ARGS) | tee $(MEMTEST_BUILD)/trace-silicon/full.log
	@tail -1 $(MEMTEST_BUILD)/trace-silicon/full.log | grep -q '^PASS trace_top'

TRACE_PLANT_RUN = CLEAN_BINARY=$(MEMTEST_BUILD)/trace-silicon/Vtrace_harness BENCH_ARGS="$(TRACE_ARGS)" \
	tests/unit/sdram/run_plants.sh tests/cases/trace_plants.tsv $(MEMTEST_BUILD)/trace-plants Vtrace_harness \
	$(TRACE_UNIT_FLAGS) -- $(TRACE_UNIT_RTL) -- $(abspath $(TRACE_UNIT_TB))

trace-faults-ci: tests/cases/trace_plants.tsv $(MEMTEST_BUILD)/trace-silicon/Vtrace_harness
	PLANTS="raw_halves post_short read_while_running" $(TRACE_PLANT_RUN)

# rows of the reset bench run under trace-reset-faults
TRACE_RESET_PLANTS := sdram_unstaged gap_run_only zero_fill_missed

trace-faults: tests/cases/trace_plants.tsv $(MEMTEST_BUILD)/trace-silicon/Vtrace_harness
	PLANTS="$(filter-out $(TRACE_RESET_PLANTS),$(shell awk -F'\t' '$$1 != "" && $$1 !~ /^#/ {print $$1}' tests/cases/trace_plants.tsv))" \
	  $(TRACE_PLANT_RUN)

# faults in the testbenches' own input for the checks that no RTL fault reaches
.PHONY: memtest-input-faults
plants: memtest-input-faults

memtest-input-faults: $(MEMTEST_BUILD)/sdram-cl3/Vsdram_ctrl $(MEMTEST_BUILD)/trace-silicon/Vtrace_harness
	@status=0; \
	for run in "sdram-cl3/Vsdram_ctrl reset_data reset_keeps_data" "trace-silicon/Vtrace_harness rx_own reset_rx_own"; do \
	  set -- $$run; log=$(MEMTEST_BUILD)/input-fault-$$2.log; \
	  timeout 300 $(MEMTEST_BUILD)/$$1 --fault=$$2 $$([ $$2 = rx_own ] && echo $(TRACE_ARGS)) > $$log 2>&1; \
	  if grep -q "^FAIL $$3:" $$log; then echo "caught $$2: $$(grep -m1 "^FAIL $$3:" $$log)"; \
	  else echo "FAIL input fault $$2 not caught by $$3, see $$log"; status=1; fi; \
	done; exit $$status

# trace_top, sdram_ctrl and rst_ctrl under SDRAM and line-receive resets at
# sub-cycle phases of sdram_clk. ci steps the phase by 1 ns, the sweep by 0.25 ns
# over four seeds.
TRACE_RESET_RTL := $(RTL_PKG) $(RTL_PRIMS) rtl/rst_ctrl.sv rtl/sdram_ctrl.sv rtl/trace_ctrl.sv rtl/trace_raw.sv \
                   rtl/trace_store.sv rtl/trace_top.sv tests/unit/trace_reset/trace_reset_harness.sv
TRACE_RESET_TB  := tests/unit/trace_reset/trace_reset_tb.cpp tb/sdram_model.cpp
TRACE_RESET_FLAGS := --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module trace_reset_harness \
	-CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"
TRACE_RESET_BIN := $(MEMTEST_BUILD)/trace-reset/Vtrace_reset_harness

.PHONY: trace-reset-test trace-reset-sweep
ci: trace-reset-test

$(TRACE_RESET_BIN): $(TRACE_RESET_RTL) $(TRACE_RESET_TB) $(MEMTEST_MODEL) mk/memtest.mk
	@mkdir -p $(@D)
	verilator $(TRACE_RESET_FLAGS) -Mdir $(@D) $(TRACE_RESET_RTL) $(abspath $(TRACE_RESET_TB)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

trace-reset-test: $(TRACE_RESET_BIN)
	@log=$(MEMTEST_BUILD)/trace-reset/run.log; \
	timeout 120 $< --step=1 > $$log 2>&1; status=$$?; \
	grep -v '^PASS' $$log; grep '^PASS' $$log; \
	tail -1 $$log | grep -q '^PASS trace_reset' || status=1; exit $$status

TRACE_RESET_PLANT_RUN = CLEAN_BINARY=$(TRACE_RESET_BIN) BENCH_ARGS="--step=1" \
	tests/unit/sdram/run_plants.sh tests/cases/trace_plants.tsv $(MEMTEST_BUILD)/trace-reset-plants Vtrace_reset_harness \
	$(TRACE_RESET_FLAGS) -- $(TRACE_RESET_RTL) -- $(abspath $(TRACE_RESET_TB))

.PHONY: trace-reset-faults
plants: trace-reset-faults

trace-reset-faults: tests/cases/trace_plants.tsv $(TRACE_RESET_BIN)
	PLANTS="$(TRACE_RESET_PLANTS)" $(TRACE_RESET_PLANT_RUN)

trace-reset-sweep: $(TRACE_RESET_BIN)
	@status=0; for seed in 1 2 3 4; do \
	  log=$(MEMTEST_BUILD)/trace-reset/sweep-$$seed.log; \
	  timeout 1800 $< --step=0.25 --seed=$$seed > $$log 2>&1 || status=1; \
	  tail -1 $$log | grep -q '^PASS trace_reset' || status=1; \
	  echo "--- seed $$seed"; grep -v '^PASS' $$log; tail -1 $$log; \
	done; exit $$status
