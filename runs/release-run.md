# Release runs

## Main with the held trace status read, commit c32f4e3

`make -k -j10 results` ran on a clean clone of c32f4e3 with an empty build
folder and an empty HOME, on a machine of 15 cores and 48 GiB, from 23:15
to 00:22 UTC (66 min), and exited 0. The RTL is that of a34ea27, and the
synthesized netlist is byte-identical to it (SHA-256 c4ebf269d1e13000), so
every seed gives the clock figures of a34ea27 again.

| Run | Result | Time |
|---|---|---:|
| top-level testbench, short frames | 91 cases in both views, 182 of 182 pass | 1,017 s |
| full frames | 14 of 14 pass | 294 s |
| raw capture, full length | 16,777,216 words bit-exact | 1,845 s |
| top-level planted faults | 88 of 88 caught | |
| drawn planted faults | 40 rows: 34 caught, the 6 marked equivalent not caught; d037 caught by `trace_core_reset_held_read` | 3,366 s |
| coverage | 3,356 of 3,387 lines (99.1%), 89.7% of toggles in the CI cases and 90.0% with the full cases, 196 of 196 runs | 1,395 s |
| four-state simulation | both views pass | 719 s |
| netlist smoke | `dense_trib_amp` and `tenG_amp_plus20` pass on the netlist, 103 checkers bound | |
| model long run | 14 cases, 0 failed | 158 s of compute |
| Murphi | `protocol` 2,469 states and `protocol_3x3x3` 104,633 states pass | |
| out of context, unit benches and their plants | every target passes | |
| place and route | all four seeds meet every clock, the figures of a34ea27 | 13.5, 11.4, 12.1 and 11.5 min |
| bitstream | seed 1, 1,353,393 bytes | |
| regions | 49,601 LUT, 35,880 FF, 113 EBR, 32 MULT placed | |

```
--- 182 of 182 runs passed, 0 failed, 1017 s, summary in build/tb/summary-p240.txt
--- 14 of 14 runs passed, 0 failed, 294 s, summary in build/tb/summary-p3808.txt
--- 1 of 1 runs passed, 0 failed, 1845 s, summary in build/tb/summary-raw.txt
--- 196 of 196 runs passed, 1395 s, summary in build/coverage/summary.txt
--- 2 of 2 views passed, 719 s
--- 88 of 88 planted faults caught
run_drawn: 40 rows in 3366 s, 34 caught, 6 not caught
results: seeds exit 0, other runs exit 0
```

CI (`.ci/run` on a clean clone of 84e3f86, empty HOME) passed in 598 s,
the top-level testbench 182 of 182 runs.

A first start of the same run at 22:42 UTC filled the disk after about 30
minutes: builds and the copies of the drawn rows failed with "No space
left on device", beside 60 GB of earlier release and CI folders on the
same disk. The run was stopped, the earlier folders were removed, and the
run above started again from an empty build folder. A release run of this
tree needs about 35 GB of free space.

## Main after the reset mends, commit a34ea27

`make -k -j10 results` ran on a clean clone of a34ea27 with an empty build
folder and an empty HOME, on a machine of 15 cores and 48 GiB, from 19:00
to 20:20 UTC (1 h 20 min), beside a coverage run of main in another folder,
and exited 2. The RTL is that of 192962d. The Debian packages of the run
were already on the machine, and the run checked them.

| Run | Result | Time |
|---|---|---:|
| synthesis | netlist byte-identical to that of the trial of 192962d (SHA-256 c4ebf269d1e13000) | |
| CI checks (`make ci`) | every check, the reset crossing check and the trace reset testbench among them | |
| top-level testbench, short frames | 89 cases in both views, 178 of 178 pass | 1,301 s |
| full frames | 7 cases in both views, 14 of 14 pass | 395 s |
| raw capture, full length | 16,777,216 words bit-exact, 1.6000 Gb/s written, 3.106 Gb/s usable | 2,284 s |
| top-level planted faults | 84 of 86 caught; `hist_ring_of_eight` and `hist_unwritten_bin_read` stale | |
| `chan_history` planted faults | 22 of 23 caught; `unwritten_bins` stale | |
| drawn planted faults | 40 rows: 33 caught, 6 not caught and marked equivalent, d037 not caught | 4,155 s |
| coverage | 3,355 of 3,387 lines (99.1%), 192 of 192 runs, the masked SDRAM write classed missing-test | 1,759 s |
| four-state simulation | both views pass, three signals allowed unknown by name | 915 s |
| netlist smoke | `dense_trib_amp` and `tenG_amp_plus20` pass on the netlist, 102 checkers bound | |
| model long run | 14 cases, 0 failed | 182 s of compute |
| Murphi | `protocol` 2,469 states and `protocol_3x3x3` 104,633 states pass | |
| unit benches and their plants | management 103 of 103, elastic FIFO and DPLL 62, demapper 92, registers 42, trace 24 in both views, trace smoke 43, `chan_history` 31 in both views, model 28; SDRAM controller 20 of 20, model 30 of 30, line receive 38 of 38, trace 3 and 3 of 3 in CI, 16 of 16 in the whole table | |
| out of context | every unit passes; `mgmt_top` `eth_tx_clk` 169.1 MHz against 167, `trace_top` `sdram_clk` 139.3 against 133, `sdram_ctrl` 156.0 against 133, `port_rx` `line_clk` 278.3 against 267 | |
| place and route | all four seeds meet every clock and all 85 crossing bounds, no hold violation (`runs/pnr-seeds.md`) | 13.7, 12.5, 13.0 and 12.4 min |
| bitstream | seed 1, 1,353,393 bytes | |
| regions | 49,601 LUT, 35,880 FF, 113 EBR, 32 MULT placed; rerun on seed 1 of this run with the history charged to its class, tables in `doc/floorplan.rst` | |

```
--- 178 of 178 runs passed, 0 failed, 1301 s, summary in build/tb/summary-p240.txt
--- 14 of 14 runs passed, 0 failed, 395 s, summary in build/tb/summary-p3808.txt
--- 1 of 1 runs passed, 0 failed, 2284 s, summary in build/tb/summary-raw.txt
--- 192 of 192 runs passed, 1759 s, summary in build/coverage/summary.txt
--- 2 of 2 views passed, 915 s
--- 84 of 86 planted faults caught
run_drawn: 40 rows in 4155 s, 33 caught, 7 not caught
results: seeds exit 0, other runs exit 2
```

The stale rows edit text that 192962d rewrote for Icarus. 269c81b points
them at the new text, and each is caught again, run alone:

```
CAUGHT  hist_ring_of_eight by hist_corners_random: history bin 040 (channel 2 server level, bin 0) reads +0 -0 flag 0 ...
CAUGHT  hist_unwritten_bin_read by hist_core_reset: register 328 reads 00010000 in the first accesses after the core reset ...
caught unwritten_bins: FAIL reset_values: cycle 383, 0x328 reads 0x531a8930, expected bin 0x000 pos 0 neg 0 flag 0 (cleared)
```

`flow/regions.py` charged the justification history (`core.history`,
3,231 LUT4 and carry halves, 1,621 flip-flops, 2 block RAMs on seed 1) to
the top level, since no pattern of its own named it, while
`flow/utilization.py` charges `chan_history` to the performance counters,
alarms and registers. With the pattern added, `make regions` on seed 1 of
this run gives that class 3,591 LUT and the top level 1,268, and its three
broken inputs still fail. `make congestion` on the same seed: median 4,826
pips per block, at most 7,941, the trace unit 31% and the history 19% of the
pips of the ten densest blocks by driver.

d037 stays a listed miss (`runs/drawn-faults.md`), so `make drawn-all`
and `make results` exit non-zero until a case reads the trace status within
16 cycles of a core reset.

CI (`.ci/run` on a clean clone of 00675dc, empty HOME) passed in 802 s,
the top-level testbench 180 of 180 runs with `trace_core_reset_masked`. A
clean clone of c040e24 before it had failed at `hist-faults` on the stale
row `unwritten_bins`.

## Main after the reset mends, commit 5d64cdc

The run before it, on a clean clone of 5d64cdc, took 1 h 7 min and exited
2. Every simulation passed with the figures above, the top-level planted
faults 86 of 86 and the history plants 23 of 23, and seeds 1, 2 and 4 met
every clock. Four targets failed, and each led to a change:

| Target | Failure | Change |
|---|---|---|
| `fourstate` | Icarus did not elaborate `chan_history` | 192962d, then three signals allowed by name (`runs/fourstate.md`) |
| `drawn-all` | d019 did not build, because `chan_history` used a name before its declaration; d037 not caught | 192962d; d037 stays listed |
| `utilization` | module `reset_fanout` not in the unit table | charged to its owner (a34ea27) |
| `coverage` | the masked SDRAM write unclassified | classed missing-test (a34ea27), then reached by `trace_core_reset_masked` (2208519) |
| place and route | seed 3 missed `line_clk[0]` at 173.3 MHz | the netlist of 192962d met on all four seeds |

## Release 1.0, commit d6d46c8

`make -k -j10 results` ran on a clean clone of d6d46c8 with an empty build
folder and an empty HOME, on a machine of 15 cores and 48 GiB with nothing
else running, from 11:45 to 13:40 UTC (1 h 55 min), and exited 0. Before the run, the Debian package rumur was removed from the
machine, and the run installed it itself (`install_packages: installing
rumur`). The RTL is that of 05e40f7 and the flow that of 5fb0d92; d6d46c8
adds the package step and the CI check of the drawn-fault table to them.

| Run | Result | Time |
|---|---|---:|
| Debian packages | rumur installed by `make results` | |
| synthesis | 33,167 LUT4, 5,066 CCU2C, 34,003 flip-flops, 111 DP16KD, 32 MULT18X18D; netlist byte-identical to that of 5fb0d92 | |
| CI checks (`make ci`) | pins, clocks (9 of 9 broken copies caught), the 29 clock pairs of the committed excerpt, the drawn-fault table (31 rows, 2 of 2 broken copies caught), lint, unit benches and their faults, cell models and pin-level simulation, 16 of 16 CI planted faults | |
| top-level testbench, short frames | 68 cases in both views, 136 of 136 pass | 1,340 s |
| full frames | 6 cases in both views, 12 of 12 pass | 441 s |
| raw capture, full length | 16,777,216 words bit-exact, 1.6000 Gb/s written, 3.106 Gb/s usable | 2,791 s |
| top-level planted faults | 64 of 64 rows caught | |
| drawn planted faults | 31 rows: 26 caught, 5 not caught, each marked equivalent | 5,438 s |
| coverage | 2,877 of 2,906 lines (99.0%), 88.2% of toggles, 148 of 148 runs, every missed line classified | 1,802 s |
| four-state simulation | both views pass, no unknown output after power-on, dumps identical | 1,705 s |
| netlist smoke | `dense_trib_amp` and `tenG_amp_plus20` pass on the synthesized netlist, 102 checkers bound | 146 s |
| model long run | 14 cases, 0 failed | 554 s of compute |
| Murphi | `protocol` 2,469 states and `protocol_3x3x3` 104,633 states pass, 8 of 8 variants caught | |
| unit planted faults | SDRAM controller 20 of 20, model 24 of 24, cells 8 of 8, pin level 5 of 5, trace, elastic FIFO, DPLL and management rows caught | |
| out of context | every unit passes; thinnest `trace_top` `sdram_clk` 133.1 MHz against 133, `mgmt_top` `eth_tx_clk` 183.2 against 167, `sdram_ctrl` 148.4 against 133 | |
| utilization | 43,901 LUT4 and carry halves, 33,749 flip-flops, 111 DP16KD, 32 MULT18X18D by unit class | |
| place and route | seeds 1, 2 and 4 meet every clock and every crossing bound, seed 3 stops at the 90-minute limit (`runs/pnr-seeds.md`) | 33.8, 24.4, 28.1 and 90 min |
| bitstream | seed 1, 1,297,998 bytes | |
| regions | 46,225 LUT, 33,883 FF, 111 EBR, 32 MULT placed (`doc/floorplan.rst`) | |

```
install_packages: installing rumur
--- 136 of 136 runs passed, 0 failed, 1340 s, summary in build/tb/summary-p240.txt
--- 12 of 12 runs passed, 0 failed, 441 s, summary in build/tb/summary-p3808.txt
--- 1 of 1 runs passed, 0 failed, 2792 s, summary in build/tb/summary-raw.txt
--- 148 of 148 runs passed, 1802 s, summary in build/coverage/summary.txt
--- 64 of 64 planted faults caught
--- 2 of 2 views passed, 1705 s
run_drawn: 31 rows in 5438 s, 26 caught, 5 not caught
14 cases, 0 failed, 554 s of compute
protocol_3x3x3     pass        104633    3.57  No error found
results: seeds exit 0, other runs exit 0
regions: 46,225 LUT, 33,883 FF, 111 EBR, 32 MULT placed
```

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|---:|
| `core_clk` | 50 | 63.7 | 64.5 | 66.0 |
| line clocks | 200 | 242.9 to 303.5 | 247.4 to 296.0 | 227.3 to 275.6 |
| `tx_clk` | 100 | 146.5 | 144.3 | 138.5 |
| `sdram_clk_int` | 100 | 116.5 | 124.8 | 116.9 |
| `eth_rxc` | 125 | 147.5 | 167.2 | 145.5 |
| `eth_tx_clk` | 125 | 148.7 | 155.1 | 132.4 |

| Word | Seed 1 | Seed 2 | Seed 4 | Bound |
|---|---:|---:|---:|---:|
| deskew write pointer, spread ns | 1.38 | 1.45 | 1.37 | 5.00 |
| trace command, spread ns | 4.76 | 4.43 | 4.49 | 10.00 |

Each of seeds 1, 2 and 4 reports exactly the 29 clock pairs of the clock
plan, and all 86 Gray pointers and held fields are inside their bounds.
The five rows of the drawn table that are not caught are d011, d019,
d022, d025 and d027, whose notes give the reason each is equivalent. The
run shared the machine with a trial place and route of a later trace
control (`runs/pnr-seeds.md`) from 11:58, so its times are longer than
those of the run of 7040a95 below.

### CI

`.ci/run` on a clean clone of 5de5e03, which adds the two-stage record
select of the trace control to the release, passed with an empty HOME in
15 min 40 s, with one coverage simulation at `nice -n 5` beside it on 15
cores.

```
--- 136 of 136 runs passed, 0 failed, 477 s, summary in build/tb/summary-p240.txt
--- 16 of 16 planted faults caught
real	15m40.465s
```

## Release run of 7040a95

The first run on the new machine, on a clean clone of 7040a95 from 09:48
to 11:32 UTC, exited 2 for one reason: `make model` stopped at `missing
tool: rumur`, because only CI installed Debian packages and the machine
had only its image. Every other run passed, with the same figures as the
release run above, and `make model` passed in the same tree in 44 s once
rumur was installed by hand. Commit d6d46c8 makes `make results` install
the packages of its runs first, and the release run was made again from
it.

## Lost runs of c45af69 and 6721d3f

A release run of c45af69 stopped when the disk filled with the build
folders of earlier runs under the cache folder. A release run of 6721d3f ended when the
machine was shut down. Neither left figures.

## First release run, commit bac96df

`make -k -j10 results` ran on a clean clone of bac96df (RTL of c22f49e)
from 06:48 to 08:50 UTC and exited 2 on the drawn-fault table alone.

| Run | Result |
|---|---|
| top-level testbench, short frames | 136 of 136 runs pass (1611 s) |
| full frames | 12 of 12 pass (438 s) |
| raw capture, full length | passes, 16,777,216 words bit-exact (3487 s) |
| top-level planted faults | 64 of 64 caught |
| coverage | 2,877 of 2,906 lines (99.0%), 88.2% of toggles, 148 of 148 runs, every missed line classified |
| four-state | both views pass, 1573 s |
| Murphi | 2,469 and 104,633 states pass |
| model long run | 14 cases, 0 failed, 523 s of compute |
| netlist smoke | 2 of 2 pass |
| out of context | every unit passes |
| seeds | 1, 2 and 4 meet every clock, as on c22f49e; 3 stops at the limit |
| bitstream | 1,299,386 bytes |
| drawn faults, every row | 31 rows in 5,886 s: 23 caught, 3 not caught and marked equivalent, 5 errors |

The five errors came from one stale row: d018 no longer matched its line
in `mk/fpga.mk`, and its unchanged copy, the baseline of every flow row
with the same checks, failed the same way (`runs/drawn-faults.md`). Commit
c45af69 re-based the row, and `make drawn-table-check` now finds such a
row in CI. The same run showed that the four `block_start` flip-flops
were still one in the netlist (`runs/pnr-seeds.md`, section "Kept
registers"), fixed in 5fb0d92.

## Release run attempt, commit c22f49e

`make -k -j10 results` ran on a clean clone of c22f49e. It builds the
netlist, places and routes the four seeds in a make of their own beside
every other full-size run, and then packs the bitstream and counts the
resources by region. The run was stopped before it finished, so release 1.0
is not made, and this record keeps what finished.

The build folder was empty when the first attempt started on 5ec1249. That
attempt and two more were stopped and restarted with changes to the make
files only: the seeds had waited for job slots behind the recursive CI
runs, so `results` now runs them in a make of their own, and CI runs 16
rows of the top-level planted-fault table instead of all 64. Every
restart emptied the folder except the netlist, whose inputs (RTL, flow
and tool versions, checked by content) did not change between 5ec1249 and
c22f49e. The last attempt started at 04:19 UTC, and the machine was
shared with the clean-clone CI run of the same commit.

### Finished

| Run | Result |
|---|---|
| synthesis | 33,005 LUT4, 4,976 CCU2C, 33,748 flip-flops, 111 DP16KD, 32 MULT18X18D, 646 s |
| pins | 110 ports, 6 of 6 broken LPF copies caught |
| clock constraints | 9 of 9 broken copies caught |
| clock pairs of the committed excerpt | 5 of 5 broken copies caught |
| unit testbenches | every unit bench passes (management 103 of 103, SDRAM model and controller, trace 24 checks in both views, `jc_engine` and `chan_buffer`, line receive, registers, model 22 self-tests) |
| unit planted faults | SDRAM controller 20 of 20, model 24 of 24, and the trace, elastic FIFO and DPLL rows seen caught in the log |
| top-level planted faults, CI rows | 16 of 16 caught |
| top-level planted faults, whole table | 52 of the 64 rows had run, all 52 caught, when the run was stopped |
| top-level testbench, short frames | 68 cases, 136 of 136 runs pass |
| full frames | 6 cases in both views, 12 of 12 pass |
| coverage | 2,877 of 2,906 lines (99.0%), 88.2% of toggles, 148 of 148 runs, every missed line classified |
| out of context | every unit passes, thinnest `trace_top` `sdram_clk` 133.1 MHz against 133 |
| utilization | 43,901 LUT4 and carry halves, 33,746 flip-flops, 111 DP16KD, 32 MULT18X18D by unit class |
| model long run | 14 cases, 0 failed, 755 s of compute |
| Murphi | `protocol` 2,469 states and `protocol_3x3x3` 104,633 states pass, every variant with a rule removed is caught |
| ECP5 cells and pin-level simulation | 72 cell checks, 8 of 8 cell faults and 5 of 5 pin faults caught |
| four-state simulation | timed out at 900 s in the Icarus silicon view under the load of the run; run again alone, see below |

```
--- 136 of 136 runs passed, 0 failed, 1985 s, summary in build/tb/summary-p240.txt
--- 12 of 12 runs passed, 0 failed, 540 s, summary in build/tb/summary-p3808.txt
--- 148 of 148 runs passed, 3476 s, summary in build/coverage/summary.txt
| total | 2877/2906 (99.0%) | 2877/2906 (99.0%) | 57143/64806 (88.2%) | 57189/64806 (88.2%) |
check_pins: PASS, 110 ports, 147 balls, banks 0 at 3.3 V, 1 at 3.3 V, 2 at 2.5 V, 3 at 2.5 V, 6 at 2.5 V, 7 at 2.5 V
protocol           pass          2469    0.14  No error found
protocol_3x3x3     pass        104633    6.37  No error found
14 cases, 0 failed, 755 s of compute
20 of 20 planted faults caught
24 planted, 24 caught, 0 missed
```

### Place and route

The four seeds ran side by side from 04:19. Seeds 1, 2 and 4 met every
clock with no hold violation. Seed 3 stopped at the 90-minute limit with
13,468 arcs unrouted, its batches of 1000 arcs taking 50 to 66 s in the
congested region described in the seed record.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|---:|
| `core_clk` | 50 | 68.8 | 68.1 | 66.2 |
| `line_clk[0]` | 200 | 249.1 | 259.0 | 284.7 |
| `line_clk[1]` | 200 | 299.1 | 271.9 | 297.0 |
| `line_clk[2]` | 200 | 296.7 | 298.2 | 279.6 |
| `line_clk[3]` | 200 | 296.8 | 246.5 | 250.2 |
| `tx_clk` | 100 | 111.1 | 144.0 | 124.3 |
| `sdram_clk_int` | 100 | 110.9 | 105.9 | 118.7 |
| `eth_rxc` | 125 | 150.1 | 162.6 | 155.9 |
| `eth_tx_clk` | 125 | 129.5 | 153.3 | 154.1 |
| run time, min | | 37.2 | 37.2 | 40.1 |

The skew check of the run failed seeds 1, 2 and 4 on one source that its
word table did not match: the flip-flop behind the management reset gate,
whose wire became `core.resets.eth_tx_reset.held` with a bit index when
`reset_sync` was changed. The table was fixed in b0c0468, and
`make pnr-seeds-check` of that commit, run on the routed seeds of the
release run, passed seeds 1, 2 and 4. Each reports the 29 clock pairs of
the clock plan; on each, one or two `core_clk` to line clock pairs end on a
reset synchronizer clear (5.05 ns on seed 1), and every other worst path is
inside its bound.

```
pnr-seeds: seed 1 met timing and every crossing bound
  seed 1: cdc_skew: 86 crossings inside their bounds
pnr-seeds: seed 2 met timing and every crossing bound
  seed 2: cdc_skew: 86 crossings inside their bounds
pnr-seeds: seed 3 FAILED, timing FAILED, skew FAILED
pnr-seeds: seed 4 met timing and every crossing bound
  seed 4: cdc_skew: 86 crossings inside their bounds
```

| Word | Seed 1 | Seed 2 | Seed 4 | Bound |
|---|---:|---:|---:|---:|
| deskew write pointer, spread ns | 1.31 | 1.52 | 1.58 | 5.00 |
| trace command, spread ns | 5.41 | 5.01 | 5.07 | 10.00 |

`make bitstream` of the same commit packed seed 1 (1,299,386 bytes), and
`runs/pnr-final.png` is the placement of seed 1. The region count of
`make regions` ran after it.

### Not finished

When the run was stopped, 52 of the 64 rows of the top-level planted-fault
table had run (all caught), the drawn faults had started row d015 after
their baselines, and the full-length raw capture was running. Those three
have no figure from this commit; their last figures are in
`runs/tb-plant.md`, `runs/drawn-faults.md` and `runs/tb-raw-full.md`.

The four-state run timed out at its limit of 900 s in the Icarus silicon
view while the release run loaded the machine. It ran again alone from
the same commit with `FOURSTATE_TIMEOUT=2400`, after a first attempt in a
fresh folder failed to link the stimulus generator because the model
library was not yet built (the cause of that ordering was not traced). The
silicon view then passed in 968 s and the FPGA view in 1198 s, with no
unknown output after power-on and identical dumps.

```
fpga: PASS sdram dump of seed 12 identical, 40004 cycles
fpga: fpga PASS 1198 s
--- 2 of 2 views passed, 1210 s
```

### CI

`.ci/run` on a clean clone of c22f49e with an empty HOME passed in 24 min
30 s while the release run used the rest of the machine (load 15 to 21 on
15 cores). The top-level cases took 680 s of it on eight jobs, and the
longest cases are `dpll_unlock` (100 s) and `dpll_clamp` (93 s).

```
--- 136 of 136 runs passed, 0 failed, 680 s, summary in build/tb/summary-p240.txt
--- 16 of 16 planted faults caught
real	24m30.130s
```
