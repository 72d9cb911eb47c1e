# port_oh out of context

The overhead extractor of one port closes at 130.2 MHz against 67 MHz.

```
make ooc OOC_TOP=port_oh OOC_FREQ=67
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1, on RTL identical to commit 26a6196. A repeat from an export of commit 784797c, whose RTL is the same for this unit, gave the same figures.

| Clock | Target MHz | Achieved MHz | Margin | Result |
|---|---:|---:|---:|---|
| clk | 67.0 | 130.2 | +94.3% | pass |

| Resource | Used |
|---|---:|
| LUT4 and carry halves | 555 |
| flip-flops | 480 |
| EBR | 1 |
| MULT18X18D | 0 |

Worst path, as nextpnr reports it (routing lines and source locations dropped):

```
clock clk
Info:   clk-to-q  0.40  0.40 Source role_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:      logic  0.35  1.44 Source role_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B_CCU2C_A0_COUT_C
Info:      logic  0.00  1.44 Source role_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B_CCU2C_A0_COUT_C
Info:      logic  0.06  1.50 Source role_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_B_CCU2C_A0_COUT_C
Info:   ...
Info:      logic  0.18  6.28 Source role_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z
Info:      logic  0.18  7.02 Source role_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  7.56 Source role_LUT4_Z.F
Info:      setup  0.00  7.68 Source role_TRELLIS_FF_DI.DI
Info: 3.11 ns logic, 4.57 ns routing
```

The worst path is the byte role decode: the column counter carry chain feeds the role of each byte and then the `frame_start` compare chain, 26 cells with 3.11 ns logic and 4.57 ns routing. There is ample margin at 50 MHz.

## Mapping restart

`mapping_taken`, a compare of the 10G mapping bit at the frame start and one
flip-flop, was added in 63a9297. Both runs used the command above on this
machine.

| RTL | `clk` MHz | LUT4 and carry halves | Flip-flops |
|---|---:|---:|---:|
| 3ac5035, before the change | 127.7 | 579 | 490 |
| 63a9297 | 129.2 | 581 | 491 |

The worst path is the byte role decode, as before.
