TB_BUILD      := $(BUILD)/tb
TB_RTL        := $(RTL_ALL)
TB_CHECKS     := tb/tb_checks.sv tb/tb_slip.sv tb/tb_history.sv tb/tb_public.vlt
TB_SOURCES    := $(sort $(wildcard tb/*.cpp))
TB_HEADERS    := $(sort $(wildcard tb/*.h))
TB_CI_CASES   := $(sort $(wildcard tests/cases/tb/ci/*.case))
TB_FULL_CASES := $(sort $(wildcard tests/cases/tb/full/*.case))
TB_RAW_CASES  := $(sort $(wildcard tests/cases/tb/raw/*.case))
TB_RAW_TIMEOUT ?= 10800
TB_PLANTS     := tests/cases/tb_plants.tsv
TB_VIEWS      := silicon fpga
TB_VIEW       ?= silicon
TB_TIMEOUT    ?= 900
TB_SIM_ARGS   ?= +verilator+seed+11 +verilator+rand+reset+2

# the PHY reset after power-on is cut from 10 ms to 10 us in simulation
TB_PHY_RESET_CYCLES ?= 1250
TB_PARAMS     ?= -GPHY_RESET_CYCLES=$(TB_PHY_RESET_CYCLES)

tb_sim  = $(TB_BUILD)/$(1)-p$(2)/Vdut
tb_view = $(if $(filter fpga,$(1)),-DFPGA_VIEW)

# Short frames get a trace buffer of 2^14 words, so the CI raw capture wraps
# it in 330 us. Full frames keep the whole SDRAM.
TB_SHORT_TRACE_WIDTH ?= 14
tb_trace_width = $(if $(filter 3808,$(1)),24,$(TB_SHORT_TRACE_WIDTH))

.PHONY: tb-build tb-ci tb-full tb-raw-full tb-raw-run tb-case tb-plant tb-plant-ci tb-plant-one tb-results
ci: tb-ci

# --x-initial-edge lets the power-on reset act at time 0 on flops whose clock
# is held by that reset, as a four-state simulator would.
define tb_sim_rule
$(TB_BUILD)/$(1)-p%/Vdut: $(TB_RTL) $(TB_CHECKS) $(TB_SOURCES) $(TB_HEADERS) $(MODEL_LIB) $(MODEL_HDRS) mk/tb.mk
	@mkdir -p $$(@D)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style $(call tb_view,$(1)) \
	  --prefix Vdut --top-module otn_core -GPAYLOAD_COLUMNS=$$* -GTRACE_ADDR_WIDTH=$$(call tb_trace_width,$$*) $(TB_PARAMS) \
	  --x-assign unique --x-initial unique --x-initial-edge \
	  -CFLAGS "-std=c++17 -DTB_PAYLOAD_COLUMNS=$$* -DTB_TRACE_ADDR_WIDTH=$$(call tb_trace_width,$$*) -DTB_PHY_RESET_CYCLES=$(TB_PHY_RESET_CYCLES) -I$(abspath $(MODEL_DIR))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  --Mdir $$(@D) -o Vdut $(TB_RTL) $(TB_CHECKS) $(abspath $(TB_SOURCES)) > $$(@D)/build.log 2>&1 \
	  || { tail -30 $$(@D)/build.log; exit 1; }
endef

$(foreach view,$(TB_VIEWS),$(eval $(call tb_sim_rule,$(view))))

tb-build: $(foreach view,$(TB_VIEWS),$(call tb_sim,$(view),$(PAYLOAD_COLUMNS)))

# One result file per case and view. The rule itself never fails, so every
# case runs, and a crash, timeout or missing summary line is written as FAIL.
define tb_case_rule
$(TB_BUILD)/$(2)-p$(3)/results/$(basename $(notdir $(1))).result: $(1) $(call tb_sim,$(2),$(3))
	@mkdir -p $$(@D)
	@name=$(basename $(notdir $(1))); log=$$(@D)/$$$$name.log; \
	timeout $(TB_TIMEOUT) $(call tb_sim,$(2),$(3)) $(1) --timeout=$(TB_TIMEOUT) $(TB_SIM_ARGS) > $$$$log 2>&1; status=$$$$?; \
	line=$$$$(grep -E "^(PASS|FAIL) $$$$name " $$$$log | tail -1); \
	if [ $$$$status -eq 0 ] && [ "$$$${line%% *}" = PASS ]; then echo "$$$$line" > $$@; \
	elif [ -n "$$$$line" ]; then echo "$$$$line (exit $$$$status)" > $$@; \
	else echo "FAIL $$$$name exit $$$$status without a summary line, see $$$$log" > $$@; fi; \
	echo "$(2): $$$$(cat $$@)"
endef

$(foreach view,$(TB_VIEWS),$(foreach case,$(TB_CI_CASES),$(eval $(call tb_case_rule,$(case),$(view),$(PAYLOAD_COLUMNS)))))
$(foreach view,$(TB_VIEWS),$(foreach case,$(TB_FULL_CASES),$(eval $(call tb_case_rule,$(case),$(view),3808))))
$(foreach case,$(TB_RAW_CASES),$(eval $(call tb_case_rule,$(case),silicon,3808)))

tb_results = $(foreach view,$(TB_VIEWS),$(foreach case,$(1),$(TB_BUILD)/$(view)-p$(2)/results/$(basename $(notdir $(case))).result))

# results are removed first, so every case runs again
tb_collect = \
	test -n "$(1)" || { echo "FAIL no case files found"; exit 1; }; \
	rm -f $(call tb_results,$(1),$(2)); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k tb-results TB_RESULTS="$(call tb_results,$(1),$(2))" || true; \
	end=$$(date +%s); \
	for view in $(TB_VIEWS); do \
	  for case in $(basename $(notdir $(1))); do \
	    file=$(TB_BUILD)/$$view-p$(2)/results/$$case.result; \
	    if [ -f $$file ]; then echo "$$view $$(cat $$file)"; else echo "$$view FAIL $$case did not run"; fi; \
	  done; \
	done > $(TB_BUILD)/$(3).txt; \
	expected=$$(( $(words $(1)) * $(words $(TB_VIEWS)) )); \
	passed=$$(grep -c '^[a-z]* PASS ' $(TB_BUILD)/$(3).txt); \
	failed=$$(grep -vc '^[a-z]* PASS ' $(TB_BUILD)/$(3).txt); \
	grep -v '^[a-z]* PASS ' $(TB_BUILD)/$(3).txt; \
	echo "--- $$passed of $$expected runs passed, $$failed failed, $$((end - start)) s, summary in $(TB_BUILD)/$(3).txt"; \
	[ $$passed -eq $$expected ] && [ $$failed -eq 0 ]

tb-results: $(TB_RESULTS)

tb-ci: $(foreach view,$(TB_VIEWS),$(call tb_sim,$(view),$(PAYLOAD_COLUMNS)))
	@$(call tb_collect,$(TB_CI_CASES),$(PAYLOAD_COLUMNS),summary-p$(PAYLOAD_COLUMNS))

tb-full: $(foreach view,$(TB_VIEWS),$(call tb_sim,$(view),3808))
	@$(call tb_collect,$(TB_FULL_CASES),3808,summary-p3808)

# The raw capture at full frames fills the whole SDRAM (0.336 s of line
# data), so it runs in the silicon view alone, with a longer time limit.
tb-raw-full:
	@$(MAKE) --no-print-directory tb-raw-run TB_VIEWS=silicon TB_TIMEOUT=$(TB_RAW_TIMEOUT)

tb-raw-run: $(call tb_sim,silicon,3808)
	@$(call tb_collect,$(TB_RAW_CASES),3808,summary-raw)

tb-case: $(call tb_sim,$(TB_VIEW),$(PAYLOAD_COLUMNS))
	@test -n "$(CASE)" || { echo "usage: make tb-case CASE=name [TB_VIEW=silicon|fpga]" >&2; exit 2; }
	@file=$$(ls tests/cases/tb/*/$(CASE).case 2>/dev/null | head -1); \
	test -n "$$file" || { echo "FAIL $(CASE): no case file" >&2; exit 1; }; \
	timeout $(TB_TIMEOUT) $(call tb_sim,$(TB_VIEW),$(PAYLOAD_COLUMNS)) $$file --timeout=$(TB_TIMEOUT) $(TB_SIM_ARGS)

# Every row builds a copy of the rtl with one planted fault, and its named
# case must fail. A pattern that no longer matches fails the target.
# tb-plant runs the whole table and CI the rows of TB_PLANT_CI, one or more
# for each unit, whose cases are short.
TB_PLANT_JOBS ?= 3
TB_PLANT_CI   := jc_single_copy fixed_stuff_kept bridge_not_centered monitor_fast_toggle \
                 bridge_rdata_flipped kept_reply_ignored raw_halves_swapped event_level_lost \
                 row_miss_as_hit odu1_loss_after_six align_missing_marker_kept \
                 lock_errors_never_expire full_buffer_committed first_cycle_skipped \
                 mdio_turnaround_driven raw_gap_not_flagged hist_length_equal

# $(1) row identifiers, $(2) folder of the copies and results
TB_PLANT_DIR ?= $(TB_BUILD)/plant

define tb_plant_rows
	@mkdir -p $(2); rm -f $(2)/*.result
	@rows="$(1)"; for row in $$rows; do \
	  grep -q "^$$row$$(printf '\t')" $(TB_PLANTS) || { echo "tb-plant: no row $$row in $(TB_PLANTS)" >&2; exit 1; }; \
	done; \
	echo $$rows | tr ' ' '\n' | xargs -P $(TB_PLANT_JOBS) -I{} $(MAKE) --no-print-directory tb-plant-one PLANT={} TB_PLANT_DIR=$(2)
	@cat $(2)/*.result > $(2)/results.txt; cat $(2)/results.txt; \
	rows=$$(echo $(1) | wc -w); \
	caught=$$(grep -c '^CAUGHT' $(2)/results.txt); \
	echo "--- $$caught of $$rows planted faults caught"; \
	[ $$caught -eq $$rows ] && [ $$caught -ge 3 ]
endef

tb-plant: $(MODEL_LIB)
	$(call tb_plant_rows,$(shell grep -v '^#' $(TB_PLANTS) | grep -v '^$$' | cut -f1),$(TB_BUILD)/plant)

tb-plant-ci: $(MODEL_LIB)
	$(call tb_plant_rows,$(TB_PLANT_CI),$(TB_BUILD)/plant-ci)

tb-plant-one:
	@tab=$$(printf '\t'); dir=$(TB_PLANT_DIR)/$(PLANT); result=$(TB_PLANT_DIR)/$(PLANT).result; \
	row=$$(grep "^$(PLANT)$$tab" $(TB_PLANTS)); \
	file=$$(echo "$$row" | cut -f2); expression=$$(echo "$$row" | cut -f3); \
	case=$$(echo "$$row" | cut -f4); text=$$(echo "$$row" | cut -f5); \
	rm -rf $$dir; mkdir -p $$dir/rtl; copy=$$dir/rtl/$$(basename "$$file"); \
	if [ -z "$$row" ]; then echo "STALE   $(PLANT) no such row" > $$result; exit 0; fi; \
	if [ ! -f "$$file" ]; then echo "STALE   $(PLANT) $$file is missing" > $$result; exit 0; fi; \
	sed -E "$$expression" $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "STALE   $(PLANT) pattern not found in $$file" > $$result; exit 0; fi; \
	casefile=tests/cases/tb/ci/$$case.case; \
	if [ ! -f $$casefile ]; then echo "STALE   $(PLANT) case $$case is missing" > $$result; exit 0; fi; \
	rtl=$$(echo "$(TB_RTL)" | tr ' ' '\n' | sed "s|^$$file\$$|$$copy|" | tr '\n' ' '); \
	sim=$$dir/$(TB_VIEW)-p$(PAYLOAD_COLUMNS)/Vdut; \
	if ! $(MAKE) --no-print-directory TB_BUILD=$$dir TB_RTL="$$rtl" $$sim > $$dir/build.log 2>&1; then \
	  echo "NOBUILD $(PLANT) $$text" > $$result; exit 0; fi; \
	timeout $(TB_TIMEOUT) $$sim $$casefile --timeout=$(TB_TIMEOUT) $(TB_SIM_ARGS) > $$dir/run.log 2>&1; \
	if grep -q "^FAIL $$case " $$dir/run.log; then \
	  echo "CAUGHT  $(PLANT) by $$case: $$(grep -m1 '^FAIL  ' $$dir/run.log | sed 's/^FAIL  t=[0-9.]* us core cycle [0-9]*: //' | cut -c1-140)" > $$result; \
	elif grep -q "^PASS $$case " $$dir/run.log; then \
	  echo "MISSED  $(PLANT) $$case passed: $$text" > $$result; \
	else \
	  echo "NOSUM   $(PLANT) $$case ended without a summary line, see $$dir/run.log" > $$result; fi
