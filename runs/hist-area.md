# Area of the slip and history change

The requirements let the change grow the image by less than 5% over
release 1.0 (43,901 LUT4 and carry halves and 33,749 flip-flops in the
release run of d6d46c8), so the bound is 46,096 LUT4 and carry halves and
35,436 flip-flops. With the unit testbench and the top-level cases merged
(6cebbc7) the change stood at 47,459 and 35,520. The largest items were
`chan_history` itself (2,118 LUT4, 1,001 flip-flops), the merge of the
17-bit slip values per channel in `otn_core` and the subtractor of the
ODU2 slip in `port_align`.

```
make utilization
```

Tools: yosys 0.69, `-nowidelut`, 3808 payload columns, totals of the run
with the hierarchy kept. `flow/utilization.py` now charges `chan_history`
to the class of the performance counters.

## Steps

The slip ports were revised first (6dabe9f). Each framer holds the value
of its latest counted slip, `otn_core` no longer merges slips, and
`chan_history` carries an ODU2 slip to its channels and reads `LAST_SLIP`
from the held values through a level bit per channel, which drops the 272
`LAST_SLIP` flip-flops. The ODU2 reference of `port_align` became a folded
byte count like that of `chan_demap`. The same commit counts `HIST_OVERRUN`
once per visit that found a loss, which removes the 48-input sum, and
writes `HIST_INTERVAL` at the edge that takes the request, so a frame mark
in the cycle of the write is compared with the new length. The read data
of the three register slaves is combined by OR.

Inside `chan_history` the sources are then visited through a one-hot ring
and the read data became an and-or of selects decoded when the request is
taken (4d29815). The limit check and limit reads share one select (003b39c).
The frame and overrun counts clear through the flip-flops' own set/reset
input (99fc8ee), which saved 93 LUT4 in the unit. That commit used the core
reset as data in the clear, and the mfs step of abc9 then aborted on the
flat design, so `make synth` gave 47,846 instead of about 46,300:

```
ABC: + &mfs
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
```

A flat synthesis of 003b39c did not abort, and c55aef2 replaces the core
reset by a restart flag, after which `make synth` runs through abc9 again.

| Run | Total LUT | Total FF | `chan_history` | `port_align` (4) | `chan_demap` (16) | `otn_core` |
|---|---:|---:|---:|---:|---:|---:|
| 6cebbc7, before | 47,459 | 35,520 | 2,118 / 1,001 | 2,613 / 1,412 | 3,536 / 2,992 | 790 / 211 |
| 4d29815, slip ports, ring, read selects | 46,885 | 35,336 | 2,062 / 825 | 2,445 / 1,404 | 3,536 / 2,992 | 482 / 211 |
| 99fc8ee, shared limit select, synchronous clears | 46,798 | 35,331 | 1,932 / 820 | 2,445 / 1,404 | 3,536 / 2,992 | 482 / 211 |
| c55aef2, restart flag | 46,788 | 35,332 | 1,923 / 821 | 2,445 / 1,404 | 3,536 / 2,992 | 482 / 211 |

Cells are LUT4 and carry halves / flip-flops. `make synth` of c55aef2
(flat) gives 35,386 LUT4, 5,419 CCU2C (46,224 LUT4 and carry halves),
35,731 flip-flops, 113 DP16KD and 32 MULT18X18D, and passes its check.

## Result

The flip-flops meet the bound with 104 to spare. The LUT4 count is still
692 above 46,096 (the flat run of the same sources gives 46,224, 128
above). What is left of the change over release 1.0 is mainly
`chan_history` (about 1,930), the ODU1 references of sixteen `chan_demap`
(41 LUT4 each, 656 in all) and the ODU2 references of `port_align`. In
`chan_history` the 32 pending slots with their closing and lost flags take
about 440 LUT4, and the register read data about 800, of which the
selection of `LAST_SLIP` from twenty held 14-bit values takes about 240.
The remaining candidates each save tens of LUT4 at most: the upper interval
counts and `HIST_OVERRUN` in the count RAM, one comparator shared by the
four interval ends, and the slip word flags replaced by a sweep. None of
them closes the gap, which would need the history unit at about 1,200.

## Not checked

- In the run with the hierarchy kept, the mfs step of abc9 still aborts on
  three of the four `port_align` modules (also in 4d29815 and 99fc8ee), so
  their figures are without that step and somewhat high. The flat runs of
  c55aef2 do not abort.
- The unit testbench of `chan_history` does not build against the new
  ports. A copy outside the repository passed 28 of 29 checks (see the
  record of the slip sources), and `overrun_count` fails there because the
  count is now one per visit.
- No top-level case and no place and route of the whole design were run on
  these commits.

## Counts in the count RAM

The third attempt moves register bits out of the flip-flops instead of
trimming the logic around them. A host slot of the count RAM that no access
takes now serves as a carry visit. `HIST_OVERRUN` and the interval count of
each port keep four low bits in flip-flops and the rest in words 48 to 52
of the count RAM, and they are read through the adder of the slip counters,
so their upper bits add no inputs to the read data (38bbba3). The interval
end then compares the incremented frame count with `HIST_INTERVAL`, which
drops the decrement of the length (9b2a1f5). In `port_align` a regain
decides the fold from the two low bits of the reference, because the
reference never reaches half a frame (5fd6be2).

The other candidates were measured on the unit alone, with yosys and the
hierarchy kept as in `make utilization`, and were dropped.

| `chan_history` variant | LUT4 and carry halves | Flip-flops |
|---|---:|---:|
| b1940a0, start | 1,921 | 821 |
| `LAST_SLIP` copied into the count RAM at the slip visit, binary select | 1,956 | 822 |
| the same with a one-hot select | 1,982 | 838 |
| one server-level pending slot per port with a channel index | 1,919 | 793 |
| upper overrun and interval counts in the count RAM (38bbba3) | 1,853 | 761 |
| 38bbba3 with read selects high only in the cycle after the slot | 1,863 | 761 |
| incremented frame count in the interval end (9b2a1f5) | 1,826 | 761 |

Selecting `LAST_SLIP` at the slip visit costs as much as selecting it at
the read, and the copy adds a multiplexer on the RAM write data. The shared
server slot saves flip-flops, but picking the visited channel out of it
costs what the slots saved, and it would need the server events of a port
to stay one per frame at the unit's inputs. The limits and `HIST_INTERVAL`
stay in flip-flops, because the limit check of every end visit and the
frame compare at every mark need them at once and the count RAM has no
free read slot for them. Their read terms cost about 33 and 12 LUT4.

| Run | Total LUT | Total FF | `chan_history` | `port_align` (4) |
|---|---:|---:|---:|---:|
| c55aef2, before | 46,788 | 35,332 | 1,923 / 821 | 2,445 / 1,404 |
| 5fd6be2, fold of the ODU2 reference | 46,717 | 35,332 | 1,916 / 821 | 2,388 / 1,404 |
| 38bbba3, counts in the count RAM | 46,614 | 35,272 | 1,841 / 761 | 2,388 / 1,404 |
| 142c3b1, frame compare, strict compare in `port_align` | 46,586 | 35,272 | 1,821 / 761 | 2,375 / 1,404 |

The flat runs give 46,105 (38bbba3) and 46,072 (142c3b1) LUT4 and carry
halves, both with 35,670 flip-flops. After 5fd6be2 the mfs step of abc9
still aborted on one `port_align` module in the run with the hierarchy
kept, that of port 0, which gave 615 against 591 for the other three:

```
Extracted 1705 AND gates and 5458 wires from module `port_align$fpga_top.core.g_port[0].receive.align' ...
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
```

The abort depends on the netlist in ways that could not be traced, so
three variants of the same logic were synthesized with the whole design
and the hierarchy kept. A test for a zero slip on the reference before the
adder ran without an abort but gave 599 per module. Swapping the operands
of the adder aborted again. The wrap written as a strict compare ran
through on all four modules with 593 to 596, and 142c3b1 keeps it. Neither
run of 142c3b1 aborts, but any later change to the design can bring the
abort back.

### Result

With the hierarchy kept the LUT4 count is 490 above the bound (46,586
against 46,096), and the flip-flops are 164 below it. The flat run is 24
below. Removing parts of b1940a0 one at a time shows where the rest of
`chan_history` lies: the selection of `LAST_SLIP` from the framers' values
(238 LUT4), the pending slots with their visits (about 300), the limit
check (138) and the frame compares of the four ports (100, about 75
since 9b2a1f5). Each of them
serves a register or a timing bound of the interface, and none can move
into the RAMs, whose read slots are all in use. The bound would need the
unit at about 1,330, or savings outside it, such as the ODU1 references of
the sixteen `chan_demap` (656).

### Not checked

- `make hist-test` was not run, because the unit testbench does not yet
  build against the revised ports. A copy adapted outside the repository
  passed 28 of 31 checks on 38bbba3 in both views and on 9b2a1f5 in the
  silicon view, the same as on b1940a0.
  The three failures are `overrun_count`, which still expects one count
  per lost event.
- A lockstep bench outside the repository compared 38bbba3 with b1940a0
  cycle by cycle (six seeds of the silicon view and three of the FPGA view,
  about 530,000 cycles and 16,000 reads of counts of 16 or more each) and
  found no difference, and so did five seeds of 9b2a1f5. With a master that asks again in the cycle after the
  ack, which changes the ack timing, the final counts agreed. Each of four
  planted faults failed it (a wrong word for `HIST_INTERVALS`, an overrun
  carry never taken, a clear that leaves the word marked written, and no
  deferred request with the fast master), and so did a strict compare in
  the interval end of 9b2a1f5.
- No top-level case and no place and route of the whole design were run.
