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
receiver at the left. The host block takes the top left of the middle, beside the SRAM controller, the
descriptor manager and the group splitter lie along the left side, and the rest of the queueing core fills
the middle and lower half of the die. The fabric links only partly follow their pins. Their cell buffers and
transmitters sit in the upper half, between the SRAM controller that writes the buffers and their own side,
while each link's barrier logic and cell counters sit close to its own edge.

The figures here come from seed 1, the committed seed, of the release place and route of commit 56ec6f0
(release 1.5, ``make release``). Seeds 2 to 4 of the same run are quoted where they differ. The tables are
copied from the files that ``make pnr-seeds`` writes into each seed's folder, and the places of single cells
and the delays of single nets were read from the same run's ``placed.json`` and ``report.json``.

.. image:: ../runs/placement.png

``runs/placement.png`` colours each of the 8,176 occupied tiles by the unit with most cells in it
(``scripts/placement_png.py``). The scheduler (core.picker) is red over the lower third of the die and up
the right side below the ingress receiver, and surrounds a block of the queue manager. The queue manager
(core.queues) is green in a band across the middle, from the descriptor manager to right of the centre, and
in that block in the lower centre. The core registers are yellow right of centre, between the middle and the
scheduler, with the page allocator in orange above them. The group splitter is purple at the left edge below
the middle, and the descriptor manager blue above it, between the splitter and the left fabric links. The
host block is brown at the top, left of the middle, with the SPI target in maroon below it. The SRAM
controller is magenta under the top edge, from left of the middle to the right, with the packet writer in
cyan scattered below it, and its pin registers are lime green along the top edge and at the top of both
sides. The ingress receiver is teal on the right. The credit receiver is lavender, in a few tiles at X 24 to
30 between the left links, the descriptor manager and the splitter. The fabric links are pink in the upper
half at both sides, the left links reaching in to the middle. Grey tiles are the dual-clock FIFOs, the glue
of the core and of the top level, and the carry cells that nextpnr renames when it packs them.

Where the units sit
-------------------

``scripts/unit_placement.py`` gives each unit's centre and the span of the middle 80% of its logic cells
(LUTs, flip-flops, LUT RAM and block RAM), in tile columns and rows:

======================  ======  ===========  ==============  ==============
Unit                    Cells   Centre X, Y  X, middle 80%   Y, middle 80%
======================  ======  ===========  ==============  ==============
core.queues             14,839  63, 56       40 to 87        29 to 81
core.picker             13,150  69, 75       29 to 107       51 to 92
core.registers          5,430   80, 50       55 to 112       39 to 61
host                    5,214   41, 16       32 to 50        6 to 26
sram                    4,429   67, 14       49 to 86        5 to 24
ingress                 3,936   107, 29      87 to 122       12 to 48
core.splitter           3,817   16, 64       5 to 28         55 to 72
core.descriptors        2,765   28, 41       19 to 36        29 to 51
top glue                2,051   68, 44       21 to 117       19 to 74
fabric link 0           1,533   96, 27       84 to 107       20 to 43
fabric link 1           1,418   97, 38       91 to 105       30 to 49
fabric link 2           1,415   38, 28       15 to 67        23 to 41
fabric link 3           1,412   37, 26       14 to 73        17 to 38
core.pages              1,199   80, 38       58 to 106       31 to 47
core.writer             1,090   62, 27       43 to 86        7 to 40
credit                  552     27, 44       24 to 30        16 to 66
spi                     368     39, 30       34 to 43        26 to 37
write_request_fifo      252     71, 11       56 to 86        4 to 26
ingress_fifo            247     85, 14       79 to 91        7 to 21
read_request_fifo       232     83, 19       74 to 90        12 to 23
expedite_request_fifo   191     80, 19       73 to 86        11 to 24
core                    183     22, 59       12 to 27        54 to 65
credit_fifo             149     34, 65       29 to 46        63 to 72
completion_fifo         145     86, 32       84 to 88        27 to 35
writes_done_crossing    96      53, 32       52 to 55        30 to 33
======================  ======  ===========  ==============  ==============

Units of fewer than 40 cells (124 cells in all) are left out. The script names a cell's unit from the start
of its name, and nextpnr gives the two halves of a packed carry cell a name of its own
(``$nextpnr_CCU2C_...``). Those 2,036 cells (1,924 in release 1.4) therefore land in the top glue row, which
is why that row spreads over most of the die, and every unit with adders or counters is short by its share
of them. The core row is the core's own glue, mostly the queue selection that follows the group splitter
(``enqueue_queue``, 152 of its 183 cells), and it sits with the splitter.

The RTL of release 1.5 differs little from release 1.4, but the placer arranged the core differently. The
group splitter moved from the upper left to the left edge below the middle, and the descriptor manager from
the middle of the upper half to the left, above the splitter. The queue manager is the largest unit. The
middle 80% of it spans 47 columns and 52 rows, from the band across the middle down into the block in the
lower centre that the scheduler surrounds. The scheduler (13,150 cells, 184 fewer than in release 1.4
although it gained the link pause) fills the lower third of the die and the right side below the ingress
receiver. Its arrival encoder now runs through the carry chain, whose cells the script counts in the top
glue row. The group splitter (3,817 cells) is placed at the left edge (X 5 to 28, Y 55 to 72), about
46 columns and 37 rows from the centre of the packet writer that commits to it. The descriptor manager,
whose count port the splitter shares with the completion FIFO, lies above the splitter (centre X 28, Y 41),
some 58 columns from that FIFO. The dual-clock FIFOs between the core and the SRAM controller sit under the
top edge with the controller (X 56 to 90, Y 4 to 26), the completion FIFO a little lower (X 84 to 88, Y 27
to 35), and the writes-done crossing at X 52 to 55, Y 30 to 33, in the left part of the packet writer. The
ingress FIFO is near the top right (X 85, Y 14) and the credit FIFO lower left (X 34, Y 65), beside the part
of the credit receiver that writes it. Each FIFO lands near one of its two sides, and its gray-coded
pointers take the distance, well inside their bounds (clock and reset plan, Crossing bounds). The worst
routed delay of a FIFO crossing bit is 1.62 ns on seed 1 and 1.64 ns on any seed, against bounds of 6.67 ns
and more. The barrier entries (96 first flip-flops a side) cross from the core clock in at most 1.15 ns on
seed 1 and 1.16 ns on any seed, against 16 ns.

A fabric link falls into four groups of cells. The cell buffers and transmitters hold 948 to 1,069 cells a
link, leaving out the statistics counter described below. On seed 1 those of links 0 and 1 have their median
cells at X 95 to 97, Y 24 to 35, some 29 to 31 columns in from their pins on the right edge, and those of
links 2 and 3 at X 45 to 54, Y 24 to 25, nearer the middle than in release 1.4 (X 34 to 41). Links 1 and 2
have their pins in rows 56 to 92, so their transmitters sit between 9 and 64 rows above them. The second
group is each link's barrier logic (301 cells a link), which the placer puts next to its own edge: X 100 to
107 for links 0 and 1 and X 14 to 21 for links 2 and 3 on seed 1. The third group is each link's cell
counters (``ordinary_started`` and ``expedite_started``) with their crossings into the core clock. They sit
near the barrier logic at their own edge rather than next to the scheduler: on seed 1 link 0's at X 107 to
111, Y 43 to 45, link 1's at X 105 to 112, Y 49 to 50, link 2's at X 16 to 21, Y 38 to 45, and link 3's at
X 8 to 11, Y 33 to 41. The fourth group is the flip-flop at the end of the take logic (``ordinary_start``
and ``expedite_start``), which sits near the buffer's read pointers (link 3's at X 22 to 23, Y 15 to 21) and
drives the counters' enables. The counters do not cross the die on any seed. Those of links 0 and 1 lie in
X 98 to 119 and those of links 2 and 3 in X 6 to 25. Their crossings into the core clock take at most
1.13 ns on seed 1 and 1.18 ns on any seed.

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
SRAM address, chip and write       controller, X 60 to   4.06    75     4.61           6.67
enable, to I/O registers on both   93, Y 18 to 32
sides
SRAM write data                    controller, X 48 to   3.67    67     3.91           6.67
                                   61, Y 2 to 16
SRAM lane enables                  eight flip-flops,     3.67    67     4.01           6.67
                                   X 21 to 80
SRAM read data, from the I/O       cell builder, X 27    3.55    56     4.04           6.67
registers                          to 87
Fabric link words, links 0 and 1,  transmitters, X 96    4.07    69     5.13           8.0
to ODDRX2F on the right edge       to 102
Fabric link words, links 2 and 3,  transmitters, X 43    5.34    104    6.01           8.0
to ODDRX2F on the left edge        to 49
Ingress lanes, from IDDRX2F on     receiver, X 110 to    3.68    59     3.71           10.0
the right edge                     122
Credit lanes, from IDDRX1F on the  receiver, X 14 to 19  1.80    19     2.46           10.0
left edge
spi_miso, flip-flop to pad         SPI target, X 33,     4.59    80     5.18           20.0
                                   Y 30
host_interrupt_n, flip-flop to     host block, X 40,     6.11    97     5.44           20.0
pad                                Y 25
=================================  ====================  ======  =====  =============  ======

The SRAM controller sits under the top edge, from left of the middle to the right (X 49 to 86), and its pins
reach from row 44 of the left edge over the top to row 47 of the right edge. On seed 1 its longest path runs
75 tiles, at 4.06 ns for address bit 0 from X 60, Y 29 to its pin in row 44 of the left edge, and the
longest lane enable takes 3.67 ns, for byte lane 7. On seed 3 the chip enable takes 4.61 ns over 89 tiles,
from X 53, Y 28 to row 44 of the right edge. The other control pins are held constant and have no path from
the fabric. These paths work because of three rules, which must hold for any change. Every pin register is
driven straight from a flip-flop. Each byte lane's drive enable comes from its own flip-flop, which drives
only that lane's nine pins (with one shared enable the SRAM clock had almost no slack left in the pins and
clocks feasibility run). The read data are registered once on arrival in the cell builder before any logic.

The cell builder writes each link's cell buffer at clock_sram, and the buffer's read side hands the cell to
the transmitter at the fabric word clock. The link words then cross from the transmitter to the side's
ODDRX2F in one word-clock cycle. On seed 1 the longest takes 4.07 ns over 69 tiles, from link 1's
transmitter at X 99, Y 47 to its lane in row 89 of the right edge, and the left side's longest 5.34 ns over
104 tiles, from link 2's at X 44, Y 32 to its lane in row 92. The placer keeps no transmitter near its pins,
and on seed 4 the left side's path grows to 6.01 ns (link 2 from X 60, Y 32 to row 89, 117 tiles), 75% of
the 8 ns word clock. On that seed the placer pulled link 2's buffer and transmitter to the middle of the die
(median cell at X 65), next to the SRAM controller. The right side's longest on any seed is 5.13 ns (seed 3,
link 1 from X 95, Y 28, 92 tiles).

Inside the clocks, nextpnr's critical path reports of the four seeds give these worst paths:

==================  ======  ======  ======  ======  ======  ==============================================
Clock               Target  Seed 1  Seed 2  Seed 3  Seed 4  Worst path
                    (MHz)   (MHz)   (MHz)   (MHz)   (MHz)
==================  ======  ======  ======  ======  ======  ==============================================
clock_fabric_right  125     139.78  138.99  149.03  149.05  the cell buffer's synchronized write pointer
                                                            through its ring-order test into
                                                            ``order_pointer`` (seed 1, link 0, and seed 2,
                                                            link 1) or ``jumped`` (seed 4, link 0), the
                                                            transmitter's ``advance`` into the same test
                                                            of link 1 (seed 3)
clock_fabric_left   125     159.74  149.63  151.31  137.55  the same test of link 2 through the
                                                            transmitter's expedite take into
                                                            ``ordinary_start`` (seeds 1, 3 and 4), or of
                                                            link 3 into ``order_pointer`` (seed 2)
clock_core          90      93.54   102.65  89.77   96.99   the completion FIFO's pointers through the
                                                            descriptor manager's count arbitration into
                                                            the group splitter's ``main_state`` (seed 1),
                                                            ``count_owner`` (seeds 2 and 3) or
                                                            ``count_value`` (seed 4)
clock_ingress       100     116.88  108.40  84.65   112.26  eye training (seeds 1 and 3), the FIFO flags
                                                            into the FIFO writer (seeds 2 and 4)
clock_sram          150     158.98  197.71  172.92  183.49  the ordinary queue's read pointer through its
                                                            LUT RAM into ``ordinary_job_slot`` (seed 1) or
                                                            ``ordinary_room`` (seed 4), the completion
                                                            FIFO's full test into its write pointer
                                                            (seed 2), the cell builder's ECC syndrome
                                                            (seed 3)
clock_credit        100     132.93  123.08  126.84  130.28  credit receiver's syndrome (seeds 1, 2 and 4),
                                                            its delivery into the credit FIFO's write data
                                                            enable (seed 3)
clock_management    50      95.40   90.99   83.44   89.77   the SPI target's falling-edge MISO register
                                                            (all four seeds)
==================  ======  ======  ======  ======  ======  ==============================================

Every clock is met on seeds 1, 2 and 4, and nextpnr reports no hold violation on any seed. Seed 3 misses the
core clock (89.77 MHz, 11.14 ns against 11.11 ns) and the ingress clock (84.65 MHz, 11.81 ns against
10.0 ns), and nextpnr exits with an error on it. The release needs every clock on the committed seed and at
least one other, which seeds 1, 2 and 4 give. On the committed seed 1 the thinnest margins are the core
clock's, 3.9% (93.54 MHz), and the SRAM clock's, 6.0% (158.98 MHz). On seeds 2 and 4 the thinnest are the
core clock's 7.8% (96.99 MHz, seed 4) and the ingress clock's 8.4% (108.40 MHz, seed 2).

Both misses of seed 3 are placement. The core clock's worst path is the same on all four seeds (described
below), and on seed 3 its hop from the count arbitration's first LUT at X 49, Y 23, beside the completion
FIFO, down to the rest of it at X 45, Y 67 alone takes 2.91 ns, with 2.19 ns of logic and 8.94 ns of routing
over the whole path. The ingress receiver did not change in release 1.5. On seed 3 it is spread over X 71 to
122 and Y 8 to 67 (Y 12 to 48 on seed 1), and its eye training path runs from the training word at X 121,
Y 42 up to logic at X 92, Y 15 and back down to the training state at X 113, Y 62, in hops of 2.21 and
2.82 ns, with 2.19 ns of logic and 9.62 ns of routing.

The SRAM clock's worst path on seed 1 starts at the read pointer of the controller's ordinary queue (X 87,
Y 16), reads the queue's LUT RAM at X 85, Y 17 and goes out to a LUT at X 33, Y 23, west of the controller,
and back to ``ordinary_job_slot`` at X 60, Y 23, in hops of 2.77 and 1.60 ns (0.94 ns of logic, 5.36 ns of
routing). ``ordinary_room``, where the SRAM clock's worst path ended on every seed of release 1.4, is now
the worst only on seed 4 (183.49 MHz), after release 1.5 moved its room compare ahead of the late select.

The fabric clocks' worst paths stay within their links. Seven of the eight start at the cell buffer's
synchronized write pointer and pass nine or ten LUTs of the test that decides whether the target cell is
taken in ring order, within a few tiles (2.02 to 2.19 ns of logic and 4.07 to 5.14 ns of routing). They end
in ``order_pointer`` or ``jumped``, except on the left side of seeds 1, 3 and 4, where the test goes on
through the transmitter's expedite take into link 2's ``ordinary_start``. The eighth is the right clock of
seed 3, where link 1's cells are split between the upper right and the rows of its pins (the middle 80%
spans Y 21 to 88). There the path starts at the transmitter's ``advance`` at X 93, Y 27, and its first hop
of 3.30 ns runs down to the ring-order test at X 94, Y 86 (1.29 ns of logic, 5.41 ns of routing,
149.03 MHz). The lowest fabric margin is 10.0% (left clock, seed 4), against 8.3% in release 1.4.

The take logic of each link ends in a flip-flop at the link, and the cell counters increment from that
flip-flop a word-clock cycle later. That hop takes at most 2.40 ns on seed 1 (link 3, from X 23, Y 21 to its
counters at X 8, Y 41) and 3.46 ns on any seed (seed 2, link 3, from X 20, Y 19 to its counters at X 15 to
16, Y 66 to 68), clock to output included, of the 8 ns word clock. The scheduler sees each count one
word-clock cycle later.

The transmitter's count of cells sent (``cells_sent``, a statistic) has no such stage. Its enable is decoded
from the word position in the same cycle, and the placer puts the 32-bit counter near the host block that
reads it (on seed 1 at X 23 to 57, Y 5 to 23 for the four links). That enable was the right fabric clock's
worst path on two seeds of release 1.3, and it is not the worst path of either fabric clock on any seed of
the release 1.5 run.

The core clock's worst path starts in the completion FIFO, where the read side finds a completion waiting,
runs through the descriptor manager's count arbitration (``prefer_decrement``), which chooses between that
completion's decrement and the group splitter's count request, and ends in the splitter's count logic. On
seed 1 it starts at the FIFO's synchronized write pointer at X 88, Y 35, passes the FIFO's read-side logic
at X 88, Y 33 to 35 and a first LUT of the count arbitration at X 84, Y 42, crosses to the rest of the
arbitration at X 26, Y 45 in a hop of 2.83 ns, and ends in the splitter's ``main_state`` at X 18, Y 54 after
a further hop of 1.51 ns. It passes nine LUTs with 2.02 ns of logic and 8.68 ns of routing, and takes
10.69 ns of the 11.11 ns period. On seed 2 the long hop runs from X 66, Y 25 to X 30, Y 40 in 2.45 ns and
the path ends in ``count_owner`` at X 18, Y 43, on seed 3 it is the 2.91 ns hop above, and on seed 4 the
path crosses in hops of 1.46 and 1.71 ns from X 67, Y 24 through X 64, Y 38 to X 31, Y 38 and ends in the
reset of ``count_value`` at X 27, Y 38. The FIFO, the count arbitration and the splitter's count logic did
not change in release 1.5, and this path was not the worst on any seed of release 1.4. What stretches it is
the distance between the FIFO, which stays with the SRAM controller under the top edge, and the splitter
with the count arbitration, which the placer puts at the left side (seeds 1, 2 and 4) or in the lower middle
(seed 3). Close behind on seed 1, by nextpnr's arrival times at the flip-flops (setup not included), come
the page allocator's ``ready_page`` (10.41 ns) and the queue manager's cut selection (``cut_group_lowest``,
10.35 ns).

Two paths leave the fabric for pins without an I/O register: ``spi_miso`` and ``host_interrupt_n`` in the
table above. With the LVCMOS33 output buffer (2.0 ns in the Project Trellis timing database, assumed), MISO
leaves the pin about 6.6 ns after the falling management clock edge that sets it on seed 1 (4.59 ns to the
pad with the clock to output), inside the 2 to 8 ns that the SPI read budget allows (interfaces, SPI read
timing). The placer does not keep this flip-flop near its pin. On seed 1 it lands at X 33, Y 30, 80 tiles
from the pad, on seeds 3 and 4 at X 48, Y 40 to 50, where MISO leaves about 6.1 and 6.7 ns after the edge,
and on seed 2 at X 45, Y 31, 91 tiles away, where MISO leaves about 7.2 ns after the edge, 0.8 ns inside
that allowance. The budget's 24.5 ns of setup margin covers any excess over the 8 ns.

No region constraint
--------------------

The design has no region or placement constraint beyond the pins, the BEL attributes that keep the two
fabric PLLs in their corners, and the registers that the I/O cells fix. The static placer keeps each core
unit together and next to the units it talks to. The cell counters' enables are registered at the link, so
their route is a single hop whatever the placement, and in this run the counters stay at their own side. The
two clocks missed on seed 3 come from chains that the placer stretched across the die (the count path from
the completion FIFO down to the splitter in the lower middle) or spread along a side (eye training on the
right). A region could keep the splitter and the descriptor manager's count logic near the completion FIFO,
the ingress receiver's training together, and the left links' transmitters near their pins, but it would
have to follow the instance names of the netlist.

The constraint file could not carry a region anyway, because nextpnr-ecp5 reads no region statement from
an LPF and ``scripts/check_pins.py`` rejects every LPF line that is not a LOCATE, IOBUF or FREQUENCY
statement. A region would have to come through nextpnr's Python pre-placement hook, which the flow does not
use.

What to watch when logic is added
---------------------------------

* The release run of 56ec6f0 misses two clocks on seed 3: the core clock (89.77 MHz, a hop of 2.91 ns in the
  count path) and the ingress clock (84.65 MHz, eye training spread along the right side). Logic added to
  the ingress receiver's training makes the ingress miss likelier on other seeds.
* The core clock has 3.9% on the committed seed 1 (93.54 MHz), down from 8.9% in release 1.4, and 7.8% on
  seed 4. Its worst path on every seed runs from the completion FIFO through the descriptor manager's count
  arbitration into the group splitter's count logic, with hops of 1.5 to 2.9 ns between the FIFO under the
  top edge and the splitter's side. Logic added to the FIFO's read side, the count arbitration or the
  splitter's count request lengthens it. The page allocator's ready page and the queue manager's cut
  selection arrive within 0.4 ns of it on seed 1.
* The SRAM clock has 6.0% on seed 1 (158.98 MHz), where the ordinary queue's LUT RAM output goes out to
  X 33, Y 23, west of the controller, and back (hops of 2.77 and 1.60 ns). Logic added after that read
  lengthens the path.
* The fabric clocks have 10.0% margin or more (left, seed 4), against 8.3% in release 1.4. Their worst paths
  are the cell buffer's ring-order test into ``jumped`` and ``order_pointer``, or on through the expedite
  take into ``ordinary_start``, nine or ten LUTs deep within a few tiles, so any logic added to that test
  costs margin on every seed. Any logic added between the take logic's flip-flop and the cell counters would
  bring a route of up to 3.46 ns back into a logic path.
* Block RAM is at 163 of 208 blocks (queue manager 57, descriptor manager 42, page allocator 40, group
  splitter 10, fabric links 8, core registers 6), so 45 remain. A new memory that needs more has to go to
  LUT RAM or the SRAM.
* The fabric link words take up to 6.01 ns of the 8 ns word clock (seed 4, link 2), clock to output
  included, because the transmitters sit far from their pins. A second register stage for the link words
  near each side is the fix, which is an RTL change of the transmitter.
* The SRAM pin paths take up to 4.61 ns of 6.67 ns (seed 3), clock to output included. Any logic between a
  controller flip-flop and an SRAM pin register, or a shared enable, would break the rules above.
* MISO leaves its pin about 0.8 ns inside its budget's allowance on seed 2 and about 1.4 ns inside it on
  seed 1. Logic in front of its flip-flop does not lengthen that path, but a placement further from the pin
  does.
* Bank 3 already carries two edge clocks, the limit of a bank, so no further X2 gearbox can be added on the
  right side, and three of the four PLLs and three of the four CLKDIVF are taken.
* After any change, ``make pnr-seeds`` must show every clock met on all four seeds and
  ``scripts/check_io.py`` passing on each, so that no interface register has left its I/O cell. The release
  run of 56ec6f0 passes the I/O check on all four seeds but meets every clock on seeds 1, 2 and 4 only, one
  seed more than the release minimum of the committed seed and one other.
