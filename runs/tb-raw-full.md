# Raw capture at full frames

## Position of the trigger word

The release run of d6d46c8 found the image at line edge 6,737,778 and the
trigger word 178 words back, where the run on the trace unit of d8a0de5 had
found 6,737,178 and 175. Both figures move with the capture start and the
moment of the trigger command, so the steps of `raw_capture_full` up to the
start were run alone on exported trees at full frames, with a capture of
100 us triggered by `TRACE_CMD`. The capture start moved in 0198fe1, the
commit that pipelines the management engine and lets the register bridge
acknowledge from the fall of `reg_valid`, a core cycle later than before.

| Tree | Counters cleared after acquisition | Capture start, line edge | Trigger word before the command |
|---|---|---:|---:|
| 2cdefc8 | 1,398.4 to 1,451.6 us | 291,114 | 239 |
| ec0af27 | 1,398.4 to 1,451.6 us | 291,114 | 239 |
| 0198fe1 | 1,398.4 to 1,454.5 us | 291,698 | 242 |
| d6d46c8 | 1,398.4 to 1,454.5 us | 291,698 | 242 |

Acquisition ends at the same time on every tree. The 139 register writes
that clear the counters and alarms after it take 2.84 us longer from
0198fe1 on, about one core cycle per access, and the start command follows
them, so the capture starts 584 line edges (146 words) later. The image of
the full run starts 1,611,520 words after the capture start, and 291,698 +
4 x 1,611,520 = 6,737,778 is the release figure exactly. The full run of the
earlier record implies a start at 291,098, 16 edges before that of 2cdefc8,
so its working copy differed from that commit in some small way that cannot
be traced now.

The trigger word is the first word that no write command has claimed when
the trigger reaches the store, and commands claim 256-word blocks, so its
distance from the line runs once through about 256 words every 5.12 us of
trigger time. The requests of the start and the trigger step also take
longer from 0198fe1 on (4.68 instead of 4.58 us and 2.18 instead of 2.12 us
in the short runs), which moves the trigger 3 words further into that cycle.
The three full-frame figures (172, 175, 178) and the short runs all lie in
it. The interface reference now bounds the trigger word of a `TRACE_CMD`
trigger at 0 to 264 words before the write took effect, and `trace_check raw`
fails outside that bound. A sweep of 40 trigger times across one command
cycle at short frames gave 4 to 260 words in both views, and
`raw_trigger_lag` checks both ends in CI.

`make tb-raw-full` on c8b2daf, with the old check, gave the release figures
again (6,737,778 and 178, 2,681 s). On deb2c62 the trigger word is measured
from the effect of the write, two core cycles before the earlier reference.

| Run | Image at line edge | Trigger word before the command | Result |
|---|---:|---:|---|
| working copy with the trace unit of d8a0de5, earlier record | 6,737,178 | 175, from the acknowledge | pass |
| d6d46c8, release 1.0 | 6,737,778 | 178, from the acknowledge | pass, 2,791 s |
| c8b2daf | 6,737,778 | 178, from the acknowledge | pass, 2,681 s |
| 170c700, bound 0 to 264 | 6,737,778 | 180, from the effect | pass, 2,578 s |
| 170c700 with the bound cut to 0 to 170 | 6,737,778 | 180, from the effect | fail |

```
t=369246.300 us: trigger word 989700 was on the line 180 words before the trigger command took effect
silicon PASS raw_capture_full sim 369583 us wall 2577.7 s clients 5 bytes 114662176 decisions 11329 justifications 3318 dpll 22485 requests 8412 failures 0
FAIL  t=369246.300 us core cycle 18462315: trigger word 989700 was on the line 180 words before the trigger command took effect, outside 0 to 170
```

The run with the cut bound used a copy of 170c700 in which only the upper
bound of the harness was changed, with the case and the arguments of the
target. The sweep ran at short frames only, and each full-frame run gives
one point of the command cycle.

## Release 1.0

`make tb-raw-full` passed in the release run of d6d46c8 (`runs/release-run.md`), on the same
RTL as the runs below, in 2,791 s of simulation. The image lies at line
edge 6,737,778 of port 0 and the trigger word 178 words before the
trigger command. Both differ by a few hundred line edges and three words
from the runs on d8a0de5 below, whose RTL was older. The cause is traced
in the section above.

```
t=369246.300 us: capture of 0.367785 s: 18388736 words written, 1.6000 Gb/s, SDRAM 36778789 cycles, 71837 refreshes, 71831 activates, usable 3.106 Gb/s
t=369246.300 us: raw image of 16777216 words found at line edge 6737778 of port 0, 0 words differ
silicon PASS raw_capture_full sim 369583 us wall 2791.1 s clients 5 bytes 114662176 decisions 11329 justifications 3318 dpll 22485 requests 8412 failures 0
```

`make tb-raw-full` builds `otn_core` with `PAYLOAD_COLUMNS=3808` and `PHY_RESET_CYCLES=1250` in the silicon view, from the working tree with the trace unit, the SDRAM controller and the management unit, and runs `tests/cases/tb/raw/raw_capture_full.case`. Port 0 carries four 2.5G clients with its line clock at +20 ppm and port 1 a 10G client at -20 ppm. After acquisition the trace unit captures port 0 in raw mode for 200 ms, a trigger command follows, and the capture stops after the default post count of 8M words. The whole 16M-word SDRAM is therefore written once and wrapped, and the oldest word of the image lies 1,611,520 words past the start.

The run time was estimated first from the short frames. `trib_amp_nominal` with one port ran 826 us of simulated time in 3.7 s, about 220 us a second, which for 0.37 s gives about 28 min. The first run, on an earlier working copy of the trace unit, took 29 min 19 s with 463 MB of resident memory, most of it the SDRAM model (80 MB), the image (64 MB) and the line data of port 0 (147 MB). The target was run again on the trace unit of commit d8a0de5 and the final testbench, and passed in 1547 s, 26 min 39 s with the build. Both runs gave the same figures within a refresh.

```
      t=369243.036 us: raw trace: status 0000001e, stop 189700, trigger 989700, written 18388736
      t=369243.036 us: capture of 0.367785 s: 18388736 words written, 1.6000 Gb/s, SDRAM 36778763 cycles, 71836 refreshes, 71831 activates, usable 3.106 Gb/s
      t=369243.036 us: raw image of 16777216 words found at line edge 6737178 of port 0, 0 words differ
      t=369243.036 us: trigger word 989700 was on the line 175 words before the trigger command took effect
      t=369542.567 us: total trace_words = 16779264
silicon PASS raw_capture_full sim 369543 us wall 1546.9 s clients 5 bytes 114649632 decisions 11329 justifications 3318 dpll 22484 requests 8412 failures 0
```

## Result

| Item | Figure |
|---|---|
| words written, capture time | 18,388,736 in 0.3678 s |
| written rate | 1.6000 Gb/s (the line at +20 ppm gives 1.600032 Gb/s) |
| capture FIFO overflow (`TRACE_STATUS` bit 5) | none |
| SDRAM words compared by the back door | 16,777,216, all equal to the line data |
| words read over the management port | 2,048 in four regions (start, trigger, wrap, end), all equal to the SDRAM |
| trigger word | 175 words behind the line at the trigger command (172 in the first run) |
| words after the trigger | 8,388,608 (`TRACE_POST_COUNT`) |
| SDRAM model errors | none |
| SDRAM refreshes | 71,836, one per 5.12 us on average |
| usable rate with refresh and row changes | 3.106 Gb/s |

The usable rate is the 3.2 Gb/s of the 32-bit bus at 100 MHz less the cycles that the controller's own pattern spends on refresh and row changes during the capture. Each refresh costs tRFC and tRP (7 and 2 cycles), and each row activation tRCD, tRP and the write recovery (2, 2 and 2 cycles). That is about 0.97 of the bus, against the 2.24 Gb/s assumed in the requirements, and the written rate of 1.6 Gb/s takes 52% of the usable rate.

## Not checked

The run covers the silicon view only. The FPGA view of the capture path differs only in the divider wrapper, which the CI raw cases run in both views. The image is compared once, after the stop, so a word written wrongly in the first pass and overwritten after the wrap is not seen.
