# Frame slips at the top level

The top-level testbench had no way to make a true frame slip, and the model
knew nothing of slip counts. The model now keeps a frame reference for each
ODU1 framer and for a framer of its own on the ODU2 byte stream of each
line, and its line can corrupt two ODTU12 JC copies so that a chosen number
of ODU1 bytes is gained or lost, add or take ODU2 bytes, and shift one
tributary's ODU1 stream. The harness compares every slip at the inputs of
`chan_history` with the model as it comes, reads `SLIP_COUNT`, `LAST_SLIP`
and `HIST_OVERRUN` at the end of every case, and times trigger source 6
from the regain of frame at the unit ports. Six CI cases use this:
`slip_odtu`, `slip_odu2`, `slip_no_count_line`, `slip_no_count_config`,
`slip_count_clear` and `slip_raw_capture`.

Three first runs failed on the harness or the cases, not on the RTL. The
probes called the harness before the power-on reset, with random flop
values, and reported slips of 13889 bytes at time 0. They are now ignored
until `por_n` rises, as the other checkers are. In `slip_count_clear` a
second slip on channel 9 came while the channel was still in prefill from
the first, so its entry to run ended the new interruption and the restart
failed as a fill block after acquisition. The case now waits for
acquisition after each slip. In `slip_no_count_config` the device restarted
channel 5 at the `CHAN_BMP` write and found the shifted ODU1 frame one frame
before the model's framer, which no write restarts, and the client bytes of
that frame were not in the model's stream. Five errored ODU1 FAS instead of
four make both lose the old place on the same frames.

```
      t=502.841 us: channel 5: ODTU12 JC copies 3 carry 0 for the 1 sent, in ODU2 frame 77
      t=723.361 us: channel 5: ODU1 slip of -1 bytes
      t=1208.508 us: channel 4: ODU2 slip of 7 bytes
      t=1539.568 us: channel 8: ODU2 slip of -300 bytes
      t=2339.381 us: trace trigger source 6 sent 4 cycles after the ODU1 framer of channel 5 regained frame
      t=909.965 us: JC1 of channel 4 (ODU2 frame 88) left the pins 10215 words before the trigger word
```

| Item | Before | After |
|---|---|---|
| CI cases, short frames | 68, 136 runs | 74. `make tb-ci` on f6452b1 (hist-core da41151 with hist-unit 5154d30): 144 of 148 runs pass in 519 s of runs on 14 jobs. `trace_registers` and `mgmt_unmapped_reads` fail in both views on the new register map, as `runs/slip-sources.md` records |
| the six slip cases, both views | | 12 of 12 pass on 1f67d68 (hist-core fc2e4cc), 5.5 to 22.4 s each, two at a time on a loaded machine. `slip_odtu` is the longest with 2.67 ms simulated |
| model self-tests | 22 | 27 of 27 pass (`slip_fold`, `slip_odtu`, `slip_odu2`, `slip_odu1` and `slip_cause` are new) |
| model planted faults | 24 | `model/plant_faults.py` catches 29 of 29 |
| `tb_plants.tsv` rows | 64 | 74. The ten new rows ran in the silicon view and all ten were caught (6 min 17 s on five jobs) |

| Planted fault | Case | First failure |
|---|---|---|
| `odu1_kept_odu2_loss` | `slip_odu2` | channel 6: ODU1 slip of 304 bytes at chan_history, the model found none |
| `odu2_slip_sign` | `slip_odu2` | channel 4: ODU2 slip of -7 bytes, the model found 7 |
| `odu2_slip_not_fanned` | `slip_odu2` | wait_slips: still waiting for the slips of channels 5 to 7 |
| `odu1_slip_sign` | `slip_odtu` | channel 5: ODU1 slip of 1 bytes, the model found -1 |
| `slip_trigger_unmasked` | `slip_odtu` | source 6 sent 23689 cycles after the regain of the last masked slip |
| `slip_trigger_late` | `slip_odtu` | source 6 sent 7 cycles after the regain, so taken after 5, limit 4 |
| `odu2_kept_align_loss` | `slip_no_count_line` | channel 4: ODU2 slip of 85 bytes, the model found none |
| `odu1_kept_bmp_change` | `slip_no_count_config` | channel 5: ODU1 slip of 3 bytes, the model found none |
| `last_slip_cleared` | `slip_count_clear` | channel 9: LAST_SLIP reads 00000, the last slip was 0ffff |
| `slip_source_from_limit` | `slip_raw_capture` | capture not stopped within 2 ms |

The register checks that no row reaches were seen to fail on copies of
`chan_history` that were not committed: a `SLIP_COUNT` write that leaves the
low bits ("SLIP_COUNT reads 2, the slips since its clear give 0 to 0"),
every slip counted in `HIST_OVERRUN` ("HIST_OVERRUN reads 3") and no
`slip_trigger` ("no slip_trigger within 2 cycles of the slip"). A copy of
`slip_raw_capture` with a post-trigger count of 9000 fails
`expect_slip_cause`, because the corrupted JC blocks left the pins 10215
words before the trigger word and 7384 pre-trigger words are kept.

Not checked: a slip in the cycle of the clearing write, left to the history
unit testbench. The drops at a clock loss, a line-receive reset and a mode
change are not told apart from the drop at a loss of alignment, which each
of them also causes in this harness, so a fault that removes only one of
them would pass. Slips of exactly -2C or +2C - 1 bytes, an ODTU12 slip of -2
or 3 bytes, full frames, coverage and the planted-fault rows in the FPGA
view were not run.

## Revised slip ports (46892a5)

After the area revision `chan_history` has no per-channel slip input, and
`tb/tb_slip.sv` no longer built (`Can't find definition of variable:
'slip_valid'` at the bind to `chan_history`). The probe now takes the
ODU1 and ODU2 slip pulses at the unit's ports, carries an ODU2 slip to the
channels of its port by `port_mode_10g` as the specification does, and
reads the held framer value a cycle after the pulse, because the framers
guarantee it only from then. Each slip keeps the cycle of its pulse, so the
two-cycle bound on `slip_trigger` and the source 6 lag are measured as
before. The fan-out of the unit itself is judged by the trigger check and
the register reads.

All six slip cases pass in both views (8.5 to 31.5 s each), and the slips
found agree with the earlier runs:

```
      t=1208.528 us: channel 4: ODU2 slip of 7 bytes
      t=1539.588 us: channel 8: ODU2 slip of -300 bytes
```

Four rows named code that moved. `odu2_slip_not_fanned` now plants the
fan-out in `chan_history`, `odu2_slip_sign` the held value of `port_align`,
`odu1_kept_odu2_loss` the reworded drop in `otn_core`, and
`last_slip_cleared` zeroes the `LAST_SLIP` read after a clear through an
added flag, because the unit keeps no copy of the value. The first run of
that row ended as stale, since the `\n` in its expression was expanded by
the shell's `echo` and split the row. Its expression now has none.

| Row | Case | First failure (ee3b4f3, silicon view) |
|---|---|---|
| `odu1_kept_odu2_loss` | `slip_odu2` | channel 6: ODU1 slip of 304 bytes at chan_history, the model found none |
| `odu2_slip_sign` | `slip_odu2` | channel 4: ODU2 slip of -7 bytes at chan_history, the model found an ODU2 slip of 7 bytes |
| `odu2_slip_not_fanned` | `slip_odu2` | channel 5: no slip_trigger within 2 cycles of the slip at core cycle 60425 |
| `last_slip_cleared` | `slip_count_clear` | channel 9: LAST_SLIP reads 00000, the last slip at chan_history was 0ffff |

Not checked at the top level: `LAST_SLIP` of a follower channel of a 10G
port after a mode change, which the unit testbench finds wrong
(`last_slip_follower`), and an ODU1 and an ODU2 slip of one channel in one
cycle.
