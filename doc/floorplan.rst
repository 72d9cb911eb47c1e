Floorplan
=========

The design fills about half of the LFE5U-85F. The board fixes three sides:
the line ports enter on the left, the client lanes leave on the right, and
the SDRAM and the RGMII management port share the top. The core lies between
the line and client sides and spans the width of the device, because every
channel takes its data from a line port on the left and hands it to a client
lane on the right. The flow fixes only the pins and the PLLs and leaves every
other cell to the placer.

Device grid
-----------

Positions are nextpnr tile coordinates, column X from 0 on the left to 126
on the right and row Y from 0 at the top to 95 at the bottom. The I/O ring
lies in columns 0 and 126 and rows 0 and 95.

.. list-table::
   :header-rows: 1

   * - Sites
     - Where
     - Count
   * - logic tiles, 8 LUT4 and 8 flip-flops each
     - columns 2 to 124, rows 2 to 93 outside the rows below
     - 83,640 LUT4, 83,640 flip-flops
   * - block RAM (DP16KD)
     - rows 22, 46, 70 and 82, 52 per row
     - 208
   * - multipliers (MULT18X18D)
     - rows 10, 34 and 58, 52 per row
     - 156
   * - PLLs
     - UL (X1, Y4), UR (X125, Y4), LL (X2, Y94), LR (X124, Y94)
     - 4, LR unused

No multiplier lies below row 58, so the DPLLs can use only the upper two
thirds of the device.

Pins and clock entry
--------------------

The pin and bank plan gives every ball. On the grid the interfaces sit as
follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side and banks
     - Pin tiles
     - Clock entry
   * - line ports 0 and 1
     - left, bank 7
     - column 0, rows 29 to 44
     - PCLKT7_0 and PCLKT7_1, row 44
   * - line ports 2 and 3
     - left, bank 6
     - column 0, rows 47 to 62
     - PCLKT6_0 and PCLKT6_1, row 47
   * - client lanes 0 to 7 and the client clock
     - right, bank 2
     - column 126, rows 14 to 38
     - edge clock bridge and divider at (X126, Y46)
   * - client lanes 8 to 15
     - right, bank 3
     - column 126, rows 53 to 77
     - as above
   * - SDRAM data, mask, address, bank and clock, reference clock
     - top, bank 0
     - row 0, columns 4 to 63
     - PLL LL
   * - SDRAM commands, RGMII, MDC, MDIO and PHY reset
     - top, bank 1
     - row 0, columns 71 to 92
     - RXC on PCLKT1_0, PLL UL

Unit placement
--------------

The placer puts each unit class where its pins and its neighbours pull it.
The figures of the utilization tables below show where it did so on the
committed seed.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Unit class
     - Region
     - Reason
   * - lane deskew and frame aligner
     - left third, rows 10 to 90
     - the IDDRX1F outputs and the 200 MHz line-receive logic stay near
       their pins. The deskew buffers take block RAMs of every row in the
       left third
   * - overhead extractor, demapper
     - left and centre, middle and bottom
     - each port's words flow from its aligner on the left to its four
       buffers
   * - elastic FIFO and DPLL
     - centre and right, every row
     - 64 block RAMs and 32 multipliers. The multipliers exist only in rows
       10, 34 and 58, so the loop filters sit in the middle rows
   * - client lane pacer, striping, bridge
     - top and bottom, centre and right
     - next to the client pins of banks 2 and 3 and on the right-side edge
       clock
   * - trace trigger and capture
     - left and centre, top and middle
     - the raw capture FIFOs are written on the line clocks, the record
       slots take events of every channel, and the store writes toward the
       SDRAM pins
   * - SDRAM controller
     - top left
     - under the SDRAM pins of bank 0
   * - Ethernet management and register bridge
     - top centre
     - under the RGMII pins of bank 1
   * - performance counters, alarms, registers
     - middle, left and centre
     - the counters take events from every channel and port

The picture ``runs/pnr-final.png`` shows the placement of the committed
seed, one pixel block per tile in the color of the unit
that fills most of it: red line receive, orange overhead, green demapper,
blue buffers and DPLLs, purple lane transmit, grey registers, pink trace,
teal SDRAM controller and brown management.

Placement constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Source
     - Cells
   * - pin sites and I/O standards
     - ``LOCATE COMP`` and ``IOBUF`` in the constraint file
     - 110 I/O cells and the I/O logic beside them
   * - PLL sites
     - ``BEL`` attributes in ``fpga_top``
     - PLL UL (X1, Y4), UR (X125, Y4) and LL (X2, Y94)
   * - edge clock sync, bridge and divider
     - placed by nextpnr next to the right-side banks
     - ECLKSYNCB, ECLKBRIDGECS and CLKDIVF at (X126, Y46)
   * - primary clock buffers
     - placed by nextpnr
     - 12 DCCA
   * - placement regions
     - none by default, ``flow/regions_place.py`` with ``FPGA_REGIONS=1``
     - line receive logic of each port, trace store and SDRAM controller

Every other logic, block RAM and multiplier cell is placed by the static
placer of nextpnr on the committed seed (``FPGA_SEED``). nextpnr-ecp5 0.11
reads ``UGROUP`` and ``REGION`` in the constraint file without effect and
rejects ``LOCATE UGROUP``, so a region can be given only by a pre-place
script. ``flow/regions_place.py`` keeps each line port's receive logic, its
line-receive reset synchronizer, reset status and divider in a box beside
its pins (columns 2 to 33, rows 30 to 50 for port 0, 18 to 40 for port 1,
42 to 60 for port 2 and 52 to 74 for port 3) and the trace store and SDRAM
controller in columns 4 to 95 and rows 2 to 24. The static placer solves
without the regions and its legalizer then moves the constrained cells into
them. On seed 1 of 646263b the regions took ``line_clk[3]`` from 170.2 to
262.7 MHz and kept every other clock met. They have run on that seed only,
so the default flow does not use them.

Utilization by region
---------------------

``make regions`` charges every placed cell of the committed seed's routed
design to its unit class, by the instance name, the RTL source or the nets
of the cell, and to one of nine regions. The regions cut the grid in thirds
each way: columns 0 to 42, 43 to 84 and 85 to 126, rows 0 to 31, 32 to 63
and 64 to 95. A carry half that nextpnr adds to a chain takes the unit of a
cell on its nets. The target fails when a cell has no placement or sits on a
tile without such a site, when more than 2% of a resource belongs to no
unit, or when a region holds more than its sites. Two broken site lists and
the unplaced netlist are run through it as well, and each must fail. The
tables come from seed 1 of the release run of a34ea27, which meets every
clock. Of its 49,601 LUT4 and carry halves, 46,301 are charged by instance
name and 2,351 by a cell on their nets.

.. table:: LUT4 and carry halves

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner    1,715     15         2,057    147         3,279    275         7,488
   overhead, tributary demux               44      2    837    208     19    502    577      6  2,195
   justification, demapper                199                1,373                2,104     17  3,693
   elastic FIFO, DPLL               92  1,234  2,986    143  2,425  6,253     59  1,414  3,488 18,094
   lane pacer, striping, bridge    377  1,047    691            10     12     31  1,099  1,014  4,281
   trace                           790     16      5  1,821  1,369    352    108     64      5  4,530
   SDRAM controller                895                  106                                     1,001
   management, register bridge     119  2,834    502      2      3                              3,460
   counters, alarms, registers     276    519      1  1,114    952     16    509    201      3  3,591
   top level, resets, monitors     240    341     57    210     47            55    313      5  1,268
   used                          4,504  6,249  4,244  6,290  6,534  6,652  4,543  6,047  4,538 49,601
   sites                         9,184  9,408  8,960  9,512  9,744  9,280  9,184  9,408  8,960 83,640
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: Flip-flops

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner    1,768     34         2,126     82         3,398    143         7,551
   overhead, tributary demux                3           728    155           420    475         1,781
   justification, demapper           4    385     75     28    895      2         1,465    144  2,998
   elastic FIFO, DPLL               82    651  1,067     82    948  2,031     22    928  1,118  6,929
   lane pacer, striping, bridge    290  1,261    786            37      5     23  1,156  1,179  4,737
   trace                         1,038     47     94  1,568  1,550    364    175    142    104  5,082
   SDRAM controller                369     16      3    128                                       516
   management, register bridge     222  2,982    521      6     51                              3,782
   counters, alarms, registers     151    201           499    674      4    185    229         1,943
   top level, resets, monitors     127    133     22    175     35      1      4     59      5    561
   used                          4,051  5,713  2,568  5,340  4,427  2,407  4,227  4,597  2,550 35,880
   sites                         9,184  9,408  8,960  9,512  9,744  9,280  9,184  9,408  8,960 83,640
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: Block RAMs

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner        4                    4                    8                   16
   overhead, tributary demux                              2                    1      1             4
   justification, demapper                                                                          0
   elastic FIFO, DPLL                6     13     13                           2     19     11     64
   lane pacer, striping, bridge      3      3      2                                  4      4     16
   trace                             1                    4                                         5
   SDRAM controller                                                                                 0
   management, register bridge       3      1      1                                                5
   counters, alarms, registers       1      1                    1                                  3
   top level, resets, monitors                                                                      0
   used                             18     18     16     10      1      0     11     24     15    113
   sites                            18     18     16     18     18     16     36     36     32    208
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The 32 multipliers of the DPLLs use rows 34 and 58 only, 4 in the middle
centre and 28 in the middle right region, of the 36 and 32 sites there.

The logic is densest in the middle row and the centre column, at 64% to
72% of the LUT sites, while the four corner regions are 47% to 51% full.
The block RAMs of the top row are all used, and the middle centre and right
regions hold 1 of their 34 sites, so the 64 elastic FIFOs sit in rows 22,
70 and 82, away from the multipliers of rows 34 and 58 that their DPLLs
use.

Routing density
---------------

``make congestion`` counts the pips of every net of the committed seed's
routed design per block of 8 by 8 tiles and charges the pips of the
densest 10 of the 191 blocks to the units that drive and receive each net
(``flow/congestion.py``). On seed 1 of the release run of a34ea27 the
blocks held a median of 4,826 pips and at most 7,941, and eight of the ten
densest lie at columns 24 to 63 and rows 16 to 63, left of the device
centre. Of the pips there, 31% are nets inside the trace unit, 13% are nets
inside the justification history, 5% run from the history to the trace
unit and 11% are nets inside the line receivers. The largest nets there are
the justification events arriving at the history from the 16 channels,
9,776 pips, the copies of the core reset, 4,498 pips with up to 3,728 loads on
one copy, and the DPLL frequency words, 3,586 pips. All four seeds of that
run routed in 12.4 to 13.7 minutes. The figures of earlier runs, in which
the trace unit's share of the densest blocks decided its two registered
record selection stages, are in the place and route record of the four
seeds.

Long paths
----------

The worst path of each clock on that seed shows where the floorplan
stretches. The worst line-clock path ends on the clear of a lane receiver,
driven by a copy of the port's line-receive reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Clock
     - Delay (budget)
     - Path
   * - ``core_clk``
     - 15.78 ns (20)
     - the 10G mode of port 3 at (74, 57) through the state and read logic
       of a channel buffer at (75, 57) to (75, 72), its fill count, a carry
       chain at (87, 68) to (88, 68), and the DPLL loop filter multiplier
       at (105, 58) to a register of its frequency word at (105, 71), 5.63 ns of
       logic and 10.15 ns of routing
   * - ``line_clk[2]``
     - 4.05 ns (5)
     - a copy of the line-receive reset of port 2 at (27, 36) to the clear
       of a lane receiver at (12, 84), 3.37 ns of routing
   * - ``tx_clk``
     - 7.25 ns (10)
     - the read pointer of a lane bridge of port 0 at (47, 12) through its
       fill compare, a carry chain at (61, 19), to the clock enable of its
       block RAM at (26, 22), 2.02 ns of logic and 5.23 ns of routing
   * - ``sdram_clk_int``
     - 9.19 ns (10)
     - fourteen levels of the SDRAM controller's next command and bank
       logic, within columns 29 to 33 and rows 2 to 4, 2.91 ns of logic
       and 6.28 ns of routing
   * - ``eth_tx_clk``
     - 6.84 ns (8)
     - a header register of the management engine at (54, 16) through six
       levels of its next-state logic to (80, 6), 1.48 ns of logic and
       5.37 ns of routing
   * - ``eth_rxc``
     - 6.87 ns (8)
     - twelve levels of the receive MAC state logic within columns 78 to 80
       and rows 11 and 12, 2.56 ns of logic and 4.31 ns of routing
