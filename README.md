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
| `make model` | both Murphi models and their bug variants (outside CI) | about 16 min |
| `make pnr-seeds` | synthesis, then place and route on seeds 1 to 4 side by side, ecppack, per-clock summary, hold, crossing, kept-state reset and I/O cell checks, per-unit utilization and placement, the routed delays of the interface paths and a placement picture in `build/pnr/seedN/` (outside CI) | about 13 min |
| `make pnr SEED=N` | the same on one seed | |
| `make ooc` | every unit alone, out of context, about a third above its clock, three seeds each (outside CI) | |
| `make release` | every full-size result from a clean checkout: `test`, then `pnr-seeds`, `full`, `netlist-smoke`, `model` and `ooc` side by side | 67 min (release run of 1de9f14) |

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

Release 1.5 is commit 1de9f14. Every figure below comes from its release run (`runs/release-1.5.md`), made
from a clean checkout of that commit with build/ empty, unless the row names another run. Release 1.5 pauses a
link's ordinary picks for its fanout-one packets, which bounds runs of them whatever barrier cells go ahead
(`runs/link-pause.md`), on the pinout of release 1.1. The commits after 1de9f14 change records and documents,
and 92ad0bd the testbench's pause monitor (one ring of decision times per link, and an error where more than
64 decisions of a link are open); none changes the RTL.

| Item | Target | Result | Met | Commit, run |
|---|---|---|---|---|
| CI (`make test`) | green in about 20 min | 10 checks pass as the first stage of the release run; `.ci/run` on a clean clone with an empty HOME passes in 20 min 5 s on cff2498 and 20 min 20 s on 92ad0bd, 11 min of it the 43 planted-fault rows | yes | 1de9f14, release run; cff2498 and 92ad0bd, local CI (`runs/ci-local.md`) |
| Top-level cases at the pins against the reference model | all pass | 31 of 32 short cases pass and fanout_one_stream_round_robin is a listed miss (known issue 31); among those that pass are fanout_one_barrier_cells, which fails on the RTL of release 1.4 (12 of 655 judged latencies above 2 us), fanout_one_run, whose probes behind copies enqueued during a run fail on that RTL (16 of 17), fanout_one_stream, which fails on a first form of the pause (5b8ae20), fanout_one_ordinary_ahead, which fails on the RTL of release 1.3, drop_thresholds, which fails on the RTL without thresholds, and link_reset_cut, flush_link_down, latency_after_last_pick, sram_reset_injection and group_readback_errors, which fail on the 1.0 RTL | no, one listed miss | 1de9f14, release run |
| Line coverage of the RTL by the top-level cases | 90% | 3,488 of 3,700 lines, 94.3% | yes | 1de9f14, release run |
| Four-state run after reset (Icarus), no unknown control output | pass | `four_state` passes | yes | 1de9f14, release run |
| Smoke test on the synthesized netlist | `smoke` and every short case the netlist can run | ECP5 model self-test, the splitter's netlist unit test (108 of 108) and 29 of the 30 short cases that the netlist can run pass, and fanout_one_stream_round_robin fails as on the RTL (known issue 31); queue_flush and group_readback_errors are left out because they arm an on-chip ECC injection, whose check needs the testbench's monitor | yes, but for that listed miss | 1de9f14, release run |
| Whole-design synthesis and packing | packs | 41,682 of 83,640 LUT4 cells, 21,694 FF, 163 of 208 EBR, 142 I/O | yes | 1de9f14, release run |
| Full place and route, committed seed and three others | every clock met on the committed seed and at least one other, all four reported | every clock met on seeds 1, 2 and 4; seed 3 misses the core clock (89.77 MHz) and the ingress clock (84.65 MHz, known issue 3); core clock 93.54, 102.65, 89.77 and 96.99 MHz against 90; fabric clocks at least 137.55 MHz on the passing seeds against 125; no hold violation reported | yes, hold aside (next row) | 1de9f14, release run |
| Hold | no violation | nextpnr checks hold on every routed run and fails on a violation; none reported. Its model gives no clock skew inside a clock and no hold at the I/O registers, so this does not show hold is met | no, not shown | `runs/hold-analysis.md` |
| Clock-domain crossings | every crossing listed, synchronized and bounded in the routed delays | all 47 bounded rows met on all four seeds (the nine reset and start-up rows carry no bound); the reset check of the netlist finds no kept register stepped by an asynchronously asserted reset (it failed on the 1.0 RTL with 92 problems); the link pause adds no crossing | yes | 1de9f14, release run; `runs/reset-check.md` |
| I/O cells and pins on the routed design | every port on its pin with its standard, every interface register in its I/O cell as the budgets assume | 142 port bits and 133 I/O logic cells as planned on all four seeds | yes | 1de9f14, release run |
| Bitstream | packs | ecppack on all four seeds | yes | 1de9f14, release run |
| Every unit alone, a third above its clock | 120 / 200 / 167 / 133 / 67 MHz | every unit meets its target on at least one seed; the group splitter on two of three (126.17, 121.80 and 119.27 MHz), the ingress receiver on one (131.84, 133.21 and 127.89 MHz), the other twelve on all three, the scheduler at 124.07 to 126.12 MHz and the SRAM controller at 219.44 to 244.50 MHz | yes on at least one seed each, partly on all three (known issue 3) | 1de9f14, release run |
| Rate at a mean fanout of three, 1.6 Gb/s, 60 ms (full_rate) | no drop, invariants, SRAM efficiency at least 70% | PASS against the reference model: 308,423 copies, each once and in order; loss none (DROP_BACKLOG and COPIES_REFUSED 0); links 72.5, 74.0, 72.9 and 74.2% over the steady window, SRAM efficiency 94.4%, the same figures as release 1.4 with the link pause | yes | 1de9f14, release run |
| Small packets, fanout three (R5, R9) | the rate table's rows | full_length_56, _57, _60, _61, _64 and _1500 pass against the reference model; 57 and 60 bytes are not sustained, as the rate table says, and their refusals are counted | yes | 1de9f14, release run |
| Fanout-one latency under load (R4), from the packet's last byte | 2 us | full_latency: 1,268 bounded probes, median 1,212 ns, 99th percentile 1,420 ns, largest 1,478 ns; full_latency_backlog: 1,109 probes, largest 1,370 ns; full_latency_burst largest 1,288 ns; fanout_one_barrier_cells, runs with up to four barrier cells close together on links kept at about 240 ordinary cells, 619 judged lines 1,044 to 1,335 ns; fanout_one_ordinary_ahead 550 judged lines 1,036 to 1,347 ns; fanout_one_run 311 judged lines 1,032 to 1,365 ns; latency_after_last_pick 1,042 to 1,296 ns; derived worst case 1.96 us for a single packet and every packet of a run, whatever barrier cells go ahead of it (known issue 7) | yes | 1de9f14, release run |
| Credit starvation, exhaustion of descriptors, pool entries and pages | drop and count as specified, recover to idle counts | full_starvation and the three exhaustion runs pass against the reference model | yes | 1de9f14, release run |
| Errors under load: full_errors and full_errors_free | singles corrected, doubles cost at most their page, descriptor, copy or the rest of one chain, counts match | both pass against the model's prediction from the logged writes, as does full_lost_pages | yes, within known issues 6 and 11 | 1de9f14, release run |
| Resume after clock loss, slips and domain resets | resume within 100 us, no device reset | clock_loss, credit_retrain, resets, link_reset_cut, flush_link_down and the three slip cases pass against the model; worst case after a slip 92.3 us by arithmetic (known issue 4) | yes | 1de9f14, release run; `runs/ingress-slip.md` |
| Eye training under skew, jitter and duty-cycle distortion | every lane at least 0.42 ns from an edge | eye_skew and every CI case pass the eye monitor | yes | 1de9f14, release run (pass); figures 88c8f75, `runs/eye-training.md` |
| Unit tests written from the documents | every unit the documents changed | the seven testbenches written from the documents pass among the 20 unit testbenches; the scheduler test from the documents, the group splitter test and the queue manager test from the documents check the link pause and were each seen to fail on planted faults; the flush test keeps two listed misses of one cause, the SRAM controller test one and the scheduler test one (known issues 8 and 21) | partly | 1de9f14, release run; `runs/link-pause-tests.md` |
| Pin and bank plan, frozen, with its check | every port placed, LVDS rules, VCCIO per bank | check passes, nine bad constraint files fail | yes | 1de9f14, release run |
| Protocol models (`make model`) | both pass, bug variants caught, each under 5 min | pass, with the expedite barriers and the core reset's flush rule: ten copy-lifecycle runs (among them the flush, the link-reset cut, two runs where the expedite places fill and one with a barrier of two cells of one queue) and two reference-count runs; eight bug variants caught, five of them for the expedite order and barriers; the longest run 199 s. The model has no link pause; its links pick ordinary cells at any time, which covers every order the pause allows (specification, Expedited first cells) | yes | 1de9f14, release run; `runs/model-copy-lifecycle.md` |
| Planted faults caught by CI | at least 3, one in constraints or flow, one from every changed unit | 43 rows: 41 live rows caught (4 by time-out), two marked equivalent, with rows in the constraints and the flow and rows M046 to M048 drawn in the scheduler, group splitter and queue manager for the link pause | yes | 1de9f14, release run; `runs/mutants.md` |
| External interface timing | a budget for every interface, assumed figures marked | budgets for the SRAM, ingress, credit, fabric, SPI, oscillator and reset in doc/clocks.rst; not checked by a tool (known issue 2) | partly | `runs/io-check.md`, `runs/spi-read-timing.md` |
| Per-queue drop thresholds by class (the requirements' later change) | built, image closed again on the same pinout | DROP_THRESHOLD_0 to _3 and THRESHOLD_DROPS_0 to _3; drop_thresholds passes at the pins; the core register block grew by 12.3% against the estimate of under a tenth (known issue 27) | yes | 1de9f14, release run; `runs/drop-thresholds.md` |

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
   spi_miso and host_interrupt_n leave from fabric flip-flops, which reach the pad 4.05 to 5.18 ns and 4.03
   to 6.11 ns after the clock edge on the four seeds of release 1.5 (nextpnr's arrival times, which include
   the clock to output). With the assumed 2.0 ns output buffer MISO then leaves the pin up to about 7.2 ns
   after its edge (seed 2, its flip-flop at X 45, 91 tiles away), inside the 2 to 8 ns that the SPI read
   budget allows, and 6.6 ns on seed 1. Release 1.4 had reached about 7.95 ns on one seed, so the margin
   depends on where the placer puts that flip-flop. The SRAM data pins have no pull and float in idle and turnaround cycles, and a glitch on
   board_reset_n resets the whole engine, so the board must filter it.
3. **Timing margins.** On the release 1.5 run every clock is met on seeds 1, 2 and 4, and seed 3 misses two:
   the core clock (89.77 MHz against 90, its worst path from the completion FIFO through the descriptor
   count arbitration into the group splitter, 8.94 ns of it routing) and the ingress clock (84.65 MHz against
   100, into the training state, 9.62 ns of routing). The ingress receiver did not change, and the splitter
   only gained its decision pulse, so we take both for placement. The thinnest margin on a passing seed is
   the core clock on seed 1, 3.9% (93.54 MHz, the same path, 8.68 ns of routing); release 1.4 had 8.9% there.
   The fabric clocks have 10.0% at least on the passing seeds (137.55 MHz, left, seed 4), their worst paths
   in the cell buffer's ordinary start, ring position and sent flags. An earlier place and route of the
   change (cd15ef7) missed the SRAM clock on seed 1 (137.84 MHz) in the SRAM controller's room flags, which
   now compare both outcomes ahead (runs/link-pause.md). Out of context the scheduler makes 124.07 to 126.12 MHz
   and the SRAM controller 219.44 to 244.50 MHz on all three seeds, the group splitter meets 120 MHz on two
   seeds of three (119.27 MHz on seed 3) and the ingress receiver 133 MHz on one. `make test` takes about
   20 min alone (28 min as the release run's first stage), 11 min of it the 43 planted-fault rows.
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
7. **Fanout-one latency.** A fanout-one copy into an empty queue is picked at once. If its queue's previous
   ordinary cell still waits for the wire, the copy carries a barrier, and the link sends only that queue's
   listed cells ahead of it (specification, Expedited first cells). From the splitter's decision to pass a
   fanout-one packet, its link picks no ordinary cell until the copy is answered ordinary or its expedited
   cell has started (the link pause, specification, Runs of fanout-one packets), so at most the four ordinary
   cells listed when a pause began go ahead of a run, barrier cells among them. The derived worst case is
   1.96 us from the packet's last byte for a single packet, for a copy whose previous cell still waits, and
   for every packet of a run, whatever barrier cells go ahead of it (1.93 us by counting choices from the
   decision). The derivation rests on the splitter, queue manager and scheduler waits of its table, on the
   reads of listed ordinary cells arriving before their slots, which is not derived, and on the 0.44 and
   0.34 us steps, which come from earlier measurements. In full_rate (858c031 and the release run) a
   fanout-one copy waited up to 56 core cycles from the splitter's decision to the queue manager's answer,
   where the table allows 6, and its expedited pick came up to 84 cycles after the decision, 2 more than the
   table's total of 82; the cause of that wait is not traced, and if it met the table's other worst cases the
   single packet's 1.96 us would become 1.98 us. On
   the RTL of release 1.4 the case fanout_one_barrier_cells had 12 of 655 judged latencies above 2 us (up to
   2,094 ns, case e69209c on 7b2c9c3); with the pause none are (the status table gives the figures).
   The pause has two costs. A copy of a larger fanout enqueued during a run is picked only after the run, so
   a fanout-one copy behind it into the same queue finds its queue not empty and waits for the run as an
   ordinary copy. In the 16 replays of fanout_one_barrier_cells, whose input once sent such a copy with a
   barrier at 2.09 us, it now leaves 7.26 to 7.71 us after its last byte, after the run. The second cells of
   two-cell fanout-one packets wait for a stream of them (known issue 31). A barrier cell that is sent out of
   ring order counts as started only when ring order reaches it, so under a run the link's room and that
   queue's in-flight flag (which a flush, a link-reset cut and a resynchronization drain wait for) come back
   late. An SRAM reset loses reads, and until the core reset's flush that follows it the ring is shifted
   against the scheduler's list, so a barrier can name the wrong cell in that time. After a core reset up to
   seven cells left from before the flush, three of them barrier cells sent out of ring order, can keep the
   started counts still for 0.77 us, longer than the 0.71 us after which a link settles; the scheduler then
   takes their starts as cells it never picked, which is safe only because no queue is picked before its 3
   to 4 us guard and those cells leave within 1.79 us. That rests on arithmetic, and the model has no time
   to check it. The copy-lifecycle model has no link pause; its links pick ordinary cells at any time.
   A fanout-one packet that cannot pass the group splitter because a waiting packet has a copy for its queue
   waits behind it and is enqueued as an ordinary copy; only the splitter's unit test covers that. The reference model's time for a packet in the
   splitter, and so its bound on when the splitter may refuse a packet, is an estimate from the unit test and
   full_rate, not derived: a packet of fanout 31 took 2.7 cycles a copy there against the model's 1.1. The
   twelve places are sized by a replay of the full_rate mix (scripts/splitter_backlog.py, at most 8 waiting with
   that slow time for every large fanout), not by a bound on the queue manager's rate. The model's margin for
   copies that may have left their queue before a waiting frame's copies arrive grows with that estimated wait
   (three times it), which makes more admissions in full_latency_backlog taken from the log. Under overload the
   ingress FIFO drops frames that no counter records (853 in a run on an earlier RTL). The testbench takes the
   packet's last byte at each lane's static skew, so it does not follow an ingress slip, and the checker knows
   only that a frame ends 20 to 70 ns after its last byte, not the exact offset. The specification's argument
   that two records of passing copies cover any two packets committed in a row takes frames to end at least 27
   core cycles apart, but a 40-byte frame and its gap are 28 words, about 25 core cycles, so the margin it
   derives is 4 cycles smaller than stated; the argument has not been rechecked with it.
8. **Findings of the unit tests written from the documents.** The earlier listed misses are settled
   (runs/unit-tests-from-spec.md, Settled). The queue flush test keeps two listed misses, both from one cause not
   found: after a flush and a copy sent through the flushed queue, POOL_FREE reads one low with no copy held
   although every entry can be taken, and it stays one low after entries have been written off. Of that test's checks only five
   have been seen to fail on a planted fault. The SRAM controller test keeps one listed miss: the request
   queues' ready flags are registers that the SRAM reset clears at its first edge, so a request presented in
   the cycle the reset asserts is taken while the domain is in reset. The scheduler test keeps the listed miss
   of known issue 21. The units' own ports are not described in doc/interface.rst.
9. **Crossing check limits.** The status levels are now registered in their own domain before they cross, and
   the check fails a synchronizer fed through logic, on the synthesized netlist in CI and on every routed seed.
   It looks only at a first flop's data input, not its clock enable or reset, and finds flops by cell name. The
   72 flops of the SRAM injection mask are fed through logic and allowed as data held still by a handshake.
   The reset check of the netlist (runs/reset-check.md) follows combinational paths only. A flip-flop that
   a reset clears synchronously still samples an asynchronously asserted reset and can go metastable at
   that edge, and kept state behind such a flip-flop passes the check (cells_sent behind the transmitter's
   position, the credit counts behind the receiver's state). Kept state spread over two registers that feed
   each other is found only where one of them launches a crossing, and memory writes are not checked. It
   counts a register as kept when its own output reaches its next value or it launches a crossing, and 36
   kept registers that are loaded again before any read after a reset are listed as exceptions. The FIFOs
   take their resets from reset_sync and may still move a word in the first two cycles of a side's reset.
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
    the queue's next copy starts. A fabric link reset cuts the head copy of each of its queues that has had
    cells picked, after that queue's picks have been read and flushed. No cell of the cut copy reaches the
    wire after the link returns only because the reset outlasts those reads: a reset through CONTROL lasts at
    least one SPI write (5.6 us) against about 0.4 us from a pick to the cell buffer, but the RTL does not
    enforce it. The cuts take about 7 core cycles a queue and may end a few microseconds after the link is
    back, which only delays its queues.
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
    checks are looser than the ordinary ones. Around a fabric link reset every copy that may be on the wire
    is optional, may arrive as a prefix of its cells, and counts as completed or truncated, so a whole copy
    lost from deep in a queue would not be caught. The full-length runs take each copy's departure from the
    log, and none of them resets a link. A `spi_poll` is one SPI read (about 6.75 us), so a bound it checks
    can be passed by up to that much.
    Scheduling between queues (class 0 priority, weights) is not judged at top level; the scheduler's unit tests
    measure it.
19. **Model cuts.** The copy-lifecycle model allows one disruptive event per run (the flush among them), one link
    and class, two queues (three in one run without events), two of the three expedite places, and checks
    liveness as reachability, not under fairness; it does not model memory errors, so unreached and skipped
    copies and copies cut at a bad page link are not in it, and a flush of a queue whose link is in reset is
    tested only in the queue manager's unit test. An expedite barrier travels with its cell, so the
    scheduler's four entries per link are not in it, and a barrier of two cells of one queue is reached only
    in its window-three run. Its core reset lets any of the link's unread requests be in the SRAM pipeline,
    voids the positions not committed once the pipeline has drained, and settles the link once that is done
    and nothing is left to send, so the 64 still cycles of the settle against barrier cells sent out of
    ring order after the flush are not in it (runs/model-copy-lifecycle.md).
20. **Clock monitor.** A present clock is watched only for absence, not for frequency; a word clock near three
    times nominal would alias into the release window.
21. **Order of expedited heads.** A queue whose head copy is expedited waits for one of its link's three places
    and is never sent as an ordinary cell instead. A head picked in round-robin order behind a blocked oldest
    head leaves its entry in the link's FIFO, and if its queue is loaded again before that entry reaches the
    front, the new head can be picked ahead of heads loaded before it (specification, Expedited first cells).
    The scheduler's unit test from the documents holds the strict load order and keeps that check as a
    listed miss. The FIFO takes one arrival per link and cycle, which relies on the queue manager loading one
    head per cycle.
22. **Resources above the estimate.** The design uses 163 of 208 block RAMs (78%) against the requirements'
    estimate of 142, because of the free FIFOs (30) and the pool mirror (21). Its logic, 41,992 LUT4 cells
    after packing (50%), stays below the estimate of 52,000 LUTs, but the scheduler alone synthesizes to
    9,342 LUT4 slots (a carry cell counted as two) against its 6,000. It was 7,794 before the change for runs
    of fanout-one packets (runs/fanout-one-runs.md) and 10,399 at release 1.3, mostly for the lists of three
    expedited cells and the arrival FIFOs; the barrier entries replaced the per-queue expedite marks and the
    request for ordinary cells first.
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
    documents repeat each other's reporting block and run script, which could be shared. The cell buffer and transmitter
    testbench's directed barrier and flush tests repeat one set-up pattern (picks, writes, a wait) with other
    values, and the copy-lifecycle model repeats some rules for each kind of cell. The scheduler test's
    directed pause cases repeat one block (decision, answer, wait, first pick) with other offsets, and the
    group splitter test repeats its packet set-up for the new pulse checks; `duplicates` lists them.
27. **Drop thresholds by class.** The requirements' later change is built (DROP_THRESHOLD_0 to _3 and
    THRESHOLD_DROPS_0 to _3, runs/drop-thresholds.md). The core register block grew by 12.3% in LUT4 slots
    with it, more than the tenth that the requirements estimate, and the queue manager by 2.8%. No case writes
    a threshold while copies of its class arrive, because the reference model stops on a threshold write
    within 1 µs of a frame that either value would judge differently. No test freezes a queue that is at its
    threshold, so a copy refused in the cycle of a freeze (counted either way) is not exercised. The model's
    1 µs and 20 µs bounds around a write are its own, not measured.
28. **SRAM injection at the end of an SRAM reset.** An injection pending at an SRAM reset or written during it
    is acknowledged unused and its arm bit clears. One that reaches the SRAM domain in its last few cycles
    before the reset is released may still land on the first write after it (interfaces document, Where
    requests meet).
29. **Floorplan figures.** doc/floorplan.rst and runs/placement.png come from seed 1 of the place and route of
    56ec6f0, whose RTL is that of release 1.5 and whose four seeds gave the same clock figures as the release
    run, with seeds 2 to 4 where they differ. Some per-cell figures in it come from scripts run over that
    run's placed design that are not kept in the tree. The interface-path delays that
    `scripts/interface_paths.py` reports are nextpnr's arrival times, which include the launching flip-flop's
    clock to output, although the script's own description calls them net delays. The fabric link words
    reach their output pins in up to 6.01 ns of the 8 ns word clock (seed 4, link 2); they have no second
    register stage near their pins.
30. **Latency measurements.** The top-level testbench times every measured frame, up to 128 at once, to the
    first cell of its own copy, found by its queue and its first 56 payload bytes, and the checker fails a
    judged measurement whose line is missing, open, in another queue or at another sequence number than the
    copies ahead leave it. The figures of the release 1.3, 1.4 and 1.5 runs come from this testbench. A probe behind a copy
    of a larger fanout is bounded once each word of that packet shows as many reads as it has copies, so a
    word read twice for one copy would let a probe be judged before its queue was empty.
31. **Fanout-one streams of two-cell packets.** A link stops picking ordinary cells from a fanout-one packet's
    decision until its copy is answered ordinary, or, for an expedited copy, until its cell has started, about
    0.75 to 1 us later. Back-to-back 100-byte packets end every 0.58 us, so in a stream of them into empty
    queues of one link the pauses overlap, and the second cells of the copies are picked only around copies that
    find their queue still busy. In fanout_one_stream_round_robin (case of 4625c0f, RTL of 858c031,
    `runs/fanout-one-stream.md`) link 1 was paused for 83% of the stream's core cycles, once for 11.4 us without
    an ordinary pick; 49 of its 86 copies missed the case's deadline, the worst arriving 45.2 us after its frame
    ended, and 25 left only after the stream had stopped. Every first cell still met 2 us. The case is a listed
    miss. A stream into one queue keeps pace, because each copy after the first is ordinary and pauses the link
    for 6 core cycles (fanout_one_stream, every copy of its first stream within 1.84 us of its frame's end).
