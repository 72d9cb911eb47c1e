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
