Demapper specification
======================

The demapper receives four line ports, recovers up to sixteen constant bit
rate clients and sends each client on its own output lane. Every line port
carries one ODU2 at one eighth of the silicon rate. A port in tributary mode
carries four ODU1 in ODTU12 tributary slots, and each ODU1 carries one 2.5G
client (CBR2G5) in its OPU1. A port in 10G mode carries one 10G client
(CBR10G) in its OPU2. The port mode is set per port, and the client mapping
(AMP or BMP) per channel.

Channel ``c = 4p + t`` belongs to port ``p``. In tributary mode it recovers
tributary slot ``t`` (TS#\ ``t+1``). In 10G mode the four channels of the port
carry the one client, striped byte by byte over their four output lanes, and
channel ``4p`` controls them.

All rates in this document are at one eighth of the silicon rate. Bytes are
numbered from 0 in transmission order, and bit 7 of a byte is sent first.
Within a 32-bit word byte 0 occupies bits 31 to 24.

Frame structure
---------------

Frame geometry
~~~~~~~~~~~~~~

ODU2 and ODU1 frames have 4 rows of ``C = 16 + P`` columns, sent row by row.
``P`` is the number of payload columns. It is 3808 in the device and is the
design parameter ``PAYLOAD_COLUMNS``, which only simulation changes. ``P``
must be a multiple of 8 and at least 64. The CI testbench uses ``P = 240``.
Columns are numbered from 1 as in G.709.

.. list-table:: Overhead positions (row, column)
   :header-rows: 1

   * - Field
     - Position
     - Use here
   * - FAS (F6 F6 F6 28 28 28)
     - row 1, columns 1 to 6
     - frame alignment
   * - MFAS
     - row 1, column 7
     - multiframe phase, event tag
   * - other ODU overhead
     - rows 1 to 4, columns 8 to 14
     - passed to the overhead store, not interpreted
   * - PSI
     - row 4, column 15
     - stored per MFAS value
   * - JC1, JC2, JC3
     - rows 1, 2, 3, column 16
     - justification control, bits 7 and 8
   * - NJO
     - row 4, column 16
     - negative justification opportunity
   * - PJO (PJO1)
     - row 4, column 17
     - positive justification opportunity
   * - payload
     - columns 17 to ``C``
     -

The JC value of one copy is the two least significant bits of its byte (bits
7 and 8 in G.709 numbering). The other bits are ignored.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Nominal rate
     - Derivation
   * - ODU2
     - 1254.659 Mb/s
     - 239/237 x 9953.28 Mb/s / 8
   * - ODU2 frame period
     - 97.531 us
     - 15296 bytes at the ODU2 rate
   * - OPU2 payload
     - 1249.410 Mb/s
     - ODU2 x 3808 / 3824
   * - CBR10G client
     - 1244.160 Mb/s
     - ODU2 x 3792 / 3824, exact
   * - ODTU12 slot
     - 312.3524 Mb/s
     - ODU2 x 3808 / (4 x 3824)
   * - ODU1
     - 312.3469 Mb/s
     - 239/238 x 2488.32 Mb/s / 8
   * - ODU1 frame period
     - 391.770 us
     - 15296 bytes at the ODU1 rate
   * - CBR2G5 client
     - 311.040 Mb/s
     - ODU1 x 3808 / 3824, exact
   * - client lane word rate
     - 9.720 Mwords/s
     - CBR2G5 / 32, also CBR10G / 128

The nominal ODTU12 slot is 17.654 ppm faster than the nominal ODU1. With
short frames the model keeps the ODU2 rate, the ODU1 offset of 17.654 ppm
below the slot, and client rates that need no justification at nominal
rates, that is CBR10G = ODU2 x (P - 16) / C and CBR2G5 = ODU1 x P / C.

Every line, ODU1 and client clock may be offset by up to ±20 ppm and may
drift within that range.

CBR2G5 into OPU1 and CBR10G into OPU2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload bytes are client bytes in order, with NJO and PJO as given by the
justification control. In the OPU2 with CBR10G, columns ``P/2 + 1`` to
``P/2 + 16`` of the payload area are fixed stuff and carry no client data.
For ``P = 3808`` these are ODU2 columns 1905 to 1920, which are four whole
32-bit words in each row. The receiver ignores the fixed stuff content.

.. list-table:: JC for CBR clients (AMP)
   :header-rows: 1

   * - JC
     - NJO
     - PJO
     - Client bytes against nominal
   * - 00
     - stuff
     - data
     - 0
   * - 01
     - data
     - data
     - +1 (negative justification)
   * - 10
     - stuff
     - data
     - 0, counted as an invalid code
   * - 11
     - stuff
     - stuff
     - -1 (positive justification)

The mapper never sends code 10. A receiver that votes 10 treats the frame
as code 00 and counts an invalid code.

An OPU1 frame carries 15232 client bytes at nominal, so AMP covers ±65.6 ppm.
An OPU2 frame with CBR10G carries 15168, so AMP covers ±65.9 ppm. Both
cover the ±40 ppm that two ±20 ppm clocks can reach.

In BMP the client clock is derived from the server clock, so the
justification never changes. The mapper always sends JC 00. The receiver
takes NJO as stuff and PJO as data whatever the JC bytes hold. It still votes
the three copies, counts every copy that disagrees with the vote, and counts
a voted value other than 00 as an invalid code. BMP changes nothing else at
the demapper.

ODU1 into ODTU12
~~~~~~~~~~~~~~~~

In tributary mode the OPU2 payload is byte interleaved over four tributary
slots. Payload column ``17 + k`` (``k`` from 0) belongs to slot ``k mod 4``,
so byte lane ``t`` of every payload word belongs to slot ``t``. The OPU2
multiframe has four frames, and its phase is ``MFAS mod 4``.

The justification overhead of slot ``t`` is sent in the frame whose
multiframe phase is ``t``. Its JC1 to JC3 and NJO are in column 16 of that
frame. PJO1 and PJO2 are the first and second bytes of slot ``t`` in row 4
of that frame (ODU2 columns ``17 + t`` and ``21 + t``). NJO precedes PJO1 in
the slot's byte order. ODTU12 uses the -1/0/+1/+2 scheme of G.709.

.. list-table:: JC for ODTU12
   :header-rows: 1

   * - JC
     - NJO
     - PJO1
     - PJO2
     - ODU1 bytes against nominal
   * - 00
     - stuff
     - data
     - data
     - 0
   * - 01
     - data
     - data
     - data
     - +1
   * - 10
     - stuff
     - stuff
     - stuff
     - -2 (double positive justification)
   * - 11
     - stuff
     - stuff
     - data
     - -1

Each slot carries ``4P`` bytes per multiframe (15232 for the device), so the
ODU1 byte count per multiframe can change by +1 or -2, a range of +65.6 ppm
and -131.3 ppm. The worst ODU1 offset against its slot is -57.7 ppm (ODU1 at
-20 ppm, ODU2 at +20 ppm, and the slot 17.654 ppm fast), which needs on
average 0.88 stuff bytes per multiframe. A mapper may legally send +2 in one
multiframe and 0 in the next, and the receiver must accept it.

Justification vote
~~~~~~~~~~~~~~~~~~

The three JC copies are voted bit by bit, 2 of 3. The voted value sets the
use of NJO and PJO bytes of the same frame. The number of copies that differ
from the voted value (0, 1 or 2) is added to the channel's JC disagreement
counter. One corrupted copy therefore never changes a decision. Two copies
corrupted the same way change the decision, and the one good copy is
counted as a disagreement.

Every decision gives one event with the voted code, the resulting action
(none, negative, positive or double positive), the disagreement count, the
invalid flag and the MFAS of the frame (at the ODTU12 and OPU2 level the
multiframe counter, at the OPU1 level the MFAS byte received in the ODU1
frame). Events drive the stuff counters and
the trace.

Lane format
-----------

Blocks
~~~~~~

Line and client lanes run at 400 Mb/s. A block has 36 bits, a 4-bit header
followed by a 32-bit payload, and is sent most significant bit first. At
4 bits per 100 MHz cycle a block takes 9 cycles, so a lane carries
11.111 Mblocks/s and 355.56 Mb/s of payload.

.. list-table:: Header codes
   :header-rows: 1

   * - Header
     - Block
     - Payload
   * - 1010
     - data
     - one 32-bit word
   * - 0110
     - idle
     - zero
   * - 1001
     - marker
     - tag 4D, lane, sequence count
   * - 0101
     - fill
     - zero

The marker payload is ``{8'h4D, 4'b0000, lane[3:0], sequence[15:0]}``. On a
line lane ``lane`` is the lane of the port (0 to 3). On a client lane it is
the client lane number (0 to 15). The sequence count starts at 0 after reset
and counts markers on that lane. A flush of a client lane's bridge also
restarts its word count and sequence count, and the lane sends a marker
before its first word after the flush.

Payload bits are scrambled by the self-synchronizing scrambler
``1 + x^39 + x^58`` of IEEE 802.3 clause 49, run continuously over the payload
bits of all blocks in transmission order. Header bits are not scrambled and
do not advance the scrambler. The descrambler needs 58 payload bits to
synchronize, so the first two blocks after lock are discarded.

Line lanes
~~~~~~~~~~

A line port spreads its ODU2 over its four lanes in 32-bit words, word ``k``
on lane ``k mod 4``. The ODU2 word stream is continuous and the frame may
start at any byte of a word. A lane sends a marker before its data words
``1024 m`` (``m = 0, 1, ...``), so markers stand at the same data position
on all four lanes. A lane sends an idle block whenever it has no data word
ready. The ODU2 at +20 ppm needs 88.2% of the lane payload capacity. The
skew between the lanes of a port is under 128 blocks (11.5 us) at the
receiver input.

Line lanes never carry fill blocks. A fill block received on a line lane is
dropped like an idle block.

Client lanes
~~~~~~~~~~~~

Each client lane carries one CBR2G5 client, which needs 87.5% of the lane
payload capacity. Data blocks carry client bytes in order, four to a word.
In 10G mode client byte ``n`` goes to lane ``n mod 4`` of the port, so lane
``l`` word ``j`` holds client bytes ``16j + l``, ``16j + 4 + l``,
``16j + 8 + l`` and ``16j + 12 + l``.

Every block of every client lane starts in the same ``tx_clk`` cycle. A lane
sends a marker before every 1024th word that it takes from its bridge, data
or fill. Fill blocks sent while the bridge is in reset are not counted. In
10G mode the four lanes of the port take their words in the same block, so
their markers and data stay in step. The sixteen lanes are sent
with one forwarded clock of 200 MHz, edge aligned with the data.

A client lane sends a data block for each client word, a fill block for each
replacement word while its channel has no client, and idle blocks otherwise.

Receive path
------------

Lane lock
~~~~~~~~~

Each line lane is sampled four bits per 100 MHz cycle. The receiver tests
one of the 36 possible block positions at a time. A block with an invalid
header moves the position by one bit before lock. Lock is declared after 64
valid headers in a row. In lock, 16 invalid headers among the last 64
blocks, counted over a sliding window, drop lock and restart the search.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

Each line lane writes its data and marker blocks into its own 512-word
deskew buffer, and drops idle and fill blocks. The port aligner reads the
four buffers on ``core_clk``. It discards words until every lane shows a
marker, and then until all four markers carry the same sequence count and
the right lane numbers. A lane that holds its marker while its buffer fills
past 384 words discards the marker and hunts on, so no deskew buffer
overflows during the hunt. Reading starts when all four buffers hold more than
256 words, and continues row by row, one word from lanes 0, 1, 2 and 3 in
turn, only while all four hold more than 256. Markers are checked and
dropped. Lane 0 decides whether a row is a marker row, and lanes 1 to 3 must
agree with it. A marker missing on lane 1, 2 or 3 of a marker row, a marker on
lane 1, 2 or 3 of any other row, a wrong sequence count or lane number, or
loss of lock on any lane drops alignment and starts it again.

A marker row that lacks only its lane-0 marker is therefore taken as a data
row. Lane 0 gives the next data word in place of the marker, and the marker of
lane 1, which lands one cycle later, drops alignment. That one word of lane 0
is passed to the framer, and the channels of the port flush it with
everything else they hold when they enter down with the loss of alignment.

With the lane skew under 128 blocks every buffer fill stays within 128 words
of its center after alignment, which is a quarter of the depth.

Frame alignment
~~~~~~~~~~~~~~~

The aligned word stream is searched for FAS at each of the four byte
offsets. The found offset is applied by a byte rotator, so that frame byte 0
is byte 0 of a word. Frame alignment is declared (in frame) when FAS is
found again one frame later. In frame, five frames in a row with an errored
FAS (any of its six bytes) declare out of frame and restart the search. The
ODU1 framer does the same on the byte stream of its tributary.

Multiframe
~~~~~~~~~~

When the ODU2 enters frame the multiframe counter is loaded from the first
received MFAS, and the multiframe locks when the next MFAS agrees with the
counter. The counter then advances by one every ODU2 frame. A received MFAS
that differs from the counter is ignored once. A second difference in a row
reloads the counter from the received MFAS, and the multiframe is then out
of lock until two frames in a row agree. The slot that owns a frame's
justification overhead is taken from the counter, never from the received
byte, so one MFAS error moves no justification. While the multiframe is out
of lock no tributary byte and no ODTU12 justification is passed on, and the
tributary channels of the port are in down.

Elastic FIFO and DPLL
---------------------

Channel states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Elastic FIFO
     - Bridge words
     - DPLL
   * - down
     - flushed, no writes
     - fill words at the holdover frequency
     - holdover
   * - prefill
     - written, not read
     - fill words at the holdover frequency
     - holdover
   * - run
     - written and read
     - client words
     - tracking

A channel is up when its port's clock is present and its line-receive logic
is out of reset, all four lanes are locked and aligned, the ODU2 is in frame,
and, in tributary mode, the multiframe is locked and the ODU1 is in frame.
A channel that is not up is in down. Entering down flushes the elastic FIFO,
the byte packer and both sides of the lane bridge, and clears the channel's
demapper, so the ODU1 framer searches again. The bridge flush holds
the bridge in reset for 16 ``core_clk`` cycles, long enough for the reset to
pass the synchronizers of the ``tx_clk`` side. An up channel moves to
prefill, and to run when its elastic FIFO holds 1024 words. In 10G mode
channel ``4p`` decides for all four channels, which enter every state in
the same cycle. A change of a port's mode or of a channel's mapping takes
the affected channels to down for at least one cycle and clears their
demappers. A tributary channel then stays in down until its ODU1 is in
frame again. In 10G mode only the mapping bit of channel ``4p`` has an
effect, and the bits of the other three channels take no channel down.

An elastic FIFO that would overflow drops the word, and one that would
underflow sends nothing. Either event sets the channel's alarm and takes the
channel to down from the next cycle. If the channel is still up it moves to
prefill one cycle later. Neither event occurs in normal operation.

Elastic FIFO
~~~~~~~~~~~~

The elastic FIFO holds 2048 words of 36 bits on ``core_clk`` alone, so its
fill is exact. Its center is 1024 words and after acquisition the fill stays
within 512 words of it.

Each entry holds the 32-bit client word and one even parity bit per byte.
Bit ``32 + b`` covers word bits ``8b + 7`` to ``8b``. The parity is checked
on every read, and a mismatch sets the channel's bit in ``PARITY_ALARM`` and
adds one to ``PARITY_ERRORS``. The word is still sent as read, because the
client lane carries no error marking.

DPLL
~~~~

The DPLL of a channel in run samples the elastic FIFO fill every 4096
``core_clk`` cycles (81.92 us) and computes the frequency word ``f`` of the
read NCO. The samples of a run fall in its 4096th cycle and every 4096
cycles after. All values are integers. ``>>>`` is an arithmetic shift that
rounds toward minus infinity.

.. code-block:: text

   e   = fill - 1024                       13-bit signed
   p   = (kp * e) >>> 2                    kp 17-bit unsigned
   acc = sat32(acc + ki * e)               ki 17-bit unsigned, acc 32-bit signed
   f   = clamp(f_nominal + p + (acc >>> 8), 0, 2^32 - 1)
   avg = avg + ((f - avg) >>> 6)           avg 32-bit unsigned

``sat32`` saturates to the range of a 32-bit signed integer. The NCO adds
``f`` to a 32-bit phase every ``core_clk`` cycle and reads one word from the
elastic FIFO on each carry. The new ``f`` applies from the cycle after the
sample.

On entry to run, ``f`` and ``avg`` are set to the holdover word ``h`` and
``acc`` to ``(h - f_nominal) << 8``, saturated. ``h`` is ``avg`` as frozen on
leaving run, or ``f_nominal`` if the channel has never run since reset. From
the first cycle after reset the NCO runs at ``f_nominal`` and the frequency
word shows it. For a channel that has not run since reset, a change of
``f_nominal`` reaches the NCO in the next cycle,
and every sample taken two or more cycles after a change of ``f_nominal``,
``kp`` or ``ki`` uses the new value. In
down and prefill the NCO runs at ``h`` and each carry puts one fill word in
the bridge. The DPLL is locked after 64 samples in a row with ``|e| <= 8``,
and unlocked by any sample with ``|e| > 64``.

Because ``p`` is at most 131071 x 1024 / 4 = 33,554,176 and ``acc >>> 8`` at
most 8,388,607, ``f`` reaches its upper clamp only while ``f_nominal`` lies
within 41,942,783 of 2^32 - 1. The NCO then reads a word in almost every
cycle, about 0.8 words a cycle more than arrive, so the elastic FIFO
underflows within 2,600 cycles unless the channel leaves run first.

The default gains are ``kp = 34360`` and ``ki = 4504``. One word per second
of frequency error is 85.9 steps of ``f``. The proportional path then gives
100 (words/s)/word and the integral path 2500 (words/s^2)/word, a second
order loop with a natural frequency of 50 rad/s and a damping factor of 1.
A frequency step of 583 words/s (60 ppm) moves the fill by about 4.3 words
at its peak. The gains and ``f_nominal`` are registers, so short-frame
simulation can use its own rates.

NCO pacing
~~~~~~~~~~

``f_nominal`` is 834941642 for both client types in the device, that is
9.72 Mwords/s x 2^32 / 50 MHz. Channel ``4p`` paces all four channels of a
port in 10G mode.

Lane bridge
~~~~~~~~~~~

Each client lane has a 512-word bridge from ``core_clk`` to ``tx_clk``. Its
words carry the block header (data or fill) in bits 35 to 32. At each block
boundary a lane takes one word if its bridge holds more than 256 words and
sends an idle block otherwise. In 10G mode the four lanes of a port take a
word only when all four bridges hold more than 256. A bridge in reset sends
fill blocks.

Clock loss and resets
---------------------

Clock monitor
~~~~~~~~~~~~~

Each forwarded line clock drives a 5-bit counter that only power-on resets.
Its bit 4 changes every 80 ns, and ``core_clk`` samples it through a
two-stage synchronizer, so every level lasts four core cycles whatever the
offset between the clocks. No change for 500 core cycles (10 us) marks the
clock lost. A lost clock holds the port's line-receive reset, which takes
its channels to down within 11 us. The clock is present again after changes
with no gap of 500 cycles for 5000 cycles (100 us), and the line-receive
reset is then released. No device reset is needed.

Reset domains
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Sources
     - What a reset of this domain alone does
   * - ``core_clk``
     - power-on and PLL lock, core reset request
     - every channel goes to down, every bridge and deskew buffer resets on
       both sides, and counters, configuration and the trace registers
       return to reset values. The register bus gives no acknowledge, and a
       register access waiting in the bridge stays on ``reg_valid`` and is
       taken in the first ``core_clk`` cycle after the reset. A running
       capture stops as if by a stop command, the trace commands waiting to
       cross are discarded and the event FIFO resets on both sides. A
       command already on its way to the store is either carried out whole
       or discarded. In event mode the stop address and word count end with
       the last whole record written (section "Stop"). The stopped capture
       can still be read, and a read of ``TRACE_STATUS`` brings its
       addresses back into the shadow.
   * - ``rx_clk[p]``
     - power-on, line-receive reset request of port ``p``, clock monitor
     - the port's lanes lose lock and its deskew buffers reset on both
       sides, so its channels go to down. The raw FIFO and packer of the
       port reset on both sides, and a raw capture of the port resumes
       after the reset with the gap marked. Other ports are untouched.
   * - ``tx_clk``
     - power-on and PLL lock, transmit reset request
     - every lane bridge resets on both sides and every lane sends fill.
       Words paced meanwhile are dropped and counted. Channels stay in run,
       and the trace and management units are not affected.
   * - ``sdram_clk``
     - power-on and PLL lock, SDRAM reset request
     - the SDRAM pins go to command inhibit, and the controller restarts
       without the power-up wait and keeps the SDRAM contents. The trace
       store, the event and raw FIFOs and the trace handshakes reset, and
       commands waiting to cross are discarded. The capture record is kept,
       so a stopped capture reads back as before once the controller is
       ready again, 61 cycles after the reset ends. A running capture ends,
       and its ``TRACE_STOP_ADDR`` is one past the last word commanded,
       which the reset can have cut short, so up to 256 words below it can
       hold older data. A trace read under way or requested during the reset
       gets a busy reply, and the trace data FIFO is emptied.
   * - ``eth_rx_clk``
     - power-on and PLL lock, Ethernet receive reset request
     - the receive MAC and the receive buffer are emptied on both sides.
       Frames in the buffer and the frame being received are lost and not
       counted, and a frame that the engine is reading is abandoned with no
       reply. The management domain, its counters and the kept reply are
       kept.
   * - ``eth_tx_clk``
     - power-on and PLL lock, management reset request
     - the request engine, transmit MAC and queue, management registers and
       counters, MDIO master and the management sides of the trace-read
       crossing and receive buffer return to reset, and
       ``MAC_ADDR_HI``, ``MAC_ADDR_LO`` and ``IP_ADDR`` to their defaults.
       A register access already handed to the core completes and is
       dropped. The kept reply with its items, the register bridge
       handshake, the PHY reset and the pulse generator are kept, so a
       repeat after the reset gets the kept reply.

Power-on alone resets the kept reply, the PHY reset, the pulse generator,
the register bridge handshake, the SDRAM controller's initialization flag
and the trace capture record
(the stop, trigger and gap addresses, the word count, the next write
address and the capture flags).

Power-on asserts every reset asynchronously, and every reset is released on
its domain's own clock. A reset request of any length is taken. A core,
line-receive or transmit request clears a reset synchronizer on
``core_clk`` asynchronously, whose output is synchronized again and then
stretched to 16 cycles, so a pulse shorter than one ``core_clk`` cycle still
gives a full reset. The management unit makes every request, as a pulse of
fixed length after the reply to the write that set it. The Ethernet receive
request goes straight to the asynchronous input of the reset synchronizer of
its domain, which is then in reset while the 128 ns pulse lasts and for two
cycles of its own clock after it. The SDRAM and management requests are
caught the same way and pass two more stages, so their domains enter reset
at the second edge of their own clock after the request and leave it at the
fourth edge after its end. Both domains hold registers that only power-on
resets, the capture record and the kept reply, and these never see the
reset between clock edges.

Each dual-clock FIFO and handshake enters reset on both sides when either
side's reset asserts and restarts each side only after both resets have
ended. The deskew buffers, lane bridges, raw and event FIFOs and the trace
handshakes take the reset of their own side at once and the reset of the
other side at the second edge of their own clock after it asserts, so the
emptied FIFO and the reset reach the logic behind a side in the same
cycle. A side then restarts at the fourth edge of its clock after the other
side's reset ends at the earliest. While a side is in reset it shows not
ready and accepts no transfer.

A transmit reset stops the output edge clock, resets the right-side divider
and every output gearbox, and restarts the edge clock before the ``tx_clk``
reset is released. Every gearbox then starts on the same edge clock cycle.
The sequence runs from ``core_clk`` because ``tx_clk`` stops during it.

Frame slips and justification history
-------------------------------------

The history unit (``chan_history``) counts the frame slips of every channel
and keeps, for every channel and justification level, the stuff bytes of
each of the last 16 intervals of its port. A slip or an interval whose net
justification lies outside set limits can trigger a trace capture. The unit
runs on ``core_clk``, and its registers are given in the interface
reference (section "Slip and history registers").

Frame slips
~~~~~~~~~~~

A frame slip is a step in the position of a frame within the byte stream
that carries it, while the stream itself goes on. At the ODU1 level the ODU1
frame steps within the bytes of its tributary slot. A wrong ODTU12 decision
causes it, for example one with two JC copies corrupted the same way,
because the decision adds or removes one to three ODU1 bytes. At the ODU2
level the ODU2 frame steps within the aligned word stream of its port, when
bytes are added to or dropped from the line stream while lane lock and
alignment hold.

Every ODU1 and ODU2 framer keeps a reference, a count of the bytes of its
stream modulo the frame length ``4C``, which gives the frame position that
the current byte has if no slip has occurred. The ODU1 reference of a
channel advances on every byte of its slot, also while the channel is in
down, and the ODU2 reference of a port on every byte of its aligned stream.
A slip is detected when a framer regains frame with a valid reference that
predicts another position for the current byte than the framer has found.
The ODU1 framer regains frame when it locks after verifying the FAS, and the
ODU2 framer when it passes from verify to in frame. The reference is then
set to the framer's position and marked valid. A framer that regains frame
without a valid reference only sets its reference.

The slip value is the predicted position minus the framer's position in
bytes, folded into the range ``-2C`` to ``2C - 1``, half a frame either way.
A positive value means that bytes were added to the stream, so the frame
came late. A wrong ODTU12 decision that takes one stuff byte as ODU1 data
gives +1.

Each slip adds one to ``SLIP_COUNT`` of the channel where it is counted, and
its value goes to ``LAST_SLIP`` with bit 16 set for the ODU2 level. An ODU1
slip is counted at its own channel. An ODU2 slip is counted at all four
channels of the port in tributary mode, because every tributary moves with
the ODU2, and at channel ``4p`` alone in 10G mode. If an ODU1 slip and an
ODU2 slip of one channel come in the same cycle, only the ODU2 slip is
counted. The ODU2 value is kept once per port, so ``LAST_SLIP`` of a channel
whose latest slip was an ODU2 slip gives the latest ODU2 slip of the port,
which after a change to 10G mode can be one that only channel ``4p``
counted.

A reference is valid only while every byte of its stream has been counted,
and the events in the table drop it. The overhead unit passes no slot bytes
while the ODU2 is out of frame or the multiframe is out of lock. Both
therefore drop the ODU1 references of the port, because the withheld bytes
would otherwise be taken for a slip on every channel of the port. Loss of
the framer's own frame keeps its reference, because that is the case that
the counters are for.

.. list-table:: Events that drop a slip reference
   :header-rows: 1

   * - Event
     - ODU1 reference
     - ODU2 reference
   * - loss of the framer's own frame
     - kept
     - kept
   * - ODU2 out of frame, multiframe out of lock
     - dropped, all four of the port
     - kept
   * - line-receive reset, loss of the port's clock, lane lock or alignment
     - dropped
     - dropped
   * - change of the port's mode
     - dropped
     - dropped
   * - change of the channel's mapping (``CHAN_BMP``)
     - dropped
     - kept
   * - core reset
     - dropped
     - dropped

Justification history
~~~~~~~~~~~~~~~~~~~~~

The history has two levels per channel. The server level is the ODTU12 in
tributary mode and the OPU2 in 10G mode, and the OPU1 level exists in
tributary mode only.

.. list-table:: Levels kept per channel
   :header-rows: 1

   * - Port mode
     - Channel
     - Server level
     - OPU1 level
   * - tributary
     - every channel
     - ODTU12 decisions
     - OPU1 decisions
   * - 10G
     - ``4p``
     - OPU2 decisions
     - zero
   * - 10G
     - ``4p+1`` to ``4p+3``
     - zero
     - zero

Every decision adds stuff bytes according to its action, which follows from
the voted JC code as given in the JC tables above. A positive stuff byte is
a PJO (or PJO2) that carries stuff, and a negative stuff byte is an NJO
that carries data.

.. list-table:: Stuff bytes per decision
   :header-rows: 1

   * - Action
     - ODTU12 code
     - OPU1 or OPU2 code (AMP)
     - Positive bytes
     - Negative bytes
   * - none
     - 00
     - 00, and 10 counted as invalid
     - 0
     - 0
   * - negative justification
     - 01
     - 01
     - 0
     - 1
   * - positive justification
     - 11
     - 11
     - 1
     - 0
   * - double positive justification
     - 10
     -
     - 2
     - 0

A BMP decision always has the action none, so a BMP level counts nothing.
The net justification of a level is its positive minus its negative bytes.

Intervals
~~~~~~~~~

Each port divides its time into intervals of ``HIST_INTERVAL`` ODU2 frames
(1 to 65,535, and 0 acts as 1), which last 97.5 us to 6.4 s at full frames.
Only frames that the port's framer delimits are counted, one at the start of
every ODU2 frame in frame. Frames while the ODU2 is out of frame are not
counted, so a port without clock has no interval end. An event belongs to
the interval that holds the ODU2 frame that carried the JC3 copy of its
decision. For the OPU1 level this is the ODU2 frame whose slot bytes carried
the OPU1 JC3 byte.

The frame start that brings the count of an interval to ``HIST_INTERVAL``
ends it, and the frame that begins there is the first of the next interval.
An interval therefore holds ``HIST_INTERVAL`` frames in frame, also across
a loss of frame. The first interval after the core reset holds one frame
fewer, because its count begins with the start of its own first frame.

At the end of an interval the positive and negative counts of each channel
and level of the port are written into the bin ``HIST_INTERVALS[3:0]`` of
that channel and level, in a ring of 16 bins, together with a not-in-run
flag. The counts restart from zero, and ``HIST_INTERVALS`` advances once
the last of the port's eight bins has been written. Events whose JC3 copy
came in a later frame count in the next interval, also while the bins of
the ended one are still being written. The flag is
set when the channel was not in run in any cycle of the interval. Bins
written while the port is in 10G mode hold zero counts at the levels that
the table marks zero, and events of those levels are ignored.

A count saturates at 65,535, which no interval exceeds. The longest
interval of 65,535 frames holds at most one OPU2 decision of one byte per
frame, one ODTU12 decision of up to two bytes per multiframe (32,768 bytes)
and one OPU1 decision of one byte per ODU1 frame (16,316 bytes).

Limits
~~~~~~

At the end of an interval the net justification of every compared level of
every channel of the port is checked against that level's limits, and a
net below the low limit or above the high limit fires trigger source 7 when
the channel is masked in ``TRACE_CHAN_MASK``. A bin flagged not in run is
not checked. The compared levels depend on the port mode.

.. list-table:: Compared levels
   :header-rows: 1

   * - Port mode
     - Level
     - Channels
     - Limits
   * - tributary
     - ODTU12
     - every channel
     - ``HIST_ODTU_LOW``, ``HIST_ODTU_HIGH``
   * - tributary
     - OPU1
     - every channel
     - ``HIST_OPU1_LOW``, ``HIST_OPU1_HIGH``
   * - 10G
     - OPU2
     - ``4p``
     - ``HIST_OPU2_LOW``, ``HIST_OPU2_HIGH``

A level whose server runs faster than its tributary by a fraction ``r``
carries on average ``r`` times its server bytes as net positive stuff. The
ODTU12 slot carries ``P`` ODU1 bytes per ODU2 frame and runs 17.654 ppm
faster than the nominal ODU1, so with the ODU2 and the ODU1 each within
±20 ppm it runs between -22.35 and +57.66 ppm against its ODU1. The OPU1
carries ``4P`` client bytes per ODU1 frame, which spans ``4C / P`` ODU2
frames, and the OPU2 carries ``4(P - 16)`` client bytes per ODU2 frame.
Both run within ±40.0 ppm of their clients, centered on zero.

.. list-table:: Net justification per ODU2 frame for offsets within ±20 ppm
   :header-rows: 1

   * - Level
     - Server against tributary
     - Net per frame
     - ``P = 3808``
     - ``P = 240``
   * - ODTU12
     - -22.35 to +57.66 ppm
     - ``P r``
     - -0.0851 to +0.2196
     - -0.00537 to +0.01384
   * - OPU1
     - -40.0 to +40.0 ppm
     - ``P^2 r / C``
     - -0.1517 to +0.1517
     - -0.00901 to +0.00901
   * - OPU2
     - -40.0 to +40.0 ppm
     - ``4(P - 16) r``
     - -0.6068 to +0.6068
     - -0.03585 to +0.03585

The net of one interval of ``N`` frames differs from ``N`` times the rate
in the table by the change of the mapper's backlog between the first and
the last decision of the interval, and by less than one opportunity at the
ends. The model's mapper keeps its backlog within 2 bytes after every
decision, so the net stays within 5 bytes of the range. Limits that give no
trigger on traffic within ±20 ppm are the range times ``N`` rounded outward
and widened by that margin. For the default interval of 10,000 frames at
full frames they are -856 and +2,201 for the ODTU12, ±1,522 for the OPU1
and ±6,073 for the OPU2. Every range contains zero, so a level that carries
no justification, such as the OPU1 level of a BMP client, never fires.

Reset and restart
~~~~~~~~~~~~~~~~~

The core reset clears the slip counters, the last slips, the interval
counts, the bins and ``HIST_INTERVALS``, and drops every reference. The
intervals of every port then start from zero frames.

A channel restart neither clears nor stops the history. Decisions are
counted while the channel is in down or prefill. A tributary channel that
has lost its ODU1 frame still counts its ODTU12 decisions, and its OPU1
decisions stop until the ODU1 is in frame again. The bin is flagged not in
run and gives no limit trigger.

A change of a port's mode or of a channel's mapping takes the channels
through down, so their bins of the interval under way are flagged. It drops
the references as given above. The interval runs on, because the ODU2
framer stays in frame.

A write of ``HIST_INTERVAL`` applies to the interval under way. That
interval ends at the first frame start at which its count reaches the new
length, or at the next frame start if its count has already passed it. A
write of a limit applies from the next interval end.

Counter updates
---------------

Every counter has event sources that give at most one event per ODU2 frame
of their port. A frame holds ``C`` words and a port delivers at most one
word per ``core_clk`` cycle, so the frame starts of a port are at least
``C`` cycles apart, 80 cycles at the smallest frame (``P = 64``). The four
line lanes carry at most 44.4 Mwords/s between them, so such a frame takes
about 89 cycles or more even when the line sends a backlog without idle
blocks, and 102 cycles at the ODU2 rate.

The counters of ``core_regs`` sit in a block RAM that a sequencer scans one
counter per cycle. A host access to a counter takes the slot of its cycle.
The slave takes at most one access in four cycles, so a scan of the 136
counters takes at most 136 + 46 = 182 cycles. Accesses through the
management bridge are at least 11 cycles apart, because each one passes
its request and acknowledge through two-stage synchronizers in both
directions, and a scan then takes at most 136 + 14 = 150 cycles. Each
counter holds up to three pending events per source until its visit. A
visit that finds three is counted in ``COUNTER_OVERRUN``, because a fourth
would have been lost.

The history unit runs a fixed schedule of 12 cycles with eight
accumulator visits, one slip word and three host slots, so host accesses
never stretch its visits. Each of the 32 accumulators (two levels of each
channel) is visited every 48 cycles and holds one pending justification,
so its counts are exact while justifications of one source are at least
48 cycles apart. An event that finds the earlier one of its source still
pending is lost. A slip counter keeps its two low bits in flip-flops and
adds a carry to its word in the block RAM, which is visited every 192
cycles. One carry can wait, so slip counts are exact while slips of one
channel are at least 48 cycles apart, and a second carry that finds one
waiting is lost. ``HIST_OVERRUN`` counts the visits that found at least one
loss of their source since the previous visit, one count per visit however
many events or carries were lost. It is therefore not zero after a loss,
but it is not the number of lost events. An
interval end is written at the first visit of each accumulator after the
end. The bins of a port are therefore written within 56 cycles of the start
of the frame that ends the interval, before the next frame start of the
port.

.. list-table:: Spacing of events of one source
   :header-rows: 1

   * - Counters
     - Host accesses
     - Visit bound (cycles)
     - Pending per source
     - Exact when apart by (cycles)
     - No overrun when apart by (cycles)
   * - ``core_regs``
     - one in four, at the slave
     - 182
     - 3
     - 61
     - 91
   * - ``core_regs``
     - through the management bridge
     - 150
     - 3
     - 50
     - 75
   * - ``chan_history``, accumulators
     - three fixed slots in 12
     - 48
     - 1
     - 48
     - 48
   * - ``chan_history``, slip counters
     - three fixed slots in 12
     - 192
     - 3 and one carry
     - 48
     - 48

At the smallest frame every counter is therefore exact, and
``COUNTER_OVERRUN`` and ``HIST_OVERRUN`` stay at zero under host accesses
through the bridge. A unit testbench that drives ``core_regs`` with an
access every four cycles and frames shorter than 91 cycles can see
``COUNTER_OVERRUN`` count while no event is lost. Counters held in
flip-flops (``COUNTER_OVERRUN``, ``PARITY_ERRORS``, ``HIST_OVERRUN``,
``TRACE_LOST`` and the management counters) count in the cycle of their
event and need no spacing.

Trace, SDRAM and management
---------------------------

The trace unit (``trace_top``) writes either event records of the sixteen
channels or the raw line data of one port into the trace SDRAM, which it
uses as a circular buffer of 2^24 words of 32 bits from word 0. The buffer
size is the design parameter ``TRACE_ADDR_WIDTH`` (24), which only
simulation makes smaller, and every trace address wraps inside it. The SDRAM
controller (``sdram_ctrl``) runs the device. The management unit
(``mgmt_top``) is the only way into the device. It carries register and
trace-read requests over UDP, reaches the registers on ``core_clk`` through
a register bridge, reads the trace from ``sdram_clk`` and makes every domain
reset request. The registers, record formats and packets of these units are
given in the interface reference.

Trace capture
~~~~~~~~~~~~~

A start command clears the trigger, wrap, overflow and gap state and starts
writing at word 0. The mode, the raw port and the post-trigger count are
taken from ``TRACE_CTRL`` and ``TRACE_POST_COUNT`` when the start is
written, so later writes to these registers apply to the next capture. A
capture runs until a trigger has been followed by ``TRACE_POST_COUNT`` more
words, or until a stop command. The buffer is read only after the capture
has stopped.

The store begins a capture only when the SDRAM controller is initialized,
no trace read is in progress and any earlier capture has fully stopped. A
start can therefore wait for up to 20,060 ``sdram_clk`` cycles after
power-on, for the stop sequence of a running capture, or for a trace read
of up to 256 words. ``TRACE_STATUS`` bit 0 rises within 16 ``core_clk``
cycles of the moment the store begins the capture, not of the start write.

Words are written to the SDRAM in commands of up to 256 words that never
cross a 256-word boundary, so no command crosses a row. A command is issued
once all of its words are buffered, and at the end of a capture the
remaining words are written in shorter commands. Past the last word of the
SDRAM the address continues at word 0 and the wrap bit is set.

In raw mode the first word of a capture begins with the first line-receive
cycle after the start reaches the selected port. The other ports are not
written. In event mode every masked channel gives the records listed in the
interface reference (section "Trace records").

Event records
~~~~~~~~~~~~~

Every record carries the ODU2 frame count of the channel's port and the
``core_clk`` cycle count of the cycle in which its event was seen. The cycle
count starts at zero after a core reset.

Each event source of each channel has its own pending slot. The slots for
justification events and frame starts hold one event. The slot for state
changes holds two, because a FIFO alarm can take a channel from run to down
and on to prefill in consecutive cycles. An event that finds its slot full
is lost, counted in ``TRACE_LOST`` and marked in ``TRACE_STATUS`` bit 6. A
slot that is granted in the same cycle as a new event takes the new event,
and nothing is lost.

The arbiter picks the next full slot after the last one granted, in the
order of ``odtu_event``, ``opu_event``, frame starts and state changes, each
by channel, and wraps round. A record leaves every four cycles, so a slot
waits at most 254 cycles for the other full slots. No record is lost while
the events of each source of a channel are at least 260 ``core_clk`` cycles
apart and the event FIFO has room. Records leave in arbiter order, so
records of different sources can be written out of event order, and their
cycle counts give the order.

A slot keeps only the low 12 bits of its cycle count and the low 6 bits of
its frame count, and the full values are rebuilt from the running counts
when the record leaves. That is exact while a record waits less than 4096
cycles and less than 64 frames, which the 254-cycle bound and the hold of
the frame count through a loss of frame assure.

At full frames an ODU2 frame takes 4,877 ``core_clk`` cycles. A port in
tributary mode then gives per frame four fill and DPLL records, one ODTU12
record and about one OPU1 record, so the four ports give 24 records per
frame, about 1 Mword/s, and nothing is lost.

At the smallest frame (``P = 64``) an ODU2 frame is 80 words and takes 102
cycles at the nominal rate, and an ODU1 frame spans five ODU2 frames. Per
frame each port gives four fill and DPLL records, one ODTU12 record and 0.8
OPU1 records, 23.2 records in all, which use 93 of the 102 cycles of the
arbiter. A fill and DPLL record is granted before its port's next frame
start while at most 24 other records are granted ahead of it
(4 x 24 + 2 = 98 cycles). The frame starts and ODTU12 decisions of all ports
account for 19 of them, so such a record can be lost only when six or more
OPU1 or state-change records come due within one frame. A port in 10G mode
gives no OPU1 records, and then nothing is lost. Event words arrive at up
to 45.5 Mword/s, below the raw capture rate, so the FIFO sizes below also
hold for event mode.

A testbench that compares records can rely on these rules:

* every event of a masked channel while capture runs gives exactly one
  record or one count in ``TRACE_LOST``, except an event that still waits in
  its slot when the capture ends. Such an event is neither written nor
  counted, and it is at most 254 cycles old at the end of the capture,
* for a capture ended by a stop command, ``TRACE_WRITTEN / 4 + TRACE_LOST``
  therefore equals the number of such events less those still waiting at the
  end, at most one per slot and two per state-change slot,
* the fields of a fill and DPLL record are the inputs of the cycle of its
  frame start.

Triggers
~~~~~~~~

A trigger is taken only between a start and the end of that capture, and
only the first trigger of a capture counts. A trigger before any start, or
after a stop, does nothing. The sources are enabled in ``TRACE_TRIG_EN``,
and when several fire in one cycle the lowest index is reported.

``TRACE_TRIG_ADDR`` is the address of the first post-trigger word. When the
store takes the trigger, the next word it writes goes to this address and
is the first of the ``TRACE_POST_COUNT`` words that end the capture. Words
that were buffered but not yet written at that moment are post-trigger
words. A capture stopped by its count therefore has ``TRACE_STOP_ADDR -
TRACE_TRIG_ADDR`` equal to ``TRACE_POST_COUNT`` modulo 2^24.

Every value of ``TRACE_POST_COUNT`` is taken. A count of 2^24 or more writes
round the whole buffer after the trigger, so the words before the trigger
are overwritten and the words from ``TRACE_TRIG_ADDR`` on are no longer the
first post-trigger words. A count of zero ends the capture at the trigger,
and the buffered words are dropped.

In raw mode the core sees a line event only after the deskew buffer, about
25 us or 1,250 raw words after the raw tap took the same data, and the
trigger then marks as post-trigger the up to 279 words still buffered. The
line data that caused a hardware trigger therefore lies about 970 to 1,260
words before ``TRACE_TRIG_ADDR``, and a ``TRACE_POST_COUNT`` below
2^24 - 2,048 keeps it in the buffer.

Sources 6 and 7 act long after their cause, because a slip is found only
when the framer regains frame and an interval is checked only at its end.
The first ODU1 FAS after a wrong ODTU12 decision is errored, up to one ODU1
frame after the bytes that the decision changed. The framer loses frame at
the fifth errored FAS, four frames later, and the channel goes to down. The
clear on entry to down empties the framer's search window, so for a slip of
one to three bytes the FAS is found one frame after the loss and verified
one frame after that. The ODU1 slip is therefore found 6 to 7 ODU1 frames
after its cause, and a larger slip can be found from 5 frames on. The ODU2
framer keeps its search window through a loss of frame and finds the FAS
again within one frame of the loss, so an ODU2 slip is found 5 to 7 ODU2
frames after the bytes that were added or dropped. At full frames this is
2.0 to 2.7 ms (98,000 to 137,100 raw words) for an ODU1 slip and 0.49 to
0.68 ms (24,400 to 34,100 raw words) for an ODU2 slip. An interval trigger
comes at most 64 cycles after the frame start that ends the interval, and
its cause can lie anywhere in the interval.

The table gives the lag from the start of the ODU2 frame that holds the
cause to the trigger. For a slip this is the frame that carried the wrong
decision or the changed bytes, and for an interval trigger its first frame.
A raw capture keeps that frame when ``TRACE_POST_COUNT`` is at most the
buffer size (2^24 words) less 2,048 less the lag in raw words, where the
2,048 words cover the deskew latency as above. The raw words are counted at
the ±20 ppm corners, 19,590 per ODU1 frame and 4,877 per ODU2 frame at full
frames, and 1,312 and 327 at ``P = 240``.

.. list-table:: Lag of the slip and interval triggers
   :header-rows: 1

   * - Source
     - Lag
     - At full frames
     - Raw words, full frames
     - Raw words, ``P = 240``
     - Largest ``TRACE_POST_COUNT``
   * - 6, ODU1 slip
     - 7 ODU1 frames, 1 ODU2 frame and 4 cycles
     - 2.84 ms
     - 142,011
     - 9,515
     - 16,633,157
   * - 6, ODU2 slip
     - 8 ODU2 frames and 4 cycles
     - 0.78 ms
     - 39,020
     - 2,620
     - 16,736,148
   * - 7
     - ``N`` ODU2 frames and 64 cycles
     - ``N`` x 97.5 us
     - 4,877 ``N`` + 64
     - 327 ``N`` + 64
     - 16,775,104 - 4,877 ``N``

A raw capture at full frames can therefore hold a whole interval only for
``HIST_INTERVAL`` up to 3,439 (335 ms). With the default of 10,000 frames
it keeps about the last third of the interval.

Stop
~~~~

A capture ends at its post-trigger count, at a stop command, at a start
command, or when a core reset asserts. The source is switched off first. A
raw packer drops its half word, and ``trace_ctrl`` finishes the record that
it is sending, so the source stops at a record boundary. The store then
waits until it has seen the source idle for 12 cycles and the FIFO pointers
settled. Buffered words are written if they fall inside the post-trigger
count and dropped otherwise. The capture is then stopped, and
``TRACE_STOP_ADDR`` is the word address one past the last word written. In
event mode a post-trigger count that is not a multiple of four ends inside
a record.

A core reset also empties the event FIFO, under write commands that the
store may already have issued. In event mode the words that the reset
emptied are neither written nor counted. Their places in those commands are
written with every byte masked, so the SDRAM keeps what it held there. A
record that the reset cut, with some of its words taken by the store and
the rest emptied, is not written either. ``TRACE_STOP_ADDR`` is then one past
the last whole record written and ``TRACE_WRITTEN`` counts the words up to
it, so every word below ``TRACE_STOP_ADDR`` belongs to a record of the
capture. If the first words of the cut record were already written when the
reset came, up to three of them are left at and above ``TRACE_STOP_ADDR``.
A trigger whose first post-trigger words the reset emptied keeps its
``TRACE_TRIG_ADDR``, which can then lie above ``TRACE_STOP_ADDR``. A raw
capture is not affected, because a core reset does not empty a raw FIFO.

Raw capture gaps
~~~~~~~~~~~~~~~~

A line-receive reset of the captured port empties its raw FIFO and packer,
for example when the port has lost its clock for more than 110 us. The
capture resumes with the first line-receive cycle after the reset. The store
sees the read side of the port's raw FIFO enter reset while the capture runs
or drains and sets ``TRACE_STATUS`` bit 7, and ``TRACE_GAP_ADDR`` keeps the
address of the first gap of the capture. The two are set in the same cycle,
so every status snapshot with bit 7 set carries the gap address. Every word before ``TRACE_GAP_ADDR`` was captured
without a break. From ``TRACE_GAP_ADDR`` on, the words of a command that the
reset emptied are written as zero, and then a running capture continues with
the data after the reset. Later gaps of the same capture are not located.

Trace reads
~~~~~~~~~~~

A trace read gives a start word address and a count of 1 to 256 words. An
accepted read is split at 256-word boundaries, which wrap from the last word to word 0, and
exactly its count of words is returned in order. The next read is
acknowledged only after the last word of the previous one has left.

Trace FIFO sizes
~~~~~~~~~~~~~~~~

Raw capture writes one word every two line-receive cycles, 50.001 Mword/s
at +20 ppm, which is 0.5 x 1.00002 / 0.99998 = 0.50002 words per
``sdram_clk`` cycle when that clock runs 20 ppm slow. The store issues a
256-word command as soon as 256 words are buffered. Its count of buffered
words and its decision are three cycles old and commands are at least four
cycles apart, so a command is issued within six cycles of its last word
arriving, and the FIFO then holds at most 259 words.

The SDRAM controller must begin the pops of a command within 40 cycles of
taking it, which covers a refresh (tRP and tRFC), a row change (tWR, tRP
and tRCD) and its own command latency. It needs at most 15. During those
40 cycles 20 more words arrive, so the peak fill is 279 words. Once the
pops begin the FIFO drains at one word per cycle against half a word
arriving. A 256-word command therefore ends at most 302 cycles after its
words were buffered, well before the next 256 words have arrived 512 cycles
later, so the fill never builds up from one command to the next.

Each raw FIFO holds 512 words. Its write side stops two words short of full
and sees the reads up to six words late, so it accepts every word while
fewer than 504 are waiting. The margin is 504 - 279 = 225 words, which is
4.5 us of further stall at the controller. An overflow sets
``TRACE_STATUS`` bit 5. The event FIFO is the same size. The record arbiter
starts a record only while that FIFO has room for 16 more words, which
covers its registered fill and the record still leaving, so an event word
is never refused. The four raw FIFOs and the event FIFO take one block RAM
each, five in all, fewer than the eight estimated because only the selected
port's FIFO is written.

SDRAM controller
~~~~~~~~~~~~~~~~

The trace SDRAM is one 512 Mbit SDR device with a 32-bit data bus
(IS42S32160F, speed grade -7), organized as 4 banks of 8192 rows by 512
columns, run at 100 MHz on ``sdram_clk``. The mode register sets a burst
length of one, so every word is its own READ or WRITE command. A command
of the trace unit can therefore start and end at any column, and nothing is
left running on the bus when it ends. Rows stay open after a command and
are closed only by a row miss in the same bank or by a refresh. Words of
one command go to consecutive columns, and commands are executed in the
order taken, so a read returns every word written by an earlier command.

.. list-table:: Word address fields
   :header-rows: 1

   * - Bits
     - Field
     - Pins
   * - 8:0
     - column
     - ``sdram_a[8:0]`` of READ and WRITE
   * - 10:9
     - bank
     - ``sdram_ba``
   * - 23:11
     - row
     - ``sdram_a[12:0]`` of ACTIVE

A sequential stream fills one row in two 256-word commands and then moves
to the next bank. Each bank is reached again only 2048 words later, after a
refresh has closed every row, so a sequential capture pays an ACTIVE but no
PRECHARGE at each row change.

The timing figures are the minimum values of the AC electrical
characteristics of the datasheet "IS42S32160F / IS45S32160F 16M x 32 512Mb
synchronous DRAM", speed grade -7, and tRFC is taken equal to tRC.
``sdram_clk`` comes from the 25 MHz reference through a PLL, and the
reference is taken to be within 100 ppm, so the period lies between 9.999
and 10.001 ns. Each minimum is rounded up to whole cycles at the fast limit.
tRCD and tRP are exactly two nominal cycles, 19.998 ns at the fast limit,
so both take three. The refresh interval is a maximum and is rounded down
at the slow limit.

.. list-table:: SDRAM timing at 100 MHz
   :header-rows: 1

   * - Parameter
     - Datasheet
     - Cycles
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 3
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 20 ns
     - 3
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns
     - 5
   * - tRC and tRFC, ACTIVE or REFRESH to ACTIVE or REFRESH
     - 63 ns
     - 7
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 14 ns
     - 2
   * - tDPL (tWR), last data in to PRECHARGE
     - 14 ns
     - 2
   * - tMRD, LOAD MODE REGISTER to next command
     - 14 ns, at least 2 clocks
     - 2
   * - refresh interval, 8192 per 64 ms
     - 7.8 us
     - 779
   * - WRITE after READ (own rule)
     -
     - ``CAS_LATENCY`` + 2
   * - PRECHARGE after READ (own rule)
     -
     - ``CAS_LATENCY`` + 1

The controller's own two rules keep the data pad off until a full cycle
after the device has released DQ, and keep a row open until its last read
word is due. Every refresh closes all rows, so no row stays open
longer than one refresh interval and the tRAS maximum is met.

Every SDRAM output of ``otn_core`` is a register and reaches the pins one
cycle later through the output register of the top level. The command,
address and ``sdram_dq_oe`` registers change only on a clock edge, also
when a reset asserts, so the output register never samples them while they
change. ``sdram_dq_in`` is the DQ bus after one input register. A READ that
leaves the core in cycle ``n`` therefore returns its word on
``sdram_dq_in`` in cycle ``n + 1 + CAS_LATENCY + 1`` (``READ_EXTRA = 2``).
Write data leave the core with their WRITE command, with ``sdram_dq_oe``
high in that cycle and in no other. ``sdram_dqm`` is high from reset until
the mode register is loaded and low afterwards, except on the WRITE of a
word that a core reset emptied (section "Stop"), and ``sdram_cke`` is
always high.

Initialization
^^^^^^^^^^^^^^

After power-on, when the domain reset is released, the controller sends NOP
with CKE and DQM high for 200 us (20,000 cycles), then PRECHARGE ALL, eight
AUTO REFRESH tRC apart and LOAD MODE REGISTER. The datasheet asks for
100 us and two refreshes. The mode word is burst length 1, sequential,
CAS latency ``CAS_LATENCY`` and programmed write burst (0x030 for CAS
latency 3). The controller is ready one cycle before the mode register
command leaves the core, 20,061 cycles after the reset, and its first
ACTIVE waits for tMRD.

Refresh
^^^^^^^

A timer counts cycles from the last AUTO REFRESH. Once it reaches the
refresh threshold a refresh is due, and it takes priority over trace
commands at the next command boundary, where the controller sends
PRECHARGE ALL and AUTO REFRESH. A command in progress is never interrupted,
so the threshold leaves room for the longest one. That is 256 words behind
a precharge, an activate and a bus turnaround, with a precharge and tRP
before the refresh itself, 3 tRC + 2 (``CAS_LATENCY`` + 2) + 8 cycles beside
the words. It also leaves room for a domain reset request of up to 1 us
(101 cycles at the fast limit), the four edges from its end to the release
of the reset, and the restart up to the first refresh, 111 cycles in all,
because the refresh timer does not run in reset. The threshold is therefore

779 - (256 + 21 + 10 + 8 + 111) = 779 - 406 = 373 cycles,

and refreshes come between 373 and 779 cycles apart after initialization,
also across a domain reset, at least 8,214 in every 64 ms.

Warm restart
^^^^^^^^^^^^

A reset of the ``sdram_clk`` domain alone keeps the device contents. A flag
that only the power-on reset of the domain clears is set when the mode
register is first loaded. Once it is set, the release of a domain reset
skips the 200 us wait and at once sends PRECHARGE ALL, the eight AUTO
REFRESH and LOAD MODE REGISTER, and the controller is ready 61 cycles after
the release. Rows that were open are closed by the PRECHARGE ALL. Every
device timing that the counters lose in reset is shorter than the 128 ns
reset pulse of the management unit (tRC, 63 ns, is the longest), so the
first command after the reset needs no wait.

The command, address and DQ enable registers load command inhibit, address
zero and DQ released on the first ``sdram_clk`` edge of a reset and hold
them while the reset lasts. A domain reset asserts just after a clock edge,
so that first edge sees it whole and the pins never mix the last command
and inhibit. At power-on ``sdram_clk`` runs while the reset is held, so the
pins carry inhibit from the first edge. A loss of PLL lock is part of the
power-on reset and runs the full initialization.

Usable rate
^^^^^^^^^^^

.. list-table:: Cycles per write command at 100 MHz
   :header-rows: 1

   * - Case
     - Cycles
   * - row open (hit)
     - count + 2
   * - bank idle
     - count + 5
   * - another row open (miss)
     - count + 8
   * - each refresh, added
     - 11

A sequential capture in 256-word commands costs 258 cycles for the first
half of a row and 261 for the second, which opens an idle bank, so 512 words
take 519 cycles (98.7%). A refresh adds at most 11 cycles once every 373, so
at least 95.7% of the cycles carry a word. With every command a row miss the
figure is 256/264 x (1 - 11/373) = 94.1%.

.. list-table:: Write rate against the requirement
   :header-rows: 1

   * - Case
     - Words per cycle
     - Rate
   * - raw bus, 32 bits at 100 MHz
     - 1
     - 3.20 Gb/s
   * - sequential 256-word commands (``sdram_ctrl`` unit run)
     - 0.9698
     - 3.103 Gb/s
   * - every command a row miss (bound)
     - 0.941
     - 3.01 Gb/s
   * - usable rate required
     - 0.70
     - 2.24 Gb/s
   * - raw capture, 50 Mwords/s at +20 ppm, ``sdram_clk`` at -20 ppm
     - 0.50002
     - 1.6 Gb/s

Short commands pay the same fixed cost. With every command a row miss,
commands of at least 21 words keep 2.24 Gb/s and commands of at least 9
words keep the raw capture rate.

The controller holds no data and uses no block RAM. Its words come from
the store's queue and go straight back to the store. The first ``wr_pop``
of a write comes at most 15 cycles after ``cmd_valid`` rises, which covers a
refresh already under way and an ACTIVE behind it. The words of a trace
read land in the management unit's trace data FIFO, which has room for a
whole read, so the read side never waits.

Management unit
~~~~~~~~~~~~~~~

The management unit works in the management clock domain (``eth_tx_clk``)
except for the receive MAC on ``eth_rx_clk`` and the far sides of the
register bridge and the trace-read crossing. Only gigabit operation is
supported.

Frames
^^^^^^

The receive MAC writes every frame into the receive buffer as it arrives,
as a record of two length bytes followed by the frame with its FCS. A frame
becomes visible to the engine only when it has ended with a good FCS, so
the engine never sees a frame that is later found bad. The engine reads the
frames in order and answers or drops each one as the interface reference
gives (section "Management packets").

The engine executes the items of a register request in order, one after
another. Replies go to a transmit queue that holds one frame being sent and
one waiting, and the engine never waits for it.

Kept reply
^^^^^^^^^^

The kept reply is the session, sequence, opcode, status and count of the
last executed request together with its items. Power-on alone clears it.
Its items stay in the reply store, which has four slots of 256 words. A new
reply is written into a slot that is neither the kept one nor one that the
transmit path still reads, so the kept reply is never overwritten before
its successor is complete. A request is kept once its last item is done,
whether or not its reply finds room in the transmit queue.

A request with the same session identifier and sequence number as the kept
reply gets that reply again and is not executed again. Any other request is
executed and its reply is kept. A request refused with a busy status counts
as executed, so the host tries again with the next sequence number.

Register bridge
^^^^^^^^^^^^^^^

The bridge holds one register access at a time in the management domain
and raises a request level that is synchronized into ``core_clk``. The core
side then acts as the master of the register bus, keeps the read data for
the management side and raises its acknowledge one cycle after
``reg_valid`` falls. The acknowledge returns by the same four-phase
handshake.

.. list-table:: Timing of one register access
   :header-rows: 1

   * - Step
     - Time
   * - engine start to request level
     - 2 ``eth_tx_clk`` cycles
   * - request level to ``reg_valid``
     - 2 to 3 ``core_clk`` cycles
   * - ``reg_valid`` to acknowledge, slave latency of L cycles
     - L + 2 ``core_clk`` cycles
   * - acknowledge to the engine
     - 3 to 4 ``eth_tx_clk`` cycles
   * - return to idle, overlapped with the next item
     - 3 to 4 ``core_clk`` and 2 to 3 ``eth_tx_clk`` cycles

``core_regs`` answers with L = 3 and ``trace_ctrl`` with L = 2, so an
access of a request takes about 290 ns, the return to idle included.

Unlike every other handshake, the bridge is reset by power-on alone, with a
reset synchronizer of its own on each clock. Only the engine's claim on the
access resets with the management domain. A request that waits when the
core reset asserts therefore stays on ``reg_valid`` through the reset, and
the slave takes it in its first cycle after the reset. A bridge restarted
through its own reset synchronizers would present it 8 ``core_clk`` cycles
later. An access already handed to the core when the management domain
resets runs to its acknowledge and is then dropped, so the next access
never meets a stale acknowledge. The outcome of a core reset that meets an
access is given in the interface reference (section "Register bus").

Trace reads cross to ``sdram_clk`` by the same kind of handshake, which is
reset from both sides, and their words return through a dual-clock data
FIFO of 512 words that the engine copies into the reply slot. A trace read
that finds either side in reset, or meets a reset during the request or its
data, gets a busy reply.

MDIO and PHY reset
^^^^^^^^^^^^^^^^^^

A write of ``MDIO_CMD`` while ``MDIO_STATUS`` bit 31 is clear starts one
clause 22 frame of 32 preamble bits, start, opcode, PHY and register
addresses, turnaround and 16 data bits. ``eth_mdc`` is ``eth_tx_clk``
divided by 64 (1.95 MHz) and runs only during a frame. ``eth_mdio_out``
changes after the falling edge of ``eth_mdc``, and read data is sampled at
its rising edge through a two-stage synchronizer. ``eth_mdio_oe`` is low
from the turnaround of a read to its end and between frames.

``eth_phy_rst_n`` is low after power-on for 1,250,000 cycles of
``eth_tx_clk`` (10 ms, ``PHY_RESET_CYCLES``) and then rises. A write of
``PHY_CTRL`` with bit 0 set asks for another PHY reset pulse of the same
length, which the pulse generator starts once the reply has left. The pulse
ends by itself, so no request is needed to release the PHY. The PHY reset
and its timer are reset by power-on alone.

Domain reset pulses
^^^^^^^^^^^^^^^^^^^

A register write request that writes ones to ``DOMAIN_RESET``, or bit 0 of
``PHY_CTRL``, collects them over all its items. When the request is
complete its reply is queued and kept, and the pulse generator is armed
with the collected bits. The generator waits until the reply has left the
transmit MAC, at the end of the inter-frame gap that follows it, and then
drives each selected reset request high for exactly 16 ``eth_tx_clk``
cycles (128 ns) and starts the PHY reset pulse if it was asked for. The
pulses and the PHY reset start in the twelfth idle ``eth_tx_clk`` cycle
after the reply at the pins. If the
reply was dropped for a full transmit queue, or the management domain
enters reset before the reply has left, the pulses follow at once. The
engine takes no frame from the receive buffer from the moment the generator
is armed until the 16-cycle pulse has ended, so no request is cut in two by
a reset that it asked for. The generator and its outputs are reset by
power-on alone. A repeat of the request gets the kept reply and gives no
pulse.

Management buffer sizes
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Block RAMs
   * - receive buffer
     - 4096 bytes
     - 2
   * - reply store
     - 4 slots of 256 words of 32 bits
     - 2
   * - trace data FIFO
     - 512 words of 32 bits
     - 1
   * - transmit queue
     - one frame being sent, one waiting (registers)
     - 0

The slowest request is 64 register accesses to ``core_regs``, whose
acknowledge latency of 3 cycles is the longest on the register bus. At
about 290 ns per access the request runs for about 18.6 us, in which the
line delivers at most 2,330 bytes. The request itself occupies at most 570
bytes of the receive buffer, and 4,088 bytes are usable, so what arrives
meanwhile is taken with 1,190 bytes to spare. A frame that is not executed
is read at one byte per cycle with about thirteen cycles of overhead,
against twenty bytes of preamble and gap on the line, so the engine keeps
up with back-to-back frames of any length.

A reply slot holds the largest reply, 256 trace words. Four slots are
needed because the kept reply, the frame being sent, the frame waiting and
the reply being written can all be different. The trace data FIFO has 512
places against at most 256 words outstanding, because the engine asks for
the next trace read only after it has taken every word of the last one.
Its write side therefore never checks for room, and the ``sdram_clk`` side
never waits. Each trace word passes three registers after the block RAM
output, because the block RAM can be placed far from the engine. The engine
therefore takes one trace word every six ``eth_tx_clk`` cycles, so a read
of 256 words is copied in about 12.3 us. The longest reply
frame is 1,088 bytes with preamble and FCS, and with its gap and 9 cycles
of header preparation it holds the transmit path for 1,109 cycles (8.9 us).

Host protocol
~~~~~~~~~~~~~

The management port answers ARP and carries requests and replies over UDP
on IPv4. Each request carries a session identifier, which the host draws at
random at each start, and a sequence number. The host takes a reply only
when its session identifier and sequence number match its outstanding
request. A host has one request
outstanding at a time and repeats it as an exact copy, and it never sends
two different requests with the same session identifier and sequence
number. Only one host session is supported at a time, because a single
reply is kept. A request of a second session is executed and its reply
replaces the kept reply, so a repeat of the first session's last request
no longer matches and is executed again.

These rules hold on a link that delivers requests in the order sent, such
as a direct cable or one switch, and that may lose or duplicate them. A
request sent before a host restart can still be executed after the restart,
ahead of the first request of the new session, so a restarted host reads
back any state that it depends on. A new session draws the kept session
identifier with a probability of 2^-32, and its first request is then
answered without being executed.
