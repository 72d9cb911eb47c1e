# chan_history out of context

The slip and history unit closes at 98.6 MHz against the 67 MHz target,
which is a third over the 50 MHz core clock.

```
make ooc OOC_TOP=chan_history OOC_FREQ=67
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1,
on the RTL of commit 59274dd.

| Clock | Target MHz | Achieved MHz | Margin | Result |
|---|---:|---:|---:|---|
| clk | 67.0 | 98.6 | +47.2% | pass |

| Resource | 5154d30 | 59274dd |
|---|---:|---:|
| LUT4 and carry halves | 2421 | 2230 |
| flip-flops | 1261 | 1146 |
| EBR | 2 | 2 |
| MULT18X18D | 0 | 0 |
| Achieved MHz | 97.0 | 98.6 |

The first version forwarded a bin written in the cycle of a host read,
registered the limit check in a stage of its own and summed the overrun
flags in a chain. Serving bin reads at steps 1, 5 and 9, where no bin is
written, removed the forwarding, and the check moved into the store stage.
The overrun sum became a tree and the read data a set of decoded word
selects.

The worst path runs from the count RAM read port through the 30-bit slip
carry adder and the read data select to `reg_rdata`, 28 cells in 10.14 ns,
of which 6.12 ns is logic and 4.10 ns of that the DP16KD clock-to-output.

```
Info: clk-to-q  4.10   4.10 count_ram.storage.0.0.DOA1
Info:    setup  0.00  10.14 reg_rdata_TRELLIS_FF_Q_30.DI
Info: 6.12 ns logic, 4.02 ns routing
```

The unit alone is 5.1% of the 43,901 LUT4 and carry halves of release 1.0,
so the change as a whole does not fit the 5% growth without savings
elsewhere. Synthesis runs of variants, not kept, put `LAST_SLIP` at 255
flip-flops and 191 LUT4, the `HIST_OVERRUN` sum at about 180 LUT4 and 20
carry cells, and the read-first emulation that yosys adds for the
`mem_sdp` FPGA view of the two RAMs at 145 flip-flops. The unit never reads
a RAM word in the cycle in which it is written. The unit is not yet part of
`otn_core`, so no figure of the whole design was taken.
