# Planted faults in the top-level testbench

## Whole table in one run, release 1.0

`make tb-plant` ran every row of the table as one target in the release run of d6d46c8 (`runs/release-run.md`), and
all 64 rows were caught. The 16 CI rows were caught in the same run.

```
--- 16 of 16 planted faults caught
--- 64 of 64 planted faults caught
```

## One table, CI selection, commit c22f49e

The rows of the five groups of new cases were merged into one table of 64
rows (`start_stop_runs` of the register cases was renamed
`start_stop_shadow`, because two rows had the same name). Each row builds
its own copy of the core, so the whole table takes about 45 minutes on
three jobs and runs with the full-size runs (`make tb-plant`, part of
`plants-all`). CI runs the 16 rows of `TB_PLANT_CI`, one or more for each
unit with short cases, and all 16 were caught in the CI run of c22f49e:

```
CAUGHT  raw_gap_not_flagged by trace_gap: TRACE_STATUS 00000014 after a line-receive reset of the captured port, expected stopped with the g...
CAUGHT  mdio_turnaround_driven by mdio_registers: MDIO PHY: eth_tx_clk cycle 63817: MDIO not released by the master in bit 47 of a read
CAUGHT  first_cycle_skipped by core_reset_held_request: core_regs access 004 held over the core reset acknowledged 4 cycles after the reset ...
--- 16 of 16 planted faults caught
```

Every row was caught on the branch that added it, in the whole table of
that branch (31, 32, 33, 36 and 32 rows). The whole table of 64 rows has
not run as one target on one commit: the release run of c22f49e had
caught the rows it reached when it was stopped. `raw_gap_not_flagged`
now proves its case, since the store passes `trace_gap`.


## Rows for the trace and SDRAM error paths

Six rows were added for the cases of the trace and SDRAM error paths, each planted in the unit that its case aims at. `make tb-plant TB_PLANT_JOBS=1` then ran every row of the table on commit ae5f48e, one copy at a time in the silicon view, in 44 min 45 s. All 31 rows were caught.

| Fault | File | Case | Result | First failure |
|---|---|---|---|---|
| `restart_waits`, a start while running waits for the capture to end | `trace_store.sv` | `trace_start_running` | caught | trace_status (line 27): TRACE_STATUS 0000001b has bit 1 (triggered) set |
| `start_stop_runs`, start and stop in one write leave the capture running | `trace_store.sv` | `trace_start_running` | caught | TRACE_STATUS 00000011 after a start and stop in one write, expected stopped and neither running, triggered nor wrapped |
| `gap_addr_at_base`, `TRACE_GAP_ADDR` leaves out the words held at the reset | `trace_store.sv` | `raw_capture_gap_clock` | caught | TRACE_GAP_ADDR 000700, the image runs without a break up to word 000704 |
| `row_miss_as_hit`, another row of an open bank taken as a hit | `sdram_ctrl.sv` | `sdram_row_miss` | caught | trace read of word 000800 gives f10ab7f1, the SDRAM holds 973cb13b |
| `read_before_ready`, a trace read taken while the controller restarts | `trace_store.sv` | `sdram_reset_trace_read` | caught | trace read in the first cycle after the sdram reset served 59 cycles after the reset ended, before the SDRAM was initialized again |
| `rx_reset_keeps_reading`, the engine reads on after the receive buffer resets | `mgmt_engine.sv` | `eth_rx_reset_reading` | caught | write queued behind the eth_rx reset write: no valid reply (no reply after 8 copies) |

```
CAUGHT  rx_reset_keeps_reading by eth_rx_reset_reading: write queued behind the eth_rx reset write: no valid reply (no reply after 8 copies)
--- 31 of 31 planted faults caught
```

`row_miss_as_hit` also leaves both row-miss totals at 0. `raw_capture_gaps` has no row, because it fails on the unchanged RTL, so a row for it would be caught whatever the fault.

Three checks of the harness were planted in a copy of `tb/tb_main.cpp` instead, because no RTL fault reaches them alone. Moving the recorded start of a capture 1,000,000 line edges later fails `trace_start_running` with "raw image starts at line edge 169840, before the start command took effect at 1169406". Recording the end of a line-receive reset 40 samples late fails `raw_capture_gap_clock` with "the run after gap 0 begins at line sample 28904, the reset ended at 28934", and dropping the record of the reset fails it with "1 breaks in the raw image, port 0 had 0 line-receive resets during the capture". The same copy without a planted check passes.
## Rows for the management error and held core reset cases

Eleven rows were added to `tests/cases/tb_plants.tsv`, one or more for each new case, in the receive MAC (`eth_rx.sv`), the request engine (`mgmt_engine.sv`), `core_regs.sv` and the register bridge connection in `mgmt_top.sv`. The whole table then ran with `make tb-plant TB_PLANT_JOBS=2` on commit c34212e, with only comments and documents changed in the working tree, silicon view, in 2,353 s of wall time.

```
--- 36 of 36 planted faults caught
```

| Fault | File | Case | First failure |
|---|---|---|---|
| `preamble_any_byte`, any byte before the SFD taken as preamble | `eth_rx.sv` | `mgmt_frame_errors` | bridge presents write 004 data 85720571, the request asked for read 004 |
| `oversize_one_late`, a frame of 1519 bytes taken | `eth_rx.sv` | `mgmt_frame_errors` | bridge presents write 004 data 4abf2400, the request asked for write 004 data b66037e7 |
| `full_buffer_committed`, a frame that found the buffer full committed | `eth_rx.sv` | `mgmt_frame_errors` | third frame of 1518 bytes answered, the receive buffer had no room |
| `rx_er_ignored`, RX_ER inside a frame ignored | `eth_rx.sv` | `mgmt_frame_errors` | bridge presents write 004 data 4abf2400, the request asked for write 004 data b66037e7 |
| `register_count_65`, 65 register items executed | `mgmt_engine.sv` | `mgmt_request_errors` | register access read 000 at the bridge that no request asked for |
| `short_request_executed`, a request shorter than its count executed | `mgmt_engine.sv` | `mgmt_request_errors` | register access write 004 at the bridge that no request asked for |
| `default_mac_matched`, frames matched against the default MAC address | `mgmt_engine.sv` | `mgmt_address_change` | read at the new address: no valid reply (no reply after 8 copies) |
| `high_address_bits_ignored`, bits 31:12 of an item address ignored | `mgmt_engine.sv` | `mgmt_unmapped_reads` | register access read 000 at the bridge that no request asked for |
| `port_status_aliased`, 0x050 to 0x07F read `PORT_STATUS` | `core_regs.sv` | `mgmt_unmapped_reads` | unmapped address 00000050 reads 000001fd |
| `bridge_reset_by_core`, bridge core side reset by the core reset | `mgmt_top.sv` | `core_reset_held_request` | total first_cycle is 0, the case needs 1 to 1 |
| `first_cycle_skipped`, `core_regs` idle in its first cycle after a reset | `core_regs.sv` | `core_reset_held_request` | core_regs access 004 held over the core reset acknowledged 4 cycles after the reset ended, not taken in the first cycle (latency 3) |

`oversize_one_late` and `rx_er_ignored` are caught by the write in the faulty frame reaching the bridge, not by the counters, which the case reads only afterwards. `bridge_reset_by_core` is caught by the missing hold: the bridge drops `reg_valid` in the reset and presents the write again later, so the latency check never starts and the `first_cycle` total stays at 0.

`first_cycle_skipped` was first reported stale, because its expression held `\n` and the target reads rows with `echo`, as `warm_stop_addr_cleared` had been. The expression now declares its register on one line. The 25 older rows were all caught again.

## Rows for the short trace buffer, the 10G takeover and the SDRAM reset

Five rows were added to `tests/cases/tb_plants.tsv`. Two come from the checks of the short trace buffer and of the 10G mapping takeover, which had been seen to fail on copies of the RTL but had no row, and three from the reset of the SDRAM domain alone. They were run alone with `make TB_BUILD=build/tb/warm TB_PLANTS=<the five rows> TB_PLANT_JOBS=2 tb-plant` on the working tree after commit ec0af27, and all five were caught.

| Fault | File | Case | Result | First failure |
|---|---|---|---|---|
| `store_addr_not_wrapped`, write address not wrapped in a short buffer | `trace_store.sv` | `trace_raw_capture` | caught | TRACE_STOP_ADDR 004a00 or TRACE_TRIG_ADDR 002a00 outside the 16384-word buffer |
| `oh_mapping_mid_frame`, 10G mapping taken at word 144 | `port_oh.sv` | `bmp_change_running` | caught | port 2: decision of MFAS fa read in AMP, its frame started at core cycle 82947 and the CHAN_BMP write of line 36 took effect at 82863 |
| `warm_stop_addr_cleared`, stop address cleared by an SDRAM reset | `trace_store.sv` | `sdram_reset_capture` | caught | TRACE_STOP_ADDR 000000 after the sdram reset with TRACE_WRITTEN 1536 |
| `capture_record_not_kept`, capture record reset with the domain | `trace_store.sv` | `sdram_reset_capture` | caught | TRACE_STATUS 00000010 after the sdram reset, expected the capture stopped and the SDRAM ready |
| `warm_power_up_wait`, power-up wait after every reset | `sdram_ctrl.sv` | `sdram_reset_capture` | caught | SDRAM mode register not loaded in the 917 cycles since the sdram reset ended, expected after at most 64 |

```
CAUGHT  warm_stop_addr_cleared by sdram_reset_capture: TRACE_STOP_ADDR 000000 after the sdram reset with TRACE_WRITTEN 1536
--- 5 of 5 planted faults caught
```

The first run had `warm_stop_addr_cleared` as stale, because its expression held a `\n`, which `echo` in the target turns into a line break and so splits the row. The expression now keeps the change on one line. The 20 older rows were not run again.

## Eleven rows on commit 4b36eb3

`make tb-plant TB_PLANT_JOBS=2` builds, for every row of `tests/cases/tb_plants.tsv`, a copy of the RTL with the row's `sed` expression applied under `build/tb/plant/<id>` (silicon view, `PAYLOAD_COLUMNS=240`) and runs the named CI case, which must fail. The last run, with the RTL of commit 4b36eb3 and 11 rows, took 4 min 10 s on two jobs.

| Fault | File | Case | Result | First failure |
|---|---|---|---|---|
| `jc_single_copy`, vote reads JC1 only | `jc_engine.sv` | `jc_one_copy` | caught | decision 33 of channel 8 differs |
| `pjo2_always_data`, PJO2 kept on a double positive | `jc_engine.sv` | `dense_trib_amp` | caught | OPU1 decision 9 of channel 3 differs |
| `mfas_no_flywheel`, one MFAS error reloads the counter | `port_oh.sv` | `mfas_errors_dense` | caught | clients not acquired within 1 ms |
| `fixed_stuff_kept`, CBR10G fixed stuff taken as data | `port_oh.sv` | `tenG_amp_plus20` | caught | 10G client byte 29673 differs |
| `bridge_not_centered`, bridge read from one word | `port_tx.sv` | `trib_amp_nominal` | caught | bridge fill assertion never armed |
| `bridge_no_flush`, bridges keep words on entry to down | `port_tx.sv` | `mode_change_running` | caught | 10G bytes not in the model's stream |
| `monitor_fast_toggle`, monitor samples divider bit 0 | `clk_monitor.sv` | `clock_offsets_no_false_loss` | caught | clients not acquired within 1 ms |
| `packer_not_held`, 10G stripe and packers not held in down | `otn_core.sv` | `rx_reset_running` | caught | 10G bytes not in the model's stream |
| `bmp_change_whole_port`, a mapping change takes its whole port down | `otn_core.sv` | `bmp_change_running` | caught | channel 0 entered down after a write that changes nothing it uses |
| `dpll_lock_early`, DPLL lock after 63 samples within 8 words | `dpll.sv` | `dpll_lock` | caught | channel 8: DPLL lock 1 after fill 1025, model 0 with 63 samples in a row |
| `holdover_not_in_prefill`, holdover flag cleared in prefill | `chan_buffer.sv` | `trib_amp_nominal` | caught | chan_buffer 0: holdover flag disagrees with the channel state |

```
CAUGHT  dpll_lock_early by dpll_lock: channel 8: DPLL lock 1 after fill 1025, model 0 with 63 samples in a row within 8 words (sample 63 in this run)
CAUGHT  holdover_not_in_prefill by trib_amp_nominal: chan_buffer 0 lane 0: holdover flag disagrees with the channel state (value 1) at TOP.otn_core.g_port[0].g_chan[0].buffer.tb_check
--- 11 of 11 planted faults caught
```

The first nine rows gave the same results as in the earlier run of 9 of 9.

`bmp_change_whole_port` was added with the mapping-change cases. Its copy of the simulator was also run on every other CI case, and only `bmp_change_running` and `config_write_no_change` failed, because no earlier case changes `CHAN_BMP` while traffic runs.

Two rows were changed before the run of 9 of 9. A first row that let the four 10G lanes take words from their own bridges (`port_tx.sv`, `word_ready`) was missed by `tenG_amp_minus20`: the bridges of a 10G port are written and flushed together, so their fills never part and the lanes stay in step. It was dropped as equivalent in normal operation. `bridge_no_flush` was first missed by `mode_change_running` because fill blocks discarded the unjudged words of the old mode. The stream check now judges waiting bytes before a fill block and ignores old-mode words for at most 200 `tx_clk` cycles after a mode change, and the row is caught. `packer_not_held` first removed the hold from the packers only, which the held stripe masked, and now removes it from both.

`mfas_no_flywheel` and `monitor_fast_toggle` are caught by a failed acquisition (the multiframe never locks, the clock is never present), not by a misrouted justification or a false loss in running traffic.

`dpll_lock_early` and `holdover_not_in_prefill` were added with the DPLL lock comparison, the holdover check and the case `dpll_lock`. The harness of commit 4b36eb3, built on a copy of the RTL with both faults, passed `dpll_lock` (without its `check_overhead` step and the two new totals, which that harness does not know), `trib_amp_nominal`, `clock_stop_restart`, `rx_reset_running` and `lane_lock_loss`. The holdover fault keeps bit 4 right in down and in run, which is all that `expect_holdover` and the end reads look at. With the new harness a simulator with `dpll_lock_early` passed the other 24 CI cases, because none of them keeps a channel in run for 63 samples, and in `dpll_lock` only the comparison at each sample fails, since the end reads find the model and the RTL both locked.

## Slip, history and open-point rows on commit 87b84d8

The merge of the third area attempt (59f517c) replaced the frame compare of
`chan_history` by a compare of the incremented count with `HIST_INTERVAL`,
so the pattern of `hist_length_equal` no longer matched. The row now turns
that compare into an equality with the length, 0 taken as 1, which is the
same fault as before. Every other row still matches and plants its fault
unchanged. The 22 rows of the slip, history and open-point cases then ran
with `make tb-plant TB_PLANTS=<those rows> TB_PLANT_JOBS=3` in the silicon
view, in 31 min of wall time beside a CI run (load average near 30 on 15
cores), and all were caught.

```
CAUGHT  hist_length_equal by hist_interval_write: port 0: HIST_INTERVALS reads 000f000a (request at core cycle 37372, acknowledge at 37376), the frame marks give 00010012
CAUGHT  last_slip_cleared by slip_count_clear: channel 9: LAST_SLIP reads 00000, the last slip at chan_history was 0ffff
CAUGHT  odu2_slip_not_fanned by slip_odu2: channel 5: no slip_trigger within 2 cycles of the slip at core cycle 60425
--- 22 of 22 planted faults caught
```

| Run | Rows | Caught | Wall time |
|---|---:|---:|---:|
| slip, history and open-point rows | 22 | 22 | 31 min |
| `make tb-plant-ci` inside `make -j8 ci` | 17 | 17 | part of 33.7 min |

The other 64 rows of the table were not run on this commit.
