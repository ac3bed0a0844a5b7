# Copy lifecycle model

The model in `model/copy_lifecycle.m` follows two or three packets from commit to page free at two or
three destinations (0, 4 and 8, so every queue shares fabric link 0). Its units exchange messages: the
packet writer, the splitter (INIT, enqueues in destination order, SUBTRACT), the queue manager with
owner-split state, the scheduler's picks and credit gates, the SRAM side's ordinary and expedited reads,
the link buffer and transmitter, the completions, the fabric with a buffer of two cells per queue, and
the credit link with the resynchronization of each queue (drain, 2 us guard, first message after the
guard). Each packet has one or two cells. Credit counters and sequence numbers are taken modulo 8 and
start two below the wrap.

An enqueue writes its entry and links the old tail in one step, and advances the tail and its count in a
later one. Every queue keeps one parked entry, the entry of its last finished copy, and the dequeue side
follows that entry's next pointer only when the counts show a successor; the parked entry returns to the
pool at that moment. A copy is expedited when its packet has fanout one and its queue is empty with a
credit in hand. Its first cell is picked only while the link has a free expedite place and no ordinary
cell of the queue waits between pick and start of serialization. An expedited cell of the same queue may
still be waiting. Expedited cells are read and started in pick order, and the queue takes no ordinary
pick while an expedited cell of it waits to start. When cells of both kinds are ready, the transmitter
may start either, because the ordinary-first request crosses from the core clock at any time.

The host flush of a queue is one of the disruptive events. From the step that takes it, the queue
refuses new copies (the splitter counts them into its SUBTRACT) and is not picked, while cells already
picked are read and sent. The flush then waits until the enqueue of that queue between its two steps
has landed and every picked cell of the queue has been read, drops the loaded head copies one at a time
with one release each, and returns the queue to service when it is empty. Loads go on during the flush.
Releases reach the count on the completion path, in any order against the completions.

The checks are these. Every descriptor's count equals the copies that still hold it: its queued copies,
its last cells not yet read, its completions of the current epoch, its flush releases, and the copies the
splitter has still to enqueue or to SUBTRACT. A copy released twice, or never, therefore fails at once,
in every run. No descriptor belongs to two packets, no page to two descriptors and no queue entry to two
queues. A descriptor, page or queue entry is never freed twice, and a descriptor is freed only when no
queue entry or unread cell needs it. A cell is read only from a page that its packet owns, and every cell
that reaches the fabric carries its own packet's data. Copies are picked in arrival order, and no cell
reaches the fabric while an older cell of its queue is still in flight. The fabric never receives a cell
with its queue's buffer full, and a running queue's sent count never passes its grant. Any message that a
state does not expect fails an assertion (a completion for a descriptor with no copy left, a SUBTRACT
below zero, a next pointer followed before it was written). No run may end in a deadlock (the checker's
stuck detection, with the finished state as the only allowed end), and from every state a state is
reachable in which every copy has left, every descriptor and page is free and every queue is running with
its credits resynchronized (rumur liveness). Covers confirm the interesting cases, among them a last cell
picked between the two steps of an enqueue, a copy marked expedited while a cell of its queue waits to
start, an expedited first cell behind a cell of its queue on the wire or behind an expedited cell of its
queue, an expedited read passing an ordinary read, either kind of cell started ahead of a ready cell of
the other, a copy refused, every copy of a packet refused, fanout zero, a completion of an old epoch, and
one cover per kind of disruptive event. The flush run has nine covers of its own. They see the flush
taken with a copy queued behind the head, with the head loaded and no cell sent, with a last cell
requested and not read, and during an enqueue of its queue between its two steps. They also see a copy
refused by the flushing queue, a head dropped with some of its cells sent, the walk with a completion
waiting, a release and a completion of one descriptor both waiting, and the queue taking a new copy after
its flush.

The resynchronization cover was a statement in the credit receiver. It is now a state cover, a queue
waiting for its first message with that message in transit, which the receiver always turns into a
resynchronization. The flush run and the two expedite runs set it aside, because a flush leaves the
credits alone and those runs have neither the idle resynchronization nor another event.

## Runs

Command: `make model` (18 min 41 s for every run of both models and the three bug variants) and
`make -C model variants` (2 min 2 s), on commit 864571a, rumur 2025.02.02 (Debian package), C compiled
with `cc -O2 -DNDEBUG -mcx16`, 3 threads, stuck deadlock detection, on the shared build machine. Most of
each run's time is the single-threaded liveness pass. The earlier runs, before the flush and the
reference-count invariant, took 14 min 20 s in all. The state counts of the six old runs are unchanged,
and they took 8 to 26 % more wall time, part of which is the invariant and part the load on the
shared machine.

| Run | Disruptive event (at most one) | Second packet | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| base | none, with the 50 us idle resynchronization | 1 or 2 cells | 859,101 | 3,674,233 | 74 s | no error |
| core-reset | core reset, completions delayed | 1 cell | 1,845,311 | 8,638,907 | 175 s | no error |
| credit-loss | credit link loss | 1 cell | 1,102,819 | 4,694,530 | 81 s | no error |
| fabric-restart | fabric restart (counters from zero, cells in flight lost) | 1 cell | 1,306,814 | 5,325,226 | 94 s | no error |
| wire-loss | one cell lost by the fabric, with idle resynchronization | 1 cell | 648,663 | 3,034,938 | 53 s | no error |
| link-reset | fabric link reset (buffer flushed, cell in serialization may be cut) | 1 cell | 2,067,877 | 8,784,009 | 161 s | no error |
| flush | host flush of either queue, completions delayed, no idle resynchronization | 1 cell | 1,781,382 | 7,941,802 | 157 s | no error |
| bug next-after-count | none | 1 or 2 cells | 38 | 65 | 0 s | next pointer followed before it was written |
| bug flush-releases-requested | host flush | 1 or 2 cells | 538 | 1,218 | 0 s | reference count equals the copies that hold it |

```
copy_lifecycle-core-reset: pass, 1845311 states, 8638907 rules fired in 175s, 175 s wall
copy_lifecycle-link-reset: pass, 2067877 states, 8784009 rules fired in 161s, 161 s wall
copy_lifecycle-flush: pass, 1781382 states, 7941802 rules fired in 157s, 157 s wall
	cover "FLUSH: flush taken with the last cell of a copy requested and not read" hit 50359 times
	cover "FLUSH: flush drops a copy with some of its cells sent" hit 19203 times
	cover "FLUSH: a flush release and a completion of one descriptor both waiting" hit 58359 times
bug-next-after-count: caught, Assertion failed: .../bug-next-after-count.m:726.5-78: next pointer followed
  before it was written, 38 states, 65 rules fired in 0s
bug-flush-releases-requested: caught, invariant "reference count equals the copies that hold it" failed,
  538 states, 1218 rules fired in 0s
```

The bug variant (`bugs/next-after-count.sed`, design review, R3) advances the enqueue count before the old
tail is linked. The shortest counterexample needs one fanout-one packet and an empty queue: the dequeue
side sees the count move, follows the parked entry's next pointer before it is written, and loses the
copy.

The first `make model` on the flush commit failed in the base run, because three of the flush's covers
were statements inside the flush rules and are never reached without a flush. They are state covers
that hold trivially outside the flush run since 864571a. The flush run was first tried with the idle
resynchronization on, so that the old statement cover of a
resynchronization could be hit. It timed out at 300 s. With the flush limited to queue 0 it reached
4.09 million states in 173 s and then timed out in the liveness pass. The run therefore keeps the idle
resynchronization off, like the other event runs, and the cover became the state cover described above.

The bug variant `bugs/flush-releases-requested.sed` lets the flush also release every copy of its queue
whose last cell has been picked. The shortest counterexample is one one-cell fanout-one packet into an
empty queue: its cell is picked through the expedite slot, the flush is taken before the cell is read,
and the flush releases the copy while its last cell still holds the count, so the count (1) falls short
of its holders (2).

## Variants that show why a rule is needed

`make -C model variants` runs these as expected failures.

| Variant | Change | First counterexample | States |
|---|---|---|---|
| no-guard | resynchronization takes the first message after the drain, no guard (core-reset run) | sent count passes the grant | 98,298 |
| expedite-before-start | an expedited first cell may be picked while a cell of its queue waits to start | cell overtook an older cell of its queue | 13,053 |
| no-expedite-hold | ordinary picks of a queue allowed while its expedited first cell waits | descriptor freed while a copy still needs it | 254 |
| flush-before-reads | the flush drops copies as soon as its enqueue in flight has landed, without waiting for the queue's reads (flush run) | descriptor freed while a copy still needs it | 1,861 |

Without the guard, a core reset leaves two cells of a queue on the wire. A credit message starts before
the fabric counts them (received = 6), the fabric counts both while it is in transit (received = 0
modulo 8), and the message arrives after the drain and sets the sent count to 6. The next grant then
puts the engine two cells behind the fabric, so it would reuse sequence numbers 6 and 7 and send two
cells more than the buffer holds.

Without the condition that no cell of the queue waits to start, the first packet's copy for destination 0
is picked and waits for its read when the second packet, fanout one, arrives at the now empty
queue. Its first cell is picked into the expedite slot, read and started, and reaches the fabric ahead of
the older cell.

Without waiting for the reads, a flush can release a copy while an earlier cell of it is still queued
for the SRAM. In the shortest case a two-cell fanout-one packet has its first cell picked through the
expedite slot, the flush is taken and drops the loaded head at once, and the release brings the count
to zero, so the descriptor and its page are freed while that cell's read is still waiting. The counts
are still exact, since the reference-count invariant did not fail first. Only the free comes too early,
and a page handed out again before the read would put another packet's data in the cell. The pass of
the flush run therefore rests on the flush waiting for every picked cell of its queue to be read.

Without the hold, a two-cell fanout-one copy into an empty queue has its first cell picked into the
expedite FIFO and its second, last cell into the ordinary FIFO. The two requests cross separately, so the
ordinary one can be read first. Its completion frees the descriptor and the page while the first cell
has still to be read, and the second cell can reach the wire ahead of the first.

## The expedite rule at the pick

The fourth expedite rule moved from the mark to the pick: a copy is marked on fanout one, an empty queue
and a credit in hand, and its first cell is picked only while no cell of its queue waits to start. The
model's mark dropped the condition and the expedited pick took it, and a cover now sees a copy marked
while a cell of its queue waits to start. Command: `make model` on 93d5189 (12 min 51 s) and
`make -C model variants` (1 min 22 s), on the shared machine with 3 threads.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| base | 863,631 | 3,691,578 | 54 s | no error |
| core-reset | 1,849,148 | 8,654,845 | 113 s | no error |
| credit-loss | 1,112,347 | 4,730,644 | 61 s | no error |
| fabric-restart | 1,347,830 | 5,491,774 | 67 s | no error |
| wire-loss | 652,437 | 3,049,622 | 38 s | no error |
| link-reset | 2,071,855 | 8,796,580 | 115 s | no error |
| flush | 1,784,567 | 7,953,351 | 105 s | no error |
| bug next-after-count | 38 | 65 | 0 s | next pointer followed before it was written |
| bug flush-releases-requested | 538 | 1,218 | 0 s | reference count equals the copies that hold it |
| variant expedite-before-start | 13,053 | 33,625 | 0 s | cell overtook an older cell of its queue |

The copy-lifecycle runs grow by 0.2 to 3.1 % in states against the earlier table, because an expedited
copy can now wait behind a cell of its queue. The reference-count runs, the no-history bug and the other
five variants pass or are caught as before.

## How the model was cut

The first version, with all five kinds of event in one run, both packets of up to two cells, a separate
serialization stage, partial forwarding by the fabric and delayed completions everywhere, passed
18.3 million states without finishing in 300 s. A message model that let a credit message stay in
transit across a whole resynchronization also failed at first. The guard expiry now waits until no
message that started before the guard is still in transit, which the real link gives because a
message lasts 120 ns and the guard 2 us.

| Step | Largest run | States | Time |
|---|---|---|---|
| all events in one run | all | over 18.3 M | time-out at 300 s |
| one kind of event per run | fabric restart | 15.7 M | 286 s |
| cell on the wire from the start of serialization, fabric empties a buffer only before a message, no message that changes nothing, refusal only on a full pool, fanout zero only for the second packet | fabric restart | 11.4 M | 187 s |
| second packet cut to one cell in the event runs | fabric restart | 4.6 M | 370 s with the liveness pass |
| completions retired at the read except in the core-reset run | link reset | 2.9 M | 223 s |
| outages end in the step that starts them | link reset | 2.1 M | 123 s |

The second and third rows were measurements only, because the covers of the switched-off events failed
in them. Moving the end of the drain to the start of serialization also matches what the scheduler can
see (the transmitters report cells started), and the 2 us guard still covers the 256 ns cell, the 1 us
fabric counting delay and one 120 ns message. Three of the cuts lose no failure of the safety checks.
Retiring a copy at its read frees at the earliest possible moment, so it cannot hide an early free. An
outage only delays actions that may be late anyway, and a message that changes nothing only delays
other messages. The rest narrow what is checked, and the next section lists them.

## What the model leaves out

Core cycle timing (a unit step is atomic, except the two writes of an enqueue), the scheduler's
priorities and weights and the load order of expedited heads (any eligible pick may fire), the SRAM
pipeline, ECC errors, ingress and SRAM resets, classes and the other three links, descriptor and page
exhaustion, and admission by reserve and limit (only a full pool or a flush refuses). The fabric empties
a queue's buffer only just before it sends a message for that queue, so partial forwarding is not
covered. Each run has at most one disruptive event, so two events in one run (for example a link reset
during a resynchronization after a core reset) are not checked. In the runs with an event the second
packet has one cell, so an expedited two-cell copy behind an earlier copy is only checked in the base run
and the two-queue expedite run. The scheduler is assumed to know exactly which queues have a cell between
pick and start of serialization; after a core reset the RTL has to derive that from the link buffers.
Liveness is checked as reachability from every state, not under a fairness assumption, so a scheduler
that starves a queue is not caught here.

For the flush, ECC errors being left out means that every copy is within the flush's reach, so the
unreached copies, their written-off pool entries, the skipped copies and the copies truncated at a bad
page link are not checked, and neither is a flush of a frozen queue. The queue manager's own stages
(pick in flight, load in flight, link read in flight) are atomic here, so the flush's wait for them is
met at once, and only its wait for the enqueue between its two steps and for the reads is modelled. With
one flush per run, a flush during a core reset or a link event, or two flushes in a row, are not
checked. The merge of releases behind completions is modelled as any order, which covers the
priority the core gives to completions but says nothing of how long a release waits.

## Link reset cuts its head copies (167fd12)

Until 167fd12 the link reset flushed the buffer and let every queue go on from its cursor, as the
release RTL did, and the fabric did not look at first cells, so the model passed a copy that continued
after cells it had lost in the buffer. The fabric now keeps the copy it is reassembling per queue and
fails a cell that does not continue it ("copy goes on after cells it lost"). The check is off in the
wire-loss and fabric-restart runs, whose losses the engine cannot see. A link reset now lasts until every
cell picked before it has been read and flushed, and each queue whose head copy has had cells picked is
cut once none of its cells waits to start, and is not picked before that. Queues whose head copy has no
cell picked are not flagged, because their cut changes nothing. Flagging them too gave 4.47 million
states and did not finish the liveness pass in 300 s.

Command: `make model BUILD=...` and `make -C model variants` on 167fd12, rumur and C flags as above,
3 threads, on the shared build machine.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| base | 859,101 | 3,674,233 | 60 s | no error |
| core-reset | 1,867,290 | 8,717,320 | 125 s | no error |
| credit-loss | 1,102,819 | 4,694,530 | 63 s | no error |
| fabric-restart | 1,306,814 | 5,325,226 | 67 s | no error |
| wire-loss | 814,128 | 3,746,108 | 52 s | no error |
| link-reset | 1,817,187 | 8,085,742 | 109 s | no error |
| flush | 1,788,865 | 7,964,877 | 120 s | no error |
| variant no-reset-cut | 48,893 | 166,814 | 2 s | copy goes on after cells it lost |
| variant reset-cut-before-reads | 3,114 | 9,768 | 0 s | descriptor freed while a copy still needs it |
| variant reset-cut-without-hold | 51,923 | 180,022 | 3 s | copy goes on after cells it lost |

The three bug variants and the six older variants are caught as before. Without the cut, a two-cell
fanout-one copy has its expedited first cell picked and read when the link resets. The cell is
flushed, the queue resynchronizes, its second cell is picked and reaches the fabric with no copy open.
If the cut does not wait for the reads, the same copy is cut while its first cell still waits for its
read, and the release frees the descriptor and page under that read. If the queue may be picked before
its cut, the second cell leaves ahead of the cut, as without it.

## Several expedited cells in flight per link (a36a176)

The specification now lets up to three expedited cells of a link wait between pick and start, sends them
in pick order, lets an expedited first cell be picked behind an expedited cell of its queue but not behind
an ordinary one, and has the scheduler ask the transmitter for ordinary cells first while an ordinary cell
of a queue holding an expedited copy waits. The model's single expedite slot became a FIFO of
EXPEDITE_PLACES cells, read on the SRAM side and started by the transmitter from its front. The pick of an
expedited first cell (EXPEDITE_AFTER_START) now looks only at the ordinary cells of its queue, and the hold
of ordinary picks (HOLD_AFTER_EXPEDITE) at every expedited cell of the queue. The transmitter already chose
freely between the two kinds, and we keep that as the model of the ordinary-first request, because the
request passes two flip-flops of the fabric clock and can be seen either way at any choice. Two covers
show each kind starting ahead of a ready cell of the other.

The limit binds only when more expedited copies can be in flight than there are places. Two packets never
fill two places, so the model has two places and two new runs take a third packet. One has three queues
and one-cell packets, the first of fanout one or two and the others of fanout one. The other has two
queues, a first packet of up to two cells and later one-cell packets of fanout up to two. In both a cover
sees an expedited head that could be picked but for full places (hit 4,734 and 1,020 times), and another
sees an expedited copy waiting for a ready ordinary cell of its queue beside a ready expedited cell of the
link, which is the choice that the ordinary-first request settles. The design's three places would bind
only with four packets, which was not tried, since three already make the largest runs.

The three-queue run first let the first packet have a fanout of three. It passed with 3,448,135 states in
276 s, most of it in the single-threaded liveness pass, which is too close to the 300 s limit, so that
fanout is capped at two (FANOUT_MAX). With a first packet of two cells at three queues the run had passed
17.5 million states without finishing in 400 s.

Command: `make model` (16 min 50 s, every run of both models and the five bug variants) and
`make -C model variants` (1 min 41 s) on a36a176. The before column is the copy-lifecycle runs of the old
model on 6410869, run on the same machine right after. Rumur 2025.02.02, `cc -O2 -DNDEBUG -mcx16`,
3 threads, stuck deadlock detection.

| Run | States before | Time | States after | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| base | 863,631 | 43 s | 863,901 | 3,692,280 | 50 s | no error |
| core-reset | 1,871,127 | 99 s | 1,873,064 | 8,740,235 | 123 s | no error |
| credit-loss | 1,112,347 | 48 s | 1,113,922 | 4,736,389 | 56 s | no error |
| fabric-restart | 1,347,830 | 58 s | 1,353,215 | 5,512,299 | 59 s | no error |
| wire-loss | 818,862 | 44 s | 818,997 | 3,764,523 | 50 s | no error |
| link-reset | 1,824,819 | 90 s | 1,825,524 | 8,117,690 | 97 s | no error |
| flush | 1,791,969 | 94 s | 1,793,689 | 7,982,038 | 107 s | no error |
| expedite-three-queues | | | 1,233,907 | 4,439,084 | 99 s | no error |
| expedite-two-queues | | | 2,514,660 | 9,897,880 | 152 s | no error |
| bug expedite-out-of-order | | | 12,990 | 33,312 | 0 s | cell overtook an older cell of its queue |
| bug expedite-behind-ordinary | | | 18,318 | 48,965 | 0 s | cell overtook an older cell of its queue |

```
copy_lifecycle-expedite-three-queues: pass, 1233907 states, 4439084 rules fired in 99s, 99 s wall
	cover "an expedited head waits for a free place" hit 4734 times
	cover "an expedited copy waits for a ready ordinary cell of its queue beside a ready expedited cell" hit 5778 times
copy_lifecycle-expedite-two-queues: pass, 2514660 states, 9897880 rules fired in 152s, 152 s wall
bug-expedite-out-of-order: caught, Assertion failed: .../bug-expedite-out-of-order.m:554.3-89: cell overtook
  an older cell of its queue, 12990 states, 33312 rules fired in 0s
bug-expedite-behind-ordinary: caught, Assertion failed: .../bug-expedite-behind-ordinary.m:554.3-89: cell
  overtook an older cell of its queue, 18318 states, 48965 rules fired in 0s
```

The old runs grow by 0.02 to 0.4 % in states, from the cases with two expedited cells in flight that two
packets allow. The reference-count runs, the three older bug variants and the nine other variants pass or are
caught as before, expedite-before-start now with 13,285 states.

`bugs/expedite-out-of-order.sed` lets the transmitter take the newest expedited cell once it is read. In
the shortest counterexample two one-cell fanout-one packets go to queue 0. The first is picked into the
expedite FIFO, which empties the queue, so the second is expedited too and picked behind it. Both are
read, the second starts first and reaches the fabric while the first is still in flight.

`bugs/expedite-behind-ordinary.sed` clears the scheduler's mark of an ordinary cell at its read instead of
at its start. A one-cell packet of fanout two has its cell for queue 0 picked and read as an ordinary
cell, a fanout-one packet then finds queue 0 empty and is expedited, and its cell is picked, read and
started ahead of the waiting ordinary cell.

Some of the change is not checked here:

* Expedited cells of different queues started out of pick order break no property of the model, which has
  no time. The out-of-order variant is caught only through two cells of one queue, and the 2 us bound of
  a run rests on the order across queues.
* The load order of a link's expedited heads, the round robin while the oldest cannot be picked and the
  scheduler's FIFO of queue numbers are not modelled, since any eligible pick may fire.
* The ordinary-first request is a free choice, so the model says nothing of whether it is raised for the
  right cells or of how long ordinary cells wait behind a run.
* The places bind only in the two expedite runs, which have no disruptive event. A core reset, a link
  reset or a flush is checked with two expedited cells in flight at most and never with the places full.
* The cell buffer's four expedite slots and its 3-bit commit and release counts are not modelled, only
  the order in which cells leave.

## Expedite barriers (a80194d)

The specification now picks an expedited first cell at once while ordinary cells of its queue wait
between pick and start, with a barrier that names them, and the link-wide ordinary-first request is gone.
In the model the pick's barrier is a mask over the link's ordinary ring, taken from every listed cell of
the pick's queue, and it moves with the ring as ring order passes cells. The oldest expedited cell in
the buffer starts once every cell it names has started. Until then the buffer offers the oldest unstarted
barrier cell as soon as that cell is read, out of ring order if need be, and otherwise the ring's next
cell. The transmitter now takes the expedited cell whenever it may go, since no request crosses from the
core any more. A cell sent out of ring order keeps its ring place, so it still counts against link room,
still keeps its queue from draining and can be named by a later barrier, until ring order reaches it.
The hold of ordinary picks behind an expedited cell of the queue stays. A link reset flushes the ring
and passes every flushed cell, as before. The switch EXPEDITE_AFTER_START is gone, and BARRIER turns the
barrier off.

A core reset needed a rule that the specification did not have. The reset's SRAM flush drops queued
reads, and the expedite read goes ahead of the ordinary reads, so an expedited cell can be in the buffer
with a barrier that names a ring place whose read was dropped. Only a later pick of the link fills that
place. The model therefore keeps the barriers through a core reset and clears them when the link settles
after it, and the queues drain only after the settle. It settles a link once the link has nothing to send.

| Variant | Change (core-reset run) | First counterexample | States |
|---|---|---|---|
| barrier-cleared-by-reset | every barrier clears at the reset | cell overtook an older cell of its queue | 98,761 |
| barrier-kept-after-reset | barriers never clear | liveness "every copy leaves and every page returns" violated | 1,723,870 |
| settle-during-barrier-cells | the link may settle while it sends barrier cells out of ring order | cell overtook an older cell of its queue | 265,914 |

In the first, a one-cell packet of fanout two has its cell for queue 0 picked and read, a fanout-one
packet into the now empty queue is picked with a barrier and read, and the core reset clears the barrier,
so the expedited cell starts ahead of the read cell of its queue. In the second, the first packet has two
cells for queue 0, the second is still queued for its read when the expedited cell has been read, and the
reset drops that read. The expedited cell then waits for good, and queue 0 never drains. In the RTL the
queue would resynchronize without it, and the stale cell would leave after a later pick of any queue of
the link filled the place. In the third, the ring holds a read cell of queue 1 and, behind it, a read
barrier cell of queue 0. The barrier cell is offered out of ring order, the link settles, the barrier
clears and the expedited cell goes first.

The third variant matters for the RTL, because out-of-order starts move neither started count and the
scheduler settles a link on 64 still core cycles (0.71 us). With four listed cells, one of them older and
of another queue, three barrier cells can go out of ring order in a row. The first waits up to a slot
after its commit and the third starts two slots later, so the counts stay still for 0.77 us while the link
sends. The flush commits the reads that were in the SRAM pipeline shortly before the core is ready, so the
masks can clear before the third barrier cell starts. The model has no time and cannot show this
arithmetic, and it has two ordinary places. The specification (Expedited first cells) states the rule.

The new covers are these: an expedited pick with a barrier, with a barrier of two cells of its queue, and
with a barrier that names a cell sent out of ring order; a barrier cell sent out of ring order, also
before the settle after a core reset; an expedited cell held by its barrier with a read expedited cell
behind it; and an expedited cell held by a ring place whose read the core reset dropped. The cover
"an expedited copy waits for a ready ordinary cell of its queue beside a ready expedited cell" belonged
to the ordinary-first request and is gone. A queue has a credit left for an expedited pick behind two of
its own cells only with a fabric buffer of three cells, so the barrier of two cells is reached only in the
new barrier-window-three run (WINDOW=3, else as the base run), and the other runs take that cover as met.
Run on the model of a80194d with the youngest barrier cell sent first and a window of two, the base run
passes (865,315 states, 76 s on one thread), so the new run is needed to see that bug.

Command: `make model` (16 min 17 s) and `make -C model variants` (4 min 20 s) on a80194d, rumur
2025.02.02, `cc -O2 -DNDEBUG -mcx16`, 3 threads, stuck deadlock detection, on the shared machine. The
before column is `make -C model copy-lifecycle` and its expedite bug variants on the model of 0dc3386,
run on the same machine just before. The reference-count runs and the three older bug variants give the
figures of the table before this section, and the nine older variants are caught as before.

| Run | States before | Time | States after | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| base | 863,901 | 46 s | 865,315 | 3,695,630 | 44 s | no error |
| core-reset | 1,873,064 | 114 s | 1,726,018 | 7,942,163 | 85 s | no error |
| credit-loss | 1,113,922 | 56 s | 1,130,009 | 4,795,897 | 52 s | no error |
| fabric-restart | 1,353,215 | 55 s | 1,401,846 | 5,696,867 | 64 s | no error |
| wire-loss | 818,997 | 40 s | 824,868 | 3,786,980 | 38 s | no error |
| link-reset | 1,825,524 | 97 s | 1,835,796 | 8,158,704 | 92 s | no error |
| flush | 1,793,689 | 96 s | 1,878,631 | 8,340,014 | 99 s | no error |
| expedite-three-queues | 1,233,907 | 98 s | 1,439,695 | 5,054,252 | 105 s | no error |
| expedite-two-queues | 2,514,660 | 163 s | 2,708,416 | 10,533,435 | 153 s | no error |
| barrier-window-three | | | 471,169 | 1,771,268 | 21 s | no error |
| bug expedite-out-of-order | 12,990 | 1 s | 13,022 | 33,376 | 0 s | cell overtook an older cell of its queue |
| bug expedite-behind-ordinary | 18,318 | 1 s | 18,388 | 49,121 | 1 s | cell overtook an older cell of its queue |
| bug no-barrier | | | 13,279 | 34,118 | 0 s | cell overtook an older cell of its queue |
| bug barrier-youngest-first | | | 32,550 | 89,060 | 1 s | cell overtook an older cell of its queue |
| bug barrier-newest-only | | | 32,550 | 89,060 | 1 s | cell overtook an older cell of its queue |

```
copy_lifecycle-expedite-two-queues: pass, 2708416 states, 10533435 rules fired in 153s, 153 s wall
	cover "expedited first cell picked with a barrier naming a cell started out of ring order" hit 1275 times
	cover "barrier cell started out of ring order" hit 12731 times
	cover "an expedited cell held by its barrier with a younger expedited cell read behind it" hit 2695 times
copy_lifecycle-barrier-window-three: pass, 471169 states, 1771268 rules fired in 21s, 21 s wall
	cover "expedited first cell picked with a barrier of two cells of its queue" hit 780 times
copy_lifecycle-core-reset: pass, 1726018 states, 7942163 rules fired in 85s, 85 s wall
	cover "CORE_RESET: barrier cell started out of ring order before the link settles" hit 618 times
	cover "CORE_RESET: an expedited cell held by a barrier place whose read the reset dropped" hit 744 times
bug-barrier-youngest-first: caught, Assertion failed: .../bug-barrier-youngest-first.m:674.3-89: cell
  overtook an older cell of its queue, 32550 states, 89060 rules fired in 1s
variant-settle-during-barrier-cells: caught, Assertion failed: .../variant-settle-during-barrier-cells.m:674.3-89:
  cell overtook an older cell of its queue, 265914 states, 1045716 rules fired in 10s
```

The core-reset run shrinks, because its queues now drain only after the settle and the transmitter no
longer chooses freely between the two kinds. The runs with three packets grow by 8 to 17 %, from the
barriers and the cells kept in the ring after an out-of-order start. The longest run takes 153 s.

The bug variants and their shortest counterexamples:

* `bugs/no-barrier.sed` picks the expedited cell with no barrier. A one-cell packet of fanout two has its
  cell for queue 0 picked, a fanout-one packet finds queue 0 empty, and its expedited cell is read and
  started ahead of the older cell.
* `bugs/barrier-youngest-first.sed` offers the youngest unstarted barrier cell (window of three). A
  two-cell packet of fanout two has both cells for queue 0 picked, a fanout-one packet into queue 0 is
  picked with a barrier of both, and the second cell starts ahead of the first.
* `bugs/barrier-newest-only.sed` names only the newest listed cell of the queue, the previous copy's
  last cell (window of three). The same trace: that cell goes out of ring order ahead of the first.
* `bugs/expedite-behind-ordinary.sed` now drops a cell from the scheduler's list at its read, so the
  barrier leaves out a read cell that still waits. The expedited cell starts ahead of it.
* `bugs/expedite-out-of-order.sed` takes the newest read expedited cell once the oldest may go, as before.

Not checked here, besides the cuts of the earlier sections:

* The scheduler's four barrier entries per link, their index by the expedite started count and the 8-bit
  base. A barrier travels with its cell, so an entry overwritten too early cannot show.
* The crossing delay of the started counts. A cell started in ring order is seen at once, and only cells
  sent out of ring order are seen late, so a barrier names a started cell only in that case.
* Barriers of three or four cells and three out-of-order cells in a row, since the link has two ordinary
  places, and the timing of the settle after a core reset (above).
* A core reset and a barrier together with three packets or two expedited cells in flight.

## Barriers through the SRAM flush of a core reset (69c22f8)

The RTL no longer keeps the barriers until the link settles. The SRAM controller toggles a flag once the
core reset's flush has drained, and each cell buffer then takes every barrier position that was not
committed by that toggle as started, for the expedited cells committed by then (specification, Expedited
first cells). The model follows that rule. Its core reset lets any number of the oldest unread ordinary
and expedited requests stay in the SRAM pipeline, with the data they read before the pages were freed,
and drops the others. Those reads commit in the following steps, the packet writer allocates nothing
meanwhile, and once no read of the old epoch is left the flush drains and voids the positions. The link
settles only after that, once it has nothing to send, and the settle no longer touches the barriers.

| Variant | Change (core-reset run) | First counterexample | States |
|---|---|---|---|
| barrier-cleared-by-reset | every barrier clears at the reset | cell overtook an older cell of its queue | 63,700 |
| barrier-kept-after-reset | the flush voids nothing | liveness "every copy leaves and every page returns" violated | 1,813,656 |
| flush-voids-committed | the drained flush voids committed positions too | cell overtook an older cell of its queue | 115,934 |
| void-before-drain | the void is taken at the reset, before the pipeline has drained | cell overtook an older cell of its queue | 63,707 |

Three of the variants start alike. A one-cell packet of fanout two has its cell for queue 0 picked as an
ordinary cell, and a fanout-one packet finds queue 0 empty, so its expedited cell is picked with a barrier
naming that cell. The expedited read goes ahead and commits.

* void-before-drain: the core reset leaves the barrier cell's read in the SRAM pipeline, and the void at
  the reset takes its uncommitted position as started. The expedited cell starts and the fabric counts it
  while the older cell of queue 0 has not started.
* barrier-cleared-by-reset: the same trace, with the barrier cleared at the reset.
* flush-voids-committed: the barrier cell's read commits before the reset, the flush drains with nothing
  in its pipeline, and the void takes the committed position as well. The expedited cell goes first.
* barrier-kept-after-reset: a two-cell packet of fanout two has both cells picked for queues 0 and 1,
  the first two sent, and a fanout-one packet into queue 1 is picked with a barrier naming the second
  cell of queue 1, whose read is still queued. The core reset drops both ordinary reads and leaves the
  expedited read in the pipeline. Nothing voids the position, so the expedited cell waits for a cell
  that no later pick of this run brings, and the link never empties. In the RTL a later pick of any
  queue would fill the position, and the expedited cell would follow that stranger.

The default passes, so the model finds nothing wrong with the flush rule as stated. Four new covers see
it work: a read of the old epoch in the SRAM pipeline after the reset, a barrier cell still in the
pipeline behind its committed expedited cell, a drained flush about to void a dropped position, and a
committed barrier cell that still holds its expedited cell after the flush. The settle variant of
a80194d is gone with the clearing at the settle that it broke.

The specification says that the cells left after the flush leave before the link settles. The model
does not check that, because its link settles only when nothing is left to send. Three barrier cells
sent out of ring order after the flush still keep both started counts still for up to 0.77 us, longer
than the 64 cycles (0.71 us) that settle a link, so the scheduler can settle before the expedited cell
and the cell of the other queue have gone. With the clearing at the settle gone, that costs nothing as
long as their counts move before the scheduler lists a new pick, since it takes a count with nothing
listed as belonging to cells it never picked. No queue is picked before its guard of 3 to 4 us has run,
and the buffer holds at most seven cells of the old epoch (1.79 us), so this holds by arithmetic only.

Command: `make model` (16 min 31 s) and `make -C model variants` (4 min 48 s) on 69c22f8, rumur
2025.02.02, `cc -O2 -DNDEBUG -mcx16`, 3 threads, on the shared machine. Every run passed, the eight bug
variants and the twelve variants were caught, and the two reference-count runs gave the state counts of
a80194d. The before columns are the a80194d table above.

| Run | States before | Time | States after | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| base | 865,315 | 44 s | 865,315 | 3,695,630 | 45 s | no error |
| core-reset | 1,726,018 | 85 s | 1,816,534 | 8,372,137 | 83 s | no error |
| credit-loss | 1,130,009 | 52 s | 1,130,009 | 4,795,897 | 50 s | no error |
| fabric-restart | 1,401,846 | 64 s | 1,401,846 | 5,696,867 | 60 s | no error |
| wire-loss | 824,868 | 38 s | 824,868 | 3,786,980 | 39 s | no error |
| link-reset | 1,835,796 | 92 s | 1,835,796 | 8,158,704 | 96 s | no error |
| flush | 1,878,631 | 99 s | 1,878,631 | 8,340,014 | 92 s | no error |
| expedite-three-queues | 1,439,695 | 105 s | 1,439,695 | 5,054,252 | 112 s | no error |
| expedite-two-queues | 2,708,416 | 153 s | 2,708,416 | 10,533,435 | 163 s | no error |
| barrier-window-three | 471,169 | 21 s | 471,169 | 1,771,268 | 22 s | no error |

Only the core-reset run changes, by 5 % in states. The other runs give the same state counts as on
a80194d.

```
copy_lifecycle-core-reset: pass, 1816534 states, 8372137 rules fired in 83s, 83 s wall
	cover "CORE_RESET: a read of the old epoch in the SRAM pipeline" hit 22167 times
	cover "CORE_RESET: a barrier cell in the SRAM pipeline behind its committed expedited cell" hit 834 times
	cover "CORE_RESET: the drained flush is about to take a barrier position as started" hit 744 times
	cover "CORE_RESET: a committed barrier cell holds its expedited cell after the flush" hit 2814 times
variant-void-before-drain: caught, Assertion failed: .../variant-void-before-drain.m:720.3-89: cell
  overtook an older cell of its queue, 63707 states, 224685 rules fired in 2s
variant-barrier-kept-after-reset: caught, liveness property "every copy leaves and every page returns"
  violated:, 1813656 states, 8358365 rules fired in 153s
```

The first `make model` on the new rule failed in the base run, because the four new covers were
statements inside the reset's rules and are never reached without a core reset. They are state covers
since 69c22f8. The new assertion that a read of the old epoch commits only during the flush was seen to
fail on the core-reset run with the drain allowed while reads are still in the pipeline (one thread):
the expedited read commits after the toggle.

Not checked here: the 64-cycle settle (above), the flag's four-flop crossing against the commit's
pointer, the reads that an SRAM reset loses before its core reset, and a flush with three packets or two
expedited cells in flight.

## The merged model on the final tree

`make model` on f9fbb62, whose model files are those of 69c22f8, with `.ci/run` running beside it: every run
of both models passes and all eight bug variants are caught, in 16 min 16 s. The states match the table
above (base 865,315, core-reset 1,816,534, expedite-two-queues 2,708,416 in 154 s, the longest).
