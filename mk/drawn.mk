DRAWN_BUILD := $(BUILD)/drawn
DRAWN_TABLE := tests/cases/drawn_faults.tsv
DRAWN_JOBS  ?= 2
DRAWN_RUN    = $(PYTHON) scripts/run_drawn.py --table $(DRAWN_TABLE) --iodb $(IODB) --netlist $(SYNTH_JSON) \
               --jobs $(DRAWN_JOBS) --clock-flow $(CLOCKS_FLOW)

.PHONY: clocks-check drawn-ci drawn-all drawn-draw drawn-table-check
ci: clocks-check drawn-table-check drawn-ci

# clock constraints against the clock table and synthesis options against each
# other, then broken copies that must each fail
CLOCKS_FLOW  := mk/fpga.mk flow/synth.tcl mk/rx.mk mk/release.mk
CLOCKS_FILES := doc/clocking.rst fpga/otn.lpf $(CLOCKS_FLOW)
CLOCKS_CHECK  = $(PYTHON) flow/check_clocks.py

# $(1) file to break, $(2) sed expression, $(3) text the finding must hold, $(4) name
define clocks_fault
	@dir=$(DRAWN_BUILD)/clocks/$(4); rm -rf $$dir; mkdir -p $$dir; \
	for file in $(CLOCKS_FILES); do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	sed '$(2)' $(1) > $$dir/$(1); \
	if cmp -s $(1) $$dir/$(1); then echo "clocks-check: fault $(4) changed nothing" >&2; exit 1; fi; \
	if (cd $$dir && $(PYTHON) $(CURDIR)/flow/check_clocks.py --doc doc/clocking.rst --lpf fpga/otn.lpf --flow $(CLOCKS_FLOW)) > $$dir/check.log 2>&1; then \
	  echo "clocks-check: fault $(4) was not caught" >&2; exit 1; fi; \
	if ! grep -q '$(3)' $$dir/check.log; then \
	  echo "clocks-check: fault $(4) failed without the finding '$(3)'" >&2; cat $$dir/check.log >&2; exit 1; fi; \
	echo "clocks-check: fault $(4) caught: $$(grep -m1 '$(3)' $$dir/check.log)"
endef

clocks-check:
	$(CLOCKS_CHECK) --doc doc/clocking.rst --lpf fpga/otn.lpf --flow $(CLOCKS_FLOW)
	$(call clocks_fault,fpga/otn.lpf,s/"core_clk" 50 MHz/"core_clk" 45 MHz/,core_clk constrained at 45 MHz. below,core_lowered)
	$(call clocks_fault,fpga/otn.lpf,/FREQUENCY PORT "line_clk\[2\]"/d,line_clk\[2\] has no FREQUENCY,line_dropped)
	$(call clocks_fault,fpga/otn.lpf,s/"eth_rxc" 125 MHz/"eth_rxc" 150 MHz/,the clock table gives 125,rgmii_raised)
	$(call clocks_fault,doc/clocking.rst,s/^\(``core_clk`` *\)50 MHz/\140 MHz/,the requirements 50 MHz,table_changed)
	$(call clocks_fault,mk/fpga.mk,/^PNR_FLAGS/s/--lpf/--pre-pack/,without the LPF,lpf_unused)
	$(call clocks_fault,mk/fpga.mk,s/^OOC_FREQ   ?= 50/OOC_FREQ   ?= 40/,below core_clk,ooc_lowered)
	$(call clocks_fault,mk/rx.mk,s/line_clk=267/line_clk=150/,below the 200 MHz,unit_lowered)
	$(call clocks_fault,mk/fpga.mk,s/SYNTH_OPTIONS="-nowidelut"/SYNTH_OPTIONS=""/,different options,ooc_options)
	$(call clocks_fault,fpga/otn.lpf,$$ a MULTICYCLE FROM CLKNET "core_clk" TO CLKNET "core_clk" 2 X;,is a timing exception,multicycle_added)

# every row of the table must still apply to the tree, or drawn-all reports it
# as an error and fails the baseline of its check group. Two broken copies of
# the table, a row whose drawn text is not in its file and a row on a missing
# file, must each fail.
# $(1) awk action on the row, $(2) text the finding must hold, $(3) name
define drawn_table_fault
	@dir=$(DRAWN_BUILD)/table/$(3); rm -rf $$dir; mkdir -p $$dir; \
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "d001" { $(1) } { print }' $(DRAWN_TABLE) > $$dir/table.tsv; \
	if cmp -s $(DRAWN_TABLE) $$dir/table.tsv; then echo "drawn-table-check: fault $(3) changed nothing" >&2; exit 1; fi; \
	if $(PYTHON) scripts/run_drawn.py --table $$dir/table.tsv --iodb - --check-table > $$dir/check.log 2>&1; then \
	  echo "drawn-table-check: fault $(3) was not caught" >&2; exit 1; fi; \
	if ! grep -q '$(2)' $$dir/check.log; then \
	  echo "drawn-table-check: fault $(3) failed without the finding '$(2)'" >&2; cat $$dir/check.log >&2; exit 1; fi; \
	echo "drawn-table-check: fault $(3) caught: $$(grep -m1 '$(2)' $$dir/check.log)"
endef

drawn-table-check:
	$(PYTHON) scripts/run_drawn.py --table $(DRAWN_TABLE) --iodb - --check-table
	$(call drawn_table_fault,$$6 = $$6 " x",d001: no line of,text_changed)
	$(call drawn_table_fault,$$3 = "rtl/missing.sv",rtl/missing.sv is missing,file_missing)

# drawn faults, the CI rows and the whole table. The checks that judge a copy
# must pass on the unchanged tree first, so the CI targets of those checks
# come before the rows. drawn-all runs them on an unchanged copy itself.
DRAWN_CI_BASE := $(shell $(PYTHON) scripts/run_drawn.py --table $(DRAWN_TABLE) --iodb - --ci --list-targets)

drawn-ci: $(DRAWN_CI_BASE)
	$(DRAWN_RUN) --ci --first --out $(DRAWN_BUILD)/ci

drawn-all: synth
	@mkdir -p $(DRAWN_BUILD)/all
	$(DRAWN_RUN) --baseline --out $(DRAWN_BUILD)/all --results $(DRAWN_BUILD)/all/results.tsv

# appends rows, never changes one. DRAWN_COUNTS gives the rows of each class,
# and may add --rtl-files to draw the RTL rows from named files only.
DRAWN_COUNTS ?= --rtl 0 --lpf 0 --flow 0

drawn-draw:
	$(PYTHON) scripts/draw_faults.py --iodb $(IODB) --table $(DRAWN_TABLE) $(DRAWN_COUNTS)
