# port_rx out of context

The line-receive side of one port missed badly on the RTL of the first full run, and still misses the out-of-context target after the first fix. The lane logic runs on `line_clk` and reaches 108.3 MHz against 267 MHz, below even the 200 MHz the prototype needs. The `core_clk` side (deskew read and `port_align`) reaches 109.1 MHz against 67 MHz.

```
make ooc OOC_TOP=port_rx OOC_FREQ=267 OOC_CLOCKS="line_clk=267 core_clk=67"
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1. The first figures and the path excerpt are on RTL identical to commit 26a6196.

| Clock | Target MHz | Achieved MHz | Margin | Result |
|---|---:|---:|---:|---|
| core_clk | 67.0 | 109.1 | +62.9% | pass |
| line_clk | 267.0 | 108.3 | -59.4% | FAIL |

| Resource | Used |
|---|---:|
| LUT4 and carry halves | 1684 |
| flip-flops | 1578 |
| EBR | 4 |
| MULT18X18D | 0 |

Worst path, as nextpnr reports it (routing lines and source locations dropped):

```
clock line_clk
Info:   clk-to-q  0.40  0.40 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1_B1_TRELLIS_FF_Q_
Info:      logic  0.18  1.03 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1_B0_LUT4_Z.F
Info:      logic  0.18  2.06 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1_B0_LUT4_D.F
Info:      logic  0.18  2.71 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1_CIN_CCU2C_COUT_B
Info:   ...
Info:      logic  0.06  6.29 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1$CCU2_COMB0.FCO
Info:      logic  0.29  6.59 Source g_lane[2].deskew.do_write_LUT4_Z_D_CCU2C_S1$CCU2_COMB1.F
Info:      logic  0.18  7.54 Source g_lane[2].deskew.do_write_LUT4_Z.F
Info:      setup  0.20  9.23 Source g_lane[2].deskew.memory.storage.0.0.ADA3
Info: 2.85 ns logic, 6.38 ns routing
clock core_clk
Info:   clk-to-q  4.26  4.26 Source g_lane[2].deskew.memory.storage.0.0.DOB9
Info:      logic  0.18  5.36 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      logic  0.18  6.72 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      logic  0.18  7.44 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      logic  0.18  8.01 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      logic  0.18  8.52 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      logic  0.18  9.05 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info:      setup  0.00  9.16 Source g_lane[1].deskew.do_read_LUT4_Z_C_LUT4_Z_D_LUT4_Z_1_C_LUT4_C
Info: 5.34 ns logic, 3.82 ns routing
```

The worst `line_clk` path is in the deskew buffer write side of `cdc_fifo`: the second synchronizer stage of the Gray read pointer feeds the Gray-to-binary XOR chain, the `wr_fill` subtraction, `wr_ready` and `do_write`, which then drives the DP16KD and the write pointer increment. That is 16 cells and 9.23 ns, with 1.49 ns of routing on `do_write` alone. The logic is the limit, not the memory. A register feeding a DP16KD write port directly closes at 673 MHz in a small probe module that is not kept in the repository (0.40 ns clock to output, 0.89 ns route, 0.20 ns setup at ADA12). The DP16KD read port, 4.26 ns from clock to DOB, would limit a read side to about 195 MHz, but no read port is on `line_clk`.

The fix is in the shared `cdc_fifo`: register the converted read pointer, the write-side fill and `wr_ready`, and give up two words of capacity to cover the two extra cycles of latency. `do_write` is then one AND gate from registers. The read side on `tx_clk` in `port_tx` has the same shape and should get the same treatment. The same path failed all four line clocks in the first full run.

The shared FIFO was changed in the working tree after this run, with the converted pointer and the write fill registered. The same command then gives the figures below. The worst `line_clk` path is now the Gray-to-binary XOR tree from the second synchronizer stage into the registered pointer, 4.64 ns in 7 cells with 1.65 ns of logic. That meets the 200 MHz of the prototype out of context but not the 267 MHz target. Splitting the conversion over two cycles is the next step if the full design misses 200 MHz.

| `cdc_fifo` write side | `line_clk` MHz | `core_clk` MHz | Worst `line_clk` path |
|---|---:|---:|---|
| fill and ready combinational, commit 26a6196 | 108.3 | 109.1 | 9.23 ns, 16 cells, ends at DP16KD ADA3 |
| pointer and fill registered, working tree of 14:53 | 215.4 | 110.4 | 4.64 ns, 7 cells, ends at the pointer register |
| as committed in 784797c | 234.2 | 109.0 | |

## Slip reference of the ODU2 framer

`port_align` gained the ODU2 slip reference (word index, byte offset, valid
flag) and the folded slip register in 2a75451. Both runs used the command
above on this machine, and the line clocks still pass.

| RTL | `core_clk` MHz | `line_clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|---:|
| 3ac5035, before the change | 99.2 | 295.2 | 1802 | 1818 |
| 63a9297 | 107.4 | 284.3 | 1907 | 1850 |

The worst `core_clk` path of both runs starts at the DP16KD read port of a
deskew buffer (9.31 ns of 14.93 in 63a9297). The worst `line_clk` path is
the write pointer of a deskew buffer into its Gray register (3.52 ns of
3.74), a path that the change does not touch, so the drop from 295.2 to
284.3 MHz is placement.

In 6dabe9f the reference became one byte count, folded as in `chan_demap`,
to which the new FAS offset is added in the same adder at a regain. The
subtractor and the fold after it are gone, and `slip_value` holds the
latest counted slip. The same command on 99fc8ee, whose `port_rx` is that
of 6dabe9f:

| RTL | `core_clk` MHz | `line_clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|---:|
| 63a9297 | 107.4 | 284.3 | 1907 | 1850 |
| 99fc8ee | 98.4 | 295.1 | 1826 | 1848 |

The worst `core_clk` path now runs from the FAS match of the frame search
window through the framer state into the enable of `slip_value`, 10.16 ns
of 14.93 in 12 cells, 7.32 ns of it routing. nextpnr reported 220.1 MHz
for `line_clk` after placement and 295.1 MHz after routing.

The ODU2 reference of `port_align` changed twice more (5fd6be2, 142c3b1),
so the same command ran again on the tree of 3b4c972, whose RTL is that of
142c3b1. No hold violation was reported.

| RTL | `core_clk` MHz | `line_clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|---:|
| 142c3b1 | 109.7 | 310.1 | 1830 | 1848 |
