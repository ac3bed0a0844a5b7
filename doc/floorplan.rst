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
receiver at the left. The host block takes the upper middle, between the SRAM controller and the group
splitter in the upper left, and the rest of the queueing core fills the middle and lower half of the die.
The fabric links only partly follow their pins. Their cell buffers and transmitters sit in the upper half,
between the SRAM controller that writes the buffers and their own side, while each link's barrier logic and
cell counters sit close to its own edge.

The figures here come from seed 1, the committed seed, of the release place and route of commit 3157c01
(release 1.4, ``make release``). Seeds 2 to 4 of the same run are quoted where they differ. The tables are
copied from the files that ``make pnr-seeds`` writes into each seed's folder, and the places of single
cells and the delays of single nets were read from the same run's ``placed.json`` and ``report.json``.

.. image:: ../runs/placement.png

``runs/placement.png`` colours each of the 8,230 occupied tiles by the unit with most cells in it
(``scripts/placement_png.py``). The scheduler (core.picker) is red over the lower third of the die, from
the left edge to the right, and surrounds a block of the queue manager. The queue manager (core.queues) is
green in a band across the middle, from the left edge to the centre, and in that block in the lower
centre. The core registers are yellow right of centre, between the middle and the scheduler,
with the page allocator in orange above them. The group splitter is purple in the upper left, and the
descriptor manager blue in the upper middle, between the splitter and the page allocator. The host block
is brown at the top, left of the middle, with the SPI target in maroon below it. The SRAM controller is
magenta under the top edge, right of the middle, with the packet writer in cyan scattered below it, and its
pin registers are lime green along the top edge and at the top of both sides. The ingress receiver is teal
on the right. The credit receiver is lavender, in a few tiles at the left edge. The fabric links are pink,
in the upper half at both sides and among the descriptor manager and the page allocator. Grey tiles are
the dual-clock FIFOs, the glue of the core and of the top level, and the carry cells that nextpnr renames
when it packs them.

Where the units sit
-------------------

``scripts/unit_placement.py`` gives each unit's centre and the span of the middle 80% of its logic cells
(LUTs, flip-flops, LUT RAM and block RAM), in tile columns and rows:

======================  ======  ===========  ==============  ==============
Unit                    Cells   Centre X, Y  X, middle 80%   Y, middle 80%
======================  ======  ===========  ==============  ==============
core.queues             14,884  54, 59       30 to 78        35 to 83
core.picker             13,334  61, 78       20 to 105       64 to 92
core.registers          5,393   86, 54       67 to 109       44 to 65
host                    5,252   51, 16       40 to 60        6 to 26
sram                    4,425   72, 12       59 to 85        3 to 25
ingress                 3,935   108, 32      93 to 122       20 to 48
core.splitter           3,790   22, 30       7 to 41         21 to 39
core.descriptors        2,792   64, 37       32 to 91        26 to 47
top glue                1,939   75, 44       23 to 116       18 to 71
fabric link 0           1,536   92, 33       74 to 105       25 to 44
fabric link 3           1,419   34, 26       14 to 48        15 to 41
fabric link 1           1,418   97, 44       80 to 109       28 to 59
fabric link 2           1,417   35, 35       13 to 75        24 to 52
core.pages              1,207   85, 38       70 to 102       31 to 43
core.writer             1,092   81, 29       70 to 92        12 to 38
credit                  551     21, 43       13 to 37        19 to 60
spi                     369     53, 29       47 to 59        23 to 33
write_request_fifo      253     78, 15       68 to 87        6 to 29
ingress_fifo            250     90, 20       88 to 92        14 to 26
read_request_fifo       232     82, 18       78 to 86        8 to 25
expedite_request_fifo   191     81, 14       77 to 85        7 to 21
core                    178     23, 30       14 to 34        28 to 35
credit_fifo             149     21, 59       15 to 50        54 to 63
completion_fifo         147     76, 18       71 to 79        16 to 19
writes_done_crossing    96      93, 34       90 to 95        32 to 35
======================  ======  ===========  ==============  ==============

Units of fewer than 40 cells (124 cells in all) are left out. The script names a cell's unit from the
start of its name, and nextpnr gives the two halves of a packed carry cell a name of its own
(``$nextpnr_CCU2C_...``). Those 1,924 cells therefore land in the top glue row, which is why that row
spreads over most of the die, and every unit with adders or counters is short by its share of them. The
core row is the core's own glue, mostly the queue selection that follows the group splitter
(``enqueue_queue``, 146 of its 178 cells), and it sits with the splitter.

The queue manager is the largest unit. The middle 80% of it spans 48 columns and 48 rows, from the band
across the middle down into the block in the lower centre that the scheduler surrounds. The scheduler
(13,334 cells, about 1,070 fewer than in release 1.3) fills the lower third of the die. The group splitter
(3,790 cells) is placed in the upper left (X 7 to 41, Y 21 to 39), about 60 columns from the packet writer
that commits to it, and the descriptor manager, whose count port it shares, lies between the two (centre
X 64, Y 37). The dual-clock FIFOs between the core and the SRAM controller sit under the top edge with the
controller (X 68 to 87, Y 6 to 29), and the writes-done crossing at X 90 to 95, Y 32 to 35, at the right
end of the packet writer. The ingress FIFO is near the top right (X 90, Y 20) and the credit FIFO lower
left (X 21, Y 59), beside the part of the credit receiver that writes it. Each FIFO lands near one of its
two sides, and its gray-coded pointers take the distance, well inside their bounds (clock and reset plan,
Crossing bounds). The worst routed delay of a FIFO crossing bit is 1.38 ns on seed 1 and 1.59 ns on any
seed, against bounds of 6.67 ns and more. The new barrier entries (96 first flip-flops a side) cross from
the core clock in at most 1.17 ns on seed 1, against 16 ns.

A fabric link now falls into four groups of cells. The cell buffers and transmitters hold about 1,050 to
1,160 cells a link. On seed 1 those of links 0 and 1 have their median cells at X 94 to 98, Y 31 to 43,
some 28 to 32 columns in from their pins on the right edge, and those of links 2 and 3 at X 34 to 41,
Y 26 to 28 on the left. Links 1 and 2 have their pins in rows 56 to 92, so their transmitters sit between
13 and 64 rows above them. The second group is each link's barrier logic (301 cells a link), which the
placer puts next to its own edge: X 101 to 109 for links 0 and 1 and X 13 to 26 for links 2 and 3 on
seed 1. The third group is each link's cell counters (``ordinary_started`` and ``expedite_started``)
with their crossings into the core clock. They now sit near the barrier logic at their own edge rather
than next to the scheduler: on seed 1 link 0's at X 104 to 109, Y 42 to 44, link 1's at X 108 to
112, Y 56 to 59, link 2's at X 7 to 11, Y 51 to 52, and link 3's at X 10 to 12, Y 40 to 45. The fourth
group is the flip-flop at the end of the take logic (``ordinary_start`` and ``expedite_start``), which
sits near the buffer's read pointers (link 3's at X 26 to 28, Y 15 to 21) and drives the counters'
enables. The counters no longer cross the die from seed to seed. On every seed those of links 0 and 1 lie
in X 95 to 117 and those of links 2 and 3 in X 7 to 20. Their crossings into the core clock take at most
1.13 ns on seed 1 and 1.37 ns on any seed.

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
SRAM address, chip and write       controller, X 76 to   4.48    89     4.42           6.67
enable, to I/O registers on both   91, Y 19 to 31
sides
SRAM write data                    controller, X 58 to   3.68    63     3.88           6.67
                                   71, Y 2 to 17
SRAM lane enables                  eight flip-flops,     3.74    64     3.58           6.67
                                   X 39 to 79
SRAM read data, from the I/O       cell builder, X 32    3.49    55     3.71           6.67
registers                          to 91
Fabric link words, links 0 and 1,  transmitters, X 89    4.48    74     5.08           8.0
to ODDRX2F on the right edge       to 102
Fabric link words, links 2 and 3,  transmitters, X 31    4.94    94     6.38           8.0
to ODDRX2F on the left edge        to 48
Ingress lanes, from IDDRX2F on     receiver, X 113 to    3.67    57     3.61           10.0
the right edge                     122
Credit lanes, from IDDRX1F on the  receiver, X 2 to 5    1.28    6      2.08           10.0
left edge
spi_miso, flip-flop to pad         SPI target, X 49,     5.04    96     5.95           20.0
                                   Y 30
host_interrupt_n, flip-flop to     host block, X 48,     5.67    103    6.87           20.0
pad                                Y 27
=================================  ====================  ======  =====  =============  ======

The SRAM controller sits under the top edge, right of the middle (X 59 to 85), and its pins reach from row
44 of the left edge over the top to row 47 of the right edge. On seed 1 its longest path runs 89 tiles, at
4.48 ns for address bit 1 from X 76, Y 31 to its pin in row 44 of the left edge, and the longest lane enable
takes 3.74 ns, for byte lane 7. The other control pins are held constant and have no path from the fabric.
These paths work because of three rules, which must hold for any change. Every pin register is driven
straight from a flip-flop. Each byte lane's drive enable comes from its own flip-flop, which drives only
that lane's nine pins (with one shared enable the SRAM clock had almost no slack left in the pins and clocks
feasibility run). The read data are registered once on arrival in the cell builder before any logic.

The cell builder writes each link's cell buffer at clock_sram, and the buffer's read side hands the cell to
the transmitter at the fabric word clock. The link words then cross from the transmitter to the side's
ODDRX2F in one word-clock cycle. On seed 1 the longest takes 4.48 ns over 74 tiles, from link 1's
transmitter at X 100, Y 44 to its lane in row 92 of the right edge, and the left side's longest 4.94 ns
over 94 tiles, from link 2's at X 33, Y 31. The placer keeps no transmitter near its pins, and on seed 3
these paths grow to 5.08 ns on the right (link 1 from X 94, Y 33, 91 tiles) and 6.38 ns on the left
(link 2 from X 70, Y 32, 130 tiles), 80% of the 8 ns word clock. On that seed the placer pulled link 2's
buffer and transmitter right of the middle (median cell at X 75), next to the SRAM controller.

Inside the clocks, nextpnr's critical path reports of the four seeds give these worst paths:

==================  ======  ======  ======  ======  ======  ==============================================
Clock               Target  Seed 1  Seed 2  Seed 3  Seed 4  Worst path
                    (MHz)   (MHz)   (MHz)   (MHz)   (MHz)
==================  ======  ======  ======  ======  ======  ==============================================
clock_fabric_right  125     144.80  150.06  137.95  147.06  the cell buffer's synchronized write pointer
                                                            through its ring-order test into ``jumped``
                                                            (seed 1, link 0, and seed 4, link 1) or into
                                                            ``order_pointer`` (seeds 2 and 3, link 0)
clock_fabric_left   125     147.62  156.79  141.82  135.37  the same path of link 2 (seed 1) or link 3
                                                            (seeds 2 to 4)
clock_core          90      98.01   99.77   95.31   91.97   the queue manager's pending links through its
                                                            cut selection into ``flush_quiet`` (seed 1),
                                                            the core registers' weights into the
                                                            scheduler's load index (seed 2), the
                                                            scheduler's class choice into its load index
                                                            (seed 3), the queue manager's flush target
                                                            into ``loads_outstanding`` (seed 4)
clock_ingress       100     117.22  116.75  127.47  98.31   the FIFO flags into the FIFO writer (seed 1),
                                                            eye training (seeds 2 to 4)
clock_sram          150     162.55  163.77  136.46  167.64  SRAM controller's flush and settled flags, or
                                                            its ordinary queue's read pointer (seed 4),
                                                            through its room logic into ``ordinary_room``
clock_credit        100     130.87  122.26  124.95  101.46  credit receiver's delivery into its link-up
                                                            enable (seed 1) or the credit FIFO's write
                                                            data enable (seeds 2 and 4), its syndrome
                                                            (seed 3)
clock_management    50      90.91   91.01   80.93   68.74   the SPI target's falling-edge MISO register
                                                            (all four seeds)
==================  ======  ======  ======  ======  ======  ==============================================

Every clock is met on seeds 1 and 2, and nextpnr reports no hold violation on any seed. Seed 3 misses the
SRAM clock (136.46 MHz, 7.33 ns against 6.67 ns) and seed 4 the ingress clock (98.31 MHz, 10.17 ns against
10.0 ns), and nextpnr exits with an error on both. The release needs every clock on the committed seed and
at least one other, which seeds 1 and 2 give. On the committed seed 1 the thinnest margins are the SRAM
clock's, 8.4% (162.55 MHz), and the core clock's, 8.9% (98.01 MHz). Among the clocks that are met on seeds
3 and 4, the thinnest are the credit clock's 1.5% (101.46 MHz) and the core clock's 2.2% (91.97 MHz), both
on seed 4.

Both misses are placement. The SRAM controller's room logic is unchanged from release 1.3, but on seed 3
the placer put ``ordinary_room`` at X 42, Y 30, 35 columns from the flush flag at X 73, Y 16, and one hop
of 2.64 ns takes most of the period (1.65 ns of logic, 5.67 ns of routing). On seed 1 the same flip-flop
sits at X 49, Y 32, and its 2.44 ns hop still leaves 8.4%. The ingress receiver did not change either. On
seed 4 its eye training path runs from the training word at X 112, Y 24 up to row 19 and down the right
side to the training state at X 113, Y 49, with 2.19 ns of logic and 7.98 ns of routing.

Both fabric clocks lost about a fifth of their margin to the barrier logic. Their worst paths no longer
cross the die: on every seed they start at the cell buffer's synchronized write pointer and pass nine or
ten LUTs of the test that decides whether the target cell is taken in ring order, into ``jumped`` or
``order_pointer``, within about ten tiles (2.02 to 2.19 ns of logic and 4.18 to 5.19 ns of routing).

The take logic of each link ends in a flip-flop at the link, and the cell counters increment from that
flip-flop a word-clock cycle later. That hop takes at most 2.82 ns on seed 1 (link 3, from X 26 to 28,
Y 15 to 21 to its counters at X 10 to 12, Y 40 to 45) and 3.63 ns on any seed (seed 3, link 3, to its
counters at X 16 to 17, Y 74 to 79), clock to output included, of the 8 ns word clock. The scheduler sees
each count one word-clock cycle later.

The transmitter's count of cells sent (``cells_sent``, a statistic) has no such stage. Its enable is
decoded from the word position in the same cycle, and the placer puts the 32-bit counter near the host
block that reads it (on seed 1 at X 40 to 70, Y 4 to 21 for the four links). That enable was the right
fabric clock's worst path on two seeds of release 1.3, and it is not the worst path of either fabric
clock on any seed of this run.

The core clock's worst path on seed 1 stays inside the queue manager. It starts at the pending-link
register (``link_pending``, X 71, Y 69), runs through the choice of the next queue to cut after a link
reset and ends in ``flush_quiet`` at X 60, Y 77. It passes eleven LUTs with 2.38 ns of logic and 7.83 ns
of routing, in hops of up to 1.08 ns, and takes 10.20 ns of the 11.11 ns period. On seeds 2 and 3 it ends
in the scheduler's load index of one link after long hops. On seed 2 it starts at the core registers'
weights (X 55, Y 57) and crosses to link 1's logic at X 105, Y 85, with a first hop of 2.37 ns, and on
seed 3 link 2's class choice at X 42, Y 64 goes out to X 85 and back to X 34, in hops of 2.18 and 2.31 ns.
On seed 4 the queue manager's flush target at X 64, Y 69 reaches ``loads_outstanding`` at X 63, Y 53
through logic at X 41, Y 41 to 47 (2.60 ns of logic, 8.28 ns of routing, 91.97 MHz).

Two paths leave the fabric for pins without an I/O register: ``spi_miso`` and ``host_interrupt_n`` in the
table above. With the LVCMOS33 output buffer (2.0 ns in the Project Trellis timing database, assumed), MISO
leaves the pin about 7.0 ns after the falling management clock edge that sets it on seed 1 (5.04 ns to the
pad with the clock to output), inside the 2 to 8 ns that the SPI read budget allows (interfaces, SPI read
timing). The placer does not keep this flip-flop near its pin. On seed 1 it lands at X 49, Y 30, 96 tiles
from the pad, on seeds 2 and 3 at X 38 to 40, where MISO leaves 6.8 to 7.0 ns after the edge, and on
seed 4 at X 83, Y 39, 121 tiles away, where MISO leaves about 7.95 ns after the edge, at the top of that
allowance. The budget's 24.5 ns of setup margin covers any excess over the 8 ns.

No region constraint
--------------------

The design has no region or placement constraint beyond the pins, the BEL attributes that keep the two
fabric PLLs in their corners, and the registers that the I/O cells fix. The static placer keeps each core
unit together and next to the units it talks to. The cell counters' enables are registered at the link,
so their route is a single hop whatever the placement, and in this run the counters stay at their own
side. The two clocks missed on seeds 3 and 4 are single flip-flops or short chains that the placer put
far from their drivers (``ordinary_room`` on seed 3) or spread along a side (eye training on seed 4). A
region could hold the SRAM controller's room logic and the left links' transmitters in place, but it
would have to follow the instance names of the netlist.

The constraint file could not carry a region anyway, because nextpnr-ecp5 reads no region statement from
an LPF and ``scripts/check_pins.py`` rejects every LPF line that is not a LOCATE, IOBUF or FREQUENCY
statement. A region would have to come through nextpnr's Python pre-placement hook, which the flow does not
use.

What to watch when logic is added
---------------------------------

* The release run of 3157c01 misses one clock on each of seeds 3 and 4: the SRAM clock on seed 3
  (136.46 MHz, ``ordinary_room`` placed 35 columns from the flush flag) and the ingress clock on seed 4
  (98.31 MHz, eye training spread along the right side). Logic added to the SRAM controller's room and
  flush logic, or to the ingress receiver's training, makes these misses likelier on other seeds.
* The core clock has 8.9% on the committed seed 1 (98.01 MHz) but 2.2% on seed 4. Its worst paths end in
  the queue manager's cut and flush selection or in the scheduler's per-link loading, and on seeds 2 to 4
  they contain hops of 1.5 to 2.4 ns. Logic added to the queue manager's cut or flush selection or to the
  scheduler's load logic lengthens these paths.
* The credit clock has 1.5% on seed 4 (101.46 MHz), where the receiver's delivery logic takes two hops of
  about 2.1 ns out to X 53, Y 42 and back.
* The fabric clocks have 8.3% margin or more (left, seed 4), down from 21.8% in release 1.3. Their worst
  paths are the cell buffer's ring-order test into ``jumped`` and ``order_pointer``, nine or ten LUTs deep
  within a few tiles, so any logic added to that test costs margin on every seed. Any logic added between
  the take logic's flip-flop and the cell counters would bring a route of up to 3.63 ns back into a logic
  path.
* Block RAM is at 163 of 208 blocks (queue manager 57, descriptor manager 42, page allocator 40, group
  splitter 10, fabric links 8, core registers 6), so 45 remain. A new memory that needs more has to go
  to LUT RAM or the SRAM.
* The fabric link words take up to 6.38 ns of the 8 ns word clock (seed 3, link 2), clock to output
  included, because the transmitters sit far from their pins. A second register stage for the link words
  near each side is the fix, which is an RTL change of the transmitter.
* The SRAM pin paths take up to 4.48 ns of 6.67 ns (seed 1), clock to output included. Any logic between
  a controller flip-flop and an SRAM pin register, or a shared enable, would break the rules above.
* MISO leaves its pin at the top of its budget's allowance on seed 4 and about 1 ns inside it on seed 1.
  Logic in front of its flip-flop does not lengthen that path, but a placement further from the pin does.
* Bank 3 already carries two edge clocks, the limit of a bank, so no further X2 gearbox can be added on
  the right side, and three of the four PLLs and three of the four CLKDIVF are taken.
* After any change, ``make pnr-seeds`` must show every clock met on all four seeds and
  ``scripts/check_io.py`` passing on each, so that no interface register has left its I/O cell. The
  release run of 3157c01 passes the I/O check on all four seeds but meets every clock on seeds 1 and 2
  only, the release minimum of the committed seed and one other.
