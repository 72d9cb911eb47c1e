# Raw capture at full frames

## Release 1.0

`make tb-raw-full` passed in the release run of d6d46c8 (`runs/release-run.md`), on the same
RTL as the runs below, in 2,791 s of simulation. The image lies at line
edge 6,737,778 of port 0 and the trigger word 178 words before the
trigger command. Both differ by a few hundred line edges and three words
from the runs on d8a0de5 below, whose RTL was older; the cause of the
difference was not traced.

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
