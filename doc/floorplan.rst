Floorplan
=========

The LFE5U-85F is a grid of tiles 127 columns wide (X 0 at the left edge to 126 at the right) and 96 rows
high (Y 0 at the top edge to 95 at the bottom). The pin plan gives the SRAM the whole top edge and the
upper parts of both sides (rows 11 to 44 on the left, 11 to 47 on the right). Fabric link 0 on the right
(rows 29 to 44) and link 3 on the left (rows 20 to 44) have their pins among the SRAM's, while links 1
and 2 sit lower on the same sides, in rows 56 to 92. The ingress link is on the right edge in rows 47 to
83, the credit link on the left edge in rows 47 to 53, and the host port at the left end of the bottom
edge.

nextpnr's static placer arranges the logic between the pins without any region constraint. The SRAM
controller sits under the top edge, the ingress receiver next to its pins on the right and the credit
receiver left of centre. The host block takes the upper middle, between the SRAM controller and the group
splitter in the upper left, and the rest of the queueing core fills the middle and lower half of the die.
The fabric links do not follow their pins. Their cell buffers and transmitters sit in the upper half,
between the SRAM controller that writes the buffers and their own side, and each link's cell counters sit
lower, next to the scheduler that reads them through their crossings.

The figures here come from seed 1, the committed seed, of the release place and route of commit c868f56
(``make release`` from a clean checkout, recorded in ``runs/release-1.3.md``). Seeds 2 to 4 of the same
run are quoted where they differ. The tables are copied from the files that ``make pnr-seeds`` writes into
each seed's folder, and the places of single cells and the delays of single nets were read from the same
run's ``placed.json`` and ``report.json``.

.. image:: ../runs/placement.png

``runs/placement.png`` colours each of the 8,127 occupied tiles by the unit with most cells in it
(``scripts/placement_png.py``). The scheduler (core.picker) is red, in a band across the middle from the
centre to the right edge and along the bottom, where it wraps round a block of the queue manager. The
queue manager (core.queues) is green over the left of the middle, in that block in the lower centre and in
a smaller patch right of centre. The core registers are yellow right of centre, above the scheduler's
band, with the page allocator in orange just above their right end. The group splitter is purple in the
upper left, and the descriptor manager blue between it and the host block. The host block is brown in the
upper middle, with the SPI target in maroon at its lower edge. The SRAM controller is magenta under the
top edge, right of the middle, with the packet writer in cyan scattered below it, and its pin registers
are lime green along the top edge and at the top of both sides. The ingress receiver is teal on the
right. The credit receiver is lavender, in a small patch at the left below the queue manager and a few
tiles in the upper left. The fabric links are pink, mostly in the upper half among the SRAM controller,
the host block and the descriptor manager, with small patches at the right edge and at the lower left
where the cell counters of links 0, 1 and 2 sit. Grey tiles are the dual-clock FIFOs, the glue of the
core and of the top level, and the carry cells that nextpnr renames when it packs them.

Where the units sit
-------------------

``scripts/unit_placement.py`` gives each unit's centre and the span of the middle 80% of its logic cells
(LUTs, flip-flops, LUT RAM and block RAM), in tile columns and rows:

======================  ======  ===========  ==============  ==============
Unit                    Cells   Centre X, Y  X, middle 80%   Y, middle 80%
======================  ======  ===========  ==============  ==============
core.queues             14,854  50, 57       11 to 86        37 to 79
core.picker             14,406  68, 75       32 to 103       59 to 91
core.registers          5,415   79, 47       51 to 105       41 to 53
host                    5,178   58, 22       48 to 68        13 to 31
sram                    4,421   73, 12       59 to 85        4 to 20
core.splitter           4,010   20, 26       7 to 40         14 to 41
ingress                 3,932   111, 32      98 to 122       19 to 48
core.descriptors        2,738   38, 36       17 to 51        24 to 44
top glue                1,667   71, 44       30 to 118       19 to 73
core.pages              1,218   87, 39       62 to 107       35 to 45
core.writer             1,086   71, 27       40 to 100       15 to 37
fabric link 0           1,073   87, 27       71 to 115       8 to 59
fabric link 2           951     32, 33       12 to 50        8 to 72
fabric link 1           951     88, 30       80 to 108       11 to 71
fabric link 3           950     45, 24       27 to 70        6 to 42
credit                  551     34, 46       18 to 54        25 to 66
spi                     368     61, 34       57 to 64        29 to 38
ingress_fifo            258     97, 22       94 to 101       13 to 30
write_request_fifo      252     83, 17       69 to 94        9 to 25
read_request_fifo       232     86, 15       80 to 91        11 to 20
expedite_request_fifo   191     84, 16       79 to 89        9 to 20
core                    180     23, 25       14 to 36        21 to 31
completion_fifo         154     76, 28       75 to 82        24 to 30
credit_fifo             149     34, 65       24 to 56        63 to 67
writes_done_crossing    96      40, 15       38 to 42        13 to 16
======================  ======  ===========  ==============  ==============

Units of fewer than 40 cells (124 cells in all) are left out. The script names a cell's unit from the
start of its name, and nextpnr gives the two halves of a packed carry cell a name of its own
(``$nextpnr_CCU2C_...``). Those 1,652 cells therefore land in the top glue row, which is why that row
spreads over most of the die, and every unit with adders or counters is short by its share of them. The
core row is the core's own glue, mostly the queue selection that follows the group splitter
(``enqueue_queue``, 147 of its 180 cells), and it sits with the splitter.

The queue manager is the largest unit, and the middle 80% of it spans about 75 columns and 42 rows,
because the scheduler's band splits it into a part at the left and a block in the lower centre. The group
splitter (4,010 cells) is placed in the upper left (X 7 to 40, Y 14 to 41), about 50 columns from the
packet writer that commits to it and next to the descriptor manager, whose count port it shares. The
dual-clock FIFOs between the core and the SRAM controller sit under the top edge with the controller
(X 69 to 94, Y 9 to 30), apart from the writes-done crossing at X 38 to 42, Y 13 to 16, near the left
end of the packet writer. The ingress FIFO is near the top right (X 97, Y 22) and the credit FIFO lower
left (X 34, Y 65), beside the part of the credit receiver that writes it. Each FIFO lands near one of its
two sides, and its gray-coded pointers take the distance, well inside their bounds (clock and reset plan,
Crossing bounds). The worst routed delay of a FIFO crossing bit is 1.32 ns on seed 1 and 1.49 ns on any
seed, against bounds of 6.67 ns and more.

A fabric link falls into three groups of cells. On seed 1 the cell buffers and transmitters of links 0
and 1 have their median cells at X 84 to 91, Y 25 to 26, some 35 to 42 columns in from their pins on the
right edge, and those of links 2 and 3 at X 31 to 38, Y 24 to 32 on the left. Links 1 and 2 have their
pins in rows 56 to 92, so their transmitters sit between 24 and 66 rows above them. The second group is each
link's cell counters (``ordinary_started`` and ``expedite_started``) with their crossings into the core
clock, which the placer puts next to the scheduler. On seed 1 link 0's sit at X 114 to 118, Y 59 to 67
and link 1's at X 106 to 113, Y 71 to 78, both at the right end of the scheduler, link 2's at X 22 to 34,
Y 65 to 79 at its left end, and link 3's at X 58 to 67, Y 41 to 45 above its middle. The third group is
the flip-flop at the end of the take logic (``ordinary_start`` and ``expedite_start``), which sits in the
upper half near the buffer's read pointers (link 0's at X 102, Y 8) and alone drives the counters' enables
across the die.
The counters move from seed to seed. On seed 4 link 0's are at the left edge (X 15 to 20, Y 18 to 25)
and link 2's at the right (X 105 to 113, Y 76 to 85).

Paths across the die
--------------------

Every interface register sits in its I/O cell (clock and reset plan, I/O registers), and
``scripts/check_io.py`` found the 142 port bits on their pins and the 133 I/O logic cells as planned on all
four seeds. The long interface paths of the design are therefore the ones between those cells and the
logic that feeds or reads them. Each is a single register stage: a flip-flop in the fabric drives the I/O
register directly, or the I/O register drives a flip-flop directly, with no logic in between. nextpnr
times the route to or from the I/O logic cell as a path of its clock, but not the part from the cell to
the pin. ``scripts/interface_paths.py`` gives the longest arrival time of each group at the far end of
such a connection, taken from nextpnr's detailed net timings, and the tile distance (X plus Y) of that
connection. ``flow/pnr.sh`` writes it into each seed's folder. The arrival time runs from the launching
clock edge, so it already contains the launching register's clock to output (0.40 ns for a fabric
flip-flop).

=================================  ====================  ======  =====  =============  ======
Path                               Fabric ends, seed 1   Seed 1  Tiles  Seeds 2 to 4,  Period
                                                         (ns)           worst (ns)     (ns)
=================================  ====================  ======  =====  =============  ======
SRAM address, chip and write       controller, X 76 to   4.59    86     4.36           6.67
enable, to I/O registers on both   97, Y 16 to 32
sides
SRAM write data                    controller, X 62 to   3.55    67     4.12           6.67
                                   76, Y 4 to 18
SRAM lane enables                  eight flip-flops,     3.34    59     3.79           6.67
                                   X 38 to 80
SRAM read data, from the I/O       cell builder, X 34    3.35    62     3.53           6.67
registers                          to 88
Fabric link words, links 0 and 1,  transmitters, X 89    4.55    86     5.14           8.0
to ODDRX2F on the right edge       to 99
Fabric link words, links 2 and 3,  transmitters, X 10    3.96    61     5.08           8.0
to ODDRX2F on the left edge        to 32
Ingress lanes, from IDDRX2F on     receiver, X 113 to    3.66    58     3.51           10.0
the right edge                     124
Credit lanes, from IDDRX1F on the  receiver, X 2 to 9    1.65    18     2.08           10.0
left edge
spi_miso, flip-flop to pad         SPI target, X 61,     6.01    103    4.95           20.0
                                   Y 35
host_interrupt_n, flip-flop to     host block, X 56,     6.75    111    5.75           20.0
pad                                Y 27
=================================  ====================  ======  =====  =============  ======

The SRAM controller sits under the top edge, right of the middle (X 59 to 85), and its pins reach from row
44 of the left edge over the top to row 47 of the right edge. On seed 1 its longest path runs 86 tiles, at
4.59 ns for address bit 2 from X 76, Y 31 to its pin in row 41 of the left edge, and the longest lane enable
takes 3.34 ns, for byte lane 7. The other control pins are held constant and have no path from the fabric.
These paths work because of three rules, which must hold for any change. Every pin register is driven
straight from a flip-flop. Each byte lane's drive enable comes from its own flip-flop, which drives only
that lane's nine pins (with one shared enable the SRAM clock had almost no slack left in the pins and clocks
feasibility run). The read data are registered once on arrival in the cell builder before any logic.

The cell builder writes each link's cell buffer at clock_sram, and the buffer's read side hands the cell to
the transmitter at the fabric word clock. The link words then cross from the transmitter to the side's
ODDRX2F in one word-clock cycle. On seed 1 the longest takes 4.55 ns over 86 tiles, from link 1's
transmitter at X 99, Y 33 to its lane in row 92 of the right edge, and the left side's longest 3.96 ns,
from link 2's at X 11, Y 33. The placer keeps no transmitter near its pins, and on the other seeds these
paths grow to 5.14 ns on the right (seed 2, link 1 from X 103, Y 27, 88 tiles) and 5.08 ns on the left
(seed 4, link 2 from X 48, Y 45, 95 tiles), 64% of the 8 ns word clock.

Inside the clocks, nextpnr's critical path reports of the four seeds give these worst paths:

==================  ======  ======  ======  ======  ======  ==============================================
Clock               Target  Seed 1  Seed 2  Seed 3  Seed 4  Worst path
                    (MHz)   (MHz)   (MHz)   (MHz)   (MHz)
==================  ======  ======  ======  ======  ======  ==============================================
clock_fabric_right  125     180.41  173.97  152.30  159.82  link 0's take logic into its start pointer's
                                                            enable (seed 1), link 1's word position into
                                                            its sent-cell counter across the die (seeds 2
                                                            and 3), link 1's take logic into the
                                                            transmitter's ``kind_next`` (seed 4)
clock_fabric_left   125     185.87  157.65  184.74  178.25  the payload block RAM's output into
                                                            ``payload_hold`` (all four seeds)
clock_core          90      96.62   100.32  97.55   98.93   the scheduler's pick into the queue manager's
                                                            cut selection (seed 1), the completion FIFO
                                                            through the count port's choice into the
                                                            splitter (seed 2), the queue manager's
                                                            expedited heads into the scheduler's arrival
                                                            memory (seed 3), the core registers' weights
                                                            into the scheduler's load index (seed 4)
clock_ingress       100     117.80  124.67  122.85  120.64  eye training (seeds 1 and 4), the FIFO flags
                                                            into the FIFO writer (seeds 2 and 3)
clock_sram          150     171.85  179.95  173.55  170.50  SRAM controller's flush and settled flags
                                                            through its room logic into ``ordinary_room``
clock_credit        100     124.08  130.40  135.74  136.78  credit receiver's delivery into the credit
                                                            FIFO's write data enable (seeds 1 and 4), its
                                                            syndrome (seeds 2 and 3)
clock_management    50      91.38   80.72   85.60   91.32   host block's read data enable (seed 1), the
                                                            SPI target's falling-edge MISO register
                                                            (seeds 2 to 4)
==================  ======  ======  ======  ======  ======  ==============================================

Every clock is met on all four seeds, and nextpnr reports no hold violation on any of them. The thinnest
margins are the core clock's, 7.4% on the committed seed 1 (96.62 MHz) and 8.4% on seed 3, the SRAM
clock's, 13.7% on seed 4 (170.50 MHz), and the ingress clock's, 17.8% on seed 1.

The take logic of each link ends in a flip-flop at the link, and the cell counters increment from that
flip-flop a word-clock cycle later, so only a single hop crosses the die. That hop takes at most 4.06 ns
on seed 1 (link 1, from X 89, Y 18 to its counters at X 106 to 113, Y 71 to 78) and 5.16 ns on any seed
(seed 3, link 0, from X 65, Y 19 to X 108 to 114, Y 73 to 77), clock to output included, of the 8 ns
word clock. The scheduler sees each count one word-clock cycle later.

The transmitter's count of cells sent (``cells_sent``, a statistic) has no such stage. Its enable is
decoded from the word position in the same cycle, and the placer puts the 32-bit counter near the host
block that reads it, so on seeds 2 and 3 that enable is the right fabric clock's worst path. On seed 3 it
runs from link 1's word position at X 107, Y 27 through the position adder at X 82, Y 26 and a LUT at
X 49, Y 13 to the counter at X 37, Y 13 (1.34 ns of logic, 5.23 ns of routing, 152.30 MHz).

The core clock's worst path on seed 1 starts at the scheduler's pick register (``p2_valid``, X 59, Y 71),
runs through the queue manager's choice of the next queue to cut after a link reset and ends in
``cut_group_lowest`` at X 65, Y 76. It passes ten LUTs with 2.19 ns of logic and 8.15 ns of routing, in
hops of up to 1.58 ns between X 59 and X 78, and takes 10.35 ns of the 11.11 ns period. On seed 2 it is a
chain across three units. The completion FIFO's read pointer (X 63, Y 15) passes its flush logic and a
2.24 ns route to the descriptor manager's choice between a decrement and a count request (X 40, Y 39),
and the result reaches the splitter's count register at X 28, Y 49 (2.48 ns of logic, 7.49 ns of
routing). On seeds 3 and 4 the path ends in the scheduler's logic for link 3, which the placer put at the
left (X 13 to 19, Y 60 to 74), and starts about 2 ns of route away, at the queue manager's expedited-head
flags (X 56, Y 64, seed 3) or at the core registers' weights (X 61, Y 57, seed 4).

Two paths leave the fabric for pins without an I/O register: ``spi_miso`` and ``host_interrupt_n`` in the
table above. With the LVCMOS33 output buffer (2.0 ns in the Project Trellis timing database, assumed), MISO
leaves the pin about 8.0 ns after the falling management clock edge that sets it on seed 1 (6.01 ns to the
pad with the clock to output), at the top of the 2 to 8 ns that the SPI read budget allows (interfaces, SPI
read timing). The placer does not keep this flip-flop near its pin. On seed 1 it lands at X 61, Y 35, 103
tiles from the pad, while on seeds 2 to 4 it is at X 40 to 42 and MISO leaves 6.8 to 7.0 ns after the edge.
The budget's 24.5 ns of setup margin covers any excess over the 8 ns.

No region constraint
--------------------

The design has no region or placement constraint beyond the pins, the BEL attributes that keep the two
fabric PLLs in their corners, and the registers that the I/O cells fix. The static placer keeps each core
unit together and next to the units it talks to. The cell counters' enables are registered at the link,
so their long route is a single hop whatever the placement. The sent-cell statistic's enable has no such
register, and where the placer puts that counter decides the right fabric clock's worst path on seeds 2
and 3. A register at the transmitter would settle that in the RTL, as it does for the cell counters. A
region would also have had to follow the instance names of the netlist.

The constraint file could not carry a region anyway, because nextpnr-ecp5 reads no region statement from
an LPF and ``scripts/check_pins.py`` rejects every LPF line that is not a LOCATE, IOBUF or FREQUENCY
statement. A region would have to come through nextpnr's Python pre-placement hook, which the flow does not
use.

What to watch when logic is added
---------------------------------

* The core clock has the thinnest margin: 7.4% on the committed seed 1 (96.62 MHz) and 8.4% on seed 3.
  Its worst paths end in the queue manager's cut selection, in the splitter's count register through the
  count port, or in the scheduler's per-link loading. The splitter sits in the upper left, about 50
  columns from the packet writer on seed 1, and on seed 2 the count port's choice was a 2.24 ns route
  from the completion FIFO. Logic added to the count port's choice, to the splitter's count stage, to the
  queue manager's cut or flush selection or to the scheduler's arrival and load logic lengthens these
  routes.
* The fabric clocks have 21.8% margin or more (right, seed 3). Their worst paths are the payload block
  RAM's clock to output (4.10 to 4.26 ns, which ``payload_hold`` already isolates), the take logic, and
  the sent-cell counter's enable across the die. A register on that enable at the transmitter would take
  the seed 2 and 3 paths apart. Any logic added between the take logic's flip-flop and the cell counters
  would bring a route of up to 5.16 ns back into a logic path.
* Block RAM is at 163 of 208 blocks (queue manager 57, descriptor manager 42, page allocator 40, group
  splitter 10, fabric links 8, core registers 6), so 45 remain. A new memory that needs more has to go
  to LUT RAM or the SRAM.
* The fabric link words take up to 5.14 ns of the 8 ns word clock (seed 2), clock to output included,
  because the transmitters sit far from their pins. If that margin shrinks, a second register stage for
  the link words near each side is the fix, which is an RTL change of the transmitter.
* The SRAM pin paths take up to 4.59 ns of 6.67 ns (seed 1), clock to output included. Any logic between
  a controller flip-flop and an SRAM pin register, or a shared enable, would break the rules above.
* MISO leaves its pin at the top of its budget's allowance on seed 1. Logic in front of its flip-flop
  does not lengthen that path, but a placement further from the pin does.
* Bank 3 already carries two edge clocks, the limit of a bank, so no further X2 gearbox can be added on
  the right side, and three of the four PLLs and three of the four CLKDIVF are taken.
* After any change, ``make pnr-seeds`` must show every clock met on all four seeds and
  ``scripts/check_io.py`` passing on each, so that no interface register has left its I/O cell. The
  release run of c868f56 meets both.
