DEMAP_BUILD := $(BUILD)/demap
DEMAP_RTL   := $(RTL_PKG) $(RTL_PRIMS) rtl/jc_engine.sv rtl/port_oh.sv rtl/chan_demap.sv rtl/port_stripe.sv
DEMAP_TB    := tests/unit/demap/demap_tb.sv tests/unit/demap/demap_test.cpp
DEMAP_SIM   := $(DEMAP_BUILD)/sim-p$(PAYLOAD_COLUMNS)/Vdemap_tb

.PHONY: demap-test demap-test-faults demap-lint demap-ooc

$(DEMAP_SIM): $(DEMAP_RTL) $(DEMAP_TB) mk/demap.mk
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM \
	  --top-module demap_tb -GPAYLOAD_COLUMNS=$(PAYLOAD_COLUMNS) \
	  -CFLAGS "-DPAYLOAD_COLUMNS=$(PAYLOAD_COLUMNS)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --Mdir $(dir $@) -o $(notdir $@) $(DEMAP_RTL) $(DEMAP_TB)

demap-test: $(DEMAP_SIM)
	$(DEMAP_SIM)

# each broken mapper must make its named check fail
DEMAP_FAULTS := njo_stuff:trib_amp:data pjo2_data:trib_amp:data \
  fixed_stuff:10g_amp:data jc_two:trib_jc_error:decision jc_column:trib_amp:events \
  mfas_two:trib_mfas_error:mf_locked no_just:trib_amp:kinds psi_row:trib_amp:oh_store \
  slip_sign:trib_slip:slips odu1_shift:trib_amp:slips remap_at_write:10g_remap:data

demap-test-faults: $(DEMAP_SIM)
	@status=0; \
	for entry in $(DEMAP_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; check=$${rest#*:}; \
	  if $(DEMAP_SIM) --fault=$$fault --case=$$test > $(DEMAP_BUILD)/fault-$$fault.log; then \
	    echo "FAIL fault $$fault: $$test passed"; status=1; \
	  elif grep -q "^FAIL $$test $$check:" $(DEMAP_BUILD)/fault-$$fault.log; then \
	    echo "PASS fault $$fault: $$(grep -m1 "^FAIL $$test $$check:" $(DEMAP_BUILD)/fault-$$fault.log)"; \
	  else \
	    echo "FAIL fault $$fault: check $$check did not fail"; status=1; \
	  fi; \
	done; exit $$status

demap-lint:
	for top in jc_engine port_oh chan_demap port_stripe; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(DEMAP_RTL) || exit 1; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -DFPGA_VIEW --top-module $$top $(DEMAP_RTL) || exit 1; \
	done

# out-of-context runs at the device frame size through the generic ooc target.
# nextpnr exits with an error when a clock misses its target.
DEMAP_OOC_FREQ := 67
DEMAP_OOC      := jc_engine:jc_engine-b4:BYTES=4 jc_engine:jc_engine-b1:BYTES=1 \
                  port_oh:port_oh: chan_demap:chan_demap: port_stripe:port_stripe:

demap-ooc:
	@for entry in $(DEMAP_OOC); do \
	  top=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; params=$${rest#*:}; \
	  $(MAKE) --no-print-directory ooc OOC_TOP=$$top OOC_PARAMS="$$params" \
	    OOC_FREQ=$(DEMAP_OOC_FREQ) OOC_DIR=$(DEMAP_BUILD)/ooc/$$run || exit 1; \
	done
