Testbench reference
===================

The top-level testbench is a C++ harness around the core top level
``otn_core``, compiled by Verilator, that checks the core against the
bit-exact model (``libotnmodel``) and against bounds where the model cannot
be exact. It wraps ``otn_core`` and not the prototype top level because the
prototype adds only vendor I/O cells, edge clocks, the divider and PLLs, for
which the project has no behavioral models. The core ports are the logic
side of those cells, so the harness plays their part directly. It builds
each line window from two bits per 200 MHz edge as the pair of IDDRX1F
outputs does, or with the phase source four bits at a time where
``line_phase`` asks for them, reads the client nibbles that the ODDRX2F gearboxes would
send, and stops ``tx_clk`` while ``tx_eclk_stop`` is high. On the
management port it plays the PHY and the host, one RGMII byte per
``eth_rx_clk`` and ``eth_tx_clk`` cycle, and on the SDRAM port the SDRAM
behind its I/O registers, once per ``sdram_clk`` cycle. Every register
access of a case is a management request. Every case runs in both views of
the wrappers, the silicon view and ``FPGA_VIEW``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_main.cpp``
     - clocks and event loop, register requests, case steps, final checks and
       the summary line
   * - ``tb/tb_case.cpp``
     - case file parser
   * - ``tb/tb_client.cpp``
     - client lane decoding, payload comparison, marker and lane checks
   * - ``tb/tb_events.cpp``
     - comparison of justification decisions
   * - ``tb/tb_history.cpp``
     - comparison of the history bins, ``HIST_INTERVALS`` and the limit
       triggers of ``chan_history`` with the model's decisions
   * - ``tb/tb_history.sv``
     - probes on the frame starts of ``port_align`` and on the frame marks
       and limit triggers of ``chan_history``
   * - ``tb/tb_stall.h``
     - idle runs inserted on line lanes
   * - ``tb/tb_trace.cpp``
     - comparison of unloaded event records and raw images
   * - ``tb/tb_slip.cpp``
     - frame slips against the model, the slip registers and the lag of
       trigger source 6
   * - ``tb/eth_host.cpp``
     - PHY and host on RGMII: requests, repeats, ARP, MDIO, fault injection
   * - ``tb/sdram_model.cpp``
     - 512 Mbit x32 SDR SDRAM with its timing checks and a back door
   * - ``tb/tb_checks.sv``
     - checkers bound to unit ports (``chan_buffer``, ``port_rx``,
       ``port_tx``, ``cdc_fifo``, ``lane_tx``, ``eth_tx``,
       ``mgmt_engine``, ``rst_ctrl``, ``mgmt_top``, ``trace_top``,
       ``jc_engine``)
   * - ``tb/tb_slip.sv``
     - probes bound to ``port_rx`` and ``chan_demap`` (regain of frame),
       ``chan_history`` (ODU1 and ODU2 slip ports and slip triggers) and
       ``trace_ctrl`` (trigger command)
   * - ``tb/tb_limits.cpp``
     - core register names for the ``expect_register`` step
   * - ``tb/tb_row_miss.cpp``
     - row misses in the SDRAM commands, by read and write path
   * - ``tb/tb_mdio.cpp``
     - clause 22 PHY on the MDIO pins of ``otn_core``, with its frame and
       timing checks
   * - ``tb/tb_public.vlt``
     - Verilator control file that makes the elastic FIFO memories and
       their read pointer and count public, for the stored-bit error of
       ``parity_error``

The checkers connect only to unit ports, so internal renames do not break
them. They report through DPI calls into the harness.

Each line port runs its own model ``LinePort``, which maps the clients,
builds the ODU2 frames, spreads them over four lanes and scrambles them.
Every clock has its own offset, drift and a random phase, and edges are
scheduled in femtoseconds, so no two clocks keep a fixed relation. The
clocks are the four line clocks (200 MHz), ``core_clk`` (50 MHz),
``tx_clk`` and ``sdram_clk`` (100 MHz), and ``eth_rx_clk`` and
``eth_tx_clk`` (125 MHz). The harness holds ``por_n`` low for the first
microsecond. Once the PHY reset is released and both Ethernet domains are
out of reset, and after every core reset, it writes ``PORT_MODE``,
``CHAN_BMP``, both nominal NCO words for the frame size, and the DPLL
gains, and reads them back. The PHY reset after power-on is cut to 1250
``eth_tx_clk`` cycles (``PHY_RESET_CYCLES``) in simulation. Simulation
uses ``--x-initial unique`` with a random reset value, and
``--x-initial-edge`` so that a reset held from time zero acts as it would
in a four-state simulator.

Register accesses are queued and sent as one request per run of reads or
of writes, up to 64 registers. A probe on the core side of the register
bridge in ``mgmt_top`` sees every access that reaches the core, and each
must be the next one that a request asked for, with the same address and
data. Its completion runs in the cycle after the core's acknowledge, with
the cycles of the request and the acknowledge, as the counter and mapping
checks need. Accesses from 0x500 up are answered in the management unit
and complete with the reply.

Comparisons
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Comparison
   * - client payload
     - Data blocks of each client lane are decoded, descrambled and
       compared byte for byte with the client stream that the model
       recovers. Idle, fill and marker blocks are removed. The four lanes
       of a 10G port are interleaved into one stream first. The received
       stream is placed in the model's stream by a 16-byte window, widened
       to 64 bytes while the place is ambiguous, and then every byte must
       follow in order.
   * - decisions
     - Every event on ``odtu_event`` and ``opu_event`` is compared with the
       model's decision for the same frame: code, action, disagreement
       count, invalid flag and MFAS. Two compared decisions that are
       neighbours in the model's list of one engine form a pair, and the
       pairs are counted by action. For ODTU12 these are the decisions of
       consecutive multiframes of one slot.
   * - stuff counters
     - At the end the eight justification counters of every channel are
       read and compared with the sum of the decisions seen at the event
       ports since the counter was cleared. A decision that falls between
       the request and the acknowledge of the clear or the read may count
       either way.
   * - DPLL
     - Every frequency word after a fill sample is compared with
       ``otn::Dpll`` fed with the same fill. In a case that writes
       ``F_NOMINAL_2G5`` or ``F_NOMINAL_10G`` with a step, the model takes
       the parameters that ``chan_buffer`` receives, which must equal the
       written registers, at every later sample and entry to run. A sample
       within 8 core cycles of a write may use the old or the new value. The lock output of
       ``chan_buffer`` (``CHAN_STATUS`` bit 3) is compared with the model's
       lock after every sample of a channel that is still in run. Only
       channel ``4p`` of a 10G port has a model, so the lock and frequency
       word of channels ``4p+1`` to ``4p+3`` are not compared.
   * - channel flags
     - In every cycle the holdover flag (``CHAN_STATUS`` bit 4) must be set
       exactly when the channel is not in run, and the lock flag must be
       clear outside run.
   * - register bridge
     - At the core side of the bridge every access is acknowledged within
       256 cycles, for one cycle, and never in reset. ``reg_valid`` and the
       request are held until the acknowledge and dropped in the cycle
       after it. No access appears that no request asked for, so a request
       executed twice fails. A read reply must carry the data that the core
       returned.
   * - management requests
     - Every reply is received without a repeat, except where a case loses
       one on purpose, and passes the host's checks of FCS, IP checksum,
       session, sequence, opcode and item count.
   * - domain resets
     - A ``reset`` step writes the domain's bit of ``DOMAIN_RESET``. The
       last byte of the reply must leave the core before the reset
       asserts, and the domain must be reset exactly once. A ``SCRATCH``
       write and read follow, and after a line-receive reset a read of the
       port's ``PORT_STATUS``, which must show the clock present and no
       lane lock, alignment or frame. For the core, line-receive and
       transmit domains these requests are sent back to back behind the
       reset write, so the device takes them after the pulse. The bridge
       must present the request held over a core reset at most one core
       cycle after the first cycle in which the core is out of reset. For
       the SDRAM and Ethernet domains the host waits for the reply and
       holds its next frame, which starts in the first ``eth_rx_clk``
       cycle after the reset ends. After an SDRAM reset that frame is a
       trace read of the kept capture (see below), and after an Ethernet
       reset a trace status request follows the register accesses.
   * - trace after an SDRAM reset
     - The first trace read may be refused as busy or served with the 16
       words from word 0, which must equal the SDRAM contents and the line
       data. The trace status must then show the capture stopped, the
       SDRAM ready and the word count of the kept capture, and the words
       that reached the SDRAM are read back and compared with the SDRAM
       and the line data.
   * - event trace cut by a core reset
     - ``trace_check core_reset`` reads the trace status after a core reset
       that came while an event capture ran. The capture must be stopped
       with the SDRAM ready, without a trigger, wrap, overflow or gap, with
       ``TRACE_STOP_ADDR`` on a record boundary and ``TRACE_WRITTEN`` equal
       to it, and the SDRAM must have received that many words since the
       start command, or up to three more, the first words of a record that
       the reset cut. Every word below the stop address is read over the
       management port and must equal the SDRAM. From word 0 the words must
       be whole records of kind 1 to 3 of masked channels, each carrying an
       ODU2 frame count that its port held between the start command and the
       reset, and they are compared with the harness's records as for
       ``trace_check events``. The store writes the records in the order
       that the arbiter sends them, so the reset can take only the last
       ones sent. A record that the harness saw at least 256 cycles after
       the start command and more than 256 cycles before the newest record
       written must therefore be in the trace. A kind may be missing
       altogether, and ``TRACE_LOST`` is not compared, because the reset
       clears it. The SDRAM model counts the write beats with every byte
       masked, which the total ``masked_words`` gives.
   * - SDRAM
     - The SDRAM model checks every command against the timing of a 512
       Mbit x32 SDR device (IS42S32160F, grade -7) at 100 MHz, including
       the power-up sequence and the refresh interval, and every error
       fails the case.
   * - event trace
     - ``trace_check events`` unloads the records written since the start
       command and compares them with the decisions at the event ports,
       the fill and DPLL state of each channel and the channel state
       changes that the harness saw in the same run, record by record and
       in order for each kind. The fill and DPLL records may be taken at
       every DPLL sample (from the ``chan_buffer`` ports) or at every ODU2
       frame start of the channel's port (from a probe on the inputs of
       ``trace_top``), and the first record decides which. Their frequency
       word is the one that the DPLL comparison has checked against the
       model. Each kind is placed once, at the offset of a kind already
       placed where it can be, and the unit's cycle count must then keep
       that offset from the harness's. The records of a kind must follow the
       harness's list in order, and a record that the trace leaves out
       counts as missing. ``TRACE_LOST``, which the start clears, must lie
       between the records missing that are older than 256 cycles at the
       stop command and all those missing up to 64 cycles after it, and
       ``TRACE_STATUS`` bit 6 must be set exactly when ``TRACE_LOST`` is not
       zero. Taken in the order of their cycle counts, the records of a port
       never show its ODU2 frame count going back
   * - raw capture
     - ``trace_check raw`` reads the whole image back from the SDRAM model,
       oldest word first, and finds it in the line data that the harness
       drove on the captured port. Every word must equal two line-receive
       cycles of that port with the earlier in bits 31:16. The trigger
       word must lie within the bound that the interface reference gives
       for a ``TRACE_CMD`` trigger, from the line position two core cycles
       before the cycle after the command's acknowledge. The stop must follow it by ``TRACE_POST_COUNT``
       words, and the capture FIFO must not overflow. A capture with the
       wrap bit set must have ``TRACE_WRITTEN`` at least the buffer size
       and equal to the stop address modulo that size, and one without it
       must have ``TRACE_WRITTEN`` equal to the stop address. Regions at
       the start, the trigger, the wrap and the end are also read over the
       management port and must equal the SDRAM contents. The region at
       the wrap is read from 384 words before the buffer end, so one read
       crosses the end and continues at word 0.
   * - status and alarms
     - At the end ``FIFO_ALARM``, ``COUNTER_OVERRUN`` and ``HIST_OVERRUN``
       must be zero.
       ``CHAN_STATUS`` bit 3 and ``CHAN_FREQ`` of every channel with a
       model must equal the model's lock and frequency word. A sample that
       lands within 8 core cycles before the read, or during it, lets the
       read show either the old or the new value. ``PORT_ALARM``,
       ``CHAN_ALARM``, ``FAS_ERRORS`` and ``ALIGN_LOSSES`` may show only
       what the case did to a port or channel since the last acquisition.
       Every port in use must be in frame, and every channel in run outside
       holdover with its fill within 512 words of center.
   * - frame slips
     - Every slip at the ``slip_valid`` and ``slip_value`` inputs of
       ``chan_history`` must be the next slip that the model found on that
       channel, with the same value and level, and must give its
       ``slip_trigger`` pulse within 2 cycles. At the end every slip that
       the model found must have been seen. ``SLIP_COUNT`` must hold the
       slips seen since its last clear or core reset, and ``LAST_SLIP`` the
       value of the last one, or 0. A slip within 96 cycles of a read or a
       clear may count either way. ``HIST_OVERRUN`` must read zero
   * - trigger source 6
     - A trigger command of source 6 at the ``trace_ctrl`` ports must follow
       a slip of a channel in ``TRACE_CHAN_MASK``, and must leave at most 6
       cycles after the regain of frame of the framer that found it (the
       rise of ``in_frame`` of ``port_rx`` or ``odu1_in_frame`` of
       ``chan_demap``). ``trace_ctrl`` sends a command two cycles after it
       takes a trigger, so the source is taken at most 4 cycles after the
       regain
   * - channel state
     - After a ``set_mode`` or ``set_bmp`` step no channel in run that the
       write does not affect may enter down until a later step disturbs its
       port. Every affected channel must have entered down by the end of
       the case.
   * - clock presence
     - No clock may be declared lost while it runs.
   * - line phase
     - With ``line_source phase``, ``line_phase[p]`` is sampled just before
       every rising edge of ``line_clk[p]`` from the power-on release. From
       the fifth edge on it must differ from the sample before, so it
       alternates at half rate. The first repeat of each port fails the
       case, and at the end every running port must have been sampled at
       1,004 edges or more without a repeat
   * - raw capture start
     - The first word of a raw image that did not wrap must come from a
       line edge at or after the acknowledge of its start command, so no
       word of an earlier capture can lead it.
   * - raw capture with gaps
     - ``trace_check gaps`` reads ``TRACE_STATUS``, the shadow addresses,
       ``TRACE_GAP_ADDR`` and ``SDRAM_STATUS`` in one request. The capture
       must be stopped, not wrapped and without overflow, with the gap bit
       set, ``TRACE_WRITTEN`` equal to the stop address and the SDRAM
       ready. The image from word 0 is split into runs of line data, each
       later in the line than the one before and separated by at most 256
       zero words. There must be one break for each line-receive reset of
       the captured port during the capture, and the first run must end at
       ``TRACE_GAP_ADDR``. Each run must end before its reset asserted, and
       the next must begin within 16 line samples (8 line-receive cycles,
       the restart of the raw FIFO) after the reset ended. Zero words
       between the line data of a run fail the check. The words around the
       first gap are also read over the management port.
   * - port alignment
     - ``expect_port`` reads ``PORT_STATUS`` and ``ALIGN_LOSSES`` of every
       port that it checks, then ``PORT_ALARM``, ``CHAN_ALARM`` and
       ``FIFO_ALARM``. A listed port must show its clock present, no
       line-receive reset, all four lanes locked, the alignment that the
       step names and the given number of losses since the last clear.
       After a loss its ``PORT_ALARM`` must show alignment lost and every
       channel of the port an entry to down, and the errored FAS and frame
       lost bits may be set. Every other running port that no step has
       disturbed since the last clear must be aligned, in frame and, in
       tributary mode, multiframe locked, with no loss, no alarm bit and no
       channel entry to down. ``FIFO_ALARM`` must read zero
   * - MDIO
     - The PHY model takes every frame on the MDIO pins and checks it
       against the ``MDIO_CMD`` writes that the case made, as given under
       MDIO below. At the end every accepted command must have given
       exactly one frame, so a case without MDIO accesses sees no frame.
   * - PHY reset
     - At the end the PHY reset must have been asserted only for the
       ``PHY_CTRL`` writes of the case, after the one that follows
       power-on.
   * - parity
     - At the end ``PARITY_ALARM`` must hold exactly the channels of the
       ``parity_error`` steps since the last ``mgmt parity`` check and core
       reset, and ``PARITY_ERRORS`` their number of flipped words. In every
       other case both read zero.

A reset of ``sdram_clk`` alone keeps the trace. ``sdram_ctrl`` sets its
pins to command inhibit on the first edge of the reset, and after any reset
but the power-on one it skips the power-up wait and sends PRECHARGE ALL,
the refreshes and LOAD MODE REGISTER at once, with ``ready`` rising 61
cycles after the reset ends. ``trace_store`` resets its capture record (the
stop, trigger and gap addresses, the word count and the flags) only at
power-on. A running capture ends at the reset, and its ``TRACE_WRITTEN``
counts every word commanded, so it can exceed the words that reached the
SDRAM by one command of up to 256 words. The harness checks the following
after every ``reset sdram`` step.

* The held trace read reaches the store about 129 ``sdram_clk`` cycles
  after the reset ends, and the SDRAM model sees the mode register loaded
  after 64, so in the CI cases it is served. A busy reply is accepted only
  if the read reached the store no later than 2 cycles after the mode
  register was loaded, and a served one only if it came no earlier than 2
  cycles before. The mode register must be loaded within 64 cycles.
* A served read carries 16 words from word 0, each equal to the SDRAM
  contents and, for a raw capture, to the line data.
* The trace status must show the capture stopped and not running, and the
  SDRAM ready. ``TRACE_WRITTEN`` must equal the words that the SDRAM model
  saw written since the start command for a capture stopped before the
  reset, and may be up to 256 higher for one that was running.
  ``TRACE_STOP_ADDR`` must equal ``TRACE_WRITTEN`` modulo the buffer size,
  and the wrap bit must be set exactly when ``TRACE_WRITTEN`` reaches it.
* The words that reached the SDRAM, at most 2048 from word 0, are read over
  the management port and compared with the SDRAM and the line data. After
  a wrap only the words below the write address are read, because they are
  the newest. The image must lie at the same line position as the first
  read.

A trace read never covers a word that the capture did not write, because
the SDRAM model fails any read of a word that was never written. A
``reset sdram`` step therefore fails unless a capture has written at least
16 words before it.

A step that disturbs a port (reset, clock stop, lane errors, mode change,
five FAS errors, two MFAS errors in tributary mode) marks its streams and
decision checks as interrupted. They may then restart
at a new place in the model's stream, and the next ``wait acquired`` step
requires them to be placed again. A channel that is still down from an
earlier disturbance when a clock stop or line-receive reset comes counts as
having gone down. After a mode change the lanes send the
old mode's words until the bridge flush reaches them, so data blocks are
ignored until the first fill block or 200 ``tx_clk`` cycles, whichever is
first. After a flush a client lane may restart its marker sequence at 0,
and after a core reset the marker check of every lane starts again when
the reset ends.
Every ``wait acquired`` step clears the counters and the sticky alarms once
all streams are placed.

The errors of a ``frame_error`` step go into the model's line, so the
model's receiver sees them too. The model keeps its ODU2 frame, so after
an ODU2 loss of frame or a multiframe reload it still holds every byte and
decision, and the device's restart is found in it again. Five ODU1 FAS
errors interrupt only that channel's stream and OPU1 decisions. An engine
that decides without a gap gives no new place to find, so the checks of a
channel disturbed by a ``frame_error`` step end their interruption when
the channel is in run again, and a decision check then ends it at its next
matching decision. Every other channel in run must stay out of down, and
fewer errors than a loss needs must take no channel down.

A marker error, a lane swap or a change of lane delay disturbs its port in
the same way. Until then, every channel of the other ports that is in run
must stay out of down. A lane swap passes the swapped words on as data
until the next marker row drops alignment, so on the channels of that port
received bytes that the model never sent are noted, not failed, until the
lane's next fill block.

A mapping change disturbs only the channels that it affects. These are the
changed channels of a tributary port, and all four channels of a 10G port
whose channel ``4p`` changes. The mapping bits of channels ``4p+1`` to
``4p+3`` have no use in 10G mode and affect no channel. The model's mapper
changes at the next frame that it builds (an ODU1 frame of the channel, or
an ODU2 frame in 10G mode), and the ``CHAN_BMP`` write waits until the
changed channel has reported the decision of the frame two earlier (one
earlier in 10G mode). The write then lands while the last frames of the
old mapping pass, and the first frame that the channel reads in the new
mapping is the first one sent in it. A write acknowledged after the
decision of that frame fails the case. Only the client stream and the OPU1
decisions of an affected channel are interrupted. Its ODTU12 decisions, and
the OPU2 decisions of a 10G client, are compared without a gap.

In 10G mode ``port_oh`` takes the mapping bit of channel ``4p`` at every
ODU2 frame start, so that the justification and the data of one frame are
read in one mapping. ``core_regs`` holds a written value from the cycle
before its acknowledge. A ``CHAN_BMP`` write that changes bit ``4p``
therefore applies from the first ODU2 frame whose frame start, the cycle in
which the port's frame count changes, comes in or after that cycle. Every
frame that started earlier is read in the old mapping. A probe on the
``mode`` port of the port-level ``jc_engine`` gives the mapping of each OPU2
decision, and the frame starts come from the probe on the inputs of
``trace_top``. The first decision of a frame that started in or after the
cycle of the write must be in the new mapping, must belong to the first
such frame, and must carry the MFAS of the first frame that the line sends
in the new mapping. Every decision of an earlier frame must be in the old
mapping. Each change that passes counts one in the total ``takeovers``.

Line phase
~~~~~~~~~~

``line_nibble[p]`` is valid in the cycles where ``line_phase[p]`` is high,
and ``line_phase`` is the divided clock in the silicon view and the
half-rate enable in the FPGA view. The default window source hides the
phase, because a receiver that samples at either edge of the pair finds
four fresh bits. The phase source instead presents the next four bits of
each lane (bit 3 earliest) after each rising edge of ``line_clk[p]`` at
which ``line_phase[p]``, sampled just before the edge, was high, and holds
them at the other edges. The model's lanes then keep their bit rate only
while the phase alternates. A phase stuck high presents a new nibble at
every edge, twice the rate that the receiver takes, so the lanes never
lock, and the line phase check above fails at the first repeat. No bits are
taken while the divider is in the power-on reset.

Frame slips
~~~~~~~~~~~

The model keeps a frame reference for the ODU1 framer of every tributary
and for a framer of its own on the ODU2 byte stream of each line, as the
device does. A reference counts every byte of its stream and runs on
through a loss of frame. When its framer regains frame, the position that
the reference predicts less the position that the framer finds, folded
into [-2C, 2C) with C = 16 + P, is a slip if it is not zero. An ODU2 slip
goes to every channel of a tributary port and to channel ``4p`` of a 10G
port.

The probe on ``chan_history`` takes the slip pulses of the framers at the
unit's ports and carries an ODU2 slip to the channels of its port by
``port_mode_10g`` in the cycle of the pulse, with the ODU2 slip winning over
an ODU1 slip of the same channel. A framer holds the value of its slip only
from the cycle after the pulse, so the probe reads it there and reports the
slip with the cycle of the pulse. Each slip so found must match the model's
next slip of the channel, and ``slip_trigger`` must pulse for it within two
cycles. A unit that carries an ODU2 slip to the wrong channels is therefore
caught by the trigger check and by the ``SLIP_COUNT`` and ``LAST_SLIP``
reads, not by the comparison with the model.

The device drops its references at events that the model does not see in
its byte stream, so the harness drops the model's at the steps that cause
them. A line-receive reset, a clock stop, lane errors, a marker error, a
lane order or lane delay step and the core reset drop every reference of
the port, and the acknowledge of a ``CHAN_BMP`` write drops the ODU1
reference of each changed tributary. A mode change builds a new line for
the port, whose framers start without a reference. The model drops the
ODU1 references of a port itself when its ODU2 framer loses frame or its
multiframe reloads. After a drop the ODU2 framer searches again from the
next byte that the model builds. An ODU1 reference is taken again from the
next good FAS in frame while the ODU2 is in frame and the multiframe
locked, so the model's framer, and with it the client stream, has no gap
that the device does not have.

The model builds the line ahead of the device, by up to one ODU2 frame and
the deskew latency of about four frames at ``P = 240``. A ``slip odu2``
step that must fall inside a disturbance is therefore written right before
the step of the disturbance. The bytes move at the end of the next frame
built, which the device reads only after the disturbance has begun, and
the model's framer, which searches again from the same point, never finds
the old place twice in a row. ``slip_no_count_config`` gives the reasoning
for a mapping change in its header.

A ``jc_error`` line that corrupts two ODTU12 copies of a tributary changes
the slot's ODU1 stream as well. The model votes the same copies, so its
ODU1 framer loses and regains frame with the device and it finds the same
slip, but the harness books no disturbance for a ``jc_error`` line, so the
restart of the channel fails the case. The ``slip odtu`` step books it and
also picks the frame, waiting for a justification whose code allows the
asked number of bytes.

Justification history
~~~~~~~~~~~~~~~~~~~~~

``tb/tb_history.cpp`` predicts every bin of ``chan_history`` from the
model's decisions. The model's receiver gives each decision the ODU2 frame
of the port that carried its JC3 copy. Every decision that the decision
comparison matches adds its stuff bytes to that frame, at the channel and
level of the decision. A decision that the comparison drops while it
searches after an interruption is kept with its cycle. The counts of a bin
whose interval holds such a decision are not predicted (total
``history_unpredicted``), and its flag is still compared.

A probe on ``port_align`` reports every frame start at its output
(``odu_valid`` with ``odu_index`` 0) and whether the frame that begins is in
frame. The server-level decision of model frame ``F`` arrives within the
frame that started last before it, so that frame start is frame ``F``, and
the frame starts in frame around it are numbered on from there. Every frame
start in frame must be followed within 64 cycles by exactly one frame mark
at the input of ``chan_history``, and no mark may come otherwise.

The harness counts the intervals from these marks as the specification
gives (section "Intervals"). Each mark counts one, and the mark at which the
count reaches ``HIST_INTERVAL`` ends the interval. Interval ``j`` holds the
model frames from the one that begins at the mark that ended interval
``j - 1`` up to the frame before the one that begins at its own ending
mark. The first counted frame after a core reset is the first frame start
in frame after the reset, as the probe reports it. Its own start is the
first mark, so the first interval holds one frame fewer than
``HIST_INTERVAL``. A write of ``HIST_INTERVAL`` takes effect in some cycle
from two cycles after the earliest cycle in which ``chan_history`` can have
taken the request (7 cycles before the acknowledge, and not before the
request) to the cycle before the acknowledge. A mark inside that window may
be counted with either length, so the harness keeps both outcomes and
drops each one that a later read of ``HIST_INTERVALS`` contradicts.

The not-in-run flag is predicted from the channel state that the
``chan_buffer`` checker reports. It must be set when the channel was out of
run in a cycle more than two cycles inside the marks of the interval, clear
when the channel was in run from two cycles before the first mark to two
cycles after the last, and may be either otherwise. Bins of a 10G port hold
zero counts at the OPU1 level and at channels ``4p+1`` to ``4p+3``, with the
channel's own flag.

A read of ``HIST_BIN_DATA`` is placed by its request and acknowledge
cycles. Every interval whose ending mark came more than 64 cycles before
the request counts as written, and an interval that ended before the
acknowledge may have been written. The bin must equal, counts and flag
together, one of the intervals of its index that this allows, or zero if
none has ended since the core reset. A read of ``HIST_INTERVALS`` must
likewise equal the interval count and frame count after one of the marks
that the same window allows. ``HIST_BIN_FLAG`` must carry the address of
the bin read in bits 24:16 and keep its value over the second read that
ends each group of 30 bins.

At each interval end the net justification of every compared level is
judged against the limits that the case wrote, or their reset values. A
limit write whose effect window overlaps the 64 cycles after the frame
start that ends the interval allows either result, and a channel whose bin
is predicted flagged is not judged. ``limit_trigger`` of ``chan_history``
must pulse once for every channel judged outside, within 63 cycles after
the framer's frame start that ends the interval, and at no other time. The
trace unit sees that frame start one cycle after the framer and registers
the history triggers once, so source 7 then acts within the 64 cycles that
the interface reference allows.

``reset core history`` sends one read of 64 history registers right behind
the core reset write: twelve bins from bin address 0, each with its
``HIST_BIN_FLAG``, then ``HIST_BIN_ADDR``, ``HIST_INTERVAL``, the four
``HIST_INTERVALS``, the six limits, ``HIST_OVERRUN``, every ``SLIP_COUNT``
and ``LAST_SLIP`` of channels 0 to 10. After ``core_clock_hold`` this read
is held at the bridge, and its acknowledge must come 3 to 7 cycles after
the reset ends. Every item must read its reset value. No request follows it
in the burst, because the reply of a request right behind would find the
long reply of the read in the transmit queue and be dropped.

.. list-table:: History totals
   :header-rows: 1

   * - Total
     - Counts
   * - ``history_bins``
     - bins compared
   * - ``history_nonzero``, ``history_flagged``, ``history_zero``
     - bins read with a nonzero count, with the flag set, and never
       written since the core reset
   * - ``history_either``, ``history_flag_either``
     - bins read while an interval end could still write them, and bins
       whose flag may be either
   * - ``history_wrapped``
     - bins that held an interval of number 16 or more
   * - ``history_unpredicted``
     - bins whose counts were not predicted
   * - ``history_anchors``, ``history_marks``
     - reads of ``HIST_INTERVALS`` compared, frame marks seen
   * - ``history_triggers``, ``history_quiet``, ``history_triggers_either``
     - channels and interval ends with a predicted trigger seen, with no
       trigger predicted or seen, and with either allowed
   * - ``history_passed``, ``history_reached``
     - writes of ``HIST_INTERVAL`` whose interval ended at the next mark
       because its count had passed the new length, and those whose
       interval ran on to the new length
   * - ``history_reset_reads``, ``history_overrun_reads``
     - registers read behind a core reset, reads of ``HIST_OVERRUN``

The frame marks, the limit triggers and the ``history_`` totals are judged
only in a case that has a history step. The intervals follow the marks at
the unit's input, so a fault that moves every mark of a port alike shows
only through the mark rules above. The ``HIST_OVERRUN`` read at the end is
made in every case.
A late write (``set_bmp ... late``) is sent 4.5 us after the decision of the
last frame in the old mapping, which puts it about 40% into the first frame
that the line sends in the new mapping, ahead of that frame's justification
bytes. That frame is then read in the old mapping, so the OPU2 decision check
of the port is interrupted until the takeover, and the takeover must come in
the next frame with its MFAS. The client stream is placed again after the
restart and must then be bit-exact, so a restart that let the rest of the
misread frame into the elastic FIFO fails.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

``tb/tb_mdio.cpp`` plays a clause 22 PHY at address 1 on the MDIO pins. It
samples ``eth_mdc``, ``eth_mdio_out`` and ``eth_mdio_oe`` after every rising
edge of ``eth_tx_clk`` and gives ``eth_mdio_in``, which is the PHY's level
while it drives, the master's while ``eth_mdio_oe`` is high, and 1 (the
pull-up) otherwise. Its 32 registers start at fixed defaults (register 2
reads 0x0022, register 4 0x01E1). Registers 0, 4, 9 and 16 to 31 take
writes, and all of them return to their defaults while the PHY reset is
asserted. A read is answered with the turnaround 0 and each data bit 37
cycles (296 ns) after the rising edge of MDC before the one that samples
it, the latest that clause 22 allows, so a master that samples at the
falling edge reads the bit before. The MDIO slave of ``tb/eth_host.cpp``
serves the management unit testbench alone.

.. list-table:: MDIO checks
   :header-rows: 1

   * - Item
     - Rule
   * - frame
     - 64 rising edges of MDC: 32 preamble ones, start 01, opcode 10 for a
       read and 01 for a write, the PHY and register addresses of the
       ``MDIO_CMD`` write that started it, turnaround 10 in a write, and
       the written data
   * - master drive
     - ``eth_mdio_oe`` high at every rising edge of a write and up to the
       register address of a read, low from the first turnaround bit of a
       read to its end, and low between frames. The master never drives
       while the PHY does
   * - MDC
     - exactly 64 ``eth_tx_clk`` cycles from one rising edge to the next in
       a frame, high and low each at least 20 cycles (160 ns), and no edge
       outside a frame except the fall that ends it
   * - MDIO timing
     - ``eth_mdio_out`` and ``eth_mdio_oe`` change only while MDC is low,
       and at least 2 cycles (10 ns) before its rising edge
   * - ``MDIO_STATUS``
     - bit 31 set in every read that leaves the device before the last
       rising edge of the frame, clear within 1000 cycles of it, and bits
       15:0 equal to the PHY register after a read

The pulse of the PHY reset is measured in ``eth_tx_clk`` cycles at the
rising edges. A ``PHY_CTRL`` write must give exactly one pulse of
``PHY_RESET_CYCLES`` (``TB_PHY_RESET_CYCLES``, 1250 in simulation), which
asserts no earlier than the twelfth idle cycle after the last byte of the
write's reply and at most 16 cycles later, and no second pulse may follow
within three pulse lengths. The host sends nothing from the reply until the
pulse has ended, because the PHY passes no frame in reset. For the same
reason ``PHY_CTRL`` bit 0 is never seen set at the top level.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - elastic FIFO
     - no overflow or underflow pulse, and the fill within 1024 ± 512 in
       run
   * - deskew buffers
     - armed when all four fills of a port pass 200 words after alignment,
       which must happen within 10,000 core cycles, then within 256 ± 128
       while aligned
   * - lane bridges
     - armed 64 ``tx_clk`` cycles after a flush or reset once the fill
       reaches 256, then within 256 ± 128
   * - every ``cdc_fifo``
     - no write while not ready, outside reset, and no read while empty
       outside the trace and management units, which read theirs as a
       stream and take ``rd_valid``
   * - 10G lanes in step
     - the four lanes of a 10G port send blocks of one type in the same
       ``tx_clk`` cycle, and markers with one sequence count
   * - client lanes
     - a block every 9 cycles after lock, no loss of lock, a marker before
       every 1024th word with the lane number and the next sequence count,
       and the forwarded clock lane sending ``1010``
   * - bridge words
     - no word dropped at a bridge outside a transmit reset
   * - block spacing of ``lane_tx``
     - block starts exactly nine cycles apart, and no second bridge read
       within nine cycles of the last
   * - reply memory
     - reads of ``eth_tx`` and writes of ``mgmt_engine`` each at least four
       cycles apart

Every fill assertion of a port in use must be armed at the end of a case,
or the case fails.

Case files
----------

A case file has one directive per line, and ``#`` starts a comment.
Configuration lines may come in any order. Steps run in the order given.
Lists are written as ``0-3``, ``0,2`` or ``*``.

.. list-table:: Configuration
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``ports LIST``
     - line ports whose clock runs, all by default
   * - ``mode LIST trib|10g``
     - port mode
   * - ``map LIST amp|bmp``
     - channel mapping
   * - ``dense on``
     - the mappers justify in every frame where the mapping allows it
   * - ``justify random``
     - the mappers draw every legal justification at random (ODTU12 −1,
       0, +1 and +2, OPU1 and OPU2 −1, 0 and +1) while the mapper's backlog
       stays within two bytes. It overrides ``dense``
   * - ``clock line|odu1|client LIST ppm X [drift D] [low L] [high H]``
     - clock offset in ppm and drift in ppm/s, turning at ``low`` and
       ``high`` (±20 by default, wider only with ``stress``)
   * - ``clock core|tx|sdram|eth_rx|eth_tx ppm X ...``
     - offset of ``core_clk``, ``tx_clk``, ``sdram_clk``, ``eth_rx_clk``
       or ``eth_tx_clk``
   * - ``line_source window|phase``
     - how the line nibbles are presented (see Line phase below).
       ``window``, the default, shifts two bits into each lane's nibble at
       every rising edge of ``line_clk``
   * - ``skew PORT S0 S1 S2 S3``
     - idle blocks ahead of each lane, below 128
   * - ``bit_delay PORT B0 B1 B2 B3``
     - extra bits ahead of each lane, 0 to 35
   * - ``frame_offset LIST N``, ``mfas_start LIST N``
     - stream bytes ahead of frame 0, and the first MFAS
   * - ``stall PORT LANES blocks N from T every T count K``
     - idle runs inserted on line lanes
   * - ``jc_error odu2|opu1 LIST copies M value V from F every N count K``
     - JC copies in mask ``M`` (bit 0 is JC1) carry ``V`` in the given
       frames
   * - ``mfas_error LIST ...``, ``fas_error LIST ... [byte B]``
     - bits ``mask`` of the MFAS or a FAS byte flipped in the given frames
   * - ``seed N``, ``gains KP KI``, ``limit TIME``
     - model seed, DPLL gains, simulated time limit (50 ms)
   * - ``host_timeout TIME``
     - time after which the host repeats a request (10 ms)
   * - ``min_bytes N``, ``min_events N``, ``min_dpll_samples N``
     - least bytes per 2.5G client (four times for 10G), decisions per
       engine and DPLL words per lead channel
   * - ``expect NAME MIN [MAX]``
     - bounds on a total at the end (``disagree``, ``changed``,
       ``mfas_hits``, ``double_positive``, ``justifications``,
       ``invalid``, ``fas_errors``, ``in_step``, ``first_cycle``,
       ``dpll_locked``, ``overhead_reads``, ``requests``,
       ``trace_records``, ``trace_words``, ``trace_wraps``, ``masked_words``,
       ``repeats``,
       ``dpll_unlocks``, ``takeovers``, ``pairs_pos2_zero``,
       ``pairs_zero_pos2``, ``pairs_neg_pos2``, ``dpll_saturated``,
       ``dpll_clamped``, ``slips``, ``slip_triggers`` or a counter name).
       ``slips`` counts the device slips that matched the model, and
       ``slip_triggers`` the source 6 triggers whose lag was checked. ``dpll_saturated`` and
       ``dpll_clamped`` count the compared DPLL samples whose integrator
       sum left the 32-bit range or whose ``f`` was clamped in the model.
       ``dpll_clamped``, ``dpll_clamped_high``, ``trace_lost`` or a counter
       name). ``dpll_saturated`` and ``dpll_clamped`` count the compared
       DPLL samples whose integrator sum left the 32-bit range or whose
       ``f`` was clamped in the model, and ``dpll_clamped_high`` those
       clamped at 2^32 - 1. ``trace_lost`` adds up ``TRACE_LOST`` as read by
       every event check.
       The ``pairs_`` totals count pairs of decisions by action, +2 then
       0, 0 then +2 and −1 then +2.
       ``first_cycle`` counts the core resets whose held request met the
       limit (a request that reaches the bridge after the reset ended is
       noted, not counted), the SDRAM resets whose held trace read passed its check and
       the other resets whose held frame was answered at once.
       ``held_taken`` counts the accesses held over a core reset whose
       ``reg_ack`` came exactly the slave's latency (3 cycles for
       ``core_regs``, 2 for ``trace_ctrl``, 3 to 7 for ``chan_history``)
       after the reset ended. The ``history_`` totals are given under
       Justification history

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Action
   * - ``wait acquired TIME``
     - until every stream and decision check is placed and every channel is
       in run, then clear counters and alarms, failing after ``TIME``
   * - ``run TIME``
     - simulate for ``TIME``
   * - ``run random MIN MAX``
     - simulate for a time drawn from the case's seed between ``MIN`` and
       ``MAX``
   * - ``reset core|tx|sdram|eth_rx|eth_tx``, ``reset rx LIST``
     - write the domain bits of ``DOMAIN_RESET`` and make the accesses
       around the reset given under domain resets
   * - ``reset core history``
     - as ``reset core``, but the request behind the reset write is the
       read of the history registers given under Justification history
   * - ``reset core trace``
     - as ``reset core``, but the request behind the reset write reads
       ``TRACE_STATUS`` and the four shadow registers, as given under
       domain resets. The case must run no capture before it
   * - ``stop_clock LIST``, ``start_clock LIST``
     - stop or restart line clocks
   * - ``lane_error LIST TIME``
     - random bits on every lane of the ports, with the clock running
   * - ``expect_fill LIST TIME``
     - every client lane of the ports sent fill within ``TIME`` of the
       disturbance
   * - ``expect_holdover LIST``
     - the channels read down in holdover, and a stopped clock is not
       present
   * - ``check_overhead LIST``
     - ``OH_ADDR`` is written, read back and ``OH_DATA`` read for the six
       FAS bytes of the last frame and PSI byte 0 of each port. FAS must
       read F6 F6 F6 28 28 28, and the PSI byte must equal the payload
       type that the model sends (20 in tributary mode, 02 for an AMP and
       03 for a BMP 10G client). The port must have been in frame for a
       whole multiframe (1.67 ms at 240 columns), or PSI byte 0 may not yet
       be written. A port without a running clock, or with planned FAS
       errors, fails the step
   * - ``set_mode LIST trib|10g``
     - change the port mode while traffic runs. ``PORT_MODE`` is written
       even when no bit changes
   * - ``set_bmp LIST amp|bmp [late]``
     - change the mapping of channels of one port while traffic runs, at
       the model's mapper and in ``CHAN_BMP``, which is written even when
       no bit changes. With ``late`` (10G ports only) the write lands inside
       the first frame that the line sends in the new mapping, as given
       below
   * - ``mode_toggle LIST COUNT``
     - ``COUNT`` writes of ``PORT_MODE`` (even, 2 to 64) in one request,
       every other one with the bits of the listed ports inverted, so that
       each write restarts their channels and the mode ends as it was. The
       ports are disturbed as by a mode change, and their decision checks
       end their interruption at the next matching decision after the first
       frame start that follows the last write
   * - ``access_after_reset rx PORT``
     - while the clock monitor holds the port in its line-receive reset
       (after ``start_clock``), the host holds a ``SCRATCH`` write, which
       starts in the first ``eth_rx_clk`` cycle after the reset ends, and
       then reads ``SCRATCH`` and the port's ``PORT_STATUS``
   * - ``mgmt NAME``
     - one of the management checks in the table below
   * - ``trace_start event [post N] [mask M]``, ``trace_start raw PORT
       [post N] [mask M]``
     - write ``TRACE_CTRL`` (and ``TRACE_POST_COUNT`` and
       ``TRACE_CHAN_MASK``) and the start command, and start collecting what
       the check will compare
   * - ``trace_cmd trigger|stop``
     - write the trigger or stop command
   * - ``trace_wait TIME``
     - poll ``TRACE_STATUS`` every 20 us until the capture has stopped
   * - ``trace_write_wait TIME``
     - until the trace store issues a write command, seen by a probe on its
       ports in the cycle that ``cmd_valid`` rises, failing after ``TIME``.
       The next step starts in the same ``core_clk`` cycle
   * - ``trace_check events|raw|core_reset``
     - unload the trace and compare it as given under comparisons. The
       total ``core_reset_captures`` counts the ``core_reset`` checks
   * - ``trace_busy``
     - a trace read while capture runs must be refused with a busy status
       and carry no data, and 50 us later the capture must still run with
       ``TRACE_WRITTEN`` higher than before the read
   * - ``frame_error fas|mfas PORT count N [byte B] [mask M]``
     - bits ``M`` of FAS byte ``B`` or of the MFAS flipped in the next
       ``N`` ODU2 frames that the model builds for the port
   * - ``frame_error odu1 CHANNEL count N [byte B] [mask M]``
     - the same for the FAS of the next ``N`` ODU1 frames of a tributary
   * - ``wait_down LIST TIME``
     - until every listed channel has entered down since the last
       ``frame_error`` step, failing after ``TIME``
   * - ``expect_register NAME VALUE [mask M]``
     - read a core register by its name in the interface reference, with
       the port or channel in brackets (``CHAN_STATUS[5]``), and compare
       the bits of ``M``
   * - ``set_nominal 2g5|10g nominal|offset N|word N``
     - write ``F_NOMINAL_2G5`` or ``F_NOMINAL_10G`` with the nominal word
       of the frame size, that word plus ``N``, or ``N``
   * - ``nominal_pulse CHANNEL word N [restart]``
     - write the nominal word of the channel's mode with ``N`` after one
       DPLL sample of the channel and back after the next, so that exactly
       one sample uses ``N``. With ``restart`` (a 10G port only) the request
       that writes the word back also writes ``PORT_MODE`` twice, as
       ``mode_toggle`` does, so the port restarts before a clamped word can
       empty its elastic FIFO
   * - ``wait_dpll LIST saturated TIME``
     - until the model integrator of every listed lead channel sits at a
       limit after its last sample, failing after ``TIME``
   * - ``wait_dpll LIST error MAX TIME``
     - until every listed lead channel has a fill error of at most ``MAX``
       words at its last sample and its integrator inside its range
   * - ``trace_status FLAG ...``
     - read the trace status. Each named bit of ``TRACE_STATUS``
       (``running``, ``triggered``, ``stopped``, ``wrapped``, ``ready``,
       ``overflow``, ``lost``, ``gap``) must be set, or clear when written
       with a leading ``-``
   * - ``trace_start_stop``
     - write start and stop in one ``TRACE_CMD`` write. 20 us later the
       capture must be stopped and neither running, triggered nor wrapped,
       ``TRACE_STOP_ADDR`` and ``TRACE_WRITTEN`` must read 0, no word may
       have reached the SDRAM, and a trace read of 16 words from word 0
       must return the SDRAM contents
   * - ``trace_check gaps``
     - unload a raw capture that crossed line-receive resets of its port
       and compare it as given under comparisons. The total
       ``trace_gaps`` counts the gaps found and ``trace_gap_zeros`` their
       zero words
   * - ``row_miss reads N``
     - 2N one-word trace reads sent back to back, alternating between
       words ``k`` and ``2048 + k`` (rows 0 and 1 of bank 0), each
       answered on its first copy with the word that the SDRAM holds
   * - ``row_miss writes N``
     - N rounds of a one-word read of word ``2048 + k`` sent together with
       a write request of start, two writes of ``TRACE_CTRL`` with its own
       value and stop. Once the short capture has stopped, its words from
       word 0 must equal the line data after its start command. The totals
       ``row_misses_read`` and ``row_misses_write`` count the misses of
       the whole case
   * - ``reset_queued sdram``
     - an SDRAM reset write with a trace read of 16 words from word 0 sent
       right behind it, which waits in the receive buffer until the reset
       pulse ends. The read is judged as the held read of ``reset sdram``,
       and the kept capture is then checked and read back as there. The
       total ``trace_refused`` counts the trace reads refused as busy
   * - ``reset_queued eth_rx``
     - the counters of the management port cleared, then a
       ``DOMAIN_RESET`` write of bit 7 that carries 340 words beyond its
       item and a ``SCRATCH`` write sent right behind it. The reset write
       must be answered once before its reset, the ``SCRATCH`` write on its
       second copy and executed once. ``ETH_RX_GOOD`` must then read 3,
       ``SCRATCH`` the written value, and ``ETH_RX_BAD_FCS``,
       ``ETH_RX_DROPPED``, ``MGMT_REPEATS``, ``MGMT_REPLY_DROPPED`` and
       ``MGMT_ALARM`` 0, with no late reply at the host
   * - ``marker_error PORT LANE missing``, ``marker_error PORT LANE lane
       N``, ``marker_error PORT LANE sequence N``
     - the next marker of the lane is sent as an idle block, with lane
       number ``N`` or with its sequence count plus ``N``. The step ends
       when the marker has left the port, and ``expect_fill`` is timed from
       there. The total ``faulty_markers`` counts the markers sent so
   * - ``lane_order PORT L0 L1 L2 L3``
     - lane ``l`` of the port sends the blocks of lane ``Ll`` from the next
       block start. The lanes keep their lock only if they have the same bit
       delay. The order 0 1 2 3 ends the disturbance
   * - ``lane_delay PORT B0 B1 B2 B3``
     - ``Bl`` idle blocks put ahead of lane ``l`` for good, under 20 us of
       random bits on every lane of the port, so that the port meets the new
       offsets out of lock. A port whose channels are all down is not
       expected to enter down again
   * - ``header_errors PORT LANES blocks N every T count K``
     - ``K`` bursts, one every ``T`` from the step, of ``N`` blocks with the
       invalid header 0111 and an idle payload on each lane. The blocks are
       added to the lane's own, whose data words wait for them. The step
       books no disturbance. The total ``errored_headers`` counts the
       blocks sent, and at the end every planned block must have been sent
   * - ``expect_port LIST aligned|unaligned losses N``
     - the reads and checks given under comparisons (port alignment)
   * - ``core_clock_hold TIME``
     - hold ``core_clk`` low for ``TIME`` (at most 100 us) once the next
       core reset has asserted. A hold that no core reset follows fails
       the case
   * - ``parity_error LIST COUNT``
     - for each channel, ``COUNT`` stored-bit errors 5 us apart. Each flips
       one parity bit (bit ``32 + b``, ``b`` turning over the four bytes) of
       the elastic FIFO word 256 words past the read pointer, through the
       public memory, so the word is read about 26 us later with a parity
       error and unchanged data. The channel must be in run with a fill
       above 256, and a memory that is not public fails the step. The step
       ends 40 us after the last flip
   * - ``trace_arm ENABLES MASK POST``
     - write ``TRACE_CTRL`` for event mode, ``TRACE_CHAN_MASK``,
       ``TRACE_TRIG_EN`` and ``TRACE_POST_COUNT``, read the mask and enables
       back (bit 0 of the enables reads 1, bits 31:8 read 0) and write the
       start command
   * - ``trace_expect running [disagree] [invalid]``
     - ``TRACE_STATUS`` bits 11:0 must show only running and the SDRAM
       ready, so the start cleared the flags and source index of the last
       capture. With ``disagree`` or ``invalid`` a justification event with
       a disagreeing copy or the invalid flag must have been compared since
       the ``trace_arm``
   * - ``trace_expect triggered INDEX``
     - the capture must be stopped and triggered by source ``INDEX``,
       ``TRACE_STOP_ADDR - TRACE_TRIG_ADDR`` must equal the post count of the
       ``trace_arm`` modulo the buffer size, and ``TRACE_WRITTEN`` must equal
       the stop address (modulo the buffer size after a wrap)
   * - ``trace_check gap``
     - after a line-receive reset of the port of a raw capture,
       ``TRACE_STATUS`` must show the capture stopped with the gap bit and
       no wrap, and ``TRACE_GAP_ADDR`` must lie inside the capture. The
       image is read through the back door. The words before
       ``TRACE_GAP_ADDR`` must be one run of line data, at most 256 zero
       words may follow, and every word after them must be one later run
   * - ``slip odtu CHANNEL BYTES [copies M]``
     - the next ODTU12 justification of the channel's slot whose code
       allows it is sent with the JC copies in mask ``M`` (3 by default, at
       least two copies) carrying the code that gives the receiver
       ``BYTES`` (-3 to 3) more ODU1 bytes than the mapper sent. The channel
       is booked as for five errored ODU1 FAS, and the step ends when the
       frame is built, failing after 2 ms
   * - ``slip odu1 CHANNEL BYTES``
     - the channel's ODU1 stream gains ``BYTES`` filler bytes, or loses
       ``-BYTES`` bytes, from its next slot byte on, booked as
       ``slip odtu``
   * - ``slip odu2 PORT BYTES``
     - the port's ODU2 stream gains ``BYTES`` filler bytes, or loses its
       last ``-BYTES`` bytes, at the end of the next frame that the model
       builds, below one frame. The port is booked as for five errored FAS
   * - ``wait_slips TIME``
     - until the model's framer of every slip step since the last
       ``wait_slips`` has regained frame and the device has reported every
       slip that the model found, failing after ``TIME``
   * - ``expect_slips LIST count N [value V [odu2]]``
     - read ``SLIP_COUNT`` and ``LAST_SLIP`` of every listed channel and
       compare them as given under comparisons. ``SLIP_COUNT`` must also
       read ``N``, and with ``value`` ``LAST_SLIP`` must hold ``V`` in bits
       15:0 and bit 16 set exactly with ``odu2``
   * - ``clear_slips LIST``
     - write ``SLIP_COUNT`` of every listed channel with a value other than
       zero, which clears it
   * - ``trace_enable ENABLES MASK``
     - write ``TRACE_TRIG_EN`` and ``TRACE_CHAN_MASK`` and read them back,
       for a raw capture that ``trace_start`` then starts
   * - ``expect_slip_cause``
     - after ``trace_check raw``, the capture must have been triggered by
       source 6 and stopped ``TRACE_POST_COUNT`` words after its trigger
       word. The blocks that carried the corrupted JC copies of the last
       ``slip odtu`` of the captured port must have left the pins inside
       the image and ahead of the trigger word. ``trace_check raw`` has
       compared those words with the line data
   * - ``history_interval N``
     - write ``HIST_INTERVAL`` with ``N`` (0 to 65535) and read it back
   * - ``history_limits LEVEL LOW HIGH ...``
     - write the low and high limits of each level named (``odtu``,
       ``opu1`` or ``opu2``, -65536 to 65535), then read all six limit
       registers back as 17-bit values with bits 31:17 copying bit 16
   * - ``history_check [LIST]``
     - read every bin of the ports (by default every port whose clock
       runs) with ``HIST_INTERVALS`` around each 30 bins, then
       ``HIST_BIN_ADDR`` and ``HIST_OVERRUN``, and compare as given under
       Justification history

.. list-table:: Management checks
   :header-rows: 1

   * - Name
     - Check
   * - ``registers``
     - ``ID``, the default MAC and IP address and two unmapped addresses
       read, a multiple write and read back of core, trace and unmapped
       registers, ``IP_ADDR`` moved and used from the reply to its write,
       and ``ETH_TX_FRAMES`` reading 1 after its clear
   * - ``arp``
     - an ARP request for the device is answered, one for another address
       is not, and a read still works
   * - ``bad_fcs``
     - three ``SCRATCH`` writes with a bad FCS are not executed,
       ``ETH_RX_BAD_FCS`` reads 3 and ``MGMT_ALARM`` bit 0 is set
   * - ``back_to_back``
     - four writes and four reads of ``SCRATCH`` at the minimum gap of 12
       bytes, each read returning the write before it, and
       ``ETH_RX_DROPPED`` at 0
   * - ``lost_reply``
     - the reply to a write that clears ``ETH_TX_FRAMES`` and sets
       ``SCRATCH`` is lost. The repeat gets the kept reply, so
       ``ETH_TX_FRAMES`` reads 2 (a second execution would give 1) and
       ``MGMT_REPEATS`` reads 1
   * - ``lost_reset_reply``
     - the reply to an SDRAM reset write is lost, and the repeat does not
       reset the domain again
   * - ``host_restart_same_sequence``
     - after a host restart the first write carries the sequence number of
       the kept reply in a new session and is executed
   * - ``second_host_sequence``
     - another session sends the sequence number of the kept reply and its
       write is executed
   * - ``capture_repeat``
     - a start and trigger command with a post count of 64 whose reply is
       lost is repeated after the capture has stopped, and the capture
       stays stopped with ``TRACE_WRITTEN`` unchanged
   * - ``frame_errors``
     - ``SCRATCH`` writes with a damaged preamble byte (0x57) or SFD (0xD4)
       are ignored and counted nowhere, and one with a preamble of one byte
       is executed. A write with ``RX_ER`` on one byte and a good FCS counts
       in ``ETH_RX_BAD_FCS``. A write of 1519 bytes is dropped and counted
       in ``ETH_RX_DROPPED``, and one of 1518 bytes is executed. A burst
       fills the receive buffer (see below), and only its last frame is
       dropped. ``MGMT_ALARM`` shows bits 0 and 1 as the faults set them
   * - ``request_errors``
     - opcodes 0, 5 and 0x7F, register counts of 0 and 65 and trace counts
       of 0 and 257 are refused with status 2, count 0 and no items, and
       execute nothing. A repeat of the last refusal gets it again from the
       kept reply. A trace status request with a count of 0 is answered
       with four words. A write, a read and a trace read shorter than their
       counts are dropped unexecuted, counted in ``ETH_RX_GOOD`` and
       ``ETH_RX_DROPPED``, and not kept, so a repeat of the read sent
       before them still gets its kept reply
   * - ``address_change``
     - ``MAC_ADDR_HI``, ``MAC_ADDR_LO`` and ``IP_ADDR`` are written in one
       request, whose reply must come from the old addresses. ARP for the
       new IP address is answered with the new MAC address and a read at
       the new addresses is answered from them. ``SCRATCH`` writes to the
       old MAC address, the old IP address or both, and ARP for the old IP
       address, get no reply and execute nothing. The defaults are then
       written back and used
   * - ``unmapped_reads``
     - unmapped and unaligned addresses in every group of the address map,
       and addresses with bits 31:12 set, read as zero. Writes to them are
       ignored, and ``SCRATCH``, ``TRACE_CTRL``, ``TRACE_CHAN_MASK``, the
       MAC address and ``IP_ADDR`` keep their values. Only the addresses
       below 0x500 reach the bridge
   * - ``mdio``
     - ``MDIO_CMD`` and ``MDIO_STATUS`` at 0 before any frame, a read of
       PHY register 2, a write of register 4 with bits 20:16 of
       ``MDIO_CMD`` set, which read back clear, and a read of it, a write of
       register 17 with a second ``MDIO_CMD`` write answered while that
       frame runs, which must leave ``MDIO_CMD`` and the PHY alone, a read
       of register 17, and a read and a write at an address where no PHY
       answers (0xFFFF, and register 4 of the PHY unchanged).
       ``MDIO_STATUS`` is read after each write every 4 us until bit 31
       clears
   * - ``phy_reset``
     - ``PHY_CTRL`` reads 0, an MDIO write of PHY register 4 is read back,
       a write of 0 to ``PHY_CTRL`` gives no pulse in 30 us, then a request
       that writes 1 twice gives one pulse, checked as given under MDIO
       below. After it ``PHY_CTRL`` reads 0, ``MDIO_CMD`` and ``SCRATCH``
       keep their values, and PHY register 4 reads its default
   * - ``parity``
     - ``PARITY_ALARM`` and ``PARITY_ERRORS`` read with the channels and
       number of the ``parity_error`` steps so far, a write of the lowest
       alarm bit clears that bit alone, a write to ``PARITY_ERRORS``
       clears it, and a write of ones clears the alarm
   * - ``trace_registers``
     - every trace register from 0x400 to 0x42C and 0x430 and 0x4FC read
       at reset, after writes of ones and after writes of zeros
       (``TRACE_CMD`` written with 0): reserved bits read 0,
       ``TRACE_TRIG_EN`` reads 0xFF and then 0x1, the read-only registers,
       0x430 and 0x4FC keep their values, ``SDRAM_STATUS`` reads 1 and
       ``TRACE_STATUS`` 0x10. Then a start and trigger in one write with a
       post count of 64, 100 us later 0x414 to 0x42C read 0, the shadow of
       the last ``TRACE_STATUS`` read, and after a read of ``TRACE_STATUS``
       the stop address 64, the trigger address 0, ``TRACE_WRITTEN`` 64 and
       ``TRACE_LOST`` 0
   * - ``trace_shadow``
     - after a core reset 0x414 to 0x42C read 0 before any ``TRACE_STATUS``
       read, the trace registers are at their reset values, and the capture
       of ``trace_registers`` is kept (stopped, triggered by source 0, stop
       64, trigger 0, 64 words). A trigger command then leaves that record
       as it is, and a start and stop in one write leave the capture
       stopped and untriggered with the stop address and ``TRACE_WRITTEN``
       at 0

The management error checks compare each receive counter by its rise
between two reads of one request, so whether a read counts its own frame
does not matter. Frames that must get no reply are sent untracked, and a
reply to one fails the case as a reply that matches no request. Frames
that the device must refuse are built with sequence numbers that the host
never uses for its own requests.

The burst of ``frame_errors`` is three requests of 64 ``ID`` reads and then
three ``IP_ADDR`` reads padded to 1518 bytes, back to back. A request of 64
reads is a 312-byte frame (a 314-byte record in the receive buffer) that
runs for about 18.6 us at 290 ns per access, and a frame of 1518 bytes takes
12.3 us on the line with its preamble and gap. The requests arrive within
8.0 us, and the long frames end at 20.3, 32.6 and 44.9 us. When the second
long frame is complete, the last two requests and both long frames wait,
3,668 bytes of the 4,088 usable. The third long frame finds at most 734
bytes free, because the last request and the first two long frames wait,
and it runs out of room at about 38.5 us. The engine takes the first long
frame only after the last request, at about 60 us, or at 41 us if every
access took only 200 ns, so the third frame is dropped with 2.5 us to
spare.

The core reset that a ``DOMAIN_RESET`` write gives lasts about 0.4 us, and
the engine reads the next frame only after the reset pulse, so that
request reaches the bridge about 12 core cycles after the reset ends.
Power-on, the only other source of the core reset, also resets the bridge.
``core_reset_held_request`` therefore holds ``core_clk`` low for 2 us once
the core reset has asserted. The reset is released on ``core_clk``, so the
domain stays in reset while the clock is held, and the ``SCRATCH`` write
behind the reset write reaches ``reg_valid`` about 20 core cycles before
the release. ``core_regs`` must then acknowledge it exactly 3 cycles after
the release, as it acknowledges a request presented in that cycle, and the
write must be answered without a repeat. A held ``core_clk`` is outside the
clock plan and serves only to lengthen the reset.

``reset core trace`` holds a read of ``TRACE_STATUS``, ``TRACE_STOP_ADDR``,
``TRACE_TRIG_ADDR``, ``TRACE_WRITTEN`` and ``TRACE_GAP_ADDR`` over the core
reset in the same way. ``trace_ctrl`` takes it in the first cycle after the
release, before a status snapshot taken after the reset can arrive, so the
read copies whatever the core side of the snapshot holds into the shadow.
With no capture before the reset, the trace unit has no address, count or
gap to report: the four shadow registers must read zero, and
``TRACE_STATUS`` 0 or the SDRAM ready bit alone.

Cases
-----

The CI cases are in ``tests/cases/tb/ci`` and use ``PAYLOAD_COLUMNS=240``.
The full-frame cases are in ``tests/cases/tb/full`` and
``tests/cases/tb/raw``.

The trace buffer size is the design parameter ``TRACE_ADDR_WIDTH`` of
``otn_core``, which only simulation changes, like ``PAYLOAD_COLUMNS``. The
buffer holds ``2^TRACE_ADDR_WIDTH`` words from word 0, and the default of 24
is the whole SDRAM. The CI build sets 14, so a raw capture wraps the buffer
after 16,384 words (328 us) and ``trace_raw_capture`` crosses the wrap in
CI. The full-frame builds of ``tb-full`` and ``tb-raw-full`` keep 24. The
harness takes the same width as ``TB_TRACE_ADDR_WIDTH``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Covers
   * - ``trib_amp_nominal``
     - one port, four 2.5G AMP clients, nominal clocks
   * - ``dense_trib_amp``
     - sixteen 2.5G AMP clients at all eight line, ODU1 and client corners
       of ±20 ppm, core fast and transmit slow, dense justification,
       double positive ODTU12 justifications (DR9)
   * - ``dense_trib_amp_slow_core``
     - the same corners with the core slow and the transmit clock fast
   * - ``random_trib_amp``
     - the corners of ``dense_trib_amp`` with every legal justification drawn
       at random, so that +2 then 0, 0 then +2 and −1 then +2 each occur in
       one slot at least once
   * - ``tenG_amp_plus20``, ``tenG_amp_minus20``
     - four 10G AMP clients at +20 or −20 ppm against lines at both corners,
       dense justification, lanes in step (DR4)
   * - ``random_tenG_amp``
     - the clocks of ``tenG_amp_plus20`` with every legal justification drawn
       at random
   * - ``trib_bmp``, ``tenG_bmp``
     - BMP clients beside AMP clients in each port mode
   * - ``mixed_modes``
     - tributary and 10G ports side by side with mixed mappings
   * - ``line_phase_source``
     - the phase source on two tributary and two 10G ports with bit offsets
       of both parities, every client bit-exact and every port aligned
       without a loss
   * - ``jc_one_copy``
     - one corrupted JC copy at a time at both levels, rotating over the
       copies, with no decision changed
   * - ``jc_two_copies``
     - two JC copies corrupted alike, decisions changed and the good copy
       counted
   * - ``mfas_errors_dense``
     - single MFAS bit errors under dense justification (DR6)
   * - ``fas_errors``
     - isolated errored FAS bytes counted without a loss of frame
   * - ``clock_stop_restart``
     - two ports lose their clock in mid-traffic, go to fill and holdover
       and acquire again without a device reset, the others run on, and a
       request waits for the end of the line-receive reset after the clock
       returns (DR2, DR10)
   * - ``clock_offsets_no_false_loss``
     - line clocks at the core offset and 40 ppm from it for 2 ms (DR3)
   * - ``rx_reset_running``
     - line-receive resets of one port at a time with the clock running,
       fill and holdover, the requests behind each reset write (DR11)
   * - ``rx_reset_port0``
     - line-receive resets of port 0 alone, which ``rx_reset_running``
       leaves out
   * - ``lane_lock_loss``
     - lane lock broken by bit errors with the clock running (DR11)
   * - ``core_reset_running``, ``tx_reset_running``
     - core or transmit reset alone in mid-traffic and the transmit edge
       clock stop sequence. The core reset lasts about 0.4 us, and the
       host's next request reaches the bridge about 12 core cycles after it
       ends, so no request is held over it in these cases
   * - ``mode_change_running``
     - port modes changed while traffic runs, bridges flushed (DR10)
   * - ``bmp_change_running``
     - AMP to BMP and back on some channels of two tributary ports and on
       a 10G port while traffic runs. Affected channels go to down and are
       bit-exact again, the others never enter down. JC codes of 11
       injected in some frames show which mapping is in use, and the frame
       in which each 10G change takes over is checked (DR10)
   * - ``config_write_no_change``
     - ``PORT_MODE`` and ``CHAN_BMP`` written with unchanged values, and the
       unused mapping bits of 10G ports changed, with no channel entering
       down and no byte lost
   * - ``stalls_skew``
     - lane skew up to 120 blocks, bit offsets, frame offsets, MFAS start
       values and idle stalls
   * - ``drifting_clocks``
     - every clock sweeping across its range during the run
   * - ``dpll_lock``
     - a tributary port and a 10G port at the ±20 ppm corners with dense
       justification, 6 ms in run, so that all five DPLLs lock (64 samples
       take 5.24 ms). Lock is compared at every sample and read at the end,
       with ``CHAN_FREQ``, and the overhead store is read
   * - ``dpll_unlock``
     - four tributary DPLLs locked, then a stall of 120 blocks on every
       lane of the port takes about 105 words from each elastic FIFO, so
       they unlock, and they lock again 64 samples later. Lock is compared
       with the model at every sample
   * - ``domain_resets_all``
     - every bit of ``DOMAIN_RESET`` in turn with traffic on all ports,
       each reply before its reset and each domain reset once, and a raw
       capture stopped before the SDRAM reset and read back after it
   * - ``mgmt_registers``, ``mgmt_arp``, ``mgmt_bad_fcs``,
       ``mgmt_back_to_back``
     - the management checks of the same names
   * - ``mgmt_lost_reply``
     - ``lost_reply`` and ``lost_reset_reply`` (DR7)
   * - ``host_restart_same_sequence``, ``second_host_sequence``
     - the management checks of the same names (DR13)
   * - ``capture_repeat``
     - the management check of the same name (DR7)
   * - ``trace_events_dense``
     - event trace of three ports at the ±20 ppm corners with dense
       justification across a line-receive reset of one port, every
       record compared
   * - ``trace_raw_capture``
     - raw capture of a 10G port round the CI trace buffer with a
       trigger before the wrap, a trace read refused while it runs, and a
       read across the buffer end, bit-exact against the line data
   * - ``eth_resets_capture``
     - ``eth_rx_clk`` and ``eth_tx_clk`` domain resets alone in
       mid-traffic and mid-capture, a held request after each, and the
       capture bit-exact across both
   * - ``sdram_reset_capture``
     - ``sdram_clk`` domain reset alone in mid-traffic and mid-capture, a
       trace read in the first cycle after it, the capture that the reset
       ended read back bit-exact, and a new capture bit-exact after it
   * - ``trace_core_reset``
     - three event captures of all sixteen channels on two tributary and two
       10G ports, each cut by a core reset 30 to 150 us after it shows
       running, at a point drawn from the seed, and checked as given under
       comparisons. At 240 columns the records fill a 256-word command about
       every 18 us, so each cut capture holds several commands
   * - ``trace_core_reset_masked``
     - ``trace_core_reset`` with each core reset requested in the cycle after
       the store issues a 256-word command, in the first command of the
       capture and 30 to 150 us into the next two. The reset reaches the
       store about 2.4 us later and the command owes words for about
       2.7 us, so 43 words of each command are emptied and written with DQM
       high. ``masked_words`` must be at least 3
   * - ``full_trib_dense``, ``full_tenG_dense``
     - full frames, sixteen 2.5G or four 10G clients at the corners with
       dense justification
   * - ``full_trace_core_reset``
     - ``trace_core_reset`` at full frames with two captures. The records
       come at about 1 Mword/s, so no 256-word command is complete at the
       reset, and what the trace holds is written in the stop sequence
   * - ``full_clock_stop``
     - full frames, one port's clock stopped for 1.5 ms in mid-traffic,
       fill within 1 ms, holdover, the other ports compared throughout, and
       the time to acquire again after the clock returns
   * - ``raw_capture_full``
     - full frames, raw capture of a port with its line at +20 ppm for
       0.37 s, so the whole SDRAM is written and wraps, compared over the
       whole image and read back at the start, the trigger, the wrap and
       the end. The run also gives the written rate and the SDRAM's usable
       rate after refresh and row changes
   * - ``odu1_frame_loss``
     - sixteen 2.5G clients, five errored ODU1 FAS in one tributary take
       that channel to down and back, four in another change nothing, and
       the other fifteen stay in run and bit-exact. ``CHAN_STATUS``,
       ``PORT_STATUS``, the alarms and ``FAS_ERRORS`` are read while the
       channel is down and after it returns
   * - ``mfas_double_error``
     - two MFAS errors in a row on a tributary port reload the multiframe
       counter and take its four channels to down and back, and on a 10G
       port leave the client in run and bit-exact, with the status and
       alarms read
   * - ``odu2_frame_loss``
     - five errored ODU2 FAS in a row on a tributary port and then on a
       10G port, each out of frame and back with the other ports untouched,
       ``FAS_ERRORS`` at 5 and the errored FAS and frame loss bits of
       ``PORT_ALARM``
   * - ``dpll_saturation``
     - ``F_NOMINAL_2G5`` 2.8% below the client rate with the largest gains,
       so the four integrators of a tributary port run into their upper
       limit, and leave it once the word is nominal again
   * - ``dpll_clamp``
     - ``F_NOMINAL_10G`` 2.8% above the rate of a 10G client, so its
       integrator runs into the lower limit, then ``F_NOMINAL_10G`` at 0
       for one sample, whose negative ``f`` is clamped to 0, and the loop
       back within 128 words of centre
   * - ``trace_start_running``
     - a raw capture that has wrapped and triggered is restarted by a start
       command, the new capture runs without the triggered and wrapped bits
       and is bit-exact from word 0 after its start, then start and stop in
       one write
   * - ``raw_capture_gap_clock``
     - raw capture of a port whose clock stops for 30 us, one gap at
       ``TRACE_GAP_ADDR`` with no zero word, and the gap bit cleared by
       the next start
   * - ``raw_capture_gaps``
     - raw capture across a clock stop and then a line-receive reset of the
       captured port, two gaps with ``TRACE_GAP_ADDR`` at the first
   * - ``sdram_row_miss``
     - trace reads back to back in two rows of one bank, and short captures
       written from word 0 right after a read of another row, with the row
       misses on both paths counted at the SDRAM pins
   * - ``sdram_reset_trace_read``
     - SDRAM reset of a running capture with a trace read queued behind the
       reset write, refused as busy while the controller restarts, then
       the kept capture read back and a new capture bit-exact
   * - ``eth_rx_reset_reading``
     - ``eth_rx_clk`` reset while the engine still reads the frame of the
       reset write, a request in the receive buffer lost and answered on
       its repeat, counters of the management port exact, and a raw capture
       bit-exact across it
   * - ``lane_marker_missing``
     - a marker left out on one lane of a tributary port and of a 10G port,
       one alignment loss each with the lanes locked, fill, holdover and
       the port aligned again, the other ports untouched
   * - ``lane_marker_wrong``
     - a marker with a wrong lane number on lane 0 of a tributary port and
       one with a wrong sequence count on a 10G port, with the outcome of
       ``lane_marker_missing``
   * - ``lane_swap``
     - the lanes of a skewed tributary port reversed in mid-traffic, one
       alignment loss and no alignment for 500 us with the lanes locked,
       then the port aligned again with the lanes straight
   * - ``lane_skew_beyond``
     - one lane of a port 940 blocks (about 830 words) late and then early,
       no deskew buffer overflow and no alignment while the markers held on
       the lanes differ in sequence count, then the lanes in step and the
       port aligned again
   * - ``lane_header_sparse``
     - bursts of 15 invalid headers at least 222 blocks apart on every lane
       of a tributary port and on one lane of a 10G port, with every lane
       locked, every port aligned and every client bit-exact throughout
   * - ``mgmt_frame_errors``, ``mgmt_request_errors``,
       ``mgmt_address_change``, ``mgmt_unmapped_reads``
     - the management checks ``frame_errors``, ``request_errors``,
       ``address_change`` and ``unmapped_reads``, with four clients of port 0
       compared throughout
   * - ``core_reset_held_request``
     - a ``SCRATCH`` write held at the bridge through a core reset, taken
       in the first cycle after it and answered once, with a tributary and
       a 10G port acquiring again
   * - ``trace_core_reset_held_read``
     - a read of ``TRACE_STATUS`` and the trace shadow held at the bridge
       through a core reset with no capture before it, taken in the first
       cycle after it, with the shadow reading zero
   * - ``mdio_registers``
     - the management check ``mdio``
   * - ``phy_reset``
     - the management check ``phy_reset``
   * - ``parity_errors``
     - three stored-bit errors on channel 1 and two on channel 6, the
       ``parity`` check, and one more on channel 4 that the final check
       finds. The clients stay bit-exact and no channel goes down
   * - ``trace_registers``
     - the management check ``trace_registers``, a core reset and
       ``trace_shadow``
   * - ``trace_triggers``
     - event captures with a post count of 256 under one disagreeing
       ODTU12 JC copy on channel 5 in every multiframe and two invalid OPU1
       JC copies on channel 0 in every second ODU1 frame. No trigger with
       the default enables or with the JC sources enabled and channels 0
       and 5 masked out, then sources 5, 4 and both (4 reported, since both
       fire in one cycle). Source 1 masked out and enabled across a
       line-receive reset of port 1, and source 2 at a clock stop of port 1
   * - ``trace_gap``
     - raw capture of port 0 across a line-receive reset of that port,
       checked with ``trace_check gap``
   * - ``slip_odtu``
     - two JC copies of an ODTU12 justification corrupted alike on channel
       5, so that its ODU1 gains -1, +1 and then +2 bytes, each counted once
       with its value in ``LAST_SLIP``, while the other fifteen channels
       stay in run and bit-exact. An event capture with source 6 and
       channel 5 masked runs on through a slip of channel 6 and is
       triggered by source 6 at the next slip of channel 5
   * - ``slip_odu2``
     - five errored ODU2 FAS and then two MFAS errors on a tributary port
       with no slip counted (DR26), then 7 bytes added to the ODU2 stream of
       that port, counted with bit 16 on its four channels, and 300 bytes
       taken from a 10G port, counted on channel ``4p`` alone
   * - ``slip_no_count_line``
     - ODU2 bytes added or taken just before a line-receive reset, a clock
       stop, lane errors and the core reset, with no slip counted after any
       of them
   * - ``slip_no_count_config``
     - no slip after two mode changes, and after a mapping change whose
       channel comes back with its ODU1 three bytes later
   * - ``slip_count_clear``
     - ``SLIP_COUNT`` read, a slip, the clearing write and a read of 0 with
       ``LAST_SLIP`` kept, then one more slip counted from zero. A slip in
       the cycle of the clearing write is not aimed at, for the reason given
       below
   * - ``slip_raw_capture``
     - raw capture of a tributary port stopped by source 6 at a slip of
       channel 4, with the corrupted JC blocks in the image ahead of the
       trigger word (DR30)
   * - ``hist_corners_dense``
     - every history bin of two tributary and two 10G ports at the
       ±20 ppm corners with dense stuffing and an interval of three frames,
       read twice, the second time after the ring of 16 bins has wrapped
   * - ``hist_corners_random``
     - the same with every legal justification drawn at random, an
       interval of five frames and the 10G corners that
       ``hist_corners_dense`` leaves out
   * - ``hist_ring_advance``
     - bins read while the ring advances at an interval of one frame, each
       read whole and placed by ``HIST_INTERVALS`` (DR29)
   * - ``hist_not_in_run``
     - an ODU1 frame loss on channel 1 and a mapping change on channel 6,
       whose bins of the intervals that hold the restart are flagged not in
       run while every other bin stays clear
   * - ``hist_interval_write``
     - ``HIST_INTERVAL`` written twelve times while intervals run, also
       with 0, so that intervals end both at the next frame start and at the
       new length
   * - ``hist_core_reset``
     - the history registers read in the first cycle after a core reset,
       every bin zero after it, and the intervals counted again from the
       first frame in frame
   * - ``hist_limits``
     - limits from the specification's ranges at ±20 ppm for an interval of
       64 frames with no trigger, a client at +900 ppm that fires source 7
       on its channel, and windows that exclude zero at the levels that a
       port mode does not compare with no trigger from them (DR27)
   * - ``trace_lost_records``
     - four 10G ports restarted by eight ``PORT_MODE`` writes in one
       request while all sixteen channels are traced, so that state changes
       come about 15 cycles apart and records are lost, each counted in
       ``TRACE_LOST`` with ``TRACE_STATUS`` bit 6 set
   * - ``trace_state_pairs``
     - a 10G mapping change under an event trace, whose run, down and
       prefill come in consecutive cycles, so the second record of every
       channel waits in its slot behind the first and nothing is lost
   * - ``dpll_clamp_high``
     - ``F_NOMINAL_10G`` at 0xFFFFFFFF for one sample with the fill above
       centre, so ``f`` is clamped at 2^32 - 1, the port restarted in the
       request that restores the word, and the loop back from a holdover
       word about 7% fast
   * - ``lane_marker_upper_only``
     - a marker row without its lane-0 marker on a tributary and on a 10G
       port, one alignment loss each with the lanes locked, fill, holdover
       and the port aligned again, the other ports untouched
   * - ``raw_trigger_lag``
     - four raw captures triggered by ``TRACE_CMD`` at the top and the
       bottom of the 256-word command cycle, each trigger word within the
       bound of the interface reference
   * - ``tenG_bmp_late``
     - a 10G port changed from AMP to BMP and back with late writes, the
       client bit-exact from the first byte after each restart

The fill assertions of every case cover DR5, and the reads of
``COUNTER_OVERRUN`` and ``HIST_OVERRUN`` at the end of every case cover
DR28, the cases with dense justification included. A host clear of a
counter in the cycle of a hardware increment is not aimed at the top level,
because the line traffic sets the event cycles. The register unit test
covers it for every counter kind and alarm register, and the history unit
testbench for ``SLIP_COUNT`` with a slip from two cycles before to two
cycles after the clearing write.

Only ``dpll_lock`` and ``dpll_unlock`` keep channels in run for the 64
samples that DPLL lock needs, and only ``dpll_unlock``, ``dpll_saturation``
and ``dpll_clamp`` give samples with a fill error above 64 words. No client
offset within the justification range reaches a limit of the DPLL, which
needs a frequency error of about 1%, so ``dpll_saturation`` and
``dpll_clamp`` hold the fill error with the nominal word. A settling after
saturation takes about 200 samples (16 ms) at the largest gains, so both
cases stop once the loop has turned back. ``dpll_clamp_high`` clamps ``f``
at 2^32 - 1 for one sample and restarts the port at once, because the elastic
FIFO would empty long before the next sample (specification, section
"DPLL"). ``check_overhead`` reads the
store at the positions that ``port_oh`` uses, PSI byte ``m`` at byte ``m``
and row ``r``, column ``k`` of the last frame at byte
``0x100 + 16(r - 1) + k - 1``, because the interface reference gives only
the port and byte fields of ``OH_ADDR``.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``make tb-ci``
     - every CI case in both views, part of ``make ci``
   * - ``make tb-full``
     - the full-frame cases in both views, outside CI
   * - ``make tb-raw-full``
     - the raw capture at full frames (``tests/cases/tb/raw``), silicon
       view only, outside CI, with a limit of three hours
   * - ``make tb-case CASE=name [TB_VIEW=fpga]``
     - one case, output to the terminal
   * - ``make tb-plant``
     - the planted-fault check below

Every run ends with one summary line, for example::

   PASS dense_trib_amp sim 1036 us wall 6.8 s clients 16 bytes 336012 decisions 916 justifications 916 dpll 112 requests 10 failures 0

Failures are printed as they happen with the simulated time and core
cycle, the first 40 in full. ``tb-ci``, ``tb-full`` and ``tb-raw-full``
write one result per case and view under ``build/tb/<view>-p<columns>/results``
and a summary in ``build/tb/summary-p<columns>.txt`` (``summary-raw.txt`` for
the raw capture). They fail if a case fails, does not
build, crashes, times out (900 s wall clock by default, ``TB_TIMEOUT``),
ends without a summary line, or has a case file that cannot be parsed.
Cases run as separate make jobs, so ``-j`` sets the parallelism.

Planted faults
--------------

``tests/cases/tb_plants.tsv`` lists faults planted in copies of the RTL,
one per row with an identifier, the RTL file, a ``sed -E`` expression, the
case that must fail and a description. ``make tb-plant`` builds each copy
under ``build/tb/plant/<id>`` and runs the named case. It fails if a case
passes, if a pattern no longer matches, or if a copy does not build.

Every row is listed here.

.. list-table::
   :header-rows: 1

   * - Row
     - File
     - Case
     - Fault
   * - ``jc_single_copy``
     - ``jc_engine.sv``
     - ``jc_one_copy``
     - JC vote reads only the first copy
   * - ``pjo2_always_data``
     - ``jc_engine.sv``
     - ``dense_trib_amp``
     - ODTU12 double positive justification passes PJO2 as data
   * - ``mfas_no_flywheel``
     - ``port_oh.sv``
     - ``mfas_errors_dense``
     - a single MFAS error reloads the multiframe counter
   * - ``fixed_stuff_kept``
     - ``port_oh.sv``
     - ``tenG_amp_plus20``
     - CBR10G fixed stuff columns taken as client data
   * - ``bridge_not_centered``
     - ``port_tx.sv``
     - ``trib_amp_nominal``
     - lane bridge read as soon as it holds a word
   * - ``bridge_no_flush``
     - ``port_tx.sv``
     - ``mode_change_running``
     - lane bridges keep their words on entry to down
   * - ``monitor_fast_toggle``
     - ``clk_monitor.sv``
     - ``clock_offsets_no_false_loss``
     - clock monitor samples a bit that toggles every line clock edge
   * - ``packer_not_held``
     - ``otn_core.sv``
     - ``rx_reset_running``
     - 10G stripe and byte packers take bytes that arrive after the entry to down
   * - ``bmp_change_whole_port``
     - ``otn_core.sv``
     - ``bmp_change_running``
     - a mapping change takes every channel of its port to down
   * - ``dpll_lock_early``
     - ``dpll.sv``
     - ``dpll_lock``
     - DPLL lock declared after 63 samples within 8 words instead of 64
   * - ``holdover_not_in_prefill``
     - ``chan_buffer.sv``
     - ``trib_amp_nominal``
     - holdover flag cleared in prefill while the NCO still runs at the holdover word
   * - ``kept_reply_ignored``
     - ``mgmt_engine.sv``
     - ``mgmt_lost_reply``
     - a repeated request is executed again instead of getting the kept reply
   * - ``session_not_compared``
     - ``mgmt_engine.sv``
     - ``host_restart_same_sequence``
     - the kept reply is matched on the sequence number alone
   * - ``reset_before_reply``
     - ``mgmt_reset.sv``
     - ``rx_reset_port0``
     - a domain reset pulse does not wait for its reply to leave
   * - ``fcs_not_checked``
     - ``eth_rx.sv``
     - ``mgmt_bad_fcs``
     - received frames are taken without an FCS check
   * - ``raw_halves_swapped``
     - ``trace_raw.sv``
     - ``trace_raw_capture``
     - raw capture puts the later line cycle in bits 31:16
   * - ``event_level_lost``
     - ``trace_ctrl.sv``
     - ``trace_events_dense``
     - justification records lose the OPU1 level bit
   * - ``read_not_refused``
     - ``trace_store.sv``
     - ``trace_raw_capture``
     - a trace read is served while capture runs
   * - ``bridge_rdata_flipped``
     - ``reg_bridge.sv``
     - ``trib_amp_nominal``
     - the register bridge returns read data with bit 0 inverted
   * - ``arp_target_ignored``
     - ``mgmt_engine.sv``
     - ``mgmt_arp``
     - ARP requests for any address are answered
   * - ``store_addr_not_wrapped``
     - ``trace_store.sv``
     - ``trace_raw_capture``
     - the write address runs past the end of a short trace buffer
   * - ``oh_mapping_mid_frame``
     - ``port_oh.sv``
     - ``bmp_change_running``
     - in 10G mode the mapping is taken at word 144 of the frame, not at its start
   * - ``warm_stop_addr_cleared``
     - ``trace_store.sv``
     - ``sdram_reset_capture``
     - an sdram_clk domain reset clears the stop address of the kept capture
   * - ``capture_record_not_kept``
     - ``trace_store.sv``
     - ``sdram_reset_capture``
     - the capture record resets with the sdram_clk domain instead of at power-on only
   * - ``warm_power_up_wait``
     - ``sdram_ctrl.sv``
     - ``sdram_reset_capture``
     - every sdram_clk domain reset runs the 200 us power-up wait again
   * - ``odu1_loss_after_six``
     - ``chan_demap.sv``
     - ``odu1_frame_loss``
     - the ODU1 framer needs six errored FAS in a row to leave frame
   * - ``odu1_loss_whole_port``
     - ``otn_core.sv``
     - ``odu1_frame_loss``
     - the loss of one ODU1 takes every channel of its port to down
   * - ``mfas_never_reloads``
     - ``port_oh.sv``
     - ``mfas_double_error``
     - every MFAS mismatch is flown through, so two in a row never reload the counter
   * - ``odu2_loss_after_six``
     - ``port_align.sv``
     - ``odu2_frame_loss``
     - the ODU2 framer needs six errored FAS in a row to leave frame
   * - ``integrator_wraps_high``
     - ``dpll.sv``
     - ``dpll_saturation``
     - the DPLL integrator wraps instead of saturating at its upper limit
   * - ``integrator_wraps_low``
     - ``dpll.sv``
     - ``dpll_clamp``
     - the DPLL integrator wraps instead of saturating at its lower limit
   * - ``freq_wraps_below_zero``
     - ``dpll.sv``
     - ``dpll_clamp``
     - a negative frequency word wraps instead of being clamped to 0
   * - ``restart_waits``
     - ``trace_store.sv``
     - ``trace_start_running``
     - a start command while a capture runs waits for that capture to end
   * - ``start_stop_runs``
     - ``trace_store.sv``
     - ``trace_start_running``
     - a start and stop in one write leave the capture running
   * - ``gap_addr_at_base``
     - ``trace_store.sv``
     - ``raw_capture_gap_clock``
     - TRACE_GAP_ADDR points past the words buffered when the line-receive reset came
   * - ``row_miss_as_hit``
     - ``sdram_ctrl.sv``
     - ``sdram_row_miss``
     - a transfer to another row of an open bank uses the open row
   * - ``read_before_ready``
     - ``trace_store.sv``
     - ``sdram_reset_trace_read``
     - a trace read is taken while the SDRAM controller restarts
   * - ``rx_reset_keeps_reading``
     - ``mgmt_engine.sv``
     - ``eth_rx_reset_reading``
     - the engine keeps reading a frame after the receive buffer resets under it
   * - ``align_missing_marker_kept``
     - ``port_align.sv``
     - ``lane_marker_missing``
     - a marker missing on a lane where lane 0 has one leaves the port aligned
   * - ``align_marker_lane_unchecked``
     - ``port_align.sv``
     - ``lane_marker_wrong``
     - the lane number of a marker is not checked while aligned
   * - ``align_marker_sequence_unchecked``
     - ``port_align.sv``
     - ``lane_marker_wrong``
     - the sequence count of a marker is not checked while aligned
   * - ``hunt_lane_numbers_ignored``
     - ``port_align.sv``
     - ``lane_swap``
     - the hunt aligns on markers with wrong lane numbers
   * - ``hunt_marker_held_full``
     - ``port_align.sv``
     - ``lane_skew_beyond``
     - a held marker is never dropped, so a deskew buffer overflows during the hunt
   * - ``hunt_ahead_ignored``
     - ``port_align.sv``
     - ``lane_skew_beyond``
     - the hunt takes markers of lanes ahead of lane 0 as matching
   * - ``hunt_behind_ignored``
     - ``port_align.sv``
     - ``lane_skew_beyond``
     - the hunt takes markers of lanes behind lane 0 as matching
   * - ``lock_errors_never_expire``
     - ``lane_rx.sv``
     - ``lane_header_sparse``
     - invalid headers older than 64 blocks still count against lane lock
   * - ``preamble_any_byte``
     - ``eth_rx.sv``
     - ``mgmt_frame_errors``
     - the receive MAC takes any byte before the SFD as preamble
   * - ``oversize_one_late``
     - ``eth_rx.sv``
     - ``mgmt_frame_errors``
     - a frame of 1519 bytes is taken
   * - ``full_buffer_committed``
     - ``eth_rx.sv``
     - ``mgmt_frame_errors``
     - a frame that found the receive buffer full is committed with its missing bytes
   * - ``register_count_65``
     - ``mgmt_engine.sv``
     - ``mgmt_request_errors``
     - a register request of 65 items is executed
   * - ``short_request_executed``
     - ``mgmt_engine.sv``
     - ``mgmt_request_errors``
     - a request shorter than its count is executed
   * - ``default_mac_matched``
     - ``mgmt_engine.sv``
     - ``mgmt_address_change``
     - received frames are matched against the default MAC address, not MAC_ADDR_HI and MAC_ADDR_LO
   * - ``high_address_bits_ignored``
     - ``mgmt_engine.sv``
     - ``mgmt_unmapped_reads``
     - an item address with bits 31:12 set crosses to the core
   * - ``port_status_aliased``
     - ``core_regs.sv``
     - ``mgmt_unmapped_reads``
     - unmapped addresses 0x050 to 0x07F read PORT_STATUS
   * - ``bridge_reset_by_core``
     - ``mgmt_top.sv``
     - ``core_reset_held_request``
     - the core side of the register bridge resets with the core, so a held request is presented again after the reset
   * - ``first_cycle_skipped``
     - ``core_regs.sv``
     - ``core_reset_held_request``
     - core_regs takes no request in its first cycle after a reset
   * - ``rx_er_ignored``
     - ``eth_rx.sv``
     - ``mgmt_frame_errors``
     - RX_ER inside a frame is ignored
   * - ``mdio_turnaround_driven``
     - ``mdio_master.sv``
     - ``mdio_registers``
     - the MDIO master drives the first turnaround bit of a read
   * - ``phy_pulse_short``
     - ``mgmt_reset.sv``
     - ``phy_reset``
     - the PHY reset pulse is one eth_tx_clk cycle short
   * - ``parity_byte0_only``
     - ``chan_buffer.sv``
     - ``parity_errors``
     - the elastic FIFO parity check covers byte 0 only
   * - ``trace_shadow_live``
     - ``trace_ctrl.sv``
     - ``trace_registers``
     - the trace status shadow follows the snapshot at every cycle, not only at a TRACE_STATUS read
   * - ``disagree_trigger_unmasked``
     - ``trace_ctrl.sv``
     - ``trace_triggers``
     - the JC disagreement trigger ignores TRACE_CHAN_MASK
   * - ``raw_gap_not_flagged``
     - ``trace_store.sv``
     - ``trace_gap``
     - a raw capture gap is not flagged in TRACE_STATUS bit 7
   * - ``start_stop_shadow``
     - ``trace_store.sv``
     - ``trace_registers``
     - a start and stop in one write leave the capture running
   * - ``odu1_kept_odu2_loss``
     - ``otn_core.sv``
     - ``slip_odu2``
     - the ODU1 references are kept while ``port_oh`` passes no slot bytes
   * - ``odu2_slip_sign``
     - ``port_align.sv``
     - ``slip_odu2``
     - an ODU2 slip is reported with the wrong sign
   * - ``odu2_slip_not_fanned``
     - ``chan_history.sv``
     - ``slip_odu2``
     - an ODU2 slip of a tributary port counts on channel ``4p`` alone
   * - ``odu1_slip_sign``
     - ``chan_demap.sv``
     - ``slip_odtu``
     - an ODU1 slip is reported with the wrong sign
   * - ``slip_trigger_unmasked``
     - ``trace_ctrl.sv``
     - ``slip_odtu``
     - trigger source 6 ignores ``TRACE_CHAN_MASK``
   * - ``slip_trigger_late``
     - ``trace_ctrl.sv``
     - ``slip_odtu``
     - trigger source 6 is taken three cycles late
   * - ``odu2_kept_align_loss``
     - ``port_align.sv``
     - ``slip_no_count_line``
     - the ODU2 reference is kept across a loss of lane lock or alignment
   * - ``odu1_kept_bmp_change``
     - ``otn_core.sv``
     - ``slip_no_count_config``
     - the ODU1 reference is kept across a mapping change
   * - ``last_slip_cleared``
     - ``chan_history.sv``
     - ``slip_count_clear``
     - a write of ``SLIP_COUNT`` also clears ``LAST_SLIP``
   * - ``slip_source_from_limit``
     - ``trace_ctrl.sv``
     - ``slip_raw_capture``
     - trigger source 6 fires on the limit trigger instead of the slip
       trigger
   * - ``hist_end_window_earlier``
     - ``chan_history.sv``
     - ``hist_corners_dense``
     - an event that arrives while the bins of an ended interval are
       written counts in that interval
   * - ``hist_ring_of_eight``
     - ``chan_history.sv``
     - ``hist_corners_random``
     - the ring of bins has 8 entries
   * - ``hist_shadow_every_read``
     - ``chan_history.sv``
     - ``hist_ring_advance``
     - the bin shadow is taken again at every read
   * - ``hist_length_equal``
     - ``chan_history.sv``
     - ``hist_interval_write``
     - an interval whose count has passed a new ``HIST_INTERVAL`` never ends
   * - ``hist_unwritten_bin_read``
     - ``chan_history.sv``
     - ``hist_core_reset``
     - the bin that the next interval end writes reads its RAM word before
       the ring has wrapped
   * - ``hist_not_run_last_cycle``
     - ``chan_history.sv``
     - ``hist_not_in_run``
     - the not-in-run flag takes only the last cycle of the interval
   * - ``hist_limit_levels_swapped``
     - ``chan_history.sv``
     - ``hist_limits``
     - the ODTU12 and OPU1 levels are compared with each other's limits
   * - ``lost_changes_uncounted``
     - ``trace_ctrl.sv``
     - ``trace_lost_records``
     - lost state-change records are not counted in TRACE_LOST
   * - ``change_spare_stale``
     - ``trace_ctrl.sv``
     - ``trace_state_pairs``
     - a state change that waits behind another takes the fields of the first
   * - ``freq_wraps_above_max``
     - ``dpll.sv``
     - ``dpll_clamp_high``
     - a frequency word above 2^32 - 1 wraps instead of being clamped
   * - ``align_upper_marker_kept``
     - ``port_align.sv``
     - ``lane_marker_upper_only``
     - a marker on lanes 1 to 3 in a row where lane 0 has none leaves the port aligned
   * - ``commands_claimed_late``
     - ``trace_store.sv``
     - ``raw_trigger_lag``
     - the store claims words for a write command only when 16 more are buffered
   * - ``masked_write_dqm_low``
     - ``sdram_ctrl.sv``
     - ``trace_core_reset_masked``
     - words that a core reset emptied under a write command are written with DQM low
   * - ``owed_words_unmasked``
     - ``trace_store.sv``
     - ``trace_core_reset_masked``
     - the store never masks the owed words that a core reset emptied

Unit testbenches
----------------

The trace unit, the SDRAM controller, the management unit and the history
unit are also tested alone, each against models of its neighbours, before
the top-level testbench sees them together. Their targets are listed at the
end of this section.

SDRAM model
~~~~~~~~~~~

``tb/sdram_model.cpp`` is a behavioral model of the trace SDRAM, a 512 Mbit
x32 SDR device with 4 banks of 8192 rows and 512 columns. Its figures are
those of "IS42S32160F / IS45S32160F 16M x 32 512Mb synchronous DRAM", speed
grade -7 (sections "Features", "AC electrical characteristics" and
"Initialization"). ``SdramModel::clock`` is called once per rising edge of
``sdram_clk`` with the ``otn_core`` outputs as they are after that edge, and
returns the value for ``sdram_dq_in`` until the next edge. The model holds
the I/O registers of the top level itself, so a command that leaves the core
in cycle ``n`` is taken by the device at edge ``n + 2``, and its read data
appears at ``sdram_dq_in`` in cycle ``n + 2 + CL``.

The storage is the full 16M x 32 array with a written mask per byte, 80 MB
in all. The data array is left uninitialized, so the host maps only the
pages that a run writes. A back door (``peek``, ``poke``, ``written``)
addresses words by bank, row and column, and statistics count commands,
words, refreshes and the longest gap between refreshes.

``SdramTiming::at`` takes the clock period and a tolerance. Minimum times
are rounded up at the fast limit of the clock, and tRAS max and the refresh
window are taken at the slow limit. The testbenches take the clock as
20 ppm off, so a minimum of exactly two periods needs three cycles, as in
the controller. Beyond the figures of the specification the model holds
tRAS max (100 us, 9,999 cycles) and the power-up wait of the datasheet
(100 us with CKE and DQM high, 10,001 cycles). CAS latency 2 needs a period
of at least 10 ns, so it is used only with a nominal clock.

Every violation is recorded with its cycle and a parameter name, and the
testbench that owns the model fails on any of them.

.. list-table:: SDRAM model checks
   :header-rows: 1

   * - Name
     - Violation
   * - ``tRCD``, ``tRP``, ``tRAS``, ``tRAS max``, ``tRC``, ``tRRD``,
       ``tDPL``, ``tMRD``, ``tRFC``
     - command earlier than the parameter allows, or a bank open too long
   * - ``init``
     - command during the power-up wait, DQM low in it, no PRECHARGE ALL
       first, too few refreshes, or ACTIVE before the mode register is set
   * - ``state``
     - command to a bank in the wrong state, refresh or mode set with a
       bank open, interrupted auto precharge
   * - ``mode``, ``CL``
     - reserved mode register code, CAS latency too short for the clock
   * - ``contention``, ``turnaround``
     - DQ driven by the controller while the device drives read data, or
       in the cycle after it, which the device still holds for tHZ
   * - ``DQ``
     - unmasked write data not driven
   * - ``unwritten``
     - read data of a byte that was never written leaves the device
   * - ``tREF``, ``tREFI``
     - refresh rules below
   * - ``CKE``
     - CKE low during a burst, or a command on the edge that leaves
       power-down

Refresh is checked by two rules. The binding rule is the datasheet's. The
refresh commands walk through the rows in order, and every row must be
refreshed again within 64 ms (``tREF``), which a run of 64 ms or more
exercises. Shorter runs are held to distributed refresh. After
initialization the refresh count may trail the elapsed time divided by
7.8125 us (64 ms / 8192) by at most 8 commands (``tREFI``). A testbench can
pause the second rule while the controller's domain is in reset, and it
restarts from zero, because the controller's refresh timer restarts too.

The model's self-test (``make sdram-model-test``) runs clean sequences at
CL 2 and 3, full-page, interleaved and auto-precharge bursts, DQM masking,
power-down and 64 ms of refresh, and then plants each violation of the
table once. It builds a copy of the model without its tRCD check and
requires the self-test to fail on it.

SDRAM controller testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/sdram/sdram_tb.cpp`` drives ``sdram_ctrl`` alone in Verilator
with the model on its pins. The model is set to the controller's own
power-up rule (200 us and 8 refreshes). The CL 2 run takes the clock as
nominal. Every word written through the controller is kept in a reference
image. The testbench does not drive ``cold_n``, so it sees every domain
reset as power-on.

.. list-table:: Phases
   :header-rows: 1

   * - Phase
     - Content
   * - power-up
     - a write waits at the port from reset, and must not be taken before
       ``ready``
   * - single words
     - every bank, rows 0, 1, 4095 and 8191, columns 0, 1, 255 and 511
   * - row and bank changes
     - back-to-back commands to other rows of one bank and to all banks,
       single words in two rows of one bank
   * - short row misses
     - 600 single words alternating between two rows, so refreshes fall
       behind short commands
   * - random commands
     - 400 commands of 1 to 256 words, writes and reads back to back
   * - streams
     - 200,000 words as fast as taken, and 200,000 words offered at
       1.6 Gb/s, both read back
   * - reset
     - ``rst_n`` asserted for 20 cycles under running writes and a read,
       a write presented in the first cycle after it
   * - full length (``--full``)
     - all 16,777,216 words written as one stream and read back

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``init``
     - ``ready`` at least 200 us after reset, after the device's
       initialization
   * - ``handshake``
     - no command taken before ``ready``, ``wr_pop`` only inside a write
   * - ``count``
     - every read returns exactly its count, no ``rd_valid`` without a read
   * - ``data``
     - every word read equals the reference
   * - ``image``
     - every reference word equals the model's array through the back
       door, and the device holds no other word
   * - ``rate``
     - sustained write rate with refresh of at least 0.5 words per cycle
       (1.6 Gb/s), reported against 0.7 (2.24 Gb/s)
   * - ``backlog``
     - at 1.6 Gb/s no more than 1024 words wait
   * - ``reset_quiet``
     - ``ready``, ``cmd_ready``, ``wr_pop`` and ``rd_valid`` low in reset
   * - ``reset``, ``reset_first_command``, ``reset_keeps_data``
     - ready again after the reset, the waiting write done and read back,
       and data written before the reset unchanged
   * - model names
     - one failure per model parameter that was violated

Smoke benches
~~~~~~~~~~~~~

Two smaller benches run in CI beside the unit testbenches.
``make sdram-test`` runs ``tests/unit/sdram_own/sdram_test.cpp`` on
``sdram_ctrl`` with a checker of its own in four builds (silicon and FPGA
view, 143 MHz and CAS latency 2). It drives ``cold_n`` and checks the warm
restart after a domain reset (``warm_restart``, ready within 100 cycles)
and the command inhibit on the pins when a reset asserts (``reset_sync``).
``make trace-smoke`` runs ``tests/unit/trace_own/trace_tb.sv`` on
``trace_top`` in the FPGA view, with a behavioral SDRAM controller that
takes one command at a time, with a gap before each and a refresh gap every
780 cycles. Its 37 checks cover the register defaults, raw and event
captures, triggers, a start while running, a second start before the first
capture has begun, a start written while a trace read is served, core,
line-receive and SDRAM domain resets, the two-deep state-change slot, the
fill and DPLL record per frame, the raw capture gap and the status snapshot.
``make trace-smoke-faults`` and ``make sdram-faults`` plant faults in copies
of the RTL, and every one must fail its bench.

Trace unit testbench
~~~~~~~~~~~~~~~~~~~~

``tests/unit/trace/trace_tb.cpp`` drives ``trace_top`` with ``sdram_ctrl``
and the SDRAM model under it (``trace_harness.sv``). ``core_clk``,
``sdram_clk`` and the four line-receive clocks run with their own offsets
and phases. In the FPGA view the line clocks run at 200 MHz with ``rx_en``
on every other cycle. Every line port carries its own pseudo-random 16-bit
sequence.

In event mode the harness makes justification events on both levels, DPLL
samples and state changes on random channels, and all sixteen channels
sample together every 1024 cycles. Port ``p`` starts a frame every
``512 + 128p`` core cycles. Two events of one source are at least 320 core
cycles apart. By default a fill and DPLL record (kind 2) is expected at
every ``dpll_sample`` of a masked channel. With ``--kind2=frame`` it is
expected at every frame start of the channel's port, as the interface
reference gives. Records are matched to events by kind, channel, frame
count, detail and frequency word, and the cycle stamp must keep one offset
from the harness's cycle count. The order of records is free, and events
younger than 4096 cycles at the stop need not be in the buffer.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``registers``
     - SDRAM ready in ``TRACE_STATUS`` and ``SDRAM_STATUS``, reset values
   * - ``event_records``, ``event_timestamp``
     - every record matches an event of the masked channels at its cycle
   * - ``event_trigger``
     - an invalid JC on channel 5 triggers (source 4), the stop follows
       the trigger address by ``TRACE_POST_COUNT`` or one more, no record
       lost, the trigger record within 64 words before and 256 words after
       the trigger address
   * - ``event_lost``
     - events in every other cycle: records written plus ``TRACE_LOST``
       equal records made
   * - ``raw_data``
     - every word is two consecutive cycles of the captured port, earlier
       in bits 31:16, in one run from word 0
   * - ``raw_trigger``
     - register trigger, stop and written count as above, not wrapped, no
       overflow, trigger word within 8192 line cycles before the trigger
       write
   * - ``busy_read``
     - a trace read during capture is answered busy with no data
   * - ``trace_read``
     - reads after the stop return exactly the SDRAM contents
   * - ``reset_rx_other``
     - a line reset of another port leaves a running capture exact
   * - ``reset_rx_own``
     - a line reset of the captured port leaves at most one gap
   * - ``reset_core``
     - no acknowledge in reset, a register read in the first cycle after
       it is answered with the reset value, and a new capture is exact
   * - ``reset_sdram``
     - no acknowledge in reset, a trace read in the first cycle after it is
       refused busy while the SDRAM initializes, and a new capture is exact
   * - ``raw_wrap`` (``--full``)
     - the whole buffer read from the stop address is one exact run

Trace reset testbench
~~~~~~~~~~~~~~~~~~~~~

``tests/unit/trace_reset/trace_reset_tb.cpp`` drives ``trace_reset_harness.sv``,
which holds ``rst_ctrl``, ``trace_top`` and ``sdram_ctrl`` wired as in
``otn_core``, with the SDRAM model on the pins. Only raw captures are made,
in the silicon view. Time is kept in femtoseconds, so a reset request can
change exactly at an ``sdram_clk`` edge. ``sdram_clk`` runs at 10 ns and the
line clocks at their offsets of the trace unit testbench. ``core_clk`` runs
at 20.023 ns, so its phase to ``sdram_clk`` drifts, except while a line reset
is placed. The model takes the pins as they stand at each ``sdram_clk``
edge, as the output register of the top level does, so a pin that a reset
changes between edges is seen as the device would see it.

Each case starts a capture on the next port with a post-trigger count of
2^22, presets 8,192 words of the SDRAM to a marker, and triggers from
``TRACE_CMD`` in about half the cases. The reset then comes at an offset
after an ``sdram_clk`` edge, from 0 (the same instant) through the cycle.
An SDRAM reset is a 128 ns request pulse into ``rst_ctrl``. A line-receive
reset is either a request pulse or a clock loss, in which the port's clock
stops and ``clock_present`` falls for 2 us. It reaches the unit at a
``core_clk`` edge, so ``core_clk`` is aligned to put that edge at the offset.

.. list-table:: Cases at each offset
   :header-rows: 1

   * - Case
     - Reset comes
   * - SDRAM write, between, drain
     - while the controller pops the words of a write command, 2 to 151
       cycles after a command, or 0 to 40 cycles after a stop
   * - line write, between, drain
     - as above, the drain 0 to 5 cycles after a stop, request and clock
       loss alternating
   * - SDRAM idle, line idle
     - after a line reset case has stopped, on the stopped capture

Throughout a case ``TRACE_STATUS`` and the shadow registers are read over and
over, each access starting on a random ``core_clk`` cycle. ``make
trace-reset-test`` steps the offset by 1 ns (60 cases and 30 idle cases, in
CI). ``make trace-reset-sweep`` steps it by 0.25 ns with four seeds.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``reset_edge``
     - the SDRAM domain reset asserts at the second ``sdram_clk`` edge after
       the request and ends at the fourth after its end. A request that
       changes exactly at an edge may count that edge
   * - ``sdram_restart``
     - ``sdram_ready`` within 61 cycles after the reset ends
   * - ``record_kept``
     - after an SDRAM reset the triggered, wrapped, overflow and gap bits,
       the source index, ``TRACE_TRIG_ADDR`` and ``TRACE_GAP_ADDR`` are as
       before it. A stopped capture reads exactly as before either reset
   * - ``record_reads``
     - every status read once the controller is ready again shows that
       record, with ``TRACE_WRITTEN`` equal to ``TRACE_STOP_ADDR``, which
       never falls
   * - ``capture_ends``
     - stopped after an SDRAM reset, with no write command after it
   * - ``stop_address``
     - ``TRACE_STOP_ADDR`` is the end of the last write command and equals
       ``TRACE_WRITTEN``. After an SDRAM reset it may lie up to 256 words
       above, for a command that the reset took before it reached the
       controller
   * - ``capture_words``
     - below ``TRACE_STOP_ADDR`` less 256 one run of line cycles from word
       0, above that each word the run or the marker
   * - ``no_write_beyond``
     - every word from ``TRACE_STOP_ADDR`` up still holds the marker
   * - ``gap_flag``, ``gap_snapshot``
     - after a line reset ``TRACE_STATUS`` bit 7 is set, and every read with
       bit 7 set gives the final ``TRACE_GAP_ADDR``
   * - ``gap_before``
     - the words below ``TRACE_GAP_ADDR`` are one run from word 0
   * - ``gap_fill``, ``resume_address``
     - zeros from ``TRACE_GAP_ADDR`` up to the data after the reset, which
       start no lower than the end of the last command issued before the
       reset reached the unit and no higher than the end of those issued
       up to 8 cycles later
   * - ``resume_data``
     - the data after the reset are one run, from a line cycle taken after
       the reset ended

Two things are counted and printed but not judged, because the
specification does not give them. A status read between the SDRAM reset
request and the controller's ready can return zero in every field. The data
after a line reset start 0 to 4 line cycles after the first cycle after the
reset.

Management unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

``mgmt_top`` is tested alone by a C++ harness compiled with Verilator. The
PHY and host model (``tb/eth_host``), which the top-level testbench also
uses, drives the RGMII receive port in the byte form of the core ports,
checks every frame that the unit sends and answers MDIO as a clause 22 PHY.
A register slave stands in for ``core_regs`` and ``trace_ctrl`` on the core
side, and a trace-read responder for the SDRAM side. The harness also plays
the part of ``rst_ctrl`` for the four domains of the unit. Every case runs
in the silicon view and in ``FPGA_VIEW``, with three seeds.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/eth_host.h``, ``tb/eth_host.cpp``
     - PHY and host model
   * - ``tests/unit/mgmt/tb_mgmt.cpp``
     - clocks, reset controller, register slave, trace responder and cases
   * - ``tests/unit/mgmt/host_test.cpp``
     - self-test of the host model against a device model with one fault per
       reply
   * - ``tests/unit/mgmt/run.sh``
     - case runner and planted-fault runner
   * - ``tests/cases/mgmt_plants.tsv``
     - planted faults

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Offset
   * - ``eth_rx_clk`` (PHY RXC)
     - 125 MHz
     - +87 ppm
   * - ``eth_tx_clk``
     - 125 MHz
     - -61 ppm
   * - ``core_clk``
     - 50 MHz
     - +23 ppm
   * - ``sdram_clk``
     - 100 MHz
     - -17 ppm

Each clock also has a phase drawn from the seed, and edges are scheduled in
femtoseconds. Every flop starts at a random value drawn from the seed, and
``--x-initial-edge`` lets a reset held from time zero act on it. ``por_n``
is low for the first 100 ns. The reset of each domain is asserted as soon
as ``por_n`` is low, its request output of ``mgmt_top`` is high or a case
forces it, and it is released on the second edge of its own clock after
the cause has gone. The request outputs of the line-receive and transmit
domains have no domain in the harness and are only recorded. The unit is
built with ``PHY_RESET_CYCLES=2000``, so the PHY leaves reset 16 us after
power-on, and no case starts before it has.

The host and PHY model has two call points, one per rising edge of
``eth_rx_clk`` and one per rising edge of ``eth_tx_clk``, each taking or
giving one byte and the two control bits of the core ports. A pin-level
pair takes or gives the 4-bit levels at every edge, for a simulation of the
prototype top level. Between frames the model puts the in-band link status
on RXD (link up, 1000 Mb/s, full duplex), which the receiver must ignore.

The host sends Ethernet II frames with a 7-byte preamble, SFD, padding to
60 bytes and FCS, and waits the chosen gap (12 bytes unless a case sets
less) after each frame. It keeps one request outstanding and sends it again
as an exact copy when no matching reply arrives within the timeout, at most
eight times. The session is drawn from the seed, never 0 and never the last
one, and a restart draws a new one and sets the sequence to a given value.
The timeout is 40,000 ``eth_rx_clk`` cycles (320 us), and 100,000 in
``core_reset_wait``.

Every frame on the transmit port is checked. A failed check is reported
with the cycle counts of both clocks and fails the case, unless a case step
allows errors for a frame that a reset of ``eth_tx_clk`` cuts short.

.. list-table:: Frame checks of the host model
   :header-rows: 1

   * - Item
     - Rule
   * - framing
     - exactly 7 preamble bytes and the SFD, no TX_ER inside a frame, at
       least 12 idle cycles between frames, 64 to 1518 bytes with FCS
   * - FCS
     - CRC-32 of the frame
   * - addresses
     - destination MAC of the host, source MAC of the device, the same for
       ARP sender and target
   * - IPv4
     - version 4 with a 20-byte header, no fragment, TTL above 0, protocol
       17, header checksum, device source and host destination
   * - UDP
     - source port 4660, host destination port, length equal to the IP
       length less 20, checksum when it is not 0
   * - reply
     - opcode bit 7 set, session and sequence of an outstanding request,
       the request opcode, and the item count below
   * - MDC
     - period at least 400 ns, high and low each at least 160 ns
   * - MDIO frame
     - 32 preamble bits, start 01, opcode 01 or 10, write turnaround 10, no
       master drive while the PHY drives

A reply with status done must carry as many items as its count, and the
count must equal that of the request for a read or a trace read. A trace
status reply carries count 4 and four items. A write reply carries no items
and a count of 0 or the request count. A busy or bad-request reply carries
no items. A reply to a request that has already been answered is counted as
late and is not an error. The MDIO slave answers at PHY address 1, changes
its read data 8 ns after each rising edge of MDC, and leaves the bus high at
any other address.

The self-test of the model (``host_model``) runs it against a device model
that answers every request. It passes on a clean exchange of a read, a
write, ARP and trace status, gives the same frames through the pin-level
calls as through the byte form, checks the request FCS, IP checksum and CRC
check value (0xCBF43926 for "123456789"), and shows that each check of the
table fails on a reply or MDIO frame with that one fault.

The register slave follows the handshake of the interface reference
(section "Register bus"). It acknowledges three ``core_clk`` cycles after
it takes a request to 0x000 to 0x3FF and 0x500 to 0x7FF, and one to eight
cycles, drawn per access, for 0x400 to 0x4FF. It keeps every value written,
reads 0x4F544E01 at ``ID``, fixed words at 0x410 to 0x41C and zero at
unmapped addresses, and counts the reads and writes of each address. Like
``core_regs`` it gives no acknowledge while ``core_clk`` is in reset, and a
core reset clears its acknowledge the moment it asserts, while
``reg_valid`` may stay high through the reset. It fails the case when
``reg_valid`` drops or the request changes before ``reg_ack``, and when
``reg_valid`` is still high in the cycle after the acknowledge cycle.

The trace responder acknowledges a request one to six ``sdram_clk`` cycles
after it sees ``trace_rd_valid`` (or after a delay that a case sets), with
``trace_rd_busy`` when a case says so. After an acknowledge without busy it
sends the requested count of words two to nine cycles later, with a gap in
one cycle of eight. Word ``a`` is ``(a x 0x9E3779B1) xor 0x0F1E2D3C``. It
fails the case when ``trace_rd_valid`` is high while ``sdram_clk`` is in
reset or more than three cycles into a reset of ``eth_tx_clk``, when the
count is outside 1 to 256, when the request drops or changes before the
acknowledge except in a reset of ``eth_tx_clk``, and when
``trace_rd_valid`` is still high in the cycle after the acknowledge cycle.
Each request output of ``mgmt_top`` must last at least 16 ``eth_tx_clk``
cycles.

.. list-table:: Management unit cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - ``register_access``
     - single reads and writes, 64 writes and 64 reads in one request each,
       trace registers, unmapped addresses, bad requests
     - values, order of the 128 accesses at the slave, one execution per
       write, zero at 0x500, 0x900 and 0xFFC, no core access for a
       management register, status 2 for opcode 9, a read of 65 registers
       and a trace read of 0 words
   * - ``arp``
     - ARP request for the device, then for another address
     - MAC 02:00:4F:54:4E:01 in the reply, which leaves from the device
       address although the request was broadcast, no reply to the other
       address
   * - ``bad_fcs``
     - a request with a bad FCS, then frames with good FCS and a bad IP
       checksum, 1600 bytes, another IP destination, or RX_ER in byte 40
     - the request answered on its second copy and executed once,
       ``ETH_RX_BAD_FCS`` 1, ``ETH_RX_DROPPED`` 3, ``MGMT_ALARM`` bit 0 set
       and cleared and bit 1 set, no reply to a dropped frame, the frame
       with RX_ER counted in one of the two counters
   * - ``back_to_back``
     - 24 requests at the 12-byte gap, then a trace read of 256 words and a
       read sent together
     - every reply on the first copy and in order, accesses in order, read
       data, the short reply queued behind the long one, no frame or reply
       dropped
   * - ``reply_dropped``
     - a trace read of 256 words and six reads sent together
     - every request answered, ``MGMT_REPLY_DROPPED`` equal to the copies
       that the host had to send again, ``MGMT_ALARM`` bit 2 set and
       cleared
   * - ``lost_reply``
     - the reply of a write, a trace read and ``DOMAIN_RESET`` writes of
       bits 5, 0 and 8 dropped by the host
     - each answered on its second copy from the kept reply, one execution
       or trace request or reset pulse each, ``MGMT_REPEATS``
   * - ``host_restart_same_sequence``
     - a write at sequence 100, a host restart, a write at sequence 100
       again
     - the second write executed
   * - ``second_host``
     - a write from another session with the last sequence of the host,
       then a read with that session and sequence
     - the write executed, the read answered with the kept write reply and
       not executed
   * - ``trace_busy``
     - trace reads while the responder is busy, with 16 and 256 words,
       trace status, with ``sdram_clk`` in reset, and a reset of
       ``eth_tx_clk`` while a request waits for its acknowledge
     - status busy and no data transfer, the words, the four trace status
       reads at the slave, the request withdrawn in reset and answered on a
       later copy
   * - ``domain_reset_bits``
     - ``DOMAIN_RESET`` written with each of bits 0 to 8 alone
     - one pulse on the matching request output, starting no earlier than
       the cycle after the reply has left, ``SCRATCH`` reset only by bit 0,
       the next request served, ``DOMAIN_RESET`` reading 0
   * - ``eth_rx_reset``, ``eth_tx_reset``
     - the domain reset for 1 us (or 400 ns) while a request (or a reply of
       64 words) is on the wire, and a new request started in the first
       ``eth_rx_clk`` cycle after the release
     - the new request answered on its first copy, the cut one answered on
       a later copy, the writes executed the right number of times
   * - ``mgmt_registers``
     - reads of the management registers, counters after clearing, ARP,
       ``IP_ADDR`` and ``MAC_ADDR_LO`` changed and restored, a write of 1 to
       ``PHY_CTRL`` last
     - reset values, ``PHY_CTRL`` bit 0 clear once the PHY is out of reset,
       exact ``ETH_RX_GOOD`` and ``ETH_TX_FRAMES`` counts, the replies to the
       address writes from the old address, ARP and requests at the new
       addresses, the reply to the ``PHY_CTRL`` write, then a PHY reset
       pulse of exactly 2,000 cycles and a read after it
   * - ``mdio``
     - MDIO writes and reads through ``MDIO_CMD`` and ``MDIO_STATUS``, at
       PHY 1 and at the absent PHY 5
     - PHY register values, read data, 0xFFFF from PHY 5, no write at PHY 5,
       the MDC and frame checks
   * - ``core_reset_wait``
     - ``core_clk`` held in reset while a write is sent
     - a management register answered meanwhile, no core access and no
       reply during the reset, the write taken in the first ``core_clk``
       cycle after the release, executed once and answered on its first
       copy
   * - ``core_reset_sweep``
     - 24 writes, each with a core reset that starts 3 to 233 ns after
       ``reg_valid`` rises, in 10 ns steps, so at two phases of every
       ``core_clk`` cycle of the handshake
     - each write answered on its first copy, its acknowledge seen by the
       bridge exactly once, a write acknowledged after the reset taken in
       the first cycle after it, and the register holding the value of one
       execution
   * - ``tx_reset_sweep``
     - 39 writes sent once each, with a reset of ``eth_tx_clk`` from 92 ns
       before ``reg_valid`` to 212 ns after it, in 8 ns steps, and a write
       and a read sent in the first cycle after each reset
     - the cut write run at most once, the next write and read served with
       their own data

Counts that a request changes before it is executed include that request.
A read of ``ETH_RX_GOOD`` counts its own frame, and a read of
``ETH_TX_FRAMES`` counts every earlier reply but not its own.

Counter wrap and a counter clear in the same cycle as an increment are not
tested. The host timeout is 320 us instead of the 10 ms of the interface
reference. A core reset that clears the slave's acknowledge in the instant
that the bridge samples it is covered by ``core_reset_sweep`` only at its
10 ns steps, not at the edge itself.

History unit testbench
~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/chan_history/hist_tb.cpp`` drives ``chan_history`` alone in
Verilator, with the unit as the top module and ``core_clk`` as the only
clock. It plays the register bus master and the sources of frame marks,
justification events, run states, slips and port modes. Every register read
and every trigger cycle is compared with a cycle-level model of the
interface reference (section "Slip and history registers" and the rows of
"Requests that meet" on the unit). The model keeps each event, mark, run
state and slip by cycle, each register write with the cycle in which it
acts, and every version of each bin. Where the interface reference leaves a
latency open, the model accepts every value that a unit within it could
give, and only those. A read of ``HIST_BIN_DATA`` must return one whole
version of its bin, and the ``HIST_BIN_FLAG`` read after it must show the
flag of the same version. The RAM contents start at random values
(``--x-initial unique``), so a bin or counter that the core reset does not
clear reads as garbage.

The bench runs in both views of ``mem_sdp``, the silicon view with
``--seed=1`` and ``FPGA_VIEW`` with ``--seed=2``. The seed draws the
stimulus and the initial values.

.. list-table:: Timing rules of the model
   :header-rows: 1

   * - Item
     - Rule
   * - request taken
     - first cycle with ``reg_valid`` high and the core out of reset
   * - acknowledge
     - 3 to 7 cycles after the request is taken, never in reset
   * - write
     - the register is written by the clock edge that ends the cycle after
       the request is taken. A frame mark or slip of that cycle meets the
       write, as in the race cases of the ``core_regs`` testbench, so it is
       compared with the new ``HIST_INTERVAL`` and counted after a clear
   * - read of ``SLIP_COUNT`` or ``LAST_SLIP``
     - includes every slip before the request is taken and none from the
       acknowledge cycle on. ``LAST_SLIP`` is the latest slip counted on the
       channel. If that was an ODU2 slip, bit 16 is set and the value is that
       of the latest ODU2 slip of the port
   * - interval end
     - the eight bins are written, ``HIST_INTERVALS`` advances and the limit
       trigger pulses within 64 cycles of the mark
   * - frame count in ``HIST_INTERVALS``
     - changes within 64 cycles of a mark that ends no interval
   * - ``slip_trigger``
     - one pulse 0 to 2 cycles after each slip
   * - run state in the cycle of an ending mark
     - ``chan_run`` low in that cycle flags the new interval and may flag
       the ended one
   * - bins written as zero in 10G mode
     - data zero, flag zero or the channel's flag
   * - limit written near an interval end
     - the comparison may use any value that the register held from the
       cycle before the mark to 64 cycles after it

The 64-cycle bound on bins and ``HIST_INTERVALS`` is the testbench's
reading. The interface reference bounds only the limit trigger, which needs
the same counts. The stimulus keeps the guarantees of ``otn_core``: the
marks of one port and the events of one source are at least 80 cycles
apart, except in the overrun case, and no event comes in a mark cycle of
its port. Mode changes fall in an interval in which the port has no events.

Slips come as ODU1 slips of single channels of tributary ports and as ODU2
slips of ports. An ODU2 slip is given only when every channel of its port
has had no slip for 80 cycles, and now and then an ODU1 slip of one of them
comes in the same cycle. The bench holds the value of each framer's latest
slip as ``chan_demap`` and ``port_align`` do, within -8192 to 8191 and
sign-extended to 16 bits. In the cycle of the pulse it drives the old or
the new value at random, from the next cycle the new one, and the core
reset clears them.
A mark that meets a ``HIST_INTERVAL`` write is judged by ``interval_write``
alone. The other cases move such a write by a cycle, because a unit that
takes the other length counts one interval more or less from then on and
every later read of the port would fail with it. The ``testbench`` check
fails if the stimulus breaks a rule, or if the limit case gives fewer than
100 triggers or fewer than 100 quiet interval ends.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``protocol``
     - acknowledge latency, one acknowledge per request, none without a
       request
   * - ``reset_no_ack``, ``reset_outputs``
     - no acknowledge and no trigger while the core is in reset
   * - ``reset_values``
     - every register, and all 512 bins with their flags, after power-on
   * - ``reset_first_cycle``
     - a read of each register waiting through a reset in mid-traffic is
       taken in the first cycle after it and returns the reset value. A
       waiting ``HIST_INTERVAL`` write acts on marks one and two cycles after
       the reset, and events, slips and a low ``chan_run`` of the first cycle
       count
   * - ``reset_clears``
     - after resets in mid-traffic every bin, counter and accumulator
       starts from zero, also while intervals of one frame end at once. An
       access cut by a reset is executed once, after it
   * - ``register_rw``
     - field widths, sign extension of the limits, writes to read-only
       registers ignored
   * - ``unmapped``
     - every unnamed and every unaligned address in 0x320 to 0x3FF reads
       zero, leaves ``HIST_BIN_ADDR`` alone and ignores writes
   * - ``count_actions``
     - positive and negative stuff bytes by action at both levels, on every
       channel, one action at a time and mixed
   * - ``interval_length``
     - ends after ``HIST_INTERVAL`` marks (0 acts as 1), both fields of
       ``HIST_INTERVALS``, bins at the bin index
   * - ``ring_wrap``
     - 21 intervals on every port, so the ring of 16 bins wraps
   * - ``mark_boundary``
     - events one cycle before an ending mark count in the ended interval,
       events one cycle after it in the next, and the same for ``chan_run``
   * - ``ports_together``
     - marks of all four ports in one cycle, intervals of one frame
   * - ``spacing_exact``
     - all 32 justification sources and a slip of every channel in one
       cycle every 80 cycles, at 40, 1 and 79 cycles after the marks, with
       the host reading all the time. The slips are ODU1 slips at 40 and
       mostly ODU2 slips at 1 and 79. Counts exact and ``HIST_OVERRUN`` zero
   * - ``mode_10g``
     - ports in 10G mode keep only the server level of channel ``4p``, with
       events on every source, and a change of mode
   * - ``not_in_run``
     - ``chan_run`` low for one cycle in mid-interval, before, in and after
       the ending mark
   * - ``saturation``
     - an interval of 32,769 frames with a double positive justification in
       each gives 65535 at the server level of channel 0 and 65534 on
       channel 1, and the next interval starts from zero
   * - ``bin_read``
     - shadow, ``HIST_BIN_FLAG`` with the bin address, increment modulo 512
       twice round the ring
   * - ``bin_read_live``
     - 1,500 reads of the bin that the next interval end writes, with the
       address written from 12 cycles before to 35 cycles after the mark
       and the read right after it, at intervals of one frame of 80 cycles
   * - ``interval_write``
     - a new ``HIST_INTERVAL`` below, above and at the count of the interval
       under way, and a mark from two cycles before to three cycles after
       the cycle that meets the write, with a reset before each
   * - ``limit_trigger``
     - every trigger pulse of the whole run against the compared levels and
       limits of its interval end, none for an interval not in run, within
       64 cycles of the mark. The limit case writes limits between -5 and 7
       at random moments, in tributary mode and with two ports in 10G mode
   * - ``slip_trigger``
     - every trigger pulse of the whole run within 2 cycles of its slip
   * - ``slip_count``, ``last_slip``
     - counts and values under random slips, reads and clears. An ODU2
       slip on the four channels of a tributary port and on channel ``4p``
       alone of a 10G port, an ODU1 and an ODU2 slip of one channel in one
       cycle counted once as ODU2, a later ODU1 slip clearing bit 16, and
       the values -8192 and 8191
   * - ``last_slip_follower``
     - ``LAST_SLIP`` of channels ``4p+1`` to ``4p+3`` of a 10G port whose
       latest slip is an ODU2 slip taken in tributary mode, read after a
       later ODU2 slip of the port that counts on channel ``4p`` alone. It
       must return the value of that later slip with bit 16 set. Every read
       of this kind in any case is judged here
   * - ``slip_clear_race``
     - a slip from two cycles before to two cycles after the clearing
       write, on every channel. ``LAST_SLIP`` keeps its value
   * - ``overrun``
     - three bursts, each followed by a read and a clear of
       ``HIST_OVERRUN``: 40 server events of channel 5 in 40 cycles, 20
       OPU1 events of channel 9 8 cycles apart and 30 slips of channel 12 2
       cycles apart. ``HIST_OVERRUN`` is not zero after each, a write clears
       it, and every other source stays exact
   * - ``overrun_count``
     - ``HIST_OVERRUN`` counts one per visit that found a loss. For each
       burst it must be at least the lost events divided by the most that
       one visit can find (48 server events, 6 OPU1 events, 96 slips) and
       at most the visits that the burst can reach (2, 5 and 2)
   * - ``random``
     - 1,500,000 cycles of random marks, events, slips, run states, mode
       changes, limits, interval lengths, clears, resets and reads

``tests/cases/hist_plants.tsv`` plants each fault in a copy of
``chan_history.sv`` and names the checks that must catch it. The faults
cover the interval attribution of an event waiting at the mark and of one
after it, saturation, the sign of the net, the compared level and limits in
10G mode, triggers for an interval not in run, a flag read apart from its
data, bins and accumulators that a reset leaves, uncounted overruns, the
run state of the ending cycle, the slip that meets a clear, ``LAST_SLIP``
cleared with the count, the fan-out of an ODU2 slip in either mode, the
level bit and its loss on a change to 10G mode, several counts per visit in ``HIST_OVERRUN``, the first cycle
after a reset, the host slot and the byte offset of a read. The bench runs once on the unchanged RTL, and every row
takes that log. A planted run takes ``--stop-on`` with the checks of its
row and ends once each of them has failed.

Unit planted faults and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row of ``tests/cases/sdram_plants.tsv``, ``tests/cases/trace_plants.tsv``
or ``tests/cases/hist_plants.tsv`` names the checks that must fail, the
file, and a literal pattern that must occur exactly once, with its
replacement. A row of
``tests/cases/mgmt_plants.tsv`` names a file, a ``sed -E`` expression and
the cases that must catch the fault. The runners first run the unchanged
RTL, and a row whose checks or cases already fail there counts as not
caught. The management runner fails a row whose copy does not differ,
builds the copy in the silicon view and requires one of the named cases to
print its FAIL line. A row shown to be equivalent stays in its table, as a
comment line with the reason or with cases that start with
``equivalent:``, and its cases must still pass.

The rows named in ``TRACE_RESET_PLANTS`` of ``mk/memtest.mk`` belong to the
trace reset testbench and run under ``make trace-reset-faults``, and ``make
trace-faults`` runs the other rows of the trace table.

Three checks are reached by no fault of the RTL, so the SDRAM and trace
testbenches take ``--fault``, which alters their own input. ``reset_data``
changes a word of the SDRAM under ``reset_keeps_data``, ``rx_own`` flips a
line bit after the line reset under ``reset_rx_own``, and ``wrap`` changes
a word of the full buffer under ``raw_wrap``.

.. list-table:: Unit targets
   :header-rows: 1

   * - Target
     - Run
   * - ``make sdram-model-test``
     - SDRAM model self-test, in CI
   * - ``make sdram-unit-test``
     - controller testbench at CL 3 (silicon view) and CL 2 (FPGA view),
       in CI
   * - ``make sdram-test``, ``make trace-smoke``
     - smoke benches, in CI
   * - ``make trace-test``
     - trace testbench in both views, in CI. ``TRACE_ARGS`` passes options
       such as ``--kind2=frame`` to it and to ``trace-faults``
   * - ``make mgmt-test``
     - host model self-test and 17 cases x 3 seeds x 2 views, in CI
   * - ``make trace-reset-test``
     - trace reset testbench at 1 ns steps, in CI
   * - ``make trace-reset-sweep``
     - the same at 0.25 ns steps with four seeds, outside CI
   * - ``make sdram-unit-faults-ci``, ``make trace-faults-ci``
     - four and three planted faults, in CI
   * - ``make trace-reset-faults``
     - the three planted faults of the trace reset testbench, in CI
   * - ``make mgmt-faults``
     - every row of the management plant table, in CI
   * - ``make memtest-input-faults``
     - faults in the testbenches' own input (``--fault``), in CI
   * - ``make sdram-unit-faults``, ``make trace-faults``,
       ``make sdram-faults``, ``make trace-smoke-faults``
     - every planted fault of the SDRAM and trace benches
   * - ``make hist-test``
     - history unit testbench in both views, in CI
   * - ``make hist-faults``
     - every row of the history plant table, in CI under ``plants``, one
       make target per row
   * - ``make sdram-full``, ``make trace-full``
     - whole-device runs, outside CI

Drawn faults
------------

The faults of ``tests/cases/drawn_faults.tsv`` are drawn by a script, not
chosen. ``scripts/draw_faults.py`` takes a seed, draws lines from the RTL
(``rtl/**/*.sv``), the LPF (``fpga/otn.lpf``) and the flow files
(``mk/fpga.mk`` and ``flow/synth.tcl``), and picks the fault of each line
from a fixed list of operators. Only edits that change the line are drawn.
A draw appends rows and never changes a row that is already there, and the
table is committed before its new rows are run.

.. list-table:: Columns of the table
   :header-rows: 1

   * - Column
     - Meaning
   * - ``seed``
     - seed of the draw that made the row
   * - ``id``
     - row identifier, ``d001`` upwards
   * - ``file``, ``line``
     - file and line number at the draw
   * - ``operator``
     - operator from the list below
   * - ``original``, ``edited``
     - the whole line before and after the edit, with tabs written as
       ``\t`` and backslashes as ``\\``. An empty edited line removes the
       line's content
   * - ``drawn``
     - date of the draw
   * - ``note``
     - ``-``, or the reason why the fault is equivalent

.. list-table:: Operators
   :header-rows: 1

   * - Class
     - Operator
     - Edit
   * - RTL
     - ``invert_condition``
     - the condition of an ``if`` or of ``?:`` is negated
   * - RTL
     - ``swap_comparison``
     - the operands of ``<``, ``<=``, ``>`` or ``>=`` change places.
       Equality is symmetric and is left out
   * - RTL
     - ``constant_step``
     - a number changes by one, keeping its width and base
   * - RTL
     - ``drop_term``
     - one operand of ``&&``, ``||``, ``&``, ``|``, ``^``, ``+`` or ``-``
       is removed with its operator
   * - RTL
     - ``tie_signal``
     - the right side of an assignment becomes ``'0`` or ``'1``
   * - LPF
     - ``move_pin``
     - a ``LOCATE`` moves to a ball of the package that no port uses
   * - LPF
     - ``change_io_type``
     - ``IO_TYPE`` becomes another of ``LVDS``, ``LVCMOS33``,
       ``LVCMOS25`` and ``LVCMOS18``
   * - LPF, flow
     - ``frequency_lower``
     - a ``FREQUENCY``, the ``OOC_FREQ`` default or a literal ``--freq`` is
       multiplied by 0.5, 0.75 or 0.9
   * - LPF, flow
     - ``frequency_higher``
     - the same, multiplied by 1.1, 1.25 or 1.5
   * - LPF, flow
     - ``drop_clock``
     - a ``FREQUENCY`` line or the ``OOC_FREQ`` default is removed, or
       ``--lpf`` or ``--freq`` is removed from a nextpnr command
   * - flow
     - ``change_option``
     - ``FPGA_PLACER`` becomes another of ``heap``, ``sa`` and ``static``.
       An option is removed from ``SYNTH_OPTIONS``, ``synth_ecp5`` or
       ``read_slang``, or one of ``-nodsp``, ``-nobram``, ``-nolutram``,
       ``-noflatten``, ``-noccu2``, ``-dff`` and ``-nowidelut`` is added

In each class a line is drawn with equal weight among the lines on which at
least one operator applies, then an operator among those that apply, then
one of its edits. Comments, preprocessor lines and port and signal
declarations are never drawn, because a fault in a declaration is a width
change that lint reports. A line that is already in the table is not drawn
again. Rows are appended with

::

   make drawn-draw DRAWN_COUNTS='--rtl N --lpf N --flow N'

which prints the seed that it used. ``--seed`` of the script repeats a
draw on the same tree.

Checks of a row
~~~~~~~~~~~~~~~

``scripts/run_drawn.py`` copies the tree under ``build/drawn``, finds the
drawn line by its text, replaces it and runs the checks of the row's class.
A line that has moved is found at its new number. The checks of an RTL row
depend on its file and run in the order of the table, with lint last. The
top-level cases run in the silicon view, or in the FPGA view when the line
sits in the ``FPGA_VIEW`` branch of a wrapper.

.. list-table:: Checks of an RTL row
   :header-rows: 1

   * - File
     - Top-level cases
     - Unit targets
   * - ``lane_rx.sv``
     - ``stalls_skew``, ``lane_lock_loss``
     - ``rx-test``
   * - ``port_align.sv``
     - ``stalls_skew``, ``lane_lock_loss``, ``fas_errors``, ``slip_odu2``
     - ``rx-test``
   * - ``port_rx.sv``
     - ``stalls_skew``, ``rx_reset_running``, ``slip_odu2``
     - ``rx-test``
   * - ``clk_monitor.sv``
     - ``clock_stop_restart``, ``clock_offsets_no_false_loss``
     - ``rx-test``
   * - ``rst_ctrl.sv``
     - ``core_reset_running``, ``tx_reset_running``, ``rx_reset_running``
     - ``rx-test``
   * - ``jc_engine.sv``
     - ``dense_trib_amp``, ``jc_one_copy``, ``tenG_amp_plus20``
     - ``unit-test``, ``demap-test``
   * - ``port_oh.sv``
     - ``dense_trib_amp``, ``tenG_amp_plus20``, ``mfas_errors_dense``,
       ``tenG_bmp_late``
     - ``demap-test``
   * - ``chan_demap.sv``
     - ``dense_trib_amp``, ``trib_bmp``, ``slip_odtu``
     - ``demap-test``
   * - ``port_stripe.sv``
     - ``tenG_amp_plus20``, ``tenG_bmp``
     - ``demap-test``
   * - ``chan_buffer.sv``
     - ``trib_amp_nominal``, ``clock_stop_restart``, ``tenG_amp_plus20``
     - ``unit-test``, ``buffer-test``
   * - ``dpll.sv``
     - ``trib_amp_nominal``, ``tenG_amp_plus20``
     - ``unit-test``, ``buffer-test``
   * - ``lane_tx.sv``, ``port_tx.sv``
     - ``trib_amp_nominal``, ``tenG_amp_plus20``, ``tx_reset_running``
     - ``buffer-test``
   * - ``core_regs.sv``
     - ``trib_amp_nominal``, ``config_write_no_change``, ``bmp_change_running``
     - ``regs-test``
   * - ``otn_core.sv``
     - ``trib_amp_nominal``, ``tenG_amp_plus20``, ``core_reset_running``,
       ``clock_stop_restart``, ``slip_odu2``, ``hist_not_in_run``
     -
   * - ``otn_pkg.sv``
     - ``trib_amp_nominal``, ``tenG_amp_plus20``, ``trib_bmp``
     -
   * - ``chan_history.sv``
     - ``hist_corners_dense``, ``hist_limits``, ``slip_count_clear``
     - ``hist-test``
   * - ``sdram_ctrl.sv``
     - ``trib_amp_nominal``
     - ``sdram-test``, ``sdram-unit-test``
   * - ``trace_ctrl.sv``
     - ``trib_amp_nominal``, ``slip_odtu``, ``hist_limits``,
       ``trace_lost_records``, ``trace_core_reset_held_read``
     - ``trace-test``, ``trace-smoke``
   * - ``trace_raw.sv``, ``trace_store.sv``
     - ``trib_amp_nominal``
     - ``trace-test``, ``trace-smoke``
   * - ``trace_top.sv``
     - ``trib_amp_nominal``, ``slip_raw_capture``
     - ``trace-test``, ``trace-smoke``
   * - ``eth_rx.sv``, ``eth_tx.sv``, ``mdio_master.sv``,
       ``mgmt_*.sv``, ``reg_bridge.sv``
     - ``trib_amp_nominal``
     - ``mgmt-test``
   * - ``prims/*.sv``
     - ``trib_amp_nominal``, ``tenG_amp_plus20``, ``rx_reset_running``,
       ``tx_reset_running``
     -
   * - any other file
     - ``trib_amp_nominal``, ``tenG_amp_plus20``, ``core_reset_running``
     -

An LPF row runs ``flow/check_pins.py`` against ``doc/pins.rst``,
``flow/check_clocks.py``, and a pack of the netlist of the unchanged tree
with the changed LPF. Synthesis does not read the LPF, so it is not
repeated. A flow row runs ``make synth``, ``make pins-check``,
``make clocks-check`` and ``make pack`` in its copy, because the fault may
sit in the recipe of any of them.

.. list-table:: Results
   :header-rows: 1

   * - Result
     - Meaning
   * - caught
     - at least one check failed. A case that times out or ends without a
       summary line counts as failed
   * - not caught
     - every check passed
   * - does not build
     - the top-level testbench of an RTL row does not build, or the
       synthesis of a flow row stops with a tool or shell error rather than
       a finding of ``synth_check.py``
   * - line gone
     - no line of the file holds the drawn text
   * - error
     - a check could not run, or one of the row's checks also fails on the
       unchanged tree

A row leaves the table only when it does not build or its line is gone.
A row whose line was changed by a later commit is re-based on the line as
it now reads when the same fault still applies there, with a note that
says so. A row that is not caught is a gap in the checks and is closed by a better
check. A fault that is shown to be equivalent stays in the table with
``equivalent`` and the reason in its note, and another row is drawn.

.. list-table:: Drawn-fault targets
   :header-rows: 1

   * - Target
     - Run
   * - ``make drawn-ci``
     - the first two RTL rows and the first LPF row of the table, each
       stopped at its first failing check. It fails unless all three are
       caught. Part of ``make ci``
   * - ``make drawn-table-check``
     - every row of the table against the tree: its file exists and holds
       the drawn line, and an RTL file has checks. Two broken copies of the
       table (drawn text changed, file missing) must each fail. Part of
       ``make ci``, so a row whose line a commit changed is found before
       ``drawn-all``, where it would fail the baseline of every row with
       the same checks
   * - ``make drawn-all``
     - every row with every check, outside CI. Each distinct set of checks
       first runs on an unchanged copy. Results go to
       ``build/drawn/all/results.tsv``, and the target fails if a row is
       neither caught nor marked equivalent
   * - ``make clocks-check``
     - the clock check below and nine broken copies of the clock table,
       LPF and flow, each of which must fail. Part of ``make ci``
   * - ``make cdc-check``
     - the clock pairs of ``tests/cases/cdc/pairs_seed1.json``, an excerpt
       of the report of seed 1, against the pair table of the clock plan,
       and five broken copies of the excerpt and the plan, each of which
       must fail. Part of ``make ci``
   * - ``make cdc-skew-test``
     - the skew check of the routed design on the hand-written netlist,
       SDF and word table of ``tests/cases/cdc/skew``, and four broken
       copies (two crossing bits joined in front of a synchronizer, a delay
       missing, a late bit, a renamed register), each of which must fail.
       Part of ``make ci``

The CI rows are fixed by their place in the table, never by their result.
``drawn-ci`` depends on the CI targets of the checks of its rows, which
``scripts/run_drawn.py --ci --list-targets`` prints, so each check has
passed on the unchanged tree before a copy is judged. Rows run two at a
time (``DRAWN_JOBS``).

Clock check
~~~~~~~~~~~

``flow/check_clocks.py`` reads the table of section "Clocks" of the clock
and reset plan and compares every clock constraint of the LPF and of
``mk/fpga.mk``, ``flow/synth.tcl``, ``mk/rx.mk`` and ``mk/release.mk`` with
it. A new row of the table needs no change to the script. It fails when:

- the table gives the core, client transmit, SDRAM, RGMII or forwarded line
  clock a frequency other than that of the requirements (50, 100, 100, 125
  and 200 MHz),
- a ``FREQUENCY`` of the LPF names a clock that is not in the table, or
  differs from its frequency. A lowered constraint is reported as below
  the clock,
- a clock of the table has no ``FREQUENCY``. A ``[p]`` row needs one for
  every port of that name that the LPF places,
- a nextpnr command of ``mk/fpga.mk`` reads no LPF, or runs out of context
  with a ``--freq`` default below ``core_clk``,
- a clock given to an out-of-context run in ``OOC_CLOCKS`` is below its
  frequency in the table,
- two syntheses in ``mk/fpga.mk`` take different ``SYNTH_OPTIONS``, because
  an out-of-context run stands for the full design only when both are
  synthesized alike,
- the LPF holds a statement other than ``LOCATE``, ``IOBUF``,
  ``FREQUENCY``, ``BANK`` and ``SYSCONFIG``, such as a multicycle or
  blocked path.

A line of the LPF or the flow that it cannot read also fails the check.

Reset crossing check
~~~~~~~~~~~~~~~~~~~~

``flow/check_resets.py`` reads the netlist of the FPGA view after
elaboration and flattening (``make resets-check``, in CI). For every
register with an asynchronous reset it collects the reset roots: the input
pins and the registers that drive its reset net, where a reset synchronizer
stage, which shifts in a constant, passes on the roots of its own reset.
It then follows the register's data, enable and synchronous reset inputs
back through logic, and through registers without reset, to the registers
with a reset that feed it. A source whose reset has a root that the
register does not share is a finding, unless that root is a register on
the register's own clock. Registers marked ``async_reg`` (synchronizer
stages) are not checked, and memory contents are not followed.

Findings that are not yet mended are listed in
``tests/cases/resets_open.tsv``, which the check writes with
``--write-open``. A finding not in the list, or a listed one that no longer
occurs, fails the check, as do an unknown cell type and a netlist without
registers. Four broken copies of the RTL must each fail it: a FIFO side
that takes the other side's reset at once, the raw active flag cleared by
the line-receive reset, reset synchronizer stages that sample their reset as
data, and the held trace command fields cleared by the core reset.

The list is empty, because the check finds nothing on the tree. Of the
37,986 register bits of the netlist, 2,089 are synchronizer stages and
7,104 have no asynchronous reset, so 28,793 are checked, against 92
distinct sets of reset roots (commit 5d64cdc).

The races that this check finds cannot be shown by the trace reset
testbench. In a zero-delay simulation every register that samples at an edge
takes the same value, so a reset that arrives anywhere in a cycle acts as
one that arrives just after the edge before it, and no register of the
capture record can take part of an old and part of a new value. The
testbench therefore checks what the specification says the trace unit does
under SDRAM and line-receive resets at every phase, and the races need the
routed delays that this check stands for. A copy with the raw active flag
cleared by the line-receive reset passes the testbench at every offset of
the sweep, and so does a copy whose raw FIFO read side takes the
line-receive reset at once, so neither is a planted fault of the testbench.
A copy without the two stages of the SDRAM reset fails it only by
``reset_edge``, which sees the domain reset assert between clock edges,
while its record and words stay correct. The testbench makes no core reset.
