# Release-style place and route, four seeds

## Main after the reset mends, commit a34ea27

The release run of a34ea27 (`runs/release-run.md`) placed and routed the
netlist of 192962d, the last change to the RTL, with SHA-256 of
`fpga_top.json` beginning c4ebf269d1e13000. A trial of the same netlist
before the release run gave every seed the same figures. All four seeds met
every clock with no hold violation and every crossing bound.
`runs/pnr-final.png` is seed 1 of this run.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 63.4 | 62.0 | 67.3 | 60.4 |
| `line_clk[0]` | 200 | 298.9 | 286.9 | 288.8 | 301.7 |
| `line_clk[1]` | 200 | 304.8 | 302.6 | 298.1 | 309.3 |
| `line_clk[2]` | 200 | 246.9 | 309.0 | 279.8 | 280.7 |
| `line_clk[3]` | 200 | 304.4 | 301.9 | 298.7 | 266.6 |
| `tx_clk` | 100 | 137.9 | 140.8 | 139.1 | 161.1 |
| `sdram_clk_int` | 100 | 108.8 | 100.1 | 112.4 | 107.0 |
| `eth_rxc` | 125 | 145.6 | 139.0 | 149.5 | 135.8 |
| `eth_tx_clk` | 125 | 146.2 | 144.6 | 139.1 | 148.3 |
| run time (min) | | 13.7 | 12.5 | 13.0 | 12.4 |

Seed 2 meets `sdram_clk_int` by 0.14 MHz on the command logic of the SDRAM
controller:

```
Info:   clk-to-q  0.40  0.40 Source core.memory.issue_read_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  9.99 Source core.memory.next_bank_..._TRELLIS_FF_Q_1.DI
Info: 2.91 ns logic, 7.07 ns routing
```

The netlists of 8724faf and 5d64cdc before it each missed `line_clk[0]` on
one seed, where the placer put a deskew block RAM at the far side of the
device (`runs/reset-check.md`).

## Release 1.0, commit d6d46c8

The release run (`runs/release-run.md`) placed and routed the netlist of
d6d46c8, in which synthesis keeps the four per-port `block_start`
flip-flops apart (section "Kept registers" below). The netlist is
byte-identical to that of 5fb0d92 (SHA-256 of `fpga_top.json` begins
1d7e593f44ec61c7), since no input of synthesis changed in between, and
nextpnr gave every seed the same figures as the trial of that netlist.
Seeds 1, 2 and 4 met every clock with no hold violation and every crossing
bound. Seed 3 stopped at the 90-minute limit with 185,706 of its 201,643
arcs still in the router's queue after 4,156 s of routing, against 13,468
left on the netlist of c22f49e. `runs/pnr-final.png` is seed 1 of this
run.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|---:|
| `core_clk` | 50 | 63.7 | 64.5 | 66.0 |
| `line_clk[0]` | 200 | 273.9 | 254.3 | 262.8 |
| `line_clk[1]` | 200 | 264.1 | 271.2 | 275.6 |
| `line_clk[2]` | 200 | 303.5 | 296.0 | 259.8 |
| `line_clk[3]` | 200 | 242.9 | 247.4 | 227.3 |
| `tx_clk` | 100 | 146.5 | 144.3 | 138.5 |
| `sdram_clk_int` | 100 | 116.5 | 124.8 | 116.9 |
| `eth_rxc` | 125 | 147.5 | 167.2 | 145.5 |
| `eth_tx_clk` | 125 | 148.7 | 155.1 | 132.4 |
| run time, min | | 33.8 | 24.4 | 28.1 |

The seeds ran side by side with the other runs of `make results` at
`nice -n 10` on 15 cores. The thinnest margin is `eth_tx_clk` on seed 4,
132.4 MHz against 125 (5.9%), then `line_clk[3]` on seed 4, 227.3 against
200. Seed 1, from its log:

```
Info: 	              DP16KD:     111/    208    53%
Info: 	          MULT18X18D:      32/    156    20%
Info: 	          TRELLIS_FF:   33883/  83640    40%
Info: 	        TRELLIS_COMB:   46225/  83640    55%
Info: Routing complete.
Info: Router1 time 1288.73s
Info: Max frequency for clock             '$glbnet$sdram_clk_int': 116.46 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$line_clk[3]$TRELLIS_IO_IN': 242.90 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 63.68 MHz (PASS at 50.00 MHz)
```

`make pnr-seeds-check` found every crossing inside its bound on seeds 1, 2
and 4, each with the 29 clock pairs of the clock plan:

```
pnr-seeds: seed 1 met timing and every crossing bound
  seed 1: cdc_skew: 86 crossings inside their bounds
pnr-seeds: seed 2 met timing and every crossing bound
  seed 2: cdc_skew: 86 crossings inside their bounds
pnr-seeds: seed 3 FAILED, timing FAILED, skew FAILED, see build/fpga/seed3/summary.md and skew.md
pnr-seeds: seed 4 met timing and every crossing bound
  seed 4: cdc_skew: 86 crossings inside their bounds
```

## Two-stage record select, commit c1d774f

The trace control of c1d774f copies the granted slot into one register
per kind (ODTU12, OPU1, sample, state change) in the grant cycle and forms
the record from those four registers a cycle later, and it counts the
lost records of each kind before the register and adds the four counts
after it. Grants stay four cycles apart and a record leaves one cycle
later than before. The netlist has 33,155 LUT4, 5,091 CCU2C and 34,121
flip-flops against 33,167, 5,066 and 34,003 for d6d46c8. Seeds 3 and 1
ran side by side with the flags of `make pnr-seeds`, beside the release
run of d6d46c8 (load 15 to 23 on 15 cores).

| Clock (MHz) | Target | Seed 1 | Seed 3 |
|---|---:|---:|---:|
| `core_clk` | 50 | 64.2 | 65.6 |
| `line_clk[0]` | 200 | 288.9 | 299.2 |
| `line_clk[1]` | 200 | 304.6 | 294.7 |
| `line_clk[2]` | 200 | 294.7 | 285.4 |
| `line_clk[3]` | 200 | 218.0 | 255.3 |
| `tx_clk` | 100 | 141.6 | 156.6 |
| `sdram_clk_int` | 100 | 115.0 | 107.0 |
| `eth_rxc` | 125 | 131.1 | 150.2 |
| `eth_tx_clk` | 125 | 151.5 | 157.5 |
| run time, min | | 62.1 | 20.2 |

Both seeds met every clock with no hold violation, and the skew check
found all 86 crossings inside their bounds. Seed 3 routed in 465 s with
no batch of 1000 arcs above 9 s. Seed 1 fell to 56,091 arcs at 809 s,
stayed near 56,300 for about 1,330 s in batches of 93 to 322 s, and then
cleared at 2,875 s. The densest blocks hold 7,054 (seed 3) and 7,221 (seed
1) pips against 8,081 on seed 2 of c22f49e, and the trace unit's share of
the ten densest fell from 48% to 38 and 40%. The largest trace nets there
are now the first-stage selections, beside the core reset net and the
state change detection. The change reduces the congestion and does not
remove it. Seeds 2 and 4 of this netlist and the other runs of `make
results` have not run on it.

On the branch of the change, lint, the trace unit tests (24 checks in
both views, 37 smoke checks, 15 of 15 smoke faults, the 7 rows of the
trace plant table in `trace_ctrl`), the management unit test, the 11
top-level trace, raw and SDRAM cases in both views and `make ci` on a
clean clone passed. `make coverage` of the branch passed 148 of 148 runs
with 2,901 of 2,930 lines (99.0%) and every missed line classified, and
the three rows of the top-level plant table in `trace_ctrl` were caught. The row `event_level_lost` of the top-level plant
table edited a line that the change removed, so it now clears the same
OPU1 level bit in the first stage, where `trace_events_dense` catches it:

```
CAUGHT  event_level_lost by trace_events_dense: justification record 63 of the trace: 1000002b 01100011 00000000 0000643b, the harness saw channel 0, 00000000 81100011 00000000 0000643b
```

## Kept registers, commit 5fb0d92

The worst `tx_clk` path of seed 1 of bac96df (9.00 ns of 10) ran from one
`block_start` flip-flop at (101,76) over 5.54 ns of routing to the lane
transmitters of port 0 at (27,23), because the netlist still held one
flip-flop for the four ports. `read_slang` gives a register with an
asynchronous reset as `$aldff`, which the keep selection of 977bec6 did not
match. With every flip-flop type matched, the netlist holds four
`block_start` flip-flops, and `flow/synth_check.py` now fails when a kept
wire shares its net with another kept wire, is a constant or is not driven
by a flip-flop; on the netlist of bac96df it fails on the three merged
wires. The four seeds of the new netlist, run beside the release run of
bac96df, gave the figures of the table above: `tx_clk` rose from 111.1,
144.0 and 124.3 MHz to 146.5, 144.3 and 138.5 MHz on seeds 1, 2 and 4, and
the worst `tx_clk` path of seed 1 is now the transmit reset net (6.83 ns).
The release run routed the same netlist again with the same results.

## Release run of bac96df

The first release run (bac96df, RTL of c22f49e) routed seeds 1, 2 and 4 to
the same figures as the run of c22f49e below, and seed 3 stopped at the
limit again, its arc counts equal to those of the earlier run. It failed on
the drawn-fault table (`runs/release-run.md`), not on place and route.

## Release run attempt, commit c22f49e

With the reset, `block_start` and bridge read-enable fixes, seeds 1, 2 and
4 met every clock with no hold violation (line clocks 246.5 to 299.1 MHz,
`core_clk` 66.2 to 68.8, `tx_clk` 111.1 to 144.0, `sdram_clk_int` 105.9 to
118.7) and, with the crossing table of b0c0468, every crossing bound. Seed 3
stopped at the 90-minute limit with 13,468 arcs unrouted in the congested
region described below. The figures and the skew results are in
`runs/release-run.md`; `runs/pnr-final.png` is seed 1 of this run.


`make pnr-seeds` places and routes the whole design on seeds 1 to 4 side by
side, with the static placer and without `--timing-allow-fail`, and fails
unless the committed seed and at least one other seed meet every clock and
every crossing bound. Each seed run stops after 90 minutes.

```
make pnr-seeds
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json fpga_top.json --lpf fpga/otn.lpf \
  --placer static --seed N --report report.json --textcfg otn.config
```

## Congestion of seed 3, trials on the netlist of c22f49e

Three runs on the synthesized netlist of c22f49e (the RTL of the release
commit) looked for a way to route seed 3, each in a build folder of its
own and with the flags of `make pnr-seeds` apart from the one named.

**`--router router2`, four seeds.** Router2 routed every seed, in 345 to
375 s of routing and 18 to 25 min in all, but no seed met every clock,
where the default router meets them on seeds 1, 2 and 4 of the same
placement. The default router stays.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 55.2 | 57.3 | 57.9 | 59.1 |
| `line_clk[0]` | 200 | 209.0 | 234.0 | 228.3 | 234.9 |
| `line_clk[1]` | 200 | 245.4 | **197.8** | 255.7 | 243.8 |
| `line_clk[2]` | 200 | 214.9 | 253.7 | 219.1 | **189.7** |
| `line_clk[3]` | 200 | 242.9 | 210.1 | **158.4** | **191.6** |
| `tx_clk` | 100 | 110.4 | 112.5 | **97.8** | **78.7** |
| `sdram_clk_int` | 100 | **99.8** | **98.8** | 102.6 | **92.8** |
| `eth_rxc` | 125 | 145.0 | 146.4 | 164.2 | 152.1 |
| `eth_tx_clk` | 125 | **121.2** | 135.7 | 132.2 | **111.5** |
| run time, min | | 19.3 | 24.7 | 23.8 | 18.4 |

**A placement region for the trace control.** A pre-place script put every
cell of the trace control and its event FIFO (7,117 cells before packing)
into columns 40 to 92, rows 24 to 44, away from the dense blocks and under
the trace store. On seeds 1 and 3 the static placer's spreading did not
converge (overlap of LUTs still 29% after 466 iterations) and both runs
stayed in strict legalisation for more than 20 minutes, so they were
stopped. The box holds about twice the logic tiles the cells need; a
larger box was not tried.

**The default router without the time limit.** Seed 3 of the default flow ran again with a
time limit of 150 minutes beside the release run of bac96df, whose seed 3
has the same placement and followed the same arc counts. The unrouted
arcs fell to 9,140 after 1,200 s of routing and then rose again: 13,571
at 1,512 s, 13,886 at 2,097 s and 14,330 at 3,489 s, with batches of 1000
arcs taking 50 to 217 s while the router ripped up and rerouted the same
nets. It was stopped after 76 minutes in all, since the count was no longer
falling; whether a much longer run would converge is not known.

The routed design of seed 3 from the router2 run, whose placement is that
of the default flow, and seed 2 of the release run of c22f49e were read
with `flow/congestion.py` (`make congestion`), which counts the pips of
every net per block of 8 by 8 tiles and attributes the pips in the densest
10 of the 191 blocks (5%) to the unit that drives each net. The unit of a
cell is taken from its name, and Yosys names a LUT after one of its input
nets, so some logic of the trace control that compares channel states
counts under the channels.

| Share of the pips in the dense blocks | Seed 2, release run | Seed 3, router2 |
|---|---:|---:|
| trace unit to trace unit | 48.4% | 48.8% |
| channel to channel | 9.4% | 11.9% |
| line receive to line receive | 10.9% | 9.4% |
| reset synchronizers to the trace unit | 8.3% | 6.9% |
| channel to the trace unit | 4.7% | 4.2% |
| management to the trace unit | 3.4% | 3.1% |

| Net in the dense blocks, seed 2 of the release run | Pips | Largest fanout |
|---|---:|---:|
| `trace.control.detail` (record multiplexer) | 8,872 | 75 |
| LUTs named after `g_chan[].state_last` (state change detection) | 7,493 | 275 |
| `trace.control.time_low` (record multiplexer) | 5,813 | 22 |
| `resets.core_reset.held` (core reset) | 5,504 | 14,256 |
| `trace.control.loss` (64-input loss count) | 4,211 | 33 |
| `trace.control.frame_low` (record multiplexer) | 2,801 | 22 |
| `management.bridge.reg_write` | 2,592 | 76 |

The dense blocks are the trace control's own logic: the AND-OR
multiplexer that selects one of 64 record slots into 82 bits, the count of
lost records over 64 inputs, and the state change detection of the
sixteen channels, together with the core reset net of 14,256 loads
passing through. The event wires from the channels are under 5% of the
pips there. A trace control that selects the record in two registered
stages of 16 slots and counts losses per group would take most of that
wiring out of one place; it changes the cycle in which a record is taken
and is not made in this release.

## Runs of this closure, commits 646263b and 49b7754

Two causes set the line clocks, and both were reset nets. Commit 646263b
took the synchronized write-side reset out of the deskew FIFO's write
enable (`wr_room` is already cleared by that reset), which removed the
shared flip-flop that drove four block RAM enables. Its four seeds then
missed `line_clk[3]` on seeds 1 and 4 by a second path of the same kind.
Yosys maps an active-low asynchronous reset onto the active-high LSR of
`TRELLIS_FF` through an inverter LUT, and the one LUT of `rx_rst_n[3]`
also fed the core-side status synchronizer, so the placer put it 40 rows
away from the lanes:

```
seed 1  line_clk[3]  5.88 ns  resets.g_rx_reset[3].rx_reset.stages -> g_rx_reset_status[3].rx_reset_seen.d (LUT, 36,78) -> g_lane[3].receive.step.LSR (19,50)
seed 4  line_clk[3]  5.29 ns  same net, LUT at (30,38), load at (39,92)
```

Commit 49b7754 makes `reset_sync` hold the reset active high, so its last
stage drives every LSR directly and no inverter stands between, and the
status synchronizer now takes `rx_rst_n` itself (f8616a4). On 49b7754 the
line clocks reached 218 to 312 MHz on three seeds.

| Clock (MHz) | Target | 646263b s1 | s2 | s3 | s4 | 49b7754 s1 | s3 | s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 64.0 | 64.7 | 61.9 | 55.5 | 59.4 | 57.7 | 65.5 |
| `line_clk[0]` | 200 | 260.0 | 263.2 | 237.1 | 285.6 | 299.0 | 284.5 | 239.1 |
| `line_clk[1]` | 200 | 246.4 | 232.9 | 255.7 | 250.5 | 308.9 | 286.3 | 283.9 |
| `line_clk[2]` | 200 | 242.8 | 219.0 | 222.3 | 237.3 | 280.0 | 271.2 | 311.6 |
| `line_clk[3]` | 200 | **170.2** | 224.3 | 216.1 | **188.9** | 243.9 | 287.1 | 218.4 |
| `tx_clk` | 100 | 126.7 | 148.7 | 121.3 | 118.9 | 130.7 | 111.5 | 109.5 |
| `sdram_clk_int` | 100 | 125.4 | 124.0 | 128.1 | 122.7 | 109.7 | 113.8 | 120.3 |
| `eth_rxc` | 125 | 144.3 | 133.8 | 162.9 | 159.3 | 149.5 | 157.8 | 150.5 |
| `eth_tx_clk` | 125 | 136.0 | 156.7 | 152.0 | 163.2 | 151.1 | 149.1 | 150.4 |
| run time, min | | 36.6 | 71.8 | 45.0 | 39.9 | 53.4 | 42.1 | 47.0 |

Seed 2 of 49b7754: `core_clk` 65.1, line clocks 237.3 to 309.6, `tx_clk` 140.3, `sdram_clk_int` 110.8, `eth_rxc` 157.9, `eth_tx_clk` 157.2 MHz, 82.6 min.

The runs shared the machine with simulation jobs (load 14 to 34 on 15
cores), so the run times are long. On 646263b seed 2 met every clock but
spent 52 min in the router, whose batches of 1000 arcs slowed from 2 s to
62 s. On 49b7754 seed 2
met every clock (`line_clk` 237.3 to 309.6, `core_clk` 65.1, `tx_clk`
140.3, `sdram_clk_int` 110.8 MHz) but needed 68.8 min in the router and
82.6 min in all, close to the 90-minute limit of a seed run; the batches
slowed to 179 s per 1000 arcs with 35,000 arcs left and then cleared.

The congested region was read from the routed design of seed 2 of 646263b,
as pips per 8 by 8 tiles. The densest blocks, 8,000 to 8,500 pips against
about 5,500 elsewhere, lie at columns 32 to 55 and rows 40 to 56, left of
the device centre between the line ports and the channels. Of the about
3,800 LUTs and flip-flops placed there, 2,694 belong to the trace unit, whose
event capture gathers the decisions, fills and DPLL words of all sixteen
channels, and 331 to the register block; the rest are channel logic. This
record first took the event inputs of the trace unit for the cause; the
count of pips per net below shows that they are not. A trial of `--router router2` on seed 2 of
977bec6 had cut the overused wires from 32,886 to 2,396 in seven
iterations after about 20 minutes when it was stopped by mistake together
with another run, so no result of it is recorded.


With the line clocks clear, the next limits were two `tx_clk` paths on
seeds 3 and 4 of 49b7754. Synthesis had merged the four per-port
`block_start` registers into one flip-flop, which drove all sixteen lane
transmitters from (102,84), 6.4 ns of routing, because a `keep` attribute
on a wire does not reach its flip-flop. `flow/synth.tcl` was changed in
977bec6 to set `keep` on the driver of every kept wire, but it matched only
`$dff`, `$adff`, `$dffe` and `$adffe`, and `read_slang` gives a register
with an asynchronous reset as `$aldff`, so the four registers stayed one
flip-flop until 5fb0d92 (section "Kept registers" below). The other path ran
from the read pointer of a lane bridge through the subtractor of its fill
to the block RAM read enable; `cdc_fifo` now gives `rd_avail` from an
equality of the pointers. Both changes are in 977bec6.

On seed 1 of 49b7754 the crossing check failed three `core_clk` to line
clock pairs, 5.05 to 5.90 ns against 5 ns. Each worst path ended on the
clear of a deskew FIFO's write-side reset synchronizer, an arc that is
asynchronous by design, since the release is synchronized behind it. The
report now names such a pair a reset synchronizer clear and gives it no
bound (clock plan, section "Bounds in the routed design"), and a copy of the
report with that endpoint moved to a data pin still fails.

## Final run, commit f961015 (RTL of a033bce)

Commit a033bce drives the SDRAM CKE register in every cycle. In 0198fe1
synthesis had turned that register into an undefined constant, and the
ODDRX1F of the `sdram_cke` pin took `x` on both data inputs; it now takes
constant 1. The four seeds ran again from a clean copy of f961015, whose RTL
is that of a033bce. Seeds 1 and 4 meet every clock with no hold violation
and every crossing inside its bound (worst `tx_clk` to `core_clk`, 5.34 to
5.62 ns against 10 ns, 29 pairs). Seeds 2 and 3 each miss one line clock.
Seed 1, the committed seed again (`FPGA_SEED` in `mk/fpga.mk`), routed this
netlist in 23 min, and `make bitstream` packed it.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 68.6 | 66.8 | 65.9 | 67.6 |
| `line_clk[0]` | 200 | 279.4 | **165.1** | 266.5 | 256.3 |
| `line_clk[1]` | 200 | 261.4 | 267.2 | 256.6 | 228.4 |
| `line_clk[2]` | 200 | 218.4 | 230.0 | 232.9 | 218.4 |
| `line_clk[3]` | 200 | 219.0 | 207.9 | **195.1** | 212.8 |
| `tx_clk` | 100 | 143.2 | 118.0 | 134.6 | 124.1 |
| `sdram_clk_int` | 100 | 115.4 | 115.9 | 129.5 | 126.8 |
| `eth_rxc` | 125 | 158.9 | 152.3 | 158.2 | 153.9 |
| `eth_tx_clk` | 125 | 147.5 | 142.3 | 151.5 | 152.9 |
| run time, min | | 23.0 | 25.4 | 18.8 | 20.1 |

Both misses are one path of one cell. In the deskew FIFO of a port the four
lanes' write-side reset synchronizers see the same inputs, and synthesis
merges them into one flip-flop that then drives the write enables of four
block RAMs far apart:

```
seed 2  line_clk[0]  6.06 ns  ...[0].receive.g_lane[3].deskew.wr_reset.stages -> core.g_port[0].receive.g_lane[0].deskew.memory.storage.0.0
seed 3  line_clk[3]  5.13 ns  ...[3].receive.g_lane[3].deskew.wr_reset.stages -> core.g_port[3].receive.g_lane[0].deskew.memory.storage.0.0
```

Keeping the synchronizers apart (a `keep_hierarchy` attribute on
`reset_sync`, or one more register stage per lane in front of the write
enable) would remove the shared net. It was not tried in this run.
`placement.png` of seed 1 is committed as `runs/pnr-final.png`: red line
receive, orange overhead, green demap, blue buffers and DPLLs, purple lane
transmit, grey registers, pink trace, teal SDRAM controller, brown
management.

## Earlier run with the trace, SDRAM and management units, commit 0198fe1

The design now holds the three new units, the SDRAM and RGMII I/O and a
third PLL. The four seeds ran side by side from a clean copy of 0198fe1 on
a machine shared with simulation jobs, so the run times are longer than a
quiet machine gives. Seeds 2, 3 and 4 met every clock with no hold
violation and every crossing inside its bound (worst `tx_clk` to
`core_clk`, 5.13 to 6.53 ns against 10 ns, 29 crossing pairs checked).

Seed 1 did not finish routing. After 1975 s in the router 108,417 of
200,927 arcs were still unrouted and each batch of 1000 arcs took 150 s
against 1 s at the start, so the run was stopped. The other three seeds
routed the same netlist in 10 to 11 minutes of routing. The cause was not
traced. Seed 2 was made the committed seed for that commit, and a seed run now stops after 90 minutes so that a
router that does not converge fails the target instead of holding it.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | not routed | 62.6 | 62.6 | 67.7 |
| `line_clk[0]` | 200 | | 277.3 | 237.4 | 278.9 |
| `line_clk[1]` | 200 | | 292.6 | 220.9 | 251.1 |
| `line_clk[2]` | 200 | | 223.1 | 235.1 | 217.1 |
| `line_clk[3]` | 200 | | 210.0 | 205.2 | 202.0 |
| `tx_clk` | 100 | | 130.9 | 125.6 | 106.5 |
| `sdram_clk_int` | 100 | | 120.5 | 118.3 | 120.1 |
| `eth_rxc` | 125 | | 170.9 | 157.7 | 150.1 |
| `eth_tx_clk` | 125 | | 148.7 | 159.4 | 157.2 |
| run time, min | | stopped at 46.9 | 23.1 | 21.5 | 27.2 |

`sdram_clk_shifted` and `eth_txc_clk` drive only the ODDRX1F cells of the
SDRAM clock and TXC pins, with constant data, so they have no paths.

Utilization of seed 2: 46,024 LUT4 and carry halves (55.0%), 33,833
flip-flops (40.5%), 111 DP16KD, 32 MULT18X18D, 110 I/O, 3 PLLs. The
per-class figures are in `runs/utilization.md`.

The first exploratory run of the new units (seed 1, `--timing-allow-fail`,
on a working tree before 0198fe1) missed `eth_tx_clk` at 122.3 MHz on a
carry chain in the management engine. The engine was pipelined in 0198fe1.
`line_clk[3]` of seed 4 keeps only 1.0% and `tx_clk` 6.5%.

## Earlier run without the new units, commit 6cc2afc

The RTL of 310ea3a changed only how some expressions are written, for
Icarus. The same command passed again on every seed, with no hold
violation and every crossing inside its bound (worst 3.67 ns), and
`make bitstream` packed seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 70.3 | 70.5 | 68.2 | 73.8 |
| `line_clk[0]` | 200 | 264.1 | 302.5 | 260.0 | 285.0 |
| `line_clk[1]` | 200 | 282.6 | 299.6 | 281.3 | 266.9 |
| `line_clk[2]` | 200 | 298.0 | 289.9 | 262.5 | 282.2 |
| `line_clk[3]` | 200 | 228.3 | 253.4 | 236.4 | 238.9 |
| `tx_clk` | 100 | 145.6 | 143.6 | 148.0 | 134.4 |
| run time, min | | 10.8 | 9.7 | 10.6 | 10.9 |

Utilization is 35,254 LUT4 and carry halves and 23,968 flip-flops, with
the same block RAM, multiplier and I/O counts as below.

## Run on commit a02792c

Every seed meets every clock, with no hold violation, so the target passes.
`make bitstream` packs seed 1 (1.07 MB compressed).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 76.3 | 69.0 | 74.3 | 73.1 |
| `line_clk[0]` | 200 | 281.1 | 289.0 | 253.2 | 285.5 |
| `line_clk[1]` | 200 | 277.2 | 255.1 | 251.6 | 285.3 |
| `line_clk[2]` | 200 | 279.7 | 270.9 | 267.9 | 281.0 |
| `line_clk[3]` | 200 | 240.8 | 224.2 | 270.9 | 261.8 |
| `tx_clk` | 100 | 137.0 | 122.5 | 136.2 | 141.7 |
| run time, min | | 11.9 | 10.5 | 10.0 | 10.5 |

Utilization is 35,253 LUT4 and carry halves (42.1%), 23,968 flip-flops
(28.7%), 101 DP16KD, 32 MULT18X18D and 110 I/O.

The worst margin is `line_clk[3]` on seed 2 at 12%. The 200 MHz `tx_eclk`
drives only the ODDRX2F gearboxes and has no register path of its own.

## Runs before it

| Clock (MHz) | Target | f81c667 seed 1 | 3ab057b seed 1 | 3ab057b seed 4 | a02792c seed 1 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 72.0 | 71.2 | 70.6 | 76.3 |
| `line_clk[3]` | 200 | 218.1 | 232.1 | 241.4 | 240.8 |
| `tx_clk` | 100 | **98.7** | 112.9 | **87.3** | 137.0 |

On f81c667 the committed seed missed `tx_clk` by 1.3%. The worst path was
the joint 10G take decision of a port's four lanes, which combined the
synchronized mode bit and the eligibility of all four bridges in one cycle
into every lane's take register, across the device and back.

```
Info:   clk-to-q  0.40  0.40 Source core.g_port[1].transmit.mode_sync.stages_...
Info:    routing  1.89  9.66 Net core.g_port[1].transmit.g_lane[1].transmit.take_LUT4_C_D[1] (14,21) -> (52,20)
Info:      setup  0.00 10.13 Source core.g_port[1].transmit.g_lane[1].transmit.take_LUT4_C_Z_TRELLIS_FF_CE.CE
Info: 1.65 ns logic, 8.48 ns routing
```

`port_tx` now registers the joint decision. A lane reads its bridge only at a
block start, nine cycles apart, and the write side can only raise the fill,
so the older flag can delay a take by one block but never let a bridge be
read below half.

On 3ab057b seeds 1 to 3 passed, but seed 4 missed `tx_clk` on the decoded
block start, which ran from the block counter to the take logic of every
lane.

```
Info:   clk-to-q  0.40  0.40 Source core.g_port[0].transmit.g_lane[0].transmit.block_start_LUT4_Z_D_TRELLIS_FF_Q_3.Q
Info:    routing  4.31  7.70 Net core.block_start (94,47) -> (25,21)
Info:      setup  0.00 11.46 Source core.g_port[0].transmit.g_lane[0].transmit.tx_nibble_TRELLIS_FF_Q_DI_LUT4_Z_1_B_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 10.34 ns routing
```

`otn_core` now registers the block start once per port from the counter's
last count, so every lane still starts its blocks in the same cycle.

## Clock crossings

`flow/report.py` fails a seed when the worst path that nextpnr reports
between two clocks is longer than the period of the faster one. On
a02792c every crossing is inside its bound (ns):

| Pair | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` to ECLKSYNCB stop | 20.0 | 0.81 | 1.43 | 1.28 | 1.11 |
| `core_clk` to line clocks, worst | 5.0 | 3.35 | 2.50 | 3.06 | 3.54 |
| line clocks to `core_clk`, worst | 5.0 | 2.02 | 2.11 | 2.25 | 2.34 |
| `core_clk` to `tx_clk` | 10.0 | 2.87 | 2.78 | 2.91 | 3.38 |
| `tx_clk` to `core_clk` | 10.0 | 3.83 | 3.68 | 4.05 | 3.73 |

## Not checked

- The line capture window and the client lane skew at the pins remain
  budgets from assumed figures.
- The bitstream has not been loaded on a board.
