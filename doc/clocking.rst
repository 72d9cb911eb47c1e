Clock and reset plan
====================

The prototype runs on one 25 MHz reference clock, three PLLs, four forwarded
line clocks, the RGMII receive clock and one edge clock tree on the right
side of the device. PLL UL makes the core and management transmit clocks.
PLL UR makes the 200 MHz edge clock of the client lanes, which a right-side
divider halves to ``tx_clk``. PLL LL makes the SDRAM clock and the shifted
copy that drives the SDRAM clock pin. Each line port is captured on its own
forwarded clock. Every clock is treated as asynchronous to every other, even
where two come from one PLL.

Clocks
------

======================= ========= ============================================ ==========================================
Clock                   Frequency Source                                       Logic
======================= ========= ============================================ ==========================================
``ref_clk``             25 MHz    board oscillator (assumed), ball B3          PLL UL, PLL UR and PLL LL
``core_clk``            50 MHz    PLL UL CLKOP                                 alignment, overhead, demapping, elastic
                                                                               FIFOs, DPLLs, registers, reset control,
                                                                               trace control
``sdram_clk_int``       100 MHz   PLL LL CLKOP                                 SDRAM controller, trace store, SDRAM I/O
                                                                               registers (``sdram_clk`` of the core)
``sdram_clk_shifted``   100 MHz   PLL LL CLKOS, 270 degrees after CLKOP        SDRAM clock pin
``eth_tx_clk``          125 MHz   PLL UL CLKOS2                                management domain, RGMII transmit data
``eth_txc_clk``         125 MHz   PLL UL CLKOS3, 90 degrees after CLKOS2       RGMII TXC output
``tx_fast_clk``         200 MHz   PLL UR CLKOP                                 edge clock bridge input
``tx_eclk``             200 MHz   ECLKBRIDGECS and its ECLKSYNCB               ODDRX2F of banks 2 and 3
``tx_clk``              100 MHz   CLKDIVF, ``tx_eclk`` divided by 2            lane transmit, bridge read side
``line_clk[p]``         200 MHz   forwarded clock of port ``p`` on its PCLKT   IDDRX1F, nibble join, line-receive logic,
                                  ball                                         deskew buffer write, clock monitor
``eth_rxc``             125 MHz   RGMII receive clock from the PHY, PCLKT1_0   IDDRX1F of the RGMII inputs, MAC receive
                                  ball                                         (``eth_rx_clk`` of the core)
======================= ========= ============================================ ==========================================

The reference frequency is an assumption of this plan. A different
oscillator changes only the PLL dividers below.

PLLs
----

Every PLL takes the reference without a pre-divider, so the phase detector
runs at 25 MHz. The feedback path is CLKOP in each. The VCO stays inside the
400 to 800 MHz range of the device.

===== ======= ======= ========= ============ =======================
PLL   Output  Divider Frequency Coarse phase Clock
===== ======= ======= ========= ============ =======================
UL    CLKOP   10      50 MHz    9            ``core_clk``
UL    CLKOS2  4       125 MHz   3            ``eth_tx_clk``
UL    CLKOS3  4       125 MHz   4            ``eth_txc_clk``
UR    CLKOP   3       200 MHz   2            ``tx_fast_clk``
LL    CLKOP   8       100 MHz   7            ``sdram_clk_int``
LL    CLKOS   8       100 MHz   13           ``sdram_clk_shifted``
===== ======= ======= ========= ============ =======================

The feedback dividers are 2 for PLL UL, 8 for PLL UR and 4 for PLL LL, which
puts the VCOs at 500, 600 and 800 MHz. A coarse phase equal to the divider
less one aligns an output with CLKOP, and each further step delays it by one
VCO period. CLKOS3 of PLL UL is one step (2 ns) after CLKOS2, which is 90
degrees at 125 MHz, as RGMII transmit needs without a delay in the PHY.
CLKOS of PLL LL is six steps (7.5 ns) after CLKOP, which is 270 degrees at
100 MHz and places the SDRAM clock as the pin budget requires. Both SDRAM
clocks come from one PLL, so their phase does not depend on the path of the
reference. The SDRAM clocks cannot share PLL UL, whose four outputs are
taken, and PLL UR cannot make 125 MHz from a VCO that is a multiple of
200 MHz.

The PLLs are placed by BEL attribute. PLL UL takes the reference from its
dedicated input ball. PLL UR and PLL LL receive it through a DCCA on a
primary clock net, because nextpnr promotes no net that drives only PLL
inputs and would otherwise route the reference across the device in the
fabric.

The three lock outputs are combined into ``por_n``, the power-on reset of
the core. Every domain releases it through its own reset synchronizer.

Client edge clock and divider
-----------------------------

The sixteen client lanes and the forwarded client clock are sent by ODDRX2F,
which shifts out four bits per ``tx_clk`` cycle on both edges of the 200 MHz
edge clock. The lanes span banks 2 and 3, and the edge clock must reach both
banks from one stop point, so the chain is:

#. PLL UR CLKOP drives an ECLKBRIDGECS on the right side.
#. The bridge output feeds the ECLKSYNCB that belongs to the bridge
   (BRGECLKSYNC0), whose output ``tx_eclk`` drives the edge clocks of both
   banks.
#. A CLKDIVF on the right side divides ``tx_eclk`` by two into ``tx_clk``,
   which is placed on a primary clock net.

An ECLKSYNCB placed ahead of the bridge cannot reach it by dedicated routing,
and nextpnr then refuses the design. Two syncs behind the bridge, one per
bank, cannot both be placed, because the bridge feeds only its own sync.
They would also synchronize the stop signal separately and could restart on
different edges. One sync behind the bridge avoids all three problems.

Line capture
------------

Each line port brings four lanes and a forwarded 200 MHz clock. The left
side has only two edge clock dividers for four independent ports, so the
lanes are captured by IDDRX1F on the forwarded clock itself, which enters on
a PCLKT ball of the port's bank and runs on a primary clock net. A DELAYG in
SCLK_CENTERED mode on every data input matches the clock insertion delay.

IDDRX1F gives two bits per 200 MHz cycle. Q0 holds the bit taken on the
rising edge, which is the earlier one. A four-bit register in ``fpga_top``
shifts in one pair per cycle and forms a sliding window, bit 3 earliest, and
``lane_rx`` takes the window at every rising edge at which ``line_phase[p]``
falls, so it sees each pair once. The line-receive domain is therefore
100 MHz in the silicon view but is timed at 200 MHz in the prototype,
because its registers run on the undivided clock with a half-rate enable.

SDRAM and RGMII I/O
-------------------

The SDRAM and RGMII pins sit in the top banks, which have no edge clocks,
so their I/O registers run on primary clock nets. Every SDRAM output, the
data output enable and the data input use the I/O registers of their own
pads on ``sdram_clk_int``. The SDRAM clock pin is an ODDRX1F on
``sdram_clk_shifted`` sending 1 then 0, so the pin follows that clock.

RXC enters on the PCLKT1_0 ball and drives a primary clock net directly.
That net clocks the IDDRX1F of RXD and RX_CTL and is ``eth_rx_clk`` of the
core, so the MAC receive logic runs on the PHY's clock. TXD and TX_CTL
leave ODDRX1F on ``eth_tx_clk``, and TXC leaves an ODDRX1F on
``eth_txc_clk`` sending 1 then 0. MDC and MDIO use no I/O registers. The cell
of each pin and the margins at the pins are given in the pin reference.

Clock domain crossings
----------------------

nextpnr times paths inside each clock domain and reports paths between
domains without constraining them. It accepts no false path, so nothing in
the constraint file cuts a crossing. Every crossing goes through one of the
structures below, and the routed delay of each is bounded by the rules of
the next section. In the FPGA view the line clocks run at 200 MHz.

The pair table lists every ordered pair of clocks that a crossing joins,
with the bound of its longest path, which is the period of the faster clock.
``<async>`` is the name that nextpnr gives to a pin or a cell input without
a clock, such as the STOP input of the ECLKSYNCB. A ``[p]`` row stands for
the four line ports. Each pair must be named by at least one row of the
crossing tables that follow, and each row of those tables must have its
pair here.

==================== ==================== ===== ==========================================
From                 To                   Bound Crossings
==================== ==================== ===== ==========================================
``line_clk[p]``      ``core_clk``         5 ns  deskew write pointer, lane lock, clock
                                                monitor, reset status, side resets
``core_clk``         ``line_clk[p]``      5 ns  deskew read pointer, line-receive reset,
                                                side resets
``line_clk[p]``      ``sdram_clk_int``    5 ns  raw FIFO write pointer, packer active,
                                                overflow, side resets
``sdram_clk_int``    ``line_clk[p]``      5 ns  raw FIFO read pointer, capture enable,
                                                side resets
``core_clk``         ``tx_clk``           10 ns lane bridge write pointer, 10G mode,
                                                transmit reset, gearbox reset
``tx_clk``           ``core_clk``         10 ns lane bridge read pointer, side resets
``core_clk``         ``<async>``          20 ns edge clock stop
``core_clk``         ``sdram_clk_int``    10 ns event write pointer, source active,
                                                command toggle and fields, status
                                                acknowledge, side resets
``sdram_clk_int``    ``core_clk``         10 ns event read pointer, capture enable,
                                                command acknowledge, status toggle and
                                                snapshot, side resets
``eth_rxc``          ``eth_tx_clk``       8 ns  frame commit and pointer, error counts,
                                                side resets
``eth_tx_clk``       ``eth_rxc``          8 ns  receive buffer read pointer, commit
                                                acknowledge, reset requests
``eth_tx_clk``       ``core_clk``         8 ns  bridge request and fields, reset requests
``core_clk``         ``eth_tx_clk``       8 ns  bridge acknowledge and read data
``eth_tx_clk``       ``sdram_clk_int``    8 ns  trace-read request and fields, reset
                                                requests, side resets
``sdram_clk_int``    ``eth_tx_clk``       8 ns  trace-read acknowledge and busy flag,
                                                trace data write pointer, side resets
``<async>``          ``eth_tx_clk``       8 ns  MDIO input
``eth_tx_clk``       ``<async>``          8 ns  PHY reset, MDC and MDIO output
==================== ==================== ===== ==========================================

.. list-table:: Crossings of the datapath
   :header-rows: 1
   :widths: 24 32 44

   * - From, to
     - Signals
     - Structure
   * - ``line_clk[p]`` to ``core_clk``
     - deskew buffer words, 4 per port
     - ``cdc_fifo``, Gray pointers through two stages, data through block
       RAM
   * - ``core_clk`` to ``line_clk[p]``
     - deskew buffer read pointer
     - same FIFO, other direction
   * - ``line_clk[p]`` to ``core_clk``
     - lane lock
     - ``sync_bit``, two stages
   * - ``line_clk[p]`` to ``core_clk``
     - clock monitor bit 4
     - ``sync_bit``, two stages. The bit holds each level for 80 ns
   * - ``line_clk[p]`` to ``core_clk``
     - line-receive reset status
     - ``sync_bit``, two stages
   * - ``core_clk`` to ``line_clk[p]``
     - line-receive reset
     - ``reset_sync``, asynchronous assert
   * - ``core_clk`` to ``tx_clk``
     - lane bridge words, 16 lanes
     - ``cdc_fifo``
   * - ``tx_clk`` to ``core_clk``
     - lane bridge read pointer
     - same FIFO, other direction
   * - ``core_clk`` to ``tx_clk``
     - 10G mode per port
     - ``sync_bit``, two stages
   * - ``core_clk`` to ``tx_clk``
     - transmit reset
     - ``reset_sync``
   * - ``core_clk`` to edge clock cells
     - ``tx_eclk_stop``, ``tx_gear_reset``
     - static while the edge clock is stopped, see the reset sequence

.. list-table:: Crossings of the trace unit
   :header-rows: 1
   :widths: 24 32 44

   * - From, to
     - Signals
     - Structure
   * - ``core_clk`` to ``sdram_clk``
     - event words
     - ``cdc_fifo``, 512 x 32
   * - ``sdram_clk`` to ``core_clk``
     - event FIFO read pointer
     - same FIFO, other direction
   * - ``line_clk[p]`` to ``sdram_clk``
     - raw words of port ``p``
     - ``cdc_fifo``, 512 x 32, one per port
   * - ``sdram_clk`` to ``line_clk[p]``
     - raw FIFO read pointer
     - same FIFO, other direction
   * - ``sdram_clk`` to ``line_clk[p]``
     - raw capture enable
     - ``sync_bit``, two stages
   * - ``line_clk[p]`` to ``sdram_clk``
     - packer active, raw FIFO overflow
     - ``sync_bit`` each, two stages
   * - ``sdram_clk`` to ``core_clk``
     - event capture enable
     - ``sync_bit``, two stages
   * - ``core_clk`` to ``sdram_clk``
     - event source active
     - ``sync_bit``, two stages
   * - ``core_clk`` to ``sdram_clk``
     - command request toggle
     - ``sync_bit``, three stages
   * - ``core_clk`` to ``sdram_clk``
     - command fields (start, trigger, stop, source, mode, port, post
       count)
     - held from the toggle until the acknowledge returns
   * - ``sdram_clk`` to ``core_clk``
     - command acknowledge toggle
     - ``sync_bit``, three stages
   * - ``sdram_clk`` to ``core_clk``
     - status toggle
     - ``sync_bit``, two stages
   * - ``sdram_clk`` to ``core_clk``
     - status snapshot (flags, source index, stop, trigger and gap
       addresses, words written)
     - held from the toggle until the acknowledge returns
   * - ``core_clk`` to ``sdram_clk``
     - status acknowledge toggle
     - ``sync_bit``, two stages

.. list-table:: Crossings of the management unit
   :header-rows: 1
   :widths: 24 32 44

   * - From, to
     - Signals
     - Structure
   * - ``eth_rx_clk`` to ``eth_tx_clk``
     - receive buffer bytes
     - block RAM written on ``eth_rx_clk`` and read on ``eth_tx_clk``. A
       byte is read only after its frame has been committed
   * - ``eth_rx_clk`` to ``eth_tx_clk``
     - frame commit (committed end of the receive buffer)
     - toggle through ``sync_bit``, two stages, with the pointer held from
       the toggle until the acknowledge returns
   * - ``eth_tx_clk`` to ``eth_rx_clk``
     - commit acknowledge toggle
     - ``sync_bit``, two stages
   * - ``eth_tx_clk`` to ``eth_rx_clk``
     - receive buffer read pointer, for the free space
     - Gray pointer through two stages
   * - ``eth_rx_clk`` to ``eth_tx_clk``
     - counts of bad-FCS and dropped frames
     - 3-bit Gray counters through two stages
   * - ``eth_tx_clk`` to ``core_clk``
     - register bridge request
     - level through ``sync_bit``, two stages
   * - ``eth_tx_clk`` to ``core_clk``
     - bridge write flag, address and write data
     - held from the request until the acknowledge returns
   * - ``core_clk`` to ``eth_tx_clk``
     - register bridge acknowledge
     - level through ``sync_bit``, two stages
   * - ``core_clk`` to ``eth_tx_clk``
     - bridge read data
     - held from the acknowledge until the next access
   * - ``eth_tx_clk`` to ``sdram_clk``
     - trace-read request
     - level through ``sync_bit``, two stages
   * - ``eth_tx_clk`` to ``sdram_clk``
     - trace-read address and count
     - held from the request until the acknowledge returns
   * - ``sdram_clk`` to ``eth_tx_clk``
     - trace-read acknowledge
     - level through ``sync_bit``, two stages
   * - ``sdram_clk`` to ``eth_tx_clk``
     - busy flag of the trace-read acknowledge
     - held from the acknowledge until the next read
   * - ``sdram_clk`` to ``eth_tx_clk``
     - trace data words
     - FIFO of 512 words in block RAM, write pointer in Gray through two
       stages. No read pointer returns, because at most 256 words are
       outstanding
   * - MDIO pin to ``eth_tx_clk``
     - ``eth_mdio_in``
     - ``sync_bit``, two stages
   * - ``eth_tx_clk`` to PHY pins
     - ``eth_rst_n``, ``eth_mdc``, MDIO output and enable
     - registers straight to the pins, without I/O registers. Their timing
       at the PHY is budgeted in the pin reference

.. list-table:: Reset crossings
   :header-rows: 1
   :widths: 24 32 44

   * - From, to
     - Signals
     - Structure
   * - PLL lock to every domain
     - ``por_n``
     - ``reset_sync`` in every domain
   * - ``por_n`` to ``sdram_clk``
     - power-on reset of the SDRAM initialization flag, the capture record
       and the trace status fields (``sdram_cold_n``)
     - ``reset_sync``
   * - ``por_n`` to ``sdram_clk``
     - power-on reset of the busy flag of the trace-read acknowledge
     - ``reset_sync`` in ``mgmt_top``
   * - ``por_n`` to ``eth_tx_clk``
     - power-on reset of the kept reply, the PHY reset, the pulse generator,
       the management side of the register bridge and the trace-read
       address and count
     - ``reset_sync``
   * - ``por_n`` to ``core_clk``
     - power-on reset of the core side of the register bridge
     - ``reset_sync``
   * - ``sdram_clk`` to ``core_clk``
     - power-on reset of the trace command fields
     - ``reset_sync`` of ``sdram_cold_n`` in ``trace_top``
   * - ``eth_tx_clk`` to ``core_clk``
     - core, line-receive and transmit reset requests
     - asynchronous clear of a ``reset_sync`` on ``core_clk``, then
       ``sync_bit`` and a 16-cycle stretch, then the domain's own
       ``reset_sync``
   * - ``eth_tx_clk`` to ``sdram_clk``, ``eth_rx_clk`` and itself
     - SDRAM, Ethernet receive and management reset requests
     - ``reset_sync`` of the domain, asynchronous assert. The SDRAM and
       management resets then pass two more stages, so they assert at an
       edge of their own clock
   * - either side of a FIFO or handshake to the other, except the
       register bridge
     - side resets
     - ``reset_join`` on each side, the other side's reset caught by a
       ``reset_sync`` and passed through two stages. The receive buffer
       takes the AND of both resets into a ``reset_sync`` on each side

Every signal that crosses leaves its domain from a register.

The I/O registers of the SDRAM pins run on ``sdram_clk_int`` and those of
the RGMII pins on ``eth_rx_clk`` and ``eth_tx_clk``, the clocks of the
logic behind them, so they add no crossing inside the device. Their timing
at the pins is budgeted in the pin reference.


Bounds in the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules bound the crossings of a routed design, and ``make pnr-seeds``
applies both to every seed.

The first rule bounds the longest path. nextpnr reports the worst path of
every ordered pair of clocks, and each must be shorter than the bound of
its pair in the pair table. The release run also fails when a pair of the
table has no reported path, or when nextpnr reports a pair that the table
does not list. Which pairs are reported depends on the netlist alone, so
``make cdc-check`` runs the same comparison in CI on a committed excerpt of
a seed report and on five broken copies of the excerpt and of this plan.
Single-bit synchronizers and reset synchronizers need no bound beyond their
first stage, which this rule covers. A reset asserts the stages of a reset
synchronizer asynchronously, and its release is synchronized behind them,
so a worst path that ends on the clear of such a stage is reported as a
reset synchronizer clear and has no bound. The other paths of that pair are
the words of the second rule and single-bit synchronizer inputs.

The second rule bounds the skew between the bits of a word. A Gray pointer
stays coherent only while its bits reach the first synchronizer stage
within one period of the clock that writes it, so that at most one bit is
in flight when the reader samples. A held field is written no later than
its request or toggle and is sampled at least one period of the reading
clock after the toggle has passed the first stage. Its bits and the toggle
must therefore arrive within the shorter period of the two clocks, which is
the bound used for every held field. For each bit the arrival time is the
clock insertion of the launching register, its clock-to-output delay, and
the routing and logic up to each register of the other clock that the bit
reaches, less the clock insertion of that register. The spread of a word
is its latest arrival at the slow corner of the delay model less its
earliest arrival at the fast corner, plus twice the skew of one primary
clock net.

nextpnr gives the primary clock network no delay in its timing model, so
clock insertion differences enter the spread only through that skew, which
is taken as 0.3 ns between any two loads of one primary clock (assumed, not
taken from the data sheet).

``flow/cdc_skew.py`` reads the routed netlist, the names that synthesis
gave to each register, and an SDF of the routed netlist. nextpnr writes the
SDF by reading its own routed netlist back without packing, placing or
routing it. Its routing delays equal those of an SDF written while routing,
and only the carry arcs of CCU2 cells come out wider, which can only widen
a spread. The words are listed in ``flow/cdc_groups.tsv`` with their
clocks, instance count and bit count: 74 Gray pointers of the dual-clock
FIFOs, the receive buffer read pointer, the two error counters, the trace
data write pointer, and the held fields of the register bridge, the trace
read request, the frame commit and the trace command and status. Every bit
that leaves a register of one clock and reaches a register of another must
be either a reset arc into an asynchronous clear, the only crossing bit in
front of a ``sync_bit`` or ``reset_sync`` first stage, or a bit of one
listed word. A bit of no kind, two crossing bits joined in front of a
synchronizer, a word with a missing or extra bit, a delay missing from the
SDF and a word launched by a cell other than a flip-flop each fail the
seed. Each seed writes its table of spreads to ``skew.md`` next to its
report, and ``make cdc-skew-faults`` runs the check on the committed seed
and on three broken copies of the word table and of this plan, each of
which must fail. In CI, ``make cdc-skew-test`` runs it on a routed netlist
of a few registers written by hand (``tests/cases/cdc/skew``), whose spread
is known (1.37 ns), and on four broken copies of it.

Paths inside one clock
~~~~~~~~~~~~~~~~~~~~~~

nextpnr times every path inside a clock at one period of that clock, and
the flow applies no exception. ``flow/check_clocks.py`` fails on any LPF
statement other than ``LOCATE``, ``IOBUF``, ``FREQUENCY``, ``BANK`` and
``SYSCONFIG``. A register that the design uses only every few cycles is
therefore timed more tightly than it needs. The design relies on the
following spacings, each of which is proved or asserted.

.. list-table:: Spacings that the design relies on
   :header-rows: 1
   :widths: 28 38 34

   * - Where
     - Relation
     - Covered by
   * - line-receive logic in the FPGA view
     - registers enabled on every second cycle of the 200 MHz line clock
     - timed at 200 MHz, one enabled cycle being two clock cycles
   * - ``lane_rx`` block lock
     - the lock counters act on a strobe one cycle after the deciding
       block, which is safe because blocks are at least nine steps apart
     - proof: ``block_done`` needs ``count`` at 8, and ``count`` moves by
       one per step only, from 0 after a block or a reset
   * - ``port_tx`` and ``lane_tx``
     - the joint 10G decision (``word_ready``) is one cycle old when a lane
       takes a word, which is safe because block starts come exactly nine
       cycles apart and each lane reads its bridge at most once per block
     - testbench assertion ``tb_lane_tx_check`` on every lane
   * - reply memory of ``mgmt_top``
     - a write that meets a read waits one cycle in ``write_held``, which
       is safe because reads and writes each come at least four cycles apart
     - testbench assertions ``tb_reply_read_check`` on ``eth_tx`` and
       ``tb_reply_write_check`` on ``mgmt_engine``
   * - ``cdc_fifo`` write side
     - ready is computed from a fill that is two cycles old
     - proof: ready drops at 510 of 512 words, and at most two writes can
       be missing from the fill. ``tb_cdc_fifo_check`` asserts that no
       write meets a full FIFO

Resets
------

``por_n`` is low until all three PLLs lock. The reset controller in
``otn_core`` makes the domain resets from it and from the reset requests of
the management unit. The domains and the effect of each reset alone are
set by the specification, section "Reset domains".

A reset of one domain reaches the registers of another domain, and the
registers that it does not clear, only through a synchronizer. A register
with an asynchronous reset may take data, through logic or through
registers without reset, only from registers whose resets it shares, or
whose reset is asserted by a register on its own clock. The reset crossing
check applies this rule to the netlist of the FPGA view before synthesis.
Synchronizer stages are exempt, and memory contents are not followed. The
check is described in the testbench reference (section "Reset crossing
check"), and it finds no register that breaks the rule.

Transmit reset sequence
~~~~~~~~~~~~~~~~~~~~~~~

Every ODDRX2F and the divider must start on the same edge clock cycle, or a
10G client's lanes leave two bits apart. The sequence therefore runs from
``core_clk``, because ``tx_clk`` stops during it, and drives the edge clock
cells of ``fpga_top`` directly.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - ``tx_eclk_stop``
     - ``tx_gear_reset``
     - Effect
   * - stop
     - until 4 cycles after the stretched request ends (23 after power-on,
       26 or 27 after a ``DOMAIN_RESET`` pulse)
     - high
     - low
     - ECLKSYNCB stops ``tx_eclk``
   * - gear
     - 4
     - high
     - high
     - CLKDIVF and every ODDRX2F reset
   * - settle
     - 4
     - high
     - low
     - reset released, clock stopped
   * - start
     - 8
     - low
     - low
     - edge clock and ``tx_clk`` run
   * - run
     -
     - low
     - low
     - ``tx_clk`` reset released

The cycles are ``core_clk`` cycles. The sequence runs after power-on and after every transmit reset request.
``tx_eclk_stop`` drives the STOP input of the one ECLKSYNCB, and
``tx_gear_reset`` drives RST of the CLKDIVF and of all seventeen ODDRX2F.
The ``tx_clk`` reset is released through its own synchronizer once the
edge clock has run for 8 core cycles, so the first ``tx_clk`` edges after the
restart see the lane logic still in reset.
