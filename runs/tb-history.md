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
