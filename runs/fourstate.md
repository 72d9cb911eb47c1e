# Four-state simulation

## Main after the reset mends, commit a34ea27

The release run of 5d64cdc stopped at the Icarus build: `chan_history`,
added after release 1.0, used `limit_access` before its declaration and
took part-selects after a variable index into packed arrays, which Icarus
13 does not elaborate. 192962d moved the declaration and wrote the selects
as size casts and whole elements, with the same logic.

Both views then ran to the end with every output known at every sample and
the dumps of both Verilator seeds identical, but three signals were still
unknown at the end of the run, in both views:

```
silicon: FAIL  unknown at the end of the run: fourstate_tb.dut.history.bin_ram.rd_data[35:0]
silicon: FAIL  unknown at the end of the run: fourstate_tb.dut.history.bin_read_data[35:0]
silicon: FAIL  unknown at the end of the run: fourstate_tb.dut.history.unused
```

The bin RAM of `chan_history` reads the bin at `bin_addr` in every cycle,
and in 400 us of short frames no interval end has written the bin it points
at. `answer_valid` forces such a bin to read as zero, so the value never
reaches a register that holds state or an output. The lint sink `unused`
takes its upper bits. These three names, each with its reason, are in
`tests/fourstate/allowed_unknown.tsv`; any other signal unknown at the end
still fails, and an entry that names no signal of the dump fails the check.
A run of a34ea27's tree passed both views in 993 s:

```
silicon: PASS x-state: no unknown signal at the end of the run, 9607 signals, 3 allowed unknown
fpga: PASS x-state: no unknown signal at the end of the run, 9607 signals, 3 allowed unknown
--- 2 of 2 views passed, 993 s
```

## Release 1.0

`make fourstate` passed in both views in the release run of d6d46c8 (`runs/release-run.md`),
with its time-out of 3,600 s: the silicon view in 1,248 s and the FPGA
view in 1,524 s, 1,705 s in all beside the other runs. No control output
was unknown after power-on, and the dumps of Icarus and Verilator were
identical.

`make -j2 fourstate` runs `otn_core` with `PAYLOAD_COLUMNS=240` in Icarus Verilog 13 (four-state) and in Verilator 5.046 (two-state) on one stimulus, in the silicon view and in `FPGA_VIEW`. Both simulators compile the same testbench, `tests/fourstate/fourstate_tb.sv`. Since the management port was built, `otn_core` has no register port and no reset request inputs, so every register access of the run is a UDP request on the RGMII receive bytes and every answer is read back from the RGMII transmit bytes.

The run recorded here used the working tree on top of commit 6b4b7f3, in which the management unit and the changes to `chan_buffer`, `core_regs`, `otn_core`, `otn_pkg` and `rst_ctrl` were not yet committed. Icarus rejects four constructs in that tree: an enum assigned from `?:` without a cast (`mgmt_engine.sv` line 519, `eth_tx.sv` lines 290 and 308), and two variables used before their declaration (`local_word` in `mgmt_engine.sv`, `skid_count` in `trace_store.sv`). Both simulators were therefore given copies of the RTL in which those lines carry the cast (`engine_state_t'(...)`, `tx_state_t'(...)`) and the two declarations are moved up, and nothing else differs. `make fourstate` builds `rtl/` as it stands, so it fails at the Icarus build until these changes are in the RTL.

## Stimulus and set-up

`tests/fourstate/stimulus.cpp` links the model library and writes two bits per lane per 200 MHz line edge for all four ports, 400 us in all, as before. Ports 0 and 2 are in tributary mode and ports 1 and 3 in 10G mode, channels 2, 3, 8, 9 and 12 use BMP, and the stream has dense justification, ±20 ppm offsets inside the model, frame offsets, MFAS start values, lane skew on port 2 and bit delays on port 3. The first 20 us carry zeros.

The same program builds the management requests with the frame builder of the C++ host model (`tb/eth_host.cpp`). Each request is one UDP datagram to 02:00:4F:54:4E:01, 192.168.10.10, port 4660, from session 0x46530001 with sequence numbers from 1, with its IPv4 header checksum and Ethernet FCS, after seven 0x55 bytes and 0xD5. It is placed at a fixed `eth_rx_clk` cycle in a file of one byte-form entry per cycle (`eth_rx_ctl`, `eth_rxd`). Between frames `RX_DV` is low and `eth_rxd` carries 0xDD. A second file lists the kind of every request, so that the testbench knows what each reply must hold.

| Time (us) | Request |
|---:|---|
| 1 | write `PORT_MODE` 0xA, `CHAN_BMP` 0x130C, `F_NOMINAL_2G5`, `F_NOMINAL_10G`, `DPLL_KP` 34360, `DPLL_KI` 4504, `OH_ADDR` 0x100 |
| 3 | read `ID` and the six set-up registers |
| 5 | write `MDIO_CMD` (read of PHY 1, register 1) and `PHY_CTRL` 0 |
| 10 to 370, every 10 | read `CHAN_STATUS` of all 16 channels and `PORT_STATUS` of all 4 ports |
| 55 | read `MDIO_STATUS` |
| 213, 218, 223, 228 | stop, `TRACE_CTRL` raw capture of port 0, 1, 2, 3, start |
| 233 | stop, `TRACE_CTRL` event records, start |
| 343 | stop |
| 357, 359 | trace status, trace read of 64 words from word 0 |
| 377 | read the 20 status registers, `FIFO_ALARM`, `PARITY_ALARM`, `PARITY_ERRORS`, `ETH_RX_BAD_FCS`, `ETH_RX_DROPPED`, `MGMT_REPLY_DROPPED` |
| 383 to 393.5 | for each port, write `OH_ADDR` 0x100 + 0x400 p, then read `OH_DATA` |

The trace steps wait for the SDRAM controller, which needs 200 us after power-on. `sdram_dq_in` is tied to zero and `eth_mdio_in` to one, so the trace read must return zeros.

| Clock | Period (ns) | First rising edge (ns) |
|---|---:|---:|
| `line_clk[p]` | 5 | 0.3 + 0.6 p |
| `core_clk` | 20 | 5.6 |
| `tx_clk` | 10 | 3.7 |
| `sdram_clk` | 10 | 1.8 |
| `eth_rx_clk` | 8 | 0.05 |
| `eth_tx_clk` | 8 | 0.15 |

Modulo 2.5 ns the edges of the first four rows fall on multiples of 0.3 ns, and those of the two 125 MHz clocks, which step by 0.5 ns, on 0.05 and 0.15 ns plus a multiple of 0.5 ns, so no two clocks ever share an edge time. `por_n` rises at 1 us. Every input changes on the falling edge of its clock. A falling edge at time 0 comes from the start value of a clock and differs between the simulators, so the stimulus counters skip it, as the monitors already did.

## Checks

| Check | Rule |
|---|---|
| unknown outputs | from the first edge on, while `por_n` is still low: `tx_nibble` on every falling `tx_clk` edge, `line_phase[p]` on every falling edge of `line_clk[p]`, `tx_eclk_stop`, `tx_gear_reset`, `odtu_event` and `opu_event` on every falling `core_clk` edge, `eth_txd`, `eth_tx_ctl`, `eth_mdc`, `eth_mdio_out`, `eth_mdio_oe` and `eth_phy_rst_n` on every falling `eth_tx_clk` edge, and every SDRAM command, address and mask output and `sdram_dq_oe` on every falling `sdram_clk` edge, with `sdram_dq_out` while `sdram_dq_oe` is high |
| replies | every request gets exactly one reply with status 0, the opcode with bit 7 set and the expected count, in a frame with a good FCS from port 4660. Set-up registers read back as written, `MDIO_STATUS` is known and not busy, the trace status shows stopped with the SDRAM ready and a non-zero word count, and the trace words read zero |
| channels in run | every channel reads run in a poll answered by 360 us, and in the final read. There every `PORT_STATUS` reads 0xFD in bits 7:0, the six alarm and error registers read zero, and `OH_DATA` of every port is known |
| unknown state | a VCD snapshot of every variable and net below `otn_core` is taken at 999 ns, with `por_n` low, and at the end. None may be unknown at the end, except the signals listed with their reasons in `tests/fourstate/allowed_unknown.tsv`. An entry that names no signal of the dump fails the check. Memory arrays are not in the VCD |
| same behaviour | `tx_nibble` per `tx_clk` cycle, the four `core_clk` outputs per `core_clk` cycle, the six RGMII and MDIO outputs per `eth_tx_clk` cycle and the SDRAM outputs per `sdram_clk` cycle are written from the first edge by both simulators and must be identical byte for byte. Verilator runs with `+verilator+seed+11` and `+verilator+seed+12`, both with `--x-initial unique` and `+verilator+rand+reset+2` |

## Result

Both views pass. `make -j2 fourstate` took 12 min 45 s of wall time, the four Verilator builds included, with the silicon view done after 558 s and the FPGA view after 695 s.

```
silicon:       unknown samples: tx_nibble 0 of 40004, core_clk outputs 0 of 20002, line_phase 0
silicon:       unknown samples: eth_tx_clk outputs 0 of 50005, sdram_clk outputs 0 of 40004
silicon:       requests 58, polls answered 38, trace words written 1512, end at 400039601 ps
silicon:       end of reset: 502 of 8355 signals unknown
silicon:       end of run: 0 of 8355 signals unknown
silicon: PASS eth dump of seed 12 identical, 50005 cycles
silicon: PASS sdram dump of seed 12 identical, 40004 cycles
fpga: PASS build/spectest/fourstate/fpga/icarus.log: sim 400 us tx cycles 40004 core cycles 20002 failures 0
--- 2 of 2 views passed, 765 s
```

| Item | Silicon view | FPGA view |
|---|---|---|
| unknown output samples from the first edge | 0 | 0 |
| requests answered with status 0 | 58 of 58 | 58 of 58 |
| 10G channels (4 to 7, 12 to 15) seen in run | poll of 280 us, answered at 287 us | the same |
| tributary channels seen in run | poll of 330 us (8 to 11) and of 340 us (0 to 3), answered at 337 and 347 us | the same |
| trace words written by the event capture | 1512 | 1512 |
| unknown signals at 999 ns, `por_n` low | 502 of 8355 | 486 of 8355 |
| unknown signals at 400 us | 0 of 8355 | 0 of 8355 |
| `tx_nibble`, `core_clk`, RGMII and SDRAM dumps against Verilator seeds 11 and 12 | identical, 40,004, 20,002, 50,005 and 40,004 cycles | identical |

Every output is known at every falling edge of its clock from the first one, with `por_n` still low. A poll of 20 registers takes 6.7 us from its request to its reply, about 17 `core_clk` cycles per register through the bridge, so a channel is seen in run up to 17 us after it enters run, and the last tributary poll answered at 347 us leaves 13 us to the 360 us deadline. The signals still unknown at 999 ns are the datapath registers without a reset, as before, and now also the read registers of the management, trace and SDRAM memories and the words taken from them. None is left unknown at the end, because every memory of those units has been written and read by then.

## First run

The first full run, on the working tree on top of commit d6161c1, failed both views on three points while every output stayed known and every dump was identical.

```
silicon: FAIL  t=349268150 ps: trace status 00000011, stop 000005db, trigger 00000000, written 000005db after the stop
silicon: FAIL  t=350012150 ps: reply to request 46 has status 1
silicon:       end of run: 6 of 8308 signals unknown
silicon: FAIL  unknown at the end of the run: fourstate_tb.dut.memory.cold_n
```

- The trace status read after the stop still showed running, and the trace read was refused as busy, so the read register of the management trace FIFO stayed unknown. The unit was right. The stop request at 343 us waited behind the poll of 340 us, which ran until 346.8 us, and a Verilator run with the store state printed showed the stop arriving at 347.3 us and the drain ending at 349.9 us, after the status had been read. The status and the read now come after the next poll, at 357 and 359 us.
- `sdram_ctrl` declared `cold_n` as an input with a default value of 0, and `otn_core` left it open. Icarus left the open input floating, so `cold_n` and the `warm` flag that it resets were unknown. `otn_core` now drives `cold_n` from a power-on reset on `sdram_clk`.
- The gap address of the trace unit, its copy in `trace_ctrl` and the word that carries it across were unknown. That copy of the RTL was taken while the trace files were being edited, and the next full run, on the committed trace unit, leaves no gap address unknown, so the cause was not pursued.

| | First run | Final run |
|---|---:|---:|
| requests answered with status 0, of 58 | 57 | 58 |
| unknown signals at 400 us | 6 of 8308 | 0 of 8355 |
| views passed | 0 of 2 | 2 of 2 |

## Planted faults

`make fourstate-plant` deletes a reset from a copy of the RTL and runs both views for 40 us, with Verilator on seed 11. Each plant must fail the run with an unknown output on its own clock in Icarus and dumps of that clock that differ in both views. The 40 us run ends before the channel deadline and before the state snapshot can pass, so only the unknown output and the dump difference are required.

| Plant | Deleted line | Output | Dump |
|---|---|---|---|
| `lane_tx` | `scrambler <= '0;` | `tx_nibble` | `tx` |
| `eth_tx` | `eth_txd <= '0;` | `eth_tx_clk` outputs | `eth` |

```
silicon: FAIL  t=1868700 ps: tx_nibble axxxxxxxxxxxxxxxx
silicon: FAIL tx dump of seed 11 differs from the four-state dump: ...
--- planted missing reset in lane_tx: run exit 2, unknown tx_nibble in 40 reports, differing tx dumps in 2 views
silicon: FAIL  t=4150 ps: eth_tx_clk outputs: txd xx tx_ctl 00 mdc 0 mdio_out 1 mdio_oe 0 phy_rst_n 0
silicon: PASS tx dump of seed 11 identical, 4004 cycles
silicon: FAIL eth dump of seed 11 differs from the four-state dump: ...
--- planted missing reset in eth_tx: run exit 2, unknown eth_tx_clk outputs in 40 reports, differing eth dumps in 2 views
```

Both plants are caught in both views, on the RTL of the final run, and the target took 4 min 6 s with two jobs. It gave the same result on the RTL of the first run. Without the scrambler reset the client lanes turn unknown at the first scrambled nibble after the transmit reset ends (1.87 us). Without the `eth_txd` reset the transmit byte is unknown from the first `eth_tx_clk` edge until the reset ends, and only the RGMII dump differs. In the `lane_tx` run the RGMII dump differs too, because at 40 us no frame has been stored and `OH_DATA` is read from an unwritten overhead word, which is unknown in Icarus and random in Verilator. That happens with or without the fault.

## Earlier runs

The run was first built on commit 310ea3a, when `otn_core` still had its register port. Icarus then rejected or misread nine constructs in `otn_core`, `port_align`, `port_oh` and `chan_demap` (named assignment patterns of packed structs, enums from `?:` or packed arrays without a cast, part-selects after a variable index, and a package constant that became an implicit net in a generate scope). Each was rewritten in the RTL, and that run passed both views in 11 min 48 s with no unknown output, no unknown signal at the end and identical dumps. A trial with `OH_ADDR` at its reset value ended with the overhead store's read register unknown, because address 0 holds a PSI byte not yet received, so the run points `OH_ADDR` at row 1 column 1, which every frame writes.

The first 40 us trial of this version gave dumps of different lengths. Verilator had counted a falling edge of `eth_rx_clk` at time 0, which Icarus had not, so its receive bytes ran one cycle ahead. The stimulus counters now skip time 0.

## Not covered

- Resets other than power-on. No `DOMAIN_RESET` write is made and no line clock stops.
- The stop of `tx_clk` during the transmit reset sequence, clock offsets between the simulator clocks, and drifting clocks. Every clock keeps a fixed ratio so that both simulators see one sequence of events.
- Full frames. The run uses 240 payload columns.
- SDRAM read data other than zero, MDIO read data other than ones, ARP, and any bad or repeated request.
- Memory contents, which Icarus does not write to the VCD. An unwritten word that is read shows up only where it reaches a register or an output.
- Unknown values between falling edges. Outputs are sampled once per cycle of their clock.
- Icarus equivalence to Verilator rests on the dump comparison over this one stimulus.
