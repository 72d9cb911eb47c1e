# Reset crossing check and the reset copies

`make resets-check`, FPGA view before synthesis.

| Tree | Registers with findings | Findings |
|---|---:|---:|
| 6394263 (before the mends) | 148 | 435 |
| after `reset_join` in `cdc_fifo`, the trace links and the SDRAM and management resets, trace store and raw capture mends | 112 | 205 |
| plus `async_reg` on the Gray pointer synchronizer stages (84fbf5f) | 38 | 73 |

The 73 findings left are the trace command and status fields, the trace
read handshake and the management side of the trace read. They are listed
in `tests/cases/resets_open.tsv` and are not mended. The three broken RTL
copies of the target were each caught.

# Place and route, four seeds

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6394263 (main) | stopped at 90 min, unrouted | met, 61.8 min | stopped at 90 min, unrouted | met, 19.9 min |
| 84fbf5f (mends, core reset copies) | routed in 15.9 min, misses `core_clk`, `eth_tx_clk` 120.7, `line_clk[3]` 199.8 | met, 15.9 min | met, 12.6 min | routed in 17.0 min, misses `line_clk[0]` 183.6 |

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
