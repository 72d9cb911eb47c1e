TRACE_BUILD := $(BUILD)/trace
TRACE_RTL   := $(RTL_PKG) $(RTL_PRIMS) rtl/trace_raw.sv rtl/trace_store.sv rtl/trace_ctrl.sv rtl/trace_top.sv
TRACE_LINT  := --lint-only -Wall -Wno-UNUSEDPARAM --top-module trace_top lint/waivers.vlt

.PHONY: trace-lint trace-ooc trace-smoke trace-smoke-faults
ci: trace-lint trace-smoke

trace-lint:
	verilator $(TRACE_LINT) -DFPGA_VIEW $(TRACE_RTL)
	verilator $(TRACE_LINT) $(TRACE_RTL)

# out of context at a third above every clock, the line clocks at the 200 MHz
# of the prototype view
TRACE_CLOCKS := core_clk=67 sdram_clk=133 rx_clk[0]=267 rx_clk[1]=267 rx_clk[2]=267 rx_clk[3]=267

trace-ooc:
	$(MAKE) --no-print-directory ooc OOC_TOP=trace_top OOC_FREQ=67 OOC_CLOCKS="$(TRACE_CLOCKS)" \
	  RTL_ALL="$(TRACE_RTL)" OOC_DIR=$(TRACE_BUILD)/ooc

# smoke bench with a behavioural sdram controller
TRACE_TB    := tests/unit/trace_own/trace_tb.sv
TRACE_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module trace_tb \
               -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

$(TRACE_BUILD)/smoke/trace_tb: $(TRACE_RTL) $(TRACE_TB) mk/trace.mk
	@mkdir -p $(@D)
	verilator $(TRACE_FLAGS) -DFPGA_VIEW -Mdir $(@D) -o trace_tb $(TRACE_RTL) $(TRACE_TB) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

trace-smoke: $(TRACE_BUILD)/smoke/trace_tb
	@$< > $(TRACE_BUILD)/smoke/run.log 2>&1; status=$$?; \
	grep -v '^PASS' $(TRACE_BUILD)/smoke/run.log; \
	grep -c '^PASS' $(TRACE_BUILD)/smoke/run.log | sed 's/$$/ checks passed/'; \
	grep -q '^DONE 0 failures' $(TRACE_BUILD)/smoke/run.log || { echo "trace-smoke: bench failed or did not finish" >&2; exit 1; }; \
	exit $$status

# every planted fault must fail the smoke bench, each built from its own copy of the rtl
TRACE_FAULTS := \
	'rtl/trace_raw.sv|s/push_data <= {earlier, rx_raw}/push_data <= {rx_raw, earlier}/' \
	'rtl/trace_store.sv|s/post_left <= post_left - 32.(issue_count)/post_left <= post_left - 32'"'"'(issue_count) + 32'"'"'d1/' \
	'rtl/trace_store.sv|s/assign read_room  = 9.(CHUNK) - {1.b0, read_addr\[7:0\]}/assign read_room  = 9'"'"'(CHUNK)/' \
	'rtl/trace_ctrl.sv|s/if (trigger_hits\[i\]) trigger_index = 4.(i)/if (trigger_hits[i]) trigger_index = 4'"'"'(i + 1)/' \
	'rtl/trace_ctrl.sv|s/scan_kind == 2.d2 ? 4.d2 : 4.d1/scan_kind == 2'"'"'d2 ? 4'"'"'d3 : 4'"'"'d1/' \
	'rtl/trace_ctrl.sv|s/loss_count += 7.(loss_held\[i\])/loss_count = 7'"'"'(loss_held[i])/' \
	'rtl/trace_ctrl.sv|s/change_load\[c\] \&\& change_after\[c\] != 2.d2/change_load[c] \&\& change_after[c] == 2'"'"'d0/' \
	'rtl/trace_ctrl.sv|s/frame_start\[c \/ 4\];/dpll_sample[c];/' \
	'rtl/trace_ctrl.sv|s/ADDR_WRITTEN:    read_value = shadow_written/ADDR_WRITTEN:    read_value = written/' \
	'rtl/trace_ctrl.sv|s/!write_start || take_trigger;/!write_start || take_trigger \&\& !in_flight;/' \
	'rtl/trace_store.sv|s/gap       <= 1.b1;/gap       <= 1'"'"'b0;/' \
	'rtl/trace_store.sv|s/negedge cold_n)/negedge rst_n)/;s/if (!cold_n) begin/if (!rst_n) begin/' \
	'rtl/trace_store.sv|s/command_start \&\& state == STOPPED/command_start \&\& state != DRAIN/' \
	'rtl/trace_ctrl.sv|s/pending_post <= cfg_post;/pending_post <= armed ? pending_post : cfg_post;/' \
	'rtl/trace_store.sv|s/state == STOPPED \&\& !read_busy \&\& sdram_ready/state == STOPPED \&\& sdram_ready/' \
	'rtl/trace_ctrl.sv|s/slip_hit  <= (slip_trigger \& cfg_mask) != .0;/slip_hit  <= slip_trigger != '"'"'0;/' \
	'rtl/trace_ctrl.sv|s/cfg_trig_en\[7\] \&\& limit_hit,/cfg_trig_en[6] \&\& limit_hit,/'

trace-smoke-faults: trace-smoke
	@number=0; status=0; for fault in $(TRACE_FAULTS); do \
	  number=$$((number + 1)); dir=$(TRACE_BUILD)/plant/$$number; file=$${fault%%|*}; edit=$${fault#*|}; \
	  rm -rf $$dir; mkdir -p $$dir/rtl/prims; \
	  for source in $(TRACE_RTL); do cp $$source $$dir/$$source; done; \
	  sed "$$edit" $$file > $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "fault $$number changed nothing: $$edit" >&2; status=1; continue; fi; \
	  if ! verilator $(TRACE_FLAGS) -DFPGA_VIEW -Mdir $$dir/obj -o trace_tb $(addprefix $$dir/,$(TRACE_RTL)) $(TRACE_TB) \
	       > $$dir/build.log 2>&1; then echo "fault $$number does not build" >&2; status=1; continue; fi; \
	  if timeout 300 $$dir/obj/trace_tb > $$dir/run.log 2>&1 && grep -q '^DONE 0 failures' $$dir/run.log; then \
	    echo "fault $$number missed: $$file $$edit"; status=1; \
	  else echo "fault $$number caught: $$(grep -m1 '^FAIL' $$dir/run.log)"; fi; \
	done; exit $$status
