# Unit tests of the link pause

The link pause (specification, Runs of fanout-one packets; interface document, Fanout-one decision and an
ordinary pick of its link) now ends at the queue manager's answer rather than after a fixed count. The
group splitter pulses fanout_one_link at the decision to pass a fanout-one packet, the queue manager
answers every fanout-one copy on fanout_one_answered and marks an expedited one on fanout_one_expedited, and
the scheduler takes all three per link. The unit tests had been written for the earlier pause of 96 cycles
after every pulse, with a second pulse at the enqueue of a single copy that waited. They were reworked on
this branch: the scheduler's test from the documents (f8e8b5f), the group splitter's test (bace191) and the
queue manager's test from the documents (94d6e37). The RTL is that of 5e45c10 throughout.

## Scheduler

The test keeps a model of the pause per link as the documents define it. Decisions and answers are
counted, an expedited answer is held until the link's next expedited pick, and the counts are dropped 192
cycles after the last decision or expedited answer. Every ordinary pick is checked against the model: the
link may not have loaded it while paused, and only candidates loaded before a pause began (up to 3, within
9 cycles with the port moving) may still leave. A link that the model leaves unpaused, with room and an
eligible ordinary queue, must pick within 48 ready cycles. The random phases send every expedited copy
with its decision and an expedited answer 6 to 30 cycles later, and random decisions that are answered
within 60 cycles, after 200 to 300 cycles (10%) or never (3%), with link resets, hold_all and core resets.

The ports show neither when a load happens nor whether the answer's own cycle is still paused, so the
directed cases measure both on link 2, which one queue keeps busy while the other links are idle and no
credit message arrives. A decision stops the pick due 3 cycles after it and later, at every phase of the
slot. The first ordinary pick comes 6 cycles after an answer, whether the answer comes 6, 12, 40, 100, 150
or 191 cycles after the decision. We read the limit as an answer in the 192nd cycle after the last decision
or expedited answer, because the interface document drops the counts at that cycle, so the first pick
after a decision with no answer must come exactly 192 + 6 = 198 cycles after it. It does, at all 27 phases,
and an answer 192 or 193 cycles after the decision changes nothing.

| Check | What it requires | Figure on f8e8b5f |
|---|---|---|
| pause | no ordinary pick loaded while the model is paused, but the candidates left at its start; at every pick | up to 1 such pick |
| pause answer | first ordinary pick a fixed time after an answer, 3 to 8 cycles | 6 at every offset |
| pause limit | no answer: first pick 192 cycles plus that time after the decision; answers at 192 and 193 change nothing; an expedited answer with no pick restarts the limit | 198, and 298 after an expedited answer at 100 |
| pause resume | the limit's figure at every phase | 198 at all 27 |
| pause restart | a second decision 1, 100, 191 or 192 cycles after the first restarts the limit | 198 after the second |
| pause overlap | two decisions and one answer keep the pause; a decision and an answer in one cycle; three decisions answered at 36, 66 and 120; a late answer with nothing open is ignored; a decision 194 cycles after an unanswered one ends at its own answer | as required |
| pause decision after the limit | as above, 193 cycles after: the first cycle after the limit | failed on f8e8b5f (below); passes after the scheduler's fix |
| pause expedited answer | no ordinary pick from an expedited answer to the link's expedited pick 60 cycles later | none |
| pause in flight | no ordinary pick while an expedited cell of the link waits to start, also 384 cycles after an expedited answer | none |
| pause in flight resume | first ordinary pick within 13 cycles of that cell's start | 9 |
| pause other links | answers on links 0, 1 and 3 leave link 2 to its limit; link 1 keeps its rate; of decisions on links 0 and 2 in one cycle only link 0's answer ends link 0's pause | 198; 8 or 9 picks against 9 or 8 before; 40 + 6 |
| pause expedited | link 2's expedited cells are picked in its pause | picked |
| pause liveness | a link the model leaves unpaused picks within 48 ready cycles | never failed |

The whole test passes on three seeds with its two listed misses (7,250,019 checks, the same figures on every
seed).

## Group splitter

Each passing fanout-one packet must pulse its destination's link exactly once, 1 to 6 cycles after its
commit was taken. The interface document gives 6 cycles from the commit to the pause, and a pulse sooner
only starts the pause sooner. Passers committed closer together than frames can end may wait for the issue
stage, and there the pulse must come by the passer's enqueue (the back-to-back case, whose third passer
pulses 9 cycles after its commit). A single copy that waited behind the packet being split or behind a
waiting packet must give no pulse and be enqueued with enqueue_fanout_one low, and every passer with it
high. Packets of fanout two, 16 and 32, unprogrammed and cleared groups, a double-bit error and packets
refused whole give no pulse. All 108 checks pass, and every passer pulsed its link 6 cycles after its commit.

## Queue manager

Every admission of a fanout-one copy must answer on the queue's link in the cycle of enqueue_done, and no
other admission or cycle may pulse fanout_one_answered or fanout_one_expedited. fanout_one_expedited must be
low for a refused copy, a copy without the fanout-one flag and one admitted as ordinary, and high for one
admitted as expedited. Where the model cannot tell the marking (a credit change or a departure a few cycles
before the admission), the first cell's pick shows it and the answer is judged then. A new case refuses a
fanout-one copy into an empty queue with credit, with a reserve and a limit of 0. All four builds pass
(2,950,926 checks), with 1,623 to 1,790 ordinary, 348 to 414 expedited and 2,681 to 2,950 refused answers
per run, and 260 to 282 answers judged at the first pick.

## Planted faults

Each fault was planted in a scratch copy of the RTL and the unit's run.sh run on it. Every one failed at
least one check, on every seed of the scheduler's test.

| Fault | Checks that failed |
|---|---|
| answer ignored | pause, pause answer, pause limit, pause liveness, pause other links, pause overlap |
| answer taken from link 3 − l, or from link l xor 1 | pause, pause answer, pause limit, pause liveness, pause other links, pause overlap |
| expedited answer not counted | pause, pause expedited answer, pause in flight, pause limit |
| limit 191 | pause limit |
| limit 193 | pause limit, pause overlap, pause liveness |
| limit never runs out | pause, pause liveness, time-out |
| expedited answer does not restart the limit | pause, pause limit |
| in-flight term dropped | pause, pause in flight, pause in flight resume |
| decision taken from link 3 − l | pause, pause answer, pause limit, pause resume, pause restart, pause overlap, pause other links, pause liveness |
| decisions not counted, only flagged | pause, pause overlap |
| a decision and an answer in one cycle count only the decision | pause overlap, pause liveness |
| an expedited pick does not take the expedited answer | pause, pause liveness |
| the pause stops expedited loads too | pause expedited, pause other links, and the expedite checks |
| splitter: pulse at every fanout-one enqueue as well | no other pulse |
| splitter: pulse at a waited copy's enqueue | no other pulse |
| splitter: waited copy enqueued with the fanout-one flag | fanout-one flag |
| splitter: decision pulses link xor 1 | one pulse on each passer's link, no other pulse |
| splitter: pulse for every decision, or for packets sent to wait | no other pulse |
| splitter: pulse from the issue stage, a cycle late | one pulse on each passer's link, no other pulse |
| splitter: passers enqueued without the flag | fanout-one flag, enqueues in destination order |
| queue manager: answer for every copy, never, or on the class bits | fanout-one answer |
| queue manager: expedited also when refused | fanout-one answer (only in the new case of limit 0) |
| queue manager: expedited for every admitted fanout-one copy, for a copy without the flag, or never | fanout-one answer |

`make unit` on 6665199 passes all 20 unit testbenches with their listed misses, and the reference model's
244 tests pass.

## Findings

A decision in the first cycle after the limit has dropped an unanswered decision adds to the stale count,
so its own answer does not end the pause and the link waits for the next limit (198 cycles instead of 6).
The scheduler's pause_count is zero from the first cycle after the limit's pause, and the counts are
cleared only in a cycle in which pause_count is zero and no decision arrives, so a decision in exactly that
cycle keeps them. The documents drop the counts 192 cycles after the last decision, before this decision
arrives. A decision one cycle later is ended by its own answer. The scheduler now drops the counts in every
cycle in which the limit has run out, before it adds a new decision or expedited answer, so the check passes
and was taken off the test's list of known misses; the whole test then passes on three seeds with only the
listed miss of the expedited heads' order (7,596,858 checks).

The unit holds the expedited answers of a link as a count that the link's next expedited pick takes,
whichever queue it picks. The specification holds the pause until the copy's own cell has started. The two
agree while every expedited head was announced by an answer within the limit; an expedited head whose answer
the limit dropped can take a later copy's answer and end its pause before that copy is picked. An expedited
answer that arrived when no pause ran (its decision left to the limit) counted nothing before that fix; it
now starts a pause that holds until the link's next expedited pick. The documents leave such a late answer
open, and the test's model ignores it.

The decision count is three bits, so an eighth open decision on one link wraps it to zero. The documents
give no bound. At frame spacing with answers within the 56 cycles seen in full_rate, at most three are open,
and the random traffic keeps six or fewer.

## Not checked

The number of cycles in which a pause stops loads cannot be told from the ports, only its sum with the time
from a load to the port, which is why the limit is checked against the answer and not as a count of its own.
Whether the answer's own cycle is still paused is therefore not checked either. A late expedited answer, an
expedited pick of another queue taking a copy's answer, and more than six open decisions are not driven. The
three units are checked alone; the 6 cycles from a decision to its answer on an idle engine are a top-level
figure (fanout_one_latency) and were not rerun here.
