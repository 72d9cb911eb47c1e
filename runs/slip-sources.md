# Slip sources, frame marks and the 10G mapping restart

The ODU1 framer of `chan_demap` and the ODU2 framer of `port_align` keep a
slip reference, `otn_core` merges the slips per channel and gives
`chan_history` its frame marks, and a change of the 10G mapping now
restarts the port at the frame start that takes it (2a75451, 63a9297,
da41151). The runs below are on those commits, the top-level ones also
after the merge of `chan_history` (f109f90).

## Unit benches

| Bench | Result | Planted faults |
|---|---|---|
| `make rx-test`, `tb_port_rx` | 48 of 48, 8 of them new: no slip in any earlier run, +5, -2, +2C (read as -2C), 2C-1, a dropped reference, a reference set by the last acquisition, a line-receive reset | bench fault `slip_sign` fails 5 checks |
| `make demap-test` | 92 of 92, new cases `trib_slip` and `10g_remap`, a `slips` and a `mapping` check in every case | `slip_sign`, `odu1_shift` and `remap_at_write` each fail their named check |
| `make trace-smoke` | 43 of 43, new checks of the seven enables, the mask, the two-cycle delay and the priority of sources 6 and 7 | 17 of 17 caught, 2 of them new |
| `make trace-test` | 24 checks in each view | not run |
| `make regs-test` | 42 of 42, `core_regs` unchanged | not run |

Here C is 16+P columns, so 2C is half an ODU1 or ODU2 frame in bytes.
`remap_at_write` clears the channels at the write, as release 1.0 did, and
the stream after the change then does not start with the first byte of the
new mapping:

```
PASS fault remap_at_write: FAIL 10g_remap data: phase 1 10g: first bytes not found in the first 0 client bytes
```

Four faults were also planted by hand in copies of the RTL and each was
caught. A sign change of the ODU2 slip failed four `tb_port_rx` checks. An
ODU2 reference kept over a loss of alignment gave 6 slips in runs without
any. An ODU1 reference that ignores `reference_drop` gave a slip of 432
bytes in `mode_change` and one too many in `trib_slip`. A fold that was
left out gave +512 for -512.

## Top level

With `chan_history` merged, eleven cases ran in both views on short
frames. Nine pass in both views: `odu1_frame_loss`, `odu2_frame_loss`,
`mfas_double_error`, `mode_change_running`, `bmp_change_running`,
`tenG_bmp`, `trace_triggers`, `core_reset_running` and
`trib_amp_nominal`. `trace_registers` fails in both, because the testbench
still expects `TRACE_TRIG_EN` to read 0x3F after a write of ones, where
the register now has seven enables (0xFF). `mgmt_unmapped_reads` fails
because it still expects 0x320 to read zero:

```
FAIL  t=502.011 us core cycle 25101: trace registers after ones: register 40c reads 000000ff, expected 0000003f
FAIL  t=492.343 us core cycle 24618: unmapped address 00000320 reads 00002710
```

Nine rows of the top-level planted-fault table on the changed files ran
after the merge, and all nine were caught: `oh_mapping_mid_frame`,
`bmp_change_whole_port` (re-based on the new mask of the mapping bits),
`odu1_loss_after_six`, `odu2_loss_after_six`, `packer_not_held`,
`odu1_loss_whole_port`, `mfas_never_reloads`, `disagree_trigger_unmasked`
and `trace_shadow_live`. The last one proves little for now, because its
case fails on the unchanged tree as well.

Before the merge the same cases ran against a stub of `chan_history` that
prints every `slip_valid`. In 21 cases (the frame, MFAS, lane and reset
cases, mode and mapping changes, clock stop and the dense and drifting
clocks) no slip came after power-on. `make tb-plant-ci` caught 16 of 16
with that stub, and again 16 of 16 after the merge.

## Synthesis

`make synth` of f109f90 passes `synth_check.py` with 113 DP16KD and 32
MULT18X18D, in 11 min 16 s under the load of other runs.

| Cells | Release 1.0 (d6d46c8) | f109f90 |
|---|---:|---:|
| LUT4 | 33,005 | 36,046 |
| CCU2C | 4,976 | 5,504 |
| flip-flops | 33,748 | 36,034 |
| DP16KD | 111 | 113 |
| MULT18X18D | 32 | 32 |

`chan_history` synthesized alone takes 1,927 LUT4, 200 CCU2C and 1,261
flip-flops. The out-of-context records give the rest of the growth: 47
LUT4 per `chan_demap` (752 for sixteen), 105 per `port_rx` and 14 in
`trace_top`, plus the slip merge and frame marks in `otn_core`. The LUT4
count has grown by 9.2% over release 1.0, beyond the 5% that the
requirements allow for the whole change. Part of it may come from the
two-stage record select of c1d774f, whose whole-design synthesis was not
run here, and `make utilization` has not been run to charge the growth to
unit classes.

Not checked here: a true slip at the top level and the frame marks against
the events of a running port, which only the derivation in the
microarchitecture covers. Those are left to the top-level cases of the
history change.

## Slip ports without a merge (6dabe9f)

The per-channel merge of the 17-bit slip value in `otn_core` and the
`LAST_SLIP` flip-flops of `chan_history` were dropped to save area. Each
framer now holds the value of its latest counted slip, `chan_demap` and
`port_align` report their slips to `chan_history` on separate ports, and
`chan_history` carries an ODU2 slip to the channels of its port and keeps
one level bit per channel that says which framer holds the latest slip.
The ODU2 reference of `port_align` became a folded byte count like that of
`chan_demap`, with the new FAS offset added in the same adder at a regain.

| Bench | Result on 99fc8ee, framers and trace as in c55aef2 |
|---|---|
| `make demap-test` | 92 of 92 |
| `make rx-test`, `tb_port_rx` | every slip check passes, among them +5, -2, +2C read as -2C and 2C-1 |
| `make trace-smoke` | 43 of 43 |
| `make trace-test` | 24 checks in each view |

The unit testbench of `chan_history` does not build against the new ports
and was not run. A copy of it outside the repository, which drives every
slip as an ODU1 slip with a held 14-bit value, passed 28 of its 29 checks in
both views on the RTL of c55aef2. `interval_write` passes there, and `overrun_count` fails
because `HIST_OVERRUN` now counts visits, not lost events:

```
FAIL overrun_count: cycle 573722, 16 OPU1 events of channel 9 lost, HIST_OVERRUN counted 4
```

A directed bench outside the repository checked the fan-out of an ODU2 slip
to the four channels of a tributary port and to channel 8 alone of a 10G
port, the level bit through `LAST_SLIP`, an ODU1 and an ODU2 slip of one
channel in one cycle counted once, and `slip_trigger`. A copy that carries
the ODU2 slip to every channel also in 10G mode failed two of its checks:

```
FAIL 10g odu2 slip not on channel 9: 3a4 reads 00000001, expected 00000000
FAIL 10g last slip of channel 9: 3e4 reads 00010100, expected 00000000
```

No top-level case was run on the new ports.

