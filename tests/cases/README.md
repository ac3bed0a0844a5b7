# Top-level test cases

Each case is a scenario file `<name>.json`, written by hand, and a stimulus file `<name>.stim` that
`python3 -m refmodel.scenario tests/cases/<name>.json` generates from it. The top-level testbench runs
the stimulus from power-up and writes an output log, and `python3 refmodel/check.py
tests/cases/<name>.stim <log>` compares the log with the reference model's prediction for the same
stimulus. The `.stim` files are committed with their generator and must not be edited by hand (the unit
tests fail on a stale one).

## Cases

| case | what it exercises | simulated time (lower bound) |
|---|---|---|
| smoke | groups of fanout 1, 2, 3, 4, 8, 16 and 32 programmed over SPI and read back, every class, packets of 40 to 200 bytes plus 1,000, 1,500 and 9,216 bytes, one drop of each kind (bad CRC, length 39 and 9,217, unprogrammed group), all counters, every page and descriptor free at the end | 651 us |
| credit_starvation | windows of one and two cells, credit messages stopped for about 65 us (longer than the 50 to 60 us after which an idle queue resynchronizes) and resumed, copies refused by a full queue (reserve 1, limit 2), one packet with one copy refused and one with all copies refused | 718 us |
| sram_errors | single and double-bit flips in data and check bits of stored words, in fanout-one and fanout-two packets, in unused bytes, in words never read and in a free page, before and after a core reset; SRAM_CORRECTED, SRAM_UNCORRECTABLE, the error flag and the interrupt | 509 us |
| refcount_gaps | copies of one descriptor on different links with last cells of 1 to 7 words, on idle links and back to back (design review, R1) | 409 us |
| enqueue_race | a one-cell fanout-two copy enqueued 280 to 1,070 ns after a six-cell fanout-one copy of the same queue, in 10 ns steps, 80 trials over all links and classes (design review, R3) | 522 us |
| expedite_order | the same sweep with a fanout-one second copy that may be expedited once its queue is empty | 455 us |
| fanout_one_latency | 16 fanout-one packets, four per class, with `expect_latency 2000` while copies of all four classes keep link 1 saturated (design review, R4) | 392 us |
| fanout_zero | frames to unprogrammed groups, a group cleared while its copies are still leaving, then reprogrammed (design review, R8) | 432 us |
| resets | each domain reset alone through CONTROL (core, SRAM, ingress, credit, each fabric link) with copies queued and on the wire, and a frame or register access right after each release | 1,073 us |
| clock_loss | ingress clock stopped after 300 words of a 1,500-byte frame and returned, credit clock stopped with cells on the wire and returned, traffic delivered within 100 us of each return | 646 us |
| drift | ingress and credit clocks at +100 and -100 ppm, then -100 and +100 ppm, during traffic; no realign and no bad credit message | 532 us |
| credit_burst | fanout-one copies in queues without credit, then credits for all of them within a few messages, on one link and across links, with one-cell windows and with an expedited copy arriving at the same time | 497 us |
| credit_resync | core, SRAM and fabric link resets and credit clock and message loss with about 40 us of cells queued per link; no cell beyond a grant, every queue resumes within 100 us | 835 us |
| credit_retrain | the credit link realigns with its clock running: messages paused, 4 corrupted messages (delay only) and 12 corrupted messages (link lost) | 539 us |
| first_cycle | register writes that land inside a stream of frames: a group cleared, and core, credit and fabric link resets released in the background | 609 us |
| eye_skew | every ingress lane's transition band near the middle of the DELAYF range (board skews 0.95, 2.7, 0.1 and 0.4 ns on top of the source's), credit lanes at +0.5 and -0.5 ns, 34 frames on four groups, the ingress clock stopped and returned so the link trains twice | 453 us |
| queue_flush | a pool word and its mirror both flipped (ECC_INJECT memory 9) on the enqueue of a copy for queue 20 behind a held copy: the queue freezes, FROZEN_QUEUES_0, interrupt bit 5 and QUEUES_FROZEN show it, later copies for it are refused while every other queue delivers; its flush writes off the two copies from the bad entry on (COPIES_UNREACHED, LOST_POOL_ENTRIES) and returns it to service; a flush of queue 36, whose destination grants nothing, releases its eight copies (COPIES_FLUSHED) and the free counts come back; a flush of an empty queue changes nothing; a core reset gives back the held packets | 1,017 us |
| link_reset_cut | fabric links 1, 2 and 3 reset in turn while copies of fanout four on the link (40 to 2,000 bytes, four queues of one link) fill its buffer: a copy that lost cells arrives as a partial line of its first cells, one that lost none may go on after the restart and must then arrive whole, and each queue goes on with a first cell | 591 us |
| flush_link_down | queue 53 flushed 2 us after its link is put in reset with its cells streaming: QUEUE_FLUSH bit 31 must read clear by 10 us after the write (the model's flush bound) while the link is still in reset (STATUS bit 3 clear), the free counts are back before the release, and the queue takes copies again once the link is back | 458 us |
| latency_after_last_pick | 40 pairs of fanout-one packets for queue 54 on link 1, whose seven other class 2 queues hold about 400 cells of 1,500-byte copies: a two-cell copy, 2.2 to 3.6 us of IDLE, then a one-cell `probe`, with 3 us of IDLE before each pair; a probe is held to 2 us where the log's `sram_read` lines show every word of the copies ahead of it read by its last payload byte, so that its queue was empty, and the check fails if fewer than half of the probes are | 615 us |
| sram_reset_injection | an SRAM injection (ECC_INJECT memory 0, data bit 51) armed on an idle engine, then an SRAM reset of 4 us: ECC_INJECT reads disarmed after it, and the traffic that follows takes no flip (no `inject` line, SRAM_CORRECTED unchanged) | 354 us |
| group_readback_errors | three read-backs of a group entry written with a single error (codeword bit 14) and three of one written with a double error (bits 14 and 3): the corrected bitmap and the entry as read, ECC_CORRECTED and ECC_UNCORRECTABLE up by one per read-back, interrupt bit 0 after the double | 445 us |
| drop_thresholds | DROP_THRESHOLD_0 to _3 read after reset and after writes; a reserve of 4 and thresholds 4096, 12, 8 and 2 by class on destinations 5 and 9 held at a window of zero, so class 0 holds 14 copies, class 1 stops at 12, class 2 at 8 and class 3 at its reserve of 4 (a threshold below the reserve does not bind); THRESHOLD_DROPS_0 to _3, COPIES_REFUSED and the per-queue refused counts; class 0 lowered to 6 below its 14 queued copies, which all stay and are delivered while the next copies are dropped; a core reset keeps thresholds and counters, and class 2 still stops at 8 after it | 767 us |
| fanout_one_run | on each fabric link in turn, groups 1 to 8 set to its eight destinations, then four runs of fanout-one packets of 40 to 56 bytes (the first of 32, the others of 6 to 27), two IDLE words apart, each into its own empty queue of the link with credit and each held to 2 us, with a drain and 20 us of quiet after every run; in six of the runs, 17 times in all, a fanout-two copy into a queue of the link and of another link, enqueued while the link is paused for the run, then 2 to 5 frames later a `probe` that waits (`<waits>` 1) into that queue: the check fails if the log's `sram_read` lines show both copies of the packet ahead read by its last payload byte | 2,069 us |
| fanout_one_ordinary_ahead | on link 0, queues 18 and 82 kept at about 240 waiting cells of 1,500-byte copies (group 9, class 2), and 24 runs of 10 to 24 fanout-one packets of 40 to 56 bytes, two IDLE words apart, each into an empty queue of the link with credit and held to 2 us, 5 us of quiet after each; each run opens with a one-cell copy of fanout two into queue 99 (destination 24, class 3), every second run with one into queue 67 (destination 16, class 3) too, and a `probe` into each of those queues follows 3 to 7 and 5 to 9 packets into the run, held to 2 us where the `sram_read` lines show both copies of the packet ahead read by its last payload byte; then 8 such runs on link 3, with the second pair in class 1 | 1,737 us |
| fanout_one_barrier_cells | link 0 kept at about 240 waiting cells of 1,500-byte copies (group 9, queues 66 and 98, class 2), then link 2 likewise (group 21, queues 74 and 106); runs of fanout-one packets of 40 to 56 bytes, two IDLE words apart, each into an empty queue of the link with credit and held to 2 us, opened by two or three fanout-two copies (P0) into queues of the link, each followed a few packets into the run by a `probe` (P1) into the same queue; 16 runs on link 0 replay an input that missed 2 us (P0 of 121 bytes, three cells, into queue 112 and of 52 bytes into queue 48, both class 0, then a run of 19 whose first six queues and eight lengths are fixed, with P1 into queue 112 after three run packets and P1 into queue 48 one packet later); 8 runs of 12 to 22 on link 0 draw queues and lengths around it, with a third pair of any class in every second run, and 10 on link 2 draw the classes too, with a first P0 of one to three cells; each P1 comes zero to two packets after the one before, and is held to 2 us where the `sram_read` lines show every copy of its P0 read by its last payload byte | 1,774 us |
| fanout_one_stream | 179 back-to-back fanout-one frames of 40 bytes, two IDLE words apart (50 us), into queue 17 (destination 4, class 1, on link 0), the first held to 2 us and every later copy ordinary because its queue still holds the one before; then 15 us of the same with every fourth frame of fanout two into queues 17 and 33. Each stream opens with a mark whose deadline holds every copy to 10 us after the mark plus one cell time for each cell queued for its link since, each drain must end within 20 us, and COPIES_REFUSED, the drop counters, COPIES_COMPLETED and LINK_CELLS_SENT0 are read (design review, Z3) | 431 us |
| fanout_one_stream_round_robin | 86 back-to-back fanout-one frames of 100 bytes (50 us) to the eight destinations of link 1 in turn, classes 0, 2 and 3 in turn, the first eight held to 2 us; the second cell of every copy is ordinary. Then 15 us of the same with two frames in eight of fanout two into destinations of link 1, which offers the link about 110% of its cells. Deadlines, drains and reads as in fanout_one_stream (design review, Z3); a listed miss | 578 us |
| full_lost_pages | a double-bit page-link injection written in the background as a 9,216-byte frame of fanout two arrives, so a link after its first page takes it: both copies arrive as the cells before the bad link, COPIES_TRUNCATED 2, and the free walk adds the rest of that one chain (at most 18 pages) to LOST_PAGES; traffic of every length goes on, and a core reset gives the pages back and keeps LOST_PAGES (outside `--ci`) | 989 us |

Every case runs with the board impairments of the top-level testbench: lane skew, bounded jitter and
duty-cycle distortion on the ingress and credit links, and an eye monitor on every trained lane. A case
can set its own testbench plusargs in a comment of its first step that starts with `tb_args:`, which
`tb/top/run.sh` reads from the stimulus.

The lower bounds of the 32 short cases add up to 22.4 ms of simulated time. Most of it is SPI traffic at
10 MHz, explicit waits and link bring-up before the first command, so fewer counter reads are the cheapest
way to shorten a run. `scenario.py` prints the figure for each case.

`refcount_gaps` cannot force a given gap between two decrements of one descriptor: the gap depends on
the SRAM read slots and the crossings. It sweeps the size of the last cell so that gaps of one to six
core cycles are likely, and a monitor on the descriptor manager's decrement port would have to confirm
which gaps occurred. `enqueue_race` and `expedite_order` likewise place the second enqueue from about
0.3 to 1.1 us after the first copy's enqueue, which covers the pick of its last cell if that pick comes
0.4 to 1 us after its enqueue; if the RTL picks outside that range, the `gaps` of the sweep must move.

## Full-length cases

The cases named `full_*` are the full-length runs, made outside CI by `make full` (all of them, side by
side, at most `FULL_JOBS` at a time) or `make full FULL="full_rate full_latency"`. Their stimulus runs to
several megabytes, so only the scenario is committed: `scripts/full_run.py` generates each stimulus into
`build/full/` at run time (`python3 -m refmodel.scenario --out build/full tests/cases/full_<name>.json`),
runs it on the optimized testbench build, checks the log against the reference model and writes the
figures of `scripts/full_summary.py` to `build/full/<name>.summary`. `tb/top/run.sh --ci` leaves them out.

| case | what it drives |
|---|---|
| full_rate | 60 ms of back-to-back frames at 1.6 Gb/s, every class, groups of every fanout from 1 to 32 at a mean of exactly three, the sustained lengths of the rate table with equal ingress time each |
| full_latency | the traffic of full_rate for 12 ms with a fanout-one probe 7 us after the previous one into its own destination (28 to 31, one per link), every class in turn, each bounded by 2 us |
| full_length_56, _61, _64, _1500 | 10 ms of back-to-back frames of one length at fanout three, default queue reserve and limit |
| full_length_57, _60 | the same for 10 and 16 ms with a queue reserve of 8 and a limit of 16, so that the queues fill within the run |
| full_latency_burst | a short case: an idle engine, a fanout-one probe, then 40-byte packets to 32 empty queues right behind it |
| full_latency_backlog | 6.5 ms of back-to-back 64-byte frames to all 32 destinations in class 3 with a queue limit of 64, so that the splitter falls behind and the queues refuse most copies, with a fanout-one probe every 5 us into an empty queue of class 0 to 2 (two destinations per link), each bounded by 2 us |
| full_starvation | the traffic of full_rate with a queue limit of 256: 3 ms with credit everywhere, 8 ms with destinations 3, 10, 17 and 24 (one per link, every class) held at a window of zero until their queues reach the limit, then 4 ms with their credit back |
| full_exhaust_descriptors | 8,292 back-to-back 40-byte frames to 28 queues without credit: every descriptor taken, the last 100 frames dropped for want of one, then the drain and 140 frames with credit |
| full_exhaust_pool | 40-byte frames of fanout 31 and 32 to queues without credit until the reserves and the shared part of the pool are all taken, then whole packets refused, the drain and traffic with credit |
| full_errors | the traffic of full_rate for 8.4 ms, within the allocator's first pass over the buffer, with ECC_INJECT written in the background 17 times: SRAM single and double errors in data and check bits; single and double errors in the descriptor bodies, the reference counts, the page links and the queue pool, each armed while every queue is held without credit for 50 us; single and double errors in a group entry that the host rewrites in the background, and the bad entry written again; single errors in the descriptor bodies, page links and queue pool with every queue running, whose pool write may be a push onto the pool's free list |
| full_errors_free | the traffic of full_rate for 7.5 ms at its full rate, with ECC_INJECT written in the background 14 times while every queue runs: single and double errors in the free-page FIFO, the free-descriptor FIFO, the queue pool word, the pool mirror and both together (each pool write an enqueue or a push onto the pool's free list), and in a page link, each page-link injection followed by a 9,216-byte frame; then once more a double error in the pool word and mirror, armed while every queue is held for 60 us and opened with no frame coming, so that it lands on a push onto the pool's free list |
| full_exhaust_pages | 7,800 back-to-back frames of 505 bytes (two pages) and 361 of 1,009 bytes (three pages) to queues without credit: every page taken, the last 100 frames dropped at their second page, then the drain and traffic with credit |

A stream step with `"follow": true` goes on right after the previous stream, without the pause in
which the testbench would catch up with the model's time, and only frames, flips, window changes and
background writes of ECC_INJECT and the group registers may stand between the two. A scenario's `"summary"` list is passed to `scripts/full_summary.py` as options.

The checker runs with `--from-log` for these cases, which the reference model's README describes: a
run without drains needs the times at which copies left their queues, and the log gives them.

## Stimulus file

One command per line, `#` starts a comment. Times are in ns. Register addresses, register data and
SRAM addresses are hex without `0x`; every other number is decimal, group numbers included. Each
command completes before the next one starts: a `frame` has sent its last CRC word and an SPI
command has raised its chip select, and `at` waits for an absolute time.

| command | meaning |
|---|---|
| `at <t>` | wait until simulation time t |
| `spi_write <addr> <data>` | one SPI write |
| `spi_read <addr> <expect> <mask>` | SPI read, the testbench reports a mismatch under the mask |
| `spi_read_log <addr>` | SPI read, value written to the log |
| `frame <group> <class> <length> <bad_crc> <gap_words> <payload_hex>` | gap_words IDLE words, then one ingress frame; bad_crc 1 sends a corrupted CRC |
| `credit_window <queue or all> <n>` | the credit source grants received + n for the queue or every queue |
| `credit_pause <0 or 1>` | 1 stops credit messages, the clock keeps running |
| `credit_clock <0 or 1>` | stops or starts the credit forwarded clock |
| `ingress_clock <0 or 1>` | stops or starts the ingress forwarded clock; the link retrains on return |
| `ingress_ppm <ppm>`, `credit_ppm <ppm>` | clock offset from nominal |
| `sram_flip <address> <bit> [<bit2>]` | flips stored bits of one 72-bit SRAM word |
| `expect_latency <max_ns> <queue>` | the next frame is fanout-one into the queue given, and its first cell must leave within max_ns of the packet's last byte (its last payload byte); it does not wait for the ingress wire to go quiet, and measurements may overlap |
| `drain <max_ns>` | waits until no cell has left for 5 us, fails after max_ns |
| `end` | finish |

The following commands extend that set. `wait` is used by every case; the others only where the
table of cases needs them.

| command | meaning | cases |
|---|---|---|
| `wait <ns>` | waits ns from now | all |
| `mark <name> [<deadline_ns>]` | writes `mark <time_ns> <name>` to the log; the deadline is for the checker only, which holds every copy queued at the mark or enqueued after it, up to the next `drain`, to arrive by deadline_ns after the mark plus 256 ns for each cell of its link's copies counted from the mark, its own included | credit_starvation, resets, clock_loss, credit_resync, credit_retrain, fanout_one_stream, fanout_one_stream_round_robin |
| `frame_cut <group> <class> <length> <words> <gap_words> <payload_hex>` | sends the first `words` words of the frame (counted from SOF0), then stops the ingress forwarded clock as `ingress_clock 0` does | clock_loss |
| `ingress_train <ns>` | the packet processor sends the training sequence for ns, as after a restart of its link, then IDLE | resets |
| `credit_corrupt <n>` | the next n credit messages go out with their CRC byte inverted | credit_retrain |
| `spi_write_background <addr> <data>` | starts an SPI write and goes on with the next command at once; the next SPI command waits for it | first_cycle, full_errors |
| `frame_repeat <count> <group> <class> <length> <bad_crc> <gap_words> <payload_hex>` | the same frame count times, each as `frame` sends it | full_lost_pages |
| `ingress_slip <lane or all> <bits> <ns>` | ns after this command, while the next commands go on, the bits of lane 0 to 3, or of every lane, start to reach the receiver `bits` bit times later (positive, the last bit is repeated) or earlier (negative, bits are dropped), with the forwarded clock running; `bits` is -8 to 8 and not 0, and a lane's total slip stays within -8 to 8 | ingress_slip, ingress_slip_all, ingress_slip_worst |
| `spi_poll <addr> <expect> <mask> <limit_ns>` | reads the register until it matches under the mask; the first read that starts limit_ns or more after the command is the last, and the testbench reports a mismatch there | flush_link_down |

After an `ingress_slip` the receiver follows the slip at the next frame delimiter without training
(specification, Resets and loss of a clock). The checker accepts the loss of every frame whose delimiter
ends less than 92.3 us after the slip (after the last of several slips), the frame in flight included. A lost frame
that reached the core is dropped and counted in DROP_CRC, DROP_LENGTH or DROP_TRUNCATED, and its pages come
back, so the free counts at the end are those of an idle engine. Every later frame must arrive.
INGRESS_REALIGNS rises by at most one for each slip and must not move in a phase without one, and
INGRESS_RETRAINS must not change.

The stimulus assumes that the credit source sends its messages back to back in queue order 0 to 127,
so that a window change reaches any queue within one refresh of about 15.4 us. After an ingress reset
the receiver has lost its alignment, and `resets` sends `ingress_train` before the next frame.

Three commands serve the full-length cases, and `probe` serves latency_after_last_pick, fanout_one_run,
fanout_one_ordinary_ahead and fanout_one_barrier_cells too. Neither `probe` nor `sample` waits for the ingress wire to go quiet, so they can sit inside a stream of
back-to-back frames.

| command | meaning |
|---|---|
| `probe <max_ns> <queue> [<waits>]` | as `expect_latency`, but the bound is the checker's, which applies it only to a queue the log shows empty (from the `packet` lines with `--from-log`, otherwise from the `sram_read` lines of the copies ahead of the probe). With `<waits>` 1 the copies ahead were enqueued while their link was paused for a run: the probe is never bounded, and the check fails if the `sram_read` lines show those copies read by its last payload byte |
| `sample <period_ns> <addr>...` | from now on, every period, logs the fabric receivers' cell counts and reads the listed registers over SPI in the background |
| `sample_stop` | ends the sampling after the round in progress |

## Output log

| line | meaning |
|---|---|
| `packet <time_ns> <link> <queue> <length> <error> <payload_hex>` | one reassembled copy; error is 1 if any of its cells had `data_error` set |
| `cell_error <time_ns> <link> <text>` | a cell with a bad CRC, a bad sequence number, or beyond its grant |
| `read <addr> <data>` | result of a `spi_read_log`, both hex |
| `latency <ns> <frame_end_ns> <measurement> <queue> <sequence>` | measured for an `expect_latency` or `probe`, from the end of the packet's last byte to the first bit of its first cell; the frame ended frame_end_ns after that byte; measurement counts the two commands from 0 in stimulus order, and queue and sequence are those of the cell's header |
| `tb_error <text>` | any other testbench check that failed |
| `done` | the last line when the testbench finished normally |

Time, link, queue, length and error are decimal. A queue that resynchronizes takes its sent count from
the fabric's count of cells received, so the cells that reach the fabric carry consecutive sequence
numbers per queue even across resets and losses, and the testbench can check that without exception.
Three lines extend the set:

| line | meaning |
|---|---|
| `mark <time_ns> <name>` | written for every `mark` command |
| `partial <time_ns> <link> <queue> <cells> <payload_hex>` | a copy whose last cell never came: written when a first cell of the same queue arrives while the copy is open, when its link restarts, and at `end` for every copy still open |
| `resumed <time_ns> <link> <queue>` | the queue's first cell after its link restarted has no first flag and goes on with the copy written as `partial` at the restart; that `partial` line is taken back, and the copy's next line holds all of it |

Sampling writes two more:

| line | meaning |
|---|---|
| `cells <time_ns> <c0> <c1> <c2> <c3>` | cells received so far on each fabric link, at the start of a sampling round |
| `sample <time_ns> <addr> <data>` | one register read of a sampling round, both hex |

A measurement whose first cell has not come by `end` is written as `latency <ns> <frame_end_ns>
<measurement> <queue> open`, where ns is a lower bound, together with a `tb_error`.

With `+log_sram_reads=1` (latency_after_last_pick, fanout_one_run, fanout_one_ordinary_ahead,
fanout_one_barrier_cells) the SRAM model
logs every word it reads:

| line | meaning |
|---|---|
| `sram_read <time_ns> <address>` | one SRAM word read, at the SRAM's clock edge that loads or advances the address; the address in hex |

Every write that takes an ECC_INJECT flip writes one more line, from a monitor that reads the write
ports of the memories by hierarchical name (so not in the netlist smoke test). The reference model
takes the victim of each injection from it, as it takes departures from `packet` lines:

| line | meaning |
|---|---|
| `inject <time_ns> 0 <address> <take>` | the SRAM word written with the flip, hex, and the take of its page |
| `inject <time_ns> 2 <index> <push> <page> <take>` | a descriptor body: push 0 for a packet's body, whose first page and its take follow |
| `inject <time_ns> 3 <index> <count> <page> <take>` | a reference count: the count written, and the first page of the descriptor's last body with its take |
| `inject <time_ns> 4 <page> <next> <take> <next_take>` | a page link: the page, the next page written, and the takes of both |
| `inject <time_ns> 5 <entry> <push> <queue> <page> <take> <ahead>` | a queue pool word: push 0 for an enqueue into the queue, with the first page of the copy's descriptor and its take, 1 for a push onto the pool's free list, with the number of entries below it in ahead; memory 8 for the pool mirror alone and 9 for both in one write take the same fields |
| `inject <time_ns> 6 <page>` | a page pushed into the free-page FIFO |
| `inject <time_ns> 7 <index>` | a descriptor pushed into the free-descriptor FIFO |
| `inject_pop <time_ns> <memory> <item>` | a flipped word of a free-structure injection read back, named by the page, descriptor or entry of its `inject` line: its FIFO pop (6, 7) or its pop from the pool's free list (5, 8, 9) |

A take is the number of the packet writer's page takes since the last core reset that handed out the
page, counted from 0, or -1 for a page not taken since then.

A reset that cuts a copy on the wire produces a `partial` line, and the checker accepts it only where
the model predicts such a cut. A copy that a fabric link reset cuts ends at the reset, and the queue's
next copy starts with a first cell (specification, Memories and error protection), so its `partial`
line must hold the copy's first cells and nothing after them, and a copy that goes on after the restart
(a `resumed` line) must arrive whole. A fabric link reset with cells on the wire may also produce a cell
with a bad CRC; the checker accepts `cell_error` lines on that link from the mark before the reset to the
first mark after the following drain, so a case that resets a busy link must mark both. A cell without a
first cell is never accepted.

## Scenario files

A scenario file holds a title, a seed for the payloads, an optional `start_ns` (default 100000), an
optional initial `window` for every queue (default 1024) and a list of steps. The generator starts
every stimulus with `at start_ns`, reads ID, VERSION and STATUS (every link up), clears
INTERRUPT_STATUS and sets the initial window. Payloads start with the frame's serial number (2 bytes)
so that every copy can be told apart, and the rest is random; frames with a length error carry 0x55
bytes, which read as IDLE words while the receiver hunts for the next frame. Every step may carry a
`comment`, which is copied into the stimulus.

| op | arguments | emits |
|---|---|---|
| `groups` | `groups`: group number to destination list | GROUP_INDEX, GROUP_BITMAP and GROUP_COMMAND writes |
| `group` | `group`, `destinations` | the same for one group |
| `group_readback` | `group` | GROUP_COMMAND 2 and a checked read of GROUP_BITMAP |
| `frames`, `frame` | `group` or `groups`, `class` or `classes`, `count`, one of `length`, `length_range` or `lengths`, `gap`, `bad_crc`, `label`, `latency`, `cut_words` | frames (lists are used in turn, a range draws at random); `latency` puts `expect_latency` before each, `cut_words` makes them `frame_cut` |
| `repeat_frames` | `group`, `class`, `count`, `length`, `gap` | one `frame_repeat` with a random payload |
| `race_sweep` | `first` and `second` (`groups` per link, `length`), `gaps` as start, stop, step in words, `classes` | pairs of frames for one queue with a growing gap, rotating over the links |
| `window` | `queues` (`all`, a list, or `destinations` and `classes`), `cells` | `credit_window` |
| `credit_pause`, `credit_clock`, `ingress_clock` | `value` | the command |
| `credit_corrupt`, `ingress_train` | `count`, `ns` | the command |
| `ingress_slip` | `lane` (0 to 3 or `all`), `bits`, `after_ns` (default 0) | the command |
| `ppm` | `ingress`, `credit` | `ingress_ppm`, `credit_ppm` |
| `wait`, `mark`, `drain` | `ns`; `name`, `deadline_ns`; `ns` (default from the backlog) | the command |
| `write`, `check` | `register` (name or hex), `value`, `mask`, `background` | `spi_write` or `spi_write_background`, `spi_read` |
| `read` | `registers`: names, `counters`, `state` | `spi_read_log` of each |
| `poll` | `register`, `value`, `limit_ns`, `mask` (default every bit) | `spi_poll` |
| `reset` | `domain` (core, sram, ingress, credit, fabric0 to fabric3), `hold_ns`, `background`, `mark` | CONTROL bit set, wait, bit cleared |
| `flip` | `label`, `cell`, `word`, `bits`, or `address` and `bits` | `sram_flip` at the address the model predicts |
| `finish` | `registers` | every window to 1024, a drain, reads of the free counts and the given registers, `end` |
| `stream` | `duration_us`, `groups` and `lengths` (each a deck: value to count), `classes`, `gap`, `probe` (`every_us`, `groups`, `classes`, `lengths`, `bound`) | back-to-back frames for the duration; each deck is shuffled afresh every round, so the mix is exact over a round; a probe frame, with `probe` before it, whenever the probe period has passed |
| `sample`, `sample_stop` | `period_us`, `registers` | the command |
| `fanout_one_run` | `groups` (each of one destination, all on one link), `count`, `lengths` (a range), `bound`, `behind` (a list of `group` of two destinations, one of them on the link, `class`, `lengths`, `position`, `after`, `waits`), `skip` (queues the run leaves out), `order` (the run's first queues), `sizes` (the lengths of its first frames, probes counted) | an `at` that catches up with the model's time where `behind` is given or a queue of the run still holds copies, unless the model's time is the testbench's already; a mark, then `count` frames two IDLE words apart, each with `expect_latency` before it (`probe` where its queue still holds copies of earlier runs, with no drain since) and each into its own queue of the link, the first ones those of `order` and the rest drawn at random over the destinations and classes, the first lengths those of `sizes` and the rest drawn; for each `behind` item a frame of its group before run frame `position` and, `after` run frames later, a frame into the same queue of the link with `probe` before it (`probe` with `<waits>` 1 where the item has `waits`); a closing mark |
| `ordinary_ahead_runs` | `groups` and `lengths` as for `fanout_one_run`, `runs`, `count` (a range), `bound`, `load` (`group` of destinations of the run's link, `class`, `length`, `cells`), `pairs` (a list of `group`, `class` or `classes` (drawn from), `lengths`, `after` or `follow` (ranges), `every`), `settle_ns` (default 3000), `quiet_ns` (default 5000), `order` and `sizes` as for `fanout_one_run` | an `at` that catches up with the model's time, load frames until about `cells` cells wait for the link (counted as one cell leaving a slot), `quiet_ns` of IDLE, then `runs` times a `fanout_one_run` of `count` frames that leaves the load's queues out, with a `behind` item at position 0 for each `pairs` item due in that run (every `every` runs), its probe `after` run frames into the run, or `follow` run frames after the probe of the pair before it in that run, a wait of `settle_ns`, load frames to top the backlog up, and `quiet_ns` of IDLE |
| `probe_pairs` | `count`, `group`, `class`, `first_lengths` and `second_lengths` (ranges), `gaps` and `quiet` (IDLE words, `gaps` a range), `filler` (`group`, `length`, `count`, `every`), `bound` | an `at` that catches up with the model's time, a mark, `count` filler frames of the same class, then pairs of frames for the group, the second after a random gap and with `probe` before it, `quiet` IDLE words before each pair and one more filler frame after every `every` pairs |

## Not covered

A reset of the management domain alone cannot be driven from the stimulus: CONTROL has no bit for it
and the board reset resets every domain. Of the on-chip ECC injections (ECC_INJECT) the model knows,
with the victim taken from the log, injections written in the background into the SRAM and memories 2 to
9 whose write is the victim packet's own (its body, its INIT, a link of its chain, the pool word or
mirror of one of its copies) while its page takes are counted, writes into the free structures (a page
or descriptor pushed into its FIFO, a push onto the pool's free list), and group table injections. A
flush is modelled only for a queue whose copies are all held without credit or by its link's reset, or
that is frozen with only its victim and the copies behind it left, and no copy may reach the queue while
its flush may run, so copies refused by a running flush, and a head copy cut by a flush, are not checked
at the pins. DROP_PARITY, DROP_NO_PAGE and DROP_NO_DESCRIPTOR are only read as zero. A count underflow
cannot be caused from the pins, so COUNT_UNDERFLOWS is only read as zero here and is tested in the unit
tests. `full_lost_pages` is short now but keeps its name and runs by name outside `--ci`, like every
`full_` case. A transfer in the
exact first cycle after a reset release can only be made likely, not forced: the credit and ingress
links carry a word every cycle, and `first_cycle` releases resets in the background while frames
stream in.

A frame with a length error is ended at header word 1, and the receiver reads its payload as words outside a
frame. That is a framing error unless every payload word is IDLE, SOF0, SOF1, 0x0000 or 0xFFFF, so such a frame may add one
to INGRESS_REALIGNS, and the frame behind it is received as a trial frame.
