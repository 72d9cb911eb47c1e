# Line and toggle coverage of the top-level testbench

## Main after the reset mends, commits 5d64cdc, a34ea27 and 2208519

The release run of 5d64cdc ran 192 runs in 1,486 s, all passing, and
stopped in the report on one unclassified line:

```
| rtl/sdram_ctrl.sv:413 | `if (issue_write && wr_mask) sdram_dqm <= '1;` | unclassified |  |
```

It is the masked write of an emptied word, the mend of a core reset during
an event capture. `trace_core_reset` and `full_trace_core_reset` reset the
core at points where no write command had words owed. a34ea27 classes the
line missing-test. The case `trace_core_reset_masked` (2208519) times a
core reset into a write command and writes 43 masked words per capture, and
the line count of the branch is 129 on that case alone. `make -j4
coverage` on 2208519 ran 194 runs in 1,391 s, all passing, with the row
removed:

```
| total | 3356/3387 (99.1%) | 3356/3387 (99.1%) | 64906/72332 (89.7%) | 65121/72380 (90.0%) |
| missing-test | 0 | 0 |
| unclassified | 0 | 0 |
```

Of the 31 lines that stay unhit, 13 are unreachable, 13 error paths not
provoked and 5 not counted by Verilator.

## Slip and history change, commit 3b4c972

`make -j12 coverage` on the tree of 3b4c972 (RTL of 142c3b1, 93 cases with
the slip, history and open-point cases) ran 186 runs in 1,182 s, and all
passed. The first attempt, on 5d4e563, stopped in the report, because the
probes of `tb/tb_slip.sv` and `tb/tb_history.sv` were instrumented:

```
FAIL build/coverage/ci.dat:73435: point outside the rtl in tb/tb_history.sv
```

`tests/coverage/coverage.vlt` now leaves both probe files out. The second
run then stopped on four unclassified lines of `chan_history`, the carry of
`HIST_OVERRUN` from its four low bits into the count RAM, which needs
sixteen visits that found a lost event. They are classed
error-not-provoked, and the report on the same data then passes:

```
| chan_history | 336/340 (98.8%) | 336/340 (98.8%) | 4097/4820 (85.0%) | 4153/4820 (86.2%) |
| total | 3292/3323 (99.1%) | 3292/3323 (99.1%) | 64152/71504 (89.7%) | 64354/71552 (89.9%) |
Branch arms (if, else and ?: arms): CI 1139/1158 (98.4%), CI and full 1139/1158 (98.4%).
| unclassified | 0 | 0 |
```

Of the 31 lines that stay unhit, 13 are unreachable, 13 error paths not
provoked and 5 not counted by Verilator, none a missing test.

## Cases after release 1.0, commit 170c700

`make -j8 coverage COVERAGE_JOBS=2` on the tree of 170c700 (the two-stage
record select and the six cases of `runs/tb-after-release.md`) ran 160 runs
in 1,199 s. 158 passed. `tenG_bmp_late` failed in both views, as it does on
every run of this RTL, and wrote its data, so the target exited 2 after a
report that classifies every missed line.

```
| total | 2903/2930 (99.1%) | 2903/2930 (99.1%) | 59003/65330 (90.3%) | 59049/65330 (90.4%) |
| missing-test | 0 | 0 |
FAIL 158 of 160 runs passed
```

| Item | d6d46c8 | 170c700 |
|---|---:|---:|
| RTL lines hit, CI | 2,877 of 2,906 (99.0%) | 2,903 of 2,930 (99.1%) |
| toggles, CI | 88.2% | 90.3% |
| missed lines classed as missing tests | 2 | 0 |
| runs passed | 148 of 148 | 158 of 160 |

The two lines of `trace_ctrl` that loaded the second entry of a state-change
slot are reached by `trace_state_pairs` (4 loads in the silicon view) and
`trace_lost_records` (39), and their rows left `tests/coverage/uncovered.tsv`.
The upper clamp of the DPLL word, `f_next = '1`, was never a missed line:
every case executes it once in the first cycle, when the unreset copy of
`f_nominal` holds a random value, although no sample used it before
`dpll_clamp_high`.

## Release 1.0

`make coverage` in the release run of d6d46c8 (`runs/release-run.md`) ran
148 of 148 runs in 1,802 s and gave the figures of the section below,
which were also those of c22f49e: 2,877 of 2,906 lines (99.0%) and 88.2%
of toggles, with all 29 missed lines classified in
`tests/coverage/uncovered.tsv`.

```
| total | 2877/2906 (99.0%) | 2877/2906 (99.0%) | 57143/64806 (88.2%) | 57189/64806 (88.2%) |
```

## Error-path and register cases, commit f8616a4

`make -j8 coverage` ran on a clean clone of f8616a4, with the 62 CI cases
and the 6 full-frame cases in both views, 148 runs, all passing in 785 s
after the builds. The new cases of the line errors, the DPLL limits, the
management errors and registers and the trace and SDRAM error paths reach
2,875 of the 2,904 RTL lines, against 2,753 of 2,881 before.

| Units | Lines | Toggles |
|---|---|---|
| older units | 1,157 of 1,164 (99.4%) | 93.2% |
| trace, SDRAM and management units | 1,718 of 1,740 (98.7%) | 83.8% |
| total | 2,875 of 2,904 (99.0%) | 88.2% |

The report first failed on 38 rows of `tests/coverage/uncovered.tsv` whose
lines the new cases now hit, and on two lines of `trace_raw` that no case
reaches any more (the raw FIFO never refuses a word since the store drains
it without gaps). The table was rewritten for the 29 missed lines of this
run and then passed.

| Class | Older units | New units |
|---|---:|---:|
| unreachable | 2 | 11 |
| error-not-provoked | 2 | 7 |
| missing-test | 0 | 2 |
| not-counted | 3 | 2 |

The trace-read lines of `mgmt_engine` are now classed unreachable from the
pins: an SDRAM reset comes only from a `DOMAIN_RESET` item, which the engine
executes between requests, or from power-on, which resets the engine too.
The default arm of the first register group is unreachable because every
word address of that group is mapped. The two missing tests are in
`trace_ctrl`: a second state change of a channel while its first record
still waits for its event slot. The RTL changed after this run only in
`trace_store` (05e40f7), and coverage of that RTL was not measured.

## Earlier run, working tree on top of 6fd3deb


`make -j2 coverage` builds the top-level testbench a second time with Verilator 5.046 line and toggle coverage, in the silicon view and in `FPGA_VIEW`, at `PAYLOAD_COLUMNS=240` and at 3808. Each build takes the parameters and defines of its `mk/tb.mk` build: `PHY_RESET_CYCLES=1250`, and `TRACE_ADDR_WIDTH` with `TB_TRACE_ADDR_WIDTH` of 14 for short frames and 24 for full frames. Every register access is a management request over RGMII, so the trace unit, the SDRAM controller and the management port with its register bridge are measured with the rest. The target runs the 41 CI cases on the short-frame builds and the 3 cases of `tests/cases/tb/full` on the full-frame builds, 88 runs in all with `+verilator+seed+11 +verilator+rand+reset+2`, and merges the data with `verilator_coverage`.

The run was made on a copy of the working tree taken at 22:54 UTC, because files of the harness changed while an earlier attempt was building. The RTL is that of commit 6fd3deb. The copy had uncommitted changes to `tb/tb_main.cpp`, `tests/cases/tb_plants.tsv` and the cases `core_reset_running`, `domain_resets_all` and `sdram_reset_capture`. The four builds took about 9 min on three jobs and the 88 runs 1331 s on two jobs, while the gate-level build used the other two.

```
silicon-p240 PASS dense_trib_amp sim 1046 us wall 21.4 s clients 16 bytes 341312 decisions 936 justifications 936 dpll 112 requests 10 failures 0
silicon-p240 PASS trace_raw_capture sim 1129 us wall 17.2 s clients 5 bytes 197904 decisions 395 justifications 3 dpll 41 requests 34 failures 0
fpga-p3808 PASS full_trib_dense sim 5517 us wall 80.3 s clients 16 bytes 2601844 decisions 380 justifications 380 dpll 816 requests 10 failures 0
silicon-p240 FAIL mode_change_running sim 1839 us wall 39.2 s clients 13 bytes 533700 decisions 1598 justifications 1598 dpll 191 requests 19 failures 4 (exit 1)
fpga-p240 FAIL mode_change_running sim 1839 us wall 26.5 s clients 13 bytes 533724 decisions 1598 justifications 1598 dpll 191 requests 19 failures 4 (exit 1)
--- 86 of 88 runs passed, 1331 s, summary in build/coverage/summary.txt
merging 88 of 88 data files
```

## Writing the data

`tb/tb_main.cpp` never calls `VerilatedCov::write`. Its `VerilatedContext` is a local of `main`, so the context and its counters are destroyed before any `atexit` handler or static destructor could write them. The build therefore adds `tests/coverage/coverage_write.sv`, a module bound into `otn_core` whose `final` block calls a DPI function in `tests/coverage/coverage_write.cpp`, and that function writes the file named by `COVERAGE_FILE`. The harness runs the `final` blocks at the end of every case, also after a failure, so a failed run still leaves its data. The target merges the data of every run that wrote it, prints the report, and then fails if any run failed.

## Figures

A line is one RTL source line inside the span of a Verilator line or branch point, and it is hit when any instance executes it. A toggle is one bit of one signal in one direction, counted per instance group. The columns with full frames add the 6 full-frame runs to the 82 CI runs. The rows for older and new units split the total between the units that existed at commit 7ac4561 and the trace, SDRAM and management units (`eth_rx`, `eth_tx`, `mdio_master`, `mgmt_*`, `reg_bridge`, `sdram_ctrl`, `trace_*`).

| Module | Lines, CI | Lines, CI and full | Toggles, CI | Toggles, CI and full |
|---|---|---|---|---|
| `cdc_fifo` | 68/68 (100.0%) | 68/68 (100.0%) | 924/924 (100.0%) | 924/924 (100.0%) |
| `chan_buffer` | 81/81 (100.0%) | 81/81 (100.0%) | 651/698 (93.3%) | 651/698 (93.3%) |
| `chan_demap` | 65/69 (94.2%) | 65/69 (94.2%) | 384/384 (100.0%) | 384/384 (100.0%) |
| `clk_div2` | 6/6 (100.0%) | 6/6 (100.0%) | 11/12 (91.7%) | 11/12 (91.7%) |
| `clk_gate` | none | none | none | none |
| `clk_monitor` | 21/21 (100.0%) | 21/21 (100.0%) | 89/90 (98.9%) | 89/90 (98.9%) |
| `core_regs` | 196/202 (97.0%) | 196/202 (97.0%) | 5453/6838 (79.7%) | 5453/6838 (79.7%) |
| `dpll` | 63/69 (91.3%) | 63/69 (91.3%) | 1349/1406 (95.9%) | 1349/1406 (95.9%) |
| `eth_rx` | 160/170 (94.1%) | 160/170 (94.1%) | 675/702 (96.2%) | 675/702 (96.2%) |
| `eth_tx` | 200/200 (100.0%) | 200/200 (100.0%) | 4119/4738 (86.9%) | 4119/4738 (86.9%) |
| `jc_engine` | 89/89 (100.0%) | 89/89 (100.0%) | 554/556 (99.6%) | 554/556 (99.6%) |
| `lane_rx` | 72/73 (98.6%) | 72/73 (98.6%) | 582/582 (100.0%) | 582/582 (100.0%) |
| `lane_tx` | 41/41 (100.0%) | 41/41 (100.0%) | 418/422 (99.1%) | 418/422 (99.1%) |
| `mdio_master` | 33/46 (71.7%) | 33/46 (71.7%) | 160/262 (61.1%) | 160/262 (61.1%) |
| `mem_sdp` | 8/8 (100.0%) | 8/8 (100.0%) | 940/988 (95.1%) | 940/988 (95.1%) |
| `mgmt_engine` | 405/429 (94.4%) | 405/429 (94.4%) | 4536/5916 (76.7%) | 4536/5916 (76.7%) |
| `mgmt_reset` | 30/36 (83.3%) | 30/36 (83.3%) | 112/116 (96.6%) | 112/116 (96.6%) |
| `mgmt_top` | 15/23 (65.2%) | 15/23 (65.2%) | 1509/1724 (87.5%) | 1509/1724 (87.5%) |
| `mgmt_trace` | 89/89 (100.0%) | 89/89 (100.0%) | 726/766 (94.8%) | 726/766 (94.8%) |
| `otn_core` | 33/33 (100.0%) | 33/33 (100.0%) | 12165/12872 (94.5%) | 12181/12872 (94.6%) |
| `port_align` | 140/152 (92.1%) | 140/152 (92.1%) | 1420/1468 (96.7%) | 1420/1468 (96.7%) |
| `port_oh` | 156/161 (96.9%) | 156/161 (96.9%) | 1258/1298 (96.9%) | 1258/1298 (96.9%) |
| `port_rx` | none | none | 848/852 (99.5%) | 848/852 (99.5%) |
| `port_stripe` | 13/13 (100.0%) | 13/13 (100.0%) | 152/152 (100.0%) | 152/152 (100.0%) |
| `port_tx` | 11/11 (100.0%) | 11/11 (100.0%) | 802/822 (97.6%) | 802/822 (97.6%) |
| `reg_bridge` | 50/50 (100.0%) | 50/50 (100.0%) | 488/498 (98.0%) | 488/498 (98.0%) |
| `reset_sync` | 3/3 (100.0%) | 3/3 (100.0%) | 10/10 (100.0%) | 10/10 (100.0%) |
| `rst_ctrl` | 53/53 (100.0%) | 53/53 (100.0%) | 189/192 (98.4%) | 189/192 (98.4%) |
| `sdram_ctrl` | 174/186 (93.5%) | 174/186 (93.5%) | 744/838 (88.8%) | 744/838 (88.8%) |
| `sync_bit` | 3/3 (100.0%) | 3/3 (100.0%) | 24/24 (100.0%) | 24/24 (100.0%) |
| `trace_ctrl` | 249/256 (97.3%) | 249/256 (97.3%) | 8412/11230 (74.9%) | 8412/11230 (74.9%) |
| `trace_raw` | 27/27 (100.0%) | 27/27 (100.0%) | 274/274 (100.0%) | 274/274 (100.0%) |
| `trace_store` | 198/212 (93.4%) | 198/212 (93.4%) | 2147/2684 (80.0%) | 2147/2684 (80.0%) |
| `trace_top` | 1/1 (100.0%) | 1/1 (100.0%) | 3878/4376 (88.6%) | 3878/4376 (88.6%) |
| older units | 1122/1156 (97.1%) | 1122/1156 (97.1%) | 28223/30590 (92.3%) | 28239/30590 (92.3%) |
| new units | 1631/1725 (94.6%) | 1631/1725 (94.6%) | 27780/34124 (81.4%) | 27780/34124 (81.4%) |
| total | 2753/2881 (95.6%) | 2753/2881 (95.6%) | 56003/64714 (86.5%) | 56019/64714 (86.6%) |

The testbench reaches 2,753 of 2,881 RTL lines (95.6%), above the target of 90%, and 1,631 of 1,725 lines (94.6%) of the new units. The full-frame cases reach no line that the CI cases miss and add 16 toggles. Toggles stand at 86.5% (86.6% with the full-frame cases), 92.3% in the older units and 81.4% in the new ones. The toggles that the new units miss were not analysed. Of the if, else and `?:` arms, 938 of 982 are taken. The two failed runs of `mode_change_running` are included, because each wrote its data.

## Lines the CI cases never reach

Each missed line has a class in `tests/coverage/uncovered.tsv`, matched by file and source text. Rows with the same file and text apply to those lines in order, so the same statement can carry a different reason in two places. The target fails on a missed line without a class and on a class row that matches no missed line.

| Class | Older units | New units |
|---|---:|---:|
| error path not provoked | 26 | 21 |
| missing test | 4 | 68 |
| executed but not counted | 3 | 2 |
| unreachable by design | 1 | 3 |
| reset only | 0 | 0 |
| total | 34 | 94 |

Older units:

| Lines | Class | Reason |
|---|---|---|
| `chan_demap.sv` 85 to 87, 89 | error path not provoked | no case errors an ODU1 FAS, so the ODU1 framer never counts errors or leaves frame |
| `core_regs.sv` 283 to 285 | executed but not counted | see below |
| `core_regs.sv` 418 to 420 | missing test | `PARITY_ALARM`, `PARITY_ERRORS` and an unmapped address of the first group are never read |
| `dpll.sv` 77 to 80, 88, 89 | error path not provoked | integrator saturation and a negative frequency word need a fill error held far outside the window or extreme gains |
| `lane_rx.sv` 146 | missing test | no case sends a sparse header error that leaves lane lock standing |
| `port_align.sv` 102, 103 | error path not provoked | a missing marker, or one with a wrong lane number or sequence count, while the lanes stay locked |
| `port_align.sv` 135 to 138, 143, 144 | error path not provoked | held markers with different sequence counts or wrong lane numbers (lanes out of step or swapped at the far end) |
| `port_align.sv` 167 | unreachable by design | the fourth encoding of the aligner state |
| `port_align.sv` 261, 262, 275 | error path not provoked | FAS found at another byte offset during verification, and five FAS errors in a row |
| `port_oh.sv` 127 to 131 | error path not provoked | a second MFAS mismatch in a row, which the single MFAS errors never give |

The three `core_regs.sv` lines marked not counted are the arms of `pending_next`, which runs on every counter in every cycle. Verilator folds its chain of `return` statements into one conditional expression and drops the arm counters.

New units:

| Lines | Class | Reason |
|---|---|---|
| `eth_rx.sv` 153 to 180 (10 lines) | error path not provoked | a damaged preamble, an oversize frame or a full receive buffer |
| `mdio_master.sv` 57 to 80 (13 lines) | missing test | no case writes `MDIO_CMD` |
| `mgmt_engine.sv` 566 to 571 | error path not provoked | a request with an unknown opcode, an item count out of range or too few bytes |
| `mgmt_engine.sv` 618 | missing test | no case writes `PHY_CTRL` |
| `mgmt_engine.sv` 659 to 662, 679 to 682 | missing test | no trace read is under way when an SDRAM reset begins |
| `mgmt_engine.sv` 714 to 716 | missing test | no `eth_rx` reset lands while a request is read from the receive buffer |
| `mgmt_engine.sv` 791, 792, 794 to 797 | missing test | the MAC address and `MDIO_CMD` are never written |
| `mgmt_reset.sv` 45 to 47 | error path not provoked | a reset request whose reply finds the transmit queue full |
| `mgmt_reset.sv` 77 to 79 | missing test | no case writes `PHY_CTRL` |
| `mgmt_top.sv` 211 to 214, 227 to 230 | missing test | a reply item stored in the cycle that the transmitter reads the reply memory |
| `sdram_ctrl.sv` 59, 60 | executed but not counted | a constant function, run only at elaboration |
| `sdram_ctrl.sv` 217, 220 to 223, 295, 340 | missing test | a row miss and its single-bank precharge |
| `sdram_ctrl.sv` 240, 241 | unreachable by design | the unused encodings of the sequencer state |
| `sdram_ctrl.sv` 316 | unreachable by design | every command waits for tRAS, so no wait left by ACTIVATE outlasts a new tRP or tRC |
| `trace_ctrl.sv` 135, 614, 620 to 622 | missing test | `TRACE_TRIG_EN` is never written, and it, `TRACE_LOST`, `TRACE_SDRAM` and `TRACE_GAP_ADDR` are never read |
| `trace_ctrl.sv` 407, 408 | missing test | a second state change of one channel before its first record is stored |
| `trace_store.sv` 179 to 181, 192, 193 | missing test | a start command while a capture runs, and start and stop in one command |
| `trace_store.sv` 249, 250 | error path not provoked | the raw capture FIFO never overflows, because the SDRAM keeps up with one port |
| `trace_store.sv` 259 to 266 (7 lines) | missing test | no raw capture runs across a line-receive reset or clock stop of its port |

## Missing tests

The lines that only a missing test would reach are a known issue. In the new units they are:

- MDIO. No case writes `MDIO_CMD`, so `mdio_master` never runs at the top level.
- `PHY_CTRL`, the MAC address writes and the reads of `TRACE_TRIG_EN`, `TRACE_LOST`, `TRACE_SDRAM` and `TRACE_GAP_ADDR`.
- A trace start command while a capture runs, and a command that carries start and stop together.
- A raw capture across a line-receive reset or clock stop of its port, which is the only way to a gap in the image.
- A row miss in `sdram_ctrl`, which needs two transfers to different rows of one bank between refreshes, for example two trace reads sent back to back.
- An `eth_rx` reset while a request is read from the receive buffer, and an SDRAM reset while a trace read is under way. Both are resets in mid-traffic of the management port.
- A reply item stored in the cycle that the transmitter reads the reply memory, which needs a request taken while the previous reply is still sent.
- A second state change of one channel before its first trace record is stored.

In the older units the reads of `PARITY_ALARM` and `PARITY_ERRORS`, a read of an unmapped address in the first register group, and a sparse header error that leaves lane lock standing are missing.

## Failures seen

`mode_change_running` failed in both views, on decisions that the core read in the old mode around the `PORT_MODE` write. The plain testbench was not run on the copy, so it is not known whether the harness or the RTL is at fault. `core_reset_running`, `domain_resets_all` and `sdram_reset_capture` passed in both views.

```
FAIL  t=1081.310 us core cycle 54066: ODTU12/OPU2 decisions of channel 9: decision from an engine not in use (code 1, MFAS a1)
FAIL  t=1087.790 us core cycle 54390: ODTU12/OPU2 decisions of channel 8: no model decision carries MFAS a2 (core cycle 54390)
```

The first report failed on one class row, the DPLL loss of lock (`dpll.sv` 153), which `dpll_unlock` now reaches. The row was removed. The target rejected the damaged and the empty data file as before.

An earlier attempt at 22:45 built from the working tree while `rtl/rst_ctrl.sv`, `tb/tb_main.cpp` and a case file changed under it. Make saw the builds as newer than the changed files, so its figures would have come from a tree that never existed as a whole. Its results were discarded and the run above was made on the copy.

A first run of the 41 CI cases in the silicon view alone, on commit 13ef84a, found the report script able to give one statement text only one reason, and the script now takes rows with the same text in order. The target also stopped before the merge when a run failed. It now reports the data it has and fails afterwards.

## Before and after

| Item | Commit 7ac4561 | This run |
|---|---:|---:|
| RTL files measured | 21 | 34 |
| runs | 52 | 88 |
| lines, all units | 1102/1135 (97.1%) | 2753/2881 (95.6%) |
| lines, older units | 1102/1135 (97.1%) | 1122/1156 (97.1%) |
| lines, new units | none | 1631/1725 (94.6%) |
| toggles, CI and full | 24617/26708 (92.2%) | 56019/64714 (86.6%) |
| missed lines, error path not provoked | 27 | 47 |
| missed lines, missing test | 2 | 72 |
| runs passed | 52 of 52 | 86 of 88 |

## Not measured

- FSM coverage, which Verilator does not have. Branch coverage is limited to the if, else and `?:` arms, and case items, conditions and expressions are not measured (`--coverage-expr` is not used).
- The checkers of `tb/tb_checks.sv` and the bound writer module, which `tests/coverage/coverage.vlt` excludes. The report script fails on any point outside `rtl/`.
- Toggles of the memory arrays in `mem_sdp`, which are above the 1024-bit toggle limit.
- `clk_gate`, which no module instantiates, and `otn_pkg`, which holds declarations only.
- Single instances. A line or bit counts as hit when any instance of its group hits it, so a channel or port that never reaches a line is not seen.
- The FPGA top level and its I/O cells.
- The raw capture of the whole SDRAM at full frames (`tests/cases/tb/raw`), which `make tb-raw-full` runs outside this target.
