# Four-state run after reset

The requirements ask for a short run under a four-state simulator that shows no unknown control output after
reset. `make four-state` runs the case `four_state` under Icarus (`tb/top/run.sh --icarus four_state`):
power-up, two groups programmed over SPI, six frames of every class and fanouts one and four, a drain and a
few counter reads, 271 us of simulated time. The testbench watches every output group of `mcast_top` (fabric
clocks and data, SRAM clocks, address, control and byte writes, the interrupt, and MISO while chip select is
low) from 20 us on, and an unknown value on any of them is a `tb_error`. The run is part of `make test` and runs
beside the other checks.

## The first run failed

The first runs, on commit a784c2c under Icarus with the case `first_cycle` and with a stimulus that only
waits 40 us after power-up, reported

```
tb_error unknown sram_address at 20000 ns
tb_error unknown sram_address 16001 times in all, the last at 40000 ns
```

The SRAM controller drives the address pins from its cell address register whenever no command is issued, and
that register had no reset, so the address pins stayed unknown until the first cell was read. Under Verilator
the register starts at zero and nothing showed. The register now resets with the SRAM domain. The chip enable
was high (deselected) throughout, so the board saw no access, but the output was still unknown.

## Result

| Commit | Command | Simulated | Wall time | Result |
|---|---|---|---|---|
| 9785654 | `tb/top/run.sh --icarus four_state` | 271 us | 285 s | pass, no unknown output, 18 copies checked against the reference model |
| 8009c83 and later | `make four-state` in CI | 271 us | about 7 min under load | see the CI record |

Icarus runs the testbench at about 0.8 simulated us per second, so a longer case does not fit into CI. Only
the outputs are watched; internal state may stay unknown where no output depends on it.

## The queue flush and the four-state run

On the merge of the core with the free-structure FIFOs, the queue flush and the group splitter's backlog
(1b4b1ca), `make four-state` fails. No output is unknown after reset, but no copy ever leaves the chip:

```
tb_top: copies per link 0 0 0 0, cells 0 0 0 0, partial copies 0
tb_top: sram words written 252 read 0, spi transactions 19, 0 tb_error, 0 cell_error
four_state.stim: FAIL, 0 copies (0 optional present, 0 optional absent, 0 damaged), 9 reads, 0 latencies, 24 errors
  line 3: COPIES_COMPLETED = 00000000 (masked 00000000), expected 18
  line 8: POOL_FREE = 00003f6e (masked 00003f6e), expected 16256
```

The six frames are written to the SRAM and their 18 copies are queued (18 pool entries taken), but none is
picked. The queue manager's `flush_target` has no reset and is loaded only when a flush starts, and the hold
mask `flush_hold` shifts `flush_active` left by it. With `flush_target` unknown, Icarus makes every bit of the
shift unknown although `flush_active` is 0, so `queue_ready` is unknown for every queue and the scheduler never
picks. Verilator starts the register at zero, so the same case passes there and on the netlist. On the chip the
register powers up at some value and the shift of a zero is zero, so this is a four-state artefact, not a
silicon fault, but it hides everything behind the queues from the four-state run.

The cause was checked on a scratch copy of the same tree with `flush_target` cleared at reset, where the case
passes under Icarus (18 copies, 9 reads, 388 s). The queue manager now clears `flush_target` at reset
(195e50a). On 7a9af58, before that, the run did not even build, because Icarus rejects an `automatic`
declaration that the new injection monitor of the testbench had (`sorry: Overriding the default variable
lifetime is not yet supported`), and the same commit fixed that too. On e50d1ac, with both fixes, the run passes
with no unknown output.

| Commit | Command | Simulated | Wall time | Result |
|---|---|---|---|---|
| 1b4b1ca | `make four-state` | 263 us | 5 min 46 s | fail, no unknown output, 0 of 18 copies delivered |
| 1b4b1ca with `flush_target` reset (scratch) | `tb/top/run.sh --icarus four_state` | 272 us | 6 min 33 s | pass, no unknown output, 18 copies |
| 7a9af58 | `make four-state` | | under 1 s | fail, the testbench does not build under Icarus |
| e50d1ac | `make four-state` | 272 us | 6 min 2 s | pass, no unknown output, 18 copies checked against the reference model |
| d84a29c (release attempt) | `make four-state` in `make test` | 263 us | 100 s | fail, 4 of 18 copies delivered, free counts short at the end |
| bb6c744 (working tree) | `tb/top/run.sh --icarus four_state` | 272 us | 148 s | pass, 18 copies |
| 85b2fd1 (release run) | `make four-state` in `make test` | 272 us | 188 s | pass, 18 copies |

The run was not repeated on the RTL before the splitter's backlog. The flush arrived before it, so that RTL
should fail the same way. As before, only the outputs are watched, so an unknown register that reaches no
output, or reaches one only through a path the case does not use, is not found.

On d84a29c the cell buffer's started counters had just been changed to add a registered pulse with an adder.
They have no reset, so under Icarus an unknown pulse before the first reset would keep them unknown; the
fix in bb6c744 counts under an `if` again, as the counters did before, and the run passes. The mechanism was
reasoned from the change and confirmed by the fix, not traced in a waveform.
