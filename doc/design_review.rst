Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through the rates, buffer depths, clock
crossings, resources and pins. A second review of the plan added DR9 to
DR13. A third review covered the plan of the trace, SDRAM and management
units and added DR14 to DR25. The frame-slip and justification-history
change that followed release 1.0 was reviewed in the same way and added
DR26 to DR30. Every finding up to DR30 held for the plan as first written.
DR31 to DR33 are faults that were found later in the RTL itself. The tests
named are in the testbench reference and the unit test records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Four line ports each made a 100 MHz clock with CLKDIVF for IDDRX2F,
       but the left side has only two edge clock dividers, so ports 2 and 3
       could not be captured.
     - serious
     - Each port is captured by IDDRX1F on its own 200 MHz forwarded clock.
       The line-receive domain uses the divider wrapper, whose FPGA view is
       a half-rate enable, so its logic closes at 200 MHz.
     - full place and route with all 16 line lanes on IDDRX1F, line clocks
       timed at 200 MHz
   * - DR2
     - The clock monitor toggle ran in the line-receive domain, so the reset
       that clock loss asserts froze it and the port never recovered.
     - serious
     - A free-running counter on each forwarded clock, reset only at power-on.
     - ``clock_stop_restart``
   * - DR3
     - A toggle at the line-receive rate aliases against the 50 MHz core and
       changed only every 250 us at 40 ppm apart, so healthy ports were
       declared lost.
     - serious
     - The core samples a counter bit whose every level lasts four core
       cycles.
     - ``clock_offsets_no_false_loss``
   * - DR4
     - CBR10G fixed stuff columns were taken as client data, 4220 ppm too
       fast, and the elastic FIFO overflowed in about 25 ms.
     - serious
     - Columns 1905 to 1920 are dropped in the 10G compaction and the model.
     - ``tenG_amp_plus20``, ``tenG_amp_minus20``
   * - DR5
     - Deskew buffers and bridges read as soon as data was present sat near
       empty, far from center.
     - serious
     - Every streaming FIFO starts reading at half depth and reads only
       while above half. Lane skew is limited to under 128 blocks.
     - fill assertions in every top-level test
   * - DR6
     - One MFAS bit error moved an ODTU12 justification to the wrong slot
       and two clients slipped a byte.
     - moderate
     - The slot comes from a multiframe counter that flywheels through a
       single MFAS error.
     - ``mfas_errors_dense``
   * - DR7
     - A register write that resets the core was never answered, and a
       repeated capture command re-armed a finished capture.
     - moderate
     - Requests carry a sequence number and a session identifier, repeats
       get the kept reply, and domain reset bits sit in the management
       domain with the reply sent before the reset.
     - Murphi model of the management protocol (``make model``),
       ``mgmt-test`` cases ``lost_reply`` and ``domain_reset_bits``,
       top-level ``mgmt_lost_reply``, ``capture_repeat`` and
       ``domain_resets_all``
   * - DR8
     - Fills, DPLL words and idle positions depend on where crossings
       resolve, so a model compared on them fails on correct RTL.
     - moderate
     - The model is bit-exact on payload, decisions, stuff counts and the
       DPLL arithmetic for a given fill sequence. Fills are checked against
       bounds.
     - top-level comparisons, ``chan_buffer`` unit DPLL test
   * - DR9
     - ODTU12 was given one PJO and the OPU1 table, so a legal +2
       justification passed a stuff byte as ODU1 data and corrupted the
       client.
     - serious
     - The engine has an ODTU12 mode with PJO1, PJO2 and the -1/0/+1/+2
       table. The model's mapper sends double stuffs.
     - ``dense_trib_amp``, ``jc_engine`` unit test
   * - DR10
     - Lane bridges kept old words across a mode change, so a 10G client
       could start one word skewed, and after clock loss stale client data
       was sent.
     - serious
     - Entering down flushes the byte packers and both sides of the
       bridges. A mode or mapping change takes the channels through down,
       and the four lanes of a 10G port restart together.
     - ``mode_change_running``, ``bmp_change_running``,
       ``clock_stop_restart``
   * - DR11
     - A line-receive reset or lost lane lock with the clock still running
       emptied the elastic FIFOs, because only clock loss started fill and
       holdover.
     - serious
     - A channel is up only while its clock, reset, lane lock, alignment,
       ODU2 frame, multiframe and ODU1 frame are all good. Otherwise it is
       in down with the DPLL in holdover, and it prefills before reading.
     - ``rx_reset_running``, ``rx_reset_port0``, ``lane_lock_loss``
   * - DR12
     - Output gearboxes released from reset over general routing could
       start on different edge clock cycles, putting 10G lanes two bits
       apart.
     - serious
     - Every transmit reset stops the edge clock, resets the divider and
       gearboxes, and restarts the clock before the ``tx_clk`` reset ends,
       run from ``core_clk``.
     - ``tb_rst_ctrl`` unit test, ``tx_reset_running``, FPGA top level
       (the stop, reset and restart are wired to ECLKSYNCB, CLKDIVF and
       every ODDRX2F)
   * - DR13
     - A restarted host reusing sequence number 0 got the old reply and its
       write was silently skipped.
     - moderate
     - Each request carries a session identifier drawn at host start, and
       only a request matching both session and sequence is a repeat.
     - Murphi model of the management protocol, whose variant without the
       session identifier fails, ``mgmt-test`` cases
       ``host_restart_same_sequence`` and ``second_host``, top-level
       ``host_restart_same_sequence`` and ``second_host_sequence``
   * - DR14
     - A write of 1 to ``PHY_CTRL`` held the PHY in reset for good, so no
       later request could reach the device to release it.
     - serious
     - A ``PHY_CTRL`` write with bit 0 set starts a PHY reset pulse of
       10 ms after its reply has left, and the pulse ends by itself.
     - ``mgmt-test`` case ``mgmt_registers`` (reply, then one pulse of the
       full length, then a read)
   * - DR15
     - Replies took the destination MAC address of their request as
       source, so an ARP reply to a broadcast request left from the
       broadcast address.
     - serious
     - Every reply leaves from the device MAC address in force when its
       request was read.
     - ``mgmt-test`` cases ``arp`` and ``mgmt_registers`` with the address
       check of every frame that the host model receives, top-level
       ``mgmt_arp``
   * - DR16
     - Two state changes of one channel in consecutive cycles, as when a
       FIFO alarm takes it from run to down and on to prefill, found its
       one slot full and the second record was lost.
     - serious
     - The state-change slot of each channel holds two events.
     - ``trace-smoke`` check ``change_slot_two_deep``
   * - DR17
     - A request of a second host session replaces the kept reply, so a
       repeat of the first session's last request is executed again.
     - moderate
     - None in the design. One host session is supported at a time,
       because a single reply is kept.
     - ``mgmt-test`` case ``second_host``, top-level
       ``second_host_sequence``
   * - DR18
     - A start while a capture runs could have torn a record, with words
       or a half word of the old capture written into the new one.
     - moderate
     - None needed, because a start already ends the running capture by
       the stop sequence with its buffered words dropped. The rule is now
       stated and checked.
     - ``trace-smoke`` checks ``restart_running``,
       ``restart_whole_records`` and ``restart_raw_whole_words``
   * - DR19
     - A trigger just after a start, before the store had begun the
       capture, could have been lost.
     - moderate
     - None needed, because ``trace_ctrl`` already holds such a trigger and
       sends it with the start. The rule is now stated and checked.
     - ``trace-smoke`` check ``early_trigger_kept``
   * - DR20
     - A reset of the ``sdram_clk`` domain alone ran the whole power-up
       sequence again, so the SDRAM contents and the trace addresses were
       lost, and a reset asserting between clock edges could put a torn
       command on the pins.
     - moderate
     - After a domain reset the controller restarts without the power-up
       wait, the pin registers load command inhibit on the first edge of a
       reset, and the capture record is reset by power-on alone.
     - ``sdram-test`` checks ``warm_restart`` and ``reset_sync``,
       ``trace-smoke`` checks ``sdram_reset_keeps_record`` and
       ``sdram_reset_read``, top-level ``sdram_reset_capture``
   * - DR21
     - A line-receive reset of the captured port emptied its raw FIFO,
       and the raw capture ran on with a break that nothing marked.
     - moderate
     - ``TRACE_STATUS`` bit 7 marks a gap, and ``TRACE_GAP_ADDR`` gives the
       address after the first one.
     - ``trace-smoke`` checks ``own_port_gap`` and ``other_port_no_gap``,
       ``trace-test`` check ``reset_rx_own``
   * - DR22
     - A host that reads a counter and then clears it by a write loses the
       events counted between the two requests.
     - moderate
     - None in the design. The rule is stated, and hosts take differences
       of successive reads.
     - not covered yet
   * - DR23
     - The trace status words were read one after another through the
       bridge, so ``TRACE_STATUS`` and the addresses could describe
       different moments.
     - minor
     - A read of ``TRACE_STATUS`` copies the addresses and the word count
       of the same snapshot into a shadow that the following reads return.
     - ``trace-smoke`` checks ``status_snapshot`` and
       ``status_snapshot_renewed``
   * - DR24
     - The receive buffer budget undercounted the register handshake of
       the slowest request, 64 reads of the trace unit, whose acknowledge
       was bounded only at 8 ``core_clk`` cycles.
     - minor
     - ``trace_ctrl`` acknowledges two cycles after it takes a request, so
       64 accesses to ``core_regs`` are the slowest request, and the budget
       counts the whole handshake, about 290 ns per access.
     - not covered yet
   * - DR25
     - Fill and DPLL records were written only in run, at the DPLL
       samples, so prefill and holdover were not traced and the records
       did not follow the frames.
     - moderate
     - One record per masked channel at every ODU2 frame start of its
       port, in every channel state.
     - ``trace-smoke`` check ``fill_per_frame``, ``trace-test`` with
       ``--kind2=frame``, top-level ``trace_events_dense``
   * - DR26
     - In tributary mode five errored ODU2 FAS, or two MFAS errors in a row,
       made the overhead unit withhold about three frames of slot bytes.
       Every ODU1 framer of the port then regained frame 3,872 bytes away
       from its prediction and counted a false slip.
     - serious
     - The ODU1 references of a port are dropped whenever the overhead unit
       stops passing slot bytes. The ODU2 framer keeps a reference of its
       own, and an ODU2 slip is counted on the channels that it carries.
     - top-level ``slip_odu2`` (an ODU2 frame loss and a double MFAS error
       in tributary mode with the slip counters unchanged, then a true ODU2
       slip counted on all four channels)
   * - DR27
     - One pair of limits served both levels. Over 10,000 frames with the
       ODU2 at +20 ppm and the ODU1 at -20 ppm the ODTU12 net is +2,195
       bytes and the OPU1 net at most ±1,517, so limits that passed a
       healthy ODTU12 level hid OPU1 offsets up to 57.7 ppm, and narrower
       ones fired on a healthy channel. A window without zero fired on every
       level that carries no justification.
     - serious
     - Each level has its own signed low and high limits, and only the
       levels that carry justification in the channel's mode are compared.
       The specification gives the range of each level for ±20 ppm.
     - top-level ``hist_limits`` (limits from the specification's ranges
       at the ±20 ppm corners with no trigger, a client offset outside them
       that fires source 7 within the stated lag, and windows without zero
       at the levels a mode does not compare with no trigger)
   * - DR28
     - The 512 bins of 33 bits filled the one 512 x 36 block RAM of the
       history, leaving no room for 64 accumulators and 16 slip counters.
       In the counter RAM instead, 152 scan slots and one host slot in four
       gave a visit bound of 203 cycles, so events had to be 102 cycles
       apart, as long as a whole frame of 64 payload columns, and
       ``COUNTER_OVERRUN`` would count on clean traffic.
     - serious
     - ``chan_history`` has a second block RAM for the accumulators and
       slip counters, with its own sequencer and three fixed host slots in
       12 cycles, and visits each accumulator every 48 cycles. The counter
       scan of ``core_regs`` is unchanged, and the specification derives
       the spacing rule of every counter.
     - every short-frame top-level case, with ``COUNTER_OVERRUN`` and
       ``HIST_OVERRUN`` read as zero at its end (``hist_corners_dense``
       with dense justification among them), and the spacing checks of the
       ``chan_history`` unit testbench
   * - DR29
     - A bin takes two reads. At an interval of one frame of 64 payload
       columns the ring advances every 2 us, while a request of 16 reads
       takes about 4.6 us, so two bins changed during one request and the
       host could not tell which was newest.
     - minor
     - A read of ``HIST_BIN_DATA`` copies the whole bin into a shadow, and
       ``HIST_INTERVALS`` gives the bin index of each port.
     - top-level ``hist_ring_advance`` (bins read while the ring advances
       at an interval of one frame, every bin whole against the model)
   * - DR30
     - A slip is found 5 to 7 ODU1 frames after its cause, up to 137,000
       raw words, and an interval trigger up to 6.4 s after its cause. With
       a post-trigger count of 2^24 - 4,096 the raw data of the wrong
       decision had already been overwritten.
     - minor
     - The specification gives the lag of each source and the largest
       post-trigger count that keeps the cause in a raw capture.
     - top-level ``slip_raw_capture`` (a raw capture triggered by a slip,
       with the blocks of the corrupted JC copies found in the captured
       words)
   * - DR31
     - In the silicon view ``line_phase`` was the divider enable, which is
       tied high there, so it was high at every edge of ``line_clk``. A
       line source that follows the interface changed its nibble every
       cycle while the core took every second one, and no lane locked.
     - serious
     - ``clk_div2`` gives its phase register as an output of its own, and
       ``line_phase`` follows it in both views. The interface reference
       gives the edge at which each view takes a nibble.
     - top-level ``line_phase_source`` (silicon and FPGA view, a line
       source that presents nibbles as ``line_phase`` says and a check that
       ``line_phase`` alternates at half rate)
   * - DR32
     - A core reset during an event capture emptied the event FIFO while
       the trace store still owed words to an issued write command. The
       owed words were written as zero and counted in ``TRACE_WRITTEN``,
       and read back as records of kind 0.
     - serious
     - Emptied owed words are written with DQM high, and the stop address
       and written count go back to the end of the last whole record.
     - top-level ``trace_core_reset`` and ``full_trace_core_reset`` (a core
       reset at a random point of an event capture, every word below
       ``TRACE_STOP_ADDR`` a record of kind 1 to 3 and ``TRACE_WRITTEN``
       equal to the stop address) and ``trace_core_reset_masked`` (a core
       reset inside a write command, its emptied words written with DQM
       high)
   * - DR33
     - A reset of one domain was used as data by registers of another
       domain, or by registers that it did not clear, without a
       synchronizer. A line-receive reset dropped the raw capture's
       ``active`` flag at any point of an ``sdram_clk`` cycle, and the SDRAM
       reset request cleared the store's registers while the capture record
       took data from them. Either could miss the gap of a raw capture or
       tear ``TRACE_STOP_ADDR`` and ``TRACE_WRITTEN``, and only the spread of
       routed delays decides it, so a zero-delay simulation cannot show it.
     - serious
     - Each side of a crossing takes the other side's reset through
       ``reset_join`` at an edge of its own clock. The SDRAM and management
       resets pass two stages on their own clocks, and the raw ``active``
       flag is cleared from the ``sdram_clk`` side only.
     - reset crossing check (``make resets-check``), which fails on three
       broken copies of the RTL
