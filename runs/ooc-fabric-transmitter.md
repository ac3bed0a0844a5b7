# Out-of-context timing: fabric_transmitter and cell_buffer

Each link has one `cell_buffer` (SRAM side in clock_sram, fabric side in the fabric word clock) and
one `fabric_transmitter` (fabric word clock). Both were timed alone with full-size parameters.
The transmitter was run at 167 MHz, a third above 125 MHz. `flow/ooc.sh` gives one target to every
clock, so the cell buffer was run at 200 MHz (its SRAM side's target) and again at 167 MHz, and the
figure of each clock is read against its own target.

    flow/ooc.sh fabric_transmitter 167 <out> <seed> rtl/fabric/fabric_transmitter.v
    flow/ooc.sh cell_buffer 200 <out> <seed> rtl/fabric/cell_buffer.v
    flow/ooc.sh cell_buffer 167 <out> <seed> rtl/fabric/cell_buffer.v

## Figures

| seed | transmitter, fabric clock | cell buffer, fabric clock (target 167) | cell buffer, SRAM clock (target 200) |
|---|---|---|---|
| 1 | 295.25 MHz | 195.16 MHz | 384.62 MHz |
| 2 | 295.51 MHz | 197.24 MHz | 350.88 MHz |
| 3 | 277.24 MHz | 196.97 MHz | 382.85 MHz |

The cell buffer figures were the same at `--freq 200` and `--freq 167`. At 200 the script reports
the fabric clock as missed (195.16 MHz against 200), which is not its target.

| unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| fabric_transmitter | 69 | 23 | 0 | 135 | 0 |
| cell_buffer | 121 | 8 | 17 | 481 | 2 |

    Info: Max frequency for clock  'read_clock': 195.16 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'write_clock': 384.62 MHz (PASS at 167.00 MHz)
    Info: Max delay posedge read_clock  -> posedge write_clock: 0.94 ns
    Info: Max delay posedge write_clock -> posedge read_clock : 0.96 ns

The fabric-side critical path of the cell buffer is the payload block RAM's clock-to-output
(4.26 ns, the output register of DP16KD is not used by yosys) into the `payload_hold` register,
which is why that register exists and the read latency is three cycles. The cross-domain paths are
the gray-coded commit and release pointers into their first synchronizer flop.

No change was needed after the first run.

## Cell buffer with the registered started pulse

The cell buffer's started counters now count a registered pulse, and count under an `if` so that an
unknown before the first reset leaves them unchanged (48749e5). The release run of 85b2fd1 (`make ooc`
from a clean checkout, runs/release-1.0.md) routed it at `--freq 167`:

| seed | transmitter, fabric clock | cell buffer, fabric clock (target 167) | cell buffer, SRAM clock (target 200) |
|---|---|---|---|
| 1 | 295.25 MHz | 197.01 MHz | 347.34 MHz |
| 2 | 295.51 MHz | 189.57 MHz | 407.00 MHz |
| 3 | 277.24 MHz | 195.85 MHz | 392.16 MHz |

## Not covered

The payload block RAM and the header LUT RAM are written in clock_sram and read in the fabric clock
only after the commit pointer has crossed, so their write-to-read paths are not timed and are not
meant to be. The I/O shell (ODDRX2F) and the cross-die route from the SRAM controller are not in
these runs. Per-clock targets would need a constraint file, which `flow/ooc.sh` does not take.
