# chan_demap out of context

The ODU1 framer, one-byte justification engine and byte packer of one channel close at 169.3 MHz against 67 MHz.

```
make ooc OOC_TOP=chan_demap OOC_FREQ=67
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1, on RTL identical to commit 26a6196. A repeat from an export of commit 784797c, whose RTL is the same for this unit, gave the same figures.

| Clock | Target MHz | Achieved MHz | Margin | Result |
|---|---:|---:|---:|---|
| clk | 67.0 | 169.3 | +152.8% | pass |

| Resource | Used |
|---|---:|
| LUT4 and carry halves | 192 |
| flip-flops | 157 |
| EBR | 0 |
| MULT18X18D | 0 |

Worst path, as nextpnr reports it (routing lines and source locations dropped):

```
clock clk
Info:   clk-to-q  0.40  0.40 Source odu1_valid_LUT4_B_2_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_C_
Info:      logic  0.18  1.11 Source odu1_valid_LUT4_B_2_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_C_
Info:      logic  0.18  1.77 Source odu1_valid_LUT4_B_2_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_C_CCU2C_S0_CO
Info:      logic  0.18  2.63 Source odu1_valid_LUT4_B_2_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_C_CCU2C_S0_CO
Info:   ...
Info:      logic  0.18  4.45 Source engine.voted_LUT4_Z_D_LUT4_C_D_LUT4_Z.F
Info:      logic  0.18  4.94 Source engine.voted_LUT4_Z_D_LUT4_C.F
Info:      logic  0.18  5.79 Source engine.disagree_LUT4_Z_1.F
Info:      setup  0.00  5.91 Source opu_event_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.07 ns routing
```

The worst path runs from the ODU1 column counter through the byte role decode into the vote (`engine.jc1_now`, `engine.voted`) and ends at `opu_event`. There is ample margin.

## Slip reference

The slip reference adds a counter of slot bytes, its valid flag and the
slip register to every channel. Both runs used the command above on this
machine, with the tools named above.

| RTL | `clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|
| 3ac5035, before the change | 174.5 | 192 | 157 |
| 63a9297, position counter with a subtractor and fold at the regain | 158.1 | 304 | 188 |
| da41151, counter kept folded about the FAS position | 178.6 | 239 | 187 |

The first version cost 112 LUT4 per channel, 1,792 over sixteen channels,
which was too much of the growth allowed for the whole change. Keeping the
counter as the predicted position less that of the last FAS byte, folded
into half a frame either way, makes it the slip value at the regain, and
the subtractors go. The worst path of da41151 is still the column counter
into the vote and `opu_event`.

The framer revision of 6dabe9f takes the slip register only on a counted
slip, so it holds the latest counted value. The same command on 99fc8ee,
whose `chan_demap` is that of 6dabe9f:

| RTL | `clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|
| da41151 | 178.6 | 239 | 187 |
| 99fc8ee, slip held from a counted slip | 167.1 | 237 | 187 |

The worst path is still the column counter into the vote and `opu_event`
(5.99 ns of 14.93).

