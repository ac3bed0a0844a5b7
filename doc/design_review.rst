Design review
=============

The plan was broken on purpose before the design started. Each finding below is a concrete case that fails
on the plan as first written, with its severity, the fix now in the specification, and the test or run that
covers it. The first ten (R1 to R10) come from reading the plan against the requirements. The cases S1 to S6
come from a second reading of the revised plan. The status column says what has been run on the design as
it stands; a case whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two decrements of one descriptor two to five cycles apart. The second reads the count RAM before the
       first result is written and decrements a stale count, so a fanout-two packet goes 2, 1, 1 and its
       pages are never freed.
     - high
     - The update takes its operand from the youngest in-flight result, else from a history of results
       written after the request's read, else from the RAM.
     - model/refcount_pipeline.m (and its no-history variant, which must fail); descriptor manager unit test
       at gaps of one to six cycles; top-level case refcount_gaps.
   * - R2
     - The clock plan needed five CLKDIVF (two per side exist) and a PLL output on both sides.
     - high
     - One 250 MHz edge clock per side shared by its two fabric banks through ECLKBRIDGECS, one CLKDIVF per
       side for the fabric and the right side's second one for the ingress, one fabric PLL per side.
     - scripts/check_pins.py; runs/pins-and-clocks-feasibility.md; the full place and route (make pnr).
   * - R3
     - An enqueue one cycle after the pick of a queue's last cell writes the old tail's next pointer while the
       dequeue side empties the queue, so the new entry is lost or the finished copy is sent twice.
     - high
     - Queue state split by owner with enqueue and dequeue counts; the next pointer is written before the
       enqueue count advances and followed only when the counts show a successor.
     - model/copy_lifecycle.m (and its variant, which must fail); queue manager unit test at every offset;
       top-level case enqueue_race.
   * - R4
     - A fanout-one class-0 packet behind three 1,500-byte class-0 copies on its link waits 2.17 µs, and a
       class-2 one about 21 µs, against the 2 µs requirement.
     - high
     - Expedited first cells: picked ahead of every class, read ahead of ordinary requests, sent from an
       expedite slot at the next slot boundary, about 1.1 µs.
     - top-level cases fanout_one_latency (all four classes saturating one link) and fanout_one_run
       (runs of back-to-back fanout-one packets into the empty queues of one link, rows X1 to X3);
       full-length run full_latency, fanout-one probes of every class under the traffic of full_rate. It
       first failed, one of 1,267 probes taking 2,010 ns behind the wake-ups of a large-fanout packet;
       since expedited wake-ups and picks go ahead of side operations the largest of 1,266 is 1,764 ns
       (runs/full-latency.md, case full_latency_burst).
   * - R5
     - With two cells of link room the 0.4 µs pick-to-buffer loop caps a link at 77 to 84%, where 64-byte
       traffic at fanout three needs 96%.
     - high
     - Four cells of room per link, counted from the pick to the start of serialization.
     - scheduler unit test (room never above four); full-length runs full_length_64 (96.0% on every link)
       and full_length_61 (98.5%), runs/full-length-64.md and runs/full-length-61.md.
   * - R6
     - An ingress reset clears the FIFO's write pointer while the read pointer is at 21, so the core reads
       eleven stale entries; a link reset leaves link room at zero; a management reset replays or swallows a
       register access.
     - high
     - No one-sided reset clears crossing state: the staying side flushes, the restarting side adopts the
       other side's pointer or handshake level, link room is recomputed from the buffer's pointers.
     - async FIFO unit test (fails when the write pointer is cleared); register bridge unit test; top-level
       case resets.
   * - R7
     - A core reset clears the sent counts while the fabric's cumulative grants carry on, so queues send far
       beyond their credit; a kept sent count after a link reset loses credits for good.
     - high
     - Credit messages carry the fabric's received count; after the event the queue drains, waits out a guard
       and takes sent from received.
     - model/copy_lifecycle.m; scheduler unit test; top-level cases resets and credit_resync.
   * - R8
     - A packet to an unprogrammed group gets count zero and is never freed, so every descriptor is gone in
       3.3 ms.
     - high
     - A fanout-zero packet gets INIT 0, which frees its descriptor and pages at once, and is counted.
     - top-level case fanout_zero (ends with every page and descriptor free).
   * - R9
     - The plan excluded 57 to about 80 bytes from the rate, where only 57 to 60 exceed the fabric.
     - medium
     - The rate table is computed from the real frame format (scripts/rate_table.py): 57 to 60 bytes are not
       sustained.
     - the rate table of the specification (Rates); full-length runs at 56, 57, 60, 61, 64 and 1,500
       bytes (runs/full-length-*.md): 56, 61, 64 and 1,500 bytes are sustained, and at 57 and 60 bytes the
       excess copies are refused by queue admission and counted, with no drop at the ingress.
   * - R10
     - The group table needs 10 block RAMs, not 8, and the descriptor manager 28 to 32, not 24.
     - low
     - Per-memory block counts in the specification.
     - per-unit utilization of the full place and route (make pnr).
   * - S1
     - The last cell of copy A waits behind three cells on link 0 when fanout-one packet B enters the now
       empty queue and is expedited, so B's first cell leaves before A's last cell and the fabric corrupts
       both.
     - high
     - An expedited first cell picked while ordinary cells of its queue are between pick and the start of
       serialization carries a barrier naming them, and the link sends them first (an expedited cell of its
       queue leaves first anyway, row X4).
     - scheduler and queue manager unit tests; model/copy_lifecycle.m and its barrier bug variants
       (runs/model-copy-lifecycle.md); top-level case expedite_order.
   * - S2
     - Four fanout-one packets wait for credit in four empty queues of one link; credits return together and
       four expedited cells meet one expedite slot.
     - high
     - A copy is expedited only with a credit in hand at enqueue, and an expedited pick needs one of the
       link's three places for expedited cells to be free (row X1).
     - scheduler unit test; top-level case credit_burst.
   * - S3
     - After a core reset an old cell read still inside the SRAM controller completes, decrements a reused
       descriptor and frees pages that are being allocated again.
     - high
     - The core flushes the SRAM controller after its reset and takes a new epoch; completions of an older
       epoch are dropped and counted.
     - SRAM controller unit test (flush with requests in flight); top-level case resets.
   * - S4
     - During resynchronization the fabric starts a message just before the last cell arrives, so received
       misses that cell and the queue keeps one credit too many for good.
     - high
     - The received count is taken only from a message that ends at least 2 µs after the queue drained.
     - scheduler unit test; top-level case credit_resync.
   * - S5
     - The fabric retrains the credit link with its clock running and the word boundary moves; the clock
       monitor sees nothing, every later message fails its check and the queues stop for good.
     - high
     - Eight bad messages in a row or 2 µs without a good one is a credit-link loss, followed by realignment
       and resynchronization. Ingress framing now follows slips on the frame delimiter instead (rows L1 to
       L12).
     - credit receiver unit test; top-level case credit_retrain.
   * - S6
     - Cells sent while the fabric retrains are lost, the grant never rises for them, and after two retrains
       the queue has no credit with an empty fabric buffer.
     - high
     - A credit-link loss resynchronizes every queue, and a queue with no credit and no cell in flight for
       50 to 60 µs resynchronizes on its own.
     - model/copy_lifecycle.m; scheduler unit test; top-level case credit_retrain.

Ingress slip recovery
---------------------

The realignment on the frame delimiter was broken the same way before it was built, with a bit-level model of
the first proposal, which followed slips of up to four bits around absolute lane delays of 0 to 19 bits.
The cases L1 to L12 fail on that proposal. The rules that close them are in the specification (Ingress frame,
and Resets and loss of a clock), and they replace the ingress half of S5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Delays 0, 4, 8, 12, then lane 3 slips 4 bits early and later lane 0 one bit late. Lane 0 would need a
       delay of −1 and lane 3 one of 20, so no delimiter is accepted again, with the lanes 17 bits apart.
       Lane 0 one bit late with lane 1 one bit early fails the same way.
     - high
     - Delays are worked out afresh at every delimiter from a search over 0 to 23 bits in each lane, and the
       lane whose delimiter ends last gets 0 to 3 bits. Any slip that leaves the lanes within 20 bits is
       followed.
     - ingress receiver unit test (both slip pairs, and every single slip of ±1 to ±8 bits per lane);
       top-level case ingress_slip_worst.
   * - L2
     - Lane 2 slips 4 bits early twice within one frame. IDLE at the old delays still reads as IDLE, so
       STATUS, the interrupt and every counter stay still while no frame arrives.
     - high
     - The search covers every delay from 0 to 23 bits, so the lane is followed. Locked, every word outside
       a frame must be IDLE, SOF0, SOF1 or a training word at the current delays, and any other word is a
       framing error,
       counted in INGRESS_REALIGNS, with STATUS bit 0 falling.
     - ingress receiver unit test; top-level case ingress_slip_worst.
   * - L3
     - A payload of 00×8 FF×8 looks like the training sequence. Training cannot finish, gives up after
       60 µs and the search starts inside a frame, about 107 µs with no traffic, and one such packet every
       107 µs keeps the link near empty.
     - high
     - Training is given up as soon as the sequence stops (a lane breaks it eight words in a row) and the
       saved taps are loaded again, so traffic resumes within 49 µs of the end of such a payload. Such a
       payload still costs its own frame and a retrain, each time it is sent.
     - ingress receiver unit test (a frame with that payload, then ordinary frames).
   * - L4
     - The packet processor restarts its link twice, 45 µs apart, with IDLE but no frame in between. The
       second restart is ignored because no delimiter was seen, and a restart soon after a mimicked one is
       ignored too.
     - high
     - Retrain detection is armed again once the sequence has stopped, not on a delimiter.
     - ingress receiver unit test (two training sequences with IDLE between).
   * - L5
     - A slip hides frame A's delimiter, and every payload carries a delimiter and a header with length
       9,216. The false frame swallows the next real delimiter and the search resumes inside the next
       payload, so no frame is received again. A false frame with a good CRC is delivered as a packet.
     - high
     - A frame found while searching is a trial frame: its END is held until its CRC has passed and two IDLE
       words have followed, and a delimiter found inside it ends it. A stream in which every payload carries
       a delimiter still keeps a searching receiver from locking, and a forged whole frame is still
       delivered. The format cannot rule these out without scrambling or escaping the payload, which the
       packet processor does not do. Neither can happen while the receiver is locked.
     - ingress receiver unit test (a delimiter and header inside a trial frame's payload).
   * - L6
     - Comparing a lane through the neighbouring word cycle reaches 8 bits from its delay, where lanes 0 and 3
       differ from their own delimiter in 2 bits. Two bit errors realign to wrong delays and cost a frame.
     - medium
     - Locked, a frame starts only on a delimiter at the current delays, and new delays are taken only
       after a framing error. A bit error outside a frame costs one count and a trial frame, not a frame.
     - ingress receiver unit test (two bit errors in a gap).
   * - L7
     - A slip leaves a length of 16,383 bytes. Counting it out holds the deframer for 8,194 words, and
       recovery takes about 128 µs.
     - medium
     - A frame with a length outside 40 to 9,216 bytes ends at header word 1, and the rest of it is read as
       words outside a frame.
     - ingress receiver unit test (illegal length, then frames).
   * - L8
     - All lanes slip 4 bits late in the payload with the minimum gap, so the deframer reads the first IDLE
       of the delimiter as the last CRC word. Whether the delimiter still counts is not said.
     - medium
     - A delimiter counts when the frame before it has ended by the word before SOF1.
     - ingress receiver unit test (all lanes ±4 in the payload, minimum gap).
   * - L9
     - The checker accepts losses for 46.2 µs after a slip, where the specification allows 92.3 µs, and two
       slips close together can take about 138 µs from the first.
     - medium
     - The checker accepts the loss of frames whose delimiter ends less than 92.3 µs after the last slip, and
       the specification counts the budget from the last slip.
     - reference model unit tests; top-level cases ingress_slip, ingress_slip_all and ingress_slip_worst.
   * - L10
     - A return to training meets a frame whose HEAD was dropped, or one already ended by a full FIFO. A second
       END, a second count, or an END into an occupied holding slot are all possible readings.
     - medium
     - An END for a frame already ended or dropped is not written, so a frame is ended and counted once.
     - ingress receiver unit test (retrain with the FIFO full).
   * - L11
     - After an ingress reset, whether the 60 µs give-up applies and which delays it would reload is not
       said.
     - medium
     - The give-up is gone. A reset keeps the DELAYF taps and the lane delays, and the receiver searches at
       once, so a host ingress reset recovers without the packet processor.
     - ingress receiver unit test (reset in mid-frame, then frames without training).
   * - L12
     - The budget row says realignment happens at the first delimiter outside the frame in flight, which is
       not where the 92.3 µs case realigns.
     - low
     - The row names the first delimiter after the frame in flight or after the false frame.
     - the Budgets table of the specification.

On commit 731a0cc the unit test, reference model tests and top-level cases named in these rows pass
(runs/ingress-slip.md). The 92.3 µs worst case of a false length and the 49 µs bound after a mimicked
training sequence are worked out in the specification, not measured.

Bounded loss and queue flush
----------------------------

The second change to the core keeps free pages and free descriptors in FIFOs of numbers with their own
SECDED instead of lists linked through protected memories, walks a freed chain at free time, mirrors the
next entry of every queue-pool word, and makes frozen queues visible and recoverable by a per-queue flush. It was broken the same way before its RTL was written, from the requirements and the change
alone. The cases B1 to B13 fail on the change as first proposed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Queue q holds 6,000 copies without credit and the pool word of its second copy takes a double error.
       The load of that word loses the next pointer and the copy's descriptor, so the other 5,999 copies,
       their descriptors (73% of all) and their pages are lost until a core reset.
     - high
     - A mirror of each pool word's next entry and shared tag in a RAM of its own, written with the pool word.
       A bad pool word with a good mirror costs only its own copy, which is skipped (COPIES_SKIPPED). Only two
       bad words at one entry freeze the queue.
     - queue manager unit test (pool word, mirror and both flipped on a queued copy and on the free list);
       top-level case queue_flush; full_errors_free.
   * - B2
     - A packet of 18 pages goes to 32 queues and the link of its page 5 goes bad. Every copy meets the link
       and freezes its queue, and each flush then drops that queue's good copies.
     - high
     - A copy that meets a bad link ends there: its count is released, its entry freed and the head moved on,
       counted in COPIES_TRUNCATED. The queue goes on. The descriptor's free walk writes off the rest of that
       one chain.
     - queue manager unit test (truncation); full_errors_free (a link after the first page).
   * - B3
     - A frozen queue keeps accepting copies, and each holds a descriptor, so one frozen queue takes every
       descriptor in about 0.1 s.
     - high
     - Already the rule: a frozen queue refuses every new copy, and the splitter's SUBTRACT releases refused
       copies. Now stated in the specification.
     - queue manager unit test; top-level case queue_flush.
   * - B4
     - A copy refused by a flushing queue would keep its descriptor for good.
     - high
     - Not a fault: refused copies are released by the splitter's one SUBTRACT per packet. Stated for frozen
       and flushing queues.
     - top-level case queue_flush (free counts back to idle less the counted loss).
   * - B5
     - An enqueue to q accepted one cycle before the flush is still updating q's tail when the flush finds q
       empty and resets it, so the copy is lost or the queue's tail and count disagree.
     - high
     - The flush waits until every enqueue accepted before its cycle has updated q. An enqueue in the flush
       cycle or later is refused.
     - queue manager unit test (enqueue and flush at every offset).
   * - B6
     - With FREE_PAGES = 16,384 - taken + pushed - lost, a walk that loses 13 pages of an 18-page chain is
       subtracted twice.
     - medium
     - FREE_PAGES counts free, reachable pages (high-water remainder, FIFO and prefetch). A walk loss lowers
       only LOST_PAGES, a bad FIFO word at a pop lowers FREE_PAGES by one.
     - page allocator unit test (invariant free + lost + in use = 16,384 under injection).
   * - B7
     - Frees of 128 long chains at once give the walker 8,832 cycles of work with no queue depth or back-
       pressure rule, and the free engine can stall completions.
     - medium
     - A chain-free request queue in the allocator. When it is full the descriptor manager's free engine
       waits, and completions have priority over flush and truncation releases. The worst-case wait is stated.
     - page allocator unit test (frees back to back from both sources); full_rate.
   * - B8
     - The free engine reads an uncorrectable body of a descriptor whose count reached zero, and no rule says
       what is freed or counted.
     - medium
     - The descriptor is quarantined once and its pages stay held, as before. A copy skipped at its load sends
       no decrement.
     - descriptor manager unit test; full_errors.
   * - B9
     - Pool-entry frees from finished copies and from a flush meet on one write port, and flush decrements
       share the count path with completions.
     - medium
     - The pool keeps its free list (through the pool and its mirror). Completions have priority over
       releases.
     - core register and queue manager unit tests; top-level case queue_flush.
   * - B10
     - A pick of q made before the flush can come out of the scheduler after it, and a cancelled pick would
       lose its credit.
     - medium
     - A pick that the queue manager took before the flush runs to its cell. The collision table says what a
       pick meets in the flush cycle and later.
     - queue manager unit test (pick and flush in the same cycle).
   * - B11
     - The walker pushes page p before reading its link, so p can be handed out and its link rewritten before
       the read, and the walk follows a live chain.
     - low
     - The walker reads link(p) before it pushes p.
     - page allocator unit test.
   * - B12
     - The loss bound of a bad link needs the largest chain.
     - low
     - A page holds 504 payload bytes, so a 9,216-byte packet has 19 pages, within the 5-bit page count.
     - specification (Memories and error protection).
   * - B13
     - ECC_INJECT memory codes 6 to 9 need a four-bit field.
     - low
     - The field is already [3:0].
     - core register unit test.

Drop thresholds by class
------------------------

The requirements' later change adds a drop threshold for the queues of each class (DROP_THRESHOLD_c,
applied above the reserve beside QUEUE_LIMIT, with its refusals counted in THRESHOLD_DROPS_c). Its plan was
broken the same way before its RTL was written, from the requirements and the change alone. The cases T1 to
T8 fail on the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A write of DROP_THRESHOLD_3 from 4,096 to 64 meets a stream of class-3 copies. The plan's window
       ("within four core cycles") names no end that a test can see, and one copy could be refused by the
       new value but counted against the old, so COPIES_REFUSED moves and THRESHOLD_DROPS_3 does not.
     - medium
     - The write is executed before the bridge answers and applied within four core cycles, and each copy's
       admission, tag and count come from one set of values.
     - queue manager unit test (threshold and limit written, raised and lowered, against one admission a
       cycle; the write applied two cycles late and five cycles early both fail it); the reference model
       judges copies near a write by both values.
   * - T2
     - At reset the thresholds equal QUEUE_LIMIT's default of 4,096, so a held queue's 4,097th copy counts
       as a threshold drop with no threshold written, and a host that raises QUEUE_LIMIT is stopped at 4,096.
     - medium
     - The thresholds reset to 32,767, above the pool, so they bind only once written.
     - drop_thresholds reads 32,767 after reset; core register unit test.
   * - T3
     - The plan has no test, no reference-model rule and no review rows, so a design that ignores the
       thresholds passes every case.
     - medium
     - A top-level case, unit checks, the model's rule and these rows.
     - drop_thresholds (fails on the RTL without thresholds with 93 differences); queue manager unit tests
       (the writer's and the one from the documents); reference-model tests; planted-fault rows drawn from the
       queue manager and the core registers.
   * - T4
     - A registered copy of the thresholds that the core reset clears would let a queue fill to 4,096 while
       the register reads 64, and a counter enable taken through logic from a flip-flop that the core reset
       clears asynchronously could step part of the 32-bit count.
     - low
     - The queue manager's copies are reloaded every cycle and have no reset; the refusal events reach the
       counters by the registered path of COPIES_REFUSED.
     - drop_thresholds (core reset in the middle, the class still stops at its threshold after it); the reset
       check of the netlist, which failed on the first RTL of the change and passes now.
   * - T5
     - The example thresholds 4,096, 1,024, 256 and 64 leave class 0 nothing sure: 13 stalled class-1 queues
       take the whole shared part.
     - low
     - The bound of a class's sure share is given with an example that meets it (4,096, 128, 96, 64).
     - specification (Queues, scheduling and credits); arithmetic only.
   * - T6
     - A copy decided in the cycle in which its queue freezes is counted or not depending on the sampling.
     - low
     - The interfaces document allows either.
     - not tested: no unit test or case freezes a queue that is at its threshold.
   * - T7
     - Two copies for a queue at threshold − 1 in consecutive cycles must see each other, or the queue ends
       at threshold + 1.
     - low
     - The threshold compare uses the forwarded occupancy of the limit compare.
     - queue manager unit test (drops on consecutive cycles, 39 of 40 copies back to back).
   * - T8
     - The requirement's size of the change (under a tenth of the queue manager and register bank) is neither
       derived nor measured.
     - low
     - Measure each unit before and after.
     - runs/drop-thresholds.md: the queue manager grows by 2.8% in LUT4 slots, the core register block by
       12.3%, which is above a tenth.

Runs of fanout-one packets
--------------------------

A run of back-to-back fanout-one packets into empty queues of one link missed the 2 µs budget from about its
fifth packet, because the link had one expedite slot and picked its next expedited cell only after the one
before had started. The plan to mend it was broken the same way before the RTL was changed. The cases X1 to
X7 fail on that plan as first written, which only allowed several expedited cells in flight.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - 32 packets of 40 bytes, two IDLE words apart, to the 32 queues of link 1 on an idle engine. The link
       sends one expedited cell every two slots while a frame ends every 0.28 µs, so each packet waits about
       0.23 µs longer than the one before.
     - high
     - Three expedited cells per link between pick and start, four expedite slots, sent in pick order.
     - case fanout_one_run; scheduler and transmitter unit tests; the run derivation in the specification
       (Runs of fanout-one packets).
   * - X2
     - Expedited heads picked in round-robin order. With three places taken, a packet whose load waited
       behind 15 others is passed by the next packet of the run and loses its slot (2.09 µs).
     - high
     - A FIFO of expedited heads per link in load order. The oldest goes first whenever it can be picked.
     - scheduler unit test from the documents.
   * - X3
     - A run takes 91% of the link's slots, so the link's ordinary cells get one slot in eleven. A copy whose
       queue's previous ordinary cell waits among them waits about 4.4 µs, and 12 µs with three ordinary
       cells ahead.
     - high
     - The copy is picked at once with a barrier, and the link sends only its queue's listed cells ahead
       of it (rows Y1 to Y3).
     - cases fanout_one_ordinary_ahead (about 240 ordinary cells waiting for the link) and
       fanout_one_barrier_cells (two or three such copies opening a run); a copy enqueued during the run is
       no longer picked before the run ends (row Z7).
   * - X4
     - A run that comes back to a queue whose previous cell, an expedited cell of the same run, still waits.
       The copy is held until that cell starts and then needs about 0.5 µs more.
     - medium
     - An expedited first cell may follow an expedited cell of its queue, since the expedite path keeps
       pick order end to end.
     - copy-lifecycle model and its bug variants; scheduler unit test from the documents.
   * - X5
     - The copy-lifecycle model has two queues, so a limit of several expedited cells in flight never binds.
     - medium
     - The model takes a limit of two places, which its runs of three one-cell packets reach; three places
       would need four packets, which were not tried.
     - make model, runs/model-copy-lifecycle.md.
   * - X6
     - A link reset with four expedited cells committed. The flush must count each as started, or the
       scheduler keeps them in flight and the link's queues never settle.
     - medium
     - The fabric side walks the expedite start pointer up to the commit pointer one cell per cycle, as for
       ordinary cells.
     - transmitter unit test; case link_reset_cut.
   * - X7
     - The SRAM controller's expedite FIFO serves all links in order, so a head waiting for an expedite slot
       of its link holds back the others.
     - low
     - A slot is released at the choice of the next cell, before the scheduler sees that start, so the
       scheduler's three places never ask for a fifth slot. The wait is kept as a safeguard.
     - SRAM controller unit test from the documents.

Barriers for expedited cells
----------------------------

Release 1.3 sent every listed ordinary cell of a link ahead of its expedited cells while a copy waited for its
queue's previous ordinary cell, and held that copy at the pick until the cell had started. A copy behind a
run still missed 2 µs, and so did the run's own packets on a link with ordinary traffic. The barrier plan that
replaces it was broken before its RTL was final. Rows Y1 and Y2 are the faults that it mends, and rows Y3 to
Y9 were found in the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Link 0 keeps about 240 ordinary cells listed. A fanout-two P0 leaves its cell in queue 99 behind three
       others, and P1 into queue 99 arrives in a run. Ordinary cells first sends all four ahead of P1 and of
       every run cell behind it, 0.256 µs each (P1 2.13 µs, run packets up to 2.38 µs).
     - high
     - P1 carries a barrier naming only queue 99's listed cells, and the cell buffer sends those out of ring
       order in the slot P1 would have had.
     - case fanout_one_ordinary_ahead; cell buffer and transmitter unit test from the documents.
   * - Y2
     - The same P1 is picked only once the scheduler has seen P0's cell start, about 0.51 µs before it is
       in the buffer, and then follows the run cells picked before it (2.09 µs and more).
     - high
     - The copy is picked when its own steps end, with its barrier, and its read overlaps the wait.
     - case fanout_one_ordinary_ahead; scheduler unit tests; copy-lifecycle model.
   * - Y3
     - A core reset's SRAM flush drops the read of a barrier cell while its expedited cell is committed.
       The position never fills with that cell, so the expedited cell and every later one of the link wait
       forever, or until a cell of another queue fills the position and is sent out of its queue's order.
     - high
     - The SRAM controller toggles a flag once the flush has drained, and the cell buffer then takes every
       position that was not committed as started for the expedited cells committed before it.
     - cell buffer and transmitter unit test (flush tests); SRAM controller unit test (the toggle after the
       last header); copy-lifecycle model (core-reset run and its variants).
   * - Y4
     - A barrier cell sent out of ring order but counted as started only when ring order reaches it. Read
       literally, "not started" offers it again at every choice and the link repeats it.
     - high
     - A sent flag per ordinary slot. A barrier cell has started once it is sent or ring order has passed it.
     - cell buffer and transmitter unit test (a cell sent twice fails it).
   * - Y5
     - When ring order reaches cells sent out of order, the started count jumps by several, and it crosses
       to the core as gray code, which allows one step at a time.
     - high
     - Ring order steps over a sent cell one per fabric cycle, and the scheduler pops by the difference.
     - cell buffer and transmitter unit test (each step of the count is checked).
   * - Y6
     - The entry of an expedited cell that is not yet committed can be four cells old. Its positions can have
       come round again, and steering an ordinary cell by it would send a cell ahead of its queue.
     - high
     - An entry steers ordinary cells only while its expedited cell is committed.
     - cell buffer and transmitter unit test (random barriers, order per queue at the wire).
   * - Y7
     - The queue manager still took a head whose queue had a cell in flight as one that cannot be picked, so
       picks waited behind loads and wake-ups (up to 0.67 µs in full_latency).
     - medium
     - An expedited head counts as pickable with a credit in hand and its link up.
     - queue manager unit test (fails on the earlier queue manager).
   * - Y8
     - Under the splitter and queue manager waits, or with three barrier cells close together in a run (a
       copy whose queue has three cells listed), a run cell leaves at up to 2.22 µs, or 2.17 µs idle.
     - medium
     - The link pause (rows Z1 and Z2).
     - case fanout_one_barrier_cells (up to four barrier cells close together in a run).
   * - Y9
     - The documents disagreed on what goes out while a barrier cell waits for its read.
     - low
     - The ring's next ordinary cell goes, which costs the run nothing, since the held cell cannot use the
       slot.
     - cell buffer and transmitter unit test (barrier cell not yet committed).

Pause for runs of fanout-one packets
------------------------------------

The barriers of release 1.4 let the link go on picking ordinary cells during a run, and every barrier cell
sent freed a place for another. Rows Z1 and Z2 are the faults that the pause mends. The first plan paused a
link for 96 core cycles after every fanout-one decision, and rows Z3 to Z6 were found in it before the RTL
was final.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Link 0 keeps about 240 ordinary cells listed. A three-cell and a one-cell fanout-two copy are picked
       as the link drains its list before a run of 19 fanout-one packets, and two fanout-one copies into
       their queues arrive inside the run. Four barrier cells within two packets push P1 to 2.09 µs and run
       packets 5 and 6 to 2.05 and 2.01 µs.
     - high
     - From a fanout-one decision the link picks no ordinary cell until the copy is answered ordinary or its
       expedited cell has started. At most the four cells listed when the pause began go ahead of the run,
       and counting choices bounds every run cell by 1.93 µs.
     - case fanout_one_barrier_cells (fails without the pause); the testbench's pause monitor.
   * - Z2
     - Under load a run packet that has taken the splitter's and queue manager's full waits has no slack
       left, and one barrier cell ahead of it takes it to 2.22 µs.
     - medium
     - The same pause. The waits after the decision only let the listed cells drain, so the count from the
       decision holds under any load.
     - specification, Runs of fanout-one packets; full_latency and full_latency_backlog.
   * - Z3
     - Back-to-back 40-byte fanout-one packets into one queue. Every copy after the first is ordinary, and a
       96-cycle pause restarted every 25 cycles never lets the link pick them while the stream lasts. The
       same happens to the second cells of 100-byte packets.
     - high
     - The pause ends at the queue manager's answer for a copy that is ordinary or refused, 6 cycles after
       the decision on an idle engine and up to 56 in full_rate, and holds to the cell's start only for an
       expedited copy.
     - cases fanout_one_stream and fanout_one_stream_round_robin (both fail on the 96-cycle pause). The
       second still fails: the pauses of expedited copies overlap when two-cell packets come round robin over
       a link, so their second cells wait for the stream (README known issue 31, a listed miss).
   * - Z4
     - Each pause stops the refills of the link's four-cell list. At 31% fanout-one packets a 96-cycle
       pause after each of them costs one to two slots a packet, more than the 1.5% of headroom at 61 bytes.
     - high
     - As Z3. A pause for an ordinary copy lasts a few cycles, and one for an expedited copy about as long
       as the four listed cells take to leave.
     - full_rate, full_length_61 and full_length_64; a 61-byte mix with fanout-one packets was not run.
   * - Z5
     - A single copy that waited in the splitter behind a packet with a copy for its queue is enqueued once
       that copy has been picked, finds its queue empty and is expedited without a pause from a decision,
       adding a cell to a run that the count leaves out (2.18 µs).
     - medium
     - A single copy that waited is enqueued as ordinary. A copy of an earlier packet still in the splitter
       counts as in the queue, so its queue was not empty at its last byte.
     - group splitter unit test; the pause monitor fails on an expedited pick without a decision.
   * - Z6
     - The pause must cover the way from the decision to the expedited pick, and a fixed count that ends
       before the pick would let ordinary picks in.
     - medium
     - The pause holds on the queue manager's expedited answer until the pick. The 192-cycle limit after
       the last decision or expedited answer only ends a pause whose copy never reaches its pick, against 84
       cycles seen from the decision to the pick in full_rate.
     - the testbench's pause monitor, at every expedited pick of every case and full-length run.
   * - Z7
     - A fanout-two copy enqueued during a run is now picked only after the run, so a fanout-one copy behind
       it into the same queue finds its queue not empty and waits for the run as an ordinary copy, where the
       barrier had sent it within 2 µs.
     - low
     - None. The budget applies only to an empty queue, and a pick during the run would be a barrier cell
       that the bound cannot carry.
     - case fanout_one_run, whose probes behind such copies check that the copy is not read before their
       last byte; README known issue 7.

Status
------

On commit 56ec6f0, the release run (runs/release-1.5.md) ran the tests named in rows Z1 to Z7 from a clean
checkout: the cases fanout_one_barrier_cells, fanout_one_stream, fanout_one_stream_round_robin (a listed miss,
README known issue 31) and fanout_one_run with every other case and the testbench's pause monitor, the unit
tests of the scheduler, the group splitter and the queue manager written from the documents, and every
full-length run with the place and route on four seeds. Row Z4's mix of 61-byte and fanout-one packets was
not run.

On commit 3157c01, the release run (runs/release-1.4.md) ran the tests named in rows Y1 to Y9 from a clean
checkout: the case fanout_one_ordinary_ahead with every other case, the unit tests of the scheduler, the cell
buffer and transmitter, the queue manager and the SRAM controller, with every full-length run and the place and
route on four seeds. Row Y8 has no test beyond the derivation. The copy-lifecycle model of row Y2 is
recorded in runs/model-copy-lifecycle.md.

On commit c868f56, the release run (runs/release-1.3.md) ran the tests named in rows X1 to X7 from a clean
checkout: the cases fanout_one_run and link_reset_cut, the unit tests of the scheduler (its writer's and the
one from the documents, which keeps one listed miss on the order of row X2, known issue 21 of the README), of
the transmitter and cell buffer and of the SRAM controller, with every full-length run and the place and
route on four seeds. The copy-lifecycle model of rows X4 and X5 passed on a36a176. Row X3 is met only where
the specification's derivation allows (Runs of fanout-one packets).

The copy-lifecycle model with the expedite barriers (rows S1, X4 and X5) passed on a80194d, and its four
barrier bug variants were caught (runs/model-copy-lifecycle.md). On 69c22f8 its core reset follows row Y3,
with reads still in the SRAM pipeline committing after the reset, and it passed. It fails if the flush
voids nothing, if it also voids committed positions, or if the void comes before the pipeline has
drained, and it does not check the 64-cycle settle against barrier cells sent after the flush.

On commit 9c372cf, the release run (runs/release-1.2.md) ran the tests named in rows T1 to T8 from a clean
checkout: the case drop_thresholds, the unit tests of the queue manager (its writer's and the one from the
documents) and of the core registers, the reference-model tests and the reset check of the netlist, with
every full-length run and the place and route on four seeds. Row T6 has no test.

On commit 85b2fd1, the release run (runs/release-1.0.md) ran every named test and run from a clean checkout:
the two models with their bug variants caught, the flush among the copy-lifecycle runs; the unit tests,
among them the seven written from the documents; every top-level case; the full place and route on four
seeds; and every full-length run. The copy-lifecycle model also found a case beyond the R and S rows, fixed
in the scheduler: an ordinary cell of a queue must not be picked while that queue's expedited first cell is
between pick and wire, because the two reads travel in separate FIFOs. The rows L1 to L12 were checked on
731a0cc (runs/ingress-slip.md) and their cases run in CI since. The rows B1 to B13 are covered by the unit
tests of the page allocator, descriptor manager, queue manager and register block (their writers' and those
written from the documents), the top-level case queue_flush and the full-length runs full_errors_free and
full_lost_pages; the copy-lifecycle model shows that a flush or a cut copy can release a copy while an
earlier cell of it still waits for its SRAM read, which the free-page FIFO's reuse distance covers (B7,
specification, Free pages).
Every full-length run of that release run passes against the reference model. The earlier release run of
703e352 had lost six packets whole at the group splitter's three waiting places in full_rate, which its
unfinished check did not show (runs/full-rate-backlog.md); the splitter now has twelve.
