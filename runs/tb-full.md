# Top-level testbench, full frames

## Release 1.0

`make tb-full` in the release run of d6d46c8 (`runs/release-run.md`) passed
the 6 cases in both views, 12 of 12 runs in 441 s.

## Six cases in both views, commit 646263b

`make -j3 tb-full` on commit 646263b runs the six cases of
`tests/cases/tb/full` in both views, the three disturbance cases included,
which had run only in the silicon view before. The 12 runs passed in 260 s
on three jobs after the two builds (6 min 8 s in all) on a machine shared
with other runs.

```
silicon PASS full_clock_stop sim 5587 us wall 53.9 s clients 10 bytes 2510516 decisions 255 justifications 255 dpll 418 requests 16 failures 0
silicon PASS full_jc_fas_errors sim 7017 us wall 70.1 s clients 10 bytes 3779292 decisions 390 justifications 390 dpll 710 requests 10 failures 0
silicon PASS full_mode_change sim 4324 us wall 42.9 s clients 13 bytes 1724448 decisions 253 justifications 253 dpll 478 requests 14 failures 0
silicon PASS full_rx_reset sim 3423 us wall 34.1 s clients 10 bytes 1489424 decisions 168 justifications 168 dpll 265 requests 17 failures 0
fpga PASS full_clock_stop sim 5587 us wall 72.7 s clients 10 bytes 2510536 decisions 255 justifications 255 dpll 418 requests 16 failures 0
fpga PASS full_jc_fas_errors sim 7017 us wall 102.6 s clients 10 bytes 3779264 decisions 390 justifications 390 dpll 710 requests 10 failures 0
fpga PASS full_mode_change sim 4324 us wall 63.9 s clients 13 bytes 1724412 decisions 253 justifications 253 dpll 478 requests 14 failures 0
fpga PASS full_rx_reset sim 3423 us wall 50.4 s clients 10 bytes 1489392 decisions 168 justifications 168 dpll 265 requests 17 failures 0
--- 12 of 12 runs passed, 0 failed, 260 s
```

The byte counts of a case differ by a few tens of bytes between the views,
because the idle positions depend on where the crossings resolve.

## Three cases with the management unit, working tree on top of d8a0de5

`make tb-full` builds `otn_core` with `PAYLOAD_COLUMNS=3808` and `PHY_RESET_CYCLES=1250` in both views, from the working tree with the trace unit, the SDRAM controller and the management unit, and runs the three cases of `tests/cases/tb/full`. Every register access now goes over the management port. The six runs passed in 196 s on one job after the two builds (4 min 10 s in all).

```
silicon PASS full_clock_stop sim 5581 us wall 40.1 s clients 10 bytes 2505944 decisions 255 justifications 255 dpll 414 requests 16 failures 0
silicon PASS full_tenG_dense sim 3661 us wall 27.5 s clients 4 bytes 1935840 decisions 132 justifications 132 dpll 152 requests 10 failures 0
silicon PASS full_trib_dense sim 5510 us wall 39.0 s clients 16 bytes 2597796 decisions 380 justifications 380 dpll 816 requests 10 failures 0
fpga PASS full_clock_stop sim 5581 us wall 35.4 s clients 10 bytes 2505960 decisions 255 justifications 255 dpll 414 requests 16 failures 0
fpga PASS full_tenG_dense sim 3661 us wall 22.2 s clients 4 bytes 1935840 decisions 132 justifications 132 dpll 152 requests 10 failures 0
fpga PASS full_trib_dense sim 5510 us wall 30.3 s clients 16 bytes 2597812 decisions 380 justifications 380 dpll 816 requests 10 failures 0
--- 6 of 6 runs passed, 0 failed, 196 s
```

The new case `full_clock_stop` stops the clock of port 1 (four 2.5G clients) for 1.5 ms after 0.5 ms of traffic, with ports 0, 2 and 3 compared throughout. Every client lane of port 1 sent fill 10.2 us after the stop, against the 1 ms of the requirements, and its channels read down in holdover. After the clock returned, a `SCRATCH` write held by the host started in the first `eth_rx_clk` cycle after the line-receive reset ended, and it and the read behind it were answered 104.5 us after the restart. The port's clients were placed in the model's streams again 1013.9 us after the restart.

```
      t=3451.671 us: client lane 4 in fill 10.2 us after the disturbance
      t=3454.951 us: step 26: start_clock 1
      t=3559.489 us: step 28: wait acquired
      t=4468.831 us: acquired after 909.3 us
```

| Item | Before | After |
|---|---|---|
| cases, runs | 2, 4 | 3, 6 |
| `full_trib_dense`, silicon view | 5422 us in 28.3 s | 5510 us in 39.0 s |
| clock stop at full frames | not run | fill in 10.2 us, placed again 1013.9 us after the restart |

Not run at full frames: resets, errors and mode changes, which run on short frames in CI. The raw capture at full frames is a target of its own (`runs/tb-raw-full.md`).

## Earlier runs

`make -j2 tb-full` builds `otn_core` with `PAYLOAD_COLUMNS=3808` in both views and runs the two cases of `tests/cases/tb/full` with `+verilator+seed+11 +verilator+rand+reset+2`. The four runs take 53 s on two jobs after the two builds.

```
silicon PASS full_tenG_dense sim 3573 us wall 18.0 s clients 4 bytes 1881120 decisions 128 justifications 128 dpll 148 failures 0
silicon PASS full_trib_dense sim 5422 us wall 28.3 s clients 16 bytes 2543024 decisions 376 justifications 376 dpll 800 failures 0
fpga PASS full_tenG_dense sim 3573 us wall 16.0 s clients 4 bytes 1881120 decisions 128 justifications 128 dpll 148 failures 0
fpga PASS full_trib_dense sim 5422 us wall 25.5 s clients 16 bytes 2543044 decisions 376 justifications 376 dpll 800 failures 0
--- 4 of 4 runs passed, 0 failed, 53 s
```

`full_trib_dense` acquires all sixteen 2.5G clients at the corners of `dense_trib_amp` in 1.40 ms and compares 4 ms of traffic after it, with 38 double positive ODTU12 justifications. `full_tenG_dense` acquires the four 10G clients in 0.55 ms and compares 3 ms, with the lanes of each port in step in 158,452 block cycles.

The first run failed on the minimums of the case files, not on any comparison: 158,940 bytes against 200,000 required per 2.5G client, 470,288 against 800,000 per 10G client and 37 DPLL words against 40. Those minimums were guesses that did not allow for the full-frame rates (38.9 MB/s per 2.5G client over 4 ms). They were set to 120,000 and 100,000 bytes (400,000 for a 10G client) and 30 DPLL words, and the second run passed.

## Repeat on commit e51e433

The same command on the RTL with the mapping-change, 10G take and block start
changes passed again, 4 of 4 runs in 54 s after the builds (2 min 16 s in all).

```
silicon PASS full_trib_dense sim 5422 us wall 25.7 s clients 16 bytes 2543020 decisions 376 justifications 376 dpll 800 failures 0
fpga PASS full_tenG_dense sim 3573 us wall 15.8 s clients 4 bytes 1881120 decisions 128 justifications 128 dpll 148 failures 0
```

## Disturbances at full frames

Three more full-frame cases were added for the disturbances that had run
only on short frames: `full_rx_reset` (a line-receive reset of the 10G port
2), `full_mode_change` (port 1 from tributary to 10G mode in traffic) and
`full_jc_fas_errors` (one corrupted JC copy at the ODTU12, OPU2 and OPU1
levels and isolated FAS errors on every port, after acquisition). They ran
once, in the silicon view only, with `make tb-case PAYLOAD_COLUMNS=3808`
on commit 743487d with the testbench changes of that working tree.

```
PASS full_rx_reset sim 3423 us wall 34.8 s clients 10 bytes 1489424 decisions 168 justifications 168 dpll 265 requests 17 failures 0
PASS full_mode_change sim 4324 us wall 27.9 s clients 13 bytes 1724448 decisions 253 justifications 253 dpll 478 requests 14 failures 0
PASS full_jc_fas_errors sim 7017 us wall 44.5 s clients 10 bytes 3779292 decisions 390 justifications 390 dpll 710 requests 10 failures 0
```

After the line-receive reset the lanes of port 2 were in fill 2.4 us after
the reset and the port was acquired again 242.7 us later. The mode change
took port 1 through down and re-acquired it in 449.2 us, and no JC error
changed a decision while all 24 FAS errors were counted. The first two
versions of the mode-change and error cases failed on their own settings,
not on the RTL: too few decisions in a 1 ms run after the change (the
minimum was lowered to 4 and the run made 2 ms), and the run ended before
the last two FAS errors were sent. The FPGA view of these three cases has
not been run.
