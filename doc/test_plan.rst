Test plan
=========

The engine is checked at three levels. Two Murphi models check the copy lifecycle and the reference-count
pipeline before and beside the RTL. Every unit has a self-checking testbench of its own, run with reduced
sizes where that helps. The top-level testbench drives the pins of mcast_top through models of the board
and compares what leaves the fabric links, and what the registers report, with the reference model's
prediction from the same stimulus. CI runs the unit tests and the top-level cases on every landing
(``make test``); the models, the full place and route and the out-of-context timing runs are make targets
outside CI (``make model``, ``make pnr-seeds``, ``make ooc``).

Top-level cases
---------------

The cases live in ``tests/cases`` as JSON, and ``python3 -m refmodel.scenario`` turns each into the
stimulus file the testbench runs. ``tests/cases/README.md`` gives the stimulus commands and the log format.
Every case runs with the board impairments of the clock plan (Eye margin of the receive lanes): lane skew,
bounded jitter and duty-cycle distortion on the ingress and credit links, with the jitter seeded from the
case name. An eye monitor fails a case in which any sample of a trained lane comes closer than 0.42 ns to
a data edge at the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - What it drives
     - Findings it covers
   * - smoke
     - groups of fanout 1 to 32 in every class, 40 to 9,216 bytes, bad CRC, short and long frames, an
       unprogrammed group, counters and free resources at the end
     -
   * - credit_starvation
     - small credit windows and a pause of credit messages, then resume
     -
   * - sram_errors
     - single- and double-bit flips in stored packet words
     -
   * - refcount_gaps
     - copies of one packet finishing close together on several links
     - R1 (the gaps between decrements are not forced here; the descriptor manager's unit test forces
       every gap from one to six cycles)
   * - enqueue_race
     - a second packet swept in 10 ns steps around the pick of the first one's last cell
     - R3
   * - expedite_order
     - a fanout-one packet right behind the previous copy's last cell in the same queue
     - S1
   * - credit_burst
     - four fanout-one packets waiting for credit in four empty queues of one link, credits together
     - S2
   * - fanout_one_latency
     - fanout-one packets of every class while all four classes saturate the same link, each checked
       against 2 µs
     - R4
   * - fanout_zero
     - an unprogrammed group, a group cleared under traffic, every page and descriptor free at the end
     - R8
   * - resets
     - each domain reset alone through CONTROL in mid-traffic, traffic right after each release
     - R6, R7, S3
   * - first_cycle
     - a register access timed to land right after a reset ends
     - R6
   * - clock_loss
     - ingress clock stopped mid-frame and returned, credit clock stopped and returned, traffic within
       100 µs of each return
     - R6
   * - credit_resync
     - core, SRAM and credit-clock events with cells in flight; no cell beyond its grant, every queue
       resumes
     - R7, S4
   * - credit_retrain
     - the credit link corrupted with its clock running, then restored
     - S5, S6
   * - drift
     - ingress and credit clocks 100 ppm off nominal during traffic
     -
   * - eye_skew
     - every ingress lane's transition band near the middle of the delay range, one lane more than a bit
       late, both credit lanes at the skew limit, a retrain in between, traffic throughout
     -
   * - ingress_slip
     - one ingress lane one bit late in the payload of a 1,500-byte frame, later one bit early again; every
       frame whose delimiter ends 92.3 µs after a slip arrives, losses are dropped and counted, free counts
       back to idle
     - L9
   * - ingress_slip_all
     - the same with every lane slipping
     - L9
   * - ingress_slip_worst
     - lane 3 four bits early then lane 0 one bit late, lanes 0 and 1 one bit early inside one frame, lane 2
       four bits early twice inside one frame, every lane four bits late in the payload with the minimum
       gap behind it
     - L1, L2, L8, L9
   * - queue_flush
     - a queue frozen under load by a pool word and its mirror both flipped (ECC_INJECT memory 9), found from
       FROZEN_QUEUES_0, interrupt bit 5 and QUEUES_FROZEN and flushed; a flush of a queue whose destination
       grants nothing; a flush of an empty queue
     - B1, B3, B4, B9: the other queues deliver every copy in order, the unreached and flushed copies are
       counted, and every free count comes back less the counted loss
   * - link_reset_cut
     - fabric links reset in turn while copies of fanout four fill the link's buffer; a copy that lost
       cells ends at the reset, and each queue goes on with a first cell
     -
   * - flush_link_down
     - a flush of a streaming queue written while its link is held in reset, which must end before the
       link is released
     -
   * - latency_after_last_pick
     - fanout-one packets into a queue whose previous copy's last cell has been picked and waits behind
       the link's room, on a link kept full by seven queues of the same class, each held to 2 µs where
       the SRAM reads show the queue empty
     -
   * - sram_reset_injection
     - an SRAM injection armed on an idle engine and pending at an SRAM reset, then traffic
     -
   * - group_readback_errors
     - group read-backs of entries with a single and a double injected error
     -
   * - drop_thresholds
     - per-class drop thresholds on held queues, each class stopping at its own depth, one threshold
       below the reserve, a threshold lowered below a queue's occupancy, a core reset between two fills
     - a threshold write that meets an admission is kept out of the case, because its outcome is open
       (interfaces document, Where requests meet), and a frozen queue at its threshold is not driven
   * - fanout_one_run
     - on every link, runs of 6 to 32 back-to-back fanout-one packets of 40 to 56 bytes, each into its own
       empty queue of the link with credit and each held to 2 µs, and probes into a queue whose previous
       copy (of a fanout-two packet) was enqueued during the run, which must not be read before the probe's
       last byte, because the link is paused for the run
     - R4, X1, X2 and Z2, for runs of such packets
   * - fanout_one_ordinary_ahead
     - runs of 10 to 24 back-to-back fanout-one packets on links 0 and 3 while about 240 cells of
       ordinary copies wait for the link, each packet held to 2 µs, each run opened by a one-cell copy of
       fanout two into a queue of the link and followed 3 to 9 packets later by a probe into that queue,
       held to 2 µs where the SRAM reads show the queue empty
     - R4 and X3, for a copy whose queue's previous cell is ordinary and listed with other ordinary cells
       of the link
   * - fanout_one_barrier_cells
     - runs of 12 to 22 back-to-back fanout-one packets on links 0 and 2 while about 240 cells of ordinary
       copies wait for the link, each run opened by two or three fanout-two copies into queues of the link,
       the first of up to three cells, and probes into those queues within two packets of each other, so
       that up to four barrier cells go into the run close together; 16 of the runs replay one input that
       missed 2 µs, and every packet and probe is held to 2 µs as in fanout_one_ordinary_ahead
     - R4, Y8 and Z1, for barrier cells close together in a run; fails on the RTL without the link pause
   * - fanout_one_stream
     - 50 µs of back-to-back 40-byte fanout-one packets into one queue of link 0, every copy after the first
       ordinary because its queue still holds the one before, then 15 µs in which a quarter of the packets
       have fanout two into queues of the same link; every copy must arrive within 10 µs of the stream's
       start plus one cell time for each cell queued for the link since, and each drain must end within 20 µs
     - Z3, for copies answered ordinary; fails on the 96-cycle pause
   * - fanout_one_stream_round_robin
     - 50 µs of back-to-back 100-byte fanout-one packets to the eight destinations of link 1 in turn, in
       classes 0, 2 and 3, whose second cells are ordinary, then 15 µs in which two packets in eight have
       fanout two into destinations of the same link; the same deadlines and drains
     - Z3, for two-cell copies into empty queues; fails on the 96-cycle pause and on the pause as built

A case that fails on the design as it stands is listed in ``tests/cases/known_failures.txt`` with its
reason. It still runs in CI and its failure is printed; the run fails if a listed case starts to pass, so
the list cannot go stale. fanout_one_stream_round_robin is listed at present (README, known issue 31).

Cases from the models
---------------------

The copy-lifecycle model's counterexamples and covers give these cases. The ones marked not built yet are
the next to write.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Where it runs
   * - INIT then a decrement of the same descriptor two and four cycles later, every gap to six, the
       youngest of several matching results, a descriptor freed and reused one to six cycles later
     - descriptor manager unit test
   * - An enqueue at every offset from three cycles before to three after the pick of a queue's last cell
     - queue manager unit test (from ten before to twelve after)
   * - A two-cell fanout-one packet into an empty queue with credit, with the SRAM idle and in a write
       burst: cell order, one free after both reads
     - expedite_order covers the queue order; the write-burst variant is not built yet
   * - A fanout-one copy arriving while the previous copy's last cell waits in the link buffer is expedited
       and picked at once with a barrier, and its first cell starts only after that cell
     - scheduler and queue manager unit tests, expedite_order
   * - Two one-cell fanout-one packets into one queue, the second expedited behind the first's expedited
       cell: the two cells start in pick order
     - scheduler unit test from the documents; no top-level case drives it yet
   * - An ordinary cell read but not started when an expedited copy of its queue is picked
     - scheduler unit tests (the barrier names it), cell buffer unit test (sent out of ring order); fanout_one_run's
       probes behind a fanout-two copy
   * - Two cells of one queue listed behind a cell of another queue when an expedited copy of that queue is
       picked: the two leave oldest first, out of ring order, then the expedited cell, then the other cell
     - transmitter unit test (barrier_two_cells)
   * - A core reset with an expedited cell read and the read of its barrier cell dropped by the SRAM flush,
       and one with the barrier cell's read still in the SRAM pipeline: the first expedited cell leaves once
       the flush toggle is seen, the second only after its barrier cell
     - transmitter unit test (flush tests); no top-level case drives it
   * - Core reset and fabric link reset with cells on the wire and credits flowing; a message that starts
       before the guard ends
     - credit_resync and resets; the message straddling the guard is not forced
   * - The credit source restarting its counters at zero with cells in flight
     - not built yet
   * - One cell dropped by the fabric: the queue runs dry, resynchronizes after 50 to 60 µs and resumes
     - scheduler unit test (starvation resynchronization); not built at top level yet
   * - A group with destinations 0 and 31 where copy 0 completes before the enqueue to 31
     - not built yet
   * - A completion still in the completion FIFO at a core reset while its descriptor is reused
     - resets (core reset in mid-traffic, stale completions counted); the reuse is not forced

Netlist smoke test
------------------

``make netlist-smoke`` runs top-level cases on the synthesized design instead of the RTL. Yosys writes the
netlist of ``make synth`` as Verilog, with the I/O cells turned back into BB, and the top-level testbench
is built around it with Yosys's models of the fabric cells and the project's models of the I/O, clock and
block RAM primitives (``tb/models/ecp5``). The case (four_state unless ``NETLIST_CASES`` names others) is
checked against the reference model as in CI. Before the whole design is built, the self-test of the
primitive models runs, and the group splitter is synthesized alone and its unit test run on that netlist,
so that a wrong DP16KD model fails in a few minutes.
The eye monitors read delay taps by hierarchical name and are left out of a netlist build, so the eye
margin is not checked there. The run takes about 14 minutes after synthesis, so it stays outside CI and
is a release check (``runs/netlist-smoke.md``).

Reset check of the netlist
--------------------------

``scripts/check_resets.py`` reads the synthesized netlist and fails on every kept register that a reset
steps as it asserts (clock and reset plan, Resets). A register counts as kept when its own output reaches
its next value, as in a counter, pointer, toggle or shift register, or when it launches a crossing of the
crossing table, as a gray copy, a status level or a handshake field does. The netlist cannot tell state
that must live through a reset from state that is loaded again before use, and this measure takes every
pointer, count and crossing level while leaving plain data registers out. A reset steps a kept register
when the register's data, enable or synchronous reset depends, through LUTs, carry chains and wide
multiplexers, on an input that resets a register asynchronously or on a register that such an input
clears, and that reset does not give it a constant value. First flops of the crossing table are left to
the crossing check. Registers that are kept by the measure but loaded again before use are listed with
their reasons in the clock plan (State kept through a reset), and a row that matches no stepped register
fails the check. It also fails on a netlist it cannot read, a cell or flip-flop mode it does not know, and
a netlist without an asynchronous reset.

``make pack``, and with it CI, runs the check after the crossing check, and ``flow/pnr.sh`` writes its
table into every seed's folder. ``tests/test_check_resets.py`` synthesizes ``tests/cases/reset_case.v``, a
pointer crossed as gray code, three ways: held by its reset taken through two flip-flops it passes, held
by the reset itself or by a flag that the reset sets asynchronously it fails. Changed copies of the
netlist fail on an unknown cell, an unknown flip-flop mode and a missing asynchronous reset, and an
exception that matches nothing fails too. The results on the netlists before and after the mend of the
kept state are in runs/reset-check.md.

Full-length runs
----------------

The full-length runs drive the pins with 10 to 60 ms of back-to-back frames at 1.6 Gb/s and check each
log against the reference model, as the top-level cases do. ``make full`` generates every stimulus from
its scenario (``tests/cases/full_*.json``) into ``build/full/`` at run time, runs them side by side on an
optimized Verilator build (at most ``FULL_JOBS`` at a time, or the runs named in ``FULL``) and writes the
figures of ``scripts/full_summary.py`` next to them. On the shared 15-core machine a run simulates 9 to
25 µs per second, depending on how many run beside it, so the 60 ms of full_rate take 45 minutes to an
hour and the others up to 35 minutes each (the release run's times are in release-1.0.md).

These runs never drain until their end, so the checker takes the moment each copy left its queue from
the log (``check.py --from-log``, described in the reference model's README). Copies, their order, every
admission and every counter are then checked as in the short cases, and every FREE_PAGES,
FREE_DESCRIPTORS and POOL_FREE sample must lie within what those departures allow, which shows that pages
are freed with the last copy. The testbench samples the receivers' cell counts and 18 registers every
250 µs, among them SRAM_WORDS_WRITTEN, SRAM_WORDS_READ, SRAM_TURNAROUNDS and SRAM_CYCLES_BUSY, from which
the SRAM efficiency is data words over busy cycles. A run is judged steady over the last two thirds of
the sampled span, cut into four parts: per-link utilization and mean occupancy must agree between parts
and show no trend.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it drives
     - Result (record in runs/)
   * - full_rate
     - 60 ms, every class, fanouts 1 to 32 at a mean of exactly three, the rate table's sustained lengths
       with equal ingress time each
     - every copy once and in order, no drop or refusal (DROP_BACKLOG read), links 72.5 to 74.2% over the
       last 40 ms, SRAM efficiency 94.4%, at most 1,570 copies waiting (release-1.0.md, full-rate.md); with
       three waiting places in the splitter the run of 703e352 lost six packets whole
       (full-rate-backlog.md)
   * - full_latency
     - the traffic of full_rate for 12 ms, a fanout-one probe of every class 7 µs after the previous one
       into its own destination
     - of 1,267 bounded latencies the median is 1,198 ns, the 99th percentile 1,430 ns and the largest
       1,740 ns; before the queue manager fix one was 2,010 ns (release-1.0.md, full-latency.md, R4)
   * - full_latency_burst
     - an idle engine, a fanout-one probe, then 40-byte packets to 32 empty queues right behind it
     - 1,238 ns at most; 2,478 ns before the queue manager fix, when picks paused while the queues woke
       (full-latency.md)
   * - full_length_56, _61, _64, _1500
     - 10 ms at fanout three, one length, default queue reserve and limit
     - sustained: links at 53.3, 98.5, 96.0 and 68.4%, the rate table's figures, nothing refused or
       dropped (R5, R9)
   * - full_length_57, _60
     - 10 and 16 ms at fanout three, queue reserve 8 and limit 16
     - not sustained, as the table says: links at 100%, the excess copies refused in the class-3 queues
       and counted, no frame dropped at the ingress (R9)
   * - full_starvation
     - the traffic of full_rate with a queue limit of 256, destinations 3, 10, 17 and 24 without credit
       for 8 ms, then with credit again while the stream goes on
     - 1,992 copies refused, only in the held queues, no drop, the other destinations at their rate,
       every count back to idle (release-1.0.md, full-starvation.md)
   * - full_exhaust_descriptors
     - 8,292 back-to-back 40-byte frames into queues without credit
     - exactly 8,192 committed and 100 counted in DROP_NO_DESCRIPTOR, every count back to idle after the
       drain (full-exhaust-descriptors.md)
   * - full_exhaust_pool
     - frames of fanout 31 and 32 into queues without credit until every reserve and shared entry is
       taken
     - POOL_FREE 0 after exactly 16,256 copies, 1,500 copies refused and counted per queue, every count
       back to idle after the drain (full-exhaust-pool.md)
   * - full_exhaust_pages
     - frames of two and three pages into queues without credit until every page is taken
     - FREE_PAGES 1 and 100 frames counted in DROP_NO_PAGE at exhaustion, every count back to idle after
       the drain (release-1.0.md, full-exhaust-pages.md)

   * - full_errors
     - the traffic of full_rate for 8.4 ms with 17 background ECC_INJECT writes: single and double errors in
       the SRAM; in the descriptor bodies, reference counts, page links and queue pool, each armed while
       every queue is held without credit for 50 µs; in two group entries that the host rewrites in the
       background; and single errors in the descriptor bodies, page links and queue pool with every queue
       running
     - singles corrected with the traffic unchanged; doubles as the specification's table of memories
       gives them (data_error on the fabric, copies skipped and descriptors quarantined, copies cut at a
       bad link with their queues going on, a copy skipped at a bad pool word, a group's frames dropped as
       fanout zero until it is written again); counts read over SPI within the model's prediction from the
       injections (full-errors.md)
   * - full_errors_free
     - the traffic of full_rate for 7.5 ms with 14 background ECC_INJECT writes while every queue runs:
       single and double errors in the free-page FIFO, the free-descriptor FIFO, the pool word, the pool
       mirror and both together, and in a page link after a packet's first page; then a pool word and
       mirror flipped on a push onto the pool's free list
     - B1, B2, B6, B11: one bad word costs at most its page, descriptor, copy or the rest of one chain,
       LOST_PAGES and QUARANTINED grow by those amounts only, the rate holds (full-errors-free.md)
   * - full_lost_pages
     - a page link after the first page of a 9,216-byte packet of fanout two flipped twice, then traffic
       of every length and a core reset
     - both copies cut at the bad link, the free walk adds the rest of that one chain to LOST_PAGES, and a
       core reset gives the pages back (full-errors.md)
   * - full_latency_backlog
     - 64-byte packets of fanout 32 at the full ingress rate for 6.5 ms, with fanout-one probes into empty
       queues of three other classes every 5 µs
     - every probe within 2 µs (1,109 probes, largest 1,410 ns), the packets refused whole at the
       splitter's twelve places counted in DROP_BACKLOG, 544 of them (release-1.0.md,
       full-latency-backlog.md)

The runs on the release RTL are listed in release-1.0.md. The victim of each injection in full_errors comes from
the testbench's log of the write that took it, so the run checks what each injection does, not which write it
lands on. Errors in the free structures are in full_errors_free. A window of 1,024 cells never lets a credit
bind in the rate runs, and in the exhaustion runs the sampled free counts are not checked.