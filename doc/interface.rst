Multicast replication engine: interfaces
========================================

This document gives every port and register of the engine, fully enough to verify from. The frame, message
and cell formats of the three links are in the specification (Data formats), and the pins, banks and clocks
in the pin plan and the clock and reset plan.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 18 36

   * - Port
     - Dir
     - Width
     - I/O standard
     - Timed against
     - Function
   * - oscillator_clock
     - in
     - 1
     - LVCMOS25
     - own
     - 25 MHz board oscillator, on the lower-left PLL's GPLL input
   * - board_reset_n
     - in
     - 1
     - LVCMOS33
     - none
     - board reset, active low, asynchronous, pull-up
   * - ingress_clock
     - in
     - 1
     - LVDS
     - own
     - ingress forwarded clock, 200 MHz, edge aligned
   * - ingress_data
     - in
     - 4
     - LVDS
     - ingress_clock
     - ingress lanes, 400 Mb/s each
   * - credit_clock
     - in
     - 1
     - LVDS
     - own
     - credit forwarded clock, 100 MHz, centre aligned
   * - credit_data
     - in
     - 2
     - LVDS
     - credit_clock
     - credit lanes, 200 Mb/s each
   * - fabric_clock
     - out
     - 4
     - LVDS
     - fabric PLL of its side
     - forwarded clock of fabric link n on bit n, 250 MHz, edge aligned
   * - fabric_data
     - out
     - 16
     - LVDS
     - fabric_clock
     - lanes of fabric link n on bits [4n+3:4n], 500 Mb/s each
   * - sram_clock
     - out
     - 2
     - LVCMOS25
     - clock_sram_shifted
     - clock of SRAM device n on bit n, 150 MHz, 195 degrees after clock_sram
   * - sram_address
     - out
     - 20
     - LVCMOS25
     - sram_clock
     - word address {page, word}
   * - sram_data
     - inout
     - 72
     - LVCMOS25
     - sram_clock
     - [63:0] data, [71:64] SECDED check bits; device 0 holds [31:0] and [67:64]
   * - sram_write_n
     - out
     - 1
     - LVCMOS25
     - sram_clock
     - write enable, low for a write command
   * - sram_advance_n
     - out
     - 1
     - LVCMOS25
     - sram_clock
     - advance or load, held low: every command loads a new address
   * - sram_chip_enable_n
     - out
     - 1
     - LVCMOS25
     - sram_clock
     - chip enable, low for every read or write command
   * - sram_output_enable_n
     - out
     - 1
     - LVCMOS25
     - none
     - asynchronous output enable, held low
   * - sram_clock_enable_n
     - out
     - 1
     - LVCMOS25
     - sram_clock
     - clock enable, held low
   * - sram_byte_write_n
     - out
     - 8
     - LVCMOS25
     - sram_clock
     - byte write enables of byte lane k on bit k, held low, so every write writes all lanes
   * - spi_clock
     - in
     - 1
     - LVCMOS33
     - none
     - host SPI clock, mode 0, at most 10 MHz, sampled on clock_management
   * - spi_select_n
     - in
     - 1
     - LVCMOS33
     - spi_clock
     - host SPI chip select, active low, pull-up
   * - spi_mosi
     - in
     - 1
     - LVCMOS33
     - spi_clock
     - host SPI data in
   * - spi_miso
     - out
     - 1
     - LVCMOS33
     - spi_clock
     - host SPI data out, 8 mA
   * - host_interrupt_n
     - out
     - 1
     - LVCMOS33
     - none
     - interrupt, active low, 8 mA, from clock_management

Each LVDS pair is one port, constrained on its true pin with IO_TYPE=LVDS. ZZ and MODE of the SRAMs are tied
on the board. "Timed against" names the clock that a port's budget is referred to at the pins; ports marked
none are asynchronous. The pins are in the pin plan, and the I/O cell that holds each port's register in the
clock and reset plan (Interface budgets, I/O registers). ``make pins`` compares the name, direction and
width of every row with the ports of mcast_top as yosys reads them from the RTL
(``scripts/check_io.py ports``) and fails on any difference.

Interface timing
----------------

Every external interface has its timing budget in the clock and reset plan (Interface budgets): the SRAM
write, read and bus turns, the ingress, credit and fabric links, the oscillator and the board reset. The SPI
port's timing at the pins is given below (SPI transactions, and the SPI read budget). nextpnr does not time
paths to and from pins, so none of these budgets has been checked by a tool. Each rests on its assumed figures
and on the registers that sit in the I/O cells, and every routed run is checked for those I/O cells.

Register map
------------

The host reaches every register through the SPI port. Addresses are 16-bit word addresses and every
register is 32 bits wide. The management registers and the counters of the SRAM, fabric, ingress and
credit domains are answered in the management domain. Every other address from 0x0100 to 0x05FF is
forwarded through the register bridge to the core register block, which runs on the core clock. A read
of an address that holds no register returns 0xDEADBEEF, and a write to such an address or to a
read-only register is ignored. Bits that a table does not list read as 0 and are ignored on a write.

SPI transactions
~~~~~~~~~~~~~~~~

The port works in SPI mode 0, most significant bit first. A write is the opcode 0x02, the 16-bit
address and 32 data bits (56 clocks). A read is the opcode 0x03, the 16-bit address, 8 turnaround
clocks during which MISO is 0, and 32 data clocks (64 clocks). Chip select must stay low for the whole
transaction. A write takes effect only when all 56 bits have arrived, and a transaction cut short by chip
select writes nothing. Clocks beyond the end of a transaction are ignored, and MISO reads 0 outside the
read data. Any other opcode is ignored.

SCK, chip select and MOSI are sampled on the 50 MHz management clock through two-flop synchronizers.
The read is sent toward the register block as soon as the address is complete, and its answer must be
back by the time the last turnaround bit is seen, which is 8 SCK periods later (39 management cycles at
10 MHz, allowing one cycle of sampling uncertainty). An answer that arrives later is replaced by
0xDEADBEEF on MISO and counted in LATE_READS. The measured round trip is given under Latencies.

.. list-table:: SPI timing at the pins
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK frequency
     - at most 10 MHz
   * - SCK high time, SCK low time
     - at least 40 ns each
   * - Chip select low to first SCK rising edge
     - at least 40 ns
   * - Last SCK rising edge to chip select high
     - at least 40 ns
   * - Chip select high time between transactions
     - at least 60 ns
   * - MOSI setup to SCK rising edge, hold after it
     - 10 ns, 40 ns
   * - MISO change after SCK rising edge
     - 30 to 50 ns, plus the input and output delays

SPI read timing
~~~~~~~~~~~~~~~

The target has no SCK clock domain, so MISO can only move once a rising SCK edge has been seen
through the synchronizer. The first flop takes SCK at the next management clock edge, 0 to 20 ns
after it arrives, and the second flop 20 ns later. The edge detector's result is then registered on
the falling management clock edge, another 10 ns on, so MISO changes 30 to 50 ns after the SCK edge
reaches the first flop. An SCK edge that arrives during a sampling edge can resolve either way, which
adds at most the flop's aperture (taken as 0.5 ns) to the 50 ns.

The host samples MISO on its next rising SCK edge, one SCK period later. The budget below runs from
the host's rising edge at its own pin, at the 10 MHz limit. The host figures are the typical setup and
hold of a microcontroller SPI master (assumed; ATmega8A data sheet, SPI Timing Characteristics, table
SPI Timing Parameters, setup and hold in master mode). The ECP5 figures are assumed without a data
sheet, and the traces are taken as up to 30 cm.

.. list-table:: SPI read budget at 10 MHz
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Shortest (ns)
     - Longest (ns)
     - Source
   * - SCK trace, host to FPGA
     - 0
     - 2
     - assumed
   * - SCK input buffer and routing, less the management clock insertion
     - 0.5
     - 3
     - assumed
   * - Synchronizer and falling-edge MISO register
     - 30
     - 50.5
     - derived above
   * - MISO clock to pad (routing and LVCMOS33 output buffer)
     - 2
     - 8
     - assumed
   * - MISO trace, FPGA to host
     - 0
     - 2
     - assumed
   * - MISO change at the host after its rising SCK edge
     - 32.5
     - 65.5
     - sum
   * - Host setup time, hold time
     - 10, 10
     -
     - assumed
   * - Setup margin (100 - 65.5 - 10), hold margin (32.5 - 10)
     - 24.5, 22.5
     -
     -

The host thus keeps more than twice its own setup and hold time in reserve on either side, so a
longer trace, a slower buffer or a host that needs more can take up about 20 ns. When MISO was
registered on the rising clock edge it changed 40 to 60 ns after SCK, which gave 14.5 ns of setup
margin and 32.5 ns of hold margin. Launching MISO on the falling SCK edge, as a target clocked by SCK
would, does not help here: the falling edge is seen through the same synchronizer 30 to 50 ns late,
which at 10 MHz and an even duty cycle is at or after the next rising edge. Lowering the SCK limit
to 8 MHz would also have closed the budget, but every access would then take 25% longer, and a board
designer would rather keep the host at its usual 10 MHz in mode 0 with no special sampling setting.

The host unit test drives SCK at 10 MHz through the longest delays of the table (5 ns to the target's
pins and 10 ns back) and through the shortest (0.5 and 2 ns), steps the SCK phase by 0.5 ns across
the management clock, and checks 10 ns setup and hold at the host on every bit it samples
(runs/spi-read-timing.md).

Management registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4D435245
     - Constant.
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     - Constant.
   * - 0x0002
     - STATUS
     - RO
     - see below
     - Link, core and clock state.
   * - 0x0003
     - CONTROL
     - RW
     - 0
     - Domain reset requests. A domain is held in reset while its bit is 1.
   * - 0x0004
     - INTERRUPT_STATUS
     - W1C
     - 0
     - Pending interrupt events. Writing 1 to a bit clears it.
   * - 0x0005
     - INTERRUPT_ENABLE
     - RW
     - 0
     - Same bits as INTERRUPT_STATUS.
   * - 0x0008
     - ECC_INJECT
     - RW
     - 0
     - Error injection into the next write of one protected memory.
   * - 0x000A
     - LATE_READS
     - RO
     - 0
     - SPI reads answered 0xDEADBEEF because the answer came after the turnaround.
   * - 0x000B
     - BRIDGE_TIMEOUTS
     - RO
     - 0
     - Core accesses given up after 64 management cycles without an answer.
   * - 0x000C
     - BRIDGE_REJECTS
     - RO
     - 0
     - Core accesses answered 0xDEADBEEF because the core was in reset.

LATE_READS, BRIDGE_TIMEOUTS and BRIDGE_REJECTS are 32-bit wrapping counters cleared by the management
reset. One access can add to BRIDGE_TIMEOUTS and LATE_READS at once.

.. list-table:: STATUS (0x0002)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 0
     - Ingress receiver locked: training or a frame has confirmed the current lane delays, and no framing
       error or retrain has followed.
   * - 1
     - Credit link up.
   * - 5:2
     - Fabric links 0 to 3 up (bit 2 is link 0).
   * - 6
     - Core ready: the SRAM flush after the last core reset has been acknowledged.
   * - 7
     - Ingress word clock present.
   * - 8
     - Credit word clock present.

Bits 0 to 6 come from other domains through two-flop synchronizers and lag them by up to three
management cycles. Bits 7 and 8 come from the clock-loss monitors described below.

.. list-table:: CONTROL (0x0003)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Domain held in reset while the bit is 1
   * - 0
     - Core.
   * - 1
     - SRAM.
   * - 2
     - Ingress.
   * - 3
     - Credit.
   * - 7:4
     - Fabric links 0 to 3 (bit 4 is link 0).

A CONTROL bit is ORed with the other reset sources of its domain, so a domain also stays in reset while
its clock-loss monitor holds it. The management reset clears CONTROL and so releases every domain reset
that the host had set.

.. list-table:: INTERRUPT_STATUS (0x0004) and INTERRUPT_ENABLE (0x0005)
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Event that sets the status bit
   * - 0
     - An uncorrectable error in an on-chip memory (group table, descriptor body, reference count, page
       link, free-page FIFO, free-descriptor FIFO, queue pool or pool mirror).
   * - 1
     - Loss of the ingress word clock, or the ingress receiver leaving the locked state (STATUS bit 0
       falling on a framing error or a retrain), or a host reset of the domain (CONTROL[2]) while the
       receiver was locked.
   * - 2
     - Loss of the credit word clock, or the credit link going down, or a host reset of the domain
       (CONTROL[3]) while the link was up.
   * - 3
     - A descriptor was quarantined (the QUARANTINED count rose).
   * - 4
     - An uncorrectable SRAM error (the SRAM_UNCORRECTABLE count changed).
   * - 5
     - A queue froze (QUEUES_FROZEN rose). FROZEN_QUEUES_0 to _3 name the queues.

host_interrupt_n is low while any bit is set in both INTERRUPT_STATUS and INTERRUPT_ENABLE. It is
driven from a register, one management cycle after the status or enable change. A status bit is set
whatever its enable. Bits 0, 3 and 5 follow levels from the core that stay high for at least 8 core
cycles after each event, so a write that clears one of them within about 150 ns of the event can find it
set again.

.. list-table:: ECC_INJECT (0x0008)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 3:0
     - Memory: 0 SRAM, 1 group table, 2 descriptor body, 3 reference count, 4 page link, 5 queue pool,
       6 free-page FIFO, 7 free-descriptor FIFO, 8 pool mirror, 9 queue pool and pool mirror together.
       10 to 15 select nothing.
   * - 4
     - Double: flip bit1 as well as bit0.
   * - 11:5
     - bit0, the first codeword bit to flip. Codeword bits are numbered from the data bits up: bit n is
       data bit n, and the check bits follow the data. For the SRAM, bit n is sram_data bit n.
   * - 18:12
     - bit1, the second codeword bit to flip.
   * - 31
     - Arm. Cleared by hardware once the flip has been applied to the next write of the memory.

For the SRAM the management domain keeps ECC_INJECT and passes it to the SRAM controller by a four-phase
handshake, and bit 31 clears when the SRAM controller acknowledges. Every write of ECC_INJECT is also
forwarded to a copy in the core register block, which drives the injection inputs of memories 1 to 9.
The copy is armed only for memories 1 to 9 and disarms when the armed memory reports its write. While
the memory field holds 1 to 9, a read of ECC_INJECT returns the core copy, so bit 31 shows whether the
core injection is still pending. Memory values 10 to 15 select nothing, and their arm bit stays set.

The two FIFOs take the flip on their next push, and the pool mirror on the next pool write that sets a
next field. Memory 9 flips the same two bit numbers in the pool word and in its mirror in that one write,
which leaves the entry with no readable next field, so it is the way to freeze a queue in a test. The
mirror's codeword is 21 bits (14 next-entry bits, the shared tag and 6 check bits), so memory 9 is used
with bit numbers 0 to 20. The page-link and free-page FIFO codewords are 20 bits and the free-descriptor
FIFO's 19.

Counters of other domains
~~~~~~~~~~~~~~~~~~~~~~~~~

These 32-bit counters wrap. No reset clears them, the board reset included, and they start at zero at
configuration. They are counted in their own domains and crossed to the management domain as gray code, so a
read returns a value that the counter held no more than four management cycles earlier. INGRESS_REALIGNS and
CREDIT_REALIGNS also add the clock losses in a register of their own, which makes their bound five cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Address
     - Name
     - Domain
     - Counts
   * - 0x011E
     - CREDIT_GOOD
     - credit
     - Credit messages with good sync and CRC.
   * - 0x011F
     - CREDIT_BAD
     - credit
     - Credit messages with bad sync or CRC.
   * - 0x0200
     - SRAM_CORRECTED
     - SRAM
     - Single-bit errors corrected on SRAM reads.
   * - 0x0201
     - SRAM_UNCORRECTABLE
     - SRAM
     - Uncorrectable errors on SRAM reads.
   * - 0x0202
     - SRAM_WORDS_WRITTEN
     - SRAM
     - Words written.
   * - 0x0203
     - SRAM_WORDS_READ
     - SRAM
     - Words read.
   * - 0x0204
     - SRAM_TURNAROUNDS
     - SRAM
     - Read-to-write bus turnarounds.
   * - 0x0205
     - SRAM_CYCLES_BUSY
     - SRAM
     - Cycles with a command issued or a request waiting.
   * - 0x0300 + l
     - LINK_CELLS_SENT
     - fabric
     - Cells begun on link l (0 to 3), a cell cut by a link reset included. Cells that a link reset
       flushes from the buffer are not counted.
   * - 0x0308
     - INGRESS_REALIGNS
     - ingress
     - Framing errors of the locked ingress receiver (a word outside a frame, at the current lane delays,
       that is not IDLE, SOF0, SOF1 or a training word), and losses of the ingress word clock. A host
       reset of the domain counts no realignment.
   * - 0x0309
     - CREDIT_REALIGNS
     - credit
     - Realignments of the credit receiver. A host reset of the domain counts no realignment.
   * - 0x030A
     - INGRESS_RETRAINS
     - ingress
     - Training sequences seen by the ingress receiver, each of which starts a training, including those
       given up when the sequence stops early.

CREDIT_GOOD and CREDIT_BAD count messages only while the credit receiver is locked. After a loss or a
reset it counts none until four good messages in a row confirm an alignment, and the fourth is counted in
CREDIT_GOOD.

Core registers
~~~~~~~~~~~~~~

The core register block answers every address from 0x0100 to 0x05FF that the management domain does not
serve itself. Configuration registers, the event counters and the per-queue statistics are cleared only
by the configuration reset, which follows the board reset. A core reset alone keeps every one of them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 9 11 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0100
     - GROUP_INDEX
     - RW
     - 0
     - [11:0] group table entry addressed by GROUP_COMMAND.
   * - 0x0101
     - GROUP_BITMAP
     - RW
     - 0
     - [31:0] staging register for one group's destination bitmap.
   * - 0x0102
     - GROUP_COMMAND
     - WO
     - -
     - 1: write GROUP_BITMAP to entry GROUP_INDEX. 2: read entry GROUP_INDEX into GROUP_BITMAP. Other
       values do nothing. Reads return 0.
   * - 0x0104
     - WEIGHTS
     - RW
     - 0x124
     - [3:0] class 1, [7:4] class 2, [11:8] class 3 round-robin weights. A weight of 0 counts as 1.
   * - 0x0105
     - QUEUE_RESERVE
     - RW
     - 32
     - [14:0] pool entries reserved for every queue.
   * - 0x0106
     - QUEUE_LIMIT
     - RW
     - 4096
     - [14:0] limit on the copies each queue holds, applied above its reserve.
   * - 0x0107
     - QUEUE_FLUSH
     - RW
     - 0
     - Write: bit 31 set starts a flush of queue [6:0], ignored while a flush runs. Read: [6:0] the queue
       of the last flush started, bit 31 set while a flush runs.
   * - 0x0108
     - FREE_PAGES
     - RO
     - -
     - [14:0] free pages.
   * - 0x0109
     - FREE_DESCRIPTORS
     - RO
     - -
     - [13:0] free descriptors.
   * - 0x010A
     - QUARANTINED
     - RO
     - -
     - [13:0] quarantined descriptors.
   * - 0x010B
     - POOL_FREE
     - RO
     - -
     - [14:0] free queue-pool entries.
   * - 0x010C + n
     - FROZEN_QUEUES_n
     - RO
     - 0
     - n = 0 to 3. Bit b is set while queue 32n + b is frozen.
   * - 0x0110 to 0x012A, 0x0134 to 0x0137
     - event counters
     - RO
     - 0
     - See the next table.
   * - 0x0130 + c
     - DROP_THRESHOLD_c
     - RW
     - 0x7FFF
     - c = 0 to 3. [14:0] limit on the copies each queue of class c holds, applied above its reserve.
   * - 0x0400 + 4q + k
     - per-queue statistics
     - RO
     - 0
     - Queue q (0 to 127): k = 0 copies enqueued, 1 copies refused, 2 cells picked. k = 3 is unmapped.

A GROUP_COMMAND 1 writes the whole entry in one core cycle. A GROUP_COMMAND 2 completes only when the
group splitter has returned the entry (normally a few core cycles, since the packet lookup has priority on
the table's read port), so a read of GROUP_BITMAP that follows it returns the entry. If the splitter does
not answer within 64 core cycles the command completes anyway and GROUP_BITMAP keeps its old value. A
read-back returns the corrected bitmap, and an uncorrectable entry is returned as read. Like a lookup, every
read-back of a bad entry adds one to ECC_CORRECTED or ECC_UNCORRECTABLE, and an uncorrectable one sets
interrupt bit 0.

.. list-table:: Event counters
   :header-rows: 1
   :widths: 14 30 56

   * - Address
     - Name
     - Counts
   * - 0x0110
     - FRAMES_GOOD
     - Frames committed with a good CRC and length.
   * - 0x0111
     - DROP_CRC
     - Frames dropped for a bad CRC.
   * - 0x0112
     - DROP_LENGTH
     - Frames dropped for a length outside 40 to 9216 bytes.
   * - 0x0113
     - DROP_TRUNCATED
     - Frames cut by a FIFO overflow, by a retrain, or by a delimiter found inside a trial frame, or by a
       reset of the ingress domain (CONTROL[2] or a loss of the ingress clock) while the frame was being
       written.
   * - 0x0114
     - DROP_PARITY
     - Frames dropped for an ingress FIFO parity error.
   * - 0x0115
     - DROP_NO_PAGE
     - Frames dropped when the pages ran out.
   * - 0x0116
     - DROP_NO_DESCRIPTOR
     - Frames dropped for want of a descriptor.
   * - 0x0117
     - DROP_FANOUT_ZERO
     - Packets whose group bitmap was empty.
   * - 0x0118
     - COPIES_ENQUEUED
     - Copies accepted by a queue.
   * - 0x0119
     - COPIES_REFUSED
     - Copies refused by queue admission.
   * - 0x011A
     - COPIES_COMPLETED
     - Copies whose last cell has left the SRAM.
   * - 0x011B
     - CELLS_PICKED
     - Cells picked by the scheduler.
   * - 0x011C
     - ECC_CORRECTED
     - Single-bit errors corrected in the on-chip memories, one per word read.
   * - 0x011D
     - ECC_UNCORRECTABLE
     - Uncorrectable errors in the on-chip memories, one per word read.
   * - 0x0120
     - RESYNCS
     - Queues released at the end of a credit resynchronization. An event that comes while a queue
       resynchronizes starts it again and counts once.
   * - 0x0121
     - STALE_COMPLETIONS
     - Completions dropped for an old epoch.
   * - 0x0122
     - COUNT_UNDERFLOWS
     - Reference-count decrements and SUBTRACTs that found a count of zero, and SUBTRACTs larger than
       the count.
   * - 0x0123
     - LOST_PAGES
     - Pages written off: a free-page FIFO word found uncorrectable at its pop, or the rest of a chain
       whose free walk met an uncorrectable page link.
   * - 0x0124
     - QUEUES_FROZEN
     - Queues that froze at a pool entry whose word and mirror were both uncorrectable.
   * - 0x0125
     - COPIES_SKIPPED
     - Copies skipped at their load for an uncorrectable descriptor body, or for an uncorrectable pool
       word whose mirror was readable.
   * - 0x0126
     - COPIES_FLUSHED
     - Copies dropped by a flush, each with its reference released.
   * - 0x0127
     - COPIES_UNREACHED
     - Copies of a flushed queue that the flush could not release.
   * - 0x0128
     - LOST_POOL_ENTRIES
     - Queue-pool entries written off.
   * - 0x0129
     - COPIES_TRUNCATED
     - Copies ended at an uncorrectable page link, and head copies with cells picked ended by a reset of
       their fabric link, each with its reference released.
   * - 0x012A
     - DROP_BACKLOG
     - Packets refused whole by the group splitter because one packet was being split and twelve were
       waiting (counted in FRAMES_GOOD too, in neither COPIES_ENQUEUED nor COPIES_REFUSED).
   * - 0x0134 + c
     - THRESHOLD_DROPS_c
     - Copies of class c (0 to 3) refused while their queue, neither frozen nor being flushed, held at
       least QUEUE_RESERVE and at least DROP_THRESHOLD_c copies. COPIES_REFUSED counts them too.

Every event counter and per-queue statistic is a 32-bit wrapping count that never loses an event,
including events of one queue on consecutive cycles. ECC_CORRECTED and ECC_UNCORRECTABLE add one for
every memory that reports a word in a cycle, so they can grow by up to eight at once. Every other counter
takes at most one event per core cycle. The per-queue statistics are cleared in the 128 core cycles after
the configuration reset, and events in those cycles are not counted.

LOST_PAGES counts pages, not events. A free-page FIFO word found uncorrectable when it is popped costs
that one page. A chain free walks the packet's page links, and an uncorrectable link ends the walk, so the
pages not yet returned are written off at once (at most 18, since a packet has at most 19 pages). The
allocator keeps its own count, which the core reset clears, and the register block adds up the steps of
that count two core cycles after they happen, so LOST_PAGES is kept across a core reset like the other
counters. Written-off pages stay out of FREE_PAGES until the next core reset. A copy that meets an
uncorrectable link of its chain ends there and is counted in COPIES_TRUNCATED. The free of its packet
then meets the same link and adds the rest of that chain to LOST_PAGES. A reset of fabric link n ends each
head copy of the link's queues that has had cells picked in the same way and counts it in COPIES_TRUNCATED
(specification, Resets and loss of a clock).

The next field of every queue-pool entry is kept twice, in the pool word and in its mirror, so one bad
pool word costs only the copy it describes. That copy is skipped and counted in COPIES_SKIPPED, and its
descriptor's count never reaches zero, so the packet's descriptor and pages stay held until the next
core reset. Only an entry whose pool word and mirror are both uncorrectable freezes its queue, which is
then named in FROZEN_QUEUES_0 to _3, counted in QUEUES_FROZEN and raises interrupt bit 5. On the pool's
free list such an entry cuts the list, and the rest of it is counted in LOST_POOL_ENTRIES. A frozen queue
refuses every new copy, and its refused copies release their references like any refused copy.

A write of QUEUE_FLUSH with bit 31 set flushes one queue, frozen or not, as the specification describes.
The queue refuses new copies from that cycle, and once none of its picks, loads or enqueues is in flight
its copies are dropped from the head, each releasing its descriptor's reference as a completion would.
When the flush ends, COPIES_FLUSHED and COPIES_UNREACHED have together grown by the number of copies the
queue held, and the queue is back in service, empty. The host waits for bit 31 of QUEUE_FLUSH to read 0
before it starts the next flush. The fabric receives the head copy without its last cell if some of its
cells had already been sent.

We know of no way to cause a count underflow from the pins of a working design, because every
completion that reaches the descriptor manager belongs to a copy that holds a count, and completions of
an older epoch are dropped first. COUNT_UNDERFLOWS is therefore tested only below the top level: the
descriptor manager's unit test sends extra decrements to a freed descriptor and counts the underflow
pulses, and the unit tests of the core register block and of the host path count forced pulses into the
register.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect on the register bus
   * - Board reset
     - Clears everything listed as reset above, in both domains. The group table keeps its entries
       through every reset. After configuration every entry is an empty bitmap.
   * - Management reset alone
     - The SPI transaction in progress is dropped and the port waits for the next fall of chip select.
       CONTROL, INTERRUPT_STATUS, INTERRUPT_ENABLE, the management copy of ECC_INJECT and LATE_READS,
       BRIDGE_TIMEOUTS and BRIDGE_REJECTS are cleared, so every domain reset set through CONTROL is
       released. The clock-loss monitors restart with both clocks taken as present. The core
       configuration, counters and group table are kept.
   * - Core reset alone
     - The core register block finishes no access. Configuration, event counters, per-queue statistics
       and the core copy of ECC_INJECT are kept. A flush in progress ends, because every queue restarts
       empty, so QUEUE_FLUSH keeps its queue number and reads bit 31 clear, and FROZEN_QUEUES_0 to _3
       read 0.

Clock-loss monitors
~~~~~~~~~~~~~~~~~~~

The ingress and credit word clocks each toggle a flop every 4 of their cycles (the word clock divided
by 8), and the management domain synchronizes the toggle. When no edge of it has been seen for 50
management cycles (1 us) the clock is lost: its STATUS bit clears, its INTERRUPT_STATUS bit is set, and
its domain is held in reset. The loss is declared between 1.02 and 1.10 us after the last clock edge.
The first edge after a loss opens a window of 500 management cycles (10 us). The domain is released at
the end of a window in which 225 to 275 toggle edges were counted, which is 90 to 110 MHz within
0.4 MHz. Otherwise a new window opens at once, and 1 us without an edge inside a window waits for the
next first edge again. A clock that returns at 100 MHz is therefore released 10.04 to 10.12 us after its
first edge. The window averages the frequency over 10 us, so a clock that drifts into the range during a
window can be released at the end of that window. A present clock is watched only for absence, not for
its frequency. A word clock near three times its nominal frequency would alias into the window, which
the board cannot produce.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Latency
   * - SPI target, last address bit seen to register request
     - 2 management cycles
   * - Management register or counter, request to answer
     - 2 management cycles
   * - Core register, request to answer (bridge and core register block)
     - 11 to 14 management cycles (simulated)
   * - Core register block, bus_valid to bus_done
     - 3 core cycles (a group read-back waits for the table)
   * - Bridge time-out
     - 64 management cycles (1.28 us)
   * - SPI read, budget from request to answer at 10 MHz
     - 37 management cycles
   * - Group splitter, commit taken to enqueue of a fanout-one copy
     - 7 core cycles, idle or behind a packet being split
   * - Group splitter, commit taken to the pause of a fanout-one packet's link in the scheduler
     - 6 core cycles
   * - Fanout-one decision to the queue manager's answer (expedited, ordinary or refused), idle
     - 6 core cycles (simulated)
   * - Queue manager, enqueue handshake to descriptor body read request, idle
     - 19 core cycles
   * - Queue manager, body read done to queue ready
     - 6 core cycles
   * - Queue manager, pick accepted to read request
     - 4 core cycles
   * - Expedited copy, added wait under load in the splitter
     - at most 9 core cycles (0.10 µs)
   * - Expedited copy, added wait under load in the queue manager and scheduler
     - at most 41 core cycles (0.46 µs)

A read of a core register therefore answers with at least 23 management cycles (460 ns) to spare at
10 MHz. A write is posted: it completes within about 350 ns of its last SPI bit, well before the address
of any later read has arrived.

The splitter's and the queue manager's figures are those of their unit tests, the queue manager's with
one-cycle descriptor and link ports. The added waits of an expedited copy are derived in the specification
(Expedited first cells): the lookup of one packet, one count request and three copies in the splitter, and
one ordinary wake-up, 15 loads, the last load result and five ordinary picks at most in the queue manager.

Where requests meet
-------------------

Every place where two requests can meet on one address or resource is listed here with its outcome.


Group table write and lookup
   GROUP_COMMAND 1 writes the 32-bit bitmap and its check bits in one core cycle, so a packet lookup of
   the same entry sees either the old or the new bitmap, never a mix. When the lookup reads the entry in
   the same cycle as the write, the splitter forwards the new bitmap.

Group read-back and lookup
   They share the table's read port and the lookup goes first, so the read-back waits. The bus runs one
   access at a time, so a read-back never meets a host write. Errors found by a read-back and by a lookup
   are both counted, however close together the two read the table.

Fanout-one packet and held packets in the splitter
   A packet of one copy is enqueued ahead of the remaining copies of the packet being split and of the
   packets waiting behind it, unless one of them still has a copy for the same queue. It then waits behind
   them, so copies of one queue are always enqueued in commit order. A packet that cannot pass while one
   packet is being split and twelve wait is refused whole (Expedited first cells in the specification).

Fanout-one decision and an ordinary pick of its link
   An ordinary candidate loaded before the decision reaches the scheduler is committed and listed as usual.
   From the cycle the decision arrives, the link loads no ordinary candidate until the queue manager has
   answered that the copy is ordinary or refused, or, for an expedited copy, until its cell has started,
   and none while any of the link's expedited cells is between its pick and its start. Decisions and
   answers of one link are counted, so several can overlap. 192 core cycles after the link's last decision
   or expedited answer the counts are dropped and the pause ends. Expedited candidates are loaded as before.

Per-queue statistics
   Events of one queue on consecutive cycles, or a few cycles apart, are never lost: the update takes its
   operand from the youngest result still being written. A host read of a statistic includes every event
   presented 3 or more core cycles before the bus access and may or may not include younger ones. Values
   read from one counter never go backwards.

Event counters
   Events of different counters in one cycle are all counted, and so are ECC events of different
   memories in one cycle.

ECC_INJECT in the core
   A host write of ECC_INJECT in the same cycle as the armed memory's done keeps the new setting armed.
   Memory 9 flips the pool word and its mirror in the same write, and the copy disarms in that cycle.

QUEUE_FLUSH write while a flush runs
   A write with bit 31 set is ignored from the cycle that starts a flush until the cycle after the queue
   manager reports the queue back in service, including a write in the flush's last cycle. An ignored
   write changes neither the flush in progress nor the queue number read back. A write cut by a core
   reset starts no flush.

QUEUE_FLUSH and FROZEN_QUEUES
   The queue manager clears the busy bit and the queue's frozen bit in the same core cycle, and the
   register block samples both at the same point of an access. A host that reads QUEUE_FLUSH idle and
   then reads FROZEN_QUEUES therefore never finds the flushed queue still frozen.

ECC_INJECT for the SRAM
   A write of ECC_INJECT while an SRAM injection is in flight lets that injection finish with its old bits,
   and the new one is then sent if it is armed for the SRAM. An injection pending when the SRAM domain
   resets, or written while it is held in reset, is acknowledged unused by the SRAM domain, and its arm
   bit clears, so no write after the reset takes it. One that reaches the SRAM domain in the last few SRAM
   cycles before the release may instead be applied to the first write after it.

Register access across a core reset
   An access whose request reaches the core side while the core is in reset is answered 0xDEADBEEF at
   once and counted in BRIDGE_REJECTS. A write cut by the start of a core reset may or may not have taken
   effect. No access is executed twice or made up by a reset, and an access arriving in the first core
   cycle after the reset is executed normally.

Register access across a management reset
   An access already handed to the bridge is executed at most once, and its answer is dropped. The next
   access after the reset waits until that one is finished and is then executed normally.

Core that does not answer
   After 64 management cycles the bridge answers 0xDEADBEEF and counts a time-out. An access already
   sent to the core can still be executed when the core wakes up, but one that was still waiting behind it
   is never executed. Later accesses wait for the old one to finish or time out themselves.

Write-one-to-clear and a new event
   An event in the same cycle as a write that clears its INTERRUPT_STATUS bit leaves the bit set.

Two count requests for one descriptor
   The arbiter takes one request per core cycle, alternating between the splitter's requests and the
   completion decrements when both wait, with internal quarantine requests first. Requests for one
   descriptor apply in arbitration order at any gap, and each sees every earlier result, through the
   write-stage result and a three-entry history of written results. Requests for different descriptors in
   one bank are independent.

Count request for a quarantined or unused descriptor
   INIT writes the new count whatever the old word holds, so it clears a quarantine and ignores any
   error in the old word. A quarantined descriptor never returns to the free list, so INIT reaches one
   only after a core reset, which restarts the free list with every descriptor. Every other request
   leaves a quarantined descriptor quarantined and raises no event. A decrement or a nonzero SUBTRACT of
   a count of zero changes nothing and is counted as an underflow. A SUBTRACT larger than a nonzero count
   quarantines the descriptor and is counted as an underflow too, so that COUNT_UNDERFLOWS tells a count
   that went wrong from a memory error. A quarantine request for a count of zero changes nothing and
   raises no event. The descriptor manager sends one only when a copy's load finds the body
   uncorrectable, and that copy still holds a count. A body error found while freeing is quarantined by
   the descriptor manager itself.

Descriptor body write and read
   A body read taken in the same cycle as the packet writer's body write, or later, returns the new body;
   an earlier read returns the old one. The queue manager's reads and the free engine's reads alternate
   when both wait. A body write and a free-list push in one cycle: the write goes first and the push waits
   a cycle.

Page free and allocation
   The two free ports take turns into the chain-free request queue, one request a cycle, and both wait
   while it is full. The walker pushes a page only after its link read has returned, so a page is never
   handed out while its link is being read. The queue manager's link reads and the walker's take turns on
   the read port. The packet writer is the only writer of the link RAM and is never held. A link read taken
   in the same cycle as a link write of that page, or later, returns the new link. page_take or
   descriptor_write while nothing is available is ignored.

Chain link and free of the same chain
   The packet writer raises a free only after every link write of the chain has been accepted. Its two
   free requests (a dropped frame, a packet without a descriptor) share one port, the commit side first.

Packet commit and SRAM writes
   A packet is committed only once the SRAM's executed-write count has passed the packet's last write, so
   a cell read can never meet an unwritten word of its packet.

Completions across a core reset
   A completion that carries an epoch older than the one taken at the last SRAM flush is dropped and
   counted in STALE_COMPLETIONS, so a read issued before a core reset never frees a reused descriptor.

Ingress FIFO full
   An END waits in a holding slot. A DATA entry that finds the FIFO full ends its frame, and an END with
   truncated follows as soon as there is room. A HEAD arriving while an END still waits drops its whole
   frame, unwritten and uncounted. A retrain, or a delimiter found inside a trial frame, ends the frame with
   END truncated, which takes the holding slot like any other END. If the frame was already ended by a full
   FIFO, or its HEAD was dropped, that END is not written, so a frame is ended and counted once.

Credit FIFO full
   One message is held in the receiver's output register and later ones are lost. A lost message only
   delays a grant, because grant and received are cumulative.

Enqueue and the last pick of one queue
   In either cycle order no copy is lost and none is sent twice. The pool entry and the enqueue count are
   written on the same edge, and the dequeue side follows a next pointer only when the counts show a
   copy. The enqueue side reads the dequeue count three cycles after writing its own and wakes the
   dequeue side if the queue was empty. Two enqueues for one queue back to back are taken one cycle
   apart with the same result as in series.

Drop threshold write and an admission
   The register block executes a write before the bridge answers its SPI transaction, and the queue
   manager applies it within four core cycles. A copy whose admission is decided in those four cycles may
   be judged by the old value or the new one, and every later copy by the new one. One copy's admission,
   shared tag and count are decided from one set of values. A copy decided in the cycle in which its queue
   freezes may be counted in THRESHOLD_DROPS_c or not. The write never removes a queued copy.

Pick against a queue load or wake-up
   A pick is taken only while pick_ready is high. pick_ready is low while a load result or wake-up waits,
   unless the head copy of some queue is expedited and can be picked (its queue offered, queue_credit_ok
   high, its link up). Then picks go first and the side operations take the cycles without a pick.
   Either order gives the same result for one queue, because a queue is ready for a pick only once its load is
   written, and a wake-up that meets a loaded queue changes nothing. The wake-up of an expedited copy is taken
   before every waiting ordinary wake-up. On the pool's write port an enqueue goes before a free-list push,
   and on its read port a load goes before a free-list pop. A flush's pool reads wait in line with the loads.

Queue flush and a pick of the queue
   A pick the queue manager takes before the flush cycle, in it or later runs to its cell, if the scheduler
   committed it while the queue was still ready. From the flush cycle queue_ready[q] is low, so no new pick
   of q is committed and no credit is spent on one. The scheduler counts a committed pick as in flight
   until its cell starts to serialize, so the walk waits 8 core cycles (the scheduler counts a pick in
   flight at most 4 cycles after it sampled queue_ready) and then until queue_clear[q] is high and no pick
   of q is presented or in the queue manager. A pick of q taken during the walk breaks this contract and
   is reported by a simulation check.

Queue flush and an enqueue to the queue
   The admission stage decides. A copy admitted before the flush cycle is written to the queue before the
   walk starts, and the walk releases it with the others. A copy whose admission comes in the flush cycle
   or later is refused until the queue is back in service, and the splitter's SUBTRACT returns its
   reference like that of any refused copy. Admission comes at least four cycles after the enqueue
   handshake, so a copy handed over in the flush cycle or up to four cycles before it is always refused.

Queue flush and a credit message or a hold
   A credit message for q in the flush cycle, or during the flush, is applied by the scheduler as usual;
   the flush reads and writes no credit state. queue_clear[q] is low while a cell of q is between its pick
   and the start of its serialization, which includes the drain of a resynchronization hold, and the walk
   waits until it is high. A cell flushed by a link reset counts as started, so a flush of a queue whose
   link is held in reset ends once the reads of its picks in flight are done. A hold that starts in the
   flush cycle stops the scheduler's picks of q and changes nothing for the flush.

Queue flush and a copy cut at a bad link
   A copy whose next page has a bad link but which has not yet reached that page is released by the flush
   and not cut. A cut already waiting for q is done before the walk starts, so the copy is released once.
   This holds for the cut that a reset of q's link asks for as well.

Link reset and a pick of its queues
   A pick of a queue of link n that the queue manager takes after the link went down runs to its cell, if
   the scheduler committed it before. queue_ready is low for the link's queues from two core cycles after
   link_up[n] falls at the queue manager until each queue's cut is done, in any order over the queues, so
   a queue is not picked again before its cut. A head copy whose last cell was picked before the cut has left
   the queue, and the cut leaves the next copy whole.

Two flush commands
   flush_valid while flush_busy is high is ignored, also in the cycle the flush ends. The next command is
   taken from the first cycle with flush_busy low.

Queue flush and a core reset
   A core reset ends a flush with everything else in the queue manager, and flush_busy is low after it.
   A flush taken while the per-queue words are being cleared after the reset waits for the clear and then
   finds its queue empty.

Credit message and pick in one cycle
   The message is applied first and the pick a cycle later, both in order. A hold and a release of one
   queue in one cycle: the hold wins. A release message for a queue that has just been held again is
   ignored, and its counts are rewritten at the next resynchronization. A candidate chosen in the cycle
   a hold starts still leaves and counts as in flight.

Expedited and ordinary cells of one queue
   An ordinary cell of a queue is not picked while an expedited cell of that queue is between its pick
   and the start of its serialization. An expedited first cell may be picked while ordinary cells of its
   queue are between their pick and start. Its barrier names them, and the link sends them before it, so it
   never leaves ahead of the previous copy's last cell. It may be picked behind an expedited cell of its
   queue, which leaves first because a link sends its expedited cells in pick order.

Two expedited heads of one link
   The head loaded first is picked first when both can be picked, and while it cannot, the others are picked
   in round-robin order. A head picked in round-robin order leaves its entry in the link's arrival FIFO. If
   its queue is loaded again before that entry reaches the front, the entry stands for the new head, which
   can then be picked ahead of heads loaded before it.

Two SRAM requests for one address
   Two writes run in acceptance order, so the later one wins. A read can be served ahead of a write still
   queued; the packet writer's commit rule keeps every read of a packet behind all of its writes.

Expedited and ordinary SRAM reads
   An expedited cell is read at the next batch boundary, after the cell being read or after the write batch
   in progress (at most nine writes). Each kind stays in its own order. A full link buffer holds back the
   ordinary requests behind the waiting one, and a link whose four expedite slots are taken holds back the
   expedited requests behind the waiting one.

Requests across a flush
   Requests present at or during a flush, up to the rise of its acknowledge, are dropped without a read or a
   completion, and so are requests of another epoch. Completions inside the controller are dropped during a
   flush and while the completion FIFO's reader is in reset. A flush request seen while the acknowledge is
   still high waits until the request falls and rises again.

Cell buffer slots
   A slot is rewritten only after the fabric side has released it. A commit and a release in the same cycle
   both take effect. When an expedited and an ordinary cell are both ready at word 25 of a slot, the
   expedited one goes first, unless its barrier names an ordinary cell that has not started. That cell then
   goes first, out of ring order if need be, or the ring's next ordinary cell if the barrier cell is not yet
   committed. A cell committed after word 25 waits a slot. A link reset cuts the cell on
   the wire, and every cell committed before or during the reset is flushed and counted as started.
