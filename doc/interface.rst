Interface reference
===================

Core ports
----------

``otn_core`` is the ASIC top level. The FPGA top level adds only the I/O
cells, edge clocks, divider and PLLs around it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``por_n``
     - 1
     - in
     - async
     - power-on reset, low while the PLLs are not locked
   * - ``line_clk``
     - 4
     - in
     -
     - forwarded clock of each line port, 200 MHz
   * - ``line_nibble``
     - 4 x 4 x 4
     - in
     - ``line_clk[p]``
     - four bits of each lane of each port, bit 3 first in time, taken once
       per cycle of ``line_phase[p]`` as given below
   * - ``line_phase``
     - 4
     - out
     - ``line_clk[p]``
     - half-rate phase of each port, low in power-on reset and inverted by
       every rising edge of ``line_clk[p]``. In the silicon view it is the
       divided clock of the line-receive logic
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 50 MHz
   * - ``tx_clk``
     - 1
     - in
     -
     - client transmit clock, 100 MHz
   * - ``tx_nibble``
     - 17 x 4
     - out
     - ``tx_clk``
     - four bits of each client lane (0 to 15) and of the forwarded clock
       (16, always 1010), bit 3 first in time
   * - ``tx_eclk_stop``
     - 1
     - out
     - ``core_clk``
     - stops the output edge clock during a transmit reset
   * - ``tx_gear_reset``
     - 1
     - out
     - ``core_clk``
     - resets the right-side divider and every output gearbox
   * - ``sdram_clk``
     - 1
     - in
     -
     - SDRAM clock, 100 MHz
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba`` (2), ``sdram_a`` (13), ``sdram_dqm`` (4)
     -
     - out
     - ``sdram_clk``
     - SDRAM command, address and byte masks, registered. They reach the
       SDRAM pins one cycle later through the output registers of the top
       level
   * - ``sdram_dq_out`` (32), ``sdram_dq_oe``
     -
     - out
     - ``sdram_clk``
     - write data and its output enable, registered
   * - ``sdram_dq_in``
     - 32
     - in
     - ``sdram_clk``
     - SDRAM data pins through one input register of the top level
   * - ``eth_rx_clk``
     - 1
     - in
     -
     - RGMII receive clock from the PHY, 125 MHz
   * - ``eth_rxd``, ``eth_rx_ctl``
     - 8, 2
     - in
     - ``eth_rx_clk``
     - one receive byte per cycle. Bits 3:0 and ``eth_rx_ctl[0]`` come
       with the rising edge of RXC, bits 7:4 and ``eth_rx_ctl[1]`` with the
       falling edge that follows
   * - ``eth_tx_clk``
     - 1
     - in
     -
     - management clock, 125 MHz
   * - ``eth_txd``, ``eth_tx_ctl``
     - 8, 2
     - out
     - ``eth_tx_clk``
     - one transmit byte per cycle, bits 3:0 and ``eth_tx_ctl[0]`` sent
       with the rising edge of TXC, bits 7:4 and ``eth_tx_ctl[1]`` with the
       falling edge
   * - ``eth_mdc``, ``eth_mdio_out``, ``eth_mdio_oe``
     -
     - out
     - ``eth_tx_clk``
     - MDIO master
   * - ``eth_mdio_in``
     - 1
     - in
     - async
     - MDIO data from the pin
   * - ``eth_phy_rst_n``
     - 1
     - out
     - ``eth_tx_clk``
     - PHY reset, low in reset
   * - ``odtu_event``, ``opu_event``
     - 16 x 16
     - out
     - ``core_clk``
     - justification event of each channel at the ODTU12 (or OPU2) and OPU1
       level: valid (bit 15), voted code (14:13), action (12:11),
       disagreeing copies (10:9), invalid flag (8) and MFAS (7:0). The
       action is 0 none, 1 negative, 2 positive or 3 double positive. The
       trace unit takes them inside the core, and the ports serve
       observation only

Each port takes one nibble per cycle of ``line_phase[p]``, at a rising edge
of ``line_clk[p]`` that depends on the view. The FPGA view takes it at the
edge before which ``line_phase[p]`` is high, that is the edge at which
``line_phase[p]`` falls. The silicon view takes it at the rising edge of
the divided clock, which follows the edge at which ``line_phase[p]`` rises by
the delay of the divider and its clock tree. A source that presents a new
nibble after every rising edge before which ``line_phase[p]`` is high gives
the core one nibble per divided cycle in both views. In the silicon view
that nibble is stable for one ``line_clk`` cycle before and one after the
edge at which it is taken, which is the setup and hold window of the line
interface.

Device pins
-----------

The sites and banks of every pin are listed in the pin reference. Every
LVDS pair uses ``IO_TYPE=LVDS`` in a bank at ``VCCIO`` 2.5 V, and every
single-ended pin uses ``LVCMOS33`` in a bank at 3.3 V.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Direction
     - Standard
     - Side and banks
     - Use
   * - ``line_clk[3:0]``
     - 4 pairs
     - in
     - LVDS
     - left, 6 and 7
     - forwarded line clocks, 200 MHz
   * - ``line_lane[15:0]``
     - 16 pairs
     - in
     - LVDS
     - left, 6 and 7
     - line lanes, 400 Mb/s, lane ``l`` of port ``p`` at ``4p + l``
   * - ``client_lane[15:0]``
     - 16 pairs
     - out
     - LVDS
     - right, 2 and 3
     - client lanes, 400 Mb/s
   * - ``client_clk``
     - 1 pair
     - out
     - LVDS
     - right, 2 and 3
     - forwarded client clock, 200 MHz
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS33
     - top
     - 25 MHz reference of the PLLs
   * - ``sdram_*``
     - 57
     - out and inout
     - LVCMOS33
     - top
     - 32-bit SDR SDRAM at 100 MHz and its clock
   * - ``eth_*``
     - 15
     - out and in
     - LVCMOS33
     - top
     - RGMII, MDC, MDIO and PHY reset

Lanes at the pins
-----------------

Each lane carries 36-bit blocks back to back, most significant bit first, at
400 Mb/s with the data edge-aligned to its forwarded clock. A bit is sent on
each clock edge, and the first bit of every pair goes with the rising edge.
The block format, scrambler and markers are given in the specification
(section "Lane format"). The receiver finds block boundaries itself, so
neither side marks them at the pins. All sixteen client lanes start their
blocks on the same edge, and the forwarded client clock is sent as the
pattern 1010 through the same output cells.

Register map
------------

Registers are 32 bits wide at 12-bit byte addresses and are reached through
the register requests of the management port. Reserved bits read as zero
and ignore writes. Counters are 32 bits, wrap at 2^32 and read as they
stand. ``RC`` means read, and cleared by a write of any value. An item
address with any of bits 31:12 set reads as zero and ignores writes.

.. list-table:: Address space
   :header-rows: 1

   * - Addresses
     - Registers
     - Clock
   * - 0x000 to 0x31F
     - core registers (``core_regs``)
     - ``core_clk``
   * - 0x320 to 0x3FF
     - slip and history registers (``chan_history``)
     - ``core_clk``
   * - 0x400 to 0x4FF
     - trace and SDRAM registers (``trace_ctrl``)
     - ``core_clk``
   * - 0x500 to 0x7FF
     - unmapped. Reads return zero and writes are ignored in the management
       unit, and nothing crosses to the core
     - ``eth_tx_clk``
   * - 0x800 to 0x8FF
     - management registers (``mgmt_engine``)
     - ``eth_tx_clk``
   * - 0x900 to 0xFFF
     - unmapped, as 0x500 to 0x7FF
     - ``eth_tx_clk``

An unmapped or unaligned address inside 0x000 to 0x4FF crosses to the core,
reads as zero there, and a write to it is acknowledged and ignored. An
unaligned address in 0x800 to 0x8FF reads as zero and ignores writes.

Register bus
~~~~~~~~~~~~

Inside ``otn_core`` the core side of the management unit's register bridge
is the master of a register bus on ``core_clk``. Address bits 11:10 equal to
01 select ``trace_ctrl``, addresses 0x320 to 0x3FF select ``chan_history``,
and every other address selects ``core_regs``.
The handshake is given here so that each slave can be verified on its own.
The master raises ``reg_valid`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high, and it drops
``reg_valid`` in the cycle after the acknowledge. ``reg_ack`` is high for
one cycle, and ``reg_rdata`` is valid in that cycle.

.. list-table:: Slaves of the register bus
   :header-rows: 1

   * - Slave
     - ``reg_ack`` after the request is taken
     - Write takes effect after
   * - ``core_regs``
     - 3 cycles
     - 2 cycles
   * - ``trace_ctrl``
     - 2 cycles
     - 2 cycles
   * - ``chan_history``
     - 3 to 7 cycles
     - 2 cycles

The bridge has one access under way at a time, and no slave acknowledges
while the core is in reset. The bridge is reset by power-on alone, so a
request that waits when the core reset asserts stays on ``reg_valid``
through the reset and is taken by the slave in its first cycle after the
reset.

.. list-table:: Core reset during a register access
   :header-rows: 1

   * - Core reset asserts
     - Outcome
   * - before the slave has taken the access
     - the access is taken in the first cycle after the reset and executed
       once
   * - after the slave has taken it and before the bridge samples
       ``reg_ack``
     - the reset clears the slave's acknowledge, so the access is offered
       again and executed in the first cycle after the reset. Its first
       execution is undone by the same reset, because every register behind
       the bus is in the core domain
   * - after the bridge has sampled ``reg_ack``
     - the access is complete, and the reset clears its effect

In every case the management unit sees exactly one acknowledge, and the
request is answered without a repeat of the host. A register access cut by
a reset of the management domain is executed at most once by the core, and
the host's repeat of that request executes it again as a new request.

Core registers
~~~~~~~~~~~~~~

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4F544E01
     - design identifier
   * - 0x004
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - no function
   * - 0x008
     - ``PORT_MODE``
     - 3:0
     - RW
     - 0
     - bit ``p`` set puts port ``p`` in 10G mode
   * - 0x00C
     - ``CHAN_BMP``
     - 15:0
     - RW
     - 0
     - bit ``c`` set selects BMP for channel ``c``, else AMP
   * - 0x010
     - ``F_NOMINAL_2G5``
     - 31:0
     - RW
     - 0x31C432CA
     - nominal NCO word of a 2.5G client
   * - 0x014
     - ``F_NOMINAL_10G``
     - 31:0
     - RW
     - 0x31C432CA
     - nominal NCO word of each lane of a 10G client
   * - 0x018
     - ``DPLL_KP``
     - 16:0
     - RW
     - 34360
     - proportional gain
   * - 0x01C
     - ``DPLL_KI``
     - 16:0
     - RW
     - 4504
     - integral gain
   * - 0x020
     - ``PARITY_ALARM``
     - 15:0
     - RW1C
     - 0
     - sticky per channel: bit ``c`` elastic FIFO parity error
   * - 0x024
     - ``PORT_ALARM``
     - 15:0
     - RW1C
     - 0
     - sticky per port ``p``: bit ``p`` clock lost, bit ``4+p`` alignment
       lost, bit ``8+p`` errored FAS, bit ``12+p`` ODU2 frame lost
   * - 0x028
     - ``FIFO_ALARM``
     - 31:0
     - RW1C
     - 0
     - sticky per channel: bit ``c`` elastic FIFO overflow, bit ``16+c``
       underflow
   * - 0x02C
     - ``CHAN_ALARM``
     - 31:0
     - RW1C
     - 0
     - sticky per channel: bit ``c`` entered down, bit ``16+c`` bridge
       word dropped
   * - 0x030
     - ``OH_ADDR``
     - 11:0
     - RW
     - 0
     - overhead store address, port in 11:10, byte in 9:0
   * - 0x034
     - ``OH_DATA``
     - 7:0
     - RO
     -
     - overhead store byte at ``OH_ADDR``
   * - 0x038
     - ``COUNTER_OVERRUN``
     - 31:0
     - RC
     - 0
     - counter updates that found three events pending, so events may have
       been lost
   * - 0x03C
     - ``PARITY_ERRORS``
     - 31:0
     - RC
     - 0
     - elastic FIFO words read with a parity error, all channels

.. list-table:: Port and channel registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x040 + 4p
     - ``PORT_STATUS``
     - RO
     - bit 0 clock present, 1 line-receive in reset, 5:2 lane lock,
       6 aligned, 7 ODU2 in frame, 8 multiframe locked
   * - 0x080 + 4c
     - ``CHAN_STATUS``
     - RO
     - bits 1:0 state (0 down, 1 prefill, 2 run), 2 ODU1 in frame,
       3 DPLL locked, 4 holdover, 27:16 elastic FIFO fill
   * - 0x0C0 + 4c
     - ``CHAN_FREQ``
     - RO
     - DPLL frequency word ``f``
   * - 0x100 + 32c
     - ``ODTU_NEG``
     - RC
     - ODTU12 (or OPU2 in 10G mode) negative justifications
   * - 0x104 + 32c
     - ``ODTU_POS``
     - RC
     - ODTU12 (or OPU2) positive justifications
   * - 0x108 + 32c
     - ``ODTU_POS2``
     - RC
     - ODTU12 double positive justifications
   * - 0x10C + 32c
     - ``ODTU_DISAGREE``
     - RC
     - ODTU12 (or OPU2) JC copies that disagreed with the vote
   * - 0x110 + 32c
     - ``OPU_NEG``
     - RC
     - OPU1 negative justifications
   * - 0x114 + 32c
     - ``OPU_POS``
     - RC
     - OPU1 positive justifications
   * - 0x118 + 32c
     - ``OPU_DISAGREE``
     - RC
     - OPU1 JC copies that disagreed with the vote
   * - 0x11C + 32c
     - ``JC_INVALID``
     - RC
     - invalid voted codes at either level
   * - 0x300 + 4p
     - ``FAS_ERRORS``
     - RC
     - ODU2 frames with an errored FAS while in frame
   * - 0x310 + 4p
     - ``ALIGN_LOSSES``
     - RC
     - losses of lane alignment

Counters live in a block RAM that a sequencer visits one counter per cycle,
so every counter is updated within 182 ``core_clk`` cycles of its event, or
150 when the host reaches the core through the management bridge, and keeps
up to three events pending until then. Every event source gives at most one
event per ODU2 frame. Counts are exact while events of one source are at
least 61 cycles apart, and ``COUNTER_OVERRUN`` stays at zero while they are
at least 91 cycles apart, or 75 through the bridge, which every frame of 64
payload columns or more ensures. The specification (section "Counter
updates") derives these figures.

In 10G mode channels ``4p+1`` to ``4p+3`` take their state from channel
``4p``, which paces them. Their lock bit reads zero and their ``CHAN_FREQ``
is not defined, so the DPLL of a 10G client is read at channel ``4p``.

Each port keeps the overhead of its latest frames in a 1024-byte store that
``OH_ADDR`` selects and ``OH_DATA`` reads. The store is not reset, so a byte
reads as undefined until it has been received once after power-on.

.. list-table:: Overhead store of one port
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x000 + m
     - PSI byte ``m`` (row 4, column 15) of the frame whose multiframe
       count is ``m``
   * - 0x100 + 16 (r - 1) + (k - 1)
     - overhead byte of row ``r`` (1 to 4), column ``k`` (1 to 16) of the
       latest frame in frame
   * - 0x140 to 0x3FF
     - reserved, contents undefined

In 10G mode the port-level justification of the OPU2 is counted in channel
``4p`` and the OPU1 counters of the port's channels do not move.

Slip and history registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit ``chan_history`` counts frame slips per channel and keeps a
history of justification per channel and level. The specification (section
"Frame slips and justification history") defines a slip, its value and the
intervals. Addresses 0x320 to 0x3FF that the table does not name, and
unaligned addresses in that range, read as zero and ignore writes.

.. list-table:: Slip and history registers
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x320
     - ``HIST_INTERVAL``
     - 15:0
     - RW
     - 10000
     - interval length in ODU2 frames of the port. 0 acts as 1
   * - 0x324
     - ``HIST_BIN_ADDR``
     - 8:0
     - RW
     - 0
     - bin address, channel in 8:5, level in 4 (0 server, 1 OPU1), bin in
       3:0
   * - 0x328
     - ``HIST_BIN_DATA``
     - 31:0
     - RO
     - 0
     - bin at ``HIST_BIN_ADDR``: positive stuff bytes in 15:0, negative
       stuff bytes in 31:16. The read copies the whole bin into the shadow
       and then advances ``HIST_BIN_ADDR`` by one, modulo 512
   * - 0x32C
     - ``HIST_BIN_FLAG``
     - 24:0
     - RO
     - 0
     - shadow of the bin last read at ``HIST_BIN_DATA``: bit 0 not in run,
       bits 24:16 its bin address
   * - 0x330 + 4p
     - ``HIST_INTERVALS``
     - 31:0
     - RO
     - 0
     - bits 15:0 intervals completed since the core reset, modulo 2^16,
       bits 31:16 frames counted in the interval under way
   * - 0x340
     - ``HIST_ODTU_LOW``
     - 16:0
     - RW
     - -65535
     - lowest net justification of the ODTU12 level that gives no trigger
   * - 0x344
     - ``HIST_ODTU_HIGH``
     - 16:0
     - RW
     - 65535
     - highest net justification of the ODTU12 level that gives no trigger
   * - 0x348
     - ``HIST_OPU1_LOW``
     - 16:0
     - RW
     - -65535
     - as ``HIST_ODTU_LOW``, for the OPU1 level
   * - 0x34C
     - ``HIST_OPU1_HIGH``
     - 16:0
     - RW
     - 65535
     - as ``HIST_ODTU_HIGH``, for the OPU1 level
   * - 0x350
     - ``HIST_OPU2_LOW``
     - 16:0
     - RW
     - -65535
     - as ``HIST_ODTU_LOW``, for the OPU2 level of a 10G client
   * - 0x354
     - ``HIST_OPU2_HIGH``
     - 16:0
     - RW
     - 65535
     - as ``HIST_ODTU_HIGH``, for the OPU2 level of a 10G client
   * - 0x358
     - ``HIST_OVERRUN``
     - 31:0
     - RC
     - 0
     - sequencer visits that found at least one justification event of
       their source lost since the previous visit, and slip visits that
       found a slip carry lost
   * - 0x380 + 4c
     - ``SLIP_COUNT``
     - 31:0
     - RC
     - 0
     - frame slips of channel ``c`` at the ODU1 and the ODU2 level
   * - 0x3C0 + 4c
     - ``LAST_SLIP``
     - 16:0
     - RO
     - 0
     - the latest slip of channel ``c``: bits 15:0 its value in bytes, two's
       complement, bit 16 set for a slip of the ODU2 frame. The value lies
       within half a frame either way, -7648 to 7647 at full frames. With
       bit 16 set the value is that of the latest ODU2 slip of the port

The six limit registers hold 17-bit two's complement values in bits 16:0,
and bits 31:17 read as copies of bit 16. Net justification is positive
minus negative stuff bytes, so it lies between -65535 and 65535, and the
reset values never give a trigger. Bin counts saturate at 65535.

The bins of channel ``c`` lie at addresses ``32c`` to ``32c + 31`` of
``HIST_BIN_ADDR``, server level first. The server level is the ODTU12 in
tributary mode and the OPU2 at channel ``4p`` in 10G mode. Bins written
while a port is in 10G mode hold zero counts at the OPU1 level of every channel
and at both levels of channels ``4p+1`` to ``4p+3``. A host reads bins by
writing ``HIST_BIN_ADDR`` once and then reading ``HIST_BIN_DATA`` and
``HIST_BIN_FLAG`` in turn. The bin that the next interval end of port
``p`` writes is bin ``HIST_INTERVALS[3:0]``, so the newest is the one below
it, modulo 16. Both fields of ``HIST_INTERVALS`` change in the cycle in
which the last bin of the interval has been written.

Trace registers
~~~~~~~~~~~~~~~

The trace registers are on ``core_clk``. Offsets 0x430 to 0x4FF read as
zero and ignore writes.

.. list-table:: Trace registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x400
     - ``TRACE_CTRL``
     - RW
     - 0
     - bit 0 mode (0 event, 1 raw), bits 5:4 raw port
   * - 0x404
     - ``TRACE_CMD``
     - WO
     - 0
     - bit 0 start, bit 1 trigger, bit 2 stop. Bits written together act
       in that order. Reads 0
   * - 0x408
     - ``TRACE_CHAN_MASK``
     - RW
     - 0xFFFF
     - bits 15:0 channels recorded and watched by the channel triggers
   * - 0x40C
     - ``TRACE_TRIG_EN``
     - RW
     - 0x1
     - bits 7:1 enable the trigger sources below. Bit 0 reads 1
   * - 0x410
     - ``TRACE_STATUS``
     - RO
     - 0
     - bit 0 running, 1 triggered, 2 stopped, 3 wrapped, 4 SDRAM ready,
       5 raw FIFO overflowed, 6 event records lost, 7 raw capture gap,
       bits 11:8 trigger source index
   * - 0x414
     - ``TRACE_STOP_ADDR``
     - RO
     - 0
     - word address one past the last word written. While running, the
       next address to be written. After a core reset in event mode, up to
       the last whole record (specification, "Stop")
   * - 0x418
     - ``TRACE_TRIG_ADDR``
     - RO
     - 0
     - address of the first post-trigger word
   * - 0x41C
     - ``TRACE_WRITTEN``
     - RO
     - 0
     - words written since the start, saturating. After a core reset in
       event mode, up to the last whole record (specification, "Stop")
   * - 0x420
     - ``TRACE_POST_COUNT``
     - RW
     - 0x00800000
     - words written from the trigger to the stop
   * - 0x424
     - ``TRACE_LOST``
     - RC
     - 0
     - event records lost
   * - 0x428
     - ``SDRAM_STATUS``
     - RO
     - 0
     - bit 0 SDRAM initialization done
   * - 0x42C
     - ``TRACE_GAP_ADDR``
     - RO
     - 0
     - address of the first word after the first raw capture gap

.. list-table:: Trigger sources
   :header-rows: 1

   * - Index
     - ``TRACE_TRIG_EN`` bit
     - Source
   * - 0
     - 0, always enabled
     - ``TRACE_CMD`` bit 1
   * - 1
     - 1
     - a masked channel enters down
   * - 2
     - 2
     - loss of the clock of any port
   * - 3
     - 3
     - elastic FIFO overflow or underflow of a masked channel
   * - 4
     - 4
     - a justification event of a masked channel at either level with the
       invalid flag
   * - 5
     - 5
     - a justification event of a masked channel at either level with a
       disagreeing copy
   * - 6
     - 6
     - a frame slip counted on a masked channel
   * - 7
     - 7
     - a completed interval of a masked channel, not marked not in run,
       whose net justification at a compared level lies outside that
       level's limits

Sources 1 to 5 act in the cycle after their event. Source 6 acts at most
4 ``core_clk`` cycles after the framer that found the slip regains frame,
and source 7 at most 64 cycles after the ODU2 frame start that ends the
interval. The specification gives the delay from the cause of a slip or of
an offset to the trigger, and the post-trigger count that keeps the cause
in a raw capture.

In raw mode the trigger word, at ``TRACE_TRIG_ADDR``, is the first captured
word that the store has not yet claimed for a write command when the trigger
reaches it. For a ``TRACE_CMD`` trigger that word was on the line of the
captured port 0 to 264 words (5.3 us) before the write took effect. The store
claims words in commands that end at 256-word boundaries and issues a command
as soon as its registered counts show the block complete, so up to 259 words
wait unclaimed. About 5 more are on their way from the pins through the
packer, the FIFO pointer synchronizer and the store's registered counts, and
about 3 arrive while the trigger crosses to ``sdram_clk``. That gives 2 to 261
words, and the bound allows 3 more either way for the phases of the clocks.

``TRACE_STATUS`` bits 5:0, 7 and 11:8, ``TRACE_STOP_ADDR``,
``TRACE_TRIG_ADDR``, ``TRACE_WRITTEN``, ``TRACE_GAP_ADDR`` and
``SDRAM_STATUS`` come from ``sdram_clk`` as one snapshot, at most 16
``core_clk`` cycles old. A read of ``TRACE_STATUS`` also copies the
addresses and the word count of the same snapshot into a shadow, and reads
of 0x414, 0x418, 0x41C and 0x42C return the shadow. A read of
``TRACE_STATUS`` followed by reads of 0x414 to 0x41C, as the trace status
request of the management port makes them, therefore describes one moment.
The shadow changes only at the next read of ``TRACE_STATUS`` and is zero
after a core reset until then.

Bit 6 of ``TRACE_STATUS`` is set by a lost record and cleared by a start.
Bits 1, 2, 3, 5 and 7 and the source index describe the last capture until
the next start.

Management registers
~~~~~~~~~~~~~~~~~~~~

The management registers live on ``eth_tx_clk`` and are never seen by the
core.

.. list-table:: Management registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x800
     - ``MAC_ADDR_HI``
     - RW
     - 0x0200
     - bits 15:0 MAC address bytes 0 and 1
   * - 0x804
     - ``MAC_ADDR_LO``
     - RW
     - 0x4F544E01
     - MAC address bytes 2 to 5, so the address is 02:00:4F:54:4E:01
   * - 0x808
     - ``IP_ADDR``
     - RW
     - 0xC0A80A0A
     - IPv4 address, 192.168.10.10
   * - 0x80C
     - ``DOMAIN_RESET``
     - WO
     - 0
     - bits 8:0 domain reset requests as listed below, acting after the
       reply. Reads 0
   * - 0x810
     - ``ETH_RX_GOOD``
     - RC
     - 0
     - frames with a good FCS addressed to the device or broadcast
   * - 0x814
     - ``ETH_RX_BAD_FCS``
     - RC
     - 0
     - frames with a bad FCS or ``RX_ER``
   * - 0x818
     - ``ETH_RX_DROPPED``
     - RC
     - 0
     - frames with a good FCS that were dropped: oversize, receive buffer
       full, not for the device, failed checks, short request
   * - 0x81C
     - ``MGMT_REPEATS``
     - RC
     - 0
     - requests answered from the kept reply
   * - 0x820
     - ``ETH_TX_FRAMES``
     - RC
     - 0
     - frames sent, each counted at the end of its gap
   * - 0x824
     - ``MGMT_REPLY_DROPPED``
     - RC
     - 0
     - replies and ARP replies dropped for a full transmit queue
   * - 0x828
     - ``MDIO_CMD``
     - RW
     - 0
     - bit 31 read (1) or write (0), bits 30:26 PHY address, 25:21
       register, 15:0 write data. A write starts a frame
   * - 0x82C
     - ``MDIO_STATUS``
     - RO
     - 0
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x830
     - ``PHY_CTRL``
     - RW
     - 1
     - bit 0 reads 1 while the PHY reset is asserted. Writing 1 starts a
       PHY reset pulse of 10 ms after the reply, and writing 0 has no
       effect
   * - 0x834
     - ``MGMT_ALARM``
     - RW1C
     - 0
     - sticky: bit 0 bad FCS seen, 1 frame dropped, 2 reply dropped

Addresses 0x838 to 0x8FF read as zero and ignore writes.

.. list-table:: ``DOMAIN_RESET`` bits
   :header-rows: 1

   * - Bit
     - Request
     - Domain
   * - 0
     - ``core_reset_req``
     - ``core_clk``
   * - 1 + ``p``
     - ``rx_reset_req[p]``
     - ``rx_clk[p]``
   * - 5
     - ``tx_reset_req``
     - ``tx_clk``
   * - 6
     - ``sdram_reset_req``
     - ``sdram_clk``
   * - 7
     - ``eth_rx_reset_req``
     - ``eth_rx_clk``
   * - 8
     - ``eth_tx_reset_req``
     - ``eth_tx_clk``

Requests that meet
~~~~~~~~~~~~~~~~~~

The management unit executes requests one at a time in the order received,
and the items of a request in order, so two register accesses never meet on
the register bus. They meet hardware events, the trace handshakes, the
SDRAM and domain resets. The tables give the outcome of every such meeting.
Where an outcome says that the order is free, either result can occur and a
testbench must accept both.

.. list-table:: Registers
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - two writes to one address, in one request or in two requests
     - executed in that order, and the later value stands. Each write has
       its own effect, so two writes of ``PORT_MODE`` that each change a bit
       restart the channels twice
   * - write to a register marked RW followed by a read of it in the next
       request, in any unit
     - the read returns the written value in the register's fields. The
       exceptions are ``MDIO_CMD`` written while a frame is under way (see
       below) and ``PHY_CTRL``, whose bit 0 shows the PHY reset, which
       starts only after the reply
   * - write of ``OH_ADDR`` followed by a read of ``OH_DATA`` in the next
       request
     - the read returns the byte at the new address
   * - write that clears a counter in the same cycle as its increment, in
       any unit
     - the counter holds the increment, so no event is lost. A core counter
       is cleared when the sequencer visits it for the write. An event in
       that cycle is counted after the clear, and events still pending from
       earlier cycles are cleared with the count
   * - write of one to a sticky alarm bit in the same cycle as its event,
       in any unit
     - the bit stays set
   * - read of a core counter while its hardware update is under way
     - served after the update, so a read never returns half of an event.
       The read includes every event up to the cycle before it is served
   * - read of a management counter in the same cycle as its increment
     - returns the value before the increment
   * - read of a counter, then a write that clears it
     - events counted between the two are lost. A host that needs exact
       totals reads without clearing and takes the difference of two
       readings modulo 2^32
   * - read of ``HIST_BIN_DATA`` while the ring of the bin's port advances
     - the read returns the bin whole, either as it stood before the
       interval end or as written by it, and the order is free. A read of
       ``HIST_INTERVALS`` before and after the bins tells the two apart
   * - write of ``HIST_INTERVAL`` during an interval
     - the interval under way ends at the first frame start at which its
       frame count reaches the new length, or at the next frame start if it
       has already passed it. The frame start that meets the write in one
       cycle is compared with the new length
   * - write of a limit register in the cycle of an interval end
     - the comparison of that interval uses the old or the new limit, and
       the order is free for 64 cycles after the frame start that ends the
       interval. Later intervals use the new limit
   * - slip of a channel in the cycle of a write that clears its
       ``SLIP_COUNT``
     - as for any counter, the slip is counted after the clear.
       ``LAST_SLIP`` is not cleared by the write
   * - read of any slip or history register in the first cycle after the
       core reset
     - returns its reset value. Bins, counters and accumulators read as
       zero until the unit writes them
   * - write to ``PORT_MODE``, or to a bit of ``CHAN_BMP`` of a port in
       tributary mode, that changes a bit, at any point of a frame
     - the affected channels go to down one cycle after a ``PORT_MODE``
       write takes effect and two cycles after a ``CHAN_BMP`` write, for at
       least one cycle, and acquire again in the new mode. No channel of the
       port leaves down in the cycle in which a ``PORT_MODE`` write takes
       effect.
       The overhead unit takes a new port mode at the next ODU2 frame
       start, and a tributary channel searches for its ODU1 frame again, so
       no byte of the frame in progress enters the restarted channel. A justification decision of
       the channel in the cycle in which the write takes effect can be
       taken and counted under either mapping. Other channels are untouched
   * - write to ``CHAN_BMP`` that changes bit ``4p`` of a port in 10G
       mode, at any point of a frame
     - the overhead unit takes the new mapping at the first ODU2 frame
       start at or after the cycle in which the write takes effect. The
       port's four channels go to down 4 cycles after the word with index 0
       of that frame leaves ``port_rx``, stay down for two cycles and
       acquire again in the new mapping. Frames before that frame start are
       read in the old mapping and none of their bytes enters the
       restarted channels. From that frame start on every byte and every
       justification decision of the port is read in the new mapping, and
       no client byte is lost. A later write that restores the bit before
       that frame start cancels the change, and the channels are not
       restarted. Other ports are untouched
   * - write to ``PORT_MODE`` or ``CHAN_BMP`` that leaves the value
       unchanged, or that changes only bits ``4p+1`` to ``4p+3`` of
       ``CHAN_BMP`` in 10G mode
     - no effect
   * - write of ``F_NOMINAL_2G5``, ``F_NOMINAL_10G``, ``DPLL_KP`` or
       ``DPLL_KI`` while channels run
     - every DPLL uses the new value from its next sample, with no restart.
       A channel that has never run moves its NCO to the new nominal word at
       once
   * - access on the register bus while the core is in reset
     - no acknowledge. A request presented in the first cycle after the
       reset ends is served normally
   * - register access and a core reset
     - acknowledged once, as given under Register bus
   * - write of ``MDIO_CMD`` while a frame is under way
     - ignored, and ``MDIO_CMD`` keeps its value, so the host polls
       ``MDIO_STATUS`` first. The reply still has status 0
   * - read of ``MDIO_STATUS`` while a read frame is under way
     - bit 31 is set and bits 15:0 hold a partly shifted word. Bits 15:0 are
       complete in every read that finds bit 31 clear
   * - write of ``PHY_CTRL`` with bit 0 set during a PHY reset
     - the pulse starts again at full length after the reply
   * - two writes of ``DOMAIN_RESET`` in one request, or ``DOMAIN_RESET``
       and ``PHY_CTRL`` bit 0 in one request
     - the bits are combined into one pulse
   * - write of ``DOMAIN_RESET`` followed by other items in one request
     - every item of the request is executed before the reset, which
       follows the reply
   * - request received while the reset asked for by the previous request
       is pending
     - waits in the receive buffer until the 16-cycle pulse has ended. A
       core register access in it then waits in the bridge until the core
       reset ends
   * - write of ``MAC_ADDR_HI``, ``MAC_ADDR_LO`` or ``IP_ADDR``
     - acts on frames read after the request. Its own reply leaves from the
       old address

.. list-table:: Trace
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - start while a capture runs
     - the running capture ends by the stop sequence with its buffered
       words dropped, and only then does the new capture start at word 0.
       No word or half word of the earlier capture reaches the new one
   * - second start before the first has begun its capture
     - one or two captures begin, as the first start has or has not yet
       reached the store, and the order is free. The capture that runs
       last starts at word 0 with ``TRACE_CTRL`` and ``TRACE_POST_COUNT``
       as they stood at the second start
   * - start before the SDRAM controller is initialized
     - the capture begins once it is initialized
   * - start while a trace read is served
     - the read is completed first, and the capture begins after its last
       word
   * - trace read while a capture runs or drains, while a start waits, or
       before the SDRAM is initialized
     - busy reply, and the capture is not affected
   * - start and a hardware trigger in one cycle
     - the trigger belongs to the new capture, which then writes
       ``TRACE_POST_COUNT`` words from word 0
   * - trigger after a start is written, before the store has begun that
       capture
     - the first such trigger is held in ``trace_ctrl`` with its source
       index. It goes to the store with the start if the start has not yet
       left ``core_clk``, and otherwise as soon as the start is
       acknowledged, so the new capture begins its post-trigger count at
       once
   * - ``TRACE_CMD`` trigger and a hardware trigger in one cycle, or
       several hardware triggers
     - one trigger is taken, with the lowest source index
   * - trigger while a trigger is already taken, before any start, after a
       stop or while a trace read is served
     - ignored, and a trigger already taken stands with its source
   * - start and stop in one write
     - the capture starts and stops at once, and the stop address is 0
   * - stop after a start that has not yet begun its capture
     - the capture starts and then stops. The stop address is 0 when the
       stop leaves ``core_clk`` with the start, and otherwise counts the
       words buffered before the stop arrived, and the order is free
   * - hardware trigger in the cycle of a stop write
     - the trigger is taken first, so the capture is triggered and stops
       with its buffered words written after ``TRACE_TRIG_ADDR``
   * - stop while the post-trigger words drain, or with no capture running
     - the capture stops, and no word past the post-trigger count is
       written. With no capture running the stop has no effect
   * - write to ``TRACE_CTRL`` or ``TRACE_POST_COUNT`` while running
     - the register changes and the running capture does not
   * - write to ``TRACE_CHAN_MASK`` or ``TRACE_TRIG_EN`` while running
     - acts on the running capture from the cycle after the write takes
       effect, for records and for triggers
   * - read of ``TRACE_STATUS`` in the cycle that a new snapshot arrives
     - the read and the shadow both take the earlier snapshot
   * - event for a full slot granted in the same cycle
     - the new event takes the slot and nothing is lost
   * - record lost in the cycle before a start takes effect
     - counted in ``TRACE_LOST`` without setting ``TRACE_STATUS`` bit 6
   * - trace command written during a core or SDRAM domain reset, or still
       waiting to cross when one asserts
     - discarded
   * - core reset or SDRAM domain reset during a capture, a trace read or
       a line-receive reset of the captured port
     - as given in the specification (section "Reset domains"). The
       capture ends, a trace read gets a busy reply, and a raw capture
       marks its gap

.. list-table:: Management port
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - frame received while the engine executes a request
     - waits in the receive buffer, and is dropped only if the buffer is
       full
   * - reply or ARP reply while a frame waits in the transmit queue
     - dropped and counted in ``MGMT_REPLY_DROPPED``. The request stays
       executed and kept, so its repeat gets the kept reply. A domain reset
       that the request asked for follows at once
   * - requests of two hosts, or of two sessions of one host
     - executed one at a time in the order received, and each reply goes
       to the source of its request. The kept reply is that of the last
       executed request, so a repeat of the other session's last request
       is executed again
   * - Ethernet receive reset while the engine reads a request
     - the request is abandoned with no reply and is not kept. Items that
       were executed stay executed, and the host's repeat executes the
       whole request again. Only power-on and PLL lock can do this, because
       the engine takes no frame while a reset that a request asked for is
       pending
   * - management domain reset during a register access
     - as given under Register bus

Management packets
------------------

Requests and replies are UDP datagrams on IPv4 to and from device port
4660 (0x1234), and the device answers ARP for its IP address. Only gigabit
operation is supported.

Frames at the RGMII port
~~~~~~~~~~~~~~~~~~~~~~~~

The receive MAC takes one byte per ``eth_rx_clk`` cycle, with ``RX_DV`` in
``eth_rx_ctl[0]`` and ``RX_ER`` as ``eth_rx_ctl[0]`` xor ``eth_rx_ctl[1]``.
Any number of 0x55 bytes is taken as preamble, and 0xD5 starts the frame. A
frame that starts with any other byte is ignored until ``RX_DV`` falls and
is not counted. The frame runs from the destination address to the end of
the FCS and ends when ``RX_DV`` falls.

.. list-table:: Outcome of a received frame
   :header-rows: 1

   * - Condition
     - Outcome
     - Counted in
   * - FCS wrong, or ``RX_ER`` seen during the frame
     - dropped
     - ``ETH_RX_BAD_FCS``
   * - FCS good and more than 1518 bytes
     - dropped
     - ``ETH_RX_DROPPED``
   * - FCS good and no room left in the receive buffer
     - dropped
     - ``ETH_RX_DROPPED``
   * - FCS good otherwise, shorter frames included
     - passed to the request engine
     - as below

A passed frame of at least 14 bytes whose destination is the device MAC
address or the broadcast address is counted in ``ETH_RX_GOOD``. A passed
frame that is then neither answered nor repeated is counted in
``ETH_RX_DROPPED``, so a frame can be counted in both. That is every frame
for another MAC address, every type other than ARP and IPv4, ARP other than
a request for the device IP address, and every IPv4 frame that fails one of
these checks:

* version 4 with a 20-byte header (first byte 0x45) and no fragment (MF
  clear, offset 0),
* header checksum correct, protocol 17, destination the device IP address,
* UDP destination port 4660, UDP length at least 18, IPv4 total length at
  least the UDP length plus 20 and within the frame,
* request payload long enough for its count (see below).

The UDP checksum of a request is not checked.

Every frame is sent as seven 0x55 bytes, 0xD5, the frame, zero padding to
60 bytes, the FCS and at least 12 idle bytes, one byte per ``eth_tx_clk``
cycle, with ``eth_tx_ctl`` at 11 while the frame is sent and 00 otherwise.
``TX_ER`` is never asserted.

.. list-table:: Reply frame fields
   :header-rows: 1

   * - Field
     - Value
   * - Ethernet destination
     - source address of the request (ARP: sender hardware address)
   * - Ethernet source
     - the device MAC address in force when the request was read
   * - IPv4 header
     - header length 20, TOS 0, identification 0, DF set, TTL 64,
       protocol 17, header checksum generated
   * - IPv4 addresses
     - source the device IP address in force when the request was read,
       destination the source of the request
   * - UDP
     - source port 4660, destination port the request source port,
       checksum 0
   * - ARP reply
     - operation 2, sender the device, target the requester

Requests and replies
~~~~~~~~~~~~~~~~~~~~

The table gives the UDP payload. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 4
     - session
     - drawn at random by the host at each start, never 0
   * - 4
     - 2
     - sequence
     - incremented by the host for each new request
   * - 6
     - 1
     - opcode
     - 1 register read, 2 register write, 3 trace read, 4 trace status.
       A reply sets bit 7.
   * - 7
     - 1
     - status
     - ignored in requests. In replies 0 done, 1 busy, 2 bad request
   * - 8
     - 2
     - count
     - number of registers (1 to 64) or trace words (1 to 256). Ignored in
       a trace status request. In a reply, the number of items it carries
   * - 10
     - 4 or 8 per item
     - items
     - read: addresses. Write: address and data pairs. Trace read: a
       start word address, of which bits 23:0 are used. Replies carry the
       data read.

A request is checked in this order:

#. If the kept reply is valid and its session and sequence equal those of
   the request, the kept reply is sent again, ``MGMT_REPEATS`` counts, and
   nothing is executed.
#. An opcode other than 1 to 4, a register count outside 1 to 64
   (opcodes 1 and 2), or a trace count outside 1 to 256 (opcode 3) gives a
   reply with status 2 and no items. This reply is kept like any other.
#. A payload shorter than the request needs (10 bytes, plus 4 per read
   address, 8 per write pair, 4 for the trace start address) drops the
   frame, which is counted in ``ETH_RX_DROPPED``. Nothing is executed and
   nothing is kept.
#. Otherwise the request is executed and its reply is kept.

Bytes beyond the last item are ignored.

.. list-table:: Replies
   :header-rows: 1

   * - Request
     - Status
     - Count and items of the reply
   * - 1 register read
     - 0
     - the request count, one data word per address
   * - 2 register write
     - 0
     - 0, no items
   * - 3 trace read
     - 0
     - the request count, the words from the start address on
   * - 3 trace read, refused, or with the SDRAM domain in reset
     - 1
     - 0, no items
   * - 4 trace status
     - 0
     - 4, the words read at 0x410, 0x414, 0x418 and 0x41C
   * - bad request
     - 2
     - 0, no items

A reply copies the session and sequence of its request, and its opcode is
the request opcode with bit 7 set. The rules for repeats, the kept reply
and domain resets are given in the specification (section "Host
protocol"). A host that gets no matching reply within 10 ms sends the same
request again.

Trace records
-------------

In event mode the trace unit writes one 128-bit record (four SDRAM words,
lowest word first) per event of a channel set in ``TRACE_CHAN_MASK``.

.. list-table:: Events that give a record
   :header-rows: 1

   * - Event
     - Kind
   * - ``odtu_event`` (ODTU12 or OPU2 level) or ``opu_event`` (OPU1 level)
     - 1
   * - ODU2 frame start of the channel's port, in every channel state
     - 2
   * - change of the channel state
     - 3

The ODU2 frame count of a port counts its frames since the core reset and
does not change while the port has no frame, for example after a clock
loss. A frame start is a cycle in which that count differs from its value
in the cycle before. At each frame start every masked channel of the port
gives a kind-2 record, so prefill and holdover are traced as well as run.
The record holds the channel state, DPLL lock, holdover flag, elastic FIFO
fill and frequency word of that cycle and the new frame count. A port
without frames gives no kind-2 records, and the kind-3 records mark its
channels' way down and back.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - kind: 1 justification event, 2 fill and DPLL state, 3 channel
       state change
   * - 0
     - 27:24
     - channel
   * - 0
     - 23:0
     - ODU2 frame count of the port, modulo 2^24
   * - 1
     - 31:0
     - kind 1: level (bit 31, 0 for ODTU12 or OPU2, 1 for OPU1), voted code
       (25:24), action (21:20, 0 none, 1 negative, 2 positive, 3 double
       positive), disagreeing copies (17:16), invalid (12), MFAS (7:0).
       Kind 2: state (29:28), locked (27), holdover (26),
       fill (11:0). Kind 3: old state (5:4), new state (1:0)
   * - 2
     - 31:0
     - kind 2: DPLL frequency word ``f``. Otherwise zero
   * - 3
     - 31:0
     - ``core_clk`` cycle count, modulo 2^32

In raw mode the trace unit writes the 16 bits that the four lanes of the
selected port deliver in each line-receive cycle, lane 0 in the high
nibble, two cycles to a 32-bit word with the earlier cycle in bits 31:16.
Each nibble holds the lane's four bits with the earliest in bit 3. That is
1.6 Gb/s, which fills the 512 Mbit SDRAM in 0.336 s.
