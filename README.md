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
check on a small committed routed netlist, runs the model self-test, the
unit testbenches (line receive, justification engine, elastic FIFO and
DPLL, demapper, registers, SDRAM model, SDRAM controller, trace unit,
management unit), the ECP5 cell models and the pin-level simulation of
`fpga_top`, the top-level testbench on short frames (`PAYLOAD_COLUMNS=240`,
68 cases in both views), 16 rows of the top-level planted-fault table and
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

Each figure names the commit it comes from, directly or through its run
record. The RTL last changed in commit 05e40f7 (zero fill of a raw capture
gap), and the flow in c22f49e and b0c0468 (CI selection of planted faults,
the crossing source table). Figures from earlier commits say so.

Release 1.0 is not made yet. `make results` ran on a clean clone of
c22f49e and did not finish inside the session. Seeds 1, 2 and 4, CI,
coverage, full frames in both views, the out-of-context runs, utilization,
the model long run, Murphi, the unit and pin-level planted faults and the
bitstream finished; seed 3 stopped at the routing limit, and the whole
planted-fault table, the drawn faults in one run and the full-length raw
capture were still running (`runs/release-run.md`).

### Met

| Item | Figure | Record |
|---|---|---|
| CI (`.ci/run` from a clean clone, empty HOME) | passes in 24.5 min on c22f49e, on a machine shared with the release run (12.9 min on c3a7f2c alone) | `runs/release-run.md` |
| top-level testbench, short frames | 68 cases in both views, 136 of 136 runs pass, every register access over RGMII, in the CI run and the release run of c22f49e | `runs/tb-ci.md` |
| sixteen 2.5G and four 10G clients bit-exact at every ±20 ppm corner with dense and random justification | `dense_trib_amp`, `tenG_amp_plus20`, `tenG_amp_minus20`, `random_trib_amp` (+2 then 0, 0 then +2 and −1 then +2 seen) | `runs/tb-ci.md` |
| line errors | ODU1, ODU2 and MFAS loss and recovery, missing and wrong lane markers, swapped lanes, lanes beyond the deskew range, sparse header errors, each with its alarms and counters and every other port bit-exact | `runs/tb-frame-dpll.md`, `runs/tb-lane-errors.md` |
| DPLL limits | integrator saturation at both limits and the clamp of the frequency word, every word compared with the model | `runs/tb-frame-dpll.md` |
| management errors and registers | damaged preamble and SFD, RX_ER, oversize frame, full receive buffer, bad opcodes and counts, short requests, MAC and IP change, unmapped addresses in every group, MDIO against a clause 22 PHY model, `PHY_CTRL`, parity errors, every trace register | `runs/tb-ci.md`, `runs/tb-registers.md` |
| trace and SDRAM error paths | start during a capture, raw capture across a clock stop and a line-receive reset with zero fill and `TRACE_GAP_ADDR`, row misses on both paths, SDRAM and `eth_rx_clk` resets behind a request | `runs/tb-ci.md` |
| request held over a core reset at the top level | `core_reset_held_request`, taken in the first `core_clk` cycle after the reset and answered once, with `core_clk` held inside the reset (see known issues) | `runs/tb-ci.md` |
| top-level testbench, full frames | 6 cases in both views, 12 of 12 pass, clock stop, line-receive reset, mode change and JC and FAS errors included, release run of c22f49e (and 646263b) | `runs/tb-full.md`, `runs/release-run.md` |
| planted faults in the top-level testbench | 64 rows; CI runs 16, 16 of 16 caught on c22f49e; every row was caught on the branch that added it (31, 32, 33, 36 and 32 rows on those branches) | `runs/tb-plant.md` |
| line and toggle coverage | 2,877 of 2,906 RTL lines (99.0%, target 90%), 88.2% of toggles, 148 of 148 runs, every missed line classified, release run of c22f49e | `runs/coverage.md`, `runs/release-run.md` |
| place and route, four seeds, no allow-fail | on c22f49e seeds 1, 2 and 4 meet every clock with no hold violation: `core_clk` 66.2 to 68.8 MHz (50), line clocks 246.5 to 299.1 (200), `tx_clk` 111.1 to 144.0 (100), `sdram_clk` 105.9 to 118.7 (100), `eth_rxc` 150.1 to 162.6 (125), `eth_tx_clk` 129.5 to 154.1 (125); seed 3 stopped at the 90-minute limit of a seed run with 13,468 arcs unrouted; `make bitstream` packs seed 1 (1.3 MB) |  `runs/release-run.md`, `runs/pnr-seeds.md` |
| crossing bounds in the routed design | seeds 1, 2 and 4 of c22f49e report exactly the 29 clock pairs of the clock plan, every worst path inside its bound or ending on a reset synchronizer clear, and all 86 Gray pointers and held fields inside their bounds (nearest the deskew write pointer, 1.31 to 1.58 of 5 ns; widest the trace command, 5.01 to 5.41 of 10 ns), with 0.3 ns of primary clock skew per side assumed, checked with the crossing table of b0c0468; the spacings inside one clock are proved or asserted | `runs/release-run.md`, `runs/cdc-skew.md` |
| ECP5 cell models and pin-level simulation of `fpga_top` | 72 cell checks, bit order and latency of the DDR cells as in the Lattice models; a tributary and a 10G case bit-exact from the line pins to the client pins, every SDRAM pin one register behind the core; 8 of 8 cell and 5 of 5 pin faults caught in the release run | `runs/pin-sim.md`, `runs/ddr-cells.md` |
| unit testbenches | management 103 of 103, SDRAM model and controller, trace unit 24 checks in both views and 37 smoke checks, `jc_engine` and `chan_buffer` 62 of 62, line receive, registers 42 checks, model 22 self-tests, all passing in the CI run of c22f49e | `runs/*-test*.md` |
| reference model long run, 4 s at full frames, 14 cases | acquisition 5.32 ms, fill within 7 words of center (limit 512), earlier commit | `runs/model-longrun.md` |
| management protocol, Murphi | passes at 2,469 states, every variant with a rule removed fails, earlier commit | `runs/murphi.md` |
| raw capture, full length | all 16,777,216 words bit-exact, 1.6000 Gb/s written, 3.106 Gb/s usable, working tree on top of d8a0de5 | `runs/tb-raw-full.md` |
| gate-level smoke test of `otn_core` | `dense_trib_amp` and `tenG_amp_plus20` pass on the synthesized netlist with 102 checkers bound, on the crossing branch of 646263b | `runs/netlist-smoke.md`, `runs/cdc-skew.md` |
| four-state simulation (Icarus) against two-state (Verilator) | both views pass on c22f49e (no unknown output after power-on, dumps identical, 58 requests answered) in a run of its own after the release run's attempt timed out under load |  `runs/release-run.md`, `runs/fourstate.md` |
| I/O budgets | line capture, client lanes, bank 3 lanes against the bank 2 clock, the 10G quarter bit, SDRAM and RGMII, with the documented X2 figures of the high-speed I/O technical note | `doc/pins.rst` |
| floorplan, clock and reset plan, pin and bank plan, requests that meet | `doc/floorplan.rst`, `doc/clocking.rst`, `doc/pins.rst`, `doc/interface.rst` | |
| out-of-context timing, a third above each clock | every unit passes on c22f49e; thinnest `trace_top` on `sdram_clk`, 133.1 MHz against 133, and `sdram_ctrl` 148.4 against 133; `mgmt_top` `eth_tx_clk` 183.2 against 167 | `runs/release-run.md`, `runs/ooc-*.md` |
| utilization | 43,901 LUT4 and carry halves by unit class (estimate 51,800), 33,746 flip-flops, 111 DP16KD (124), 32 MULT18X18D (80), c22f49e | `runs/release-run.md`, `runs/utilization.md` |
| pins | 110 ports checked against the device database, clock inputs on PCLK or PLL balls | `make pins-check` |

### Open

| Item | State | Record |
|---|---|---|
| release 1.0 | `make results` on c22f49e did not finish in the session: seed 3 stopped at the routing limit, the crossing table needed the fix of b0c0468, the four-state run timed out under load, and the whole planted-fault table, the drawn faults in one run and the full-length raw capture were still running | `runs/release-run.md` |
| drawn planted faults in one run | 31 rows, 26 caught and 5 equivalent in batches on three earlier commits; never run as one target | `runs/drawn-faults.md` |
| bitstream loaded on a board | not done, no board | |

## Known issues

- Seed 3 of c22f49e did not finish routing within the 90-minute limit of
  a seed run: 13,468 arcs were left and each batch of 1000 arcs took 50 to
  66 s. Seeds 1, 2 and 4 met every clock, so the committed seed and two
  others pass. The router slows on the region left of the device centre
  where the trace unit gathers the event wires of all sixteen channels,
  with about 50% more pips per tile than elsewhere (`runs/pnr-seeds.md`);
  seed 2 of 49b7754 routed there in 82.6 min. Registering or narrowing the
  event inputs of the trace unit, a placement region for it and
  `--router router2` were not tried to the end (a router2 trial was stopped
  by mistake). The region constraint of `FPGA_REGIONS=1` cleared a line
  clock miss on one seed and is off by default
  (`runs/region-constraint.md`). Seed runs take 37 to 90 minutes on a
  loaded machine.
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
- In 10G mode a change of `CHAN_BMP` bit 4p restarts the port's channels at
  once, but `port_oh` takes the new mapping at the next ODU2 frame start,
  so the rest of that frame enters the prefilling elastic FIFO under the
  old mapping, at most one byte wrong and only if the frame justifies. No
  case provokes it.
- The counters are exact only while the events of one source are at least
  91 `core_clk` cycles apart, and trace records only while the events of one
  source are at least 260 cycles apart. Faster events are counted in
  `COUNTER_OVERRUN` and `TRACE_LOST`. `TRACE_LOST` is seen only at zero at
  the top level.
- A read of a counter followed by a clearing write in a later item can lose
  the events between them. Hosts that need exact totals read without
  clearing and take differences. One host session at a time is supported:
  a request of a second session replaces the kept reply.
- The trace status words read by opcode 4 are one snapshot only because the
  read of `TRACE_STATUS` latches the others; a host that reads them in
  another order gets values of different moments.
- Line coverage leaves 29 of 2,906 lines unhit on c22f49e, all classified
  in `tests/coverage/uncovered.tsv`: 13 unreachable from the pins, 9 error
  paths not provoked (a FAS found at another offset during verification, a
  raw FIFO that never fills, a reset reply that finds the transmit queue
  full), 5 not counted by Verilator, and 2 missing tests in `trace_ctrl` (a
  second state change of a channel while its first record still waits for
  its slot). Verilator gives no FSM coverage and counts a line as hit when
  any instance hits it.
- Weak or assumed points of the top-level cases: the DPLL limit cases stop
  once the loop has turned back, not at full settling (about 16 ms), and
  the upper clamp of the frequency word is not reached; the MFAS reload
  value is not observable at the ports; after a lane swap the swapped words
  pass as data on that port until its next marker row and are noted, not
  failed; a marker on lanes 1 to 3 where lane 0 has none is neither
  specified nor tested; the PHY reset pulse may start up to 16 cycles after
  the gap of its reply, a testbench tolerance; parity is shown by flipping
  stored parity bits only; `sdram_reset_trace_read` depends on a margin of
  two `sdram_clk` cycles between the read and the end of the controller's
  restart; the row misses of `sdram_row_miss` follow from the refresh
  timing of its seed; the first raw word after a line-receive reset may be
  up to 16 line samples late, a tolerance the specification does not give;
  addresses 0x838 to 0x8FC are taken to read as zero like reserved bits.
- `make drawn-all` has not run as one target on one commit. Its 31 rows
  ran in batches on c13af71, d8a0de5 and 0198fe1 (26 caught, 5 shown
  equivalent); the release run of c22f49e had started row d015 when the
  session ended. The full-length raw capture last ran on a working tree on
  top of d8a0de5, and the whole 64-row planted-fault table has run only
  per branch and to row 53 in the release run.
- The gate-level smoke test has no timing, covers only the FPGA view of
  `otn_core`, and uses the project's own models of DP16KD and MULT18X18D,
  which the Yosys ECP5 library has only as blackboxes.
- The management unit (3,467 LUTs against an estimate of 2,500) and the
  trace unit (5,471 against 3,000) are above their estimates, and the whole
  design (43,901 LUT4 and carry halves, 32 multipliers) below its estimates
  of 51,800 and 80 (c22f49e). The estimates were not used as targets.
- The SDRAM timing figures tRAS (42 ns) and tRFC (taken equal to tRC) were
  not found in the datasheet text that was available, and CAS latency 2
  needs an exact clock; CAS latency 3 is the default.
- After the zero fill of a raw capture gap (05e40f7) `trace_top` reaches
  133.1 MHz on `sdram_clk` out of context against the target of 133, the
  thinnest unit margin. On the whole device `sdram_clk_int` keeps the least
  margin, 105.9 to 118.7 MHz against 100 on c22f49e, on the trace command
  address path.
- Verilator 5.046 lost counter updates in timed SystemVerilog benches that
  use `fork`, `join_any`, `disable fork` or `continue` in timed loops, and
  `x[$urandom_range(n)] ^= 1` draws its index twice. The unit benches avoid
  all three.
- The bitstream has not been loaded on a board.
