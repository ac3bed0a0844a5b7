# Barriers for expedited cells

Release 1.3 held a fanout-one copy at the pick while its queue's previous ordinary cell was between pick and
start, and from the copy's enqueue the scheduler asked the transmitter for ordinary cells first. On a link
with ordinary traffic that sent every ordinary cell listed ahead of the previous cell too, each one 0.256 µs
ahead of the copy and of every run cell behind it, and the copy then needed about 0.51 µs more after the
previous cell's start to reach the buffer. Copies behind a run and the run's own packets missed 2 µs.

We changed the plan first (0dc3386) and had it broken before the RTL was final (design review, rows Y1 to
Y9). The RTL (c7d771d, 46bb1b8, fee63ae) picks the copy at once and writes a barrier for it: the started
count of the link's oldest listed ordinary cell and a mask of the listed cells that belong to its queue. The
cell buffer holds the oldest expedited cell while a barrier cell has not started and sends that cell first,
out of ring order if need be, counting it as started when ring order reaches it. The ordinary-first request,
its enqueue report and its synchronizer are gone, and the queue manager no longer counts a head with a cell
of its queue in flight as unpickable. A core reset's flush can drop a barrier cell's read, so the SRAM
controller toggles a flag once the flush has drained and the buffer then takes the positions that were not
committed as started. The case, the unit tests and the model were written from the documents beside the RTL.

## Checks before and after

| Check | RTL of 0dc3386 (release 1.3 logic) | After the change |
|---|---|---|
| fanout_one_ordinary_ahead, 529 run packets and 54 judged P1 probes (case 38bfe88) | FAIL, 10 of 583 judged lines above 2,000 ns in 7 of 32 runs; run packets up to 2,162 ns, P1 up to 2,327 ns | PASS on 6c4c418: none above, run packets up to 1,524 ns, P1 up to 1,580 ns |
| Scheduler unit tests | - | pass on 3 and 2 seeds; the listed miss on the arrival FIFO's stale entry kept; 7 planted faults caught |
| Cell buffer and transmitter unit test | - | 34 of 34 (17 tests at two fabric periods); 29 planted faults caught |
| Queue manager unit test | fails the new pickable check | 77 of 77 |
| SRAM controller unit test | - | 30 of 30; a toggle at the flush's start is caught |
| Planted faults (`make mutants`, 3157c01) | - | 40 rows, every live row caught, M040 to M045 new |

## Runs that failed on the way

The first layout put the barrier logic in one stage behind a mux whose inputs came from both clocks. Place and
route on seed 1 missed both fabric clocks (104.03 and 106.35 MHz against 125) and the crossing check failed
every barrier flop as reached from two clocks. The entries now cross straight into barrier_held registers,
and the logic runs over five stages, which the choice at word 25 allows because its inputs change only at a
take, 32 cycles before the next choice. With four stages the cell buffer alone made 141.76 MHz out of context
against 167; with five it made 190.04, 188.96 and 195.69 MHz, and seed 1 of the whole design met every clock
(fabric 144.80 and 147.62 MHz).

A first fix for the flush cleared the masks when the link settled again. The review showed that this rewrote
an entry while the buffer read it and let the held cell start after the scheduler had settled, and the model
showed that three barrier cells in a row can keep the started counts still for longer than the settle waits.
The flush toggle replaced it.

Yosys mapped the first write of the barrier entry, indexed by 12 × entry, to a MULT18X18D, which the reset
check of the netlist could not parse and failed on. The write is now one compare per entry.
