# Top-level testbench

`tb_top` drives `mcast_top` at its pins through models of the board around the FPGA and runs one
stimulus file from `tests/cases`, where the stimulus and log formats are described. The reference
model's checker then compares the log with its prediction.

```
tb/top/run.sh smoke resets          # Verilator, build into build/tb_top/, run, check
tb/top/run.sh --ci                  # every case in tests/cases except full_*
tb/top/run.sh --icarus smoke        # four-state run under Icarus
tb/top/run.sh path/to/other.stim    # a stimulus file outside tests/cases
```

`run.sh` builds once (Verilator skips an unchanged build), keeps each case's log and console output as
`build/tb_top/<case>.log` and `<case>.out`, prints the simulated time and wall time of each case and
ends with `N passed, N failed`. It exits non-zero if any case fails to build, to finish or to check.
`TB_ARGS` passes extra plusargs and `TB_TIMEOUT` limits each run (1800 s by default).
`TB_FAST=1` builds an optimized variant into `build/tb_top_fast/` (`-O3 --x-assign fast --x-initial
fast`, C++ at `-O2`) for the full-length runs, and `TB_CHECK_ARGS` passes options to the checker.
Side by side on saturated 1,500-byte traffic at fanout three, on a busy machine, it reached 2,192 us
of simulated time in 150 s where the CI build reached 1,797 us, about a fifth faster. Verilator threads
(`--threads 2`) made it slower.

## Models

| file | model |
|---|---|
| `tb/models/ingress_source.sv` | packet processor: 4 lanes at 400 Mb/s with a 200 MHz DDR clock, edge aligned. Training sequence for 40 us at start and after every clock return, IDLE between frames, static lane skew, ppm offset, clock stop |
| `tb/models/credit_source.sv` | fabric side of the credit link: 2 lanes at 200 Mb/s with a 100 MHz DDR clock, centre aligned. Messages back to back for queues 0 to 127, grant = received + window, pause, corrupt, clock stop, ppm offset |
| `tb/models/fabric_receiver.sv` | one per fabric link: samples in the centre of each bit, aligns on the training slots, checks every cell (CRC, header, sequence, grant) and reassembles copies per queue |
| `tb/models/zbt_sram.v` | one 1Mx36 pipelined ZBT SRAM with bit flips, protocol checks and input timing checks; the testbench has two |
| `tb/models/spi_host.sv` | SPI host, mode 0, 10 MHz |
| `tb/top/tb_pkg.sv` | log, CRCs and the state shared between the models |
| `tb/top/board_delay.sv` | transport delay of the board between the FPGA and the SRAMs |

The credit source counts a cell as received 1 us after its last bit, as the credit link format
specifies, and the receivers check each cell against the largest grant that the credit source had
finished sending when the cell's first bit arrived. A cell's place in its queue's count is taken from
its sequence number, so a lost cell does not hide a later cell that exceeds its grant.

The latency of `expect_latency` and `probe` runs from the end of the last bit of the packet's last byte to
the start of the first bit of the first cell of the measured copy. The last byte is the last payload
byte, never the pad byte. For an even length it is the high byte of the last payload word, on lanes 2 and
3, and for an odd length the low byte, on lanes 0 and 1. It ends with the later of its two lanes. The
two CRC words follow it, so the frame ends 20 ns later on the same lane, and later still where another
lane lags (24.8 ns for an odd length at the default skews). Each `latency` line gives that interval too.

Every measured frame is timed, and up to 128 measurements can be outstanding at once, so a run of
back-to-back measured frames needs no pause. A measurement is numbered in stimulus order and names the
queue of its copy. A cell with the first flag set closes the oldest outstanding measurement of its queue
whose frame has ended and whose first 56 payload bytes (fewer for a shorter packet) the cell carries, so
the first cells of copies ahead of it in that queue pass by. The `latency` line gives the measurement's
number, the queue and the cell's sequence number, and the checker compares that sequence number with
the cells that the copies ahead leave it. A measurement whose frame has ended and whose first cell has
not come by `end` is written as an `open` line with the time so far, and is a `tb_error`, as are a
129th outstanding measurement and a measurement without its frame.

A copy that ends without its last cell is written as a `partial` line when the next first cell of its
queue arrives, when its link starts training again, and at `end`. The far end learns that a copy was cut
only from the next first cell of its queue, so the receiver keeps the copy that was open at a restart. If
the queue's first cell after the restart has no first flag, the receiver writes a `resumed` line and goes
on with that copy, and the copy's next line holds all of its cells. A link that restarts begins its
training at a new slot phase, so its first training slot arrives shifted; the receiver takes a slot in
which every lane carries the same bits with at most two transitions as such a restart, not as a bad
slot, and realigns on the training that follows.

## Options

| plusarg | default | meaning |
|---|---|---|
| `+stim=FILE` | none | stimulus file |
| `+log=FILE` | tb_top.log | output log |
| `+ingress_skew0=` .. `+ingress_skew3=` | 0, 0.8, 3.3, 5.6 ns | static delay of each ingress lane against its clock |
| `+credit_skew0=`, `+credit_skew1=` | 0.2, -0.3 ns | credit lane offset from the centre-aligned position |
| `+board_reset_ns=` | 1000 | board reset held from time 0 |
| `+check_from_ns=` | 20000 | start of the unknown-output and SRAM protocol checks |
| `+timeout_ns=` | off | stop with a `tb_error` at this time |
| `+sram_out_ns=`, `+sram_clock_out_ns=`, `+sram_in_ns=`, `+sram_overlap_ns=` | 3.37, 3.09, 1.45, 3.62 | board delays, see below |
| `+sram_turnaround_check=` | 1 | 0 only counts SRAM output turn-ons into an FPGA drive instead of failing them, see below |
| `+log_sram_reads=` | 0 | 1 logs every SRAM word read as an `sram_read` line, at the SRAM's clock edge that loads or advances the address |

## Board and assumed figures

The ECP5 primitive models have no delay, so the testbench puts the I/O cell and trace delays of the
SRAM interface timing budget (Clock and reset plan, SRAM clock phase) between the FPGA pins and the
SRAM models: 3.37 ns for address, control and write data, 3.09 ns for the SRAM clocks and 1.45 ns for
read data on their way back. Each can be changed with `+sram_out_ns=`, `+sram_clock_out_ns=` and
`+sram_in_ns=`. Read data reach the FPGA pins as a weak drive, so an FPGA output overrides them. Because
the FPGA's own drive shows at the pins without its output delay, a read-to-write turnaround counts as
a fight on the bus only when the FPGA drives for more than 3.62 ns (`+sram_overlap_ns=`) of the SRAM's
valid data window.

The SRAM model uses the figures of that budget, those of the 166 MHz grade of a 36 Mbit pipelined part
at 2.5 V, all assumed: clock to output 3.5 ns, output hold 1.5 ns, clock to low-Z 1.5 ns, clock to high-Z
3.0 ns, input setup 1.5 ns and hold 0.5 ns. Read data are launched after the first edge following the
address (READ_LATENCY 1), as pipelined ZBT parts do. The model counts every time it turns its outputs on
while the FPGA still drives the data pins, and the summary prints the count. With
each such turn is also a `tb_error` unless `+sram_turnaround_check=0` is given. The SRAM controller leaves
one idle cycle at every turn from writes to reads, because without it the two drivers would overlap by up
to 1.83 ns at the pins (Clock and reset plan, SRAM clock phase). A burst continues in linear order (MODE tied low on the board,
assumed). Word bits 0 to 35 are in the device on `sram_clock[0]` and bits 36 to 71 in the device on
`sram_clock[1]`, and byte write k of a device covers its data bits 9k to 9k+8.

The SPI host runs its clock at 10 MHz, lowers the select 100 ns before the first rising edge, raises it
100 ns after the last falling edge and keeps it high for 200 ns between transactions (host figures,
assumed). The credit lanes sit within 0.5 ns of the centre-aligned position, the peer's figure from the
credit link format. The ingress lane skews span a fraction of a bit to a little over two bits, inside the
three words the receiver must deskew.

## Limits

Verilator is a two-state simulator, so the checks for unknown values (outputs after `+check_from_ns`,
SRAM control and write data, MISO) only bite under Icarus, and a fight on the SRAM data bus shows in
Verilator only where the two drivers disagree. The fabric receiver expects the four lanes of a link to
arrive aligned, as they leave one ODDRX2F edge clock; it does not deskew them. The latency match uses the
first 56 payload bytes within the copy's queue, which the generated payloads make unique, and where the
copies ahead are certain the checker's sequence number check would catch a cell of another copy of that
queue. The latency's start takes every lane at its static skew and does not follow an `ingress_slip`. The
grant check accepts a grant as soon as its message has ended, without the engine's receive and crossing
time, so it is a little lenient.
