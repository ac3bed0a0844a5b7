Floorplan
=========

The LFE5U-85F is a grid of tiles 127 columns wide (X 0 at the left edge to 126 at the right) and 96 rows
high (Y 0 at the top edge to 95 at the bottom). The pin plan gives the SRAM the whole top edge and the
upper parts of both sides (rows 11 to 44 on the left, 11 to 47 on the right). Fabric link 0 on the right
and link 3 on the left have their pins among the SRAM's, in rows 20 to 44, while links 1 and 2 sit lower
on the same sides, in rows 56 to 92. The ingress link is on the right edge in rows 47 to 83, the credit
link on the left edge in rows 47 to 53, and the host port at the left end of the bottom edge.

nextpnr's static placer arranges the logic between the pins without any region constraint. The SRAM
controller sits under the top edge, the ingress receiver next to its pins on the right, the credit
receiver on the left, and the queueing core fills the middle and lower half of the die. The fabric links
do not follow their pins. Their cell buffers and transmitters sit up and in, near the SRAM controller that
writes the buffers, and each link's cell counters sit lower, between the link and the scheduler that reads
them through their crossings.

The figures here come from seed 1, the committed seed, of the release place and route of commit 85b2fd1
(``make pnr-seeds`` from a clean checkout, recorded in ``runs/release-1.0.md``). Seeds 2 to 4 of the same
run are quoted where they differ.

.. image:: ../runs/placement.png

``runs/placement.png`` colours each tile by the unit with most cells in it (``scripts/placement_png.py``).
The scheduler (core.picker) is red along the bottom. The queue manager (core.queues) is green across the
middle, with the core registers in yellow inside it right of centre. The group splitter is purple at the
left edge in the middle, with the descriptor manager in blue and the page allocator in orange between it and
the queue manager, and the packet writer in cyan under the SRAM controller. The SRAM controller is magenta
under the top edge and its pin registers lime green along the top edge. The ingress receiver is teal on the
right, the credit receiver lavender at the left edge below the splitter, the host block brown in the upper
left and the SPI target maroon at its lower edge. The fabric links are pink, in the upper half among the
controller and the core units. Grey tiles are the dual-clock FIFOs, the top level's glue and the carry cells
that nextpnr renames when it packs them.

Where the units sit
-------------------

``scripts/unit_placement.py`` gives each unit's centre and the span of the middle 80% of its logic cells
(LUTs, flip-flops, LUT RAM and block RAM), in tile columns and rows:

======================  ======  ===========  ==============  ==============
Unit                    Cells   Centre X, Y  X, middle 80%   Y, middle 80%
======================  ======  ===========  ==============  ==============
core.queues             13,179  62, 60       31 to 89        38 to 79
core.picker             11,342  71, 82       33 to 111       71 to 92
host                    5,177   40, 24       27 to 50        15 to 32
core.registers          4,897   82, 56       66 to 96        47 to 66
sram                    4,357   62, 14       48 to 77        7 to 20
ingress                 3,928   104, 28      90 to 120       19 to 38
core.splitter           3,801   20, 44       6 to 36         37 to 50
core.descriptors        2,518   44, 39       20 to 66        30 to 47
top glue                1,578   73, 47       27 to 117       24 to 76
core.pages              1,440   78, 42       30 to 104       36 to 47
core.writer             1,090   67, 30       51 to 88        12 to 41
fabric link 0           1,030   80, 27       62 to 113       17 to 64
fabric link 1           909     72, 32       32 to 82        21 to 72
fabric link 3           908     49, 33       21 to 62        16 to 63
fabric link 2           908     63, 34       34 to 76        20 to 89
credit                  552     24, 50       17 to 39        25 to 72
spi                     368     49, 35       46 to 51        28 to 41
ingress_fifo            249     88, 23       84 to 91        14 to 28
write_request_fifo      240     71, 13       52 to 89        8 to 21
read_request_fifo       221     74, 17       68 to 78        13 to 20
expedite_request_fifo   185     74, 16       66 to 81        13 to 19
core                    180     22, 42       13 to 34        40 to 45
credit_fifo             143     22, 73       17 to 27        69 to 76
completion_fifo         130     65, 28       62 to 68        27 to 30
writes_done_crossing    96      56, 32       53 to 57        30 to 33
======================  ======  ===========  ==============  ==============

Units of fewer than 40 cells (124 cells in all) are left out. The script names a cell's unit from the
start of its name, and nextpnr gives the two halves of a packed carry cell a name of its own
(``$nextpnr_CCU2C_...``). Those 1,564 cells therefore land in the top glue row, which is why that row
spreads over most of the die, and every unit with adders or counters is short by its share of them. The
core row is the core's own glue, mostly the queue selection that follows the group splitter, and it sits
with the splitter.

The queue manager is the largest unit, and the middle 80% of it spans about 60 columns and 40 rows. The
group splitter has grown to 3,801 cells with its twelve waiting places, and the placer has put it at the
left edge (X 6 to 36), about 45 columns from the packet writer that commits to it and next to the
descriptor manager, whose count port it shares. The dual-clock FIFOs between the core and the SRAM
controller sit under the top edge with the controller (around X 52 to 89, Y 8 to 33), the ingress FIFO
near the top right (X 88, Y 23) and the credit FIFO next to the credit receiver (X 22, Y 73). Each FIFO
lands near one of its two sides, and its gray-coded pointers take the distance, well inside their bounds
(clock and reset plan, Crossing bounds).

A fabric link falls into three groups of cells. On seed 1 the cell buffer and the transmitter of link 0
have their median cell at X 76 to 84, Y 23 to 24, more than 40 columns from the link's pins. Its cell
counters (``ordinary_started`` and ``expedite_started``) and their crossings into the core clock sit at
X 111 to 117, Y 61 to 69, between the link and the scheduler. The take logic ends in a flip-flop next to
it (``ordinary_start`` and ``expedite_start``, at X 85, Y 19 and 20), and that flip-flop alone drives the
counter's enable across the die. The counters of link 1 sit at the left (X 30 to 38, Y 71 to 75) and
those of links 2 and 3 at X 19 to 34, Y 62 to 91; seed 2 moves link 0's to the left edge and link 1's to
the right.

Paths across the die
--------------------

Every interface register sits in its I/O cell (clock and reset plan, I/O registers), and
``scripts/check_io.py`` passed on all four seeds. The long interface paths of the design are therefore the
ones between those cells and the logic that feeds or reads them. Each is a single register stage: a
flip-flop in the fabric drives the I/O register directly, or the I/O register drives a flip-flop directly,
with no logic in between. nextpnr times the route to or from the I/O logic cell as a path of its clock (on
seed 1 the left fabric clock's worst path is one of them), but not the part from the cell to the pin.
``scripts/interface_paths.py`` gives the longest routed delay of each group from the net delays in
nextpnr's JSON report, and the tile distance (X plus Y) of that connection; ``flow/pnr.sh`` writes it into
each seed's folder. A launching flip-flop in the fabric adds its clock to output of 0.40 ns.

=================================  ====================  ======  =====  =============  ======
Path                               Fabric ends, seed 1   Seed 1  Tiles  Seeds 2 to 4,  Period
                                                         (ns)           worst (ns)     (ns)
=================================  ====================  ======  =====  =============  ======
SRAM address, chip and write       controller, X 54 to   3.99    72     4.32           6.67
enable, to I/O registers on three  88, Y 18 to 32
edges
SRAM write data                    controller, X 47 to   3.70    72     3.83           6.67
                                   62, Y 4 to 17
SRAM lane enables                  eight flip-flops,     3.90    72     3.75           6.67
                                   X 27 to 69
SRAM read data, from the I/O       cell builder, X 28    3.29    53     3.53           6.67
registers                          to 90
Fabric link words, links 0 and 1,  transmitters, X 81    4.81    88     5.36           8.0
to ODDRX2F on the right edge       to 97
Fabric link words, links 2 and 3,  transmitters, X 46    5.81    118    5.50           8.0
to ODDRX2F on the left edge        to 65
Ingress lanes, from IDDRX2F on     receiver, X 105 to    4.05    65     3.87           10.0
the right edge                     116
Credit lanes, from IDDRX1F on the  receiver, X 4 to 15   1.90    21     1.75           10.0
left edge
spi_miso, flip-flop to pad         SPI target, X 49,     5.07    89     6.22           20.0
                                   Y 37
host_interrupt_n, flip-flop to     host block, X 39,     4.98    88     6.26           20.0
pad                                Y 33
=================================  ====================  ======  =====  =============  ======

The SRAM controller sits at the middle of the top edge, and its pins reach from row 44 of the left edge
over the top to row 47 of the right edge. On seed 1 its longest paths run 72 tiles, at 3.99 ns for
address bit 1 and 3.90 ns for the drive enable of byte lane 7. They work because of three rules, which
must hold for any change. Every pin register is driven straight from a flip-flop. Each byte lane's drive
enable comes from its own flip-flop, which drives only that lane's nine pins (one shared enable left
0.13 ns of slack in the pins and clocks feasibility run). The read data are registered once on arrival in
the cell builder before any logic.

The cell builder writes each link's cell buffer at clock_sram, and the buffer's read side hands the cell to
the transmitter at the fabric word clock. The link words then cross from the transmitter to the side's
ODDRX2F in one word-clock cycle. Because the transmitters sit near the SRAM controller, these are the
longest interface paths: 118 tiles and 5.81 ns on seed 1, from a transmitter of link 2 at X 57, Y 31 to
its lane on the left edge. With the clock to output that is 6.2 ns of the 8 ns word clock.

Inside the clocks, nextpnr's critical path reports of the four seeds give these worst paths:

==================  ======  ======  ======  ======  ======  ==============================================
Clock               Target  Seed 1  Seed 2  Seed 3  Seed 4  Worst path
                    (MHz)   (MHz)   (MHz)   (MHz)   (MHz)
==================  ======  ======  ======  ======  ======  ==============================================
clock_fabric_right  125     186.36  169.15  183.08  171.29  the payload block RAM's output into
                                                            ``payload_hold`` (seed 1), a started pulse to
                                                            its counter across the die (seed 2), link
                                                            words to the ODDRX2F (seed 3), the sent-cell
                                                            counter's enable (seed 4)
clock_fabric_left   125     169.12  178.60  171.67  172.83  link words to the ODDRX2F (seed 1), the payload
                                                            block RAM's output (seeds 2 and 4), the
                                                            sent-cell counter's enable (seed 3)
clock_core          90      103.81  96.80   96.97   98.53   into the queue manager's ``loads_outstanding``
                                                            (seed 1), the count port into the queue
                                                            manager's ready and the splitter (seed 2), the
                                                            scheduler's weights (seed 3), the core
                                                            registers' read select (seed 4)
clock_ingress       100     124.75  112.17  112.22  119.67  training, and the FIFO flags to the FIFO writer
clock_sram          150     163.72  177.68  177.43  163.43  SRAM controller's room and flush flags, the
                                                            write request FIFO's pointer
clock_credit        100     132.70  130.33  121.46  139.10  credit receiver's syndrome and realignment count
clock_management    50      90.96   80.93   86.27   90.79   SPI target's MISO register
==================  ======  ======  ======  ======  ======  ==============================================

Every clock is met on all four seeds. The thinnest margins are the core clock's, 7.6% on seed 2
(96.80 MHz) and 15.3% on the committed seed 1, and the ingress clock's, 12.2% on seed 2.

The right fabric clock's worst path on the release run of 703e352, the enable of link 0's
``ordinary_started`` counter, ran through seven LUTs of the take logic and then across the die to the
counter, and missed 125 MHz on seed 2 (114.69 MHz). The take logic now ends in a flip-flop at the link,
and the counter increments from that flip-flop a word-clock cycle later, so only a single hop crosses the
die: 5.91 ns on seed 2, from X 92, Y 26 to the counter at X 13, Y 73 near the left edge, 126 tiles away,
where it is that seed's worst path of the right fabric clock (169.15 MHz). The scheduler sees each count
one word-clock cycle later.

The core clock's worst path on seed 1 starts at the queue manager's ``flush_target``, runs through the
write side's successor logic and the push of the load request FIFO, and ends in the ``loads_outstanding``
count (2.41 ns of logic, 7.22 ns of routing, hops of up to 1.73 ns between X 45 and X 69). On seed 2 it
is a chain across three units: the completion FIFO's read side (X 76, Y 38) and the descriptor manager's
choice between a decrement and a count request decide the count port, whose fire takes 1.93 ns to reach
the splitter at X 33, Y 44 and 1.76 ns more to reach the queue manager's enqueue ready at X 33, Y 71,
which the splitter's ``issue_enqueue`` register reads (2.19 ns of logic, 8.14 ns of routing, 10.33 ns of
the 11.11 ns period).

Two paths leave the fabric for pins without an I/O register: ``spi_miso`` and ``host_interrupt_n`` in the
table above. With the flip-flop's 0.40 ns and the LVCMOS33 output buffer (2.0 ns in the Project Trellis
timing database, assumed), MISO leaves the pin about 7.5 ns after the management clock edge that sets it
on seed 1, inside the 2 to 8 ns that the SPI read budget allows (interfaces, SPI read timing). The placer
does not keep this flip-flop near its pin. On seed 3 it lands at X 93, Y 44, the route takes 6.22 ns and
MISO leaves the pin about 8.6 ns after the edge, beyond that allowance, which the budget's 24.5 ns of
setup margin still covers.

No region constraint
--------------------

The design has no region or placement constraint beyond the pins, the BEL attributes that keep the two
fabric PLLs in their corners, and the registers that the I/O cells fix. The static placer keeps each core
unit together and next to the units it talks to. The one path that placement decided on the earlier
release run, the enable of the link counters, is now fixed in the RTL by the register stage at the link,
which takes the long route out of the take logic's cycle whatever the placement. A region would also have
had to follow the instance names of the netlist.

The constraint file could not carry a region anyway, because nextpnr-ecp5 reads no region statement from
an LPF and ``scripts/check_pins.py`` rejects every LPF line that is not a LOCATE, IOBUF or FREQUENCY
statement. A region would have to come through nextpnr's Python pre-placement hook, which the flow does not
use.

What to watch when logic is added
---------------------------------

* The core clock has the thinnest margin: 7.6% on seed 2 (96.80 MHz) and 15.3% on the committed seed 1.
  Its worst paths end in the queue manager or run from the count port through the splitter into the queue
  manager's enqueue ready. The splitter now sits at the left edge, about 45 columns from the packet
  writer on seed 1, and on seed 2 its count port was 27 rows above the queue manager's ready logic. Logic
  added to the count port's choice, to the splitter's issue stage or to the queue manager's load, flush or
  successor paths lengthens these routes. A register on the splitter's view of enqueue ready would take
  the seed 2 path apart.
* The fabric clocks now have 35% margin or more; their worst paths are the payload block RAM's clock to
  output (4.26 ns, which ``payload_hold`` already isolates), the link words to the pins and the counters'
  enables. Any logic added between the take logic's flip-flop and the started counters would bring the
  cross-die route back into a logic path.
* Block RAM is at 163 of 208 blocks (queue manager 57, descriptor manager 42, page allocator 40, group
  splitter 10, fabric links 8, core registers 6), so 45 remain. A new memory that needs more has to go
  to LUT RAM or the SRAM.
* The fabric link words take up to 5.81 ns of routing (6.2 ns with the clock to output) of the 8 ns word
  clock, because the transmitters sit far from their pins. If that margin shrinks, a second register
  stage for the link words near each side is the fix, which is an RTL change of the transmitter.
* The SRAM pin paths take up to 4.32 ns of routing (4.7 ns with the clock to output) of 6.67 ns. Any
  logic between a controller flip-flop and an SRAM pin register, or a shared enable, would break the
  rules above.
* Bank 3 already carries two edge clocks, the limit of a bank, so no further X2 gearbox can be added on
  the right side, and three of the four PLLs and three of the four CLKDIVF are taken.
* After any change, ``make pnr-seeds`` must show every clock met on all four seeds and
  ``scripts/check_io.py`` passing on each, so that no interface register has left its I/O cell. The
  release run of 85b2fd1 meets both.
