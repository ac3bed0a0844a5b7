# Runs of fanout-one packets on one link

A run of back-to-back fanout-one packets into the empty queues of one link missed the 2 µs first-cell budget
from about its fifth packet. The link had one expedite slot, and the scheduler picked the link's next expedited
cell only after it had seen the one before start. That cell then reached the slot about 0.5 µs later, so the
link sent one expedited cell every two slots while 40-byte frames ended every 0.28 µs.

We changed the plan first (6410869) and broke it before the RTL (design review, rows X1 to X7). The RTL
(328240a, a8fa121, 32eb59a) keeps three expedited cells per link between pick and start, in pick order through
four expedite slots, picks a link's expedited heads oldest first from a FIFO of their loads, lets an expedited
first cell follow an expedited cell of its own queue, and has the transmitter send ordinary cells first while
one of them belongs to a queue that holds an expedited copy. The case fanout_one_run, the testbench that times
overlapping measurements (8f67cf8, 00410eb) and the unit tests (576b957 to 5f6c7d0) were written from the
documents beside the RTL.

The same one-at-a-time pattern sat in two more places on the expedite path, and both were changed with the
scheduler: the SRAM controller let a link have one expedited cell issued and not released, and the cell
buffer had one expedite slot with a toggle for its commit and release. Both now count four slots per link.
The other stages already take runs: the queue manager's expedited wake-up queue holds 16 and loads in order,
and the splitter keeps two passing copies in flight.

## Checks before and after

| Check | RTL of 9c372cf (case at a32af13) | After the change |
|---|---|---|
| fanout_one_run, 311 run packets and 16 judged probes behind a fanout-two copy | FAIL, 198 of 327 judged lines above 2,000 ns, worst 10,178 ns (link 1, the 23rd packet of its first run of 32); probes 1,431 to 7,035 ns, 11 of 16 above | PASS on c868f56 (release run): 327 judged lines 1,032 to 1,474 ns, none above; 16 of 17 probes judged, 1,081 to 1,415 ns |
| First cells of a run leaving out of order | 150 of 328 overtaken by a later packet of the same run | none of 328 (try-merge of 00410eb into a8fa121, from the order of the latency lines) |
| Scheduler unit test from the documents | - | passes but for one listed miss (below); the load-order miss it found on a8fa121 is mended in 32eb59a |
| Transmitter and cell buffer, SRAM controller unit tests | - | 18 of 18, 30 of 30; 22 faults planted in scratch copies were each caught |

## Size

Each unit synthesized alone (`synth_ecp5 -nowidelut`, `stat`), a carry cell counted as two LUT4 slots:

| Unit | LUT4 slots at 86d65fb | at c868f56 | FF at 86d65fb | at c868f56 |
|---|---|---|---|---|
| scheduler | 7,794 | 10,399 | 2,261 | 2,857 |
| cell_buffer | 137 | 156 | 485 | 504 |
| fabric_transmitter | 115 | 116 | 135 | 137 |
| sram_controller | 1,662 | 1,700 | 2,222 | 2,248 |

The scheduler grows by a third, mostly for the per-queue expedite marks and their clear terms, the three
decoded expedited entries per link and the lookups of the ordinary-first request. The whole design packs
into 41,868 LUT4 cells against 40,623 at release 1.2.

## Out-of-context timing of the scheduler

| Scheduler at 120 MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 9c372cf (release 1.2) | 132.38 | 133.44 | 135.23 |
| 328240a | 110.63 (missed) | 107.30 (missed) | 106.39 (missed) |
| head register, not committed | 115.57 (missed) | 113.82 (missed) | 125.20 |
| a8fa121 | 123.32 | 123.89 | 121.57 |
| c868f56 (release run) | 117.77 (missed) | 126.47 | 117.77 (missed) |

The first RTL read the FIFO's front entry, looked up its queue and popped it in one cycle, and the pointer fed
the read again. The front entry now sits in a register. The next worst path ran from the registered
eligibility through the 32-way round robin and the new choice of the oldest head into the chosen index, so
the oldest head now joins at the candidate load, a cycle later. The worst path of a8fa121 is the round robin
alone, which has less margin than before because the eligibility flags now also feed the oldest-head lookup.
32eb59a added the previous cycle's expedited list to the in-flight term, and in the release run the scheduler
meets 120 MHz on one seed of three, its worst paths the same round robin and the FIFO's write data behind the
arrival encoder. The whole design meets every clock on four seeds (runs/release-1.3.md).

## A later rewrite of the scheduler, in form only

After the release run the scheduler's expedite marks were rewritten to clear by the candidate's own index, as
its pick mask and in-flight flags are, in place of a compare against every queue, and the ordinary
eligibility now reads the per-queue copy of the link's expedited list. `scripts/equiv_rtl.sh c868f56
scheduler rtl/core/scheduler.v rtl/core/scheduler_round_robin.v` proves the two the same logic (12,339
equivalence cells, none unproven). With the enqueue marks no longer cleared by a present head, the same
script reports 128 cells unproven and fails, and against 86d65fb, whose ports differ, it fails too. `make
test` passes on the rewritten tree (11 min 32 s).

## Not checked

The case does not drive a run that comes back to a queue whose previous cell is an expedited cell of the same
run (review row X4); the unit test from the documents and the copy-lifecycle model cover it. The case's probes
are judged where the SRAM reads show their queue empty, but the checker does not assert that the previous cell
was still waiting for the wire at the probe's last byte. A previous ordinary cell behind a run with more than
one cell of the run or any ordinary cell ahead of it is derived to miss (specification, Runs of fanout-one
packets), and no case drives that.
