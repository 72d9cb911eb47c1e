# Top-level cases after release 1.0

Six cases were added on deb2c62 and 170c700 for points that release 1.0 left
untested: lost trace records, a state change that waits behind another, the
upper clamp of the DPLL word, a marker row without its lane-0 marker, the
position of a raw trigger word and a late 10G mapping change. Each ran in
both views at `PAYLOAD_COLUMNS=240`, and each fails on the planted fault of
its row in `tests/cases/tb_plants.tsv`, built by `make tb-plant-one`.

| Case | Silicon view | FPGA view | Planted fault | Fault result |
|---|---|---|---|---|
| `trace_lost_records` | PASS, 9.6 s | PASS, 11.5 s | `lost_changes_uncounted` | caught |
| `trace_state_pairs` | PASS, 8.8 s | PASS, 11.4 s | `change_spare_stale` | caught |
| `dpll_clamp_high` | PASS, 5.4 s | PASS, 6.0 s | `freq_wraps_above_max` | caught |
| `lane_marker_upper_only` | PASS, 14.9 s | PASS, 12.2 s | `align_upper_marker_kept` | caught |
| `raw_trigger_lag` | PASS, 6.1 s | PASS, 8.3 s | `commands_claimed_late` | caught |
| `tenG_bmp_late` | FAIL, 5.6 s | FAIL, 7.1 s | the release RTL | see below |

`make -j8 tb-ci` on 170c700 ran the 74 CI cases in both views in 213 s.

```
--- 146 of 148 runs passed, 2 failed, 213 s, summary in build/tb/summary-p240.txt
```

## Lost records

The event check used to require every record that the harness saw before the
stop. It now matches the trace against the harness's list with gaps, and
every gap older than 256 cycles at the stop must be counted in `TRACE_LOST`.
In `trace_lost_records` eight `PORT_MODE` writes in one request restart the
sixteen channels of four 10G ports about 15 cycles apart.

```
TRACE_LOST 197, status 00000054; records missing from the trace: 197 older than 256 cycles before the stop, 16 younger
75 state change records compared, 197 seen by the harness and not in the trace, cycle offset -75
```

All 197 losses are state changes, counted exactly, with bit 6 set. The 16
younger records are fill and DPLL records of the last frame start before
the stop, which the end of the capture cleared from their slots. With the
state-change losses left out of the count (`lost_changes_uncounted`) the
check reads `TRACE_LOST 0, but 197 records ... are missing`.

The first version of the check placed the fill and DPLL records one frame
off, because with all four ports at nominal clocks the first eight records
repeated a frame later. Each kind is now tried first at the offset of a
kind already placed. Frame counts are also checked in cycle order, since
with the arbiter loaded a state-change record of frame 40 left after a fill
record of frame 41, which the specification allows.

## A state change behind another, and a glitch

`trace_state_pairs` changes the mapping of a 10G port under an event trace.
Its four channels go from run to down and on to prefill in consecutive
cycles, so each second change lands in the spare entry of the two-deep slot.
The coverage build shows the two lines that `tests/coverage/uncovered.tsv`
listed as missing tests reached by this case (4 executions of the spare
load) and by `trace_lost_records` (39).

```
408: 993244         if (change_load[c] && change_after[c] == 2'd1)
409: 000004           change_spare[c] <= change_new;
```

A trace of one 10G port through a `PORT_MODE` write to tributary mode and
back shows a glitch of `otn_core`. On the write back to 10G mode the lead
channel, then in down, sees the new mode one cycle before `mode_hold` and
enters prefill for one cycle.

```
STATE ch 4 00000001 cycle 23653
STATE ch 4 00000010 cycle 23654
STATE ch 4 00000001 cycle 23655
```

Three changes in three cycles overfill the slot, and three of the four
channels lost a record. The specification asks for down for at least one
cycle and does not forbid the prefill cycle before it, so no case fails on
it.

## Upper DPLL clamp

`f` passes 2^32 - 1 only with `f_nominal` within 41,942,783 of it, and the
NCO then empties the elastic FIFO in about 2,500 cycles. `dpll_clamp_high`
writes `F_NOMINAL_10G` 21,000,000 low, then 0xFFFFFFFF for one sample, and
restarts the port with two `PORT_MODE` writes in the request that restores
the word.

```
channel 8: DPLL word 4294967295 from f_nominal 4294967295 with a fill of 1044 words
total dpll_clamped_high = 1
```

No elastic FIFO alarm followed. The port acquired again 145 us later from a
holdover word about 7% fast, and at the end of the case, 7 samples on, the
fill error was -71 words and the integrator had left its upper limit. With the clamp replaced by a
wrap (`freq_wraps_above_max`) the word is 667,129 and the model's
4,294,967,295.

## Marker row without lane 0

`lane_marker_upper_only` leaves out the lane-0 marker of one row on a
tributary and on a 10G port. Each loses alignment once with its lanes
locked, sends fill within 27 us and aligns again, and every client of the
other ports stays bit-exact. With the drop limited to a missing marker on
lanes 1 to 3 (`align_upper_marker_kept`) the port stays aligned one word
off on lane 0 and the decisions of its channels differ from the model's,
while `lane_marker_missing` still passes.

## Late 10G mapping change

`tenG_bmp_late` writes `CHAN_BMP` about 40% into the first frame that the
line sends in the new mapping. On this tree the change from BMP back to AMP
fails, because the channels restart at the write and the rest of that AMP
frame, read as BMP, brings a stuff byte into the restarted client.

```
port 2: AMP from the frame of MFAS 7a, started 186 core cycles after the CHAN_BMP write took effect
FAIL 10G client of port 2: byte 109085 of the model's stream differs after 38500 bytes compared (tx cycle 97070): received 00 d4 c6 b0 9c a6 e1 08, expected d4 c6 b0 9c a6 e1 08 73
```

The restart at the frame start that takes the mapping, as in 63a9297, was
copied into an export of 170c700 (`port_oh` with `mapping_taken` and the
`otn_core` hold of two cycles). There `tenG_bmp_late`, `bmp_change_running`,
`tenG_bmp`, `trace_state_pairs` and `trace_lost_records` passed in both
views, with 197 records lost as before. The case has no planted-fault row,
because the fault it exists for is the release RTL itself.

A merge of fc2e4cc, which carries 63a9297 and the slip and history units,
into bba9064 went through without conflicts and was run, not committed.
`make -j8 tb-ci` passed 144 of 148 runs in 287 s, `tenG_bmp_late` and the
other five new cases among them in both views, with 197 records lost in
`trace_lost_records` as before. `mgmt_unmapped_reads` and `trace_registers`
failed in both views, as they do on fc2e4cc alone, because the harness there
still expects 0x320 to read as zero and `TRACE_TRIG_EN` to hold no bits above
5.

```
FAIL  t=492.343 us core cycle 24618: unmapped address 00000320 reads 00002710
FAIL  t=502.011 us core cycle 25101: trace registers after ones: register 40c reads 000000ff, expected 0000003f
--- 144 of 148 runs passed, 4 failed, 287 s, summary in build/tb/summary-p240.txt
```

## Not checked

The late write is timed from a decision by a fixed 4.5 us, so a slower
management path would move it, and the takeover check then fails rather
than passing silently. The end of a capture is taken as at most 64 cycles
after the stop command's acknowledge, which was not measured.
