# Utilization per unit class

## Main after the reset mends, commit 192962d

`make utilization` on the RTL of 192962d (run on the tree of a34ea27,
whose unit table charges the new `reset_fanout` to the module that holds
it; the release run of 5d64cdc had stopped at that module).

| Resource | Flat | Hierarchy kept | Release 1.0 | Change |
|---|---:|---:|---:|---:|
| LUT4 and carry halves | 46,471 | 47,275 | 43,901 | +7.7% |
| flip-flops | 36,000 | 35,570 | 33,749 | +5.4% |
| DP16KD | 113 | 113 | 111 | |
| MULT18X18D | 32 | 32 | 32 | |

Against 5d4e563 the mends of DR31 to DR33 and the timing changes add 689
LUT4 and carry halves and 298 flip-flops: the reset copies of the core and
line-receive resets, the `reset_join` stages, the held command fields, the
flags of the trace store and the registers of the Gray conversion. The
trace unit class is 5,802 LUT and the management class 3,389.

## Frame-slip and justification-history change

`make utilization` on commit 5d4e563, which holds `chan_history`, the slip
references of the ODU1 and ODU2 framers, trigger sources 6 and 7 and the
10G mapping restart, with the third area attempt of `runs/hist-area.md`
(26 min on a loaded machine, every broken copy caught).

| Resource | Release 1.0 (d6d46c8) | 5d4e563 | Growth | Limit (5%) |
|---|---:|---:|---:|---:|
| LUT4 and carry halves | 43,901 | 46,586 | +6.1% | 46,096 |
| flip-flops | 33,749 | 35,272 | +4.5% | 35,436 |
| DP16KD | 111 | 113 | +2 | 116 |
| MULT18X18D | 32 | 32 | 0 | 32 |

The flat run of the same sources gives 46,072 LUT4 and carry halves and
35,670 flip-flops. The LUT figure misses the limit of the requirements by
490, after three attempts (`runs/hist-area.md`), and stays open.

| Module | 83a283a LUT / FF | 5d4e563 LUT / FF |
|---|---:|---:|
| `chan_history` | (new) | 1,821 / 761 |
| `chan_demap`, 16 | 2,880 / 2,512 | 3,536 / 2,992 |
| `port_align`, 4 | 2,287 / 1,284 | 2,375 / 1,404 |
| `otn_core` | 432 / 175 | 486 / 211 |
| `trace_ctrl` | 3,908 / 3,929 | 3,916 / 3,933 |

The first column of the module table is that of the run on
83a283a, whose RTL differs from release 1.0 only in the two-stage record
select of the trace control (43,981 LUT4 and carry halves, 33,867
flip-flops in all).

## Release 1.0

`make utilization` in the release run of d6d46c8 (`runs/release-run.md`) gave
43,901 LUT4 and carry halves, 33,749 flip-flops, 111 DP16KD and 32
MULT18X18D, the figures of c22f49e, and caught its five broken copies.

The whole design is synthesized twice from one copy of the sources, once
flat as in `make synth` and once with `-noflatten` added, both for
`fpga_top` in the FPGA view with `-nowidelut` and 3808 payload columns.
`flow/utilization.py` multiplies the cells of every module of the second
run by its instance count and charges them to the unit classes of the
requirements through a fixed table. The memory, reset and synchronizer
wrappers and `jc_engine` are charged to the unit that holds them. LUT
counts LUT4 and carry halves (a CCU2C counts twice). The estimates are
shown beside the figures for the record and are not targets.

```
make utilization
```

The target fails when a module is missing from the table, a unit of the
table is missing from the design, a cell type is unknown, the instance walk
disagrees with the totals that Yosys sums, or the two runs differ by more
than 5% in LUT or FF or at all in DP16KD or MULT18X18D. It then checks five
broken copies of the statistics, each of which must fail with its own
message.

```
utilization: fault 1 caught: modules not in the unit table: port_shuffle
utilization: fault 2 caught: cell type MULT9X9D is not known to the utilization table
utilization: fault 3 caught: instance walk gives {'LUT': 44435, ...}, yosys sums {'LUT': 43529, ...}
utilization: fault 4 caught: modules of the unit table not in the design: sdram_ctrl
utilization: fault 5 caught: FF differs from the flat run by more than 5.0%: 33661 against 339150
```

## Run on commit 6fd3deb

The sources were commit 6fd3deb with an uncommitted change in
`rst_ctrl.sv` (sources digest 246e05c7). Yosys 0.69. The two syntheses
took 6.5 min side by side.

| Unit class | Count | LUT est. | LUT | FF | DP16KD est. | DP16KD | MULT est. | MULT |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Lane deskew and frame aligner | 4 | 6,000 | 6,717 | 7,348 | 16 | 16 | 0 | 0 |
| Overhead extractor, tributary demux | 4 | 8,800 | 2,236 | 1,816 | 8 | 4 | 0 | 0 |
| Justification vote, AMP/BMP demapper, stuff counters | 16 | 11,200 | 2,880 | 2,512 | 0 | 0 | 0 | 0 |
| Elastic FIFO and DPLL | 16 | 12,800 | 14,496 | 6,000 | 64 | 64 | 80 | 32 |
| Client lane pacer, striping, bridge | 16 | 4,000 | 4,356 | 4,944 | 16 | 16 | 0 | 0 |
| Trace trigger and capture | 1 | 3,000 | 5,357 | 5,594 | 8 | 5 | 0 | 0 |
| SDRAM controller | 1 | 1,500 | 378 | 289 | 4 | 0 | 0 | 0 |
| Ethernet management and register bridge | 1 | 2,500 | 3,472 | 3,736 | 6 | 5 | 0 | 0 |
| Performance counters, alarms, registers | 1 | 2,000 | 2,744 | 881 | 2 | 1 | 0 | 0 |
| Top level, resets, clock monitors, I/O cells | | | 893 | 541 | | 0 | | 0 |
| Total | | 51,800 | 43,529 | 33,661 | 124 | 111 | 80 | 32 |

The largest units in the same run:

```
| `dpll`        | 16 | 9,744 | 3,920 | 0 | 32 |
| `chan_buffer` | 16 | 4,752 | 2,080 | 64 | 0 |
| `trace_ctrl`  |  1 | 3,825 | 3,811 | 0 | 0 |
| `lane_rx`     | 16 | 2,752 | 3,824 | 0 | 0 |
| `core_regs`   |  1 | 2,744 |   881 | 1 | 0 |
| `mgmt_engine` |  1 | 1,760 | 1,561 | 0 | 0 |
```

## Where the figures differ from the estimates

The design uses 16% fewer LUTs than estimated, but the classes do not
move together. The overhead extractor and the channel demapper are a
quarter of their estimates. In tributary mode byte lane t of every word
belongs to slot t, so `port_oh` needs no slot multiplexer and steers only
the NJO byte by multiframe phase. Each channel receives at most one byte
per core cycle, so `chan_demap` with its framer, `jc_engine` and packer is
one byte wide (180 LUTs). The elastic FIFO and DPLL class is 13% above its
estimate although it uses 32 multipliers instead of 80. The loop filter
needs only the products kp·e and ki·e (17 by 13 bits), one MULT18X18D
each, while the saturating integrator, the clamped three-input sum, the
holdover average and the integrator preset are 32 to 35 bits wide and sit
in carry chains, 609 LUTs per `dpll`.

The trace unit is 79% above. `trace_ctrl` keeps a pending record slot per
channel for each source (ODTU, OPU, frame sample and two for state
changes) in flip-flops, about 2,800 of its 3,811, with the grant and
select logic over the 80 slots. The management unit is 39% above, mostly
in the frame header and reply registers of `mgmt_engine` and `eth_tx`.
The registers are 37% above because each of the 136 counters has its own
pending event count in front of the counter RAM. The SDRAM controller is a
quarter of its estimate and has no block RAM, because it pops write words
from the trace store's queue and hands read words to the reader with no
buffer of its own. The overhead store is one 1024 x 8 RAM per port for the
overhead and the PSI, and the counters fit one RAM. With the trace unit
(5 against 8) and the management unit (5 against 6) this gives 111 DP16KD
against 124.

## Hierarchy against flat

| Resource | Flat | Hierarchy kept | Difference |
|---|---:|---:|---:|
| LUT | 43,118 | 43,529 | +1.0% |
| FF | 33,915 | 33,661 | -0.7% |
| DP16KD | 111 | 111 | 0 |
| MULT18X18D | 32 | 32 | 0 |

In the flat run the copies of kp, ki and f_nominal that every `dpll`
registers are merged across the sixteen channels, which saves 894
flip-flops that the hierarchical run charges to the DPLL class. The flat
run has instead about 1,500 flip-flops without an RTL source in front of
block RAM ports, against about 100 in the hierarchical run. That was read
from the cell names and was not traced further, and neither was the LUT
difference.

## Earlier run

On commit 2cdefc8 with the management unit still being edited (digest
b6bcc1c5) the same target gave the figures below. Apart from five LUTs
in `port_oh` and one in `trace_store`, only the management unit and the
top-level row (`rst_ctrl`) changed.

| Figure | 2cdefc8 and edits | 6fd3deb |
|---|---:|---:|
| Ethernet management LUT / FF | 3,508 / 3,659 | 3,472 / 3,736 |
| Top level LUT / FF | 821 / 523 | 893 / 541 |
| Total LUT / FF | 43,487 / 33,566 | 43,529 / 33,661 |
| Flat LUT / FF | 43,069 / 33,820 | 43,118 / 33,915 |

## Not checked

The figures are synthesis counts. nextpnr packing was not run on this
tree, so they are not the packed utilization of `runs/pnr-seeds.md`, which
predates the trace, SDRAM and management units. The requirements give no
flip-flop estimate. The attribution of the wrappers and `jc_engine` to the
unit that holds them follows the instance hierarchy and was checked only
through the totals.
