RX_BUILD := $(BUILD)/rx
RX_RTL   := $(RTL_PKG) $(RTL_PRIMS) rtl/lane_rx.sv rtl/port_align.sv rtl/port_rx.sv \
            rtl/clk_monitor.sv rtl/rst_ctrl.sv

# unit testbenches, one binary each
RX_BENCHES  := lane_rx port_rx clk_monitor rst_ctrl
RX_TB_DIR   := tests/unit/rx
RX_PLANTS   := tests/cases/rx_plants.tsv
RX_SIM_DIR  := $(RX_BUILD)/sim
RX_TIMEOUT  ?= 300

RX_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

$(RX_SIM_DIR)/%/Vtb: $(RX_RTL) $(RX_TB_DIR)/rx_tb_pkg.sv $(RX_TB_DIR)/tb_%.sv mk/rx.mk
	@mkdir -p $(@D)
	$(RX_VERILATOR) -DFPGA_VIEW $(if $(filter port_rx,$*),-GPAYLOAD_COLUMNS=$(PAYLOAD_COLUMNS)) \
	  --top-module tb_$* --Mdir $(@D)/obj -o ../Vtb \
	  $(RX_RTL) $(RX_TB_DIR)/rx_tb_pkg.sv $(RX_TB_DIR)/tb_$*.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: rx-test rx-build rx-faults rx-ooc
ci: rx-test

rx-build: $(foreach bench,$(RX_BENCHES),$(RX_SIM_DIR)/$(bench)/Vtb)

# a bench that does not build, crashes, times out or reports no pass fails
rx-test: rx-build
	@status=0; for bench in $(RX_BENCHES); do \
	  log=$(RX_SIM_DIR)/$$bench/run.log; \
	  timeout $(RX_TIMEOUT) $(RX_SIM_DIR)/$$bench/Vtb $(RX_ARGS) > $$log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$bench: /"; \
	  if [ $$code -ne 0 ] || grep -q '^FAIL ' $$log || ! grep -q '^PASS ' $$log || \
	     ! grep -q "^tb_$$bench: .* passed, 0 failed" $$log; then \
	    echo "rx-test: tb_$$bench failed (exit $$code), see $$log"; status=1; fi; \
	done; exit $$status

# every row plants one fault in a copy of the rtl, and rx-test must fail on it.
# the bench faults corrupt a stimulus or an expectation instead, and each must
# make its bench report a failure.
RX_PLANT_DIR    := $(RX_BUILD)/plants
RX_BENCH_FAULTS := lane_rx:taps lane_rx:codes lane_rx:hold lane_rx:drop lane_rx:burst lane_rx:lock_time \
                   port_rx:word port_rx:skew port_rx:frame_loss port_rx:marker port_rx:line_header \
                   port_rx:fas_count port_rx:no_rx_reset port_rx:no_core_reset port_rx:slip_sign \
                   clk_monitor:lost_time clk_monitor:present_time clk_monitor:gap clk_monitor:steady_gap \
                   clk_monitor:slow_present clk_monitor:return_gap rst_ctrl:order rst_ctrl:present

rx-faults: rx-build
	@mkdir -p $(RX_PLANT_DIR); tab=$$(printf '\t'); \
	grep -v '^#' $(RX_PLANTS) | grep -v '^$$' | while IFS="$$tab" read -r id bench file operator expression text; do \
	  dir=$(RX_PLANT_DIR)/$$id; rm -rf $$dir; mkdir -p $$dir; copy=$$dir/$$(basename $$file); \
	  if [ ! -f $$file ]; then echo "STALE $$id: $$file is missing"; continue; fi; \
	  sed -E "$$expression" $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "STALE $$id: pattern not found in $$file"; continue; fi; \
	  rtl=$$(echo "$(RX_RTL)" | sed "s|$$file|$$copy|"); \
	  if $(MAKE) --no-print-directory rx-test RX_BUILD=$$dir RX_RTL="$$rtl" RX_BENCHES=$$bench \
	       > $$dir/test.log 2>&1; then \
	    echo "MISSED $$id ($$operator): $$text"; \
	  elif [ ! -x $$dir/sim/$$bench/Vtb ]; then \
	    echo "NOBUILD $$id ($$operator): $$text, see $$dir/test.log"; \
	  else \
	    echo "CAUGHT $$id ($$operator): $$text; $$(grep -m1 '^FAIL ' $$dir/sim/$$bench/run.log | cut -c1-120)"; \
	  fi; \
	done | tee $(RX_PLANT_DIR)/results.txt; \
	for entry in $(RX_BENCH_FAULTS); do \
	  bench=$${entry%%:*}; fault=$${entry#*:}; log=$(RX_PLANT_DIR)/bench-$$bench-$$fault.log; \
	  timeout $(RX_TIMEOUT) $(RX_SIM_DIR)/$$bench/Vtb +fault=$$fault > $$log 2>&1; \
	  if grep -q '^FAIL ' $$log; then echo "CAUGHT bench $$bench +fault=$$fault: $$(grep -m1 '^FAIL ' $$log | cut -c1-100)"; \
	  else echo "MISSED bench $$bench +fault=$$fault"; fi; \
	done | tee -a $(RX_PLANT_DIR)/results.txt; \
	caught=$$(grep -c '^CAUGHT' $(RX_PLANT_DIR)/results.txt); \
	other=$$(grep -vc '^CAUGHT' $(RX_PLANT_DIR)/results.txt); \
	echo "rx-faults: $$caught caught, $$other missed or not applied"; \
	[ $$other -eq 0 ] && [ $$caught -ge 4 ]

# out-of-context place and route of one port at the device frame size, the
# line clock a third above its 200 MHz. the generic ooc target fails on a miss.
RX_OOC_CLOCKS ?= line_clk=267 core_clk=67

rx-ooc:
	$(MAKE) --no-print-directory ooc FPGA_BUILD=$(RX_BUILD)/fpga OOC_TOP=port_rx OOC_CLOCKS="$(RX_OOC_CLOCKS)"
