# trace_top out of context

The trace unit closes every clock a third above its rate: `core_clk` 97.3 MHz against 67, `sdram_clk` 143.6 MHz against 133 and the four line clocks 310.2 to 338.8 MHz against 267, on the eighth run. Runs 1 to 6 brought the first RTL to closure. Run 7, after the fixes to state-change slots, frame records, raw gaps, the status shadow and the power-on capture record, missed `sdram_clk`, and run 8 passed after one more change.

```
make trace-ooc
```

This is `make ooc OOC_TOP=trace_top OOC_FREQ=67` with `OOC_CLOCKS="core_clk=67 sdram_clk=133 rx_clk[0]=267 ... rx_clk[3]=267"` and only the trace sources, FPGA view. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, seed 1, on the working-tree RTL before its first commit.

| Run | Change before the run | `core_clk` | `sdram_clk` | Line clocks | Crossings |
|---|---|---:|---:|---:|---|
| 1 | first RTL | 60.0 | 68.7 | 280.6 to 326.4 | 4 fail |
| 2 | capture enables and write sizes registered | 59.5 | 108.0 | 266.2 to 326.4 | pass |
| 3 | lost-record count one cycle late, word counts snapshot | 95.0 | 104.7 | 281.8 to 318.8 | pass |
| 4 | write decision registered, commands from the core yield to it | 83.0 | 125.1 | 295.8 to 318.3 | pass |
| 5 | FIFO outputs registered, one-hot slot select | 92.3 | 131.1 | 298.2 to 324.9 | pass |
| 6 | start no longer gates the write decision | 91.7 | 136.3 | 274.0 to 327.3 | pass |
| 7 | two-deep state-change slots, round-robin pick, frame records, gap, shadow, kept record | 93.5 | 125.8 | 288.5 to 314.2 | pass |
| 8 | trace-read command size registered | 97.3 | 143.6 | 310.2 to 338.8 | pass |

Figures are MHz. Targets are 67, 133 and 267 MHz.

In run 1 the raw capture enables left `trace_store` from logic, not from a register, so the crossing report flagged 4.57 to 5.66 ns paths into the line clocks against a 3.74 ns bound. Inside `sdram_clk` the write size, the word count on hand, the 24-bit address adder and the wrap compare formed one 64-cell path of 14.55 ns. The enables and every derived size were registered, and a command now waits three cycles after the previous one so that the registered figures are current.

The `core_clk` path of runs 1 and 2 ran from the scan position through the grant, the 64 loss bits and their population count into the 32-bit `TRACE_LOST` adder (16.81 ns). Counting the losses one cycle later took it to 95 MHz. In run 2 the `sdram_clk` path ran from the FIFO read pointer through the fill subtractor and the word count on hand into the unclaimed-word register (9.26 ns), which a snapshot of both counts split in two. In run 3 it went from the trace-read state through the start decision, the trigger and the write decision into the owed-word adder, so the write decision was registered and a command from the core now waits for a cycle without a write. In run 4 the path began at the DP16KD read port (4.10 ns clock to output) and crossed the five-way source select before the queue register:

```
Info:   clk-to-q  4.10  4.10 Source g_raw[0].raw.fifo.memory.storage.0.0.DOA1
Info:      logic  0.18  4.92 Source store.source_data_LUT4_Z_26_D_LUT4_Z_1.F
Info:      logic  0.18  6.76 Source store.source_data_LUT4_Z_26.F
Info:      setup  0.00  7.99 Source wr_pop_..._TRELLIS_FF_Q.DI
```

Each FIFO output now lands in a register first. Run 6 removed the last link from the start decision into the write decision, which the ordering of run 4 had made redundant.

| Resource | Run 1 | Run 6 | Run 8 |
|---|---:|---:|---:|
| LUT4 and carry halves | 4905 | 4520 | 5520 |
| flip-flops | 4511 | 4753 | 5566 |
| EBR | 5 | 5 | 5 |
| MULT18X18D | 0 | 0 | 0 |

Synthesized alone, `trace_ctrl` takes 2773 LUT4 and 3096 flip-flops, most of them the 64 pending record slots and their selector. `trace_store` takes 679 LUT4. The selector by AND and OR on a one-hot position took 363 fewer LUT4 than the indexed multiplexer. The unit is 4520 LUT4 and carry halves against an estimate of 3000, and five block RAMs against eight.

The worst `sdram_clk` path of run 6 is 7.34 ns in 29 cells through the word-count subtractor, 2.5% inside its budget. The worst line-clock path is in the write side of `cdc_fifo`, from the write pointer through its increment into the Gray register (3.65 ns of 3.74 on `rx_clk[3]`). Run 2 missed 267 MHz on that path by 0.3% (266.2 MHz on `rx_clk[2]`) with no change to it, so the margin is placement noise. No hold violation was reported. The longest crossing is 4.63 ns from `core_clk` to `sdram_clk` against 7.52 ns.

Run 7 failed at 7.95 ns against 7.52 on a path that the fixes did not touch. It starts at the trace-read address, forms the room left in the 256-word chunk, compares it with the words left, selects the command size and subtracts it from the words left, four carry chains in 35 cells. The other changes had moved its placement. The command size is now registered, and a read command waits one cycle after the address or count has changed, which costs one cycle per command of up to 256 words. Run 8 has a worst `sdram_clk` path of 6.96 ns, from the owed-word count to the enable of the write-data register:

```
Info:   clk-to-q  0.40  0.40 Source store.owed_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  6.96 Source wr_data_LUT4_Z_8_C_TRELLIS_FF_Q.CE
```

The fixes added 1000 LUT4 and 813 flip-flops. The flip-flops are mostly the second state-change slot of each channel (288), the register shadow (104), the previous frame counts (96) and the gap address and its two-step calculation. The round-robin pick of the next full slot adds two 64-bit carry chains, and `core_clk` still has 4.65 ns of slack (worst path 10.28 ns of 14.93). The unit is now 5520 LUT4 against the estimate of 3000, still inside the device budget. The longest crossing of run 8 is 4.73 ns from `core_clk` to `sdram_clk` against 7.52 ns.

Only seed 1 was run. The unit has not been placed with the rest of the design, and its `sdram_clk` margin inside the whole device is unknown.

## Trigger sources 6 and 7

`trace_ctrl` takes the slip and limit triggers in 2a75451, each masked and
registered, and `TRACE_TRIG_EN` has seven enables. The three runs below used
`make trace-ooc` on this machine, with yosys 0.69 and nextpnr-ecp5 0.11.1,
seed 1. The first repeats release 1.0 and gives its figure again.

| RTL | `core_clk` | `sdram_clk` | Line clocks | LUT4 and carry halves | Flip-flops | Result |
|---|---:|---:|---:|---:|---:|---|
| d6d46c8, release 1.0 | 92.7 | 133.1 | 299.1 to 331.0 | 5641 | 5582 | pass |
| 3ac5035, two-stage record select, before the change | 92.7 | 117.1 | 298.1 to 331.8 | 5702 | 5700 | `sdram_clk` fails |
| 63a9297 | 97.0 | 124.3 | 309.6 to 328.3 | 5716 | 5704 | `sdram_clk` fails |

Figures are MHz. The change does not make the unit worse than the tree it
starts from, but `sdram_clk` is below 133 MHz in both. The target was
already missed before it, after the two-stage record select of c1d774f.
The worst `sdram_clk` path is the same in all three runs, from the
owed-word count of `trace_store` to the write-data register in 9 cells:
7.51 ns in d6d46c8, 8.54 in 3ac5035 and 8.05 in 63a9297, against 7.52. No
RTL on that path changed after release 1.0, so the loss comes from the
placement that the larger `trace_ctrl` leaves to `trace_store`. Registering the owed-word test in
`trace_store` is the likely fix and has not been tried. No hold violation
and no crossing beyond its bound was reported.

## After the reset mends

`make trace-ooc`, seed 1, same flags as above.

| Tree | `core_clk` | `sdram_clk` | Line clocks | Result |
|---|---:|---:|---:|---|
| 092667b | 97.6 | 141.8 | 283.4 to 343.8 | pass |
| 83276ea (held trace fields power-on only, three-stage command acknowledge) | 96.6 | 117.5 | 315.9 to 330.5 | `sdram_clk` fails |
| 5d64cdc (zero-fill flags, skid slot by the pop) | 89.8 | 139.3 | 303.2 to 313.6 | pass |

Figures are MHz against 67, 133 and 267. On 83276ea the worst `sdram_clk`
path ran 8.51 ns in 11 LUT levels, from the words-before-the-gap count of
`trace_store` through the zero-fill test, the pop of the skid queue and the
subtractor of its next count into the load enables of the queue, 6.49 ns of
it routing. The path lies inside code that the mend of the held fields did
not touch, so the miss is a placement of the same logic that 092667b placed
more tightly. The zero-fill test is now two flags that follow the counts
(no words held before the gap, zeros still owed), and each queue slot loads
when the count equals its index, or its index plus one if the queue pops,
chosen by the pop. The worst `sdram_clk` path of 5d64cdc is 7.18 ns of
7.52, from the write address through the room left in the 256-word chunk
and the post-trigger compare into the registered command size, 2.54 ns of
logic and 4.64 ns of routing.
