# chan_history out of context

The slip and history unit closes at 98.1 MHz against the 67 MHz target,
which is a third over the 50 MHz core clock.

```
make ooc OOC_TOP=chan_history OOC_FREQ=67
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1.

| Clock | Target MHz | Achieved MHz | Margin | Result |
|---|---:|---:|---:|---|
| clk | 67.0 | 98.1 | +46.4% | pass |

| Resource | 5154d30 | 59274dd | c55aef2 | 38bbba3 | 9b2a1f5 |
|---|---:|---:|---:|---:|---:|
| LUT4 and carry halves | 2421 | 2230 | 2056 | 1967 | 1925 |
| flip-flops | 1261 | 1146 | 966 | 905 | 905 |
| EBR | 2 | 2 | 2 | 2 | 2 |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 |
| Achieved MHz | 97.0 | 98.6 | 91.9 | 101.8 | 98.1 |

The first version forwarded a bin written in the cycle of a host read,
registered the limit check in a stage of its own and summed the overrun
flags in a chain. Serving bin reads at steps 1, 5 and 9, where no bin is
written, removed the forwarding, and the check moved into the store stage.
The overrun sum became a tree and the read data a set of decoded word
selects.

Commit c55aef2 has the slip ports of the framer revision. `LAST_SLIP` is
no longer stored in the unit (272 flip-flops) but selected from the values
that the framers hold. `HIST_OVERRUN` counts one per visit that found a
loss, which replaces the 48-input sum by a lost flag per source. The
sources are visited through a one-hot ring, the limit check and limit
reads share one select, and the frame and overrun counts clear
synchronously. Out of context the figures include 145 flip-flops that
synthesis adds for the read-first behaviour of the `mem_sdp` FPGA view.
With the hierarchy kept the unit is 1,921 LUT4 and carry halves and 821
flip-flops (yosys on the unit alone). The run of 99fc8ee, whose clears used
the core reset as data, gave 2047 and 965 at 91.8 MHz.

Commit 38bbba3 keeps four low bits of `HIST_OVERRUN` and of each interval
count in flip-flops and the rest in the count RAM, where host slots that no
access takes add the carries. In 9b2a1f5 the interval end compares the
incremented frame count with `HIST_INTERVAL`, which drops the decrement of
the length. Out of context both add 144 read-first flip-flops.

The worst path still runs from the count RAM read port through the count
adder and the read data to `reg_rdata`, 10.19 ns, of which 6.03 ns is logic
and 4.10 ns of that the DP16KD clock-to-output.

```
Info:   clk-to-q  4.10  4.10 Source count_ram.storage.0.0.DOA9
Info:      setup  0.00  10.19 Source reg_rdata_TRELLIS_FF_Q.DI
Info: 6.03 ns logic, 4.16 ns routing
```

The unit is still above the share of the 5% growth that the change can
give it. The record of the area work (`runs/hist-area.md`) has the figures
of the whole design.
