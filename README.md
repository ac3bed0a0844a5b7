# bardolino-mcast

Production image of a fabric line card's multicast replication engine on a Lattice LFE5U-85F, speed grade 8,
CABGA381. One 1.6 Gb/s LVDS ingress link brings packets that carry a multicast group ID and a class. Each
packet is written once into two 1M x 36 ZBT SRAMs, split by its group's 32-bit destination bitmap into up to
32 destinations times four classes of queue, and read once per destination as 64-byte cells onto four
2 Gb/s LVDS fabric links under credits that the fabric returns on its own link. A host drives the registers
over SPI.

The design is described in `doc/`: the specification (`doc/specification.rst`), every port, register and
collision outcome (`doc/interface.rst`), the pin and bank plan (`doc/pinout.rst`), the clock and reset plan
with every interface timing budget (`doc/clocks.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`) and the test plan (`doc/test_plan.rst`).

## Build and test

The tools are Yosys with synth_ecp5, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog and Python 3 (standard
library only); `make model` also needs rumur (`apt-get install rumur`). Results go to `build/`.

| Command | What it does | Time on 15 cores |
|---|---|---|
| `make test` | the CI checks: lint, unit tests, reference-model tests, pin and flow checks, planted faults, the top-level cases with line coverage, and, beside them, synthesis and packing of the whole design and the four-state run under Icarus | see Status |
| `tb/top/run.sh CASE...` | one or more top-level cases under Verilator, checked against the reference model | 25 to 120 s a case |
| `make full` | the full-length runs (`tests/cases/full_*.json`), stimulus generated at run time, checked against the reference model, figures from the logs (outside CI; `FULL=...`, `FULL_JOBS=...`) | 10 s to 45 min a run, 6 at a time |
| `make netlist-smoke` | every short case that the netlist can run, on the synthesized netlist (outside CI; `NETLIST_CASES=...` for others) | about 18 min |
| `make model` | both Murphi models and their bug variants (outside CI) | about 10 min |
| `make pnr-seeds` | synthesis, then place and route on seeds 1 to 4 side by side, ecppack, per-clock summary, hold, crossing, kept-state reset and I/O cell checks, per-unit utilization and placement, the routed delays of the interface paths and a placement picture in `build/pnr/seedN/` (outside CI) | about 13 min |
| `make pnr SEED=N` | the same on one seed | |
| `make ooc` | every unit alone, out of context, about a third above its clock, three seeds each (outside CI) | |
| `make release` | every full-size result from a clean checkout: `test`, then `pnr-seeds`, `full`, `netlist-smoke`, `model` and `ooc` side by side | 1 h 1 min (release run) |

`.ci/run` installs what is missing and runs `make test`. A stage reruns when the content of its inputs
changes (`flow/stage.sh` keeps a hash), not their dates.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | SECDED, dual-clock FIFO with per-side resets, synchronizers, reset synchronizer |
| `rtl/core` | packet writer, page allocator, descriptor manager, group splitter, queue manager, scheduler, core registers, core top |
| `rtl/sram`, `rtl/fabric` | SRAM controller; cell buffers and fabric transmitters |
| `rtl/ingress` | ingress and credit receivers |
| `rtl/host` | SPI target, management registers, register bridge, clock-loss monitors |
| `rtl/top` | `mcast_top`, clock generator and I/O shells |
| `constraints` | the frozen pin and clock constraints |
| `model` | Murphi models of the copy lifecycle and the reference-count pipeline |
| `refmodel` | reference model, scenario generator and log checker |
| `tb/unit`, `tb/top`, `tb/models` | unit testbenches, the top-level testbench, board and ECP5 primitive models |
| `tests/cases` | scenarios (JSON), generated stimulus files, bad constraint files, planted-fault table inputs |
| `flow`, `scripts` | synthesis, place and route, report and check scripts |
| `runs` | a short record of every run that decided something |

## Status

Release 1.0 is commit 85b2fd1. Every figure below comes from its release run (`runs/release-1.0.md`), made
from a clean checkout of that commit with build/ empty, unless the row names another run. The release run
of the earlier commit 703e352 lost copies in full_rate without showing it (`runs/full-rate-backlog.md`), and
its record is kept as `runs/release-candidate-703e352.md`. The commits after 85b2fd1 change records,
documents, two planted-fault rows (run in CI on d6228cc) and the loader of the interface-path report (the same
tables on the four release seeds), not the RTL, the testbenches or the flow's settings.

| Item | Target | Result | Met | Commit, run |
|---|---|---|---|---|
| CI (`make test`) | green in about 20 min | 10 checks pass in 13 min 18 s on the release checkout; `.ci/run` on a clean clone with an empty HOME passes in 13 min 18 s (`runs/ci-local.md`) | yes | 85b2fd1, release run; d6228cc, `runs/ci-local.md` |
| Top-level cases at the pins against the reference model | all pass | 21 of 21 short cases (queue_flush among them), no known misses | yes | 85b2fd1, release run |
| Line coverage of the RTL by the top-level cases | 90% | 3,257 of 3,483 lines, 93.5%; the largest uncovered blocks and why each is not reached are in `runs/coverage.md` | yes | 85b2fd1, release run |
| Four-state run after reset (Icarus), no unknown control output | pass | `four_state` passes, no unknown output after reset; it failed on the first release attempt (d84a29c), whose new link counters kept an unknown from before the first reset, and the fix followed (`runs/release-1.0.md`) | yes | 85b2fd1, release run, `runs/four-state.md` |
| Smoke test on the synthesized netlist | `smoke` and every short case the netlist can run | all 20 short cases that the netlist can run pass, smoke among them, after the ECP5 model self-test and the group splitter's netlist unit test (41 of 41); queue_flush is left out because it arms an on-chip ECC injection, whose check needs the testbench's monitor | yes | 85b2fd1, release run, `runs/netlist-smoke.md` |
| Whole-design synthesis and packing | packs | 39,055 of 83,640 LUT4 slots (logic, carry and LUT RAM), 19,439 FF, 163 of 208 EBR, 142 I/O; Yosys: 27,557 LUT4, 2,287 CCU2C, 893 TRELLIS_DPR16X4 | yes | 85b2fd1, release run |
| Full place and route, committed seed and three others | every clock met on the committed seed and at least one other, all four reported | every clock met on all four seeds; core clock 103.81, 96.80, 96.97 and 98.53 MHz against 90; right fabric clock 186.36, 169.15, 183.08 and 171.29 MHz against 125; nextpnr 565 to 661 s a seed; no hold violation reported | yes, hold aside (next row) | 85b2fd1, release run |
| Hold | no violation | nextpnr checks hold on every routed run and fails on a violation; none reported. Its model gives no clock skew inside a clock and no hold at the I/O registers, so this does not show hold is met | no, not shown | `runs/hold-analysis.md` |
| Clock-domain crossings | every crossing listed, synchronized and bounded in the routed delays | every bounded row met on all four seeds; a synchronizer fed through logic fails the check on the netlist (CI) and on every seed | yes | 85b2fd1, release run, `runs/crossing-check.md` |
| I/O cells and pins on the routed design | every port on its pin with its standard, every interface register in its I/O cell as the budgets assume | 142 port bits and 133 I/O logic cells as planned on all four seeds; the routed delays of the interface paths are in doc/floorplan.rst | yes | 85b2fd1, release run, `runs/io-check.md` |
| Bitstream | packs | ecppack on all four seeds | yes | 85b2fd1, release run |
| Every unit alone, a third above its clock | 120 / 200 / 167 / 133 / 67 MHz | 12 of the 14 units meet their target on all three seeds. The group splitter, with twelve waiting places now, meets 120 MHz on two (123.59, 122.17 and 110.69 MHz), and the ingress receiver, unchanged, 133 MHz on one (136.44, 127.83 and 121.91 MHz); the queue manager is at 126.84, 127.53 and 124.10 MHz | yes on at least one seed each, partly on all three (known issue 3) | 85b2fd1, release run |
| Rate at a mean fanout of three, 1.6 Gb/s, 60 ms (full_rate) | no drop, invariants, SRAM efficiency at least 70% | PASS against the reference model: 308,423 copies, each once and in order; loss none (every drop and refusal counter, DROP_BACKLOG among them, reads 0); links 72.5, 74.0, 72.9 and 74.2% over the steady window (22 to 62 ms), SRAM efficiency 94.4%, 1.714 M frames/s, at most 1,570 copies waiting (POOL_FREE 14,686) | yes | 85b2fd1, release run |
| Small packets, fanout three (R5, R9) | the rate table's rows | 56, 61, 64 and 1,500 bytes sustained (links 53.3, 98.5, 96.0 and 68.2 to 68.5%, loss none); 57 and 60 bytes not sustained, as the rate table says: links at 100%, 2,526 and 1,000 copies refused and counted, no drop at the ingress; every run checked against the reference model | yes | 85b2fd1, release run |
| Fanout-one latency under load (R4) | 2 us | full_latency (mixed traffic): 1,267 bounded samples, median 1,198 ns, 99th percentile 1,430 ns, largest 1,740 ns; full_latency_backlog (64-byte packets of fanout 32 at the full ingress rate): 1,109 probes, median 1,174 ns, largest 1,410 ns, 544 packets refused whole at the splitter's twelve places and counted in DROP_BACKLOG; full_latency_burst largest 1,238 ns; derived worst case 1.94 us | yes | 85b2fd1, release run |
| Credit starvation at full load, exhaustion of descriptors, pool entries and pages | drop and count as specified, recover to idle counts | starvation: 1,992 copies refused, only in the held queues, no drop; descriptor exhaustion: 100 frames in DROP_NO_DESCRIPTOR; pool exhaustion: 1,500 copies refused, in the queues the model predicts; page exhaustion: FREE_PAGES 1 and 100 frames in DROP_NO_PAGE; every free count back to idle after the drain, all against the reference model | yes | 85b2fd1, release run |
| Errors under load: full_errors (17 injections) and full_errors_free (14 injections in every free structure) | singles corrected, doubles cost at most their page, descriptor, copy or the rest of one chain, counts match | both pass against the model's prediction from the logged writes. full_errors: 43,281 copies, 36 reads, ECC_CORRECTED 102, ECC_UNCORRECTABLE 14, SRAM_CORRECTED 4, SRAM_UNCORRECTABLE 5, QUARANTINED 2, COPIES_SKIPPED 2, three copies cut at a bad link (COPIES_TRUNCATED 3) with their queues going on, LOST_PAGES 2, no queue frozen. full_errors_free: 32,860 copies, 40 reads, LOST_PAGES 17 (one free-page FIFO word and the rest of one chain), QUARANTINED 1 (one free-descriptor FIFO word), COPIES_SKIPPED 1, COPIES_TRUNCATED 3, one queue frozen by a pool word and its mirror both bad, FREE_PAGES 16,365, FREE_DESCRIPTORS 8,189, POOL_FREE 16,255. full_lost_pages: LOST_PAGES 16 from one chain, given back by a core reset | yes, within known issues 6 and 11 | 85b2fd1, release run |
| Resume after clock loss and slips | resume within 100 us, no device reset | clock_loss, credit_retrain, resets and the three slip cases pass in CI against the model; worst case after a slip 92.3 us by arithmetic (known issue 4) | yes | 85b2fd1, release run; `runs/ingress-slip.md` |
| Eye training under skew, jitter and duty-cycle distortion | every lane at least 0.42 ns from an edge | eye_skew and every CI case pass the eye monitor; closest 657 ps (ingress) and 604 ps (credit) | yes | 85b2fd1, release run (pass); figures 88c8f75, `runs/eye-training.md` |
| Unit tests written from the documents | every unit the documents changed | count pipeline, queue manager, scheduler, SRAM controller, page allocator, descriptor manager and queue flush pass among the 20 unit testbenches; the flush test keeps three listed misses (known issue 8) | partly | 85b2fd1, release run, `runs/unit-tests-from-spec.md` |
| Pin and bank plan, frozen, with its check | every port placed, LVDS rules, VCCIO per bank | check passes, nine bad constraint files fail | yes | 85b2fd1, release run; `runs/pins-and-clocks-feasibility.md` |
| Protocol models (`make model`) | both pass, bug variants caught, each under 5 min | pass, the flush among the copy-lifecycle runs; all three bug variants caught; longest run 113 s | yes | 85b2fd1, release run, `runs/model-*.md` |
| Planted faults caught by CI | at least 3, one in constraints or flow, one from every changed unit | 24 rows: 23 live rows caught (3 by time-out) and one marked equivalent, with rows in the constraints and the flow and a row from every unit the release changed (cell buffer M025, group splitter M026) | yes | d6228cc, CI run, `runs/mutants.md` |
| External interface timing | a budget for every interface, assumed figures marked | budgets for the SRAM, ingress, credit, fabric, SPI, oscillator and reset in doc/clocks.rst; not checked by a tool (known issue 2) | partly | `runs/io-check.md`, `runs/spi-read-timing.md` |

## Known issues

1. **Hold is not shown to be met.** nextpnr-ecp5 0.11.1 checks hold on every routed run and fails the run on a
   violation, and none was reported. But it puts no skew on the primary clock network, gives the I/O registers
   no hold time and does not check inputs from pads, so within one clock a violation cannot show
   (runs/hold-analysis.md). Between clocks related through logic its offset also looked reversed on small
   designs; no clock of this design is related to another.
2. **I/O timing rests on assumed figures.** nextpnr does not time paths to and from pins. Every budget is in
   doc/clocks.rst (Interface budgets), and every routed seed is checked for the I/O cells the budgets assume
   (runs/io-check.md), but the check covers nextpnr's configuration, not silicon. The SRAM figures come from two
   data sheets and the SRAM input hold of 0.5 ns is still a typical figure (the budget tolerates up to 2.83 ns).
   The PLL limits come from ecppll and secondary sources, not the data sheet itself, and lock was seen only in
   the behavioural model. The LVDS receivers on the true pins of C/D pairs are allowed by the Trellis database
   with the x2 gearing and edge clocks, but no Lattice document found gives their performance at 400 Mb/s. The
   oscillator's jitter limit and the credit link's DELAYG-to-clock mismatch (1.19 ns of room) are not measured.
   spi_miso and host_interrupt_n leave from fabric flip-flops, whose routes to the pad take 4.9 to 6.3 ns on the
   four release seeds; with the assumed 2.0 ns output buffer MISO then leaves the pin up to 8.6 ns after its
   edge (seed 3), beyond the 2 to 8 ns that the SPI read budget allows, which its 24.5 ns of setup margin covers
   (doc/floorplan.rst). The SRAM data pins have no pull and float in idle and turnaround cycles, and a glitch on
   board_reset_n resets the whole engine, so the board must filter it.
3. **Timing margins.** On the release run every clock is met on all four seeds. The core clock has the
   thinnest margin: 15.3% on the committed seed 1 and 7.6% on seed 2 (96.80 MHz), its worst paths in the
   queue manager or from the count port through the group splitter, which now sits at the left edge, into the
   queue manager's enqueue ready (doc/floorplan.rst). The fabric clocks have 35% or more since the link's
   started counters count from a registered pulse. Out of context the queue manager has 3 to 6% margin at
   120 MHz; the group splitter meets 120 MHz on two seeds of three, its margin thin across its count stage,
   its main stage and the load enables of its twelve places (a trial of a faster encoder did not fix it,
   runs/ooc-group-splitter.md); and the ingress receiver meets 133 MHz on one seed of three.
4. **Slip recovery limits.** The receiver follows slips that leave the lanes within 20 bits of each other; larger
   slips and eye drift without a slip still need the packet processor to retrain. A payload that carries a
   whole valid frame with its delimiter and CRC can be delivered as a packet if the search meets it while
   framing is lost, and a stream whose every payload carries a delimiter keeps a searching receiver from
   locking; without scrambling or escaping this cannot be ruled out (review row L5). A payload that mimics the
   training sequence costs its frame, a retrain count and up to 49 us of traffic. A single bit error in a gap
   word, or a frame with an illegal length, counts a realignment and raises interrupt bit 1 although no frame is
   lost. The 92.3 us worst case after a slip in header word 1 rests on arithmetic; no case forces it. The new
   IDLE value (0xCCCC) and the two IDLE words after training must be adopted by the packet processor.
5. **Eye training figures are assumed.** The 0.42 ns margin takes the input register's setup and hold (0.32 ns)
   from a technical note's example and adds one sweep step for drift. The DELAYF tap (25 ps), its direction, the
   MOVE protocol and the gearbox bit order follow Lattice's simulation models, not silicon. The jitter model is
   bounded (three uniform draws), each case uses one seed, and the credit lanes are sampled 0.975 ns early in
   simulation because the models have no clock insertion delay. Training takes up to 20.3 us of the 40 us
   training sequence, and only about 30 us remain after a clock loss's 10 us clock check.
6. **Full-length run limits.** The victim of every injection, and for the free structures the moment its word is
   popped, is taken from the testbench's log, which a monitor writes from the design's own write ports and
   apply flags; the errors runs check what an injection does, not which write it lands on, and a word that is
   never popped counts as nothing. No run has cut the pool's free list (a pool word and its mirror both bad on a
   free-list push), so a nonzero LOST_POOL_ENTRIES has been seen only in the unit tests. The model does not
   predict a flush of a queue with copies possibly on the wire, so refusals during a flush and a head copy cut
   by a flush are checked in the unit tests only. Page numbers are known to the model only until 1,024 pages
   could have been freed after a core reset, so foreground SRAM flips work only early in a case. Sampled reads
   delay background ECC_INJECT writes, so full_errors_free has no sampled rate figures; its rate is shown by no
   drop at the ingress. In the exhaustion runs the sampled free counts are not checked, because the model's
   time runs ahead of the testbench's after SPI commands and drains, and the model counts shared pool entries by
   occupancy where the specification and the RTL tag each entry when it is taken. The default queue limit of
   4,096 lets the descriptors run out before held queues fill, so the starvation run lowers it to 256. The
   1,024-cell credit window never binds in the rate runs. The steady state is judged from the printed figures,
   not by an automatic pass or fail. For every frame the model counts the held pages, descriptors and entries
   over every live packet, so a copy that never leaves its queue makes the check of a long run slow; the check
   of a full-length run therefore fails after 30 minutes and names the oldest copies still at a queue's head.
   The rate runs fail their summary on any drop or refusal counter that is not zero or was not read.
7. **Fanout-one latency.** The derived worst case is 1.94 us; a fanout-one copy that passes does not wait for
   the group splitter's backlog (one packet being split and up to twelve waiting). The largest measured latency
   is 1,740 ns over 1,267 samples of mixed traffic and 1,410 ns over 1,109 probes behind back-to-back 64-byte
   packets of fanout 32 (release run). No run forces the derived case, and the 0.44 and 0.34 us items (enqueue
   to read request, wait for the slot boundary) come from earlier measurements. A fanout-one packet that cannot
   pass because a waiting packet has a copy for its queue waits behind it; only the splitter's unit test covers
   that. The reference model's time for a packet in the splitter, and so its bound on when the splitter may
   refuse a packet, is an estimate from the unit test and full_rate, not derived: a packet of fanout 31 took 2.7
   cycles a copy there against the model's 1.1. The twelve places are sized by a replay of the full_rate mix
   (scripts/splitter_backlog.py, at most 8 waiting with that slow time for every large fanout), not by a bound
   on the queue manager's rate. The model's margin for copies that may have left their queue before a waiting
   frame's copies arrive grows with that estimated wait (three times it), which makes more admissions in
   full_latency_backlog taken from the log. Under overload the ingress FIFO drops frames that no counter records
   (853 in the run on the earlier RTL). While some queue's head copy stays expedited (its link down, for
   example), picks are never held, so wake-ups and loads get only the cycles without a pick; link room should
   bound this, but no test forces it.
8. **Findings of the unit tests written from the documents.** The earlier listed misses are settled
   (runs/unit-tests-from-spec.md, Settled). The queue flush test keeps two listed misses, both from one cause not
   found: after a flush and a copy sent through the flushed queue, POOL_FREE reads one low with no copy held
   although every entry can be taken, and it stays one low after entries have been written off. Of that test's checks only five
   have been seen to fail on a planted fault. The units' own ports are not described in doc/interface.rst.
9. **Crossing check limits.** The status levels are now registered in their own domain before they cross, and
   the check fails a synchronizer fed through logic, on the synthesized netlist in CI and on every routed seed.
   It looks only at a first flop's data input, not its clock enable or reset, and finds flops by cell name. The
   72 flops of the SRAM injection mask are fed through logic and allowed as data held still by a handshake.
10. **SPI read margin.** MISO now changes 30 to 50 ns after each sampled SCK rising edge, from a register on the
    falling edge of the management clock, which leaves 24.5 ns of setup and 22.5 ns of hold at a 10 MHz SCK on
    assumed host and pad figures (runs/spi-read-timing.md). The top-level testbench's SPI host has no board
    delays; the host unit test checks them. SCK has no glitch filter.
11. **Bounded loss limits.** One bad word costs at most its page, descriptor or copy, or the rest of one chain
    (at most 18 pages). Beyond that: a pool word bad together with its mirror freezes its queue (the host
    flushes it), or on the free list cuts the list and writes off the entries below it, about 5,500 under the
    traffic of full_rate; a copy skipped at a bad pool word or body leaves its packet's descriptor and pages held
    until a core reset (pages of a bad body are not counted in LOST_PAGES); a bad free-FIFO word counts as free
    until it is popped. The small queues in flip-flops and LUT RAM (chain-free requests, FIFO head buffers,
    prefetches, the descriptor manager's free and quarantine queues) and the per-queue state (heads, tails,
    counts, cursors) carry no SECDED. ECC_INJECT memory 9 flips the mirror only for bit numbers 0 to 20.
12. **Flush and truncation release early.** A flush or a copy cut at a bad link releases the copy while an
    earlier cell of it may still wait for its SRAM read, because only a last cell has a completion. The
    free-page FIFO's reuse distance of 1,024 pages covers this except when the buffer is nearly full; the
    copy-lifecycle model shows the case. The flush waits for picks in flight by a contract read from the
    scheduler's RTL (a pick is in flight within 4 cycles of queue_ready and until its cell serializes or is
    flushed), which the queue manager checks in simulation and every top-level case now fails on. A copy
    written off by a flush keeps its place in the shared part of the pool until a core reset. A release
    waits while completions take every cycle of the decrement port, which the cell rate bounds; the core's
    merge has no unit test of its own. The fabric must discard a copy that ends without its last cell when
    the queue's next copy starts.
13. **Credit loss by message time.** With eight bad messages taking 0.96 us, the 2 us no-good-message rule can
    never fire first; it is tested in the credit receiver's unit test with the limit raised to 32.
14. **Queue pool sentinels.** Each queue keeps one pool entry as its tail sentinel, so 16,256 of the 16,384 entries
    hold copies and an idle engine reports POOL_FREE = 16,256.
15. **Counts.** Reference-count underflows cannot be caused from the pins in a working design, so
    COUNT_UNDERFLOWS is tested in unit tests only. The data_error flag of a completion reflects only the copy's
    last cell (the cell header carries each cell's own flag). DROP_BACKLOG counts the packets the splitter
    refuses whole, which also appear in FRAMES_GOOD.
16. **Packet writer waits.** It waits up to 16 core cycles for a free page or descriptor before dropping a packet,
    rather than dropping at once.
17. **Per-queue statistics sweep.** After the configuration reset the 128 per-queue statistics are cleared over
    128 core cycles; events in those cycles are not counted.
18. **Reference model bounds.** The reference model does not know the engine's timing; it uses fixed bounds
    (refmodel/README.md) and accepts a documented set of outcomes around resets, clock losses and slips, so those
    checks are looser than the ordinary ones. The full-length runs take each copy's departure from the log.
    Scheduling between queues (class 0 priority, weights) is not judged at top level; the scheduler's unit tests
    measure it.
19. **Model cuts.** The copy-lifecycle model allows one disruptive event per run (the flush among them), one link
    and class, two queues, and checks liveness as reachability, not under fairness; it does not model memory
    errors, so unreached and skipped copies and copies cut at a bad page link are not in it, and a flush of a
    queue whose link is in reset is tested only in the queue manager's unit test (runs/model-copy-lifecycle.md).
20. **Clock monitor.** A present clock is watched only for absence, not for frequency; a word clock near three
    times nominal would alias into the release window.
21. **Expedited head and the slot.** A queue whose head copy is expedited waits for its link's expedite slot and
    is never sent as an ordinary cell instead; a busy slot therefore delays it by up to one cell time.
22. **Resources above the estimate.** The design uses 163 of 208 block RAMs (78%) against the requirements'
    estimate of 142, because of the free FIFOs (30) and the pool mirror (21). Its logic, 39,055 LUT4 cells
    after packing (47%), stays below the estimate of 52,000 LUTs, but by `scripts/unit_utilization.py` on the
    release netlist the scheduler takes 8,757 LUT4 (a carry cell counted as two) against its 6,000; the queue
    manager takes 6,526 LUT4 and 524 LUT RAM cells against 7,000.
23. **One waiting SPI request.** The SPI target holds one request at a time; this is safe only because every
    access is answered within about 1.4 us, well inside a transaction.
24. **Netlist smoke test limits.** The DP16KD pin mapping of the project's block RAM model follows Yosys's memory
    mapping, because Lattice's memory guide was not found; the netlist uses only port A writes with the clock
    enables tied high, so the rest of the model is checked only by its self-test. The netlist run has no delays,
    and the flip-flops whose reset value is one start at one there, as in hardware (REGSET, as Trellis
    configures it; host_interrupt_n among them, so the interrupt pin is inactive after configuration), where the
    RTL simulation starts them at zero. Cases that arm an on-chip ECC injection (queue_flush) do not run there.
25. **Testbench leftovers.** `tb_top`'s own `wait_until` can still produce a zero delay when a gap is under 0.5 ps,
    and Verilator prints a ZERODLY warning for every delay computed at run time. The ingress source runs every
    lane 20 ns late, so that early slips have bits to take.
26. **Unit tests by their writers.** Besides the units with tests written from the documents (count pipeline,
    queue manager, scheduler, SRAM controller, page allocator, descriptor manager, queue flush), the unit
    testbenches were written by the writers of their units. The three new testbenches written from the
    documents repeat each other's reporting block and run script, which could be shared.
27. **Per-queue drop thresholds by class are not built.** The requirements' later change adds them, extending
    the queue manager and register bank by under a tenth, with the image closed again on the same pinout. The
    design has one QUEUE_LIMIT for every queue, and no register, RTL, test or document holds a threshold per
    queue or per class. The work on this image has gone to the release targets and to mending the defects
    found at its pins, and the change has not been started.
