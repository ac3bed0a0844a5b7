# Six defects of release 1.0 at the pins, their cases and their mends

Release 1.0 (RTL of 175558c) was judged at the pins of mcast_top against the requirements and the
specification, and six defects were found. Each now has a check of its own that fails on that RTL, and each
was mended in the RTL. The top-level cases were written from the documents, apart from the mends, and run
first on the release RTL with the testbench and reference model of their own commits.

| Defect | Check | On 175558c | After the mend |
|---|---|---|---|
| A copy whose cells were flushed from the link buffer by a fabric link reset went on after the restart from its next cell, with no first flag | top-level case link_reset_cut (91619a9), and credit_resync once the fabric receiver and checker see a copy joined across a restart (6b4610e) | link_reset_cut: 39 errors, 30 cells without a first cell on queues 6, 22 and 38 after the link 1 reset and 9 copies joined across the restart, for example `queue 8: copy resumed after a link restart of frame 8 has wrong content (1530 bytes, expected 1642, first difference at byte 1344)`; credit_resync: `queue 26: copy resumed after a link restart of frame 43 has wrong content (1276 bytes, expected 1500, first difference at byte 952)` | pass (ba33367, f074dd1) |
| A fanout-one packet into an empty queue whose previous copy's last cell still waited for the wire was not expedited | top-level case latency_after_last_pick (c6559f2) | 36 of 40 probes bounded (every word of the copies ahead read by the probe's last payload byte), 7 above 2,000 ns: 2,374 to 2,608 ns | pass, the 36 bounded probes 1,042 to 1,296 ns (d53e391) |
| A flush did not end while its queue's link was held in reset | top-level case flush_link_down (91619a9) | `spi_poll 0107 still 80000035 after 20250 ns, expected 00000035 under ffffffff by 10000 ns`, and the free counts read short while the link was still in reset | pass (f074dd1) |
| Kept state (FIFO and cell buffer pointers, gray copies, handshake levels, counts that cross) was stepped through logic from an asynchronously asserted reset | `scripts/check_resets.py` on the synthesized netlist (fb8ae62, runs/reset-check.md) | 92 problems in 128 kept registers stepped by a reset | pass on 7774351; on 22e9b6c it failed once more, on the SRAM injection acknowledge that the injection mend made follow its request in reset, and 67ec8cd takes that reset through two flip-flops |
| An SRAM injection pending at an SRAM reset stayed armed and flipped the first write after it | top-level case sram_reset_injection (c6559f2) | ECC_INJECT read 0x80000660 after the reset where 0x00000660 was expected, SRAM_CORRECTED rose by 2 where 0 was expected, and one flipped write was explained by no injection | pass (aa205b0) |
| A group read-back of an entry with an error was counted in neither ECC counter | top-level case group_readback_errors (c6559f2), group splitter unit test (0c1b631) | ECC_CORRECTED 0 where 3 was expected, ECC_UNCORRECTABLE 0 where 3 was expected, interrupt bit 0 clear | pass (0c1b631) |

The cases join CI (`tb/top/run.sh --ci`). `make test` on 22e9b6c ran all 26 short cases at the pins and
passed them, with line coverage of 3,307 of 3,514 lines (94.1%), and stopped only on the reset check above.

## Unit tests

The scheduler and queue manager testbenches were changed with the mends. The scheduler's link reset test
checks that the queues of a link in reset show no cell in flight and resynchronize while the link is down,
and that none is picked before the link is back; on 175558c three queues stayed in flight and 32 did not
resynchronize. A pick already on its way when the scheduler sees the link go down failed that test once on
seed 2 after the two mends were merged, and the test now waits 8 cycles before it holds the picks (5d30491).
The queue manager's test cuts head copies with cells picked at a link reset and fails with the cut left out,
with the cut not waiting for queue_clear, and with the cut queue still offered. The expedite tests check that
an expedited first cell is picked only after its queue's cell has started and within 16 cycles after it; on
175558c they fail on copies not marked and on out-of-order cells. The FIFO reset tests now drive their resets
through reset_sync, and a FIFO with one extra flip-flop on the writer's reset fails 2,122 of 3,584 trials.

## Planted faults

Five rows were drawn in units that the mends changed (M027 to M031). A trial of the five on 67ec8cd caught
four. M029, which starts the credit receiver's word phase at 15 after a reset, was missed: the unit test never
released a reset while good messages kept coming. The test now releases the reset at each of 24 offsets
from a message end on both slips (3ba0304), and the fault fails it at four of them.

## What was not run here

The cases show each defect at the pins where the ports can show it. A reset asserted inside a clock cycle
cannot be shown in a zero-delay simulation, so the fourth defect rests on the netlist check alone. A
read-back and a lookup cannot decode in the same cycle, because they share the group table's read port; the
splitter's unit test offers a read-back 3 cycles before to 6 cycles after a lookup of another bad entry and
counts both.
