# Full-length run: fanout-one latency behind a backlog in the splitter

The scenario is `tests/cases/full_latency_backlog.json`: 6.5 ms of back-to-back 64-byte frames (40 words
with the gap, 0.40 us each) to a group of all 32 destinations in class 3, with a queue limit of 64, and a
fanout-one probe 5 us after the previous one into an empty queue of class 0, 1 or 2 on destinations 3, 6,
9, 12, 17, 22, 27 and 28 (two per link), 40 to 300 bytes, each bounded by 2 us. That is 14,424 packets of
32 copies and 1,109 probes. The links can carry about one copy in ten, so the flood's queues stay full
and refuse most copies, as the specification expects. Every probe queue had been empty for 120 us, so
the checker bounds all 1,109 probes.

## First run, on the old splitter

Commit d690401 with the scenario file added, `make full FULL=full_latency_backlog FULL_JOBS=2` in a
separate checkout. Simulated 7,253 us in 681 s, 27 minutes of wall time with the build and the check.

The splitter needs 41 core cycles or more for each flood packet (its unit test) against the 36 cycles of
its frame, so the packet writer's commit queue filled, then the ingress FIFO, and every probe waited for
the packets queued there: 885 of the 1,109 were still waiting when the next probe came 5.16 us later, and the other 224 took 2,410
to 5,678 ns (median 4,618 ns). No probe met the 2 us. The ingress FIFO cut 892 frames (DROP_TRUNCATED),
and 853 more were dropped unwritten and uncounted, as the interfaces document says of a HEAD that arrives
while a cut frame's END still waits. The model expects neither, so the check failed with 39,283
differences, most of them copies that it had placed in other frames.

    full_latency_backlog.stim: FAIL, 14474 copies (0 optional present, 0 optional absent, 0 damaged), 22 reads, 1109 latencies, 39283 errors
    full_latency_backlog.stim: bounded latencies 1109: min 2410, median 5164, 99th percentile 5164, max 5678 ns

## Fix

The splitter now has a front stage that looks each packet up in commit order and decides on it. A packet
of one copy goes straight to the queue manager unless the packet being split or one waiting behind it
still has a copy for its queue. Any other packet waits behind the packet being split, and one that finds
three already waiting is refused whole with INIT 0 and reported on the splitter's event_backlog_refused
output. The specification (Expedited first cells) derives the probe's worst case again: 9 cycles in the
splitter and 41 in the queue manager and scheduler on top of the idle 1.38 us, 1.94 us in all.

## Run on the new splitter

Commit 296e94e, `make full FULL=full_latency_backlog FULL_JOBS=1` with its own build folder. Simulated
7,249 us in 508 s, 20 minutes of wall time with the build and the check.

    full_latency_backlog.stim: PASS, 52501 copies (0 optional present, 0 optional absent, 0 damaged), 22 reads, 1109 latencies, 0 errors
    full_latency_backlog.stim: admissions the timing bounds left open, taken from the log: 49121 accepted, 197060 refused; frames without a copy that the splitter's backlog may have refused: 3118; probes into a queue not known to be empty (latency not bounded): 0; sampled free counts checked: 81
    full_latency_backlog.stim: bounded latencies 1109: min 1010, median 1174, 99th percentile 1318, max 1370 ns
    full_latency_backlog.stim: bounded latencies by 250 ns: 1000-1250 880, 1250-1500 229

| | old splitter (d690401) | one place waiting (476bbb0) | three places waiting (296e94e) |
|---|---|---|---|
| probes, all bounded | 1,109 | 1,109 | 1,109 |
| median, 99th percentile | above 5.16 us for 885 probes, 4,618 and 4,894 ns for the other 224 | 1,174 ns, 1,318 ns | 1,174 ns, 1,318 ns |
| largest | above 5.16 us | 1,370 ns | 1,370 ns |
| DROP_TRUNCATED, frames lost uncounted | 892, 853 | 0, 0 | 0, 0 |
| packets refused whole by the splitter | none (no such rule) | 1,362 of 14,424 (9.4%) | 664 of 14,424 (4.6%) |
| COPIES_ENQUEUED, COPIES_REFUSED | 52,533, 354,304 | 52,496, 366,597 | 52,501, 388,928 |
| check | FAIL, 39,283 differences | PASS | PASS |

The run on 476bbb0 had one waiting place (`make full FULL=full_latency_backlog FULL_JOBS=1`, 499 s of
simulation, checked with the model of 343a8e3), and one on 4953883, before the issue stage and the early
conflict test, gave exactly its figures. The probes never wait for the held packets, so the number of
places changes only how many flood packets are refused.

The register block has no counter for the refusals yet, so they are counted from the reads at the end of
the 296e94e run: FRAMES_GOOD 15,533 (every frame), COPIES_ENQUEUED 52,501 and COPIES_REFUSED 388,928. The
probes account for 1,109 enqueued copies, so the splitter split 440,320 flood copies, 13,760 packets of
32, and refused the other 664 whole. Of the 3,118 flood packets without a copy in the log, the model
leaves each either refused whole or refused by all 32 queues, so it checks COPIES_REFUSED as a range of
that width. The reads fall inside it, and FRAMES_GOOD and COPIES_ENQUEUED are exact. The free counts stayed
within the model's bounds at all 81 samples, and every page, descriptor and pool entry was back at the
end.

A copy of the passing 476bbb0 log with one latency line set to 2,010 ns, the copies of flood frame 3
removed and COPIES_REFUSED raised by one fails the check with 9 differences. The latency is named, and the
removed copies show through COPIES_ENQUEUED and the counts that follow it (the model lets frame 3 have been
refused whole, but then 32 copies fewer were enqueued). The change of COPIES_REFUSED by one is inside the
model's range and passes.

    full_latency_backlog.stim: FAIL, 52464 copies (0 optional present, 0 optional absent, 0 damaged), 22 reads, 1109 latencies, 9 errors
      line 53932: COPIES_ENQUEUED = 0000cd10 (masked 0000cd10), expected 52464
      line 41: latency 2010 ns above 2000 ns

## Mixed traffic

Passing and refusing must not change the specification's mix, where large fanouts are rare. On 296e94e,
`make full FULL="full_latency_burst full_latency" FULL_JOBS=1` (24 minutes of wall time) passes both:
every one of full_latency's 58,714 copies arrives, no frame is left without a copy, and the probes are a
little faster than before, because a probe no longer waits for the copies of a packet being split. The
same run on 476bbb0, with one waiting place, gave exactly these figures.

    full_latency.stim: bounded latencies 1267: min 1014, median 1198, 99th percentile 1428, max 1632 ns
    full_latency_burst.stim: bounded latencies 8: min 1034, median 1186, 99th percentile 1238, max 1238 ns

| | before (36eebfc, run record full-latency) | 296e94e |
|---|---|---|
| full_latency, bounded latencies | 1,266 | 1,267 (30 not bounded, 31 before) |
| median, 99th percentile | 1,200 ns, 1,460 ns | 1,198 ns, 1,428 ns |
| largest | 1,764 ns | 1,632 ns |
| full_latency_burst, largest | 1,238 ns | 1,238 ns |

## Not checked

- The refusals are not counted by a register, so the figure above is derived from three counters, and
  the model cannot tell a refused packet from one whose queues all refused their copies. COPIES_REFUSED
  is therefore checked only within a range 99,776 wide (32 for each of the 3,118 such packets), and a
  count that is wrong by a few copies passes. A counter of the refusals would not close this alone: the
  model would have to check it together with COPIES_REFUSED.
- The probes are in other classes than the flood, so none of them met a conflict in a held packet. The
  splitter's unit test covers that case; no full-length case does.
- The model's bound for the splitter (1.1 cycles a copy plus 12 a packet, 0.3 us of skew) is taken from
  the unit test with margin, not derived. A refusal where the model says none is possible fails the
  check, so a bound that is too tight shows as a failure, not a pass.
- The derived worst case counts the commit skew, the count port and the request FIFO at their bounds, which
  this run cannot force; its largest latency, 1,370 ns, is well inside them.

## Twelve waiting places (release 1.0)

The splitter now holds twelve packets behind the one being split instead of three (run record
full-rate-backlog). On the release run of 85b2fd1 the probes' latencies were: 1,109 probes, median 1,174 ns,
99th percentile 1,318 ns, largest 1,410 ns; the links ran at 100% and DROP_BACKLOG read 544 (664 with three
places), each refused frame among the 3,026 that the model allows to be refused.

The check of the same stimulus on 48749e5 failed with 12,975 errors, copies that the model held to be
refused by a full queue arriving in it. The model had counted a queue's head copies as certainly still
there when their packet lines came more than 5 us after the frame's end, but a frame that waits behind
twelve packets of fanout 32 is enqueued up to about 7 us after its end, when more of them have left. The
model's margin now grows by three times the frame's wait in its own splitter (f2c51ac), and the log of
that run then passes; so do the 16 other full-length logs of that run. More admissions are therefore taken
from the log (49,153 accepted and 313,312 refused, against 36,121 and 155,716 before).
