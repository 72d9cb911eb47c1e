RESETS_BUILD := $(BUILD)/resets
RESETS_OPEN  := tests/cases/resets_open.tsv
RESETS_CHECK  = $(PYTHON) flow/check_resets.py --open $(RESETS_OPEN)

.PHONY: resets-check
ci: resets-check

# $(1) folder, $(2) rtl folder
resets_netlist = sed -e "s|{sources}|$(addprefix $(2)/,$(RTL_ALL))|" -e "s|{json}|$(1)/netlist.json|" flow/resets.ys > $(1)/read.ys && \
  TMPDIR=/tmp yosys -q -l $(1)/yosys.log -s $(1)/read.ys

# $(1) file to break, $(2) sed expression, $(3) text the finding must hold, $(4) name
define resets_fault
	@dir=$(RESETS_BUILD)/$(4); rm -rf $$dir; mkdir -p $$dir/tree; \
	cp --parents $(RTL_ALL) $$dir/tree/; sed '$(2)' $(1) > $$dir/tree/$(1); \
	if cmp -s $(1) $$dir/tree/$(1); then echo "resets-check: fault $(4) changed nothing" >&2; exit 1; fi; \
	$(call resets_netlist,$$dir,$$dir/tree) || { echo "resets-check: fault $(4) did not elaborate" >&2; exit 1; }; \
	if $(RESETS_CHECK) --json $$dir/netlist.json > $$dir/check.log 2>&1; then \
	  echo "resets-check: fault $(4) was not caught" >&2; exit 1; fi; \
	if ! grep -q '$(3)' $$dir/check.log; then \
	  echo "resets-check: fault $(4) failed without the finding '$(3)'" >&2; tail -5 $$dir/check.log >&2; exit 1; fi; \
	echo "resets-check: fault $(4) caught: $$(grep -m1 '$(3)' $$dir/check.log)"
endef

# the read side takes the write side's reset at once again, the raw active
# flag is cleared by the line-receive reset again, the reset synchronizers
# sample their reset as data and are no longer synchronizer stages, and the
# held trace command fields are cleared by the core reset
RESETS_FAULT_FIFO    := s/.local_rst_n(rd_rst_n), .remote_rst_n(wr_rst_n)/.local_rst_n(rd_rst_n \& wr_rst_n), .remote_rst_n(wr_rst_n)/
RESETS_FAULT_RAW     := s/active_sync   (.clk(sdram_clk), .rst_n(sdram_rst_n)/active_sync   (.clk(sdram_clk), .rst_n(sdram_rst_n \& rx_rst_n)/
RESETS_FAULT_SYNC    := s/held <= {held\[STAGES-2:0\], 1.b0};/held <= {held[STAGES-2:0], ~arst_n};/
RESETS_FAULT_COMMAND := s/.cold_n           (core_cold_n)/.cold_n           (core_rst_n)/

# registers that take data from a register cleared by a reset they do not
# share, on the FPGA view before synthesis, then broken copies of the RTL
resets-check:
	@mkdir -p $(RESETS_BUILD)/tree
	$(call resets_netlist,$(RESETS_BUILD)/tree,.)
	$(RESETS_CHECK) --json $(RESETS_BUILD)/tree/netlist.json --title "Reset crossings of the tree" \
	  --out $(RESETS_BUILD)/tree/report.md
	$(call resets_fault,rtl/prims/cdc_fifo.sv,$(RESETS_FAULT_FIFO),not in the open list,fifo_async_join)
	$(call resets_fault,rtl/trace_raw.sv,$(RESETS_FAULT_RAW),not in the open list,raw_active_cleared)
	$(call resets_fault,rtl/prims/reset_sync.sv,$(RESETS_FAULT_SYNC),not in the open list,sync_not_a_stage)
	$(call resets_fault,rtl/trace_top.sv,$(RESETS_FAULT_COMMAND),not in the open list,command_fields_core_reset)
