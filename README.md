# tyree-otn

A pre-silicon prototype of a four-port OTN client demapper subsystem on a
Lattice LFE5U-85F (speed 8, CABGA756). Four line ports each carry one ODU2
over four LVDS lanes at 400 Mb/s. The design recovers sixteen 2.5G clients
(ODU1 in ODTU12, CBR2G5 in OPU1) or four 10G clients (CBR10G in OPU2), AMP
or BMP per channel, bit-exact at one eighth of silicon rate, and sends them
on sixteen LVDS client lanes paced by one DPLL per channel. A trace unit
records justification events, fill and DPLL state or the raw data of one
port into 512 Mbit of 32-bit SDR SDRAM, and the host reaches every register
and the trace over a gigabit RGMII management port with UDP requests.

The ASIC RTL is one SystemVerilog source under `rtl/` with `otn_core` as its
top level. The FPGA top level `fpga/fpga_top.sv` adds only I/O cells, edge
clocks, the divider and PLLs. Memories, clock gates and dividers sit behind
wrappers in `rtl/prims/` with a silicon view and an FPGA view (`FPGA_VIEW`).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: frames, justification, lane format, FIFOs, DPLL, clock loss and resets, trace, SDRAM and management |
| `doc/microarch.rst` | units and their interfaces |
| `doc/interface.rst` | core ports, device pins, register map, requests that meet, management packets, trace records |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/testbench.rst` | top-level testbench, unit testbenches, planted and drawn faults |
| `doc/pins.rst`, `doc/clocking.rst` | pin and bank assignment, I/O timing budgets, clocks and crossings |
| `doc/floorplan.rst` | device grid, pins on the grid, where each unit class sits, placement constraints, utilization by region |
| `runs/` | records of the runs that decided something |

## Build and test

The machine needs Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 with
ecppack, Icarus Verilog, a C++17 compiler, GNU make and Python 3 with
docutils, and the Murphi runs need rumur. `.ci/run` and `make results`
install the Debian packages they use (`scripts/install_packages.sh`) and
the targets check the tools of the machine image.

The test command is

    make -j8 ci

It lints both views of the RTL, checks the documents, the clock
constraints, the clock pairs of a committed report excerpt and the skew
check on a small committed routed netlist, checks that no register takes
data from a register cleared by a reset it does not share (reset crossing
check), runs the model self-test, the unit testbenches (line receive,
justification engine, elastic FIFO and DPLL, demapper, registers, SDRAM
model, SDRAM controller, trace unit, trace unit under resets, management
unit, slip and history unit), the ECP5 cell models and the pin-level
simulation of `fpga_top`, the top-level testbench on short frames
(`PAYLOAD_COLUMNS=240`, 89 cases in both views), 16 rows of the top-level planted-fault table and
the planted faults of the quicker unit benches, checks that every drawn
fault still applies to the tree and runs the first of them,
synthesizes the whole design at full size, packs it for the device and
checks every pin against the device database. Each check is also run on
broken inputs that it must reject.

Full-size runs are separate targets, run outside CI:

| Target | Run |
|---|---|
| `make tb-full` | top-level testbench on full frames |
| `make tb-raw-full` | raw capture of one port filling all 512 Mbit at full frames |
| `make sdram-full`, `make trace-full` | whole SDRAM written and read, trace buffer wrapped, unit level |
| `make model-longrun` | reference model over seconds of modeled time at the ±20 ppm corners |
| `make pnr-explore` | place and route on the committed seed, reports even where timing fails |
| `make pnr-seeds` | place and route on four seeds side by side, then `pnr-seeds-check` |
| `make pnr-seeds-check` | timing, clock pairs and crossing skew of the routed seeds, without routing again |
| `make cdc-skew-faults` | skew check of the committed seed and three broken copies of its inputs |
| `make bitstream` | bitstream of the committed seed |
| `make model` | Murphi models of the management protocol |
| `make coverage` | line and toggle coverage of every testbench case |
| `make fourstate` | four-state simulation in Icarus compared with Verilator |
| `make netlist-smoke` | two testbench cases on the synthesized netlist of the core |
| `make drawn-all` | every row of the drawn planted-fault table |
| `make utilization` | resources per unit class from the synthesized hierarchy |
| `make regions` | resources per unit class and device region of the committed seed's routed design |
| `make tb-plant` | every row of the top-level planted-fault table (CI runs 16) |
| `make results` | every full-size run from a clean checkout: synthesis, the four seeds in a make of their own beside every other run, then the bitstream and the region count |

`build/` holds every product. It may be a link to a cache folder.

## Status

Release 1.0 is commit d6d46c8 (`runs/release-run.md`). After it, main adds
the per-tributary frame-slip and justification-history counters with trace
trigger sources 6 and 7: the unit `chan_history`, slip references in the
ODU1 and ODU2 framers and the registers at 0x320 to 0x3FF (specification,
section "Frame slips and justification history", and interface reference,
section "Slip and history registers"), with the two-stage record select of
the trace control, a 10G mapping change that restarts the port at the frame
start at which the new mapping is taken, and a `PORT_MODE` write that holds
the port's channels in down in its own cycle.

Main then mends three faults of the RTL (design review, DR31 to DR33).
`line_phase` of the silicon view follows the divided clock (case
`line_phase_source`). A core reset during an event capture no longer writes
emptied words as records (cases `trace_core_reset` and
`full_trace_core_reset`). A reset of one domain reaches the registers of
another only through a synchronizer: each side of a crossing takes the
other side's reset through `reset_join`, the SDRAM and management resets
pass two stages on their own clocks, and the held fields of the trace
command and trace read crossings reset at power-on only. The reset
crossing check (`make resets-check`, in CI) found 148 registers (435
findings) on 6394263 and finds none on a34ea27. The trace reset testbench
(`make trace-reset-test`, in CI) drives SDRAM and line-receive resets at
every phase of `sdram_clk`. The core and line-receive resets have a last
stage per channel, port, lane and unit, which made every seed route in 12
to 17 minutes, and three further changes closed the committed seed
(`runs/reset-check.md`).

After a34ea27, main adds the case `trace_core_reset_masked`, which times
a core reset into a write command so that the masked write of an emptied
word is covered (2208519), and the case `trace_core_reset_held_read`,
which holds a read of `TRACE_STATUS` and the trace shadow over a core
reset, so that drawn row d037 is caught (524e5fd). It points three
planted-fault rows at the text of 192962d (269c81b), corrects the
specification and the interface reference on `sdram_dqm` and on
`TRACE_STOP_ADDR` and `TRACE_WRITTEN` after a core reset, and gives the
floorplan the region tables, routing density and long paths of seed 1 of
a34ea27, with the justification history charged to its own class
(3b6a8e3).

`make results` ran on a clean clone of c32f4e3 with an empty build folder
and an empty HOME and exited 0 (`runs/release-run.md`). Every figure below
comes from that run unless it names another commit. The RTL of c32f4e3 is
that of a34ea27, last changed in 192962d (selects in `chan_history` that
Icarus elaborates), and its netlist is byte-identical to that of a34ea27,
so the place and route figures are those of a34ea27 again.

All four seeds meet every clock and every crossing bound, and every
sign-off item that a run can show is met. Open are the growth of the image
by the counter change (above the 5% that the requirements allow, see
below) and a test of the bitstream on a board, for which there is no
board. The tree holds no ECO or metal-change scripts or patches, because
no layout has needed one.

### Met

| Item | Figure | Record |
|---|---|---|
| `make results` from a clean checkout | c32f4e3, 66 min on 15 cores, exit 0 | `runs/release-run.md` |
| CI (`.ci/run` from a clean clone, empty HOME) | passes on 84e3f86 in 10 min (598 s), 91 cases and 182 of 182 runs, every CI plant caught; the commits after it change only the README and records | `runs/release-run.md` |
| top-level testbench, short frames | 91 cases in both views, 182 of 182 runs pass, every register access over RGMII | `runs/release-run.md`, `runs/tb-ci.md` |
| top-level testbench, full frames | 7 cases in both views, 14 of 14 pass, clock stop, line-receive reset, mode change, JC and FAS errors and a core reset during an event capture included | `runs/release-run.md` |
| raw capture, full length | all 16,777,216 words bit-exact, 1.6000 Gb/s written, 3.106 Gb/s usable | `runs/release-run.md` |
| line phase, core reset during an event capture, reset crossings (DR31 to DR33) | `line_phase_source` and `trace_core_reset` pass in both views, `full_trace_core_reset` at full frames, `trace_core_reset_masked` writes 43 emptied words per capture with DQM high; the reset crossing check finds no register on 28,793 checked bits and catches its four broken copies; the trace reset testbench passes at 10 phases of `sdram_clk` (CI) and in 0.25 ns steps (sweep) and catches 3 of 3 plants | `runs/reset-check.md`, `doc/testbench.rst` |
| sixteen 2.5G and four 10G clients bit-exact at every ±20 ppm corner with dense and random justification | `dense_trib_amp`, `tenG_amp_plus20`, `tenG_amp_minus20`, `random_trib_amp` | `runs/tb-ci.md` |
| frame slips and justification history | as measured on 62eeb55 and 87b84d8: slips of −1, +1 and +2 bytes counted once, no slip after the listed disturbances, every history bin against the model at the ±20 ppm corners, source 6 and 7 triggers within their bounds; all of these cases pass on c32f4e3 | `runs/tb-slip.md`, `runs/tb-history.md` |
| line errors, DPLL limits, management errors and registers, trace and SDRAM error paths | the cases of release 1.0 and main, all passing on c32f4e3 | `runs/tb-ci.md`, `runs/tb-frame-dpll.md`, `runs/tb-lane-errors.md`, `runs/tb-registers.md` |
| place and route, four seeds, no allow-fail | all four seeds meet every clock with no hold violation, in 12.4 to 13.7 min each: `core_clk` 60.4 to 67.3 MHz (50), line clocks 246.9 to 309.3 (200), `tx_clk` 137.9 to 161.1 (100), `sdram_clk_int` 100.1 to 112.4 (100), `eth_rxc` 135.8 to 149.5 (125), `eth_tx_clk` 139.1 to 148.3 (125) | `runs/pnr-seeds.md`, `runs/release-run.md` |
| crossing bounds in the routed design | every seed reports exactly the 29 clock pairs of the clock plan, every worst path inside its bound or ending on a reset synchronizer clear, and all 85 Gray pointers and held fields inside their bounds (widest the trace command, 4.69 to 5.79 of 10 ns), with 0.3 ns of primary clock skew per side assumed | `runs/release-run.md`, `runs/cdc-skew.md` |
| bitstream | `make bitstream` packs seed 1 (1,353,393 bytes) | `runs/release-run.md` |
| planted faults in the top-level testbench | 88 of 88 rows caught in one run; CI runs 16 | `runs/release-run.md`, `runs/tb-plant.md` |
| drawn planted faults | 40 rows in one run: 34 caught, the 6 marked equivalent not caught (d011, d019, d022, d025, d027, d034); CI checks that every row still applies and runs three | `runs/drawn-faults.md`, `runs/release-run.md` |
| line and toggle coverage | 3,356 of 3,387 RTL lines (99.1%, target 90%), 89.7% of toggles in the CI cases and 90.0% with the full cases, 196 of 196 runs, every missed line classified | `runs/coverage.md`, `runs/release-run.md` |
| four-state simulation (Icarus) against two-state (Verilator) | both views pass: no unknown output after power-on, dumps identical, and no unknown signal at the end of the run besides the three allowed by name (read data of history bins that no interval has written) | `runs/fourstate.md`, `runs/release-run.md` |
| gate-level smoke test of `otn_core` | `dense_trib_amp` and `tenG_amp_plus20` pass on the synthesized netlist with 103 checkers bound | `runs/netlist-smoke.md`, `runs/release-run.md` |
| reference model long run, 4 s at full frames | 14 cases, 0 failed | `runs/model-longrun.md`, `runs/release-run.md` |
| management protocol, Murphi | `protocol` 2,469 states and `protocol_3x3x3` 104,633 states pass, every variant with a rule removed fails | `runs/murphi.md` |
| ECP5 cell models and pin-level simulation of `fpga_top` | 72 cell checks, a tributary and a 10G case bit-exact from the line pins to the client pins, 8 of 8 cell and 5 of 5 pin faults caught | `runs/pin-sim.md`, `runs/ddr-cells.md` |
| unit testbenches | management 103 of 103, elastic FIFO and DPLL 62, trace unit 24 checks in both views and 43 smoke checks, trace unit under resets, SDRAM controller and model, demapper 92 checks, line receive, registers, `chan_history` 31 checks in both views, model 28 self-tests, each with its planted faults caught | `runs/*-test*.md`, `runs/release-run.md` |
| out-of-context timing, a third above each clock | every unit passes; thinnest `mgmt_top` `eth_tx_clk` 169.1 MHz against 167, `trace_top` `sdram_clk` 139.3 against 133 and `sdram_ctrl` 156.0 against 133 | `runs/release-run.md`, `runs/ooc-*.md` |
| utilization | 47,275 LUT4 and carry halves by unit class (estimate 51,800), 35,570 flip-flops, 113 DP16KD (124), 32 MULT18X18D (80); 49,601 LUT4 and carry halves placed | `runs/utilization.md`, `runs/release-run.md` |
| I/O budgets | line capture, client lanes, bank 3 lanes against the bank 2 clock, the 10G quarter bit, SDRAM and RGMII, with the documented X2 figures of the high-speed I/O technical note | `doc/pins.rst` |
| floorplan, clock and reset plan, pin and bank plan, requests that meet | `doc/floorplan.rst`, `doc/clocking.rst`, `doc/pins.rst`, `doc/interface.rst` | |
| pins | 110 ports checked against the device database, clock inputs on PCLK or PLL balls | `make pins-check` |

### Open

| Item | State | Record |
|---|---|---|
| growth of the image by the counter change under 5% | 46,586 LUT4 and carry halves (hierarchy kept) on 5d4e563 against the limit of 46,096, +6.1% over release 1.0; three attempts reached this figure (see known issues). With the mends of DR31 to DR33 and the timing changes, a34ea27 has 47,275 (+7.7%) and 35,570 flip-flops (+5.4%) | `runs/hist-area.md`, `runs/utilization.md` |
| bitstream loaded on a board | not done, no board | |

## Known issues

- On two trial netlists the static placer put the block RAM of one deskew
  FIFO at the far side of the device, about 90 columns from its lane logic,
  so that its write enable missed 200 MHz on one seed (seed 2 of 8724faf,
  `line_clk[0]` 160.8 MHz, and seed 3 of 5d64cdc, 173.3 MHz). All four
  seeds of a34ea27 meet every clock. No register stage sits in front of the
  write port of the deskew block RAM, so a later netlist can show the same
  miss on some seed (`runs/reset-check.md`).
- `sdram_clk_int` meets 100 MHz on seed 2 of a34ea27 by 0.14 MHz, on the
  command logic of the SDRAM controller (2.91 ns of logic and 7.07 ns of
  routing from the read issue flag to the next-bank register). The other
  seeds have 7 to 12% of margin, and the controller alone reaches 156.0 MHz
  out of context.
- The reset crossing check follows data through logic and registers
  without a reset but not through memory contents, and it exempts a reset
  asserted by a register on the register's own clock. The rule that a
  toggle passes three stages wherever acting on it one edge before the
  local reset copy asserts would matter is argued in the RTL and the
  microarchitecture, not checked by a tool. A zero-delay simulation cannot
  show the races that the check finds: the trace reset testbench passes
  with the raw active flag cleared by the line-receive reset again, the
  original fault of DR33.
- A core reset can leave up to three words of a record that it cut above
  `TRACE_STOP_ADDR`.
- A trace read that the trace store has accepted when a management reset
  asserts goes on writing words into the trace data FIFO after the reset.
  The management unit takes no request between arming a reset pulse and
  its end, so no read can be under way then. Another source of the
  management reset would need the store to drop those words.
- Points that the specification leaves open and the trace reset testbench
  takes as found: status reads between an SDRAM reset request and the
  restart of the controller return zero in every field, because the link
  reset clears the core-side snapshot; raw data resume 0 to 4 line cycles
  after the first cycle after a line-receive reset, which the testbench
  accepts as "the first line-receive cycle after the reset"; and
  `TRACE_STOP_ADDR` can count a command that an SDRAM reset removed before
  it reached the controller, whose words hold older data, as the
  specification allows within 256 words below the stop address.
- The pin budgets take the X2 DDR figures from the technical note ECP5 and
  ECP5-5G High-Speed I/O Interface. The X1 DDR figures of the data sheet
  (520 ps setup and hold, 0.3 ns output skew) are known only from a
  quotation, because its table could not be read. The clock to pin and the
  setup and hold of the SDR I/O registers, the skew between their pins,
  the edge clock skew through the bridge to bank 3 (the budget holds while
  it stays under 690 ps), the difference between the ODDRX1F of the SDRAM
  clock and the OFS1P3DX of its signals, and every board, SDRAM and PHY
  figure remain assumed. The pin-level simulation shows function, bit order
  and cycle latency, not timing, and its ODDRX2F model is about two cycles
  shorter than the Lattice model, a delay that every lane and the clock
  share.
- nextpnr does not constrain paths between clocks. A release run bounds
  them from the routed delays instead: the worst path of every pair of
  clocks, the set of pairs against the clock plan, and the spread of the
  arrival times of the bits of every Gray pointer and held field
  (`doc/clocking.rst`, `runs/cdc-skew.md`). nextpnr gives the primary clock
  network no delay, so the clock insertion differences in that spread rest
  on an assumed skew of 0.3 ns per clock. A worst path that ends on the
  clear of a reset synchronizer is not bounded, by design, and then hides
  the other paths of its pair from the first rule; those are words, which
  the skew rule bounds, and single-bit synchronizer inputs. The check does
  not show that a register sampling a held field waits for its toggle.
- The core reset from `DOMAIN_RESET` lasts about 0.4 us, and the host's
  next request reaches the bridge about 12 core cycles after it ends.
  Power-on, the only other source of the core reset, also resets the
  bridge. `core_reset_held_request` therefore holds a request over a core
  reset only by stopping `core_clk` for 2 us inside the reset, which no
  clock of the prototype does. A held access to the trace registers is not
  tested at the top level.
- The top-level testbench can neither cut a trace read by an SDRAM reset
  nor reset `eth_rx_clk` while the engine reads a later request, because
  the management unit makes every domain reset and takes no frame from the
  moment its pulse generator is armed until the pulse has ended. Those
  lines are classed unreachable from the pins; the management unit
  testbench drives them (`trace_busy`).
- The counters of `core_regs` keep `COUNTER_OVERRUN` at zero only while
  the events of one source are at least 91 `core_clk` cycles apart (75
  through the management bridge), the counters of `chan_history` only while
  they are at least 48 cycles apart, and trace records only while the
  events of one source are at least 260 cycles apart. Faster events are
  counted in `COUNTER_OVERRUN`, `HIST_OVERRUN` and `TRACE_LOST`. `trace_lost_records` checks
  `TRACE_LOST` exactly against the records missing from the trace, but the
  end of a capture is taken as at most 64 cycles after the stop command's
  acknowledge, which was not measured.
- A read of a counter followed by a clearing write in a later item can lose
  the events between them. Hosts that need exact totals read without
  clearing and take differences. One host session at a time is supported:
  a request of a second session replaces the kept reply.
- The trace status words read by opcode 4 are one snapshot only because the
  read of `TRACE_STATUS` latches the others; a host that reads them in
  another order gets values of different moments.
- Line coverage leaves 29 of 2,906 lines unhit in release 1.0, all classified
  in `tests/coverage/uncovered.tsv`: 13 unreachable from the pins, 9 error
  paths not provoked (a FAS found at another offset during verification, a
  raw FIFO that never fills, a reset reply that finds the transmit queue
  full), 5 not counted by Verilator, and 2 missing tests in `trace_ctrl`.
  On 170c700 the two missing tests are covered and 27 of 2,930 lines stay
  unhit. On 3b4c972, with the counter change, 31 of 3,323 lines stay unhit
  (99.1% hit), 13 unreachable, 13 error paths not provoked (among them the
  carry of `HIST_OVERRUN` past 15) and 5 not counted (`runs/coverage.md`).
  On c32f4e3, 31 of 3,387 lines stay unhit: 13 unreachable, 13 error paths
  not provoked and 5 not counted. Verilator gives no FSM coverage and counts a
  line as hit when any instance hits it, or when a combinational block
  meets it once with the random values of the first cycle.
- Weak or assumed points of the top-level cases: the DPLL limit cases stop
  once the loop has turned back, not at full settling (about 16 ms), and
  `dpll_clamp_high` reaches the upper clamp of the frequency word only with
  a restart of the port right after the clamped sample; the MFAS reload
  value is not observable at the ports; after a lane swap the swapped words
  pass as data on that port until its next marker row and are noted, not
  failed; `tenG_bmp_late` times its write by a fixed 4.5 us after a
  decision, which a slower management path would move; the PHY reset pulse may start up to 16 cycles after
  the gap of its reply, a testbench tolerance; parity is shown by flipping
  stored parity bits only; `sdram_reset_trace_read` depends on a margin of
  two `sdram_clk` cycles between the read and the end of the controller's
  restart; the row misses of `sdram_row_miss` follow from the refresh
  timing of its seed; the first raw word after a line-receive reset may be
  up to 16 line samples late, a tolerance the specification does not give;
  addresses 0x838 to 0x8FC are taken to read as zero like reserved bits.
- The gate-level smoke test has no timing, covers only the FPGA view of
  `otn_core`, and uses the project's own models of DP16KD and MULT18X18D,
  which the Yosys ECP5 library has only as blackboxes.
- The management unit (3,389 LUTs against an estimate of 2,500) and the
  trace unit (5,802 against 3,000) are above their estimates, and the whole
  design (47,275 LUT4 and carry halves, 32 multipliers) below its estimates
  of 51,800 and 80 (a34ea27). The estimates were not used as targets.
- The SDRAM timing figures tRAS (42 ns) and tRFC (taken equal to tRC) were
  not found in the datasheet text that was available, and CAS latency 2
  needs an exact clock; CAS latency 3 is the default.
- Out of context the thinnest unit margins on a34ea27 are `mgmt_top` on
  `eth_tx_clk`, 169.1 MHz against 167, and `trace_top` on `sdram_clk`, 139.3
  against 133 (`runs/ooc-trace_top.md`).
- Verilator 5.046 lost counter updates in timed SystemVerilog benches that
  use `fork`, `join_any`, `disable fork` or `continue` in timed loops, and
  `x[$urandom_range(n)] ^= 1` draws its index twice. The unit benches avoid
  all three.
- The 64-cycle bound within which the history testbench expects the bins
  and `HIST_INTERVALS` of an interval end is its own reading. The interface
  reference bounds only the limit trigger.
- The counter change grows the image by 6.1% in LUT4 and carry halves
  (46,586 against 43,901 in release 1.0, hierarchy kept, commit 5d4e563),
  above the 5% of the requirements, while flip-flops (+4.5%), block RAMs
  and multipliers stay inside it. Three attempts reached this figure: the
  first design (47,616), slip values held in the framers with no merge in
  `otn_core`, a one-hot visit ring and decoded read selects (46,788), and
  the upper bits of `HIST_OVERRUN` and of the interval counts in the count
  RAM with a cheaper fold in `port_align` (46,586). What remains is the
  history unit (1,821), whose `LAST_SLIP` selection from twenty held values
  (about 240), pending slots (about 300) and limit check (about 140) serve
  registers and bounds of the interface, and the ODU1 references of the
  sixteen `chan_demap` (656). The count RAM has no free read slot for more
  (`runs/hist-area.md`). The mends of DR31 to DR33 and the timing changes
  that followed add 689 LUT4 and carry halves and 298 flip-flops more
  (47,275 and 35,570 on a34ea27, +7.7% and +5.4% over release 1.0).
- abc9's mfs step aborted on some `port_align` modules in the synthesis with
  the hierarchy kept (assertion `Lit >= 0` of ABC), which leaves those
  modules unoptimized by that step. A strict compare in the ODU2 reference
  avoids it on 142c3b1, but a later change can bring it back; the synthesis
  log shows it as a warning only.
- `LAST_SLIP` of a channel whose latest slip was an ODU2 slip gives the
  latest ODU2 slip of its port, because the framers hold one ODU2 value per
  port. After a change to 10G mode, channels 4p+1 to 4p+3 therefore show an
  ODU2 slip that only channel 4p counted. `HIST_OVERRUN` counts visits of
  the sequencer that found a loss, not lost events.
- The slip lags, the trigger delays and the post-trigger counts of the
  specification were measured at 240 payload columns only. A raw capture
  can hold a whole history interval only up to 3,439 frames at full frames,
  so at the default `HIST_INTERVAL` of 10,000 frames it keeps about the
  last third of the interval before a source 7 trigger. The limits derived
  for ±20 ppm add a margin of 5 bytes for the mapper's backlog, which holds
  for the reference model's mapper; a mapper with a larger backlog needs
  wider limits. The first interval after a core reset holds one frame fewer
  than `HIST_INTERVAL`, as the specification states.
- Weak points of the slip and history cases: the harness rebuilds the line
  at a mode change and a clock stop and a line-receive reset also drop lane
  alignment, so a fault that removes only the clock, reset or mode-change
  drop of a reference passes at the top level (the unit tests of the
  framers check each drop); a shift meant to fall inside a disturbance is
  written just before it and relies on the device reading the line about
  five frames after the model builds it; the top-level slip probe fans an
  ODU2 slip out itself, so a wrong fan-out is caught by `slip_trigger` and
  the register reads rather than by the model comparison, and it compares
  `LAST_SLIP` with the channel's own latest slip, so a case that read a
  follower channel after a 10G ODU2 slip would fail there (no case does;
  the unit testbench checks that rule); history intervals
  across a loss of ODU2 frame, count saturation and the 16-bit wrap of
  `HIST_INTERVALS` are not reached at the top level; at 240 columns the net
  justification of a short interval is mostly the mapper's backlog, so the
  limit trigger is shown with a client at +900 ppm.
- `make results` needs about 35 GB of free space under `build/` and does
  not check for it first. On a full disk the builds fail with "No space
  left on device" (`runs/release-run.md`).
- The bitstream has not been loaded on a board.
