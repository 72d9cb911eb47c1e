# Justification history at the top level

Seven CI cases (`tests/cases/tb/ci/hist_*.case`) compare the history of `chan_history` with the model at 240 payload columns. `tb/tb_history.cpp` books every matched decision to the ODU2 frame that carried its JC3 (a new field of the model's decisions, with the self-test `carrier`), counts the intervals from the frame marks at the unit's input and reads every bin of the ports in use. The RTL is that of 5154d30 as merged on this branch.

## First runs

The first runs took the specification of b293c3a, which counted a frame at every boundary between two frames in frame and had the bins of a 10G port hold zero at the levels that keep no history. Every case failed at the first frame in frame after a reset, because `otn_core` marks every frame start in frame, the first one included. The cases with a 10G port and bins of the first intervals still in the ring failed on the not-in-run flag, which `chan_history` writes from the channel's state also at the zero levels.

```
FAIL  t=242.241 us core cycle 12112: port 0: frame mark at core cycle 12112 for the frame start at 12106, which does not join two frames in frame
FAIL  t=937.577 us core cycle 46878: history bin 110 (channel 8 OPU1 level, bin 0) reads +0 -0 flag 1 between core cycles 36318 and 36324, the model gives interval 0 +0 -0 flag clear
```

The specification of d444f48 counts one frame at the start of every frame in frame, so the first interval after the core reset holds one frame fewer, and has the zero levels hold zero counts. The harness now follows it, and both checks pass. The interface reference still says that those bins hold zero.

The first `hist_core_reset` lost the reply of the request sent right behind the held read of 64 registers. The management unit found the long reply still in its transmit queue and dropped the short one. The held read now goes alone behind the reset write.

`hist_shadow_every_read` was missed at first, because a shadow taken again at the `HIST_BIN_FLAG` read changes only what a later read sees, and the reads alternated data and flag. Each group of bins now ends with a second `HIST_BIN_FLAG` read that must not change, and the row is caught.

## Results

`make -j8 tb-ci` on edf7d97 passed 150 of 150 runs in 528 s with the machine shared. The RTL of edf7d97 equals that of abe9d3c but for a comment in `port_align`.

| Case | Silicon wall | FPGA wall | Simulated | Compared |
|---|---|---|---|---|
| `hist_corners_dense` | 31.4 s | 32.8 s | 1770 us | 1024 bins, 765 of intervals 16 and up, 423 with counts |
| `hist_corners_random` | 40.7 s | 38.4 s | 1970 us | 1024 bins, 541 of intervals 16 and up, 344 with counts |
| `hist_ring_advance` | 15.7 s | 14.9 s | 1052 us | 512 bins, 6 read while their interval ended |
| `hist_not_in_run` | 31.8 s | 34.9 s | 1961 us | 384 bins, 40 flagged |
| `hist_interval_write` | 21.3 s | 16.6 s | 1311 us | 512 bins, 6 intervals ended at the next frame, 18 at the new length |
| `hist_core_reset` | 23.7 s | 26.7 s | 1858 us | 64 registers at reset values, acknowledge 5 cycles after the reset, 768 bins, 282 never written |
| `hist_limits` | 45.6 s | 42.7 s | 2964 us | 9 triggers predicted and seen, 39 quiet interval ends, 0 either way |

No case has a bin whose counts were not predicted. The limit triggers came 23 to 57 cycles after the framer's frame start, against a bound of 63.

```
      t=2964.304 us: history: 834 frame marks, 20 HIST_INTERVALS reads compared, 9 limit triggers, 39 quiet interval ends, 0 either way
--- 150 of 150 runs passed, 0 failed, 528 s, summary in build/tb/summary-p240.txt
```

## Planted faults

The seven rows of `tests/cases/tb_plants.tsv` on `chan_history.sv` ran with `make tb-plant-one` on abe9d3c, four at a time in 3 min 49 s, silicon view. All seven were caught.

| Row | Case | First failure |
|---|---|---|
| `hist_end_window_earlier` | `hist_corners_dense` | bin 014 reads +1 -0, the model gives +0 -0 |
| `hist_ring_of_eight` | `hist_corners_random` | bin 038 (bin 8) reads +4332 -64461 |
| `hist_shadow_every_read` | `hist_ring_advance` | `HIST_BIN_FLAG` 001d0000 and then 001e0000 |
| `hist_length_equal` | `hist_interval_write` | `HIST_INTERVALS` 000f000a, the frame marks give 00010012 |
| `hist_unwritten_bin_read` | `hist_core_reset` | `HIST_BIN_DATA` 00010000 in the first accesses after the reset |
| `hist_not_run_last_cycle` | `hist_not_in_run` | bin 002 with the flag clear, the model gives set |
| `hist_limit_levels_swapped` | `hist_limits` | a trigger on channel 3 for a net within the limits |

`hist_length_equal` is added to the CI rows. `make model-test` passed 23 self-tests and `make model-faults` caught 25 of 25 in 3 min 12 s, the `carrier` row included.

Not run: the full table of `make tb-plant`, `make tb-plant-ci` as a target, the full-frame cases, coverage and the netlist smoke test.

## Area revision (ee3b4f3)

The seven history cases pass in both views on the RTL of b1940a0, 8.0 to
24.0 s each, with no change to `tb/tb_history.sv`, whose probes use only
ports of `port_align` and `chan_history`. Three rows on `chan_history.sv`
named lines that the revision rewrote, and now plant the same faults in the
new code. `hist_end_window_earlier` marks an event closing while the port's
bins are written, `hist_ring_of_eight` drops bit 3 of the bin index and
`hist_length_equal` ends an interval only at equality. All three were
caught with `make tb-plant-one`:

```
CAUGHT  hist_end_window_earlier by hist_corners_dense: history bin 014 (channel 0 OPU1 level, bin 4) reads +1 -0 flag 0 between core cycles 61066 and 61070, the model gives interval 36 +0 -0 flag
CAUGHT  hist_length_equal by hist_interval_write: port 0: HIST_INTERVALS reads 000f000a (request at core cycle 37372, acknowledge at 37376), the frame marks give 00010012
CAUGHT  hist_ring_of_eight by hist_corners_random: history bin 040 (channel 2 server level, bin 0) reads +0 -0 flag 0 between core cycles 26934 and 26938, the model gives interval 0 +0 -1 fla
```

The case `trace_lost_records` failed in both views on its minimum of 100
lost records. Since b1940a0 no channel passes through prefill in the cycle
of a `PORT_MODE` write, so its eight writes lose 69 records instead of 197.
Every loss is still counted in `TRACE_LOST` with `TRACE_STATUS` bit 6 set,
and the case now needs 50.

```
      t=1051.338 us: TRACE_LOST 69, status 00000054; records missing from the trace: 69 older than 256 cycles before the stop, 16 younger
```

`make -k -j8 ci` on 127365e took 16 min 39 s, and every target passed
except `hist-test`, which fails on `last_slip_follower` as the record of the
unit testbench gives. `tb-ci` passed 174 of 174 runs (87 cases, both views)
in 675 s while the other targets ran, `tb-plant-ci` caught 17 of 17,
`hist-faults` 22 of 22 and the drawn faults 3 of 3. `make synth` gave
35,434 LUT4, 5,416 CCU2C, 35,731 flip-flops, 113 DP16KD and 32 MULT18X18D
and passed its check. The first `tb-ci` on these sources, before the
change of `trace_lost_records`, passed 172 of 174 in 279 s on an idle
machine.

Not run: the full table of `make tb-plant`, the full-frame cases and the
FPGA view of the planted rows.
