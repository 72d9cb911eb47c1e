# Reference model, long run at the clock corners

## Release 1.0

`make model-longrun` in the release run of d6d46c8 (`runs/release-run.md`)
ran the 14 cases with 0 failed in 554 s of compute, with the figures of
the table below.

`make model-longrun` runs the bit-exact model of one line port with full frames (3808 payload columns) for 4.00 s of one-eighth-rate time per case. Each case maps the client patterns into the line stream at the given offsets, demaps it, checks every client byte against its pattern, and feeds the recovered words into a modelled elastic FIFO of 2048 words read by the DPLL and NCO of the specification at the default gains. A word is written in the core cycle after its last byte arrives on the line clock. Justification is dense (every opportunity carries one) except in `trib-amp-normal`.

```
$ time make model-longrun
build/model/longrun --threads 2
14 cases, 0 failed, 450 s of compute
real	3m56.021s
user	7m15.817s
```

## Results

Offsets are in ppm. The acquisition time is taken from the start of the line stream to the last channel's DPLL lock (64 samples in a row with a fill error of at most 8 words), so it holds the prefill to 1024 words and 64 sample periods of 81.92 us. Distance is the largest distance of any FIFO fill from 1024 words, after lock and since the channel entered run. The limit of the specification is 512 words. Stuff counts are summed over the four channels of the port.

| Case | Mode | Line | ODU1 | Client | Core | Acq. (ms) | Distance after lock / since run | Fill range | ODTU12 or OPU2 -/+/++ | OPU1 -/+ |
|---|---|---|---|---|---|---|---|---|---|---|
| trib-amp-a | 4 x 2.5G AMP | +20 | -20 | +20 | -20 | 5.32 | 7 / 7 | 1020..1031 | 8797 / 19618 / 12600 | 32864 / 7980 |
| trib-amp-b | 4 x 2.5G AMP | -20 | +20 | -20 | +20 | 5.32 | 6 / 6 | 1018..1028 | 28558 / 10307 / 2146 | 7980 / 32864 |
| trib-amp-normal | 4 x 2.5G AMP, not dense | +20 | -20 | +20 | -20 | 5.32 | 6 / 6 | 1020..1030 | 0 / 36017 / 0 | 24884 / 0 |
| trib-bmp-a | 4 x 2.5G BMP | +20 | -20 | from ODU1 | +20 | 5.32 | 6 / 6 | 1018..1028 | 8797 / 19617 / 12599 | 0 / 0 |
| trib-bmp-b | 4 x 2.5G BMP | -20 | +20 | from ODU1 | -20 | 5.32 | 6 / 6 | 1020..1030 | 28560 / 10307 / 2146 | 0 / 0 |
| 10g-amp-a | 10G AMP | +20 | | +20 | -20 | 5.32 | 4 / 4 | 1023..1028 | 20507 / 20508 / 0 | |
| 10g-amp-b | 10G AMP | -20 | | -20 | +20 | 5.32 | 4 / 4 | 1020..1025 | 20506 / 20505 / 0 | |
| 10g-amp-c | 10G AMP | +20 | | -20 | +20 | 5.32 | 4 / 4 | 1020..1025 | 8065 / 32948 / 0 | |
| 10g-amp-d | 10G AMP | -20 | | +20 | -20 | 5.32 | 4 / 4 | 1023..1028 | 32948 / 8065 / 0 | |
| 10g-bmp-a | 10G BMP | +20 | | from line | -20 | 5.32 | 4 / 4 | 1023..1028 | 0 / 0 / 0 | |
| 10g-bmp-b | 10G BMP | -20 | | from line | +20 | 5.32 | 4 / 4 | 1020..1025 | 0 / 0 / 0 | |
| trib-amp-drift | 4 x 2.5G AMP | sweeps | sweep | sweep | sweeps | 5.32 | 6 / 6 | 1020..1030 | 18048 / 15408 / 7557 | 21991 / 18853 |
| 10g-amp-drift | 10G AMP | sweeps | | sweeps | sweeps | 5.32 | 2 / 2 | 1022..1026 | 20836 / 20177 / 0 | |
| trib-bmp-drift | 4 x 2.5G BMP | sweeps | sweep | from ODU1 | sweeps | 5.32 | 6 / 6 | 1018..1028 | 18149 / 15451 / 7413 | 0 / 0 |

Every case recovered about 622 million client bytes equal to the patterns, with no overflow, underflow or loss of DPLL lock. The ODTU12 or OPU2 column counts about 41,000 opportunities per case, and every one of them carried a justification in the dense AMP cases and at the ODTU12 level of the BMP tributary cases. In the drift cases every clock sweeps between -20 and +20 ppm at 13 to 41 ppm/s, each channel at its own rate. The largest average DPLL offset was 40.4 ppm in magnitude against the core, as the corners require.

## Changes before this run

The case list had no 10G corner with the client faster than the line, where the OPU2 needs negative justification at 40 ppm, so `10g-amp-d` was added. The run now also tracks the fill from run entry, prints a verdict per case, and counts a loss of lock once per event instead of once per sample. `--fault` sets both DPLL gains to zero. `make model-longrun-fault` runs `trib-amp-a` with it for 2 s and requires the case to fail:

```
trib-amp-a            5.32    782    782  1024..1806       4       0/0      0.00 ... FAIL
1 cases, 1 failed, 15 s of compute
```

## Not covered

The run models only the elastic FIFO and its DPLL. Deskew buffers, lane bridges, lane encoding and the synchronizer uncertainty of the clock crossings are left out, so the write times are exact and the fill figures are those of the model, not of the RTL. Each case drives one port. There are no JC, MFAS or FAS errors, no clock loss, holdover or re-acquisition, and one seed per case. The acquisition time is bounded below by the lock rule (64 samples, 5.24 ms), because the fill never left ±8 words during the first samples, so the run says nothing about acquisition from a large initial frequency error such as a holdover word far from the client.
