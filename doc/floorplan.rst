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
the unplaced netlist are run through it as well, and each must fail. The tables come from seed
1 of the release run of d6d46c8, which meets every clock.

.. table:: LUT4 and carry halves

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner    2,698                1,542      7     11  3,507     79      3  7,847
   overhead, tributary demux               91           788    242     12    146    895      3  2,177
   justification, demapper          34    467            87    699                1,101      5  2,393
   elastic FIFO, DPLL               52  1,547  1,803     57  3,284  5,650      4  2,519  2,486 17,402
   lane pacer, striping, bridge     99    656  1,393      6    745    315         1,055  1,187  5,456
   trace                           962     20         2,549  1,115    330    337    157     21  5,491
   SDRAM controller                359     38                                                     397
   management, register bridge     105  2,970    167     81     40     15                    3  3,381
   counters, alarms, registers                           69    269      9     18      7      4    376
   top level, resets, monitors      19    355    163    414    205            66     78      5  1,305
   used                          4,328  6,144  3,526  5,593  6,606  6,342  4,078  5,891  3,717 46,225
   sites                         9,184  9,408  8,960  9,512  9,744  9,280  9,184  9,408  8,960 83,640
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: Flip-flops

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner    2,851                1,267      5         3,358     26         7,507
   overhead, tributary demux         9     23           678    194           136    743         1,783
   justification, demapper           2    620     40     49    504     44           964    163  2,386
   elastic FIFO, DPLL               33    830    701     12  1,254  1,909      6  1,125    986  6,856
   lane pacer, striping, bridge     78    772  1,532           167     22         1,097  1,273  4,941
   trace                           810     57         2,097  1,339    404    178    218    124  5,227
   SDRAM controller                243     52      3     31                                       329
   management, register bridge     139  3,417     96     84    101                    4         3,841
   counters, alarms, registers                           30    307      7      6      2           352
   top level, resets, monitors      19     33     55    300    212      2     24     10      6    661
   used                          4,184  5,804  2,427  4,548  4,083  2,388  3,708  4,189  2,552 33,883
   sites                         9,184  9,408  8,960  9,512  9,744  9,280  9,184  9,408  8,960 83,640
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: Block RAMs

   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Region                          top               middle               bottom
   Unit class                     left centre  right   left centre  right   left centre  right  Total
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   lane deskew, frame aligner        7                    1                    8                   16
   overhead, tributary demux                              2                           2             4
   justification, demapper                                                                          0
   elastic FIFO, DPLL                4     13     11                    4      1     14     17     64
   lane pacer, striping, bridge      1      2      5                                  4      4     16
   trace                                                  5                                         5
   SDRAM controller                                                                                 0
   management, register bridge       2      3                                                       5
   counters, alarms, registers                                   1                                  1
   top level, resets, monitors                                                                      0
   used                             14     18     16      8      1      4      9     20     21    111
   sites                            18     18     16     18     18     16     36     36     32    208
   ============================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The 32 multipliers of the DPLLs use rows 34 and 58 only, 12 in the middle
centre and 20 in the middle right region, of the 36 and 32 sites there.

The logic is densest in the centre column and the middle row, at 59% to
68% of the LUT sites, while the top right, bottom left and bottom right
regions are 39% to 44% full. The block RAMs of row 22 are full in the
centre and right, and the middle row holds only 5 of its 34 sites in the
centre and right, so 60 of the 64 elastic FIFOs sit in rows 22, 70 and 82,
away from the multipliers of rows 34 and 58 that their DPLLs use.

Routing density
---------------

``make congestion`` counts the pips of every net of the committed seed's
routed design per block of 8 by 8 tiles and charges the pips of the
densest 10 of the 191 blocks to the units that drive and receive each net
(``flow/congestion.py``). On seed 2 of the release run of d6d46c8 the
blocks held a median of 4,680 pips and at most 7,221, and five of the six
densest lie at columns 40 to 63 and rows 48 to 63, left of the device
centre. Of the pips there, 46% are nets inside the trace unit: the
multiplexer that selects one of 64 record slots into a record, the count
of lost records over 64 inputs and the detection of channel state
changes. 8% are the core reset net, which has 14,256 loads, on its way to
the trace unit, and 3% are the event wires from the channels. On seed 2
of c22f49e, before the kept ``block_start`` flip-flops, the figures were
4,653 and 8,081 pips, with 48% inside the trace unit. The router slows in those
blocks, and seed 3 did not finish routing there within the 90-minute
limit of a seed run. The trace control after release 1.0 selects its
record in two registered stages, and in a trial the trace unit's share of
the densest blocks fell to 38% and 40% and seed 3 routed in 20 minutes.
The figures of the runs that decided this are in the place and route
record of the four seeds.

Long paths
----------

The worst path of each clock on that seed shows where the floorplan
stretches. Three of them end on the clear of a reset synchronizer's loads,
whose nets span the device.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Clock
     - Delay (budget)
     - Path
   * - ``core_clk``
     - 15.70 ns (20)
     - the fill of a channel buffer of port 1 at (113, 59) through the read
       logic at (81, 57) and (75, 45) back to the DPLL loop filter at
       (118, 58), 5.45 ns of logic and 10.26 ns of routing
   * - ``line_clk[3]``
     - 4.12 ns (5)
     - the line-receive reset synchronizer of port 3 at (43, 44) to the
       clear of a lane receiver at (20, 91), 3.43 ns of routing
   * - ``tx_clk``
     - 6.83 ns (10)
     - the transmit reset synchronizer at (114, 16) to the clear of a lane
       transmitter of port 3 at (44, 85), 6.14 ns of routing
   * - ``sdram_clk_int``
     - 8.59 ns (10)
     - ten levels of the trace store's command logic, from its owed flag
       at (30, 28) through the event FIFO read valid at (23, 32) to a clock
       enable at (21, 39), 2.02 ns of logic and 6.57 ns of routing
   * - ``eth_tx_clk``
     - 6.72 ns (8)
     - the MAC address register of the management engine to its length
       counter, a carry chain, 4.89 ns of routing
   * - ``eth_rxc``
     - 6.78 ns (8)
     - receive MAC control state, 2.38 ns of logic and 4.40 ns of routing
