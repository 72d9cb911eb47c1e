# behavioral models of the ECP5 cells in fpga_top, their self-check, and the
# pin-level simulation of fpga_top built on them

PINSIM_BUILD   := $(BUILD)/pinsim
CELLS_MODELS   := $(sort $(wildcard tests/fpga_cells/*.sv))
CELLS_CHECK    := tests/fpga_cells/cells_check.sv
CELLS_FLAGS     = --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cells_check
CELLS_DIR      ?= $(PINSIM_BUILD)/cells/good

# one fault per line: model file, then a sed expression that must change it
CELLS_FAULTS := \
	'tests/fpga_cells/io_cells.sv s/q0          <= rise_sample;/q0          <= fall_sample;/' \
	'tests/fpga_cells/io_cells.sv s/assign Q = SCLK ? sending\[0\] : sending\[1\];/assign Q = SCLK ? sending[1] : sending[0];/' \
	'tests/fpga_cells/io_cells.sv s/sending <= staged;/sending <= {D1, D0};/' \
	'tests/fpga_cells/io_cells.sv s/rise_bit <= held\[0\];/rise_bit <= held[3];/' \
	'tests/fpga_cells/io_cells.sv s/logic state = 1.b1;/logic state = 0;/' \
	'tests/fpga_cells/clocking_cells.sv s/assign ECLKO = ECLKI . ~stopped;/assign ECLKO = ECLKI \& ~STOP;/' \
	'tests/fpga_cells/clocking_cells.sv s/if (RST) CDIVX <= 1.b0;/if (RST) CDIVX <= 1;/' \
	'tests/fpga_cells/ehxplll.sv s/((coarse - divider + 1)/((coarse - divider)/'

.PHONY: cells-check cells-plant pin-sim pin-sim-build pin-sim-plant
ci: cells-check pin-sim
results-runs: cells-plant pin-sim-plant

cells-check:
	@command -v verilator > /dev/null || { echo "cells-check: verilator not found" >&2; exit 1; }
	@mkdir -p $(CELLS_DIR)
	verilator $(CELLS_FLAGS) -Mdir $(CELLS_DIR)/obj -o Vcells $(CELLS_MODELS) > $(CELLS_DIR)/build.log 2>&1 \
	  || { tail -20 $(CELLS_DIR)/build.log; exit 1; }
	timeout 120 $(CELLS_DIR)/obj/Vcells > $(CELLS_DIR)/run.out 2>&1 || { cat $(CELLS_DIR)/run.out; exit 1; }
	@grep -q "^cells_check: PASS" $(CELLS_DIR)/run.out || { echo "cells-check: no PASS line" >&2; exit 1; }
	@grep "^cells_check: [0-9]" $(CELLS_DIR)/run.out

# each fault goes into a copy of the models, and the self-check must then fail
cells-plant:
	@number=0; for fault in $(CELLS_FAULTS); do \
	  number=$$((number + 1)); file=$${fault%% *}; expression=$${fault#* }; \
	  dir=$(PINSIM_BUILD)/cells/fault$$number; rm -rf $$dir; mkdir -p $$dir/models; \
	  cp $(CELLS_MODELS) $$dir/models/; \
	  sed "$$expression" $$file > $$dir/models/$$(basename $$file); \
	  if cmp -s $$file $$dir/models/$$(basename $$file); then echo "cells-plant: fault $$number changed nothing" >&2; exit 1; fi; \
	  verilator $(CELLS_FLAGS) -Mdir $$dir/obj -o Vcells $$dir/models/*.sv > $$dir/build.log 2>&1 \
	    || { echo "cells-plant: fault $$number does not build" >&2; exit 1; }; \
	  if timeout 120 $$dir/obj/Vcells > $$dir/run.out 2>&1 && grep -q "^cells_check: PASS" $$dir/run.out; then \
	    echo "cells-plant: fault $$number ($$fault) was not caught" >&2; exit 1; fi; \
	  echo "cells-plant: fault $$number caught: $$(grep -m1 'FAIL' $$dir/run.out)"; \
	done

# pin-level simulation of fpga_top, short frames, from the line pins to the client pins
PINSIM_COLUMNS ?= 240
PINSIM_CASES   ?= $(sort $(wildcard tests/cases/pin_sim/*.case))
PINSIM_TIMEOUT ?= 3600
PINSIM_RTL     ?= $(RTL_ALL)
PINSIM_DIR     ?= $(PINSIM_BUILD)/sim-p$(PINSIM_COLUMNS)
PINSIM_SOURCES := tests/pin_sim/pin_main.cpp tb/tb_case.cpp tb/tb_client.cpp tb/tb_limits.cpp tb/tb_slip.cpp tb/tb_history.cpp \
                  tb/eth_host.cpp
PINSIM_SIM      = $(PINSIM_DIR)/Vpin_top

pin-sim-build: $(MODEL_LIB)
	@command -v verilator > /dev/null || { echo "pin-sim: verilator not found" >&2; exit 1; }
	@mkdir -p $(PINSIM_DIR)
	verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFPGA_VIEW \
	  --timescale-override 1ns/1fs --top-module pin_top -GPAYLOAD_COLUMNS=$(PINSIM_COLUMNS) \
	  --x-assign unique --x-initial unique --x-initial-edge \
	  -CFLAGS "-std=c++17 -DPIN_PAYLOAD_COLUMNS=$(PINSIM_COLUMNS) -I$(abspath $(MODEL_DIR)) -I$(abspath tb)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  --Mdir $(PINSIM_DIR) -o Vpin_top $(PINSIM_RTL) $(FPGA_TOP_SV) $(filter-out $(CELLS_CHECK),$(CELLS_MODELS)) \
	  tests/pin_sim/pin_top.sv $(abspath $(PINSIM_SOURCES)) > $(PINSIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(PINSIM_DIR)/build.log; exit 1; }

# every case runs, and a crash, time-out or missing result line fails the target
pin-sim: pin-sim-build
	@mkdir -p $(PINSIM_DIR)/results
	@failed=0; for case in $(PINSIM_CASES); do \
	  name=$$(basename $$case .case); log=$(PINSIM_DIR)/results/$$name.log; \
	  timeout $$(($(PINSIM_TIMEOUT) + 60)) $(PINSIM_SIM) $$case --timeout=$(PINSIM_TIMEOUT) +verilator+seed+11 > $$log 2>&1; status=$$?; \
	  line=$$(grep -E "^(PASS|FAIL) $$name " $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then echo "$$line"; \
	  else echo "FAIL $$name exit $$status: $${line:-no result line, see $$log}"; grep -m5 "^FAIL " $$log; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "pin-sim: $$failed cases failed" >&2; exit 1; }

# copies of the top level with a fault at the pins, each of which must fail the first case
PINSIM_PLANTS := \
	's/assign eth_rxd_byte\[bit_index\]     = eth_rx_pair\[bit_index\]\[0\];/assign eth_rxd_byte[bit_index]     = eth_rx_pair[bit_index][1];/' \
	's/\.Q0  (line_pair\[lane\]\[1\]),/.Q0  (line_pair[lane][0]),/; s/\.Q1  (line_pair\[lane\]\[0\])/.Q1  (line_pair[lane][1])/' \
	's/\.D0  (tx_nibble\[lane\]\[3\]),/.D0  (tx_nibble[lane][2]),/; s/\.D1  (tx_nibble\[lane\]\[2\]),/.D1  (tx_nibble[lane][3]),/' \
	'/) eth_clock_out (/,/(eth_txc)/ { s/\.D0  (1.b1),/.D0  (1'"'"'b0),/; s/\.D1  (1.b0),/.D1  (1'"'"'b1),/; }' \
	's/\.D   (~sdram_dq_oe),/.D   (sdram_dq_oe),/'

pin-sim-plant:
	@number=0; for fault in $(PINSIM_PLANTS); do \
	  number=$$((number + 1)); dir=$(PINSIM_BUILD)/plant$$number; mkdir -p $$dir; \
	  sed "$$fault" $(FPGA_TOP_SV) > $$dir/fpga_top.sv; \
	  if cmp -s $(FPGA_TOP_SV) $$dir/fpga_top.sv; then echo "pin-sim-plant: fault $$number changed nothing" >&2; exit 1; fi; \
	  if $(MAKE) --no-print-directory pin-sim FPGA_TOP_SV=$$dir/fpga_top.sv PINSIM_DIR=$$dir/sim \
	       PINSIM_CASES="$(firstword $(PINSIM_CASES))" PINSIM_TIMEOUT=600 > $$dir/make.log 2>&1; then \
	    echo "pin-sim-plant: fault $$number ($$fault) was not caught" >&2; exit 1; fi; \
	  grep -q "^FAIL " $$dir/make.log || { echo "pin-sim-plant: fault $$number failed without a FAIL line" >&2; exit 1; }; \
	  echo "pin-sim-plant: fault $$number caught: $$(grep -m1 '^FAIL  ' $$dir/make.log || grep -m1 '^FAIL' $$dir/make.log)"; \
	done
