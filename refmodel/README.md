# Reference model

The reference model reads the same stimulus file as the top-level testbench and predicts what the four
fabric links must carry and what the host must read back. For every queue it gives the ordered list of
copies that must leave (frame, length, payload as read and the `data_error` flag), and for every
`spi_read_log` it gives the value of the register, or the range of values that the engine may show. The
checker then compares the testbench log with that prediction. Everything runs on Python 3.11 with the
standard library only.

| file | contents |
|---|---|
| `formats.py` | CRC-32, CRC-16 and CRC-8, ingress frames, credit messages, fabric cells, lane mapping, page and cell layout |
| `stimulus.py` | syntax of the stimulus file and of the testbench log |
| `model.py` | the reference model |
| `scenario.py` | turns `tests/cases/<name>.json` into `tests/cases/<name>.stim`, or into `DIR/<name>.stim` with `--out DIR` |
| `check.py` | compares a testbench log with the prediction for its stimulus |
| `tests/` | unit tests |

The formats of the stimulus, the log and the scenario files are described in `tests/cases/README.md`.

## Use

```
python3 -m refmodel.scenario tests/cases/*.json            # regenerate every .stim
python3 -m refmodel.scenario --check tests/cases/*.json    # fail if a committed .stim is stale
python3 refmodel/check.py tests/cases/smoke.stim smoke.log # check one run
python3 refmodel/check.py --from-log build/full/full_rate.stim full_rate.log   # a run without drains
python3 refmodel/check.py --example tests/cases/smoke.stim smoke.log   # write a log that passes
python3 -m unittest discover -s refmodel/tests -v
```

`check.py` prints one summary line per run and the first 40 differences, and exits with 1 on any
difference, on a log it cannot read or parse, and on a stimulus it cannot predict. A log fails on any
`cell_error` or `tb_error` line, a missing or misplaced `done` line, any line it does not understand
(blank lines included) and an empty log.

Every `expect_latency` and `probe` of the stimulus is a measurement, numbered from 0 in stimulus order,
and must have exactly one `latency` line with its number. The line must name the queue of the measured
copy, and where every copy ahead of it in that queue is required and undamaged, the cell's sequence number
must be their cells modulo 4,096, so the line times the first cell of the measured copy itself. A line
that is judged against a bound (every `expect_latency`, and a `probe` as below) fails above the bound,
and fails if it is `open`: a measurement whose first cell never came gives only a lower bound. It also
fails when its frame ends less than 20 ns or more than 70 ns after the byte that it is timed from,
because such a line is not timed from the packet's last byte. The frame's two CRC words follow that byte,
and the four lanes of a working link end their bits within 20 bit times (50 ns) of each other. The
full-length summary applies the same rule. The checker prints how many lines were judged, how many of
them are above their bound and their range.

## How copies are compared

Copies are compared queue by queue. Within a queue the copies must arrive in the predicted order, with
the exact payload and error flag; across queues any interleaving is accepted. Each predicted copy is
either required or optional. An optional copy may be missing, and where the prediction says a copy may
have been cut, it may also arrive as a `partial` line or as a `packet` whose payload is its first cell
followed by some of its other cells in order. A copy that only a fabric link reset may have cut ends at
the reset, so its `partial` line must hold its first cells and nothing after them, and a `packet` must
be whole. A `resumed` line takes back the queue's `partial` line written at the link's restart, and the
queue's next line is then judged as the whole copy. A copy that is not predicted at all is an error, and
the checker names it as duplicated, out of order, in the wrong queue or with wrong content where it can.

A frame that may have been dropped as a whole, or that may have met either of two group bitmaps, has two
outcomes. The copies that arrive must match exactly one of them, and within one reset or group write the
frames must take the first outcome before the second (dropped before delivered, old bitmap before new).

## How registers are compared

Every read is predicted as a value under a mask, or as a range. For a counter the model also predicts
how far it must have moved since the previous read of the same counter, so a counter whose absolute value
is unknown (for example the realign counters, which link bring-up may already have moved) is still
checked across every later phase. Counters are 32 bits and wrap, and differences are taken modulo 2^32.

| registers | prediction |
|---|---|
| FRAMES_GOOD, DROP_*, COPIES_ENQUEUED, COPIES_REFUSED, per-queue enqueued and refused | exact, from the frames |
| COPIES_COMPLETED, CELLS_PICKED, SRAM_WORDS_READ, LINK_CELLS_SENT, per-queue cells picked | exact once the copies are known to have left (after a `drain` with credit), otherwise a range |
| SRAM_WORDS_WRITTEN | exact, a range for a frame cut by a clock loss |
| SRAM_CORRECTED, SRAM_UNCORRECTABLE | reads of flipped words, counted once per copy read |
| ECC_CORRECTED, ECC_UNCORRECTABLE | 0, except the reads of words that an injection flipped (see Injections under load) |
| FREE_PAGES, FREE_DESCRIPTORS, POOL_FREE, QUARANTINED | from the packets and copies still held, a range while copies may be leaving; quarantined descriptors and copies in frozen queues are held for good |
| STATUS, INTERRUPT_STATUS | the bits the model knows, under a mask |
| INGRESS_REALIGNS, CREDIT_REALIGNS, CREDIT_BAD | unknown at start, then by difference: 0 in clean phases, 1 to 3 realigns per loss, 0 or 1 per ingress slip (exactly 1 for a slip that is not a multiple of four bits, far from any other) and per frame with a length error |
| INGRESS_RETRAINS | unknown at start, then by difference: 1 per `ingress_train`, 0 to 3 per ingress reset or clock loss, 0 otherwise |
| STALE_COMPLETIONS | 0 until the first core or SRAM reset, unknown after it |
| LOST_PAGES, COUNT_UNDERFLOWS | 0, except the pages that a modelled injection writes off (see Injections under load) |
| QUEUES_FROZEN, COPIES_SKIPPED, COPIES_TRUNCATED, COPIES_FLUSHED, COPIES_UNREACHED, LOST_POOL_ENTRIES | 0, except the consequences of a modelled injection or flush, and a range for copies that a fabric link reset may cut |
| FROZEN_QUEUES_0 to _3 | the bit of a frozen queue once its freeze is certain, unknown before that and until its flush has ended |
| QUEUE_FLUSH | the queue last written, bit 31 clear from 10 us after the write that started the flush, unknown before |
| CREDIT_GOOD, RESYNCS, SRAM_TURNAROUNDS, SRAM_CYCLES_BUSY | not predicted |
| THRESHOLD_DROPS_0 to _3 | exact from the frames, a range where the occupancy or the threshold at a refusal is open |
| configuration registers | the value last written (DROP_THRESHOLD_0 to _3 in bits 14 to 0, 32,767 after reset) |
| ECC_INJECT | bits 31 and 18 to 0 as written; bit 31 clear from 1 us after the write that took the flip (the log's `inject` line or the settle of a flipped group write) or after the start of an SRAM reset that dropped a pending SRAM injection, unknown before that, and set for good for memory values 10 to 15 |

An `spi_poll` must match the value that the model predicts at its limit, which must be exact under its
mask there. A counter's prediction is taken by difference from the previous read, so counters are not
polled.

## Timing the model does not know

The model does not simulate the engine cycle by cycle. It keeps a lower bound of the simulation time
(a frame takes exactly its words at 100 MHz, an SPI transaction at least its bits at 10 MHz, a drain at
least 5 us), and the bounds below stand for the engine. Where an outcome could fall on either side of
one of them, the model either makes every possible outcome acceptable, or raises `ScenarioError` so that
the scenario must be changed. The generator stops on that error, so no committed case depends on it.

| bound | value | used for |
|---|---|---|
| credit loss declared | 3 us after the messages stop | copies enqueued later cannot start |
| window reaches the engine | 17 us | a drain empties a queue only this long after its window opened |
| window of zero takes hold | 20 us | copies enqueued later cannot start |
| credit link recovery | 40 us | clock check, alignment, refresh and resync |
| fabric link recovery | 40 us | 64 training slots and resync |
| core recovery | 40 us | SRAM flush and resync |
| frames dropped after a core reset | up to 10 us after the release | such frames have a dropped outcome |
| ingress recovery | 60 us after the clock returns | earlier frames have a dropped outcome |
| slip recovery | frames whose delimiter ends less than 92.3 us after the last slip, and frames ending less than 1 us before it | they have a dropped outcome |
| last SRAM write of a frame | 3 us after its last word | earliest `sram_flip` into it |
| drain window | at least 128 cells | smaller windows can stall a queue longer than the 5 us a drain waits |
| background write landed | 20 us after it starts (an SPI write takes about 6 us, and one still in progress before it may delay it) | a frame that starts later sees a background group write |
| ECC_INJECT disarmed | 1 us after the logged write that took the flip | bit 31 of a later read is clear |
| flipped free-structure word counted | 1 us after the log's `inject_pop` line | its counts and write-offs are certain in a later read |
| queue flush ended | 10 us after the QUEUE_FLUSH write | the flushed queue's counts, FROZEN_QUEUES bit and QUEUE_FLUSH bit 31 are certain |
| splitter time per packet that cannot pass | 1.1 core cycles per copy plus 12, frames taking their decision up to 0.3 us apart; an estimate, not a bound, since a fanout-31 packet took 2.7 a copy and 47 after a large fanout in full_rate | a frame may be refused by the splitter's backlog (see below) |

Outcomes that are accepted as a set:
- Copies that may have cells on the wire when a core or SRAM reset hits are optional and may be cut.
  Copies that cannot have started (their queue had a window of zero, or the credit link was down) are
  dropped for certain and must not appear.
- Copies that may be on the wire when a fabric link resets are optional and may be cut: such a copy
  arrives whole, as a `partial` line with its first cells in order, or not at all, and it counts as
  completed or truncated with at least one cell picked. `cell_error` lines on that link are accepted
  from the mark before the reset to the first mark after a drain has let those copies leave, except a
  cell without a first cell, because a cut copy ends before its queue sends another cell.
- Frames soon after a core reset, frames before the ingress link has recovered, and frames in the
  recovery window of an ingress slip are delivered whole or dropped whole. A frame lost to a slip may be
  counted in DROP_CRC, DROP_LENGTH or DROP_TRUNCATED, or in none (it was swallowed by a false frame), and
  with a false length it may write up to 1,152 SRAM words.
- After an ingress slip or a frame with a length error, STATUS bit 0 is unknown until a good frame ends
  outside the slip's recovery window, and interrupt bit 1 may be set.
- Frames sent while a background group write lands see the old or the new bitmap.
- A frame that cannot pass the splitter's held packets (more than one copy, or one copy for a queue that
  an earlier packet of its class also goes to) may be refused whole when the model's splitter, starting
  each such packet at its frame's end and taking the time above on it, would still hold 13 of them
  0.3 us before the frame's end. With a log, such a frame that shows a copy was not refused, and one that
  shows none leaves nothing queued: it was refused whole, or every queue refused its copy, and a queue
  that must have admitted rules out the second. Without a log, or where both remain, the frame keeps both
  outcomes and its refused copies and enqueues are counted as a range. A frame that already has another
  uncertainty raises `ScenarioError` instead.
- Counters affected by any of these are given as ranges.

Stimuli that raise `ScenarioError`: an admission to a queue that depends on how many of its copies have
left, page or descriptor exhaustion that depends on timing, a flip into a page whose owner is not known
or into a packet that may have been read, a frame with a length error whose payload holds a frame
delimiter (two IDLE words, SOF0, SOF1), an ingress slip while the link is down, of 0 or more than 8 bits,
or that takes a lane more than 8 bits from where it started, a frame while the ingress clock is stopped or
after an ingress reset before `ingress_train`, a change of QUEUE_RESERVE or QUEUE_LIMIT with any queue not empty, a DROP_THRESHOLD write
that may meet an admission whose outcome it changes,
`expect_latency` before anything but a good fanout-one frame into an empty queue with credit, an
`expect_latency` or `probe` that names another queue than its frame's copy or has no frame, a `probe`
behind copies of its queue that break the rules of Probes behind copies of their queue, an
ECC_INJECT written in the foreground other than a group table injection, an injection under load
whose logged write the model does not model, a QUEUE_FLUSH write while the last flush may still run or
of a queue whose copies may be on the wire while its link is up or carry an injected error, and a copy
for a queue within the time its flush may run.

## Drop thresholds

Above its reserve a copy is admitted only below QUEUE_LIMIT and below its class's DROP_THRESHOLD, and a
refused copy whose queue held at least the reserve and at least the threshold adds to THRESHOLD_DROPS of its
class as well as to COPIES_REFUSED and the queue's refused statistic. A frozen queue's refusals never count
there. Unlike QUEUE_RESERVE and QUEUE_LIMIT, a threshold may be written with copies queued, and the write
removes none of them. A frame that ends less than 1 us after the write (the 350 ns of a posted write and
four core cycles, with room) is judged by both values, and where they differ its admission depends on
timing. A frame that ended less than 20 us before the write may still be decided after it (twelve waiting
packets of fanout 32 ahead of it), so the model looks back at how its copies were judged and raises
`ScenarioError` if the new value would change an outcome or a drop count. Both bounds are the model's,
from the interfaces document's posted-write figure and the splitter's backlog, not from a measurement. A
threshold write during a core reset, or in the background, is not modelled.

## Injections under load

An ECC_INJECT written with `spi_write_background` flips the next write of its memory while traffic goes
on, and which write that is depends on timing the model does not know. The testbench therefore logs
every write that took a flip (an `inject` line, see the log format), and the checker hands those lines to
the model, which pairs each injection with the next line of its memory and applies it to the first later
frame that took the written page. The line names a page by its take, the number of the packet writer's
page takes since the last core reset that handed it out, which the model counts frame by frame without
knowing page numbers (see Page allocation). The model then predicts the consequence that the
specification's table of memories gives.

The group table (memory 1) needs no log line: its only writer is the host's GROUP_COMMAND 1, so the model
flags the entry that the next one writes, in the foreground or the background. During a background group
write a frame of that group may see the old entry or the new one, and a lookup in the cycle of the write
is forwarded the new bitmap unflipped, so such a frame may count the error or not; a background write
with a double error must keep the group's bitmap, so that the two outcomes stay two. A host read-back
(GROUP_COMMAND 2) reads the entry as a lookup does and is counted the same way. It returns the corrected
bitmap, or with a double error the entry as read, and then raises interrupt bit 0.

An SRAM injection still pending when an SRAM reset starts is dropped, as the interfaces document gives
(Where requests meet), so no write after the reset may take it. A logged `inject` line of memory 0 for it
is then explained by no injection and fails the check, and ECC_INJECT reads disarmed from 1 us after the
write of CONTROL that started the reset.

| memory | single error | double error |
|---|---|---|
| 0 SRAM | corrected on every copy read, counted in SRAM_CORRECTED once per copy | the word reaches the fabric as stored, `data_error` set, SRAM_UNCORRECTABLE once per copy, interrupt bit 4 |
| 1 group table (the host's next GROUP_COMMAND 1) | ECC_CORRECTED once per lookup or read-back of the entry until it is written again | every frame of the group dropped as fanout zero (DROP_FANOUT_ZERO) and ECC_UNCORRECTABLE once per lookup or read-back until the entry is written again, interrupt bit 0 |
| 2 descriptor body (the packet's body) | ECC_CORRECTED once per copy load and once at the free | every copy skipped at its load, ECC_UNCORRECTABLE and COPIES_SKIPPED once per copy, QUARANTINED +1, descriptor and pages never freed, interrupt bits 0 and 3 |
| 3 reference count (the packet's INIT) | ECC_CORRECTED +1 at the first decrement | the first decrement quarantines: ECC_UNCORRECTABLE +1, QUARANTINED +1, copies delivered, descriptor and pages never freed, interrupt bits 0 and 3 |
| 4 page link (a link of the packet's chain) | ECC_CORRECTED once per copy and once at the free walk | every copy sends the cells of the pages up to the bad link, 9 per page, and ends there (a `partial` line), COPIES_TRUNCATED once per copy; the queues go on; the free walk adds the pages behind the link to LOST_PAGES and keeps them out of FREE_PAGES; ECC_UNCORRECTABLE once per copy and once at the walk, interrupt bit 0 |
| 5 queue pool word (the entry of one copy) | ECC_CORRECTED +1 at the copy's load | the mirror keeps the list: the copy is skipped at its load, COPIES_SKIPPED +1, its packet's descriptor and pages held until a core reset; ECC_UNCORRECTABLE +1, interrupt bit 0 |
| 8 pool mirror (the same write) | ECC_CORRECTED +1 at the copy's load | ECC_UNCORRECTABLE +1, nothing lost |
| 9 pool word and mirror (the same write) | ECC_CORRECTED +2 at the copy's load | the queue freezes in front of the copy: QUEUES_FROZEN +1, its FROZEN_QUEUES bit, interrupt bits 0 and 5; ECC_UNCORRECTABLE +2 |

A write into a free structure has no victim frame and counts when the word is read back, which the
testbench logs as an `inject_pop` line; with no such line the word was never read and counts nothing.

| memory (write) | single error | double error |
|---|---|---|
| 5, 8 (a push onto the pool's free list) | ECC_CORRECTED +1 at its pop | ECC_UNCORRECTABLE +1, nothing lost |
| 9 (a push onto the pool's free list) | ECC_CORRECTED +2 at its pop | ECC_UNCORRECTABLE +2; the list is cut there, and the entries below it, which the `inject` line gives, are added to LOST_POOL_ENTRIES and kept out of POOL_FREE |
| 6 free-page FIFO (a freed page pushed) | ECC_CORRECTED +1 at its pop | that page lost: LOST_PAGES +1, FREE_PAGES one lower, ECC_UNCORRECTABLE +1, interrupt bit 0 |
| 7 free-descriptor FIFO (a freed descriptor pushed) | ECC_CORRECTED +1 at its pop | that descriptor lost: QUARANTINED +1, FREE_DESCRIPTORS one lower, ECC_UNCORRECTABLE +1, interrupt bits 0 and 3 |

A frozen queue sends nothing more and refuses every later copy, and the copies stuck in it hold their
packets' pages and descriptors until a core reset. A later copy for it is certainly stuck if its frame
ends, with the 5 us margin of Runs without drains, before the freeze can have happened (the victim's
enqueue, or, with a held copy ahead of it, the return of the queue's credit), certainly refused if its
frame ends after the freeze must have happened (the victim's enqueue plus the margin, or the packet line
of the last copy ahead of it plus the margin), and in between either, which widens COPIES_ENQUEUED,
COPIES_REFUSED, the queue's counters and the free counts by one each.

A QUEUE_FLUSH write drops the queue's copies from the head. The model takes it where the outcome is
certain: every copy of the queue is held without credit, so each is dropped whole and released
(COPIES_FLUSHED), or the queue's link has been held in reset since before the write, so each copy that
may have started either left before the reset or is dropped by the flush, perhaps cut (COPIES_FLUSHED
grows by up to their number), or the queue is frozen and a drain has let the copies ahead of its victim
go, so the walk reads the bad entry again (ECC_UNCORRECTABLE +2) and every copy from the victim on is
unreached (COPIES_UNREACHED and LOST_POOL_ENTRIES, their packets held until a core reset). The queue's
frozen bit clears and it takes copies again once the flush has ended.

A victim copy enqueued into an empty queue is loaded at once, with or without credit, so the counts of its
load (a body, a first page's link or a pool entry read) are certain from its frame on. A victim that waits
behind a copy held without credit is loaded only once that queue opens, and a reference count is read only
at the first decrement, so until a queue of the packet opens these add nothing. Any other count that the
victim's copies add, a body's count at the free among them, is certain only once a drain has emptied every
queue but for the victims of frozen queues, and a read before that gives a range from zero. The model raises
`ScenarioError` when the log shows a write it does not model: a push onto a free list of the descriptor
body, a count write other than the INIT of a packet without refused copies, an injection into a packet
whose queues are not all held (memory 3), a link write that is not a link of its frame's chain, a victim
frame that is not a good frame with copies, or page takes not counted. `full_errors` holds every queue without credit for 30 us before
each on-chip injection but its last three singles and 20 us after it, so that no copy leaves and nothing
is freed while the flip waits for its write. The checker fails a log with an `inject` line that no
injection of the stimulus explains or an `inject_pop` line that no free-structure injection explains, and
the model fails an injection without its line. A core reset clears frozen queues, the quarantined count
and every write-off, and leaves open any count that a victim's load would have made; the model raises
`ScenarioError` on a core reset while a flipped free-structure word may still be unread.

## Runs without drains

The bounds above cannot say when a copy has left its queue, so every copy stays queued in the model until
the next `drain`. A full-length run never drains until its end: the model would soon find admissions and
free pages that depend on timing, and it would scan tens of thousands of queued copies for every frame.
`check.py --from-log` therefore reads the log first and takes the time of each copy's `packet` line, found
by its queue and its first 64 payload bytes, as the moment by which the copy has certainly left its queue
and released its pool entry, descriptor reference and, with the last copy, its pages. A frame that ends
later than that line sees the copy gone.

A copy is still certainly queued when its line comes more than 5 us (plus 0.01% of the elapsed time, for
the model's frame times) after the frame end. That margin covers the pick of the last cell until its line
(at most four cells of link room and its own serialization, about 1.5 us) and the commit and split after
the frame's last word (about 0.5 us). A frame that waits in the splitter behind packets it cannot pass is
enqueued later, so its margin grows by three times its wait in the model's splitter (the time in the table
below is an estimate, and a packet took up to 2.8 times it in full_rate); with twelve waiting places that
wait reaches about 7 us behind packets of fanout 32. Admission is then decided as before from the certain
and the possible occupancy. Where the two disagree, the rule of the specification allows either outcome, and the model takes
the one that the log shows, a copy present being admitted and a copy absent refused. Everything else stays
exact: a copy that the rule must admit and that never arrives is missing, one that it must refuse and that
arrives is unexpected, and COPIES_ENQUEUED, COPIES_REFUSED and the per-queue counters are predicted from the
outcomes, so an outcome taken from the log still has to agree with the engine's own count. The checker
prints how many admissions were taken from the log.

The same departures bound the buffer at every moment of a run without resets. A packet holds its pages
from its frame's start and its descriptor from the frame's end, and releases both with its last copy,
by that copy's line at the latest and not before the margin ahead of it; a pool entry is held from the
frame's end to its own copy's line. Every FREE_PAGES, FREE_DESCRIPTORS and POOL_FREE value that the
testbench samples must lie in the range this gives over its SPI read (6.8 us), which shows a page that
is freed early or never. On saturated 64-byte traffic the range is about 28 pages wide.

A `probe` into a queue that the model does not know to be empty (a copy of another packet may still be
queued there) gives a latency line that is logged but not bounded, and the checker prints how many.

## Probes behind copies of their queue

In a run checked without `--from-log` a `probe` may follow copies of its own queue that the model still
holds, if every copy of their packets is sure to be sent whole, their pages are known and no SPI command
or drain has come since an `at` that caught up with the model's time (as in `probe_pairs` and
`fanout_one_run`). A copy leaves its queue once its last cell has been picked, and its words are read only
after their cell's pick. A packet's words are read once for each of its copies, so the queue is certainly
empty when the log's `sram_read` lines show every word of those packets read as often as the packet has
copies, since their frames began and by the probe's last payload byte, 20 ns before its frame ends. Only
then does the checker bound the probe. For a fanout-two packet ahead, for example, each word must show
two reads, because one read may be the copy of the other queue.
The testbench sends the first frame after the `at` at once on a quiet wire, while the model waits its gap,
so the model takes that gap off the time. Its frame times are otherwise lower bounds of the testbench's,
and the comparison errs towards leaving a probe unbounded. The checker fails a log without `sram_read`
lines, and one in which fewer than half of such probes could be bounded, because the case would then no
longer test an empty queue. It prints how many were bounded and their range.

Generating such a stimulus runs the model without a log (`scenario.py --out DIR`): admissions and free
pages are then not predicted at all, and the prediction is made later from the log.

## Page allocation

After reset the page allocator hands out pages 0, 1, 2 and so on from its high-water index. Freed chains
are walked into the free-page FIFO, and the allocator takes a page from the FIFO only while it holds at
least 1,024 pages, or once the high-water index is used up. So page numbers follow the takes while fewer
than 1,024 pages can have been freed since the last core reset, and the model knows them only then; every
take had to have a known size (a frame cut by a clock loss, one dropped for want of a page, and a frame
that may or may not have arrived after a reset or a slip make the takes uncounted until the next core
reset). The takes themselves, which the injection log uses, are counted to the end of a run.
`sram_errors` holds every queue at a window of zero, sends its packets, flips bits in them and only then
opens the windows, and a core reset restarts the allocator at page 0, which its second half relies on.
The model also takes it that a packet takes exactly its pages per packet, in chain order. No packet of
`sram_errors` fills its last page exactly, so a writer that takes the next page early at a page boundary
would not move the predicted addresses.

## Assumptions

These follow from the frozen formats and decisions where those leave a choice open. A failing check
on one of them is a question for the specification as much as for the RTL.
- FRAMES_GOOD counts every frame committed to the splitter, fanout-zero frames included.
- A frame cut by an ingress clock loss adds exactly one to DROP_TRUNCATED. A frame dropped while the
  core waits for its SRAM flush may add one to DROP_TRUNCATED or nothing.
- A frame with a length error writes no SRAM word. A frame with a bad CRC writes all its words.
- A double-bit error leaves the data word as read, so flipped data bits reach the fabric, and the copy's
  `data_error` flag in the log is 1 if any of its cells had one. A single-bit error is corrected and
  counted even in the unused bytes of a last cell.
- The SRAM counters after an SRAM reset and LINK_CELLS_SENT of a link after its reset are not
  predicted, only their later differences. Core counters are kept across a core reset.
- The credit source rotates through the queues in number order, so queues 0 to 3 get their messages
  within about 0.5 us of each other.
- The `packet` line carries decimal time, link, queue and length, the error flag as 0 or 1 and the
  payload in hex.
- An on-chip codeword holds its data in its low bits and its check bits above them, as the SRAM word
  does, so a double group table injection into codeword bits below 32 inverts those bitmap bits in a
  read-back.
