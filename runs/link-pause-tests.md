# Unit tests of the link pause

The link pause (specification, Runs of fanout-one packets; interface document, Fanout-one decision and an
ordinary pick of its link) came with the scheduler's link_fanout_one input and the group splitter's
fanout_one_link output, and neither unit test drove them. The scheduler's test from the documents and the
group splitter's test now do (3d32cde, 4c7ee57, 06384fc and f9dec75, on the RTL of 32045e7). Both pass, the scheduler's
with its one listed miss on three seeds.

## What the scheduler test can see

We count a pause from the cycle in which link_fanout_one is high, the one that ends at the edge where the
unit samples it. The documents define the pause by candidate loads, which the ports do not show, and give
no time from a load to the port. The test finds that time from the pulse itself. A pulse on link 2 is
scanned over every phase of the link's slot on an otherwise idle engine with no credit messages, so the
link picks on a fixed grid. Picks due up to 2 cycles after the pulse still left, and from 3 cycles on they
were stopped, so a load in the first cycle after the 96 reaches the port 99 cycles after the pulse at the
earliest. The spec's table allows up to 4 cycles more before a link can load a new candidate. The first
pick after the pause must therefore come 99 to 103 cycles after the pulse, and at the same figure at every
phase.

| Check | What it requires | Figure on 32045e7 |
|---|---|---|
| pause | no ordinary pick of a paused link but up to 3 candidates loaded before the pulse, within 9 cycles of the port moving; checked at every pick, random phases included | up to 1 such pick |
| pause length | first ordinary pick after the pause 99 to 103 cycles after the pulse | 102 at all 27 phases, every seed |
| pause resume | one figure at every phase | 102 |
| pause restart | a second pulse 1, 50, 95 or 96 cycles after the first gives the same figure from the second | 102 |
| pause in flight | no ordinary pick while an expedited cell of the link waits to start (alone, one of two, after the 96 cycles), checked at every pick | none |
| pause in flight resume | first ordinary pick within 13 cycles of that cell's start (a start that frees room takes 9) | 9 |
| pause other links | link 1 keeps its rate during link 2's pause | 4 picks in its 96 cycles, 4 in the 96 before |
| pause expedited | link 2's expedited cell is picked during the pause | picked |
| pause liveness | a link with room, an eligible ordinary queue and neither a pause nor an expedited cell in flight picks within 48 ready cycles | never failed |

The random phases send a pulse with every fanout-one copy and random ones (0 to 12 per thousand cycles and
link), with link resets, hold_all and core resets, and then runs of fanout-one copies that keep the links
paused most of the time. Every copy drains.

The existing case of an ordinary cell behind a run listed its two ordinary cells while the run went on. The
in-flight rule forbids that, and the case failed on 32045e7 (the two cells were never picked). It now lists
them before the run and holds them until the run's cells are ready at every choice, and its checks are
unchanged.

## What the splitter test can see

A passing packet pulses its destination's link 6 cycles after its commit was taken (20 passers, all four
links, behind a split packet, a fanout-zero, a waiting and a refused packet). A single copy that waited
pulses its link the cycle after its enqueue (2 copies). A packet of fanout two, 16 or 32, an unprogrammed or
cleared group, a double-bit error and a packet refused whole give no pulse. A passer's own enqueue also
pulses its link the cycle after (20 of 20), which the documents leave open, so the test allows it. The test
has 108 checks.

## Planted faults

Each fault was planted in a scratch copy of the tree and the unit's run.sh run on it.

| Fault | Checks that failed |
|---|---|
| pause count 92 | pause, pause length, pause restart |
| pause count 100 | pause length, pause |
| pause count 95, and 97 | none (below) |
| in-flight term dropped | pause in flight, pause in flight resume |
| in-flight term only with two cells in flight | pause in flight, pause in flight resume |
| an expedited cell in flight restarts the count | pause in flight resume, pause liveness, links |
| pulse of link 3 − l pauses link l | pause, pause length, pause resume, pause restart, pause other links, pause liveness |
| no restart while pausing | pause, pause restart |
| pause never ends | pause liveness, pause, time-out |
| count holds in the 1 µs tick | pause resume, pause restart, pause length, pause |
| pause stops expedited loads too | pause expedited, and the expedite checks |
| splitter: decision pulses link xor 1 | decision pulse, no other pulse |
| splitter: every decided packet pulses | no other pulse |
| splitter: no pulse at a waited copy's enqueue | pulse at the enqueue of a copy that waited |
| splitter: decision pulse a cycle late | decision pulse |
| splitter: M047 of the planted-fault table | refusals of a packet ending while the count port is stopped (new case) |

## Findings

The scheduler stops a link's ordinary loads for 97 cycles, not 96. The pulse stops the load in its own
cycle C, and `pausing` then stays high from C + 1 to C + 96, because it clears only in the cycle after the
count has reached zero. The ports show this only against another latency: a queue that turns ready on an
idle link is picked 5 cycles after the unit first samples queue_ready, and the first pick after a pause
comes 102 cycles after the pulse, where room back in cycle C + 96 would give 101. With PAUSE_CYCLES at 95,
which loads the count with 94, the loads stop for exactly 96 cycles and the pick comes after 101. The test
does not fail on the unit as it is, because the documents do not say that room and readiness reach the
choice alike.

The splitter pulses at every fanout-one enqueue, not only at that of a copy that waited, so a passer's pause
runs 98 cycles from its decision. A passer that waits for the issue stage, which the documents rule out at
real frame spacing, holds its decision pulse high until its enqueue (4 cycles in the back-to-back case).

## Not checked

A pause count of 95 or 97 passes every check: the first pick after the pause moves to 101 or 103 cycles,
inside the window the documents allow. Holding it to the cycle needs a documented figure for the first
ordinary pick after a pause on an idle link. Whether the pulse stops the load in its own cycle or later
cannot be told from the ports either, only the sum with the load's time to the port. A pause across a core
reset and a pulse during reset are not specified and not driven.
