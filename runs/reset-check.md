# Reset crossing check and the reset copies

`make resets-check`, FPGA view before synthesis.

| Tree | Registers with findings | Findings |
|---|---:|---:|
| 6394263 (before the mends) | 148 | 435 |
| after `reset_join` in `cdc_fifo`, the trace links and the SDRAM and management resets, trace store and raw capture mends | 112 | 205 |
| plus `async_reg` on the Gray pointer synchronizer stages (84fbf5f) | 38 | 73 |
| held trace command and read fields reset at power-on only, trace read crossing on `reset_join`, three-stage command acknowledge (c49e3d4) | 0 | 0 |

On 84fbf5f the 73 findings left were the trace command and status fields,
the trace read handshake and the management side of the trace read. The
held command fields had no reset, so the check followed their load enable
back to the pending command, which the core reset clears, and the trace
read crossing fed the AND of two domain resets into a synchronizer on each
side. The held fields now reset at power-on only, the trace read crossing
takes each side's reset through `reset_join`, and the command acknowledge
passes three stages, so an acknowledge that an SDRAM reset clears is never
taken before the core side's copy of that reset. On c49e3d4 the check finds
nothing and `tests/cases/resets_open.tsv` is empty.

The mend of the core reset copies left the broken copy `fanout_not_a_stage`
uncaught, because copies that are no longer stages become root registers on
`core_clk`, which the rule exempts, and it had been caught only through the
open findings. Two broken copies replace it: reset synchronizer stages that
sample their reset as data, and the held command fields cleared by the core
reset. All four broken copies are caught.

# Place and route, four seeds

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6394263 (main) | stopped at 90 min, unrouted | met, 61.8 min | stopped at 90 min, unrouted | met, 19.9 min |
| 84fbf5f (mends, core reset copies) | routed in 15.9 min, misses `eth_tx_clk` 120.7, `line_clk[3]` 199.8 | met, 15.9 min | met, 12.6 min | routed in 17.0 min, misses `line_clk[0]` 183.6 |

On 6394263 the core reset net had 15,711 loads and 3,606 pips in the ten
densest blocks of seed 4 (`make congestion`). With one last reset stage per
channel, port and unit, all four seeds routed in 13 to 17 minutes. Seeds 2
and 3 meet every clock and all 86 crossing bounds. The committed seed 1
misses timing, so the sign-off item of the requirements is not met on this
tree. Seed 4 of 6394263 had `line_clk[0]` at 200.8 MHz.

CI (`.ci/run`, clean clone of 84fbf5f, empty HOME): the top-level testbench
passed 178 of 178 runs; `rx-faults` missed one plant, `sdram_release_clock`,
whose edit no longer moved the release once the SDRAM reset passes two
stages on its own clock. The plant now moves those stages to `eth_rx_clk`.

## Closing the committed seed

The netlist of 092667b differs from that of 84fbf5f only in committed
records, and a run on another machine of the same kind gave every seed the
same figures (`core_clk` of seed 1 at 61.5 MHz, which meets its target; the
table above listed it as a miss in error). Each miss had one cause in the
reports:

| Seed | Clock | Path | Cause |
|---|---|---|---|
| 1 | `line_clk[3]` 199.8 MHz | line-receive reset synchronizer at (47,27) to the `LSR` of a lane register at (16,86), 4.32 ns of routing | one reset net from the middle of the device to the four lanes |
| 1 | `eth_tx_clk` 120.7 MHz | item counter of the reply transmitter through eight LUTs to the enable of the item read address, 1.65 ns of logic and 6.63 ns of routing | a state decode LUT at (27,19) that also drove the 416 selects of the header shift register, 15 tiles from the control logic |
| 4 | `line_clk[0]` 183.6 MHz | write-side Gray to binary conversion of a deskew FIFO, four LUTs across (21,15), (18,25) and (14,13) | one six-input function per bit mapped as a chain four LUTs deep |

```
seed 1, 092667b
Info:   clk-to-q  0.40  0.40 Source core.resets.g_rx_reset[3].rx_reset.held_TRELLIS_FF_Q_1.Q
Info:    routing  4.32  4.72 Net core.resets.g_rx_reset[3].rx_reset.held[1] (47,27) -> (16,86)
Info:      setup  0.29  5.01 Source core.g_port[3].receive.g_lane[3].receive.header_ok_LUT4_C_Z_LUT4_Z_55_C_TRELLIS_FF_Q.LSR
```

The line-receive reset now has a shared first stage and a last stage for
each lane (`reset_fanout`), the conversion keeps the XOR within a group and
the parity of the groups above in registers of their own, one LUT deep
each, with the same latency, and the header register loads from a flag of
its own and shifts in every other cycle. With the held trace fields of the
reset check in the same netlist (8724faf), seeds 1, 3 and 4 met every clock
and every crossing bound. Seed 2 missed `line_clk[0]` at 160.8 MHz, because
the placer put the block RAM of the deskew FIFO of port 0, lane 0 at
(111,22), 90 columns from its lane logic:

```
seed 2, 8724faf
Info:   clk-to-q  0.40  0.40 Source core.g_port[0].receive.g_lane[0].receive.header_kept_..._TRELLIS_FF_Q.Q
Info:    routing  1.42  1.81 Net ... (5,27) -> (20,23)
Info:    routing  4.03  6.02 Net core.g_port[0].receive.g_lane[0].deskew.do_write (20,23) -> (111,22)
Info:      setup  0.20  6.22 Source core.g_port[0].receive.g_lane[0].deskew.memory.storage.0.0.ADA1
```

A run of the same netlist with the placement regions of `FPGA_REGIONS=1`,
which hold each port's block RAMs beside its pins, was still in the strict
legalisation of the static placer on all four seeds after 20 minutes and
was stopped. `trace_top` out of context then missed `sdram_clk` (117.5 MHz
against 133, `runs/ooc-trace_top.md`), and its mend (5d64cdc) changed the
netlist again:

| Clock (MHz) | Target | 5d64cdc seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| `core_clk` | 50 | 65.8 | 62.5 | 63.3 | 65.2 |
| `line_clk[0]` | 200 | 284.2 | 291.0 | **173.3** | 244.4 |
| `line_clk[1]` | 200 | 298.2 | 285.7 | 263.8 | 289.4 |
| `line_clk[2]` | 200 | 302.2 | 299.8 | 304.7 | 303.9 |
| `line_clk[3]` | 200 | 277.1 | 296.0 | 291.8 | 297.1 |
| `tx_clk` | 100 | 132.6 | 147.8 | 138.0 | 144.3 |
| `sdram_clk_int` | 100 | 115.3 | 123.0 | 122.3 | 116.3 |
| `eth_rxc` | 125 | 166.6 | 147.2 | 143.5 | 146.2 |
| `eth_tx_clk` | 125 | 130.5 | 134.3 | 134.1 | 142.8 |
| route time (s) | | 837 | 916 | 979 | 842 |

Seeds 1, 2 and 4 meet every clock and all 85 crossing bounds (the reset
gate of the trace read crossing is gone). Seed 3 misses `line_clk[0]` on
the same kind of path, the deskew block RAM of port 0, lane 2 placed at
(105,22), 3.38 ns of routing from its write enable. On both netlists the static
placer put one of the sixteen deskew block RAMs at the far side of the
device on one seed in four. A register stage in front of the write port of
the block RAM would leave a whole cycle to that route, and it is not in
this tree. The miss is listed in the known issues of the README.
