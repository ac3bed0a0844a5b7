Clock and reset plan
====================

The engine runs in seven clock domains. One PLL in the lower-left corner turns the 25 MHz board
oscillator into the SRAM, core and management clocks. Each side of the die has its own fabric
PLL, whose 250 MHz output becomes the edge clock of both banks of that side and, divided by two,
the side's 125 MHz fabric word clock. The ingress and credit links bring their own clocks: the
ingress edge clock comes straight from its forwarded clock pin and is divided by two, and the
credit clock drives a primary clock directly. No PLL sits in a receive path, because a PLL would
have to relock after every retrain of the link.

Clocks
------

========================  =======  ==========================================================  ==============================
Net                       MHz      Source cell and site as placed (runs/io-check.md)           Clocks
========================  =======  ==========================================================  ==============================
clock_sram                150      system PLL CLKOP, EHXPLL_LL (X2/Y94)                        SRAM controller, SRAM pins
clock_sram_shifted        150      system PLL CLKOS, 195 degrees after clock_sram              ODDRX1F of the SRAM clocks
clock_core                90       system PLL CLKOS2                                           queueing core
clock_management          50       system PLL CLKOS3                                           host, monitors, start-up
fabric_edge_right         250      right fabric PLL CLKOP, EHXPLL_UR (X125/Y4)                 edge clock of banks 2 and 3
clock_fabric_right        125      CLKDIVF CLKDIV0 (X126/Y46) on the right edge clock          links 0 and 1
fabric_edge_left          250      left fabric PLL CLKOP, EHXPLL_UL (X1/Y4)                    edge clock of banks 6 and 7
clock_fabric_left         125      CLKDIVF CLKDIV1 (X0/Y46) on the left edge clock             links 2 and 3
ingress edge clock        200      ingress_clock pin L19 (PCLKT3_0), ECLKSYNC1_BK3             ingress IDDRX2F
clock_ingress             100      CLKDIVF CLKDIV1 (X126/Y46) on the ingress edge clock        ingress receiver
clock_credit              100      credit_clock pin H2 (PCLKT6_0) through DCCA                 credit receiver
========================  =======  ==========================================================  ==============================

The oscillator enters on P3, the GPLL input of the lower-left PLL, and reaches the two fabric PLLs
over the primary clock network. The placer puts every PLL that is fed from a pin next to that pin,
so the fabric PLLs carry BEL attributes for their corners in ``clock_generator``.

Each side's edge clock leaves its PLL through the side's edge clock bridge (ECLKBRIDGECS0 at
X126/Y46 on the right, ECLKBRIDGECS1 at X0/Y46 on the left). The bridge's own ECLKSYNCB drives the
edge clock of both banks of the side, and one CLKDIVF divides it into the word clock. The right
side's second CLKDIVF divides the ingress edge clock, which enters bank 3 through its own
ECLKSYNCB, so bank 3 carries two edge clocks, the limit per bank.

=====================  ======  ======
Resource               Used    Device
=====================  ======  ======
EHXPLLL                3       4
CLKDIVF                3       4
ECLKBRIDGECS           2       2
ECLKSYNCB              3       10
Bank edge clocks       5       8
Primary clocks (DCC)   8       56
=====================  ======  ======

Every clock has a FREQUENCY constraint in ``constraints/mcast.lpf``: the three clock pins
(oscillator 25 MHz, ingress 200 MHz, credit 100 MHz) and, by net name, the system PLL outputs and
the word clocks. nextpnr derives the 250 MHz and 200 MHz edge clocks itself. The SPI clock pin has
a 10 MHz constraint as well, in case the host port uses it as a clock. The net names must exist at
the top level of mcast_top after flattening. nextpnr only warns about a FREQUENCY NET that names no
net (``net 'clock_nonexistent' does not exist in design, ignoring clock constraint``), so the flow
must run ``scripts/check_pins.py --ports`` on the synthesized netlist, which fails in that case.

PLL settings
------------

The system PLL runs its VCO at 450 MHz: 25 MHz times CLKFB_DIV 6 gives 150 MHz on the feedback
output CLKOP, and CLKOP_DIV 3 puts the VCO at 450 MHz. ecppll, asked for these four outputs,
moves the VCO to 600 MHz (it prefers a VCO near 600 MHz), where 90 MHz cannot be divided out and
CLKOS2 comes out at 100 MHz. We therefore set the dividers by hand at 450 MHz and kept ecppll's
phase convention: every output's CPHASE starts at the primary's 180 degree offset, 1.5 VCO cycles
truncated to 1, and the shifted output adds 13 eighth-cycle steps on top. The fabric PLLs are
exactly as ecppll computes them for 25 MHz in and 250 MHz out. The model self-test measures every
output (see Models below).

===============  ========  ========  =====  ======  ======  =========  ===============
PLL              Output    MHz       DIV    CPHASE  FPHASE  Phase      Feedback
===============  ========  ========  =====  ======  ======  =========  ===============
system           CLKOP     150       3      1       0       0          CLKOP, external
system           CLKOS     150       3      2       5       195 deg
system           CLKOS2    90        5      1       0       0
system           CLKOS3    50        9      1       0       0
right, left      CLKOP     250       2      0       0       0          INT_OP
===============  ========  ========  =====  ======  ======  =========  ===============

All three PLLs have CLKI_DIV 1, so the phase detector runs at 25 MHz. The system PLL has CLKFB_DIV
6, the fabric PLLs CLKFB_DIV 10 with a 500 MHz VCO. Because the system PLL's dividers were set by
hand, we checked every frequency of both settings against the limits of the ECP5 and ECP5-5G Family
Data Sheet (sysCLOCK PLL Timing; assumed):

==========================  ============  ============  ============
Frequency (MHz)             System PLL    Fabric PLLs   Limits
==========================  ============  ============  ============
Reference input (CLKI)      25            25            8 to 400
Phase detector (PFD)        25            25            3.125 to 400
VCO                         450           500           400 to 800
Outputs                     50 to 150     250           up to 400
==========================  ============  ============  ============

Every figure is inside its range, the VCO of the system PLL 50 MHz above the bottom of it. The limits
are assumed: they are the ones that ecppll and other open PLL calculators apply and that published
summaries quote from the data sheet's sysCLOCK PLL Timing table, which we did not read ourselves. The
Project Trellis database holds every divider and coarse phase of the PLL tiles as a 7-bit word and
every fine phase as a 3-bit word, so the values used are encodable. Two
points stay open. The loop filter settings (ICP_CURRENT 12, LPF_RESISTOR 8 and the two MFG settings)
are the fixed values that ecppll writes for every result, whereas Lattice's tools choose them for each
divider setting. Lock and phase have been seen only in the behavioural model. The system PLL feeds
back through the primary network so that clock_sram is aligned at the I/O registers, which the SRAM
budget below relies on. The fabric PLLs use internal feedback, because their edge clocks only need to
be frequency locked.

SRAM clock phase
----------------

The SRAM clocks leave through ODDRX1F from clock_sram_shifted, while address, control and write
data leave from I/O registers on clock_sram. Both paths have nearly the same delay to the pin, so
the phase shift alone places the SRAM clock edge in the address window. The figures below are
assumed. The I/O cell delays come from the Project Trellis timing database for speed grade 8 (the
ones nextpnr uses), and the board figures are guesses until layout. The SRAM figures are those of
the 166 MHz grade of a 36 Mbit pipelined NBT part at 2.5 V, which is pin compatible with ZBT and
NoBL parts: clock to output from the GSI data sheet "36Mb Pipelined and Flow Through Synchronous
NBT SRAMs" (GS8320Z18/36T, first page table, pipeline tKQ at -166). Output hold, low-Z, high-Z and
setup come from the Samsung data sheet "256Kx36 & 512Kx18 Pipelined NtRAM" (K7N803645B, AC timing
characteristics, -16 grade at 2.5 V), a smaller part of the same interface whose clock access time is
the same 3.5 ns. The input hold time is in neither excerpt that we read, and 0.5 ns is a typical
figure for this class of part. A second search found the Samsung table only up to its setup rows, so the
hold figure stays assumed without a data sheet behind it. The budget does not hinge on it: the write
hold margin below is 2.33 ns, so any part with an input hold below 2.83 ns meets it at the chosen shift.

=====================================  =========
Figure (assumed)                       ns
=====================================  =========
Output register clock to pad output    1.018
ODDRX1F clock to pad output            0.741
LVCMOS25 output buffer                 1.751
LVCMOS25 input buffer                  0.851
Input register setup, hold             0.317, 0.258
SRAM clock to output (max), hold       3.5, 1.5
SRAM clock to low-Z (min), high-Z      1.5, 3.0
SRAM setup, hold                       1.5, 0.5
Board trace, each way                  0.6
Clock to signal skew on the board      0.3
Clock insertion mismatch               0.2
=====================================  =========

A pipelined ZBT part registers the address at one clock edge and releases the read data through
its output register at the next edge (GSI "36Mb Pipelined and Flow Through Synchronous NBT SRAM",
GS8322Z18/36/72, Functional Details, Pipeline Mode Read and Write Operations). Write data are taken
at the second edge, so read and write data of back-to-back commands fall in the same bus cycle.

With the shift S, the address reaches the SRAM 3.37 ns after a clock_sram edge and the SRAM clock
edge S + 3.09 ns after it. Writes then need S between 2.28 ns and 5.94 ns, and write data leave two
cycles after their address with the same timing. A read whose address leaves the I/O registers at
clock_sram edge n comes out of the SRAM after its edge n+1 and is valid at the FPGA input registers
from S + 14.71 ns to S + 19.38 ns. Capturing it at clock_sram edge n+3 (20.00 ns) needs S between
1.08 ns and 4.77 ns. The shift of 13 steps (3.61 ns, 195 degrees) is near the middle of the common
range of 2.28 to 4.77 ns and leaves these margins:

==================  ===========
Check               Margin (ns)
==================  ===========
Write setup         1.33
Write hold          2.33
Read setup, n+3     1.16
Read hold, n+3      2.53
==================  ===========

Capture at edge n+2 is impossible, because the data arrive at least 14.71 ns after edge n, and at
edge n+4 the data of the next cycle are already there. The read data therefore appear on
``read_data`` of ``sram_pins`` after clock_sram edge n+3, and the SRAM controller runs with
READ_LATENCY 4: one cycle from its address register to the I/O register and three to the capture.

Bus turnaround follows from the same figures. After a read at edge n the SRAM lets go of the bus by
S + 19.43 ns at its pins, and a write issued at edge n+1 would drive its data from 23.37 ns, 0.33 ns
later. The controller leaves an idle cycle at every read-to-write turn, which widens that to 7.0 ns.
A read right after a write is the hard case. The write data stay on the pins until 23.37 ns, while
the SRAM turns its outputs on for the read as early as S + 17.93 ns (21.54 ns at the chosen shift),
so the two drive the bus together for up to 1.83 ns. No shift in the range above avoids it, because
that needs S of at least 5.44 ns. The controller therefore leaves an idle cycle at every write-to-read
turn as well, which leaves 4.8 ns between the two drivers. The SRAM model of the testbench fails a case
when its outputs turn on while the FPGA still drives the pins.

Link clocks
-----------

The ingress link is edge aligned at 400 Mb/s (2.5 ns bit). Each lane's DELAYF has 128 taps of
25 ps, 3.2 ns in all (Lattice simulation library, DELAYF model for ECP5U; assumed), so the receiver
can move every lane across a whole bit and place it in the eye during training. The credit link is
centre aligned at 200 Mb/s (5 ns bit). Its lanes pass a DELAYG in SCLK_CENTERED mode, whose factory
delay matches the primary clock injection so that the capture edge stays near the centre. nextpnr
writes 39 taps for this mode, about 0.98 ns at the assumed tap size. The fabric links leave edge
aligned at 500 Mb/s with the forwarded clock made by an ODDRX2F on the 1010 pattern, and the fabric
receiver trains on them. nextpnr does not time paths from pins, so none of these link budgets has
been checked by a tool.

The links rest on what their peers deliver at our pins:

=============  ========================================================================
Link           At our pins
=============  ========================================================================
Ingress        An eye of at least 0.6 UI (1.5 ns) after jitter (assumed). Lanes skewed
               by up to three words against each other, by any fraction of a bit. With
               the clock running, lanes may slip, and the receiver follows any slip that
               leaves them within 20 bits of each other at the next frame delimiter,
               without training.
Credit         Lane-to-clock skew within +/-0.5 ns of the centre of the 5 ns bit
               (assumed).
Fabric         Our clock to data skew of 0.16 ns either way (Interface budgets below),
               which the peer's receiver must train out within its own eye.
=============  ========================================================================

Eye margin of the receive lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input registers sample each lane on both edges of the forwarded clock, after the lane's delay.
Seen at the pins, a lane is therefore sampled its delay before every clock edge, and its margin is
the time from that point to the nearest data edge at the pins, before or after it. Every trained
lane must keep at least 0.42 ns: the setup or hold window of the input register (0.32 ns) plus one
sweep step (0.1 ns), which we keep for drift of the delay line with voltage and temperature after
training. One step is 3% of the largest delay used; the testbench does not model this drift.

======================================  =============================  ===========================================
Figure                                  Value                          Source
======================================  =============================  ===========================================
Ingress bit time (UI)                   2.5 ns                         specification
DELAYF tap                              25 ps, 128 taps                Lattice simulation library, DELAYF model
                                                                       for ECP5U (assumed)
Sweep                                   taps 0 to 124 in steps of 4    ``ingress_training``
                                        (0.1 ns)
Eye after jitter at the pins            at least 0.6 UI (1.5 ns)       link requirements (assumed)
Lane skew                               up to three words, any         link requirements
                                        fraction of a bit
Input register setup, hold              0.32 ns, 0.32 ns               ECP5 and ECP5-5G High-Speed I/O Interface,
                                                                       Receive Centered Interface, GDDRX2 at
                                                                       400 MHz (assumed)
Board jitter, data and clock            up to +/-0.2 ns each edge      testbench board model
Duty-cycle distortion, data and clock   0.1 ns each                    testbench board model
======================================  =============================  ===========================================

The testbench closes the eye by 0.4 + 0.4 + 0.1 + 0.1 = 1.0 ns, so it leaves exactly the 1.5 ns that
the interface allows. Because lane skew can take any value, the transition band of a lane can fall
anywhere in the 3.1 ns sweep, which covers 1.24 UI. The sweep then finds either a whole eye with a
band on each side, or one band with a part of an eye on each side of it.

A whole eye is 60 taps wide at the limit, and the training sets the lane to the centre of the
passing run, 0.75 ns from each band less half a step, so 0.70 ns. In the second case the worst
band position is the middle of the sweep, which leaves two runs of (3.1 - 1.0) / 2 = 1.05 ns. Their
centre would lie only 0.525 ns from the band, 0.475 ns after the half step, too close to the margin.
Such a run is cut off by the end of the range, and its eye goes on beyond it for 1.5 ns or more
from the band.

The sweep also sees a band only where jitter reaches during the step. A step passes when none of
the edges it checks crossed the sampling point, so a run reaches into the rare tails of the jitter,
by up to half the band (0.5 ns) in the worst case. Each step checks 32 words, eight edges a lane,
to keep this small. With an eye E = 1.5 ns and a missed part u = 0.5 ns, a lane set a distance D
from the observed failing side keeps D - u from the near edge and E - D from the far one, and both
are equal for D = (E + u) / 2 = 1.0 ns. So the training sets a lane whose longest run reaches an
end of the range EDGE_DISTANCE_TAPS = 40 taps (1.0 ns) from the run's failing side, or at the run's
centre if that is farther. Both edges of the eye are then at least 0.5 ns away, 0.08 ns more than
the margin. A whole eye keeps at least 0.75 - 0.25 - 0.05 = 0.45 ns even when its run reaches
0.5 ns into one band and not into the other.

The credit lanes have no eye training. Their DELAYG adds 39 taps (0.975 ns), which in the silicon
matches the insertion delay of the primary clock; the models have no clock insertion delay, so in
simulation a credit lane is sampled 1.525 ns after the centre-aligned data edge and 3.475 ns before
the next one. With the +/-0.5 ns lane skew of the interface and the same jitter and distortion as
the ingress link, at least 0.525 ns remain, and the same check applies.

The top-level testbench places a board model with these impairments between the ingress source
and the pins, and the credit source applies them itself. An eye monitor measures the margin of
every sample of every trained lane while the link's clock runs and reports a testbench error for
each sample closer than 0.42 ns (plusarg ``eye_margin_ns``).

Interface budgets
-----------------

nextpnr does not time paths to and from pins, so every interface budget rests on the registers that sit
in the I/O cells, whose delays to the pins do not depend on placement. The budgets are gathered here. The
SRAM and link budgets are derived in the two sections above, the SPI port's in the SPI part of this plan
and in the interface document (SPI transactions), and the oscillator and board reset below.

=================  ===============================  ========================================  ==================
Interface          I/O cells                        Budget                                    Margin (ns)
=================  ===============================  ========================================  ==================
SRAM write         output registers on clock_sram,  address, controls and data at the SRAM    setup 1.33,
                   SRAM clock by ODDRX1F on         edge: shift S from 2.28 to 5.94 ns        hold 2.33
                   clock_sram_shifted
SRAM read          input registers on clock_sram    capture at clock_sram edge n+3:           setup 1.16,
                                                    S from 1.08 to 4.77 ns                    hold 2.53
SRAM turns         data enables, preset, one per    one idle cycle at each read-to-write and  7.0 and 4.8
                   pin                              write-to-read turn                        between drivers
Ingress link       IDDRX2F and DELAYF per lane,     trained eye, every lane at least 0.42 ns  0.5 at the limit
                   bank 3 edge clock from PCLKT3_0  from a data edge                          of the eye
Credit link        IDDRX1F and DELAYG per lane,     centre sampling, lane skew +/-0.5 ns      1.19 left for the
                   primary clock from PCLKT6_0                                                DELAYG mismatch
Fabric links       ODDRX2F per lane and clock,      clock to data skew at the pins            0.16 (the
                   side edge clock                                                            receiver trains)
SPI port           none, two-flop synchronizers     SPI part of this plan                     given there
Oscillator         none, GPLL input of the system   PLL input range and jitter                frequency only
                   PLL
Board reset        none, asynchronous into every    asynchronous assert, synchronous release  no timing
                   reset synchronizer
=================  ===============================  ========================================  ==================

Every margin is computed from assumed figures: the I/O cell delays of the Project Trellis timing database
for speed grade 8 (the ones nextpnr uses), the data sheet figures named in each section and the board
figures, which are guesses until layout. Where a budget has been simulated as well (the eye margins of the
ingress and credit lanes in the top-level testbench), the section above says so.

Credit link
~~~~~~~~~~~

The credit lanes are centre aligned, so at the pins every data edge lies 2.5 ns from the clock edge that
samples it. The link requirements allow each lane to sit up to 0.5 ns off centre. Jitter of data and clock
(+/-0.2 ns each) and duty-cycle distortion (0.05 ns per edge and signal) take another 0.5 ns from each
side, which leaves 1.5 ns. The IDDRX1F needs 0.305 ns of setup and 0.197 ns of hold (Project Trellis timing
database, IDDRX1F; assumed), so at least 1.19 ns remain for the difference between the DELAYG delay and
the insertion delay of the primary clock. That difference is what SCLK_CENTERED mode is meant to cancel,
and no tool has timed it. At the ingress link the same database gives the IDDRX2F a window of 0.284 ns
setup and 0.098 ns hold against the edge clock, narrower than the 0.32 ns each way that the eye budget
takes from the technical note, so that budget is the more cautious of the two.

Fabric links
~~~~~~~~~~~~

Each fabric lane leaves through an ODDRX2F, and the forwarded clock of its link through another ODDRX2F
in the same bank on the same edge clock. The skew between clock and data at the pins is taken as
0.16 ns either way (ECP5 and ECP5-5G High-Speed I/O Interface, DDR Clock to Out Constraints for Transmit
Interfaces, GDDRX2_TX.Aligned at 400 MHz; assumed to hold at 250 MHz), so of each 2 ns bit at least
1.68 ns leave the pins clean. The board and the fabric's receiver, which trains on the 64 training slots,
share the rest.

Oscillator and board reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 MHz oscillator enters on P3, the dedicated input of the lower-left PLL, and no register samples
it. Its budget is the PLL's: a frequency from 8 to 400 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK
PLL Timing; assumed) and an input jitter within the data sheet's limit for the reference input, which we
have not read, so the oscillator's jitter is unchecked. Every clock of the engine except the two link
clocks is a fixed multiple of the oscillator, so its frequency error reaches the fabric links unchanged.

``board_reset_n`` (pull-up) and the system PLL's lock are combined into one asynchronous reset that sets
the reset synchronizer of every domain at once. Each synchronizer releases its domain on the third edge
of its own clock after the input goes high. The pin has no timing of its own: any low level, however
short, asserts every reset, and a glitch on the board therefore resets the whole engine. The board must
hold the pin high in operation and filter it.

I/O registers
~~~~~~~~~~~~~

The table gives, for every port, the I/O logic that the budgets assume, its input delay and its clocks.
``output`` is an OFS1P3DX in the I/O cell, ``output preset`` an OFS1P3BX, ``enable preset`` the OFS1P3BX of
the output enable, ``input`` an IFS1P3DX. Pins on the side banks have IOLOGIC cells, pins on the top and
bottom banks SIOLOGIC cells.

.. check_io.py rules begin

=====================================  =============================  ==============  ===================  =====================
Ports                                  I/O logic                      Delay           Clock                Edge clock
=====================================  =============================  ==============  ===================  =====================
sram_address                           output                         none            clock_sram           none
sram_*_n                               output preset                  none            clock_sram           none
sram_data                              output, enable preset, input   none            clock_sram           none
sram_clock                             ODDRX1F                        none            clock_sram_shifted   none
ingress_data                           IDDRX2F                        DELAYF          clock_ingress        ingress_io.edge_clock
credit_data                            IDDRX1F                        DELAYG 39 taps  clock_credit         none
fabric_data[0:7], fabric_clock[0:1]    ODDRX2F                        none            clock_fabric_right   right_side.edge_clock
fabric_data[8:15], fabric_clock[2:3]   ODDRX2F                        none            clock_fabric_left    left_side.edge_clock
ingress_clock, credit_clock            none                           none            none                 none
oscillator_clock, board_reset_n        none                           none            none                 none
spi_*, host_interrupt_n                none                           none            none                 none
=====================================  =============================  ==============  ===================  =====================

.. check_io.py rules end

Checking the I/O cells
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_io.py table`` expands the table over the pins of ``constraints/mcast.lpf`` and writes
``constraints/io_cells.tsv``, one row per port bit with its pin, PIO site, I/O type, drive, slew and pull
mode from the LPF, the cell type from its bank and the I/O logic, delay and clocks from the table above. It
fails when a port matches no row or two rows, and when the pin list of the pin plan disagrees with the
LPF. The unit tests fail when the committed file is not current.

``scripts/check_io.py check`` reads that file and the routed design that nextpnr writes with ``--write``
(``placed.json``), and ``flow/pnr.sh`` runs it on every seed. For every port bit it finds the PIO cell
through the top-level port and the IOLOGIC or SIOLOGIC cell at the same site, and it fails when:

* a port of the design is missing from the file, or a port of the file has no PIO cell,
* the PIO is not at the planned pin and site, or its I/O type, drive or slew differs from the LPF
  (the pull mode is compared where the LPF sets one, because the SRAM data buffers carry their own),
* a planned register has no I/O logic cell (it stayed in the fabric), the cell has the wrong type, mode,
  gearing or register preset, a data port that the mode needs is unconnected or one it does not use is
  connected, or the output path of the PIO does not come from the I/O logic,
* the register's clock or edge clock is not the planned net,
* a DELAYF has no driven LOADN or MOVE, a DELAYG is missing or has a different tap count, or a pin
  without a planned delay has one,
* an I/O logic cell sits where no register is planned, or serves no port,
* the routed design is missing, does not parse, or lacks its ports, cells or net names.

``tests/test_check_io.py`` runs the check on a routed design cut down to 22 port bits
(``tests/cases/io_good.json``, made with ``scripts/check_io.py trim``) and on one bad copy per fault in
``tests/cases/io_bad_*.json``.

I/O shells
----------

The top level instantiates five shells. Every shell instantiates the ECP5 primitives by their
yosys names and contains no other logic than the gearbox start-up described below.

``clock_generator`` (parameter ``SRAM_SHIFT_STEPS``, default 13)

=====================  ====  =====  ==================================================
Port                   Dir   Bits   Meaning
=====================  ====  =====  ==================================================
oscillator_clock       in    1      25 MHz pin
clock_sram             out   1      150 MHz
clock_sram_shifted     out   1      150 MHz, SRAM_SHIFT_STEPS x 15 degrees later
clock_core             out   1      90 MHz
clock_management       out   1      50 MHz
system_locked          out   1      system PLL lock, asynchronous
fabric_edge_right      out   1      250 MHz to the right ``fabric_side_pins``
fabric_right_locked    out   1      right fabric PLL lock, asynchronous
fabric_edge_left       out   1      250 MHz to the left ``fabric_side_pins``
fabric_left_locked     out   1      left fabric PLL lock, asynchronous
=====================  ====  =====  ==================================================

``fabric_side_pins`` (one instance per side: right with links 0 and 1, left with links 2 and 3)

=====================  ====  =====  ==================================================
Port                   Dir   Bits   Meaning
=====================  ====  =====  ==================================================
fabric_edge_clock      in    1      250 MHz from the side's fabric PLL
clock_startup          in    1      free-running clock for the start-up (clock_management)
startup_reset          in    1      asynchronous, high: restart the side's gearboxes
side_ready             out   1      start-up done, in the clock_startup domain
clock_fabric           out   1      125 MHz word clock of the side (CLKDIVF output)
link_words             in    32     [15:0] lower link, [31:16] upper link, clock_fabric
fabric_clock           out   2      pins: forwarded clocks of the two links
fabric_data            out   8      pins: [3:0] lower link lanes, [7:4] upper link lanes
=====================  ====  =====  ==================================================

Lane L of a link sends bits [4L+3:4L] of its word, bit 4L first. The word presented at one
clock_fabric edge leaves during the next word clock cycle. On the right side the lower link is
link 0 (bank 2) and the upper link is link 1 (bank 3); on the left side they are links 2 (bank 6)
and 3 (bank 7). So the right instance connects ``fabric_clock[1:0]`` and ``fabric_data[7:0]``, and
the left instance ``fabric_clock[3:2]`` and ``fabric_data[15:8]``. A link reset stays in the
transmitter: nothing in this shell is reset per link, so a link that restarts keeps the shared
ECLKSYNCB, CLKDIVF and its neighbour's gearboxes running.

``ingress_pins`` (parameter ``INITIAL_DELAY``, the DELAYF tap count after load, default 0)

=====================  ====  =====  ==================================================
Port                   Dir   Bits   Meaning
=====================  ====  =====  ==================================================
ingress_clock          in    1      pin: 200 MHz forwarded clock
ingress_data           in    4      pins: lanes 0 to 3
clock_startup          in    1      free-running clock for the start-up (clock_management)
startup_reset          in    1      asynchronous, high: restart the gearboxes
gearbox_ready          out   1      start-up done, in the clock_startup domain
delay_load_n           in    4      per lane, low loads INITIAL_DELAY taps
delay_move             in    4      per lane, each pulse moves one tap as it ends
delay_direction        in    4      per lane, 0 adds delay, 1 removes it, from the next pulse
delay_limit            out   4      per lane, the tap count is at the end it moves to
clock_ingress          out   1      100 MHz word clock (CLKDIVF output)
ingress_raw            out   16     clock_ingress: [4L+3:4L] from lane L, first bit in 4L
=====================  ====  =====  ==================================================

The raw bits are neither bit nor word aligned: lane L's four bits per word clock are consecutive
bits of its stream, earliest in bit 4L, but the word boundary is wherever the gearbox started.
The ingress receiver aligns and deskews them. The delay controls are asynchronous to every clock
in the silicon; the receiver drives them from clock_ingress registers.

``credit_pins``

=====================  ====  =====  ==================================================
Port                   Dir   Bits   Meaning
=====================  ====  =====  ==================================================
credit_clock           in    1      pin: 100 MHz forwarded clock
credit_data            in    2      pins: lanes 0 and 1
clock_credit           out   1      100 MHz word clock (DCCA output)
credit_raw             out   4      clock_credit: [2L+1:2L] from lane L, first bit in 2L
=====================  ====  =====  ==================================================

``sram_pins``

=====================  ====  =====  ==================================================
Port                   Dir   Bits   Meaning
=====================  ====  =====  ==================================================
clock_sram             in    1      150 MHz
clock_sram_shifted     in    1      150 MHz, shifted
address                in    20     clock_sram, to the I/O registers
write_n                in    1      clock_sram
advance_n              in    1      clock_sram
chip_enable_n          in    1      clock_sram
output_enable_n        in    1      clock_sram
clock_enable_n         in    1      clock_sram
byte_write_n           in    8      clock_sram
write_data             in    72     clock_sram
drive_lane_n           in    8      clock_sram, low drives lane k of write_data on its pins
read_data              out   72     clock_sram, pins sampled at the last clock_sram edge
sram_*                 pins  107    the SRAM pins of the top level
=====================  ====  =====  ==================================================

Every output, every data output enable and every read data bit has its register in the I/O cell,
so values presented at one clock_sram edge are on the pins from the next edge, and ``read_data``
shows the pins as they were at the last edge. Byte lane k is ``sram_data[8k+7:8k]`` with check bit
``sram_data[64+k]``. The controls and the data output enables are preset registers, so after
configuration the controls are inactive and the data pins released. Each lane enable should come
straight from a flip-flop of its own near that lane: one enable for all 72 pins, with an inverter
in front, left only 0.13 ns of slack in the pins and clocks feasibility run.

Gearbox start-up
----------------

``ingress_pins`` and ``fabric_side_pins`` start their gearboxes with the same sequence, run on
clock_startup (clock_management at the top) after ``startup_reset`` falls:

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      gearbox reset high (CLKDIVF and every IDDRX2F or ODDRX2F), edge clock running
8      ECLKSYNCB stops the edge clock
16     gearbox reset released while the edge clock is stopped
24     edge clock restarts, so every gearbox and the divider start on one edge
32     ready
=====  ====================================================================

The fabric sides restart when their PLL loses lock or the management reset is asserted. The
ingress start-up must also rerun after every loss of the ingress clock. The gearbox is not held
while the clock is lost, because the clock-loss monitor watches the divided word clock and would
never see the clock return. Instead the start-up runs once more, for a single management cycle of
``startup_reset``, when the monitor releases the ingress domain after its 10 us, and the ingress
domain leaves reset only after ``gearbox_ready``. The 32-cycle sequence stops the word clock for
0.64 us, less than the 1 us that the monitor takes for a loss.

Clock domain crossings
----------------------

Every crossing is asynchronous. The synchronizers are the project's common modules: async_fifo
(gray pointers, two flops each way), counter_sync (a gray-coded count), sync_bit (two flops),
reset_sync and the four-phase handshake pair. For a gray-coded pointer or counter the routed delay
from each bit of the source register to its first synchronizer flop, and the skew among those bits,
must stay below one period of the faster of the two clocks, so that a sample never sees two bits in
flight. For a handshake the data bits must settle within one destination period, because the
destination samples them no earlier than two destination edges after the request. A single status
bit has no bound of its own beyond one destination period, which keeps its latency as stated.

==================================  ==================  =====================  =========================
Crossing                            From, to            Carries                Synchronizer
==================================  ==================  =====================  =========================
Ingress FIFO                        ingress, core       72-bit entries         async_fifo
Ingress writer in reset             ingress, core       1 flag                 async_fifo reset flag
SRAM write request                  core, SRAM          84-bit requests        async_fifo
SRAM writes done                    SRAM, core          16-bit count           counter_sync
Ordinary read request               core, SRAM          68-bit requests        async_fifo
Expedited read request              core, SRAM          68-bit requests        async_fifo
Completion                          SRAM, core          16-bit completions     async_fifo
Cell buffer, links 0 and 1          SRAM, fabric right  cells, 8 + 4 slots     cell_buffer gray pointers
Cell buffer, links 2 and 3          SRAM, fabric left   cells, 8 + 4 slots     cell_buffer gray pointers
Cells started, links 0 to 3         fabric, core        2 x 8-bit per link     counter_sync
Expedite barriers, links 0 to 3     core, fabric        4 x 12 bits per link   held, read after commit
SRAM flush, links 0 to 3            SRAM, fabric        1 toggle               two flops, two more
Credit FIFO                         credit, core        credit messages        async_fifo
Core flush request, acknowledge     core, SRAM          request, epoch         four-phase handshake
SRAM reset escalation               SRAM, core          1 reset request        reset_sync of the core
Link and alignment status           fabric, ingress,    link up, aligned       register in the source
                                    credit to core,                            domain, then sync_bit
                                    management
Register bridge                     management, core    address, data          four-phase handshake
SRAM error injection                management, SRAM    request, 72-bit mask   request and acknowledge
Statistics counters                 SRAM, fabric,       counters               counter_sync
                                    ingress, credit
                                    to management
Interrupt events                    core, SRAM to       event toggles          sync_bit and edge detect
                                    management
Clock-loss monitor                  ingress, credit to  divide-by-8 toggle     sync_bit
                                    management
Domain resets                       management to all   CONTROL bits, locks    reset_sync
Gearbox start-up                    management to       STOP and reset         edge clock stopped
                                    ingress, fabric
==================================  ==================  =====================  =========================

The data words of a FIFO or cell buffer are read only after their pointer has crossed, so their
paths carry no bound of their own. The expedite barriers are held in the same way. The scheduler writes
an entry when it commits the expedited pick, and the cell is committed into the buffer at least an SRAM
read and two crossings later, more than 100 ns. The cell buffer samples all four entries into
barrier_held every fabric cycle, straight from the scheduler's registers, and acts on the oldest
expedited slot's entry five cycles later. Their bound of two fabric periods is far inside that. The
SRAM reset escalation is a reset, not a status bit: it is one
of the asynchronous inputs of the core's reset_sync, like the CONTROL bits.

The link-up and aligned levels are registered in their own domain before they cross, and the
register is cleared asynchronously by that domain's reset. The synchronizer therefore sees one clean
edge when the reset asserts, even with the domain's clock lost, where a gate such as
``link_up && !reset`` could glitch for a moment if the reset asserted in the cycle the status rose.

Crossing bounds
---------------

nextpnr treats the seven domains as unrelated and does not fail a crossing path, so
``scripts/check_crossings.py`` checks the bounds on the report of every routed run. The report comes
from ``--report`` with ``--detailed-timing-report``. For every net that ends on a register input it
gives the launch clock, and for each such sink the capture clock and the arrival time (minimum and
maximum) from the launching clock edge. On the primary clock network that arrival is the clock-to-Q
time plus the routing, and any logic on the way. The check takes the maximum as the routed delay of
a crossing bit, which is slightly pessimistic. With every arrival above zero, the skew among the
bits of a gray-coded value is then below the bound as well.

The table below gives, for each crossing and direction, the first synchronizer flops by their cell
names after synthesis (``*`` matches any text) and the bound. Kinds ``gray`` and ``bits`` (a gray-coded
value, and a level or handshake bit) require each first flop to be fed straight from a register of
the source clock, because logic in front of a synchronizer can glitch. Kind ``held`` is for data that
a handshake keeps still while it is sampled (the register bridge fields and the injection mask),
which may pass through logic. Kind ``none`` only lists the crossing. Every kind but ``none`` bounds
each bit. The check fails on a crossing it cannot find, on a crossing endpoint in the report that no
row names, on an entry it cannot parse, on a bound exceeded and on a first flop of kind ``gray`` or
``bits`` fed through logic. A sink that several clocks reach is allowed only in a row of kind
``none``, because the report names one launch clock per net. Paths launched from pins are not
checked.

The register rule does not depend on placement, so ``make pack`` (and with it CI) also checks it on
the synthesized netlist with ``scripts/check_crossings.py --netlist``. There a first flop is a flop
of the row's destination clock, named by the row, whose data input depends within one cycle on a
flop of the row's source clock. It passes only when that input is driven by such a flop itself, and
a row that finds no first flop fails.

==================================  ==================  ==================  ==================================================  =====  ==========
Crossing                            From                To                  First flops                                         Kind   Bound (ns)
==================================  ==================  ==================  ==================================================  =====  ==========
Ingress FIFO                        clock_ingress       clock_core          ingress_fifo.write_gray_meta*                       gray   10.0
                                                                            ingress_fifo.writer_flag.*
                                                                            ingress_fifo.request_flag.*
Ingress FIFO                        clock_core          clock_ingress       ingress_fifo.read_gray_meta*                        gray   10.0
                                                                            ingress_fifo.reader_flag.*
                                                                            ingress_fifo.acknowledge_flag.*
SRAM write request                  clock_core          clock_sram          write_request_fifo.write_gray_meta*                 gray   6.67
                                                                            write_request_fifo.writer_flag.*
                                                                            write_request_fifo.request_flag.*
SRAM write request                  clock_sram          clock_core          write_request_fifo.read_gray_meta*                  gray   6.67
                                                                            write_request_fifo.reader_flag.*
                                                                            write_request_fifo.acknowledge_flag.*
SRAM writes done                    clock_sram          clock_core          writes_done_crossing.meta_gray*                     gray   6.67
Ordinary read request               clock_core          clock_sram          read_request_fifo.write_gray_meta*                  gray   6.67
                                                                            read_request_fifo.writer_flag.*
                                                                            read_request_fifo.request_flag.*
Ordinary read request               clock_sram          clock_core          read_request_fifo.read_gray_meta*                   gray   6.67
                                                                            read_request_fifo.reader_flag.*
                                                                            read_request_fifo.acknowledge_flag.*
Expedited read request              clock_core          clock_sram          expedite_request_fifo.write_gray_meta*              gray   6.67
                                                                            expedite_request_fifo.writer_flag.*
                                                                            expedite_request_fifo.request_flag.*
Expedited read request              clock_sram          clock_core          expedite_request_fifo.read_gray_meta*               gray   6.67
                                                                            expedite_request_fifo.reader_flag.*
                                                                            expedite_request_fifo.acknowledge_flag.*
Completion                          clock_sram          clock_core          completion_fifo.write_gray_meta*                    gray   6.67
                                                                            completion_fifo.writer_flag.*
                                                                            completion_fifo.request_flag.*
Completion                          clock_core          clock_sram          completion_fifo.read_gray_meta*                     gray   6.67
                                                                            completion_fifo.reader_flag.*
                                                                            completion_fifo.acknowledge_flag.*
Cell buffer, links 0 and 1          clock_sram          clock_fabric_right  fabric_link[0].buffer.write_*_meta*                 gray   6.67
                                                                            fabric_link[1].buffer.write_*_meta*
Cell buffer, links 0 and 1          clock_fabric_right  clock_sram          fabric_link[0].buffer.release_*_meta*               gray   6.67
                                                                            fabric_link[1].buffer.release_*_meta*
Cell buffer, links 2 and 3          clock_sram          clock_fabric_left   fabric_link[2].buffer.write_*_meta*                 gray   6.67
                                                                            fabric_link[3].buffer.write_*_meta*
Cell buffer, links 2 and 3          clock_fabric_left   clock_sram          fabric_link[2].buffer.release_*_meta*               gray   6.67
                                                                            fabric_link[3].buffer.release_*_meta*
Cells started, links 0 and 1        clock_fabric_right  clock_core          fabric_link[0].*_crossing.meta_gray*                gray   8.0
                                                                            fabric_link[1].*_crossing.meta_gray*
Cells started, links 2 and 3        clock_fabric_left   clock_core          fabric_link[2].*_crossing.meta_gray*                gray   8.0
                                                                            fabric_link[3].*_crossing.meta_gray*
Expedite barriers, links 0, 1       clock_core          clock_fabric_right  fabric_link[0].buffer.barrier_held*                 held   16.0
                                                                            fabric_link[1].buffer.barrier_held*
Expedite barriers, links 2, 3       clock_core          clock_fabric_left   fabric_link[2].buffer.barrier_held*                 held   16.0
                                                                            fabric_link[3].buffer.barrier_held*
SRAM flush, links 0, 1              clock_sram          clock_fabric_right  fabric_link[0].buffer.flush_meta*                   bits   6.67
                                                                            fabric_link[1].buffer.flush_meta*
SRAM flush, links 2, 3              clock_sram          clock_fabric_left   fabric_link[2].buffer.flush_meta*                   bits   6.67
                                                                            fabric_link[3].buffer.flush_meta*
Credit FIFO                         clock_credit        clock_core          credit_fifo.write_gray_meta*                        gray   10.0
                                                                            credit_fifo.writer_flag.*
                                                                            credit_fifo.request_flag.*
Credit FIFO                         clock_core          clock_credit        credit_fifo.read_gray_meta*                         gray   10.0
                                                                            credit_fifo.reader_flag.*
                                                                            credit_fifo.acknowledge_flag.*
Core flush request                  clock_core          clock_sram          flush_request_sync.*                                bits   6.67
Core flush acknowledge              clock_sram          clock_core          flush_acknowledge_sync.*                            bits   11.1
                                                                            epoch0_sync.* epoch1_sync.*
Link and alignment status           clock_ingress       clock_management    host.level_synchronizers[0].*                       bits   20.0
Link and alignment status           clock_credit        clock_core          credit_up_sync.*                                    bits   11.1
Link and alignment status           clock_credit        clock_management    host.level_synchronizers[1].*                       bits   20.0
Link and alignment status           clock_fabric_right  clock_core          fabric_link[0].up_sync.* fabric_link[1].up_sync.*   bits   11.1
Link and alignment status           clock_fabric_right  clock_management    host.level_synchronizers[2].*                       bits   20.0
                                                                            host.level_synchronizers[3].*
Link and alignment status           clock_fabric_left   clock_core          fabric_link[2].up_sync.* fabric_link[3].up_sync.*   bits   11.1
Link and alignment status           clock_fabric_left   clock_management    host.level_synchronizers[4].*                       bits   20.0
                                                                            host.level_synchronizers[5].*
Register bridge                     clock_management    clock_core          host.bridge.request_synchronizer.*                  bits   11.1
Register bridge fields              clock_management    clock_core          host.bridge.bus_*                                   held   11.1
Register bridge                     clock_core          clock_management    host.bridge.acknowledge_synchronizer.*              bits   20.0
Register bridge fields              clock_core          clock_management    host.bridge.response_*                              held   20.0
SRAM error injection                clock_management    clock_sram          inject_request_sync.*                               bits   6.67
SRAM error injection mask           clock_management    clock_sram          sram.inject_mask*                                   held   6.67
SRAM error injection                clock_sram          clock_management    host.sram_acknowledge_synchronizer.*                bits   20.0
Statistics counters                 clock_sram          clock_management    host.sram_*_crossing.meta_gray*                     gray   6.67
Statistics counters                 clock_fabric_right  clock_management    host.link0_crossing.meta_gray*                      gray   8.0
                                                                            host.link1_crossing.meta_gray*
Statistics counters                 clock_fabric_left   clock_management    host.link2_crossing.meta_gray*                      gray   8.0
                                                                            host.link3_crossing.meta_gray*
Statistics counters                 clock_ingress       clock_management    host.ingress_*_crossing.meta_gray*                  gray   10.0
Statistics counters                 clock_credit        clock_management    host.credit_*_crossing.meta_gray*                   gray   10.0
Core status and interrupt events    clock_core          clock_management    host.level_synchronizers[6].*                       bits   20.0
                                                                            host.level_synchronizers[7].*
                                                                            host.level_synchronizers[8].*
                                                                            host.level_synchronizers[9].*
Clock-loss monitor                  clock_ingress       clock_management    host.ingress_monitor.toggle_synchronizer.*          bits   20.0
Clock-loss monitor                  clock_credit        clock_management    host.credit_monitor.toggle_synchronizer.*           bits   20.0
Core reset                          clock_management    clock_core          core_reset.* completion_fifo.read_reset*            none   none
SRAM reset                          clock_management    clock_sram          sram_reset.* completion_fifo.write_reset*           none   none
Ingress reset                       clock_management    clock_ingress       ingress_reset.* ingress.deframer.reset*             none   none
Credit reset                        clock_management    clock_credit        credit_reset.* credit.reset*                        none   none
Link resets                         clock_management    clock_fabric_right  link0_reset.* link1_reset.*                         none   none
                                                                            fabric_link[0].buffer.read_reset*
                                                                            fabric_link[1].buffer.read_reset*
Link resets                         clock_management    clock_fabric_left   link2_reset.* link3_reset.*                         none   none
                                                                            fabric_link[2].buffer.read_reset*
                                                                            fabric_link[3].buffer.read_reset*
Gearbox start-up                    clock_management    clock_ingress       ingress_data[*]$tr_io$IOL                           none   none
Gearbox start-up                    clock_management    clock_fabric_right  fabric_clock[*]$tr_io$IOL fabric_data[*]$tr_io$IOL  none   none
Gearbox start-up                    clock_management    clock_fabric_left   fabric_clock[*]$tr_io$IOL fabric_data[*]$tr_io$IOL  none   none
==================================  ==================  ==================  ==================================================  =====  ==========

Resets
------

Every domain has its own active-high reset, asserted asynchronously and released synchronously
by reset_sync in its own domain. The table gives the sources; what a reset of one domain alone
does is specified with the units.

=========================  ====================  ==================================================
Reset                      Domain                Asserted by
=========================  ====================  ==================================================
reset_management           clock_management      board reset: board_reset_n low or system PLL out of
                                                 lock
reset_configuration        clock_core            board reset
reset_core                 clock_core            board reset, CONTROL[0], CONTROL[1], SRAM
                                                 escalation
reset_sram                 clock_sram            board reset, CONTROL[1]
reset_ingress              clock_ingress         board reset, CONTROL[2], ingress clock loss,
                                                 ingress gearbox not ready
reset_credit               clock_credit          board reset, CONTROL[3], credit clock loss
fabric link n reset        clock_fabric_right    board reset, CONTROL[4+n], side not ready
                           or _left
fabric side start-up       clock_management      management reset, fabric PLL out of lock
ingress gearbox start-up   clock_management      management reset, release after an ingress clock loss
=========================  ====================  ==================================================

The board reset is the one asynchronous signal that ``board_reset_n`` and the system PLL's lock make
together (Oscillator and board reset above). reset_configuration keeps the core configuration, the
counters and the group table through a core reset, and only the board reset clears the configuration
and the counters. The group table keeps its entries through every reset. After configuration every
entry is an empty bitmap.

A reset that the management domain asserts for another domain reaches it asynchronously and is
released by that domain's own reset_sync. No reset of one link touches the shared clock cells of
its side.

The dual-clock FIFOs keep both pointers through a reset of either side, and only the reader's
pointer ever jumps. A reader in reset takes the writer's pointer while the writer holds off. A
writer in reset raises a flag that stops the reader within two or three reader cycles. Once its
reset is released, the writer sends a request bit carrying the opposite of the last value the
reader answered. The stopped reader takes the writer's pointer, which has not moved since the
writer stopped, echoes the bit, and the writer runs again on the echo. Because every reset asks with
a value the reader has not yet answered, a second writer reset a few cycles after the first cannot
mistake the echo of the first for its own (runs/async-fifo-resets.md). Each side's flag rises with
its reset, but the side's own pointers see the reset two edges of its clock later, so a side may
still move a word in the first two cycles of its reset.

A flip-flop that a reset does not clear, such as a pointer, a gray copy, a handshake level or a
count that crosses, never takes its data or enable through logic from a reset that asserts
asynchronously in its clock domain, nor from a flip-flop that such a reset clears asynchronously,
because the reset can fall anywhere in the cycle and some bits would step while others hold. Such
state takes the reset through two flip-flops of its own clock, or stops through state that the reset
clears, and only the other side of a crossing sees the asynchronous flag.

State kept through a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_resets.py`` checks that rule on the synthesized netlist (test plan, Reset check of
the netlist). It takes as kept every register whose own output reaches its next value and every
register that launches a crossing of the crossing table. The registers below are kept by that
measure and a reset steps them, but each is loaded again before anything reads it after a reset, so
a reset that tears one is harmless.

=================  ======================================  ==================================================
Unit               Flip-flops                              Reason
=================  ======================================  ==================================================
SECDED FIFO heads  core.*.slot_single*                     a slot is written as its word arrives, and the
                   core.*.slot_double*                     head count, which the reset clears, counts written
                                                           slots only
Core registers     core.registers.table_wait*              cleared in EXECUTE before a table read counts it
Group splitter     core.splitter.count_owner*              loaded with each count request and read only
                   core.splitter.count_passer*             while count_valid, which the reset clears, is high
Group splitter     core.splitter.decode_wait*              cleared in F_LOOKUP before every decode
Group splitter     core.splitter.issue_outcome*            loaded as a request enters I_COUNT, the only state
                                                           that reads it
Group splitter     core.splitter.passer_ahead*             loaded when a passer is sent and read only while
                                                           passer_pending, which the reset clears, is high
Group splitter     core.splitter.outstanding*              loaded when the main state takes a waiting packet
                   core.splitter.refused*
                   core.splitter.remaining*
Packet writer      core.writer.page_word*                  loaded from the HEAD entry of every frame
                   core.writer.page_full*
                   core.writer.words_left*
                   core.writer.words_done*
                   core.writer.frame_pages*
Packet writer      core.writer.writes_issued*              loaded from the SRAM controller's count of writes
                                                           done in reset and whenever the writer is idle
Packet writer      core.writer.commit_side.waited*         cleared on entering C_DESCRIPTOR, the only state
                                                           that reads it
Credit receiver    credit.bad_run* credit.silence*         loaded on entering CONFIRM or LOCKED, the states
                   credit.confirmed*                       that read them
Clock monitors     host.*_monitor.window*                  cleared when a measuring window opens and read
                   host.*_monitor.transitions*             only while measuring, which the reset clears, is
                                                           high
Register bridge    host.bridge.timer*                      cleared by each request and read only while
                                                           pending, which the reset clears, is high
SPI target         spi.shift_in*                           every field is taken from bits shifted in within
                                                           the same frame
Ingress deframer   ingress.deframer.crc*                   loaded in the header of every frame
                   ingress.deframer.words_left*
                   ingress.deframer.pack_index*
                   ingress.deframer.pack_buffer*
Ingress entries    ingress.deframer.entry_kind*            read only with entry_valid or fifo_write_valid,
                   ingress.fifo_writer.fifo_write_data*    which the reset clears
=================  ======================================  ==================================================

Ports in reset
~~~~~~~~~~~~~~

The table gives what each output does while the logic behind it is in reset, and from configuration
until the first clock edge. The preset I/O registers of the SRAM controls and data enables take their
preset value at configuration, so the SRAM stays deselected and its bus released until the SRAM
controller drives them. Inputs are sampled by their I/O registers whenever their clock runs, and the
receivers ignore what they sample while in reset.

=================================  ====================  ================================================
Ports                              Reset                 While in reset
=================================  ====================  ================================================
sram_chip_enable_n, sram_write_n   reset_sram            high from the second clock_sram edge of the
                                                         reset: deselected, no write. High from
                                                         configuration (preset I/O registers)
sram_data                          reset_sram            released: the lane enables are high from the
                                                         second clock_sram edge of the reset and from
                                                         configuration
sram_address                       reset_sram            the idle cell address, 0 after a reset
the other SRAM controls            none                  sram_advance_n, sram_clock_enable_n,
                                                         sram_byte_write_n and sram_output_enable_n are
                                                         tied low by the controller. They are high from
                                                         configuration until the first clock_sram edge
sram_clock                         none                  runs whenever the system PLL runs
fabric_data                        fabric link n reset   zero on every lane of the link
fabric_clock                       fabric link n reset   keeps running: the clock pattern is a constant
                                                         of the shell, which no link reset touches
fabric_data, fabric_clock          fabric side start-up  the side's gearboxes are held in reset and
                                                         stopped for 0.64 us. What an ODDRX2F drives in
                                                         reset was not found in a data sheet
spi_miso                           reset_management      low
host_interrupt_n                   reset_management      high (no interrupt), from configuration too
=================================  ====================  ================================================

Models
------

``tb/models/ecp5`` holds a behavioural model of every primitive the shells use, one file per
primitive and named like it, so simulators find them with ``-y tb/models/ecp5``. The files for
BB, OFS1P3BX, OFS1P3DX and IFS1P3DX duplicate cells that yosys also models; through ``-y`` they
are only used when no other definition is given. The models carry ``timescale 1ns / 1ps``, so
Verilator needs ``--timescale 1ns/1ps`` for the RTL that has none. The gearbox models find the
first edge clock edge of a word clock cycle from the word clock level, which requires the word
clock to come from a CLKDIVF on the same edge clock without a delay in between, as in the shells.

The bit order and the delay line follow the Lattice simulation library models of IDDRX2F, ODDRX2F
and DELAYF for ECP5U, which we read for this purpose (assumed, since a simulation model is not a
data sheet). In the IDDRX2F model the sample of the first edge clock rising edge of a word reaches
Q0 and the next samples Q1 to Q3; in the ODDRX2F model D0 leaves first, then D1 to D3. In the DELAYF
model more taps give more delay, a tap is 25 ps, a MOVE pulse acts as it ends, DIRECTION is stored
at that moment and governs the next pulse, LOADN low stores the up direction, and a count that has
reached the end its direction points to stays there, with CFLAG high, until the next load. Our
DELAYF model used to move on the rising edge of MOVE in the direction present at that moment and
could leave an end; the ingress receiver is unaffected by the change, because it loads before every
sweep and only moves up. ODDRX1F and IDDRX1F were not compared. The
ECP5 and ECP5-5G High-Speed I/O Interface technical note and the FPGA Libraries Reference Guide
sections on these primitives were not read, so the figures stay assumed. If the first bit turned
out to be D3, the bit order inside every lane of ``ingress_raw``, ``credit_raw`` and
``link_words`` would reverse, and the receivers and the transmitters would have to swap it back.

``make -C tb/models/ecp5`` runs two tests in Icarus and in Verilator. ``test_models`` measures
the clock_generator outputs (150, 90, 50 and 250 MHz and the 3.61 ns shift), loses and regains
the reference, loops ODDRX2F into IDDRX2F and ODDRX1F into IDDRX1F and checks that the bit
streams match at a fixed offset with the first bit first, and steps a DELAYF through its range.
``test_pin_shells`` sends known streams through every shell and checks the lane and bit order of
all three links and the one-cycle behaviour of the SRAM pins.
