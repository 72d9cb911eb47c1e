Microarchitecture
=================

The core top level ``otn_core`` holds the ASIC RTL. The FPGA top level
``fpga_top`` adds the I/O cells, edge clocks, dividers and PLLs. Every unit
below sits in ``rtl/`` in a file of its own name and uses ``otn_pkg``.

Views
-----

Memories, clock gates and dividers are instantiated only through the
wrappers ``mem_sdp``, ``clk_gate`` and ``clk_div2``. The macro ``FPGA_VIEW``
selects their FPGA view. Nothing else in the RTL depends on the view.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Silicon view
     - FPGA view
   * - ``mem_sdp``
     - model of a two-clock SRAM macro
     - inferred block RAM (DP16KD)
   * - ``clk_div2``
     - divided clock, which is also the phase output, enable tied high
     - input clock passed through, half-rate phase as the enable
   * - ``clk_gate``
     - latch-based clock gate
     - clock passed through, enable carried by the registers

Clocking and the line-receive enable
------------------------------------

``clk_div2`` toggles one phase register on every rising edge of
``line_clk[p]``, and ``otn_core`` drives ``line_phase[p]`` from it in both
views. In the FPGA view each port's line-receive logic runs on the 200 MHz
forwarded clock and acts only on cycles where the phase is high, so it takes
``line_nibble[p]`` at the edges at which ``line_phase[p]`` falls. In the
silicon view the phase register is the divided clock, the enable is tied
high, and the logic takes the nibble at the edges at which ``line_phase[p]``
rises. ``line_nibble[p][l]`` of the FPGA top level is a sliding window of
the last four bits received, so the four bits taken on consecutive enabled
cycles are consecutive. Bit 3 is the earliest.

Shared primitives
-----------------

``sync_bit``, ``reset_sync``, ``reset_fanout``, ``reset_join`` and
``cdc_fifo`` are in ``rtl/prims``.

``reset_fanout`` is a two-stage reset synchronizer whose first stage is
shared and whose last stage is repeated once per group of loads. The core
reset uses it with 24 copies, one for each channel, each port, the
registers, the history unit and the trace unit, and one for the remaining
loads. Every copy asserts with the reset and releases on the same edge.

``reset_join`` makes the reset of one side of a crossing from that side's
own reset and the other side's reset. The own reset asserts the output at
once. The other reset is caught by a ``reset_sync``, which keeps it while
the local clock is stopped, and passes two more stages, so it asserts the
output at the second local edge after it asserts. No local register
therefore sees it between edges, and a register that it does not clear
never takes a value that it is clearing. The output is released at the
second local edge after the own reset ends and at the fourth after the
other reset ends, whichever is later.

The other side's reset and the bits that it clears take separate routes, so
a cleared bit can come out of a two-stage synchronizer one local edge
before the output asserts. A toggle is therefore synchronized in three
stages wherever acting on it in that edge would matter, and a level
handshake returns to its idle level in reset, which the other side takes
as the end of a transfer.

``cdc_fifo`` has registered read data one cycle after ``rd_en``. Each side
is reset through a ``reset_join``, so a reset on either side resets both,
each side restarts only after both resets have ended, and neither side
accepts a transfer while in reset. Each side converts the other's Gray
pointer in two register stages after the two synchronizer stages, so it
sees that pointer four cycles late. A reset of the other side therefore
reaches a side before the cleared pointer does, and ``rd_in_reset`` rises
in the same cycle in which ``rd_fill`` and ``rd_valid`` fall. The write fill
and ready are registered as well, so ready drops two words short of full.
Both delays only make the write side see more words and the read side
fewer.

Core top level
--------------

.. code-block:: systemverilog

   module otn_core #(parameter int PAYLOAD_COLUMNS  = 3808,
                     parameter int PHY_RESET_CYCLES = 1250000,
                     parameter int TRACE_ADDR_WIDTH = 24) (
     input  logic                   por_n,          // async, power-on and pll lock
     input  logic [3:0]             line_clk,       // forwarded line clocks
     input  logic [3:0][3:0][3:0]   line_nibble,    // [port][lane][bit]
     output logic [3:0]             line_phase,     // divider phase per port
     input  logic                   core_clk,       // 50 MHz
     input  logic                   tx_clk,         // 100 MHz
     output logic [16:0][3:0]       tx_nibble,      // lane 16 is the forwarded clock
     output logic                   tx_eclk_stop,   // core_clk domain
     output logic                   tx_gear_reset,  // core_clk domain
     input  logic                   sdram_clk,      // 100 MHz
     output logic                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
     output logic [1:0]             sdram_ba,
     output logic [12:0]            sdram_a,
     output logic [3:0]             sdram_dqm,
     output logic [31:0]            sdram_dq_out,
     output logic                   sdram_dq_oe,    // 1 drives DQ
     input  logic [31:0]            sdram_dq_in,    // after one input register
     input  logic                   eth_rx_clk,     // RGMII RXC, 125 MHz
     input  logic [7:0]             eth_rxd,        // [3:0] rising edge, [7:4] falling edge
     input  logic [1:0]             eth_rx_ctl,
     input  logic                   eth_tx_clk,     // 125 MHz
     output logic [7:0]             eth_txd,
     output logic [1:0]             eth_tx_ctl,
     output logic                   eth_mdc, eth_mdio_out, eth_mdio_oe,
     input  logic                   eth_mdio_in,    // async
     output logic                   eth_phy_rst_n,
     output otn_pkg::jc_event_t [15:0] odtu_event,  // core_clk, observation
     output otn_pkg::jc_event_t [15:0] opu_event
   );

Every output is a register on its own clock. ``line_phase[p]`` is the
divider's phase register on ``line_clk[p]``. ``PHY_RESET_CYCLES`` sets the
length of the PHY reset, and ``TRACE_ADDR_WIDTH`` the trace buffer of
``2^TRACE_ADDR_WIDTH`` words (8 to 24). Only simulation changes either. Inside the core the
management unit's register bridge drives the register bus. Address bits
11:10 equal to 01 route a request to ``trace_top``, addresses 0x320 to
0x3FF go to ``chan_history``, and every other address goes to
``core_regs``. Each slave returns its acknowledge and read data, and the
three are combined by OR, because only the selected slave answers.

Units
-----

``port_rx`` (one per port) holds four ``lane_rx``, the four deskew buffers
and ``port_align``.

.. code-block:: systemverilog

   module port_rx #(parameter int PAYLOAD_COLUMNS = 3808) (
     input  logic              line_clk,
     input  logic              line_en,
     input  logic              rx_rst_n,       // line-receive domain reset
     input  logic [3:0][3:0]   line_nibble,    // [lane][bit]
     input  logic              core_clk,
     input  logic              core_rst_n,
     input  logic              reference_drop, // invalidates the slip reference
     output logic [3:0]        lane_lock,      // core_clk, synchronized
     output logic              aligned,
     output logic              in_frame,       // ODU2 frame alignment
     output logic              odu_valid,
     output logic [31:0]       odu_word,       // frame byte 0 in bits 31:24 at index 0
     output logic [11:0]       odu_index,      // word index in frame, 0 to C-1
     output logic              fas_error,      // pulse per frame with an errored FAS, in frame
     output logic              align_lost,     // pulse
     output logic              slip_valid,     // pulse, first cycle of in_frame
     output logic [15:0]       slip_value,     // latest counted slip, bytes, two's complement
     output logic [3:0][9:0]   deskew_fill     // core_clk view, for assertions and status
   );

``port_align`` keeps a slip reference, a byte count from the frame start
that the last acquisition found, less the FAS offset of that acquisition.
It advances by four with every word that the framer examines, stays folded
into -2(16+P) to 2(16+P)-1 bytes, and loss of frame leaves it running.
When the framer goes from verify to framed with a valid reference, the new
FAS offset is added in the same adder, and the folded sum is the slip. The
reference never reaches half a frame, so the sum needs folding only when
the reference lies in the last word below half a frame. The two low bits of
the reference and the offset then decide it. A slip other than zero is counted, with a ``slip_valid`` pulse in the first
cycle in which ``in_frame`` is high, and ``slip_value`` holds it until the
next counted slip. A positive value means that bytes were added to the
stream, so the frame came late. The reference then restarts at the new
position. It is made invalid by ``reference_drop`` and by a loss of
alignment, which also follows a loss of lane lock or a line-receive reset,
and an acquisition without a valid reference sets it without a slip.

``port_oh`` (one per port) holds the multiframe counter, the PSI and
overhead store, and a four-byte ``jc_engine``.

.. code-block:: systemverilog

   module port_oh #(parameter int PAYLOAD_COLUMNS = 3808) (
     input  logic              clk,            // core_clk
     input  logic              rst_n,
     input  logic              mode_10g,
     input  logic              bmp_10g,        // mapping of channel 4p, used in 10G mode
     input  logic              odu_valid,
     input  logic [31:0]       odu_word,
     input  logic [11:0]       odu_index,
     input  logic              in_frame,
     output logic              mf_locked,
     output logic              mapping_taken,  // pulse, 10G mapping changed at this frame start
     output logic [3:0]        slot_valid,     // tributary mode, ODU1 bytes per slot
     output logic [3:0][7:0]   slot_byte,
     output logic [2:0]        client_count,   // 10G mode, 0 to 4 client bytes
     output logic [3:0][7:0]   client_bytes,   // first byte in [0]
     output otn_pkg::jc_event_t [3:0] odtu_event, // per slot, index 0 in 10G mode
     input  logic [9:0]        oh_rd_addr,     // register read of the overhead store
     output logic [7:0]        oh_rd_data      // one cycle later
   );

``port_oh`` takes ``mode_10g`` and ``bmp_10g`` when a word with index 0
enters its input stage. ``mapping_taken`` pulses in the next cycle when the
port was and stays in 10G mode and ``bmp_10g`` differs from the mapping in
use.

``jc_engine`` is the justification engine of both levels. The caller tags
every byte with its role. The engine votes the three JC copies and returns
which bytes are client data.

.. code-block:: systemverilog

   typedef enum logic [2:0] {ROLE_DATA, ROLE_DROP, ROLE_JC1, ROLE_JC2,
                             ROLE_JC3, ROLE_NJO, ROLE_PJO1, ROLE_PJO2} byte_role_t;

   module jc_engine #(parameter int BYTES = 4) (
     input  logic                    clk,
     input  logic                    rst_n,
     input  otn_pkg::jc_mode_t       mode,
     input  logic                    in_valid,
     input  logic [BYTES-1:0][7:0]   in_data,
     input  byte_role_t [BYTES-1:0]  in_role,
     input  logic [7:0]              in_mfas,   // tag for the event
     output logic                    out_valid,
     output logic [BYTES-1:0][7:0]   out_data,  // one cycle after the input
     output logic [BYTES-1:0]        out_keep,  // byte is client data
     output otn_pkg::jc_event_t      event_out  // with the JC3 byte, one cycle later
   );

``byte_role_t`` is declared in ``otn_pkg``. ``ROLE_DATA`` bytes are always
kept, ``ROLE_DROP`` bytes (overhead and fixed stuff) never. NJO, PJO1 and
PJO2 bytes are kept as the last decision says. Each JC copy is latched when
its byte passes, and the decision is settled with JC3.

``chan_demap`` (one per channel) holds the ODU1 framer, a one-byte
``jc_engine`` and the byte packer.

.. code-block:: systemverilog

   module chan_demap #(parameter int PAYLOAD_COLUMNS = 3808) (
     input  logic              clk,
     input  logic              rst_n,
     input  logic              clear,          // mode or mapping change, channel down
     input  logic              reference_drop, // invalidates the slip reference
     input  logic              mode_10g,
     input  logic              bmp,
     input  logic              odu1_valid,     // tributary mode, from port_oh
     input  logic [7:0]        odu1_byte,
     input  logic              client_valid,   // 10G mode, from port_stripe
     input  logic [7:0]        client_byte,
     output logic              odu1_in_frame,  // high in 10G mode
     output otn_pkg::jc_event_t opu_event,
     output logic              slip_valid,     // pulse, first cycle of odu1_in_frame
     output logic [15:0]       slip_value,     // latest counted slip, bytes, two's complement
     output logic              wr_valid,       // packed client words
     output logic [31:0]       wr_word         // first byte in bits 31:24
   );

The slip reference of ``chan_demap`` counts slot bytes modulo the ODU1
frame of 4(16+P) bytes. It counts while ``clear`` is high as well, so a
channel restart and a loss of ODU1 frame keep it. When the framer enters
the locked state with a valid reference, the position that the reference
predicts for the last FAS byte is compared with position 5, where the
framer places it. A difference other than zero is counted as in
``port_align``, with the ``slip_valid`` pulse in the first cycle in which
``odu1_in_frame`` is high, and ``slip_value`` holds it until the next
counted slip. The reference then takes the framer's position.
``reference_drop`` makes it invalid.

``port_stripe`` (one per port) deals the compacted 10G client bytes to the
four channels, byte ``n`` to channel ``4p + (n mod 4)``. ``clear`` restarts
the count at 0.

.. code-block:: systemverilog

   module port_stripe (
     input  logic              clk,
     input  logic              rst_n,
     input  logic              clear,
     input  logic [2:0]        client_count,
     input  logic [3:0][7:0]   client_bytes,
     output logic [3:0]        lane_valid,
     output logic [3:0][7:0]   lane_byte
   );

``chan_buffer`` (one per channel) holds the elastic FIFO, the DPLL and the
NCO. Followers are channels ``4p+1`` to ``4p+3`` in 10G mode.

.. code-block:: systemverilog

   module chan_buffer (
     input  logic              clk,
     input  logic              rst_n,
     input  logic              chan_up,
     input  logic              follow,
     input  otn_pkg::chan_state_t lead_state,  // state of channel 4p
     input  logic              lead_strobe,    // NCO carry of channel 4p
     input  logic              lead_flush,     // br_flush of channel 4p
     input  logic              wr_valid,
     input  logic [31:0]       wr_word,
     input  logic [31:0]       f_nominal,
     input  logic [16:0]       kp,
     input  logic [16:0]       ki,
     output otn_pkg::chan_state_t state,
     output logic              strobe,         // NCO carry
     output logic              dpll_sample,    // pulse when fill is sampled
     output logic              demap_clear,    // pulse on entry to down
     output logic [11:0]       fill,
     output logic [31:0]       freq,
     output logic              dpll_locked,
     output logic              holdover,
     output logic              overflow,       // pulses
     output logic              underflow,
     output logic              bridge_drop,
     output logic              parity_error,   // pulse per word read with bad parity
     output logic              br_flush,       // to the bridge write side
     output logic              br_wr_en,
     output logic [35:0]       br_wr_data,     // {header, word}
     input  logic              br_wr_ready
   );

A follower copies the state, strobe and flush of channel ``4p`` in the same
cycle, so the four bridges of a 10G port are flushed and written together.
``dpll_sample`` is high in the cycle whose ``fill`` the DPLL takes, and
``freq`` shows the result from the next cycle.

``port_tx`` (one per port) holds four lane bridges and four ``lane_tx``.

.. code-block:: systemverilog

   module port_tx (
     input  logic              core_clk,
     input  logic              core_rst_n,
     input  logic              mode_10g,       // core_clk
     input  logic [3:0]        br_flush,
     input  logic [3:0]        br_wr_en,
     input  logic [3:0][35:0]  br_wr_data,
     output logic [3:0]        br_wr_ready,
     input  logic              tx_clk,
     input  logic              tx_rst_n,
     input  logic              block_start,    // first cycle of every block
     input  logic [3:0][3:0]   lane_number,    // client lane numbers for markers
     output logic [3:0][3:0]   tx_nibble,      // bit 3 first
     output logic [3:0][9:0]   bridge_fill     // tx_clk view, for assertions
   );

``clk_monitor`` (one per port) and ``rst_ctrl`` (one) make the resets.

.. code-block:: systemverilog

   module clk_monitor (
     input  logic              line_clk,
     input  logic              por_n,
     input  logic              core_clk,
     input  logic              core_rst_n,
     output logic              clock_present    // core_clk
   );

   module rst_ctrl (
     input  logic              por_n,
     input  logic              core_clk,
     input  logic [3:0]        line_clk,
     input  logic              tx_clk,
     input  logic              sdram_clk,
     input  logic              eth_rx_clk,
     input  logic              eth_tx_clk,
     input  logic              core_reset_req,  // pulses from mgmt_top, any length
     input  logic [3:0]        rx_reset_req,
     input  logic              tx_reset_req,
     input  logic              sdram_reset_req,
     input  logic              eth_rx_reset_req,
     input  logic              eth_tx_reset_req,
     input  logic [3:0]        clock_present,
     output logic              core_rst_n,
     output logic [3:0]        rx_rst_n,        // on line_clk[p]
     output logic              tx_rst_n,
     output logic              sdram_rst_n,
     output logic              eth_rx_rst_n,
     output logic              eth_tx_rst_n,
     output logic              tx_eclk_stop,
     output logic              tx_gear_reset
   );

The core, line-receive and transmit requests are caught asynchronously on
``core_clk`` and stretched to 16 cycles. The SDRAM and Ethernet requests
drive the reset synchronizers of their domains directly.

``core_regs`` (one) holds the configuration, status and counters behind the
register bus. Its map is in the interface reference. The ``*_changed``
outputs pulse for one cycle when a write changes a bit of ``PORT_MODE`` or
``CHAN_BMP``.

.. code-block:: systemverilog

   module core_regs (
     input  logic                          clk,
     input  logic                          rst_n,
     input  logic                          reg_valid,
     input  logic                          reg_write,
     input  logic [11:0]                   reg_addr,
     input  logic [31:0]                   reg_wdata,
     output logic                          reg_ack,
     output logic [31:0]                   reg_rdata,
     output logic [3:0]                    port_mode_10g,
     output logic [15:0]                   chan_bmp,
     output logic [3:0]                    port_mode_changed,
     output logic [15:0]                   chan_bmp_changed,
     output logic [31:0]                   f_nominal_2g5,
     output logic [31:0]                   f_nominal_10g,
     output logic [16:0]                   dpll_kp,
     output logic [16:0]                   dpll_ki,
     input  otn_pkg::port_status_t [3:0]   port_status,
     input  otn_pkg::chan_status_t [15:0]  chan_status,
     input  otn_pkg::port_alarm_t [3:0]    port_alarm,
     input  otn_pkg::chan_alarm_t [15:0]   chan_alarm,
     input  otn_pkg::jc_event_t [15:0]     odtu_event,
     input  otn_pkg::jc_event_t [15:0]     opu_event,
     output logic [9:0]                    oh_rd_addr,
     input  logic [3:0][7:0]               oh_rd_data   // one cycle after oh_rd_addr
   );

History inputs
--------------

``otn_core`` gives ``chan_history`` the justification events of both
levels, one frame mark per port, the run state of each channel
(``chan_run[c]`` is high while channel ``c`` is in run), the ODU1 slips of
the channels and the ODU2 slips of the ports.

The frame mark of port ``p`` is a one-cycle pulse 6 ``core_clk`` cycles
after a word with index 0 leaves ``port_rx`` while ``in_frame`` is high. A
frame that the framer does not delimit gets no mark, so a port without
clock or frame ends no interval. The mark must separate the events of two
frames. Every event decided on bytes of frame N must arrive before the mark
between frames N and N+1, and every event of frame N+1 after it. The
table gives the cycle in which each stage holds a word that left
``port_rx`` in cycle t.

.. list-table:: Word pipeline behind ``port_rx``
   :header-rows: 1

   * - Stage
     - Cycle
   * - ``port_oh`` input stage
     - t+1
   * - ``port_oh`` engine input stage
     - t+2
   * - ``port_oh`` engine output
     - t+3
   * - ``odtu_event``, ``slot_valid``, ``client_count``
     - t+4
   * - ``opu_event`` from the engine of ``chan_demap``
     - t+5

Words leave ``port_rx`` at most one per cycle. If word 0 of frame N+1
leaves in cycle t0, the last word of frame N left by t0-1, and every event
of frame N arrives by t0+4. The first four words of a frame are overhead
and carry no slot byte and no JC byte, so the earliest event of frame N+1
is decided on word 4 or later, which leaves at t0+4 or later, and arrives
at t0+9 or later. Any delay from 5 to 8 cycles keeps the rule. The delay of
6 puts the last event of frame N at least 2 cycles before the mark and the
first event of frame N+1 at least 3 cycles after it.

The ODU1 slip of channel ``c`` comes from its ``chan_demap`` and the ODU2
slip of port ``p`` from its ``port_rx``, each as a pulse and the held value
of the latest counted slip, without any logic in ``otn_core``. Both framers
register the pulse in the cycle in which they enter the locked or framed
state, so it reaches ``chan_history`` in the first cycle in which
``odu1_in_frame`` or ``in_frame`` is high. ``chan_history`` carries an ODU2
slip to the channels of the port.

.. list-table:: Slip references and what drops them
   :header-rows: 1

   * - Reference
     - Dropped by
   * - ODU1, in ``chan_demap``
     - every cycle in which ``port_oh`` passes no slot bytes, that is while
       the port has no clock, is in its line-receive reset, lacks lane
       lock, alignment or ODU2 frame, or has no multiframe lock. Also a
       change of ``PORT_MODE`` bit ``p`` or of ``CHAN_BMP`` bit ``c``, and
       the core reset
   * - ODU2, in ``port_align``
     - loss of the port's clock, its line-receive reset, loss of lane lock
       or alignment, a change of ``PORT_MODE`` bit ``p``, the core reset

A change of ``CHAN_BMP`` bit ``4p`` on a port in 10G mode restarts the
port's channels at the frame start at which ``port_oh`` takes it, not at
the write. ``mapping_taken`` is high in cycle t0+2 when word 0 of that
frame left ``port_rx`` in t0. It is held for two cycles, so the channels
are down in cycles t0+4 and t0+5, and the stripe and the packers are
cleared in both. The last client byte of the old mapping leaves ``port_oh``
by t0+3 and reaches the stripe by t0+4, so it is cleared. The first client
byte of the new mapping comes from word 4 and leaves ``port_oh`` at t0+8
or later, after the clear. The last cycle in down may lie from t0+4 to
t0+7, and t0+5 leaves one cycle of margin before and two after. A mapping
change of a tributary channel and a change of ``PORT_MODE`` still restart
the channels at once. The tributary channel searches for its ODU1 frame
again, and after a mode change ``port_oh`` gives the channels no bytes
until it takes the new mode.

Slip and history unit
---------------------

``chan_history`` (one) counts frame slips per channel and keeps the
justification history per channel and level behind the register bus at
0x320 to 0x3FF. Its map is in the interface reference. Everything runs on
``core_clk``.

.. code-block:: systemverilog

   module chan_history
     import otn_pkg::*;
   (
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 reg_valid,      // register bus slave, 0x320 to 0x3FF
     input  logic                 reg_write,
     input  logic [11:0]          reg_addr,
     input  logic [31:0]          reg_wdata,
     output logic                 reg_ack,
     output logic [31:0]          reg_rdata,
     input  logic [3:0]           port_mode_10g,
     input  jc_event_t [15:0]     odtu_event,     // server level
     input  jc_event_t [15:0]     opu_event,      // OPU1 level
     input  logic [3:0]           frame_mark,     // ODU2 frame boundary per port
     input  logic [15:0]          chan_run,
     input  logic [15:0]          odu1_slip,        // pulse, ODU1 slip of channel c counted
     input  logic [15:0][15:0]    odu1_slip_value,  // held by chan_demap
     input  logic [3:0]           odu2_slip,        // pulse, ODU2 slip of port p counted
     input  logic [3:0][15:0]     odu2_slip_value,  // held by port_align
     output logic [15:0]          slip_trigger,
     output logic [15:0]          limit_trigger
   );

Storage
~~~~~~~

The unit has two block RAMs (``mem_sdp``, 512 x 36). The count RAM holds
the accumulators of the interval under way and the upper bits of the slip
counters, of ``HIST_OVERRUN`` and of the interval counts. The bin RAM holds
the 512 bins and is addressed exactly as ``HIST_BIN_ADDR``. Limits, frame
counts, the four low bits of every interval count and of ``HIST_OVERRUN``
and the two low bits of every slip counter are flip-flops. ``LAST_SLIP`` is
read from the values that the framers hold.

.. list-table:: RAM layouts
   :header-rows: 1

   * - RAM
     - Word
     - Bits
     - Contents
   * - count
     - ``2c + l``
     - 15:0, 31:16
     - positive and negative stuff bytes of channel ``c`` at level ``l``
       (0 server, 1 OPU1) in the interval under way
   * - count
     - ``32 + c``
     - 29:0
     - bits 31:2 of ``SLIP_COUNT`` of channel ``c``
   * - count
     - 48
     - 29:2
     - bits 31:4 of ``HIST_OVERRUN``
   * - count
     - ``49 + p``
     - 13:2
     - bits 15:4 of ``HIST_INTERVALS`` of port ``p``
   * - count
     - 53 to 511
     -
     - not used
   * - bin
     - ``32c + 16l + b``
     - 15:0, 31:16, 32
     - positive bytes, negative bytes and not-in-run flag of bin ``b``

Bits 35:32 of the count RAM and 35:33 of the bin RAM are written as zero.
Words 48 to 52 are written from bit 2, so every count reads its bits 31:4
or 15:4 from the same bits of one adder.

Sequencer
~~~~~~~~~

A step counter runs from 0 to 11 and repeats. Each step gives the count RAM
to one visit or to the register bus, and a visit reads its word in its
step and writes it back two steps later. Steps 3, 7 and 11 are the host
slot of the count RAM, one in four. The eight accumulator steps of a run
visit the eight sources of one port in order, so four runs visit all 32
accumulators and every accumulator is visited exactly once in 48 cycles.
A one-hot ring of the 32 sources advances with the accumulator steps and
selects the visited source. Step 0 visits one slip word, so every slip
word is visited once in 192 cycles.

.. list-table:: Sequencer schedule
   :header-rows: 1

   * - Step
     - Count RAM read
     - Count RAM write
     - Bin RAM
   * - 0
     - slip word
     - accumulator of step 10
     - bin of step 10
   * - 1, 5, 9
     - accumulator
     - none
     - read for ``HIST_BIN_DATA``
   * - 2
     - accumulator
     - slip word of step 0
     - none
   * - 3, 7, 11
     - word of the register access, or a carry word
     - accumulator of step 1, 5 or 9
     - bin of step 1, 5 or 9
   * - 4, 6, 8, 10
     - accumulator
     - accumulator of step 2, 4, 6 or 8
     - bin of step 2, 4, 6 or 8

The count RAM is written at steps 1, 5 and 9 only by a carry visit, two
steps after a host slot that no register access took.

A bin is written only by an end visit (below). The bin RAM is never read in
a cycle in which it is written, and no count RAM word is read in the cycle
in which it is written, so neither RAM needs a bypass.

Events and intervals
~~~~~~~~~~~~~~~~~~~~

Each of the 32 sources (channel and level) has one pending slot of two bits
that holds the action of its latest event until its next visit. A decision
with action ``JUST_NONE`` is not taken, and neither is an event of a level
that keeps no history in the port's mode. The visit adds the pending bytes
to the accumulator, saturating each field at 65535, and empties the slot.
An event that finds the slot full is dropped, and a lost flag of the
source is set. The next visit of the source clears the flag and adds one
to ``HIST_OVERRUN`` if it was set, so a visit counts once however many
events it lost. An event waits at most 48 cycles for its visit, and a
visit frees the slot for an event in its own cycle, so counts are exact
while the events of one source are at least 48 cycles apart. The smallest
frame of 64 payload columns gives 80.

A frame mark completes the interval of port ``p`` when the frame count of
the interval reaches ``HIST_INTERVAL`` less one (0 acts as 1).
``HIST_INTERVAL`` is written at the edge that takes the request, one cycle
ahead of the other registers, so a mark in the cycle in which the write
takes effect is compared with the new length. The mark sets the port's end
flag and marks every pending event of the port as closing, together with an
event that arrives in the cycle of the mark. Events after the mark are not
closing. The first visit of each of the port's eight sources after the mark
is an end visit. It writes the accumulator plus a closing event, if any,
into bin ``HIST_INTERVALS[3:0]`` and leaves only a non-closing event in the
accumulator. Because every source is visited once in every 48 cycles, the
eight end visits fall in the 48 cycles after the mark, and events of the
next frame are never counted in the bin, however soon after the mark they
come. The sticky not-in-run flag of each channel is copied at the mark for
the bins and restarted with the value of that cycle.

The store of the last of the eight bins also advances ``HIST_INTERVALS``,
clears the frame count and pulses ``limit_trigger``. With the mark in cycle
``M``, the end visits fall in cycles ``M + 1`` to ``M + 48``. The last of
them is in ``M + 10`` when the mark comes just before the port's run of
steps and in ``M + 48`` when the mark meets the visit of one of the port's
sources. The last bin is written at the end of the second cycle after its
visit, so the new ``HIST_INTERVALS`` and the pulse are seen from cycle
``M + 13`` at the earliest to ``M + 51`` at the latest. A frame mark of a
port that comes while its previous interval end is still being written is
not counted. This cannot happen while marks are at least 51 cycles apart.

Limits
~~~~~~

Each end visit compares the net justification of its bin (positive minus
negative bytes, 17 bits signed) with the limits of its level in the store
stage. The compare and the register read of a limit share one select of the
limit set. Store stages fall on steps 3, 4, 6, 7, 8, 10, 11 and 0, and a
limit read takes its data at step 1, 5 or 9, so the two never meet. In
tributary mode the server level uses ``HIST_ODTU_*`` and the OPU1 level
``HIST_OPU1_*``. In 10G mode the server level of channel ``4p`` uses
``HIST_OPU2_*`` and the other bins are not compared. A channel whose bin is
outside at either level fires ``limit_trigger`` with the last bin of the
port, unless the channel was not in run during the interval. Each bin is
compared with the limits in force when it is written.

Slip counters
~~~~~~~~~~~~~

A slip of channel ``c`` is its ODU1 slip or the ODU2 slip of its port,
which counts on all four channels of the port in tributary mode and on
channel ``4p`` alone in 10G mode, by ``port_mode_10g`` in the cycle of the
pulse. An ODU1 and an ODU2 slip of one channel in one cycle count once.
``slip_trigger[c]`` is the slip delayed by one cycle. A level bit per
channel is set by an ODU2 slip of the channel and cleared by an ODU1 slip,
the ODU2 slip winning in one cycle. ``LAST_SLIP[c]`` reads the level bit
in bit 16 and the value held by the framer that it names in bits 15:0. The
framers fold every value into half a frame, at most 7,648 bytes either
way, so bits 13:0 are selected and bit 13 is extended into bits 15:14.

The two low bits of each ``SLIP_COUNT`` count in flip-flops, and a carry
out of them waits for the slip word's visit, which adds it to the upper 30
bits in the count RAM. A carry that finds the previous carry still waiting
is lost and sets a flag of the channel, which the next slip visit counts
once in ``HIST_OVERRUN``. A carry comes at most every four slips and is
taken within 192 cycles, so slip counts are exact while slips of one
channel are at least 48 cycles apart.

A write of ``SLIP_COUNT[c]`` sets the low bits to the slip of that cycle,
drops a waiting carry and marks the RAM word empty. A slip visit that meets
the clear between its read and its write leaves the word marked empty.

Overrun and interval counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HIST_OVERRUN`` and the interval count of each port keep four low bits in
flip-flops and the rest in the count RAM, like the slip counters. A carry
out of the low bits waits for a carry visit, which takes a host slot that
no register access takes and adds the carry to the word. The overrun carry
goes first. The bus master leaves the cycle after an acknowledge idle, so
at least every other host slot is free. A request taken in the cycle after
an acknowledge, which the master never makes, gives up its slot to a
waiting carry and is served four cycles later, with ``reg_ack`` 7 cycles
after it was taken. A carry therefore waits 8 cycles at most, while the
overrun count rises by at most one per cycle and carries at most every 16.
An interval carry comes once in 16 intervals.

A read of either register adds the waiting carry to the RAM word as it
stands in the cycle after the slot, together with the low bits and the
frame count of that cycle. Nothing else writes the word between the slot
and that cycle, so both fields of ``HIST_INTERVALS`` change together. A
write of ``HIST_OVERRUN`` clears the low bits, drops the carry and marks the
word empty, and a carry visit that meets it between its read and its write
leaves the word empty, as for the slip counters.

Register access
~~~~~~~~~~~~~~~

The unit takes a request when it is idle and acts on a write in the next
cycle, so a write takes effect two cycles after the request is taken. The
access then waits for its slot, at steps 1, 5 and 9 for ``HIST_BIN_DATA``,
at steps 0, 4 and 8 for the limits and at steps 3, 7 and 11 for every other
address, and ``reg_ack`` follows two cycles after the slot. ``reg_ack``
therefore comes 3 to 6 cycles after the request is taken, or 7 cycles for
a request that gives up its slot to a carry. The word selects of a read
are decoded when the request is taken. Reads of flip-flop registers take
the value of the cycle after the slot.

A read of ``HIST_BIN_DATA`` reads the bin at ``HIST_BIN_ADDR`` in its slot,
and in the next cycle copies the flag and the address into the shadow read
at ``HIST_BIN_FLAG`` and advances the address. A read of ``SLIP_COUNT``,
``HIST_OVERRUN`` or ``HIST_INTERVALS`` reads the upper bits in its slot and
adds a waiting carry.

Reset
~~~~~

The core reset clears every flip-flop, but not the RAMs. The frame counts
and the low bits of ``HIST_OVERRUN`` have no asynchronous reset, because it would take the
only set/reset input of their flip-flops and leave the clear at the
interval end or at the register write a LUT per bit. They are cleared
through that input by a restart flag as well, which the core reset sets and
the first cycle after it clears. The core reset holds for several
``core_clk`` edges, so both read zero from the first cycle after it. A
frame mark in that first cycle is not counted, and ``otn_core`` gives none
in the first six. The first run of 32 accumulator visits after the reset
takes every accumulator as zero, and a word of a slip, overrun or interval
count counts as zero until a visit has written it after the reset or a
clear. A bin counts as zero until
an interval end has written it, which the bin's port shows by its interval
count: bin ``b`` of port ``p`` has been written once
``HIST_INTERVALS[15:0]`` of the port has passed ``b`` since the reset. So
every bin, counter and accumulator reads zero from the first cycle after
the reset, and no RAM is swept.

Resources
~~~~~~~~~

With the hierarchy kept (``make utilization``, run of commit 142c3b1) the
unit uses 1,821 LUT4 and carry halves and 761 flip-flops besides the two
DP16KD. The largest parts are the register read data, of which the
selection of ``LAST_SLIP`` takes about 240 LUT4, the pending slots with
their visits (about 300), the limit check (about 140) and the frame
compares of the four ports (about 75). Out of context synthesis flattens
the unit and adds 144 flip-flops that give both RAMs the read-first
behaviour of the ``mem_sdp`` FPGA view, which the unit does not need.

Trace unit
----------

``trace_top`` (one) holds ``trace_ctrl`` on ``core_clk``, one ``trace_raw``
per port on its line-receive clock and ``trace_store`` on ``sdram_clk``,
with the event FIFO and the command and status handshakes between them.

.. code-block:: systemverilog

   module trace_top #(parameter int TRACE_ADDR_WIDTH = 24) (
     input  logic                      core_clk,
     input  logic                      core_rst_n,
     input  logic                      reg_valid,        // register bus slave, 0x400 to 0x7FF
     input  logic                      reg_write,
     input  logic [11:0]               reg_addr,
     input  logic [31:0]               reg_wdata,
     output logic                      reg_ack,
     output logic [31:0]               reg_rdata,
     input  otn_pkg::jc_event_t [15:0] odtu_event,
     input  otn_pkg::jc_event_t [15:0] opu_event,
     input  logic [15:0][1:0]          chan_state,       // 0 down, 1 prefill, 2 run
     input  logic [15:0]               dpll_sample,      // not used
     input  logic [15:0][11:0]         chan_fill,
     input  logic [15:0][31:0]         chan_freq,
     input  logic [15:0]               dpll_locked,
     input  logic [15:0]               holdover,
     input  logic [3:0][23:0]          frame_count,      // ODU2 frames per port
     input  logic [3:0]                clock_lost_event, // strobes
     input  logic [15:0]               fifo_alarm_event,
     input  logic [15:0]               slip_trigger,     // strobes from chan_history
     input  logic [15:0]               limit_trigger,
     input  logic [3:0]                rx_clk,
     input  logic [3:0]                rx_en,
     input  logic [3:0]                rx_rst_n,
     input  logic [3:0][15:0]          rx_raw,           // lane 0 in bits 15:12, bit 3 first
     input  logic                      sdram_clk,
     input  logic                      sdram_rst_n,
     input  logic                      sdram_cold_n,     // power-on reset on sdram_clk
     output logic                      cmd_valid,        // to sdram_ctrl
     output logic                      cmd_write,
     output logic [23:0]               cmd_addr,
     output logic [8:0]                cmd_count,
     input  logic                      cmd_ready,
     input  logic                      wr_pop,
     output logic [31:0]               wr_data,
     output logic                      wr_mask,          // with wr_data, every byte masked
     input  logic                      rd_valid,
     input  logic [31:0]               rd_data,
     input  logic                      sdram_ready,
     input  logic                      trace_rd_valid,   // from mgmt_top, sdram_clk
     input  logic [23:0]               trace_rd_addr,
     input  logic [8:0]                trace_rd_count,   // 1 to 256
     output logic                      trace_rd_ack,
     output logic                      trace_rd_busy,    // with the acknowledge
     output logic                      trace_data_valid,
     output logic [31:0]               trace_data
   );

``trace_ctrl`` holds the trace registers and the status shadow, watches the
trigger sources, keeps one pending slot per event source and channel (two
for state changes) and writes each granted record as four words into the
event FIFO. The record is selected in two registered stages. In the grant
cycle the granted slot is copied into a register of its kind (ODTU12,
OPU1, sample, state change), which frees the slot, and in the next cycle
the record is formed from the four registers, of which only the granted
one is not zero. The first word of a record is written two cycles after
its grant, and grants stay four cycles apart. Lost records are counted
per kind before a register and summed after it. ``trace_ctrl``
acknowledges a register access two cycles after taking it. Start, trigger
and stop commands go to the store as a toggle with held fields, one command
under way at a time, and a trigger that arrives while a start is waiting is
held with it. The store returns a status snapshot the same way, one after
another, so the snapshot is at most 16 ``core_clk`` cycles old.

Each side of the two handshakes is reset through a ``reset_join`` of the
core and ``sdram_clk`` resets. The held fields of both reset at power-on
alone, the command fields from a ``reset_sync`` of ``sdram_cold_n`` on
``core_clk``, so a reset of the sender never changes a field that the
receiver may be taking. A core reset clears the command toggle at once and
reaches the store's side two edges after it is caught, and the store
synchronizes the toggle in three stages, so the cleared toggle is never
taken as a command. A command whose toggle has already passed the stages
can still be taken whole. ``trace_ctrl`` synchronizes the command
acknowledge in three stages as well, so an acknowledge that the store's
reset clears never sends a waiting command. A status toggle that the
store's reset clears only makes ``trace_ctrl`` take the kept snapshot once
more, and a status acknowledge that the core reset clears only makes the
store load its snapshot again while ``trace_ctrl`` is in reset.

The slip and limit triggers come from ``chan_history`` across the core.
``trace_ctrl`` masks each with ``TRACE_CHAN_MASK`` and registers the result
before the enable and the priority, so sources 6 and 7 take effect two
cycles after their strobe, one cycle later than sources 1 to 5.

``trace_raw`` packs two line-receive cycles of its port into a word while
its capture enable is set and writes the word into its own raw FIFO
(``cdc_fifo``, 512 x 32). It reports back whether it is active, whether its
FIFO overflowed and whether the read side of its FIFO is in reset. Its
packer and FIFO are reset from both the line-receive and the ``sdram_clk``
side. A line-receive reset clears the active and overflow flags on their own
side, and the store sees them fall through the two stages of their
synchronizers, which only the ``sdram_clk`` reset clears.

``trace_store`` decides when a capture runs, drains and stops, keeps the
capture record, reads the selected source through a four-word queue and
issues write commands of up to 256 words that stop at every 256-word
boundary. It also serves trace reads, split at the same boundaries. A
write command is issued only when all its words are on hand, because
``wr_pop`` cannot be held off. The capture record (addresses, word count,
next write address and capture flags) resets on ``sdram_cold_n`` alone, and
it takes data only from ``sdram_clk`` registers, whose reset asserts at a
clock edge.

The store counts the words that it owes to issued commands, and the words
on hand in the source FIFO, the queue and the two registers in front of it.
A reset of the source empties the FIFO under commands already issued. The
store sees it as ``rd_in_reset`` of that FIFO, which rises in the cycle in
which the FIFO empties, and blocks new commands for three cycles, until its
registered counts hold only the words left. The held words are popped
first. In raw mode the words owed beyond them are written as zero and the
gap is marked. In event mode a 2-bit count of the words taken since the
start gives the part of a record that the reset cut, and the owed words
beyond the held ones and the held words of the cut record are popped with
``wr_mask`` high. The masked words, and the words of the cut record that
were written before the reset, are counted, and the stop address and the
word count are taken back by that count when the drain ends. The zero test
of the owed count and the busy flag of trace reads are registered, because
the first gates the queue shift and the second every load of the capture
record.

SDRAM controller
----------------

``sdram_ctrl`` (one) runs the trace SDRAM on ``sdram_clk``. It takes one
command at a time, a read or a write of 1 to 256 consecutive words inside
one row, and moves one word per cycle.

.. code-block:: systemverilog

   module sdram_ctrl #(parameter int CAS_LATENCY = 3,
                       parameter int READ_EXTRA  = 2,      // I/O register cycles on reads
                       parameter int CLOCK_MHZ   = 100) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        cold_n,         // power-on reset of the domain
     output logic        ready,          // initialization done
     input  logic        cmd_valid,      // held until taken
     input  logic        cmd_write,
     input  logic [23:0] cmd_addr,       // first word
     input  logic [8:0]  cmd_count,      // 1 to 256, inside one row
     output logic        cmd_ready,
     output logic        wr_pop,         // takes wr_data in the same cycle
     input  logic [31:0] wr_data,        // head of the writer's queue
     input  logic        wr_mask,        // with wr_data, 0 when left open
     output logic        rd_valid,       // exactly cmd_count words per read
     output logic [31:0] rd_data,
     output logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
     output logic [1:0]  sdram_ba,
     output logic [12:0] sdram_a,
     output logic [3:0]  sdram_dqm,
     output logic [31:0] sdram_dq_out,
     output logic        sdram_dq_oe,
     input  logic [31:0] sdram_dq_in
   );

A command is taken in a cycle with ``cmd_valid`` and ``cmd_ready`` both
high. ``cmd_ready`` is high only while the controller is idle, initialized
and no refresh is due. ``wr_pop`` is high in ``cmd_count`` consecutive
cycles of a write command and cannot be held off, so the writer must have
a word on ``wr_data`` in each of them. Read words arrive in ``cmd_count``
consecutive cycles with no back-pressure, so the reader must have room for
them when it offers a read. On a row hit the first READ or WRITE leaves the
core four cycles after the command is taken, and ``wr_pop`` is high one
cycle before each WRITE leaves. A word popped with ``wr_mask`` high leaves
with all four ``sdram_dqm`` bits high, so the device keeps the word it held.
``rd_valid`` is high ``CAS_LATENCY + READ_EXTRA + 1`` cycles after the READ
leaves the core.

In reset ``ready``, ``cmd_ready``, ``wr_pop`` and ``rd_valid`` are low,
read words still in flight are dropped and a command in progress ends where
it is. The pin registers take ``rst_n`` as a synchronous load of command
inhibit, and a flag reset by ``cold_n`` alone selects the warm restart.
Left open, ``cold_n`` stays asserted and every reset runs the full
initialization.

Management unit
---------------

``mgmt_top`` (one) holds the parts below, the reply store (two block RAMs,
four slots of 256 words) and the register bridge and trace-read crossing.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``eth_rx``
     - ``eth_rx_clk``, ``eth_tx_clk``
     - preamble and SFD, FCS check, length limit, receive buffer
   * - ``mgmt_engine``
     - ``eth_tx_clk``
     - frame checks, ARP, IPv4 and UDP, requests, kept reply, management
       registers
   * - ``eth_tx``
     - ``eth_tx_clk``
     - transmit queue, ARP and UDP reply frames, IPv4 header checksum,
       FCS, inter-frame gap
   * - ``reg_bridge``
     - ``eth_tx_clk``, ``core_clk``
     - register requests to the core by request and acknowledge
   * - ``mgmt_trace``
     - ``eth_tx_clk``, ``sdram_clk``
     - trace-read requests and the trace data FIFO
   * - ``mdio_master``
     - ``eth_tx_clk``
     - clause 22 MDIO frames
   * - ``mgmt_reset``
     - ``eth_tx_clk``, power-on reset only
     - domain reset request pulses and the PHY reset

.. code-block:: systemverilog

   module mgmt_top #(parameter int PHY_RESET_CYCLES = 1250000) (
     input  logic        por_n,
     input  logic        eth_rx_clk,
     input  logic        eth_rx_rst_n,
     input  logic [7:0]  eth_rxd,
     input  logic [1:0]  eth_rx_ctl,
     input  logic        eth_tx_clk,       // management clock domain
     input  logic        eth_tx_rst_n,
     output logic [7:0]  eth_txd,
     output logic [1:0]  eth_tx_ctl,
     output logic        eth_mdc,
     output logic        eth_mdio_out,
     output logic        eth_mdio_oe,
     input  logic        eth_mdio_in,
     output logic        eth_phy_rst_n,
     output logic        core_reset_req,   // 16 eth_tx_clk cycles each
     output logic [3:0]  rx_reset_req,
     output logic        tx_reset_req,
     output logic        sdram_reset_req,
     output logic        eth_rx_reset_req,
     output logic        eth_tx_reset_req,
     input  logic        core_clk,
     input  logic        core_rst_n,
     output logic        reg_valid,        // register bus master, core_clk
     output logic        reg_write,
     output logic [11:0] reg_addr,
     output logic [31:0] reg_wdata,
     input  logic        reg_ack,
     input  logic [31:0] reg_rdata,
     input  logic        sdram_clk,
     input  logic        sdram_rst_n,
     output logic        trace_rd_valid,   // sdram_clk, held until trace_rd_ack
     output logic [23:0] trace_rd_addr,
     output logic [8:0]  trace_rd_count,
     input  logic        trace_rd_ack,
     input  logic        trace_rd_busy,
     input  logic        trace_data_valid,
     input  logic [31:0] trace_data
   );

Every output of ``mgmt_top`` is a register on its own clock. The register
bridge is reset by power-on alone, and ``core_rst_n`` has no load in the
unit. Each side of the trace-read crossing is reset through a
``reset_join`` of the ``eth_tx_clk`` and ``sdram_clk`` resets, so
``trace_rd_valid`` falls at once with ``sdram_rst_n`` and at the second
``sdram_clk`` edge after ``eth_tx_rst_n`` asserts. The held address and
count and the busy flag of the acknowledge reset at power-on alone.

``eth_rx`` writes each frame into a 4096-byte block RAM on ``eth_rx_clk``
and hands the committed end of the buffer to the management side when a
frame ends with a good FCS. The engine pops the buffer one byte at a time.
``mgmt_engine`` reads the frame headers into a register, decides between
ARP, a request and a drop, executes the items of a request and writes the
reply items into a free slot of the reply store. It hands each reply to
``eth_tx`` with its addresses, header fields and slot, and ``eth_tx`` reads
the items from the slot as it sends the frame. A repeat is sent from the
slot of the kept reply.

``reg_bridge`` holds one access from the engine, raises a request level
towards ``core_clk`` and returns ``done`` with the read data. Its core side
is the register bus master. ``mgmt_trace`` does the same for trace reads
towards ``sdram_clk`` and returns the words through its data FIFO, one word
every six ``eth_tx_clk`` cycles, because each word passes three registers
after the block RAM output. ``mgmt_reset`` takes the collected
``DOMAIN_RESET`` bits and the ``PHY_CTRL`` request when the engine arms it,
and drives the pulses after ``eth_tx`` reports that the reply has left. It
also holds the PHY reset and its timer.
