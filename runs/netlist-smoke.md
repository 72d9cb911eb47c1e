# Gate-level smoke test

## Release 1.0

`make netlist-smoke` in the release run of d6d46c8 (`runs/release-run.md`)
passed `dense_trib_amp` and `tenG_amp_plus20` on the synthesized netlist
with 102 checkers bound.

`make netlist-smoke` synthesizes `otn_core` alone in `FPGA_VIEW` with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), writes the flat netlist with `write_verilog -noattr`, builds it under the top-level harness with Verilator 5.046 and runs `dense_trib_amp` and `tenG_amp_plus20` on it. Synthesis takes the parameters of the testbench build at the same frame size (`PAYLOAD_COLUMNS=240`, `TRACE_ADDR_WIDTH=14`, `PHY_RESET_CYCLES=1250`), and the harness is compiled with the matching `TB_TRACE_ADDR_WIDTH`. Every register access of a case is a management request over RGMII, so the management unit, its register bridge, the trace unit and the SDRAM controller are part of the netlist. The target fails on a missing tool or file, a failed synthesis or build, a crash, a timeout (`NETLIST_TIMEOUT`, 1800 s), a run without a summary line, a fatal message in a run log, or a core output that synthesis tied to an undefined value. It runs outside CI, as part of `make results`.

## Checkers on a flat netlist

The harness does not run without its checkers. It programs the core only when the reset probe reports the end of the core reset, it waits for every channel in run through the channel state calls, it compares DPLL words from the sample calls, and it fails a case unless 16 `chan_buffer` checkers and 24 checkers in all have registered. The binds of the checker file name unit modules, which the flat netlist no longer has, so they attach to nothing there.

The checker file is therefore compiled unchanged for its checker modules, and `tests/netlist/probes.py` binds each checker to `otn_core` itself, wired to the nets named after the unit instance (for example `g_port[1].g_chan[2].buffer.fill`). Before flattening, the synthesis script puts `keep` on exactly the unit ports that the checkers read, and the script takes that list from the checker file. The bind step fails unless every net is in the netlist with the width of its checker port. Port types may be logic vectors, enums or packed structs of the package (`jc_event_t` is 16 bits).

| Checker | Bound |
|---|---:|
| `tb_chan_buffer_check` | 16 |
| `tb_port_rx_check`, `tb_port_tx_check` | 4 and 4 |
| `tb_cdc_fifo_check` (deskew, bridge, trace event and raw FIFOs) | 37 |
| `tb_jc_probe` | 20 |
| `tb_rst_ctrl_probe`, `tb_mgmt_probe`, `tb_trace_probe` | 1 each |
| total | 84 |

## Cell models

`LUT4`, `CCU2C` and `TRELLIS_FF` come from `common_sim.vh` and `ccu2c_sim.vh` in the ECP5 share folder of Yosys. That folder declares `DP16KD` as a blackbox and has `MULT18X18D` only in `cells_bb.v`, so `tests/netlist/ecp5_blocks.sv` models both. Every `mem_sdp` of the new units maps to one of the modes below.

| Primitive | Instances | Mode | Memories |
|---|---:|---|---|
| DP16KD | 68 | 2048 x 9, port A writes, port B reads, `READBEFOREWRITE` | `chan_buffer`, `port_oh` |
| DP16KD | 39 | 512 x 36 pseudo dual port, byte enables on `ADA3..0` | every `cdc_fifo` (32 line and lane, 5 trace), `core_regs` counters, `mgmt_trace` data |
| DP16KD | 2 | 1024 x 18 on port A alone, byte enables on `ADA1..0`, `NORMAL` | `mgmt_top` reply memory |
| DP16KD | 2 | 4096 x 4, port A writes, port B reads, `READBEFOREWRITE` | `eth_rx` frame memory |
| MULT18X18D | 32 | both operands signed, no registers | DPLL |

The 4-bit mode is new in the model. A nibble is selected by `ADA3..2` and placed at bits 0, 4, 9 and 13 of the 18-bit word, so the parity bits stay unused. That place only matters for `INITVAL`, which no instance sets, and it has not been compared with the device. The 18-bit mode was in the model before but no instance used it. `tests/netlist/block_test.sv` drives both modes with random traffic against a plain array and runs first in the target.

```
netlist-smoke: PASS block_test (exit 0)
```

It was seen to fail on two changed copies of the model, one reading nibble 0 for every address (5,019 errors) and one updating the output on a `NORMAL` write (9,695 errors). A read of a word that the other port writes on the same edge returns the old word in the model, which has also not been compared with the device.

## Runs

The harness turns fatal messages into plain output and keeps running. The first run therefore did not stop on the model's own check of the 4-bit frame memory of `eth_rx`, which it did not yet cover, and the management port read its requests from a memory that returned nothing useful.

```
[0] %Fatal: ecp5_blocks.sv:46: Assertion failed in TOP.otn_core.management.receive.g_frame_memory[0].frame_memory.storage.0.0: DP16KD ...: widths 4 and 4 are not modelled
FAIL  t=869.745 us core cycle 43488: chan_buffer 7 lane 0: elastic FIFO fill outside 1024 +/- 512 in run (value 511) at TOP.otn_core.g_port[1].g_chan[3].buffer.tb_check
FAIL  t=252.027 us core cycle 12602: ODTU12/OPU2 decisions of channel 2: decision from an engine not in use (code 3, MFAS 22)
```

The 4-bit mode was added, and the target now fails a case whose log holds `%Fatal` or `%Error`. With the requests working, both cases then failed on the SDRAM alone.

```
FAIL  t=1045.801 us core cycle 52292: SDRAM model at the end: 1 errors, the first init: initialization never completed
```

`sdram_ctrl` drives `sdram_cke` from a flop that its reset sets to 1 and that no other branch assigns. Yosys finds that the flop only ever holds its value and writes the output as undefined, so the netlist has `assign sdram_cke = 1'hx;`. The simulation resolves the `x` as it likes, and the SDRAM model waits for CKE to rise before it counts the power-up wait, so initialization never ends. The device can tie the pin either way. CKE held low would keep the SDRAM from ever starting, so this is a fault of the RTL, not of the test. Driving `sdram_cke` high in every branch, or as a constant, would avoid it. The target now lists every core output tied to an undefined value and fails on it. No run with CKE forced high was made, so the rest of the netlist behind this fault is not shown to pass.

| Run | Tree | `block_test` | `dense_trib_amp` | `tenG_amp_plus20` |
|---|---|---|---|---|
| 1 | ec0af27 with management changes under way | none | FAIL, fill and decisions | FAIL, decisions |
| 2 | 13ef84a | PASS | FAIL, SDRAM not initialized | FAIL, SDRAM not initialized |
| 3 | 6fd3deb, copy of the working tree at 22:54 UTC | PASS | FAIL, SDRAM not initialized | FAIL, SDRAM not initialized |

Run 3 used a copy of the working tree, because files of the harness changed while the run was under way. The RTL is that of commit 6fd3deb, and the copy had uncommitted changes to `tb/tb_main.cpp`, `tests/cases/tb_plants.tsv` and the cases `core_reset_running`, `domain_resets_all` and `sdram_reset_capture`. Its netlist has 32,830 LUT4, 4,979 CCU2C, 33,701 TRELLIS_FF, 111 DP16KD and 32 MULT18X18D, against 24,424 LUT4, 23,948 TRELLIS_FF and 101 DP16KD on commit 6cc2afc before the new units.

The target fails. The SDRAM error is the only failure in each case, and every client byte, justification decision, DPLL word and management request passed its check, with the byte and decision counts of the RTL in `FPGA_VIEW` on the same tree:

| Case | Netlist wall | RTL wall (with coverage) | Bytes | Decisions | DPLL words |
|---|---:|---:|---:|---:|---:|
| `dense_trib_amp` | 47.5 s | 17.0 s | 341,324 | 936 | 112 |
| `tenG_amp_plus20` | 40.5 s | 20.1 s | 339,520 | 472 | 28 |

The smoke test stays failed until `sdram_cke` is driven as a defined value. The Verilator build used two jobs, while the coverage runs used the other two.

```
synthesis 365 s
verilator build 1169 s
netlist-smoke: FAIL dense_trib_amp sim 1046 us wall 47.5 s clients 16 bytes 341324 decisions 936 justifications 936 dpll 112 requests 10 failures 1 (exit 1), 48 s
FAIL  t=1045.801 us core cycle 52292: SDRAM model at the end: 1 errors, the first init: initialization never completed
netlist-smoke: FAIL tenG_amp_plus20 sim 1010 us wall 40.5 s clients 4 bytes 339520 decisions 472 justifications 472 dpll 28 requests 10 failures 1 (exit 1), 41 s
netlist-smoke: 0 of 2 cases pass on the netlist, results in build/netlist/results.txt
FAIL outputs tied to an undefined value: sdram_cke
```

## Earlier runs

On commit 6cc2afc, before the management port, both cases passed with the byte and decision counts of the RTL in `FPGA_VIEW`, and the netlist of commit 7ac4561 passed all 25 CI cases of that time when run by hand. `make netlist-smoke NETLIST_PLANT=pjo2_always_data` on commit 310ea3a failed `dense_trib_amp` on the planted fault as it must. None of these was repeated on the present RTL.

## Not covered

- No timing. The simulation has zero delay, no SDF is read and the netlist is not the placed and routed one.
- `FPGA_VIEW` only. The clock gate latch and the clock divider of the silicon view are not simulated as a netlist, and neither are the I/O cells, edge clocks, dividers and PLLs of `fpga_top`.
- The netlist is of `otn_core` at 240 payload columns with a trace buffer of 2^14 words, not of `fpga_top` at full frames, and it carries the kept checker nets.
- `DP16KD` and `MULT18X18D` are the project's own models, not the vendor's.
- Flops start at their reset value, as `TRELLIS_FF` sets them at time zero, where the RTL runs start from random values.
- The two smoke cases start no trace capture, so the path from the trace unit to the SDRAM is not exercised on the netlist.

## Run on commit f961015 (RTL of a033bce)

With `sdram_cke` loaded high in every cycle, synthesis keeps it as a
constant 1 and the check for core outputs tied to an undefined value
passes. `make netlist-smoke` ran from a clean copy of f961015 and both
cases pass on the synthesized `otn_core`, the SDRAM initialized and every
register access over the management port:

```
PASS dense_trib_amp sim 1046 us wall 48.8 s clients 16 bytes 341324 decisions 936 justifications 936 dpll 112 requests 10 failures 0
PASS tenG_amp_plus20 sim 1010 us wall 50.8 s clients 4 bytes 339520 decisions 472 justifications 472 dpll 28 requests 10 failures 0
netlist-smoke: 2 of 2 cases pass on the netlist
```
