# chan_history unit testbench

`chan_history` was tested alone by a C++ bench in Verilator
(`tests/unit/chan_history/hist_tb.cpp`), which compares every register read
and trigger cycle with a cycle-level model of the interface reference. The
bench was written from the interface reference and the unit's port rules
before the RTL existed. It was first exercised against a behavioural
stand-in that was never committed, and the RTL was read only after the
first run, to find the cause of each failure and to write the planted
faults.

```
make hist-test      # CI, both views
make hist-faults    # 18 planted faults, CI under plants
```

Tools: Verilator 5.046, g++ 12.4, C++ at -O1. One view runs 4.7 million
`core_clk` cycles in 21 s on an idle core, and the saturating interval of
32,769 frames takes more than half of them. `make -j8 hist-test` took 24 to
42 s with both builds, and `make -j8 hist-faults` 164 to 180 s, on a
machine shared with other runs (load average 24 to 41 on 15 cores).

## Result

The RTL is `chan_history.sv` of commit 59274dd, merged into this branch in
6b992c5. 27 of the 29 checks pass in both views and on seeds 1 to 10, and
every limit trigger comes 13 to 51 cycles after its mark. Two checks fail,
alike in both views and on every seed:

```
FAIL interval_write: cycle 430435, 0x330 reads 0x00040000, expected 0x00000001 (mark 0 cycles after the write cycle, length 5 to 1 after 3 frames)
FAIL interval_write: cycle 431075, 0x330 reads 0x00040000, expected 0x00000001 (mark 0 cycles after the write cycle, length 5 to 4 after 3 frames)
FAIL overrun_count: cycle 573738, 24 slips of channel 12 lost, HIST_OVERRUN counted 6
```

A request taken in cycle s writes its register with the edge that ends
cycle s + 1. The unit counts a slip of cycle s + 1 after a `SLIP_COUNT`
clear, as `core_regs` does with its counters, and `slip_clear_race` passes.
A frame mark of the same cycle is compared with the old `HIST_INTERVAL`,
because `end_now` reads the register that the edge is writing. The
interface reference gives the new length to the frame start that meets the
write in one cycle. Marks one cycle earlier or later agree with the model.

The unit keeps the two low bits of each slip count in flip-flops and sends
a carry to the count RAM at the channel's slip visit, once every 192
cycles. A slip that needs a second carry while one waits loses four slips
and adds one to `HIST_OVERRUN`. Every lost justification event is counted,
so the accounting holds for the two justification bursts. Slips closer than
80 cycles cannot come from a framer, which needs 5 to 7 ODU1 frames to
regain frame, so the loss is outside the normal spacing.

Neither was changed in the RTL, which is written on another branch, and
both checks stay in and fail. Both stand in the known issues of the README.

| RTL | Checks passing | Failing |
|---|---:|---|
| 5154d30 | 27 of 29 | `interval_write`, `overrun_count` |
| 59274dd | 27 of 29 | `interval_write`, `overrun_count` |

On 5154d30 the first version of the bench failed `reset_first_cycle`,
`limit_trigger` and `random` as well, all from the same race. The reset
case marked two ports one cycle after the held `HIST_INTERVAL` write, and
at cycle 3,337,570 of the random run a mark of port 1 met a write taken a
cycle before. From then on the unit counted one interval fewer on that port
than the model, and every later read and trigger of the port failed. Since
then the reset case marks two cycles after the reset, the other cases move
such a write by a cycle, each race case starts from a reset, and the race is
judged by `interval_write` alone. The overrun case was split into one burst
per source, because the single burst gave `74 events lost ... with
HIST_OVERRUN 59` and hid which source was short.

## Planted faults

`tests/cases/hist_plants.tsv` was committed in eec5600 before its first
run, with 18 rows against 5154d30. All 18 were caught, in 504 s of wall
time at first, because each row ran the whole bench and its own clean run.
The shared runner now takes one clean log (`CLEAN_LOG`), and the bench
takes `--stop-on`, so a planted run ends once its checks have failed.

Commit 59274dd changed the lines of 11 rows, which now plant the same
faults in the new code. `ten_g_opu1_counted` became equivalent, since the
bins of a 10G port are now zeroed at the bin write, and stays in the table
as a comment. Its replacement `ten_g_opu1_kept` first named `mode_10g` and
was missed by it, because the planted OPU1 level takes no events and its
bins stay zero. It fails `limit_trigger`, and its row now names that check.

```
caught closing_dropped: FAIL mark_boundary: cycle 162621, 0x328 reads 0x00010000, expected bin 0x000 pos 2 neg 1 flag 1 (interval 16)
caught no_saturation: FAIL saturation: cycle 3196360, 0x328 reads 0x00000000, expected bin 0x000 pos 65535 neg 0 flag 0 (interval 0)
caught flag_live: FAIL bin_read: cycle 281679, 0x32c reads 0x00460001, expected 0x00460000
caught unwritten_bins: FAIL reset_values: cycle 387, 0x328 reads 0x531a8930, expected bin 0x000 pos 0 neg 0 flag 0 (cleared)
caught overrun_uncounted: FAIL overrun: cycle 566302, HIST_OVERRUN reads 0 after burst 0
18 of 18 planted faults caught
```

| Run | RTL | Rows | Caught | Wall time |
|---|---|---:|---:|---:|
| first run | 5154d30 | 18 | 18 | 504 s |
| one clean log, `--stop-on` | 5154d30 | 18 | 18 | 164 s |
| after the change of the unit | 59274dd | 18 | 17 (`ten_g_opu1_kept` on `mode_10g`) | 79 s |
| row on `limit_trigger` | 59274dd | 18 | 18 | 180 s |

No row plants a fault for `interval_write` or `overrun_count`, which fail
on the unchanged RTL, nor for `testbench`, which guards the stimulus.

## Not checked

- Wrap of `SLIP_COUNT` at 2^32 and a negative count of 65535, which one
  source cannot reach at one event per 80 cycles in an interval of at most
  65535 frames.
- A change of port mode in an interval with events. The interface
  reference does not say which mode such events count under.
- Bins written or `HIST_INTERVALS` changed more than 64 cycles after the
  mark would fail here. The interface reference bounds only the limit
  trigger, which 59274dd pulses with the `HIST_INTERVALS` change.
- Both views of `mem_sdp` read the old word in the cycle it is written in
  Verilator, so a read of the silicon macro's undefined word would pass.
  The RTL of 59274dd serves bin reads only in steps in which it writes no
  bin, which was read in the RTL and not shown by a run.

## Revised slip ports

The area revision (6dabe9f to c55aef2) gave `chan_history` an ODU1 slip
pulse per channel and an ODU2 pulse per port, each with the value held by
its framer, and made `HIST_OVERRUN` count visits instead of lost events.
The bench (4187730) now drives both kinds of slip, holds the values as the
framers do and carries an ODU2 slip to the channels of its port in the
model. `LAST_SLIP` is judged as the latest slip counted on the channel, and
`overrun_count` as one count per visit that found a loss, between the lost
events divided by the most one visit can find and the number of visits the
burst reaches. The RTL is that of b1940a0.

| Bench | RTL | Checks passing | Failing |
|---|---|---:|---|
| old bench, old ports | 59274dd | 27 of 29 | `interval_write`, `overrun_count` |
| revised bench | b1940a0 | 29 of 30 | `last_slip_follower` |

`interval_write` and `overrun_count` pass in both views. The new check
`last_slip_follower` fails three times in each view, on the directed case
only, because the random run gave no such read:

```
FAIL last_slip_follower: cycle 565678, 0x3d4 reads 0x0001ef1f, expected 0x000104d2
```

Port 1 took an ODU2 slip of 1234 bytes in tributary mode, went to 10G mode
and took an ODU2 slip of -4321 bytes, which counts on channel 4 alone.
`LAST_SLIP` of channels 5 to 7 then reads -4321, because the unit reads the
value held by the port's ODU2 framer through the channel's level bit. The
interface reference gives the latest slip of the channel, 1234. The RTL was
not changed here, and the check stays in and fails.

`make hist-test` took 50 to 58 s with both views, and it is the only
target of `make -k -j8 ci` on 127365e that failed. The first run of the
planted faults caught 21 of 22. `late_wakeup` delays the first request after
a reset by a cycle, and the unit now writes `HIST_INTERVAL` at the edge
that takes the request, so the delayed write still reached the mark two
cycles after the reset. The reset case now also marks port 0 one cycle
after the reset, and the row is caught again:

```
caught late_wakeup: FAIL reset_first_cycle: cycle 15794, 0x330 reads 0x00000001, expected 0x00000002
caught odu2_fanned_in_10g: FAIL slip_count: cycle 565398, 0x3a4 reads 0x00000002, expected 0x00000000
caught overrun_per_loss: FAIL overrun_count: cycle 574730, 38 server events of channel 5 lost, HIST_OVERRUN counted 6, expected 1 to 2
22 of 22 planted faults caught
```

| Run | Rows | Caught | Wall time |
|---|---:|---:|---:|
| eleven rows re-pointed, four new | 22 | 21 (`late_wakeup` missed) | 196 s |
| reset case with a mark one cycle after the reset | 22 | 22 | 144 s |

The re-pointed rows plant the same faults in the new code. `last_slip_cleared`
adds a flag that zeroes the `LAST_SLIP` read after a clear, since the unit
no longer keeps a copy to clear. `unaligned_decode` now drops the byte
offset of reads alone. The four new rows carry an ODU2 slip of a tributary
port to channel `4p` alone, carry one of a 10G port to every channel, keep
the level bit over an ODU1 slip and count three per visit in `HIST_OVERRUN`.

Not checked: a frame mark in the first cycle after a reset, which the unit
does not count (read in the RTL, whose comment relies on `otn_core` giving
none in the first six cycles). The bench gives one there, but the interval
of one frame that follows hides the difference.

## LAST_SLIP of a follower, third area attempt

`last_slip_follower` found a difference between the RTL and the interface
reference. From b1940a0 on, channels `4p+1` to `4p+3` of a port that went
to 10G mode after an ODU2 slip keep their level bit, so after a later ODU2
slip of channel `4p` alone they read that slip's value (-4321) with bit 16
set. The interface reference then gave the latest slip of the channel
(1234). It was made precise in 5d4e563: with bit 16 set, `LAST_SLIP` gives
the value of the latest ODU2 slip of the port. The RTL was not changed.

The model of the bench now reads an ODU2 slip through the port's latest
ODU2 slip (6b5de3c). `last_slip_follower` still judges exactly the reads
of channels `4p+1` to `4p+3` whose latest slip is an ODU2 slip followed by
a later ODU2 slip of the port, and it now expects that later value with
bit 16 set. It passes on the RTL of 59f517c. A new planted fault,
`follower_level_dropped`, clears the level bit of those channels while
their port is in 10G mode and fails it:

```
caught follower_level_dropped: FAIL last_slip_follower: cycle 565678, 0x3d4 reads 0x00000000, expected 0x0001ef1f
```

The merge of 59f517c moved the lines of two rows, which now plant the same
faults in the new code. `slow_host_slot` keeps the carry deferral of the
host slot, and `overrun_per_loss` adds three to the four low bits of
`HIST_OVERRUN` that stay in flip-flops. The patterns of `last_slip_cleared`
and `level_kept` span several lines and still occur once, unchanged.

| Run | RTL | Checks passing | Plants caught |
|---|---|---:|---:|
| revised bench | b1940a0 | 29 of 30 (`last_slip_follower`) | 22 of 22 |
| model after 5d4e563, two rows re-pointed, one new | 59f517c (87b84d8) | 30 of 30 | 23 of 23 |

`make hist-test` took 76 s with both builds on a lightly loaded machine,
each view running about 4.7 million cycles. `make -j8 hist-faults` took
90 s for the 23 rows with the clean log of the CI run in place, and
`make -j8 ci` on 87b84d8 passed both targets too.

Not changed: the slip probe of the top-level testbench still compares
`LAST_SLIP` with the latest slip counted on the channel, so a case that
reads a follower after such a slip would fail there. No CI case does.
