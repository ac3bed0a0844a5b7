# full_rate loses packets at the splitter's backlog

## What the release run of 703e352 hid

The release run of 703e352 simulated full_rate to the end, but the reference model's check of its log had
not finished when that release was landed, and the summary reported no drop. Reading the log against the
stimulus afterwards showed 19 of the 308,423 copies missing: every copy of six packets, of fanout 2 to 4,
the first at 28.6 ms. FRAMES_GOOD counted all 102,796 frames, COPIES_ENQUEUED read 308,404 and the free
counts were back to idle, so the six were refused whole by the group splitter's backlog. The summary read
no DROP_BACKLOG, because the counter set of the scenarios did not contain it.

The check was slow for the same reason. The model had enqueued the six packets' copies, which never left,
so their queues stopped at them and the packets behind them stayed live. The model's per-frame count of
held resources walks every live packet, so every frame took longer than the one before. With a time limit
the check now fails and names the stuck copies:

    full_rate.stim: FAIL, the model ran past the time limit of 150 s at 38108932 ns of 61683 frames; the oldest queue heads:
      frame 45418 (group 401, class 2, 61 bytes, ended at 28606590 ns) to queue 18, no packet line in the log
      frame 48478 (group 312, class 2, 40 bytes, ended at 30388228 ns) to queue 50, no packet line in the log

## Cause

We ran the first 30 ms of the same stimulus on 03dedb9 with a monitor of the splitter's states added to the
testbench for this run only. It refused the same two packets in that span, frames 45418 and 48478, and its
check failed with the same copies missing. Every place was full in 13 of the 320 windows of 100 us. A
packet normally spends 2 cycles on its INIT, one cycle per copy and 5 cycles waiting for the last
answers. The packet of fanout 31 ahead of the first refusal took 84 cycles to enqueue its copies and 43
for their answers. The queue manager was then taking about one request in 2.7 cycles, so its request FIFO
stayed full and held the splitter (the monitor did not record why it was slower). Three packets of fanout 2
to 4 took the three places meanwhile, and the next was refused.

| packet ahead of the refusal | fanout | INIT (cycles) | enqueues | last answers |
|---|---|---|---|---|
| frame 45411 | 18 | 2 | 18 | 5 |
| frame 45412 | 31 | 2 | 84 | 43 |

The reference model's splitter bound (1.1 cycles a copy and 12 a packet) was below these times, so it
had not expected any refusal in full_rate.

## Fix

`scripts/splitter_backlog.py` replays the full_rate mix through a splitter that takes the slow times for
every packet of fanout 16 or more (2.7 cycles a copy and 47 a packet) and counts the refusals by number
of places, over 3 million packets (1.75 s of traffic):

| places | refused, slow large fanouts | most waiting | refused, normal times | most waiting |
|---|---|---|---|---|
| 3 | 2,831 | 3 | 0 | 2 |
| 4 | 430 | 4 | 0 | 2 |
| 5 | 84 | 5 | 0 | 2 |
| 6 | 13 | 6 | 0 | 2 |
| 8 | 0 | 8 | 0 | 2 |
| 12 | 0 | 8 | 0 | 2 |

Two more seeds give at most 8 and 7 waiting. The splitter now has twelve places. A compare of the front
packet with twelve bitmaps directly met 120 MHz out of context on one seed of three (111.7, 120.9 and
113.8 MHz), so the waiting packets are now compared through a registered union of their bitmaps by class,
which met it on all three (128.88, 127.57 and 126.15 MHz, against 126.31 to 132.59 MHz with three places).

The checks that let the loss pass are closed too. DROP_BACKLOG is now read with the other counters, the
rate runs (full_rate, full_latency and the fanout-three length runs) fail their summary on any drop or
refusal counter that is not zero or not read (`--lossless`, seen failing on the 703e352 log for the
unread DROP_BACKLOG and in tests/test_full_summary.py), and the check of a full-length run fails after
30 minutes, naming the oldest copies still at a queue's head. The model holds 13 packets in the splitter.

The release run of the fix is recorded in runs/release-1.0.md.
