# line and toggle coverage of the rtl under the top-level testbench, outside ci
.PHONY: coverage coverage-build coverage-runs coverage-report-check
results-runs: coverage

COVERAGE_BUILD   := $(BUILD)/coverage
COVERAGE_DIR     := tests/coverage
COVERAGE_VIEWS   := silicon fpga
COVERAGE_JOBS    ?= 1
COVERAGE_TIMEOUT ?= 1800

# trace, SDRAM and management units, whose missed lines are listed apart
COVERAGE_NEW_UNITS := eth_rx eth_tx mdio_master mgmt_engine mgmt_reset mgmt_top mgmt_trace reg_bridge \
  sdram_ctrl trace_ctrl trace_raw trace_store trace_top

# tb.mk and model.mk are read after this file, so the prerequisites below
# name their inputs directly. The recipes use the tb.mk variables.
COVERAGE_INPUTS := $(RTL_ALL) tb/tb_checks.sv tb/tb_slip.sv tb/tb_history.sv $(wildcard tb/*.cpp tb/*.h model/*.h) \
  $(BUILD)/model/libotnmodel.a $(wildcard $(COVERAGE_DIR)/coverage_write.*) \
  $(COVERAGE_DIR)/coverage.vlt mk/coverage.mk mk/tb.mk

coverage_columns = $(lastword $(subst -p, ,$(1)))
coverage_view    = $(firstword $(subst -p, ,$(1)))
coverage_trace   = $(call tb_trace_width,$(call coverage_columns,$(1)))

# build folder names are <view>-p<columns>, as under tb/, and the parameters
# and defines are those of the tb.mk build of the same frame size. The toggle
# width limit is raised from 256 to 1024 bits so that the channel status and
# the pending counts are measured. Only the memory arrays stay above it.
$(COVERAGE_BUILD)/%/Vdut: $(COVERAGE_INPUTS)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j $(COVERAGE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  $(if $(filter fpga,$(call coverage_view,$*)),-DFPGA_VIEW) --coverage-line --coverage-toggle --coverage-max-width 1024 \
	  --prefix Vdut --top-module otn_core -GPAYLOAD_COLUMNS=$(call coverage_columns,$*) \
	  -GTRACE_ADDR_WIDTH=$(call coverage_trace,$*) $(TB_PARAMS) \
	  --x-assign unique --x-initial unique --x-initial-edge \
	  -CFLAGS "-std=c++17 -DTB_PAYLOAD_COLUMNS=$(call coverage_columns,$*) -DTB_TRACE_ADDR_WIDTH=$(call coverage_trace,$*) -I$(abspath $(MODEL_DIR))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  --Mdir $(@D) -o Vdut $(COVERAGE_DIR)/coverage.vlt $(TB_RTL) $(TB_CHECKS) $(COVERAGE_DIR)/coverage_write.sv \
	  $(abspath $(TB_SOURCES) $(COVERAGE_DIR)/coverage_write.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

coverage-build: $(foreach view,$(COVERAGE_VIEWS),$(COVERAGE_BUILD)/$(view)-p$(PAYLOAD_COLUMNS)/Vdut $(COVERAGE_BUILD)/$(view)-p3808/Vdut)

# One result and one data file per case and view. The rule never fails, so
# every case runs, and a crash, timeout or missing summary line is written
# as FAIL.
define coverage_run
	@mkdir -p $(@D)
	@name=$*; log=$(@D)/$$name.log; data=$(@D)/$$name.dat; rm -f $$data; \
	COVERAGE_FILE=$$data timeout $(COVERAGE_TIMEOUT) $(@D)/../Vdut $< --timeout=$(COVERAGE_TIMEOUT) $(TB_SIM_ARGS) \
	  > $$log 2>&1; status=$$?; \
	line=$$(grep -E "^(PASS|FAIL) $$name " $$log | tail -1); \
	if [ ! -s $$data ]; then echo "FAIL $$name exit $$status, no coverage data, see $$log" > $@; \
	elif [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then echo "$$line" > $@; \
	elif [ -n "$$line" ]; then echo "$$line (exit $$status)" > $@; \
	else echo "FAIL $$name exit $$status without a summary line, see $$log" > $@; fi; \
	echo "coverage $(lastword $(subst /, ,$(dir $(@D)))): $$(cat $@)"
endef

$(COVERAGE_BUILD)/silicon-p$(PAYLOAD_COLUMNS)/runs/%.result: tests/cases/tb/ci/%.case $(COVERAGE_BUILD)/silicon-p$(PAYLOAD_COLUMNS)/Vdut
	$(coverage_run)
$(COVERAGE_BUILD)/fpga-p$(PAYLOAD_COLUMNS)/runs/%.result: tests/cases/tb/ci/%.case $(COVERAGE_BUILD)/fpga-p$(PAYLOAD_COLUMNS)/Vdut
	$(coverage_run)
$(COVERAGE_BUILD)/silicon-p3808/runs/%.result: tests/cases/tb/full/%.case $(COVERAGE_BUILD)/silicon-p3808/Vdut
	$(coverage_run)
$(COVERAGE_BUILD)/fpga-p3808/runs/%.result: tests/cases/tb/full/%.case $(COVERAGE_BUILD)/fpga-p3808/Vdut
	$(coverage_run)

coverage_ci_cases   := $(basename $(notdir $(wildcard tests/cases/tb/ci/*.case)))
coverage_full_cases := $(basename $(notdir $(wildcard tests/cases/tb/full/*.case)))
coverage_results    = $(foreach view,$(COVERAGE_VIEWS),$(foreach case,$(2),$(COVERAGE_BUILD)/$(view)-p$(1)/runs/$(case).result))

coverage-runs: $(call coverage_results,$(PAYLOAD_COLUMNS),$(coverage_ci_cases)) $(call coverage_results,3808,$(coverage_full_cases))

# Results and data are removed first, so every case runs again. A failed
# case, a missing data file or a report that cannot be parsed fails the
# target, and the report script must reject a damaged and an empty file. The
# data of the runs that wrote it is merged and reported even when a run
# failed, and the target fails after the report.
coverage_data = $(foreach view,$(COVERAGE_VIEWS),$(foreach case,$(2),$(COVERAGE_BUILD)/$(view)-p$(1)/runs/$(case).dat))
coverage_ci   = $(call coverage_data,$(PAYLOAD_COLUMNS),$(coverage_ci_cases))
coverage_all  = $(coverage_ci) $(call coverage_data,3808,$(coverage_full_cases))

coverage: coverage-build
	@command -v verilator_coverage > /dev/null || { echo "FAIL verilator_coverage is not on the path"; exit 1; }
	@test -n "$(coverage_ci_cases)" && test -n "$(coverage_full_cases)" || { echo "FAIL no case files found"; exit 1; }
	@rm -f $(COVERAGE_BUILD)/*/runs/*.result $(COVERAGE_BUILD)/*/runs/*.dat

	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k coverage-runs || true; \
	end=$$(date +%s); \
	for result in $(call coverage_results,$(PAYLOAD_COLUMNS),$(coverage_ci_cases)) \
	    $(call coverage_results,3808,$(coverage_full_cases)); do \
	  view=$$(basename $$(dirname $$(dirname $$result))); \
	  if [ -f $$result ]; then echo "$$view $$(cat $$result)"; \
	  else echo "$$view FAIL $$(basename $$result .result) did not run"; fi; \
	done > $(COVERAGE_BUILD)/summary.txt; \
	expected=$(words $(coverage_all)); \
	passed=$$(grep -c '^[a-z0-9-]* PASS ' $(COVERAGE_BUILD)/summary.txt); \
	grep -v '^[a-z0-9-]* PASS ' $(COVERAGE_BUILD)/summary.txt; \
	echo "--- $$passed of $$expected runs passed, $$((end - start)) s, summary in $(COVERAGE_BUILD)/summary.txt"; \
	echo "$$passed $$expected" > $(COVERAGE_BUILD)/passed.txt

	@for file in $(coverage_all); do test -s $$file && echo $$file; done > $(COVERAGE_BUILD)/data.txt; \
	echo "merging $$(wc -l < $(COVERAGE_BUILD)/data.txt) of $(words $(coverage_all)) data files"
	verilator_coverage --write $(COVERAGE_BUILD)/ci.dat \
	  $$(grep -- '-p$(PAYLOAD_COLUMNS)/runs/' $(COVERAGE_BUILD)/data.txt) > $(COVERAGE_BUILD)/merge.log
	verilator_coverage --write $(COVERAGE_BUILD)/all.dat $$(cat $(COVERAGE_BUILD)/data.txt) >> $(COVERAGE_BUILD)/merge.log
	rm -rf $(COVERAGE_BUILD)/annotated
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/ci.dat >> $(COVERAGE_BUILD)/merge.log

	$(PYTHON) $(COVERAGE_DIR)/coverage_report.py $(COVERAGE_BUILD)/ci.dat $(COVERAGE_BUILD)/all.dat \
	  --classes $(COVERAGE_DIR)/uncovered.tsv --rtl $(RTL_PRIMS) $(RTL_UNITS) \
	  --new-units $(COVERAGE_NEW_UNITS) > $(COVERAGE_BUILD)/report.md \
	  || { cat $(COVERAGE_BUILD)/report.md; exit 1; }
	cat $(COVERAGE_BUILD)/report.md
	@$(MAKE) --no-print-directory coverage-report-check
	@read passed expected < $(COVERAGE_BUILD)/passed.txt; \
	[ $$passed -eq $$expected ] || { echo "FAIL $$passed of $$expected runs passed"; exit 1; }

coverage-report-check:
	@sed '2s/ [0-9]*$$//' $(COVERAGE_BUILD)/ci.dat > $(COVERAGE_BUILD)/damaged.dat
	@head -1 $(COVERAGE_BUILD)/ci.dat > $(COVERAGE_BUILD)/empty.dat
	@for bad in damaged empty; do \
	  if $(PYTHON) $(COVERAGE_DIR)/coverage_report.py $(COVERAGE_BUILD)/$$bad.dat $(COVERAGE_BUILD)/all.dat \
	      --classes $(COVERAGE_DIR)/uncovered.tsv --rtl $(RTL_PRIMS) $(RTL_UNITS) > /dev/null 2> $(COVERAGE_BUILD)/$$bad.log; then \
	    echo "FAIL the report script accepted $$bad.dat"; exit 1; fi; \
	  echo "$$bad.dat rejected: $$(head -1 $(COVERAGE_BUILD)/$$bad.log)"; \
	done
