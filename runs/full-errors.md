# Full-length run: errors under load

Commit 822f4c1 (RTL of 9d15294), clean clone, `make full FULL=full_errors FULL_JOBS=1`. Simulated
9,019 us in 691 s of simulation (19 min 12 s for the whole command, with the optimized build, beside
eight other simulations). Scenario `tests/cases/full_errors.json`. The same log was checked again with the
model of 810c465, which corrects one frozen-queue bound (below); both checks pass.

## What it drives

The traffic of full_rate (1.6 Gb/s back to back, every class, fanouts 1 to 32 at a mean of three) for
6.5 ms, with twelve background writes of ECC_INJECT, 300 us apart:
- SRAM (memory 0): single errors in data bit 3 and check bit 66, double errors in data bits 0 and 1 and in
  data bit 5 with check bit 70, into whatever word is written next.
- Descriptor body, reference count, page link and queue pool (memories 2 to 5): a single and a double
  error each. Every queue is held at a window of zero for 30 us before the write and 20 us after it, so
  that no copy leaves and nothing is freed while the flip waits: the next write of the memory is then a
  new packet's body, its INIT, a link of its chain, or the pool entry of one of its copies, and not a
  free-list write. The page-link injections are followed after 10 us by a 1,500-byte frame, so that a
  chain link is written while the queues are held.

11,350 frames, 11,830 pages: the whole run stays within the page allocator's first pass over the buffer,
where the reference model knows every page number. The testbench logs each write that took a flip
(`inject` lines); the model takes the victim from that line and predicts what the specification's table
of memories makes of it (refmodel/README.md, Injections under load). The checker then compares every copy
at the fabric links and every register read with that prediction, as in the other full-length runs.

## Victims and outcome

| injection | write that took it | what the checker required |
|---|---|---|
| SRAM single, data bit 3 | a word of a 113-byte frame, fanout 1 | payload unchanged, SRAM_CORRECTED +1 |
| SRAM single, check bit 66 | a word of a 64-byte frame, fanout 3 | payload unchanged, SRAM_CORRECTED +3 |
| SRAM double, data bits 0 and 1 | a word of a 64-byte frame, fanout 2 | both copies with the two bits flipped and data_error set, SRAM_UNCORRECTABLE +2 |
| SRAM double, data bit 5 and check bit 70 | a word of a 112-byte frame, fanout 2 | the same, one data bit flipped |
| body single | the body of a 9,216-byte frame, fanout 3 | traffic unchanged, ECC_CORRECTED +4 (three loads and the free) |
| body double | the body of a 56-byte frame, fanout 1 | the copy skipped (absent at the fabric), ECC_UNCORRECTABLE +1, QUARANTINED +1, its page and descriptor never freed |
| count single | the INIT of a 256-byte frame, fanout 1 | traffic unchanged, ECC_CORRECTED +1 |
| count double | the INIT of a 61-byte frame, fanout 2 | both copies delivered, ECC_UNCORRECTABLE +1, QUARANTINED +1, page and descriptor never freed |
| link single | the first link of a 1,500-byte frame, fanout 3 | traffic unchanged, ECC_CORRECTED +3 |
| pool single | the entry of a fanout-one copy | traffic unchanged, ECC_CORRECTED +1 |
| link double | the first link of the inserted 1,500-byte frame, fanout 3 | each copy sends the 9 cells of its first page and stops (three `partial` lines), queues 6, 10 and 14 frozen, later copies there refused, ECC_UNCORRECTABLE +3 |
| pool double | the entry of a fanout-one copy in queue 22 | that copy and any behind it never sent, queue 22 frozen, ECC_UNCORRECTABLE +1 |

Result: PASS, 33,542 copies compared (3 of them cut, as predicted), 30 reads, 0 errors. At the end,
after the drain (model of 810c465):

| read over SPI | value | model |
|---|---|---|
| FRAMES_GOOD, DROP_CRC, DROP_LENGTH, DROP_TRUNCATED, DROP_FANOUT_ZERO | 11,350, 0, 0, 0, 0 | the same |
| COPIES_ENQUEUED | 33,550 | 33,547 to 33,551 |
| COPIES_REFUSED | 316 | 315 to 319 |
| COPIES_COMPLETED | 33,539 | 33,539 |
| CELLS_PICKED | 78,440 | 78,440 |
| SRAM_WORDS_WRITTEN, SRAM_WORDS_READ | 145,403, 442,676 | the same |
| ECC_CORRECTED | 9 | 9 |
| ECC_UNCORRECTABLE | 6 | 6 |
| SRAM_CORRECTED | 4 | 4 |
| SRAM_UNCORRECTABLE | 4 | 4 |
| QUARANTINED | 2 | 2 |
| INTERRUPT_STATUS | 0x19 | 0x19 |
| LOST_PAGES, COUNT_UNDERFLOWS | 0, 0 | 0, 0 |
| DROP_NO_PAGE, DROP_NO_DESCRIPTOR, DROP_PARITY | 0, 0, 0 | 0, 0, 0 |
| LINK_CELLS_SENT0 to 3 | 19,765, 20,412, 18,743, 19,520 | the same |
| FREE_PAGES | 16,374 | 16,373 to 16,377 |
| FREE_DESCRIPTORS | 8,184 | 8,183 to 8,187 |
| POOL_FREE | 16,246 | 16,245 to 16,249 |

Where the model gives a range, a copy for a frozen queue arrived around the freeze and may have been
stuck behind the bad entry or refused; four such copies give the width of four. The free counts show the
packets held for good: the two quarantined ones (one page each), the cut 1,500-byte packet (three pages),
and the one-page packets of the copies stuck behind the victims: the next frame of the three queues
frozen by the link, the victim of queue 22, and three of the four open copies, which the counts show to
have been stuck rather than refused (10 pages, 8 descriptors, 10 pool entries). Interrupt bits 0, 3
and 4 are set (on-chip uncorrectable, quarantine, SRAM uncorrectable). Nothing was dropped at the
ingress.

## Seen to fail

- A planted fault in the queue manager (a bad body loaded as a good one, so the skipped copy is sent),
  run on the same scenario from commit 822f4c1's files: FAIL with 46 errors. The copy is sent with the
  length and first page of the corrupted body (an unexpected copy of 4,152 bytes in queue 2), the SRAM
  models report 394 reads of words never written, and COPIES_COMPLETED, CELLS_PICKED, SRAM_WORDS_READ and
  LINK_CELLS_SENT0 differ from the model.
- The log of the passing run, altered: the SRAM double moved to the next word (the two flipped bits
  then show in the wrong bytes of a 64-byte copy: 4 errors), a count injection's written value changed
  (no prediction: the write is not the packet's INIT), an inject line removed (no prediction: the next
  injection of that memory finds no frame), ECC_CORRECTED read as 8 (1 error). Each fails.

## Not checked

- The victim is what the testbench's log says took the flip; the run checks what an injection does,
  not that ECC_INJECT picks the next write. The unit tests of the page allocator, descriptor manager,
  queue manager, group splitter, count pipeline and SRAM controller arm injections in their own
  memories; how closely each checks which write takes the flip was not read for this record.
- Free-list writes: a double error in a pushed descriptor, a spliced chain or a freed pool entry was not
  run. By the RTL, a pop that meets it writes off the rest of that free list (counted in QUARANTINED for
  descriptors, in LOST_PAGES for pages, which `full_lost_pages` shows at idle).
- The group table (memory 1) under load, and injections after the allocator's first pass.
- A double link error after a packet's first page (the model raises on it).
- The held windows make each on-chip injection's 50 us different from full_rate's traffic.
- No register names a frozen queue; the run shows it by the refusals of its queue.

## Earlier attempts and fixes

- The model of 822f4c1 took the earliest freeze of a queue with a held copy ahead of its victim from the
  queue's current window, so a copy for queue 14 that came while every queue was held for the pool
  injection, long after queue 14 froze, was predicted stuck instead of refused. The counts still fell in
  the predicted ranges, because three of the four open copies were stuck. Commit 810c465 keeps the first
  return of credit after the injection instead, with a unit test, and the ranges moved by one.
- The first version of the scenario (singles and doubles in SRAM, body and count, singles in link and
  pool; 10,080 frames, 8,248 us simulated in 577 s), run from the uncommitted first version of this
  work on 68433b8, passed its check at once; the frozen-queue predictions were written after it, and the
  scenario then got the two double errors that freeze queues, which passed on their first run too.
- Before this run the model knew page numbers only until the first free, and accepted ECC_INJECT only in
  the page-link case of `full_lost_pages`, so no errors under load could be predicted.
