# Link pause for runs of fanout-one packets

Release 1.4 let a link go on picking ordinary cells while a run of expedited cells held it. On a link with a
backlog of ordinary cells, the list refilled as fast as it drained, and any listed cell whose queue then got
a fanout-one copy became a barrier cell that took a slot from the run. Four of them within two packets (a
three-cell and a one-cell fanout-two copy picked just before a run, and fanout-one copies into their queues
inside it) sent the run's fifth and sixth packets out at 2.05 and 2.01 us and the second copy at 2.09 us.
The specification had derived this and listed it as not bounded, as it had a single barrier cell ahead of a
run packet that took the full splitter and queue manager waits (2.22 us).

The fix is a pause per link. From the splitter's decision to pass a fanout-one packet, the link picks no
ordinary cell until the queue manager answers that the copy is ordinary or refused, or, for an expedited
copy, until its cell has started. The ordinary cells listed when the pause began are then the only ones
that can go ahead of the run, so a run cell is chosen within 1.82 us of its last byte and leaves within
1.93 us, however many of them are barrier cells and under any load (specification, Runs of fanout-one
packets). A single copy that waited in the splitter is now enqueued as ordinary, because the copy it waited
behind counts as in its queue. The case fanout_one_barrier_cells drives the input that missed and draws
around it.

## Checks before and after

| Check | RTL of 7b2c9c3 (release 1.4 logic) | After the change |
|---|---|---|
| fanout_one_barrier_cells (case e69209c, 34 runs on links 0 and 2) | FAIL, 12 of 655 judged lines above 2,000 ns, up to 2,094 ns (the second copy), run packets up to 2,050 ns | PASS on 858c031: 619 judged, 1,044 to 1,335 ns |
| fanout_one_run, its 17 probes behind copies enqueued during a run, which must stay unread by the probe's last byte (case 31741ac) | FAIL, 16 of 17 read in time | PASS on 858c031 |
| fanout_one_ordinary_ahead | PASS, 583 judged, 1,036 to 1,580 ns (release 1.4) | PASS on 858c031, 550 judged, 1,036 to 1,347 ns |
| full_latency, largest of 1,268 probes | 1,486 ns (release 1.4) | 1,478 ns on 858c031 |
| full_latency_backlog, largest of 1,109 probes | 1,434 ns (release 1.4) | 1,370 ns on 858c031 |
| full_rate, links over the steady window | 72.5, 74.0, 72.9, 74.2%, no loss (release 1.4) | the same figures on 858c031, no loss, SRAM efficiency 94.4% |
| full_length_61 and full_length_64 | pass (release 1.4) | pass on 858c031 |
| scheduler out of context, 120 MHz | 118.33, 122.37, 123.38 MHz (release 1.4) | 125.91, 131.93, 124.69 MHz on 858c031 |
| group splitter out of context, 120 MHz | met on three seeds (release 1.4) | 126.17, 121.80, 119.27 MHz on 858c031 |
| queue manager out of context, 120 MHz | 121.65, 121.67, 120.00 MHz (release 1.4) | 127.53, 128.27, 122.67 MHz on 858c031 |

In the 16 replays of the input that missed, the second copy now finds its queue not empty, because the
one-cell fanout-two copy ahead of it is enqueued after the run's first decision and picked after the run.
It leaves 7.26 to 7.71 us after its last byte, and the case leaves it unjudged. The specification states
this cost (Runs of fanout-one packets) and README known issue 7 lists it.

The testbench checks at every expedited pick that its link has been paused without a break since the
copy's decision. With the pause's expedited-answer term removed from the RTL by hand, fanout_one_latency
failed with 16 such errors, the first "expedited pick of queue 36 at 247826 ns: link 1 was not paused without
a break since the copy's decision 34 cycles before". The monitor also prints the waits it saw: 6 to 7 core
cycles from decision to answer and at most 53 to the expedited pick in full_latency, and 6 to 56 and 84 in
full_rate.

## Runs that failed on the way

The first form paused a link for 96 core cycles after every fanout-one decision, whatever the copy, on
5b8ae20. fanout_one_run then judged none of its 17 probes behind fanout-two copies, because those copies are
now picked after the run, and the case's rule that at least half must be judged failed. A form that let
ordinary cells back in as long as the list and the cells started in the pause stayed under four (850bdc3)
judged 10 of 17 but admits new barrier cells after a choice that sends nothing, which the count cannot bound,
so it was dropped. The review of the 96-cycle form (design review, rows Z3 to Z6) showed that it stops a link
under a stream of fanout-one packets into one queue, costs the link slots for copies that are not
expedited, and leaves waiting single copies expedited without a pause. The cases fanout_one_stream and
fanout_one_stream_round_robin fail on it (runs/fanout-one-stream.md); the pause as built passes the first and
not the second (README, known issue 31).

On 32045e7 the scheduler missed 120 MHz out of context on all three seeds (119.40, 118.15 and 115.04 MHz).
Two seeds' worst paths ran through the 32-deep priority mux that finds the lowest new expedited arrival, and
one through the weighted round robin into the candidate's index. The arrival encoder now takes the lowest set
bit through the carry chain (x & ~(x - 1)), and the unit met 120 MHz on all three seeds.

full_rate on 858c031 showed a fanout-one copy waiting up to 56 core cycles from the splitter's decision to the
queue manager's answer, where the specification's table of waits allows 6, and 84 cycles to the pick. The
limit after which a pause ends without its answer or pick was 96 cycles; it is now 192. The cause of the
56-cycle wait is not traced (README, known issue 7).

Place and route of cd15ef7 met every clock on seeds 2 to 4 and missed the SRAM clock on seed 1 (137.84 MHz),
its worst path from the SRAM controller's cell count through the ordinary select into the room flags. The
room flags now compare both outcomes ahead and the select only picks one (8120538). That run met every clock
on all four seeds, and the SRAM controller alone made 244.50, 237.87 and 219.44 MHz against 200 (198.89,
213.86 and 223.86 MHz at release 1.4). The release run of 1de9f14 met every clock on seeds 1, 2 and 4 and
missed the core and ingress clocks on seed 3 (runs/release-1.5.md).

The first release run, of 56ec6f0, failed in full_errors on the pause monitor. That case withdraws every
queue's credit for 30 us at a time, and an expedited copy enqueued just before was picked 4,170 cycles after
its decision, once its credit was back. The budget does not apply to a copy without a credit in hand, and
the monitor now leaves such picks out as it does picks on a held queue or a link that is down.

## Not checked

No case drives a run whose first packet took the full splitter and queue manager waits with barrier cells
listed; the bound for it rests on the count from the decision. The reads of listed ordinary cells are still
assumed to arrive before their slots. A 61-byte mix with fanout-one packets was not run.
