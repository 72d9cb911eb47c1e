# Top-level testbench, short frames

## Counter change, CI of 927f3c1

`.ci/run` on a clean clone of 927f3c1 (62eeb55 with more run records) with
an empty HOME and nothing else running exited 0 after 1,195 s (19 min
55 s), with 174 of 174 runs in 537 s, 23 of 23 `chan_history` plants, 17
of 17 top-level CI plants and the three CI drawn rows caught.

## Counter change, CI of 62eeb55

`.ci/run` on a clean clone of 62eeb55 with an empty HOME exited 0 after
1,378 s, with the coverage run and the drawn rows beside it on the same
machine (load average about 24 on 15 cores). The 87 CI cases, among them
six slip cases, seven history cases and six cases of the open points of
release 1.0, passed in both views:

```
--- 174 of 174 runs passed, 0 failed, 608 s, summary in build/tb/summary-p240.txt
--- 17 of 17 planted faults caught
run_drawn: 3 rows in 147 s, 3 caught
```

## Release 1.0

`make tb-ci` in the release run of d6d46c8 (`runs/release-run.md`) passed
the 68 cases in both views, 136 of 136 runs in 1,340 s beside the other
runs.

```
--- 136 of 136 runs passed, 0 failed, 1340 s, summary in build/tb/summary-p240.txt
```

## All 68 cases on the final harness, commit c22f49e

The CI run of a clean clone of c22f49e ran the 68 CI cases in both views,
the cases of the line errors, DPLL limits, management errors and
registers, trace and SDRAM error paths and the held core reset included,
on the RTL whose `trace_store` writes the rest of an emptied command as
zero (05e40f7). Every run passed, `raw_capture_gaps` and `trace_gap` among
them, which had failed on the earlier store. The machine was shared with
the release run, so the wall times are long.

```
--- 136 of 136 runs passed, 0 failed, 680 s, summary in build/tb/summary-p240.txt
silicon PASS dpll_unlock sim 11936 us wall 100.4 s clients 4 bytes 1586392 decisions 3462 justifications 3462 dpll 560
silicon PASS dpll_clamp sim 10408 us wall 93.0 s clients 1 bytes 1372512 decisions 1557 justifications 55 dpll 122
```

The same 136 runs passed on 4b3fab4, before the crossing checkers of
`tb/tb_checks.sv` were merged, in 238 s on eight jobs.


## Trace and SDRAM error paths

Six cases reach the error paths of the trace unit, the SDRAM controller and the management port through the management port alone: `trace_start_running`, `raw_capture_gap_clock`, `raw_capture_gaps`, `sdram_row_miss`, `sdram_reset_trace_read` and `eth_rx_reset_reading`. The harness gained the steps that they need (`doc/testbench.rst`). Every raw image that did not wrap must now start after the acknowledge of its start command, and a channel still down from an earlier disturbance counts as gone down when a clock stop or line-receive reset follows before it has acquired again.

`make -j3 tb-ci` on commit 4dbd3b7, with both builds already made, took 8 min 50 s. 92 of 94 runs pass, and every earlier case still passes in both views.

```
silicon FAIL raw_capture_gaps sim 1198 us wall 11.7 s clients 8 bytes 149396 decisions 467 justifications 467 dpll 48 requests 33 failures 1 (exit 1)
fpga FAIL raw_capture_gaps sim 1198 us wall 10.9 s clients 8 bytes 149412 decisions 467 justifications 467 dpll 48 requests 33 failures 1 (exit 1)
--- 92 of 94 runs passed, 2 failed, 530 s, summary in build/tb/summary-p240.txt
```

`raw_capture_gaps` fails on the RTL. Its capture of port 0 crosses a clock stop and then a line-receive reset requested by `DOMAIN_RESET` (step at 677.7 us). The first gap is exact, with `TRACE_GAP_ADDR` at 0x504 where the first run of line data ends. At the second reset a 256-word write command (words 0xA00 to 0xAFF) still waited for words. `trace_store` writes zero for a pop only while its queue is empty, so it wrote 62 zero words and then, once the port delivered again, took the new line words for every other pop of the same command.

```
      t=720.460 us: run of 1396 words from 000504 at line samples 26902 to 32484
      t=720.460 us: break at 000a78 with 62 zero words
FAIL  t=720.460 us core cycle 36023: raw image words 000ab6 to 000aff hold 37 zero words between the line data that follows a gap, from line sample 33404
```

The specification (section "Raw capture gaps") writes the words of a command that the reset emptied as zero and then continues with the data after the reset. No word of line data is lost, but 37 zero words sit between them, and `TRACE_WRITTEN` counts them. A clock stop never leaves such a command, because a command is issued only once its words are buffered and the stopped port delivers none, so `raw_capture_gap_clock` passes. The fix needs the store to tell the words held before the reset from those after it, and it was not made.

| Case | Wall, silicon and FPGA view | Reaches |
|---|---|---|
| `trace_start_running` | 8.1 s, 11.1 s | start while running (status 0000001b before, 00000011 after), start and stop in one write |
| `raw_capture_gap_clock` | 9.9 s, 10.7 s | one gap, `TRACE_GAP_ADDR` 0x704, run after it 5 to 10 line samples after the reset |
| `raw_capture_gaps` | 11.7 s, 10.9 s | two gaps, fails as above |
| `sdram_row_miss` | 6.1 s, 7.1 s | 11 read and 4 write row misses, 15 single-bank precharges |
| `sdram_reset_trace_read` | 8.6 s, 8.3 s | trace read at the store 59 cycles after the reset, mode register after 64, busy |
| `eth_rx_reset_reading` | 9.1 s, 10.7 s | reset while the engine reads its frame, the queued write answered on its second copy |

The top level cannot cut a trace read by an SDRAM reset, or reset `eth_rx_clk` while the engine reads a later request, because the management unit makes every domain reset and takes no frame from the moment its pulse generator is armed until the pulse ends. These two cases show the nearest outcomes that the top level can reach. Their planted faults are recorded in `runs/tb-plant.md`.
## Management errors, address changes, unmapped reads and a held core reset

Five cases were added. `mgmt_frame_errors` and `mgmt_request_errors` send a damaged preamble and SFD, a one-byte preamble, RX_ER, frames of 1518 and 1519 bytes, a burst that fills the receive buffer, refused opcodes and counts, and requests shorter than their counts, each followed by a good request. The receive counters are compared by their rise between two reads, so the moment at which a read counts its own frame does not matter. `mgmt_address_change` moves the MAC and IP addresses and back, and `mgmt_unmapped_reads` reads and writes unmapped addresses of every group. The host model can now damage the preamble, pad a frame, set RX_ER on one byte, and send requests once without repeats.

No reset source of the specification holds a request over a core reset at the top level. The `DOMAIN_RESET` pulse ends before the engine reads the next frame, and power-on also resets the bridge. `core_reset_held_request` therefore holds `core_clk` low for 2 us once the core reset has asserted, and requires `core_regs` to acknowledge the held write exactly 3 cycles after the release. A debug build of the harness printed the acknowledge latency of every access of the case, and the `core_regs` accesses in it took 3 cycles from their first cycle on the bus.

```
      t=485.539 us: core_clk held low for 2.00 us in the core reset
      t=488.009 us: register access held over the core reset presented 0 cycles after the reset ended
      t=488.069 us: register access held over the core reset acknowledged 3 cycles after the reset ended
```

All five cases passed at their first run in both views, so no fault of the RTL was found. Each was then seen to fail on planted faults of the units it targets (`runs/tb-plant.md`).

The new checks of the harness were also seen to fail on bad input. A copy of the harness that expected every counter to rise by one more, saw `SCRATCH` and `MGMT_ALARM` with one bit flipped, and flipped the first item and the count of every reply, gave 18, 21, 5 and 2 failures in the four management cases, among them every counter, alarm, `SCRATCH`, refusal, kept reply, address and unmapped address check. A copy of `core_reset_held_request` without its core reset fails on `core_clock_hold armed and no core reset followed` and on both totals. The ARP checks of `address_change` and the checks of the registers next to the written unmapped addresses were not seen to fail.

`make -j3 tb-ci` ran on commit c34212e with both builds already made and took 543 s of wall time on three jobs.

```
--- 92 of 92 runs passed, 0 failed, 510 s, summary in build/tb/summary-p240.txt
```

After the check of an unused `core_clock_hold` was added, `make -j3 tb-ci` ran again on commit a5465f5, with both builds, in 353 s of wall time, while no other run of this branch used the machine.

```
--- 92 of 92 runs passed, 0 failed, 327 s, summary in build/tb/summary-p240.txt
```

| Item | Before | After |
|---|---|---|
| CI cases | 41 | 46 |
| runs passing | 82 of 82 | 92 of 92 |
| new cases, wall time per run | | 4.7 to 12.7 s |
| register access held over a core reset at the top level | never | one write, taken in the first cycle |

Not checked: a held access to `trace_ctrl`, whose latency is 2, and the two rows of the interface reference in which the core reset comes after the slave has taken the access. Aligned addresses 0x838 to 0x8FC are not listed in the interface reference, and the case expects them to read as zero like reserved bits. The burst that fills the receive buffer depends on the access time of about 290 ns that the specification gives, and the testbench reference derives its margin.

## Reset of the SDRAM domain alone

`sdram_ctrl` and `trace_store` now keep the trace over a reset of `sdram_clk` alone. The controller sets its pins to command inhibit on the first edge of the reset, and after any reset but the power-on one (`cold_n`) it skips the power-up wait and sends PRECHARGE ALL, the refreshes and LOAD MODE REGISTER at once. `trace_store` resets its capture record only at power-on. The harness still expected the old behaviour. `sdram_reset_capture` required the trace read in the first cycle after the reset to be refused as busy, and `domain_resets_all` read 16 words that no capture had written, which the SDRAM model fails.

```
FAIL  t=523.345 us core cycle 26167: trace read in the first cycle after the sdram reset: reply status 0, expected 1
FAIL  t=487.033 us core cycle 24351: SDRAM model, cycle 48704, unwritten: read of bank 0 row 0 column 0, never written
```

The held trace read may now be refused as busy if it reached the store before the controller was initialized again, and otherwise must return words 0 to 15 as the SDRAM and the line hold them. The trace status after the reset must show the capture stopped and the SDRAM ready, with `TRACE_WRITTEN` equal to the words that reached the SDRAM, or up to 256 more for a capture that the reset cut short, and `TRACE_STOP_ADDR` and the wrap bit to match. Up to 2048 words of the kept capture are then read back and compared with the SDRAM and the line data. `doc/testbench.rst` gives the rule. `domain_resets_all` now stops a raw capture before its SDRAM reset, so that both a stopped and a running capture are read back, and a `reset sdram` step fails if no capture has written the words that the held read covers.

```
      t=523.345 us: trace read reached the sdram_clk domain 129 cycles after its reset ended, mode register loaded after 64, reply status 0
      t=530.521 us: kept capture: status 00000014, stop 000600, written 1536, 1469 words in the SDRAM, running at the reset
      t=660.689 us: kept image of 1469 words found at line edge 97412 of port 0, 0 words differ
```

`make -j4 TB_BUILD=build/tb/warm tb-ci` ran on commit 13ef84a, whose RTL is that of commit 0198fe1, where the management unit holds a bridge request over a core reset, in 5 min 1 s with both builds on four jobs. 76 of 82 runs pass. A run on the working tree just before commit 0198fe1 gave the same 76, with the same failures.

```
silicon FAIL core_reset_running ... failures 2
FAIL  t=536.287 us core cycle 26814: register access held over the core reset presented 12 core cycles after the reset ended, limit 1
silicon FAIL domain_resets_all ... failures 1
FAIL  t=2018.058 us core cycle 100902: register access held over the core reset presented 12 core cycles after the reset ended, limit 1
silicon FAIL mode_change_running ... failures 4
FAIL  t=1081.310 us core cycle 54066: ODTU12/OPU2 decisions of channel 9: decision from an engine not in use (code 1, MFAS a1)
--- 76 of 82 runs passed, 6 failed, 226 s, summary in build/tb/warm/summary-p240.txt
```

Each case fails alike in both views. `domain_resets_all` now fails only on the held request over its core reset, as `core_reset_running` does. `mode_change_running` passed on commit ec0af27. On the working tree before commit 0198fe1 the harness of commit ec0af27 fails it at the same decision, so the failure follows from the new request timing of the management unit and not from this change. It was not examined further.

The working tree after commit 6fd3deb, with a reset stretch of 128 cycles in `rst_ctrl` not yet committed, was also built and run on four cases. `sdram_reset_capture` and `mode_change_running` pass. `core_reset_running` and `domain_resets_all` fail on the bridge holding `reg_valid` through the core reset, which the harness still forbids while the interface reference now requires it, and `domain_resets_all` also finds the transmit and line-receive domains still in reset when the replies behind their reset writes arrive.

```
FAIL  t=536.367 us core cycle 26818: bridge presents a request at 004 while the core is in reset
FAIL  t=727.438 us core cycle 36372: reset tx (line 22): the tx domain is still in reset
```

| Item | Before | After |
|---|---|---|
| `sdram_reset_capture`, both views | fails on the first-cycle read | passes |
| `domain_resets_all` | 16 reads of unwritten words, first-cycle read | core reset request only |
| kept capture read back after an SDRAM reset | never | 1469 words (cut short) and 1109 words (stopped) |
| runs passing | 76 of 82 on the RTL of commit ec0af27 | 76 of 82, with `mode_change_running` now failing |

Each new check was seen to fail, on a copy of the RTL, a copy of the harness or a case file, in the silicon view.

| Fault | Case | First failure |
|---|---|---|
| every trace read refused | `sdram_reset_capture` | trace read in the first cycle after the sdram reset refused as busy 129 cycles after the reset ended, the mode register was loaded after 64 |
| harness takes the mode register 100 cycles later | `sdram_reset_capture` | ... served 129 cycles after the reset ended, before the SDRAM was initialized again |
| harness compares the first read with the next word | `sdram_reset_capture` | ... word 000000 is 4fe075d2, the SDRAM holds e4b6a6aa |
| raw halves swapped | `sdram_reset_capture` | ... the words (75d24fe0 a6aae4b6) are nowhere in the line data of port 0 |
| one bit of word 10 of the first read flipped in the harness | `sdram_reset_capture` | ... image word 10 is ed566aab, the line carried ed566aaa |
| capture record reset with the domain | `sdram_reset_capture` | TRACE_STATUS 00000010 after the sdram reset, expected the capture stopped and the SDRAM ready |
| harness treats the cut capture as stopped | `sdram_reset_capture` | TRACE_WRITTEN 1536 after the sdram reset, 1469 words of the capture reached the SDRAM and at most 0 more may be counted |
| stop address cleared by the reset | `sdram_reset_capture` | TRACE_STOP_ADDR 000000 after the sdram reset with TRACE_WRITTEN 1536 |
| wrap bit never set, capture of 400 us before the reset | copy of `sdram_reset_capture` | TRACE_STATUS 00000014 after the sdram reset with TRACE_WRITTEN 19968 in a 16384-word buffer |
| power-up wait after every reset | `sdram_reset_capture` | SDRAM mode register not loaded in the 917 cycles since the sdram reset ended, expected after at most 64 |
| harness compares the kept image with the next word | `sdram_reset_capture` | trace read after the sdram reset gives 4fe075d2 at word 000000, the SDRAM holds e4b6a6aa |
| harness moves the place of the first read | `sdram_reset_capture` | the kept image starts at line edge 97412, the first trace read after the reset at 97416 |
| one bit of the kept image flipped in the harness | `sdram_reset_capture` | kept image: 1 of 1469 words differ from the line data |
| no capture before `reset sdram` | copy of `domain_resets_all` | reset sdram (line 12): no capture has written the 16 words that the trace read after the reset covers |

The copy of the case whose capture wraps before the reset passes on the RTL, with 2048 of the newest words read back. The checks of the reply format (a busy reply with words, a wrong word count or status) were not seen to fail.

Not checked: a busy reply to the first read, because in both cases the read reaches the store 129 cycles after the reset ends and the controller is ready after 64. The trigger and gap addresses of a kept capture, because no case triggers or has a gap before an SDRAM reset. An event capture across an SDRAM reset, which would be compared with the SDRAM only. `tb-full` and `tb-raw-full` were not run.

`make -j4 tb-ci` builds `otn_core` with the checkers of `tb/tb_checks.sv` in the silicon view and in `FPGA_VIEW` (Verilator 5.046, `PAYLOAD_COLUMNS=240`, `TRACE_ADDR_WIDTH=14`, `PHY_RESET_CYCLES=1250`) and runs the 41 cases of `tests/cases/tb/ci` in each view with `+verilator+seed+11 +verilator+rand+reset+2`. The RTL is the working tree after commit 2cdefc8 with the trace buffer parameter, and with changes to the register bridge and the management unit that were under way at the time. The target took 252 s of wall time on four jobs with both builds, and the 82 runs add up to 746 s. The longest case is `dpll_unlock` at 49.1 s (silicon).

76 of 82 runs pass. The six failing runs are the three cases that failed before, each failing alike in both views.

```
silicon FAIL core_reset_running ... failures 2
FAIL  t=536.287 us core cycle 26814: register access held over the core reset presented 13 core cycles after the reset ended, limit 1
silicon FAIL sdram_reset_capture ... failures 2
FAIL  t=523.265 us core cycle 26163: trace read in the first cycle after the sdram reset: reply status 0, expected 1
silicon FAIL domain_resets_all ... failures 18
FAIL  t=488.976 us core cycle 24448: trace read in the first cycle after the sdram reset: reply status 0, expected 1
--- 76 of 82 runs passed, 6 failed, 190 s, summary in build/tb/summary-p240.txt
```

`domain_resets_all` also reads 16 SDRAM words that were never written after its SDRAM reset, and both reset cases fail on the held register request as before, now 13 cycles after the core reset ends. `sdram_reset_capture` no longer breaks tRAS, but its trace read in the first cycle after the reset is served where a busy reply is expected.

## Short trace buffer, random justification and the 10G takeover

The trace buffer size is now the parameter `TRACE_ADDR_WIDTH` of `otn_core`, `trace_top` and `trace_store`, 24 by default. The write address, the gap address and the SDRAM address of each trace read wrap at `2^TRACE_ADDR_WIDTH` words, so the wrap bit, `TRACE_STOP_ADDR` and the post-trigger count follow the smaller buffer. `mk/tb.mk` builds the short-frame simulators with 14 and the full-frame ones with 24, and passes the same width to the harness. `trace_raw_capture` now captures 18,944 words into the 16,384-word buffer with the trigger before the wrap, and reads 512 words across the buffer end over the management port.

```
      t=872.834 us: raw trace: status 0000001e, stop 000a00, trigger 002a00, written 18944
      t=872.834 us: raw image of 16384 words found at line edge 107710 of port 1, 0 words differ
      t=872.834 us: trigger word 002a00 was on the line 238 words before the trigger command took effect
```

The case key `justify random` selects the model's random mapper, and the harness counts the action pairs of neighbouring decisions of each engine. `random_trib_amp` must see each of the pairs +2/0, 0/+2 and −1/+2 at least once, and `random_tenG_amp` runs the random mapper at the 10G corners. Both pass, and the ODTU12 engine follows every sequence.

```
random_trib_amp:    t=1045.761 us: ODTU12 decision pairs in one slot: +2 then 0 14, 0 then +2 5, -1 then +2 19
bmp_change_running: t=2458.377 us: ODTU12 decision pairs in one slot: +2 then 0 0, 0 then +2 0, -1 then +2 70
```

`bmp_change_running` uses the dense mapper, which never sends 0 next to +2.

In 10G mode `port_oh` takes the mapping at each ODU2 frame start, so a `CHAN_BMP` write applies from the first frame that starts in or after the cycle before its acknowledge. A probe on the `mode` port of the port-level `jc_engine` now gives the mapping of every OPU2 decision, and `bmp_change_running` checks both 10G changes against that rule and against the frame at which the line changed its mapping.

```
      t=1662.337 us: port 2: BMP from the frame of MFAS fa, started 85 core cycles after the CHAN_BMP write took effect
      t=1995.237 us: port 2: AMP from the frame of MFAS 2d, started 84 core cycles after the CHAN_BMP write took effect
```

The first run of all cases also failed `mode_change_running` in both views, on a decision that the core read in the old mode between the line's mode change and the `PORT_MODE` write. The committed harness fails alike on the same RTL, so the changed request timing of the management unit exposed it. The harness now keeps the port's checks interrupted until the first frame start after the write, when `port_oh` takes the new mode, and the case passes.

```
FAIL  t=1077.010 us core cycle 53851: ODTU12/OPU2 decisions of channel 4: no model decision carries MFAS 47 (core cycle 53851)
```

| Item | Before | After |
|---|---|---|
| CI cases, runs | 39, 78 | 41, 82 |
| runs passing | 72 | 76 |
| raw capture across a wrap in CI | none | `trace_raw_capture`, 18,944 words into 16,384 |
| +2 then 0 and 0 then +2 in one slot | never sent | 14 and 5 in `random_trib_amp` |
| 10G mapping takeover frame | data and decisions only | its own check, 2 changes |
| wall time of `tb-ci` with both builds | 7 min 26 s on two jobs | 252 s on four jobs |

Each new check was seen to fail on a copy of the RTL or the harness, or on a wrong input, in the silicon view.

| Fault | Case | First failure |
|---|---|---|
| `trace_store` write address not wrapped | `trace_raw_capture` | TRACE_STOP_ADDR 004a00 or TRACE_TRIG_ADDR 002a00 outside the 16384-word buffer |
| `trace_store` wrap bit never set | `trace_raw_capture` | TRACE_WRITTEN 18944 with the stop at 000a00 and no wrap |
| `trace_store` read address not wrapped | `trace_raw_capture` | SDRAM model, cycle 101107, unwritten: read of bank 0 row 8 column 0, never written |
| `port_oh` takes the mapping at word 144 of the frame | `bmp_change_running` | port 2: decision of MFAS fa read in AMP, its frame started at core cycle 82947 and the CHAN_BMP write of line 36 took effect at 82862 |
| harness expects the write one frame later | `bmp_change_running` | port 2: decision of MFAS fa read in BMP, its frame started at core cycle 82947, before the CHAN_BMP write of line 36 took effect |
| `random_trib_amp` with `dense on` | `random_trib_amp` | total pairs_pos2_zero is 0, the case needs 1 to ... |
| `justify dense` in a case file | | justify_bad.case:4: justify takes random |

The copy of `port_oh` passed the data comparison through the first change, and only the injected JC code caught the second, so the takeover check is the first to see it.

Not checked: the gap address at the short width, because no CI case has a raw capture gap. `tb-raw-full` and `tb-full` were not run, and `make coverage` still builds with the full buffer, where `trace_raw_capture` does not wrap.

## Management port as the register path

`make tb-ci` builds `otn_core` with the checkers of `tb/tb_checks.sv` in the silicon view and in `FPGA_VIEW` (Verilator 5.046, `PAYLOAD_COLUMNS=240`, `PHY_RESET_CYCLES=1250`) and runs the 39 cases of `tests/cases/tb/ci` in each view with `+verilator+seed+11 +verilator+rand+reset+2`. The RTL is the working tree after commit d8a0de5, with the management unit, and with `otn_core` passing `PHY_RESET_CYCLES` to `mgmt_top`. On two jobs the target took 7 min 26 s with both builds, and the 78 runs add up to 788 s. The longest case is `dpll_unlock` at 61.0 s (silicon) and 47.6 s (FPGA), so on eight jobs the builds and the runs come to about 3 min.

`otn_core` no longer has a register bus or reset request ports. The harness now plays the PHY and the host on RGMII (`tb/eth_host.cpp`) at every `eth_rx_clk` and `eth_tx_clk` edge and the SDRAM (`tb/sdram_model.cpp`) at every `sdram_clk` edge, and every register access of a case, old cases included, is a management request. A probe bound to `mgmt_top` matches every access at the core side of the register bridge with the request that asked for it. The `reset` steps write `DOMAIN_RESET` and lost their durations, because the reset pulse has a fixed length. Thirteen cases were added for the management port, the domain resets and the trace unit, and `dpll_unlock` drives four DPLLs out of lock and back. `clock_stop_restart` now also holds a request until the line-receive reset after the clock restart ends.

| Item | Before | After |
|---|---|---|
| CI cases, runs | 25, 50 | 39, 78 |
| runs passing | 50 | 72 |
| wall time of the runs | 68 s on four jobs (commit 4b36eb3) | 398 s on two jobs |
| `dense_trib_amp`, silicon view | 951 us in 4.6 s | 1036 us in 6.8 s |
| DPLL unlock at the top level | never | 4 channels in `dpll_unlock` |
| register path | harness on the core register bus | management requests over RGMII |

The six failing runs are three cases, each failing alike in both views.

```
silicon FAIL core_reset_running ... failures 2
FAIL  t=533.347 us core cycle 26667: register access held over the core reset presented 11 core cycles after the reset ended, limit 1
silicon FAIL domain_resets_all ... failures 1
FAIL  t=1910.658 us core cycle 95532: register access held over the core reset presented 11 core cycles after the reset ended, limit 1
silicon FAIL sdram_reset_capture ... failures 1
FAIL  t=614.956 us core cycle 30748: SDRAM model, cycle 61496, tRAS max: bank 2 open for more than 10000 cycles
```

`reg_bridge` keeps a request across a core reset, but the core reset also resets the management side of the handshake, which restarts through a reset synchronizer on each side and then the request synchronizer, so the held request reaches the core 11 cycles after the core reset ends (8 cycles on the RTL of the first run). The testbench requires it by the second cycle, the first in which a flop reset by `core_rst_n` can present it. The register unit test still covers an access in the first cycle at `core_regs` itself.

After an `sdram_clk` domain reset in mid-capture, `sdram_ctrl` starts its power-up wait with the row that it was writing still open in the device, which breaks tRAS max (100 us). The new capture after the controller's initialization is bit-exact.

The other new cases pass. The raw images match the line data word for word, and the event records match the harness's decisions, channel states and state changes with one cycle offset for all three kinds.

```
      t=749.370 us: raw image of 12032 words found at line edge 96882 of port 1, 0 words differ
      t=749.370 us: trigger word 001f00 was on the line 37 words before the trigger command took effect
      t=991.983 us: 188 justification records compared, cycle offset -75
      t=991.983 us: fill and DPLL records are taken at every frame start and carry the frequency word present at it
      t=991.983 us: 484 DPLL sample records compared, cycle offset -75
      t=991.983 us: 4 state change records compared, cycle offset -75
```

The trace unit first wrote its fill and DPLL records at every DPLL sample, and `trace_events_dense` passed with them. The committed unit writes them at every ODU2 frame start of the port, and the case then failed on the first such record (fill 0x401 where the DPLL had sampled 0x402). The check now takes either, placed by the first record, with a probe on the inputs of `trace_top` giving the channel state at each frame start.

The first runs of the new cases also found faults of the testbench: the accesses from 0x500 to 0x7FF were expected at the bridge, while the management unit answers them, the short cases compared fewer client bytes than the minimum, the event check read `TRACE_STATUS` right after the stop command, before the stop had taken effect, and `trace_busy` expected `TRACE_WRITTEN` to move within 4 us, while it moves in whole SDRAM commands. It now reads it again 50 us later. The trace and management units read their dual-clock FIFOs as a stream and take `rd_valid`, which the `cdc_fifo` checker reported as reads while empty, so that rule now applies outside those units only.

Each new check was seen to fail on a copy of the RTL with a planted fault, now rows of `tests/cases/tb_plants.tsv`, in the silicon view.

| Row | Case | First failure |
|---|---|---|
| `kept_reply_ignored` | `mgmt_lost_reply` | bridge presents write 004 data 419e9cd5, the request asked for read 004 |
| `session_not_compared` | `host_restart_same_sequence` | bridge presents read 004 data feab0a14, the request asked for write 004 data 0154f5eb |
| `reset_before_reply` | `rx_reset_port0` | rx 0 reset asserted at eth_tx_clk edge 67362, before the last byte of its reply at 67435 |
| `fcs_not_checked` | `mgmt_bad_fcs` | bridge presents write 004 data 9a8ba7dd, the request asked for read 004 |
| `raw_halves_swapped` | `trace_raw_capture` | the first words of the raw image (b8b49d92 470938d1) are nowhere in the line data of port 1 |
| `event_level_lost` | `trace_events_dense` | first justification record 12000027 01100010 00000000 00005ec9 matches nothing that the harness saw |
| `read_not_refused` | `trace_raw_capture` | trace read while capture runs: reply status 0, expected 1 |
| `bridge_rdata_flipped` | `trib_amp_nominal` | register 000: the reply carries 4f544e00, the core read 4f544e01 |
| `arp_target_ignored` | `mgmt_arp` | ARP: 2 replies for one request to the device and one to another address |

`make tb-plant TB_PLANT_JOBS=1` ran the first 18 rows in 20 min, and all 18 were caught, the 11 older rows with their earlier first failures. The last two rows and three rows whose cases changed after that run were run again alone and caught.

The first-cycle check itself fails on the RTL as it is, and the SDRAM model's checks on `sdram_reset_capture`.

Not covered in CI: a raw capture that wraps the buffer, because the trace unit has no simulation parameter for the buffer size and 16M words take 0.336 s (`make tb-raw-full` covers it), and a host request presented to `core_regs` in the first cycle after a core reset.

## Result on commit 4b36eb3

`make -j4 tb-ci` builds `otn_core` with the checkers of `tb/tb_checks.sv` in the silicon view and in `FPGA_VIEW` (Verilator 5.046, `PAYLOAD_COLUMNS=240`) and runs the 25 cases of `tests/cases/tb/ci` in each view with `+verilator+seed+11 +verilator+rand+reset+2`. The RTL is that of commit 4b36eb3. From clean the target took 107 s of wall time on four jobs, about 38 s for the two builds and 68 s for the 50 runs. The longest case is now `dpll_lock` at 17.4 s (FPGA view) and 18.8 s (silicon view), and the next longest `rx_reset_running` at 10.5 s.

50 of 50 runs pass.

```
silicon PASS dpll_lock sim 6454 us wall 18.8 s clients 5 bytes 1662688 decisions 2789 justifications 2789 dpll 366 failures 0
fpga PASS dpll_lock sim 6454 us wall 17.4 s clients 5 bytes 1662688 decisions 2789 justifications 2789 dpll 366 failures 0
silicon PASS rx_reset_running sim 2389 us wall 8.7 s clients 10 bytes 913280 decisions 1833 justifications 1833 dpll 216 failures 0
silicon PASS trib_amp_nominal sim 750 us wall 2.0 s clients 4 bytes 44528 decisions 145 justifications 0 dpll 16 failures 0
--- 50 of 50 runs passed, 0 failed, 68 s, summary in build/tb/summary-p240.txt
```

The earlier run of 24 cases on a02792c passed 48 of 48 runs in 68 s with both simulators built, with these lines among its results.

```
silicon PASS bmp_change_running sim 2134 us wall 9.4 s clients 10 bytes 881724 decisions 1690 justifications 1544 dpll 196 failures 0
silicon PASS config_write_no_change sim 1002 us wall 4.5 s clients 10 bytes 325960 decisions 670 justifications 450 dpll 70 failures 0
silicon PASS rx_reset_port0 sim 1403 us wall 4.8 s clients 10 bytes 464316 decisions 952 justifications 792 dpll 92 failures 0
fpga PASS bmp_change_running sim 2134 us wall 9.8 s clients 10 bytes 881752 decisions 1690 justifications 1544 dpll 196 failures 0
fpga PASS rx_reset_running sim 2387 us wall 12.7 s clients 10 bytes 912488 decisions 1833 justifications 1833 dpll 216 failures 0
```

The run before that, of the first 21 cases, passed 42 of 42 runs in 83 s on six jobs including both builds, with these lines among its results.

```
silicon PASS dense_trib_amp sim 951 us wall 4.6 s clients 16 bytes 289168 decisions 816 justifications 816 dpll 96 failures 0
silicon PASS dense_trib_amp_slow_core sim 951 us wall 4.1 s clients 16 bytes 289136 decisions 816 justifications 816 dpll 96 failures 0
silicon PASS tenG_amp_plus20 sim 916 us wall 4.0 s clients 4 bytes 287648 decisions 412 justifications 412 dpll 24 failures 0
silicon PASS tenG_amp_minus20 sim 916 us wall 4.1 s clients 4 bytes 287632 decisions 412 justifications 412 dpll 24 failures 0
silicon PASS stalls_skew sim 960 us wall 4.1 s clients 10 bytes 299068 decisions 626 justifications 626 dpll 62 failures 0
fpga PASS rx_reset_running sim 2387 us wall 12.1 s clients 10 bytes 912488 decisions 1833 justifications 1833 dpll 216 failures 0
```

All sixteen 2.5G clients (tributary mode on four ports) in `dense_trib_amp` and `dense_trib_amp_slow_core`, and all four 10G clients in `tenG_amp_plus20` and `tenG_amp_minus20`, are bit-exact at every ±20 ppm corner with dense justification, in both views.

## DPLL lock, frequency words and the overhead store

Line coverage showed that no case kept a channel in run for the 64 samples (5.24 ms) that DPLL lock needs, and that the harness never read `CHAN_FREQ`, `COUNTER_OVERRUN`, `OH_ADDR` or `OH_DATA`. The harness compared the DPLL words with `otn::Dpll` but not the lock, and it read the holdover bit only in `expect_holdover` steps and at the end.

The checker on `chan_buffer` now also takes `dpll_locked` and `holdover`. It passes the lock to the harness with every DPLL sample, where it is compared with `otn::Dpll::locked()` of the model that was just fed the same fill, and in every cycle it requires the holdover flag to equal "not in run" and the lock flag to be clear outside run. At the end of every case the harness reads `CHAN_FREQ` after `CHAN_STATUS` for every channel of a running port and compares bit 3 and the frequency word with the model of each channel `4p` and each tributary channel, and it requires `COUNTER_OVERRUN` to read zero. The new step `check_overhead` writes `OH_ADDR`, reads it back and reads `OH_DATA` for the six FAS bytes of the last frame and for PSI byte 0, which must equal the payload type that the model sends.

The new case `dpll_lock` runs port 1 in tributary mode and port 2 in 10G mode at the ±20 ppm corners with dense justification for 6 ms after acquisition. Every one of the five DPLLs locks at its 64th sample, so no sample since the entry to run found the fill more than 8 words from center, and the end reads find all five locked.

```
      t=5604.669 us: channel 8: model DPLL locked at DPLL word 64
      t=5639.769 us: channel 6: model DPLL locked at DPLL word 64
      t=6454.026 us: total dpll_locked = 5
      t=6454.026 us: total overhead_reads = 14
```

The new case and checks passed on their first run, and no RTL fault was found. Each check was seen to fail once on a copy of the RTL with a fault, all run on `dpll_lock` in the silicon view.

| Copy of the RTL | First failure |
|---|---|
| `dpll.sv`, lock after 63 samples | channel 8: DPLL lock 1 after fill 1025, model 0 with 63 samples in a row within 8 words |
| `chan_buffer.sv`, holdover only in down | chan_buffer 8: holdover flag disagrees with the channel state |
| `core_regs.sv`, `CHAN_STATUS` bit 3 read as 0 | channel 4: CHAN_STATUS 04020006 shows DPLL lock 0 at the end, model 1 |
| `core_regs.sv`, `CHAN_FREQ` bit 0 inverted | channel 4: CHAN_FREQ 740051609 at the end, model 740051608 |
| `core_regs.sv`, `OH_DATA` always from port 0 | port 1: OH_DATA at overhead byte 000 reads 00000097, the model sent 20 |
| `core_regs.sv`, `COUNTER_OVERRUN` counting every update | COUNTER_OVERRUN reads 322624, counter events may have been lost |

The copy with lock after 63 samples was also run on the other 24 CI cases, and all 24 passed, so only the lock comparison at each sample in `dpll_lock` catches it. The end reads do not, because by then both the model and the RTL are locked.

| Item | Before | After |
|---|---|---|
| CI cases, runs | 24, 48 | 25, 50 |
| DPLL lock declared at the top level | never | 5 channels in `dpll_lock` |
| lock compared with the model | no | at every sample and at the end |
| `CHAN_FREQ`, `COUNTER_OVERRUN`, `OH_ADDR`, `OH_DATA` read | no | every case, every case, `dpll_lock`, `dpll_lock` |
| wall time of the 50 runs on four jobs | 68 s for 48 runs | 68 s |

## Faults found and fixed

The first case (one port, four 2.5G AMP clients, nominal clocks) passed on its first run. The first run of all eight corner and mode cases failed in the 10G cases, each on the first decision after acquisition.

```
FAIL ODTU12/OPU2 decisions of channel 4: decision 1 differs: received code 3 action 2 ... MFAS 01, model code 1 action 1 ... MFAS 01 (received byte 01, frame 1)
FAIL ODTU12/OPU2 decisions of channel 0: decision 2 differs: received code 3 ... MFAS 22, model code 3 ... MFAS 02 (received byte 02, frame 2)
```

`port_oh` started its multiframe counter at its reset value, so the first received MFAS was ignored once and the first decision of every acquisition carried a wrong MFAS, and in tributary mode went to the wrong slot's event port. The counter is now loaded from the first MFAS received in frame, which the specification ("Multiframe") now states.

`rx_reset_running` then failed after a 5 us line-receive reset of a 10G port: the first word on each of the four lanes held three bytes from before the reset.

```
FAIL 10G client of port 3: received bytes not found in the model's stream (tx cycle 124053): 73 1a 99 c9 3a 06 e6 01 a0 21 5f 97 95 20 03 20
     10G client of port 3: located again at byte 129919 after 12 unknown bytes
```

Client bytes still in the `port_oh` pipeline when the channel entered down reached the byte packers after their one-cycle clear. `otn_core` now holds the 10G stripe and the four packers cleared while channel `4p` is in down.

The other first-run failures were faults of the testbench: checkers that reported random flop values before the power-on reset had reached them (now `--x-initial-edge`), fill assertions that did not disarm on a core or line-receive reset that empties a FIFO before the status falls, a marker sequence check that did not allow the restart after a bridge flush, a stream check that let fill blocks discard unjudged bytes, and a mode change that judged the old mode's last words. `stalls_skew` also had overlapping stalls beyond the 128-block skew budget, which were reduced.

| Run | Cases passing (silicon view) |
|---|---|
| first run of the eight corner and mode cases | 4 of 8 |
| after the multiframe load and the checker fixes | 8 of 8 |
| first run of all 21 cases | 16 of 21 |
| after the packer hold and the checker fixes | 20 of 21 |
| with the `port_align` hunt change | 21 of 21 |

## Deskew overflow in the marker hunt

Until the last run `stalls_skew` failed in both views (40 of 42 runs passed).

```
FAIL  t=165.181 us core cycle 8260: cdc_fifo -1 lane 0: write to a full FIFO (value 0) at TOP.otn_core.g_port[0].receive.g_lane[2].deskew.tb_check
```

With a legal skew of 90 blocks the late lane sees marker 0 while the other lanes first see marker 1, and `port_align` held the late lane's marker while it wrote about 1024 words into its 512-word deskew buffer. A local copy of `port_align` that drops a held marker at 256 words made the case pass. `port_align` now drops an unmatched held marker at 384 words, and with it every case passes.

## Mapping changes and unchanged writes

Three cases were added for requests that meet while traffic runs. `bmp_change_running` flips `CHAN_BMP` bits of two channels of port 0, three of port 1 and channel 8, which maps the 10G client of port 2, AMP to BMP and back, with the model's mapper following at the next frame. `config_write_no_change` writes `PORT_MODE` and `CHAN_BMP` with their values unchanged and changes the mapping bits of channels 9 to 11 and 13 to 15, which have no use while ports 2 and 3 are in 10G mode. `rx_reset_port0` resets the line-receive domain of port 0, the one port that no earlier case reset, and reads `PORT_STATUS` right behind the first-cycle access.

`bmp_change_running` passed on its second run. The first run failed in the testbench, which had marked the OPU2 decisions of the 10G port as interrupted, while they run on without a gap and so never had to be placed again.

```
FAIL  t=2472.997 us core cycle 123650: not acquired within 1ms (line 36): ODTU12/OPU2 decisions of channel 8
```

`config_write_no_change` failed on its first run in both 10G ports, about 150 us after each write to the unused bits.

```
FAIL  t=798.865 us core cycle 39943: 10G client of port 2: byte 85410 of the model's stream differs after 55841 bytes compared (tx cycle 79864): received 98 5f 8d 24 fb bb 64 75, expected 35 fb 22 24 41 02 4c 75
FAIL  t=838.825 us core cycle 41941: 10G client of port 3: byte 90897 of the model's stream differs after 61329 bytes compared (tx cycle 83860): received 90 1a 7f eb d6 28 97 b8, expected c5 1a 34 eb 6e 28 ab b8
```

`otn_core` cleared the byte packer of any channel whose `CHAN_BMP` bit changed. In 10G mode a follower is not taken to down by its own bit, so the clear dropped up to three bytes from one lane while the client ran, and the four lanes no longer held the client's bytes in turn. The follower's bit is now masked in 10G mode, and the case passes.

| Run | New cases passing (silicon view) |
|---|---|
| first run | 1 of 3 |
| with the OPU2 decisions compared across the change | 2 of 3 |
| with the follower bits masked in 10G mode | 3 of 3 |

Each new check was seen to fail once. Copies of `otn_core.sv` with a fault gave a mapping change that takes the whole port down (caught by the guard on the other channels), a tributary mapping change that neither clears nor restarts the channel (caught by a decision read in the new mapping from a frame sent in the old one), a 10G mapping change that does not take the port down (caught by the 10G stream), the follower clear above, and a `PORT_STATUS` lane lock field stuck at ones (caught by the read after the line-receive reset). Copies of the harness that wrote `CHAN_BMP` one frame too late, or that counted the 10G follower bits as affecting their channels, failed on the late write and on channels that never went to down.

```
FAIL  t=598.437 us core cycle 29922: channel 1: CHAN_BMP write acknowledged after the decision of the first frame in the new mapping (MFAS 13)
FAIL  t=1016.197 us core cycle 50810: OPU1 decisions of channel 6: decision 35 differs (core cycle 50810): received code 3 action 0 disagree 0 invalid 1 MFAS 23, model code 3 action 2 disagree 0 invalid 0 MFAS 23 (received byte 23, frame 35)
```

Without the placed write a BMP to AMP change reads AMP frames as BMP, as the second line shows, so the wait on the decisions is what makes the case exact.

## Not checked

The DPLL unlock rule, because no case gives a sample with a fill error above 64 words. The lock and frequency word of channels `4p+1` to `4p+3` of a 10G port, which have no model DPLL and whose values the interface reference does not define. The overhead store beyond the FAS bytes and PSI byte 0, and its layout is taken from `port_oh`. The trace unit and the management port. A host counter clear in the cycle of a hardware increment is not aimed at the top level, because the line traffic sets the event cycles, and the register unit test (`counter_race`, `alarm_race`) covers it for every counter kind. A mapping change that lands in the wrong frame is caught by the data and decision checks but not timed by a separate check in 10G mode. The I/O cells, edge clocks and PLLs of the prototype top level are played by the harness and not simulated.
