# Drawn faults

## d037 caught by a held trace status read

d037 sets the reset value of the trace status field `gap_addr` in
`trace_ctrl` to ones. A `TRACE_STATUS` read taken before the first status
snapshot after a core reset copies the ones into the shadow that
`TRACE_GAP_ADDR` returns. The testbench step `reset core trace` holds a
read of `TRACE_STATUS` and the four shadow registers at the bridge over a
core reset with `core_clk` held low, so `trace_ctrl` takes it in the first
cycle after the release, and case `trace_core_reset_held_read` runs it with
no capture before. The rows of `trace_ctrl.sv` run the case. On 69d33cd,
with the RTL of a34ea27:

```
d037 caught         rtl/trace_ctrl.sv:288 tie_signal (88 s) line moved to 300: trace_core_reset_held_read: trace register 42c reads 00ffffff after a TRACE_STATUS read in the first cycle after a core reset, with no capture before i
run_drawn: 1 rows in 88 s, 1 caught
```

A run of the row before the case joined its checks passed every check
(148 s). On the unchanged tree the case passes in both views, and the CI
cases pass 182 of 182.

## Whole table on the mended tree, 5d64cdc and a34ea27

`make drawn-all` ran all 40 rows inside both release runs. On 5d64cdc d019
(`--allow-use-before-declare` removed from `read_slang`) did not build,
because `chan_history` used `limit_access` before its declaration, so the
row was no longer equivalent. 192962d moved the declaration, and on
a34ea27 d019 builds and gives no failure, as its equivalence note says.

```
run_drawn: 40 rows in 3552 s, 33 caught, 1 does not build, 6 not caught   (5d64cdc)
run_drawn: 40 rows in 4155 s, 33 caught, 7 not caught                     (a34ea27)
run_drawn: FAIL d037 not caught
```

On a34ea27 the rows not caught are the six marked equivalent (d011, d019,
d022, d025, d027, d034) and d037, which stays a listed miss.

## Rows of the slip and history change

`scripts/draw_faults.py --rtl 8 --rtl-files ...` drew d033 to d040 with
seed 916305546 from the files that the change added or edited
(`chan_history`, `chan_demap`, `port_align`, `port_rx`, `port_oh`,
`otn_core`, `trace_ctrl`, `trace_top`) at 5d4e563, and the rows were
committed in d29cb28 before they ran. The option `--rtl-files` is new and
fails on a file that is not RTL of the tree.

The first run stopped early. `run_drawn.py` had no checks for
`chan_history`, so its rows fell back to the smoke cases, and the table
check of CI failed on them:

```
run_drawn: FAIL d035: rtl/chan_history.sv has no checks
```

Commit efe0021 gives `chan_history` its history and slip cases and
`hist-test`, and adds the slip, history and mapping cases to the checks of
the other changed files. The eight rows then ran with `--baseline --jobs 4`
on a copy of hist-drawn e95f51b (RTL of 5d4e563), every baseline passing:

| Row | File and line | Operator | Result |
|---|---|---|---|
| d033 | `trace_ctrl.sv:216` | drop_term | caught by lint (`fired` unused) |
| d034 | `port_oh.sv:270` | tie_signal | not caught, equivalent (below) |
| d035 | `chan_history.sv:83` | tie_signal | caught by `hist_corners_dense`, `hist_limits`, `hist-test` |
| d036 | `trace_ctrl.sv:502` | drop_term | caught by `trace_lost_records`, `trace-test`, `trace-smoke` |
| d037 | `trace_ctrl.sv:288` | tie_signal | not caught; caught on 69d33cd by `trace_core_reset_held_read` |
| d038 | `otn_core.sv:497` | constant_step | caught by `tenG_amp_plus20` and two more cases |
| d039 | `chan_history.sv:561` | tie_signal | caught by `hist_corners_dense`, `hist_limits` |
| d040 | `chan_history.sv:567` | constant_step | caught by `hist-test` and lint |

```
run_drawn: 8 rows in 1278 s, 6 caught, 2 not caught
```

d034 sets the reset value of `client_bytes` in `port_oh` to ones. It is
equivalent, because `client_count` is zero in reset and in the first cycle
after it, so no lane byte is marked valid while the reset value stands,
and the next cycle loads the register from the engine. The table marks it
so, and d041 was drawn in its place with seed 1718255214 and committed
before it ran. It ties the source index of a taken trigger to zero, and
its run on the same tree caught it:

```
d041 caught         rtl/trace_ctrl.sv:264 tie_signal (564 s): slip_odtu: TRACE_STATUS 00000016 gives trigger source 0, expected 6, ...
run_drawn: 1 rows in 565 s, 1 caught
```

d037 sets the reset value of the trace status field `gap_addr` to ones.
It is not equivalent: a read of `TRACE_STATUS` within the 16 cycles after
a core reset, before the first status snapshot arrives, would copy the
ones into the shadow that `TRACE_GAP_ADDR` returns. No case of a34ea27
reads the trace status that early, so the row was a miss of the tests on
that tree.

## Every row in one run, and the table check

`make drawn-all` ran as one target for the first time in the release run
of bac96df. It ran the 31 rows in 5,886 s: 23 caught, 3 not caught (d011,
d025 and d027, each marked equivalent in the table) and 5 errors. Row d018
drew its line from `mk/fpga.mk` before commit 919548e removed
`SYNTH_KEEP=` from it, so the row no longer applied ("line gone"). Its
unchanged copy, the baseline of every flow row with the same checks,
failed the same way, and the runner therefore marked d018, d019, d021,
d022 and d030 as errors. Commit c45af69 re-based d018 on the line as it
now reads, with the same `-nodsp` option added, and `run_drawn.py --ids
d018` on that commit passed its baseline in 469 s and caught the row
alone by the clock check in 427 s. The release run of d6d46c8 then ran
the whole table as one target, with every baseline passing:

```
run_drawn: 31 rows in 5438 s, 26 caught, 5 not caught
```

The five rows not caught are the five marked equivalent (d011, d019, d022,
d025 and d027), so the target passed (`runs/release-run.md`).

A row whose line a commit changes was found only when `drawn-all` ran.
`make drawn-table-check`, part of `make ci` since then, checks that the
file of every row exists and holds the drawn line and that an RTL file has
checks, and two broken copies of the table must fail. On the table as it
stood before c45af69 it fails on d018:

```
run_drawn: FAIL d018: no line of mk/fpga.mk matches the drawn text
```

```
run_drawn: table check: 31 rows, the drawn line of each found in its file
drawn-table-check: fault text_changed caught: run_drawn: FAIL d001: no line of rtl/port_align.sv matches the drawn text
drawn-table-check: fault file_missing caught: run_drawn: FAIL d001: rtl/missing.sv is missing
```

## First draw

`scripts/draw_faults.py` drew the first 19 rows of `tests/cases/drawn_faults.tsv` from commit c13af71 with seed 1644196799: 12 from the RTL, 4 from the LPF and 3 from the flow files. The table was fixed before any row ran. `scripts/run_drawn.py --baseline` then ran every row on its own copy of that commit, two rows at a time, after one unchanged copy per set of checks. Every baseline passed, so a check that fails on a copy fails because of its fault.

```
run_drawn: 19 rows in 1512 s, 15 caught, 1 does not build, 3 not caught
```

## Results of the first draw

| Row | File and operator | Result | Checks that failed |
|---|---|---|---|
| d001 | `port_align.sv`, `align_lost` set in reset | caught | `rx-test` only |
| d002 | `port_tx.sv`, bridge `ADDR_WIDTH` 10 | caught | `buffer-test` build and lint (width warning) only |
| d003 | `core_regs.sv`, read default all ones | caught | `regs-test` only |
| d004 | `core_regs.sv`, `DPLL_KP` resets to 0 | caught | `regs-test` only |
| d005 | `port_oh.sv`, multiframe counter reloads 0 | caught | three cases, `demap-test` |
| d006 | `core_regs.sv`, pending count taken when not visited | caught | two cases, `regs-test` |
| d007 | `port_oh.sv`, input index tied to ones | caught | three cases, `demap-test`, lint |
| d008 | `core_regs.sv`, counter scan wrap inverted | caught | two cases, `regs-test` |
| d009 | `core_regs.sv`, every access a write | caught | three cases, `regs-test`, lint |
| d010 | `port_align.sv`, landed word tied to 0 | caught | three cases, `rx-test` |
| d011 | `cdc_fifo.sv`, held read pointer resets to ones | not caught, equivalent | none |
| d012 | `lane_rx.sv`, no blocks discarded after lock | caught | `rx-test` only |
| d013 | LPF, `sdram_dqm[2]` moved to U5 | caught | pins |
| d014 | LPF, `sdram_a[11]` moved to F24 | caught | pins (against `doc/pins.rst`) |
| d015 | LPF, `sdram_dq[27]` as LVCMOS18 | caught | pins |
| d016 | LPF, `ref_clk` FREQUENCY removed | caught | clocks |
| d017 | `fpga.mk`, `-noccu2` added to the full synthesis | does not build, removed | |
| d018 | `fpga.mk`, `-nodsp` added to out-of-context synthesis | not caught, then caught | clocks, after the fix below |
| d019 | `synth.tcl`, `--allow-use-before-declare` removed | not caught, equivalent | none |

Five RTL rows are caught by a unit testbench alone, and the top-level cases of their files pass. An alarm set in reset (d001), register defaults (d003, d004) and the discard after lock (d012) are not compared at the top level. The 1024-word bridge of d002 still runs centered, so the testbench sees no difference, and only the width of its fill output trips the warning.

Pack passed on every LPF row, even with an LVCMOS33 port in a 2.5 V bank (d013) and LVCMOS18 in a 3.3 V bank (d015), because nextpnr-ecp5 ignores the bank voltages. Those faults are found by the pins check alone.

## Rows that were not caught

d011 sets the reset value of `rd_ptr_gray_held` in `cdc_fifo` to ones. The register reloads on the first write clock after reset, so the fault reaches `wr_fill` for one cycle only, 342 words above the true fill at 9 address bits (598 at 10, 1366 at 11), which is below the full threshold, and `wr_ready` does not change. No instance of the committed RTL reads `wr_fill`. The row is marked equivalent.

d019 removes `--allow-use-before-declare` from `read_slang`. The synthesized netlist is byte-identical to that of the unchanged flow (SHA-256 of `fpga_top.json` e4866800d681dd37 for both), because the committed RTL uses no name before its declaration. The row is marked equivalent.

d018 adds `-nodsp` to the out-of-context synthesis only. No CI check runs that target, so the unit records would have been timed with LUT multipliers without notice. The clock check now also requires every synthesis in `mk/fpga.mk` to take the same options, since an out-of-context run stands for the full design only when both are synthesized alike.

| Row | Before | After |
|---|---|---|
| d018 | not caught: synth, pins, clocks and pack pass | caught: `check_clocks: FAIL mk/fpga.mk: synthesis runs with different options: '-nowidelut -nodsp', '-nowidelut'` |

d017 appended `-noccu2` to an unquoted `SYNTH_OPTIONS=-nowidelut`, which ended the shell assignment, and `make synth` stopped with error 127. It left the table. The draw now quotes two options on an unquoted assignment, and it no longer ties an unsized 0 to `'0`, which would change nothing. Neither fix alters a row already drawn, and seed 1644196799 on c13af71 still draws the same 19 rows apart from d017.

## Second draw

Seed 779377086 drew one RTL row for d011 and two flow rows for d017 and d019 from commit d8a0de5. They ran with their own baselines.

```
run_drawn: 4 rows in 623 s, 3 caught, 1 not caught
```

| Row | File and operator | Result | Checks that failed |
|---|---|---|---|
| d020 | `otn_pkg.sv`, `JUST_POS` declared one bit wide | caught | three cases |
| d021 | `fpga.mk`, `--freq` removed from the out-of-context run | caught | clocks |
| d022 | `fpga.mk`, placer `heap` in place of `static` | not caught | none |

d022 changes only place and route, which no CI check runs. A place and route of the c13af71 netlist with `--placer heap` on seed 1, without `--timing-allow-fail`, finished in 691 s and passed `flow/report.py --require-pass`: every clock met, every crossing inside its bound and no hold violation. `pnr-seeds` at a release would not catch it either on that seed:

```
Info: Max frequency for clock '$glbnet$line_clk[3]$TRELLIS_IO_IN': 235.46 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 63.94 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                    '$glbnet$tx_clk': 124.47 MHz (PASS at 100.00 MHz)
```

The core clock keeps less margin than the 68.2 to 73.8 MHz of the static placer (`runs/pnr-seeds.md`), but no target is missed. The fault is not equivalent, since the placement differs, and no check ties the placer to the one that closed timing. It stays open as a gap.

## CI rows

By the rule of the table, `drawn-ci` runs d001 and d002, the first two RTL rows, and d013, the first LPF row, each stopped at its first failing check. On a copy of commit d8a0de5 with two jobs:

```
d001 caught         rtl/port_align.sv:120 tie_signal (127 s): rx-test: rx-test: tb_port_rx failed (exit 0)
d002 caught         rtl/port_tx.sv:58 constant_step (59 s): buffer-test: %Error: Exiting due to 1 warning(s)
d013 caught         fpga/otn.lpf:151 move_pin (0 s): pins: check_pins: sdram_dqm[2]: site U5 is in bank 6, expected [0, 1]
run_drawn: 3 rows in 127 s, 3 caught
```

d002 is caught by a width warning rather than by a functional check, as noted above.

`make -j2 drawn-ci` on a fresh copy of d8a0de5 took 7 min 40 s, of which 133 s were the three rows and the rest its prerequisites (`tb-ci`, `rx-test`, `buffer-test`, lint, pins, clocks and synthesis), which `make ci` runs anyway. A table whose CI rows are d011, a row whose text no longer exists and an LPF row packed against a missing netlist made the same command fail on all three:

```
d011 not caught     rtl/prims/cdc_fifo.sv:91 tie_signal (74 s): passed build trib_amp_nominal tenG_amp_plus20 rx_reset_running tx_reset_running lint
g001 line gone      rtl/port_align.sv:120 tie_signal (0 s): no line of the file matches the drawn text
g002 error          fpga/otn.lpf:151 move_pin (0 s): pack: no synthesized netlist /nonexistent/fpga_top.json
```

## Clock check

`make clocks-check` passes on the clock table of 11 clocks with 14 LPF constraints, and each of its eight broken copies fails with its own finding: `core_clk` lowered to 45 MHz, the `line_clk[2]` constraint removed, `eth_rxc` raised to 150 MHz, `core_clk` of the table at 40 MHz against the requirements, the LPF left out of place and route, the out-of-context default at 40 MHz, `line_clk=150` for the `port_rx` run, and different synthesis options.

## Third and fourth draws

d022 was marked equivalent: the heap placer met every clock, hold and crossing bound, so it leaves the device correct, and a further flow row was drawn. Seed 587293447 drew d023 to d030 from commit 0198fe1, six RTL rows (the management unit among them), one LPF row and one flow row, committed in 13ef84a before they ran. They ran on a copy of 0198fe1 with two jobs:

```
d023 caught         rtl/lane_rx.sv:122 invert_condition (184 s): stalls_skew: not acquired within 1ms
d024 caught         rtl/core_regs.sv:73 invert_condition (334 s): trib_amp_nominal: no reg_ack within 256 cycles for address 008
d025 not caught     rtl/dpll.sv:116 tie_signal (212 s): passed build trib_amp_nominal tenG_amp_plus20 unit-test buffer-test lint
d026 caught         rtl/eth_tx.sv:183 constant_step (305 s): mgmt-test: frame 2: EtherType 0x801
d027 not caught     rtl/lane_tx.sv:77 tie_signal (145 s): passed build trib_amp_nominal tenG_amp_plus20 tx_reset_running buffer-test lint
d028 caught         rtl/mgmt_reset.sv:66 constant_step (139 s): mgmt-test: no PHY reset after a PHY_CTRL write within 20000 ns
d029 caught         fpga/otn.lpf:56 move_pin (20 s): check_pins: line_clk[2]: site V26 is in bank 3, expected [6, 7]
d030 caught         mk/fpga.mk:26 frequency_higher (376 s): clocks: check_clocks
```

Both misses are equivalent, and the table says why. The DPLL integrator is loaded with its start value in the cycle the channel enters run and is not read before, and the lane transmitter loads its payload at the block start that is high in reset and in the first cycle after it, so neither reset value is ever used. Seed 407140950 drew d031 and d032 in their place (901381f), and both are caught:

```
d031 caught         rtl/clk_monitor.sv:55 constant_step (177 s): rx-test: tb_clk_monitor failed
d032 caught         rtl/eth_tx.sv:110 tie_signal (286 s): mgmt-test: arp: no reply within 2000000 ns
```

## State of the table

The table holds 31 rows: d001 to d016 and d018 to d032. Five are marked equivalent (d011, d019, d022, d025 and d027), and the other 26 are caught.

## Earlier batches

Before the release runs, the rows ran in batches through
`scripts/run_drawn.py --baseline` on private copies of c13af71, d8a0de5
and 0198fe1, the command that `make drawn-all` runs. The run of bac96df
was the first to show a check failing on the unchanged tree, and its rows
were marked as errors, as the runner intends.
