# Line coverage of the RTL

`make sim` builds the top-level testbench with Verilator's line coverage (`tb/top/run.sh --ci --coverage`) and
writes one coverage file per case; `make coverage` merges them with `verilator_coverage` and
`scripts/coverage.py` counts the RTL lines hit, failing below 90%. Both run in CI. Only the files under `rtl/`
count. A file of continuous assignments and instances only has no line points in Verilator and is listed as
such; a file with procedural code and no points fails the check, as does a coverage file that cannot be read or
a line of the merged data that the script cannot parse. The full-length runs are not counted.

Functions that are evaluated only at elaboration (the CRC and SECDED mask generators of the SRAM cell builder,
the SECDED header, the page allocator and the queue manager) never run in simulation, so they are bracketed by
`verilator coverage_off` and `coverage_on`. That takes 85 lines out of the count.

| Commit | Cases | RTL lines hit | Result |
|---|---|---|---|
| adabff8 (scratch run, before the bracketing) | 15 CI cases | 2,726 of 3,040, 89.7% | below the target |
| a784c2c (scratch run) | 15 CI cases | 2,719 of 2,955, 92.0% | pass |
| 3bed85d (CI run) | 17 CI cases | 2,734 of 2,971, 92.0% | pass |

The check was seen to fail on a cut coverage file (a record without its end), on an unparsed line, and at
89.7% against the 90% minimum. The least covered files at adabff8 were the page allocator (73%), the
ingress FIFO writer (71%), the ingress deskew (79%) and the host registers (77%). Later figures are in the CI
record.

## The core with free-structure FIFOs, walker, mirror and flush

The core now keeps its free pages and free descriptors in SECDED FIFOs, walks a freed page chain into the
free-page FIFO one link at a time, mirrors the queue pool's next-entry column and can flush a queue. On the merge of that core with the group splitter's
backlog (1b4b1ca) the 20 CI cases pass and hit 3,181 of 3,469 RTL lines, 91.7%. The case queue_flush then
arrived with the updated reference model (7a9af58), and with it the 21 CI cases pass and hit 3,242 lines,
93.5%, above the 90% target.

| Commit | Cases | RTL lines hit | Result |
|---|---|---|---|
| 57caf6a (scratch run, before the splitter's backlog) | 20 CI cases | 3,079 of 3,360, 91.6% | pass |
| 1b4b1ca (scratch run) | 20 CI cases | 3,181 of 3,469, 91.7% | pass |
| 7a9af58 (scratch run, RTL of 1b4b1ca) | 21 CI cases | 3,242 of 3,469, 93.5% | pass |

Commands: `TB_JOBS=3 tb/top/run.sh --ci --coverage` (10 min 17 s on 1b4b1ca and 12 min 34 s on 7a9af58,
on 3 cores beside other jobs), then `make coverage`. The figures below are from 1b4b1ca unless they say otherwise. The least covered files are the ingress FIFO writer (70.6%), the host registers (77.9%), the
ingress deskew (81.1%), the top level (82.8%), the packet writer (83.1%) and the core registers (84.1%).

`scripts/coverage.py` now also lists the uncovered blocks: runs of missed lines with no hit line between them,
largest first (`--blocks N`, 20 by default). The 288 missed lines fall into 107 blocks, none longer than 12
lines. The largest, with the reason the CI cases do not reach each from the pins:

| File | Lines | Missed | Why it is not reached |
|---|---|---|---|
| rtl/ingress/ingress_training.v | 409-420 | 12 | Restores the taps of the last good training when the peer's training sequence stops before the training has finished. No case cuts a training sequence short. |
| rtl/host/host_registers.v | 383-391 | 9 | A host write of ECC_INJECT. No CI case writes it; only full_errors and full_lost_pages do. |
| rtl/core/packet_writer.v | 253-261 | 8 | A frame that needs its next page and finds none ready, dropped as DROP_NO_PAGE or left waiting. Needs page exhaustion, which only full_exhaust_pages reaches. |
| rtl/core/queue_manager.v | 1509-1516 | 8 | Start and end of a queue flush. No CI case writes QUEUE_FLUSH. |
| rtl/ingress/ingress_fifo_writer.v | 64-71 | 8 | A frame start that finds the ingress FIFO full. The core drains the FIFO faster than the link fills it unless the packet writer stalls on pages or SRAM room, which no short case causes. |
| rtl/ingress/ingress_training.v | 444-451 | 8 | The start of that restore (see 409-420). |
| rtl/core/packet_writer.v | 230-237 | 7 | A frame ended early in the packet writer by a bad entry, a new HEAD or a DATA entry past its length. The ingress side never writes such a sequence unless its FIFO was full (64-71), and a bad parity needs a flipped FIFO bit. |
| rtl/host/host_registers.v | 412-418 | 7 | Reads of INTERRUPT_ENABLE, ECC_INJECT, LATE_READS, BRIDGE_TIMEOUTS, BRIDGE_REJECTS and CREDIT_GOOD. No case reads these registers. The next arm, CREDIT_BAD, shows as hit although no case reads it either, so a hit line in this combinational decode does not prove a read. |
| rtl/ingress/ingress_deskew.v | 51-57 | 7 | `delimiter_by_age` is evaluated only at elaboration, for a localparam, so it can never run in simulation. It lacks the `coverage_off` bracket that the other elaboration functions have. |
| rtl/core/core_registers.v | 150-155 | 6 | The core copy of an ECC_INJECT write (see host_registers 383-391). |
| rtl/core/descriptor_count_pipeline.v | 230-235 | 6 | A count update on an unreadable (double error) or sticky count. Needs an on-chip count double error. |
| rtl/core/descriptor_count_pipeline.v | 243-248 | 6 | A quarantine, or a decrement that would go below zero. Needs an on-chip double error, or a count underflow that the design never makes. |
| rtl/core/descriptor_manager.v | 416-421 | 6 | A fill and a take of the two-entry ready buffer in one cycle. Happens only when packets commit back to back while the buffer refills, which the short cases never time. |
| rtl/core/packet_writer.v | 206-211 | 6 | A bad entry or a stray DATA or END entry while idle, again only after a full ingress FIFO or a flipped bit. |
| rtl/core/packet_writer.v | 221-226 | 6 | A frame start with no page ready (see 253-261). |
| rtl/core/packet_writer_commit.v | 120-125 | 6 | A packet that finds no free descriptor for 16 cycles, dropped as DROP_NO_DESCRIPTOR. Only full_exhaust_descriptors runs out of descriptors. |
| rtl/host/register_bridge.v | 116-122 | 6 | A register access that the core does not answer before the bridge's time-out. The core clock and the core always answer in the cases. |
| rtl/ingress/ingress_deframer.v | 173-178 | 6 | A frame end delimiter not followed by IDLE. Needs a bit error in the gap after a frame, which no case injects. |
| rtl/core/group_splitter.v | 316-320 | 5 | The count write of a packet at the issue stage that waits because the count port is taken in that cycle. No case times two count requests into one cycle. |
| rtl/core/queue_manager.v | 1545-1549 | 5 | A pool entry read by a flush walk (see 1509-1516). |
| rtl/core/queue_manager.v | 1676-1680 | 5 | A pop from the pool's free list kept in the pool memory. The list is used only when the small allocation FIFO is full of free entries while the free FIFO overflows, which needs far more pool use than a short case makes. |

Grouped by cause, the missed lines that contain `flush` (23 in the queue manager, 2 in the core registers) and
`inject` (39 across seven files) are 64 of the 288, a little over a fifth. A case that flushes a queue and one
that arms each on-chip injection would reach most of them and the lines around them. The bad-link cut and frozen-queue paths of the
queue manager (1403-1426, single lines) need an on-chip double error too. The queue manager's four `$display`
checks (1721-1728) never fire, which is what they are for, and still count as missed lines.

The flush, the ECC_INJECT register path and the on-chip error paths can all be reached from the pins, by an SPI
write of QUEUE_FLUSH or ECC_INJECT. On 7a9af58 the case queue_flush does both (a double error in a pool word and
its mirror, then three flushes). It reaches every line of the rows for queue_manager.v 1509-1516 and 1545-1549
and core_registers.v 150-155, all but two lines of host_registers.v 383-391 and the reads of INTERRUPT_ENABLE
and ECC_INJECT in host_registers.v 412-418. The missed lines that contain `flush` fall to 1 and those that
contain `inject` to 19, of 227 missed in 87 blocks. Every other row of the table is still missed, and the
largest block is still ingress_training.v 409-420. The elaboration-only function of the ingress deskew should be bracketed like the
others, an RTL change that was not made here.

The block list was seen to fail once: with a planted fault that did not close a block at a hit line, the script's
unit test (`python3 -m unittest tests.test_coverage`, now run by `make coverage` before the figure) failed two
of its five tests. The merged figure was not checked against a second tool.

## Release 1.0 (85b2fd1)

The release run's `make test` on a clean checkout of 85b2fd1: the 21 CI cases pass and hit 3,257 of 3,483 RTL
lines, 93.5%, in 87 uncovered blocks. The group splitter's twelve waiting places and the registered union of
their bitmaps add 13 lines, all hit. The largest blocks are those of the table above, with the line numbers
of the group splitter (329-333, the count write that waits at the issue stage) and of the queue manager
(1677-1681, the pop from the pool's free list) moved by the changes. Two blocks enter the largest twenty:
group_splitter.v 106-108, the injection mask of the group table, which only full_errors arms, and
host_registers.v 415-418, reads of registers no case reads (see 412-418).
