# Fanout-one streams and the link pause

An earlier form of the link pause (5b8ae20) stopped a link's ordinary picks for 96 core cycles after every
fanout-one decision. Back-to-back 40-byte packets into one queue decide every 25 cycles, so the pause never ran
out, and every copy after the first, which is ordinary because its queue still holds the one before, waited for
the stream to stop (design review, row Z3). The pause as built (858c031) ends at the queue manager's answer for
an ordinary copy and at the cell's start for an expedited one. We wrote two cases for row Z3 and ran them on
both forms.

fanout_one_stream sends 179 frames of 40 bytes, two IDLE words apart, into queue 17, then 15 us of the same
with every fourth frame of fanout two into queues 17 and 33. fanout_one_stream_round_robin sends 86 frames of
100 bytes to the eight destinations of link 1 in turn, in classes 0, 2 and 3, then 15 us with two frames in
eight of fanout two on link 1. Each stream opens with a mark whose deadline holds every copy to 10 us after the
mark plus 256 ns for each cell queued for its link since, and each drain must end within 20 us. Both cases
use existing scenario ops, and every committed stimulus regenerates unchanged.

## Results

The cases are those of 4625c0f. For 5b8ae20 they were copied into a detached checkout of that commit together
with the reference model of 4625c0f; its testbench has the older pause monitor. Lag is the time from a frame's
end to its copy's `packet` line, taken from the logs.

| Case | 5b8ae20 (96-cycle pause) | 4625c0f (RTL of 858c031) |
|---|---|---|
| fanout_one_stream | FAIL, 249 errors: 178 of 178 ordinary copies of the first stream and 63 of 68 of the mix late, both drains still flowing after 20 us, COPIES_COMPLETED 105 of 179 after the first drain, the mix's first frame at 27,870 ns; lag median 51.0 us, largest 68.8 us | PASS: lag 1.50 to 1.84 us in the first stream and 1.32 to 4.04 us in the mix, first frames 1,258 and 1,078 ns, nothing refused or dropped |
| fanout_one_stream_round_robin | FAIL, 105 errors: 86 of 86 copies and 14 of 32 of the mix late, the first drain still flowing after 20 us, COPIES_COMPLETED 65 of 86 after it; lag median 47.1 us, largest 73.3 us | FAIL, 55 errors: 49 of 86 copies and 6 of 32 of the mix late; lag median 7.9 us, largest 45.2 us; drains in time, nothing refused or dropped, the eleven first cells into empty queues 1,058 to 1,298 ns |
| simulated and wall time | 474 us in 24 s, 626 us in 31 s | 450 us in 23 s, 618 us in 30 s |

From the checker on 4625c0f:

```
fanout_one_stream.stim: PASS, 247 copies (0 optional present, 0 optional absent, 0 damaged), 27 reads, 2 latencies, 0 errors
fanout_one_stream_round_robin.stim: FAIL, 118 copies (0 optional present, 0 optional absent, 0 damaged), 29 reads, 11 latencies, 55 errors
  queue 87: copy of frame 13 left at 357983 ns, 53283 ns after mark round_robin, limit 17168 ns
```

## Cause of the miss

An expedited copy pauses its link from the splitter's decision, about 0.33 us after the packet's last byte,
until its cell starts, 1.06 to 1.30 us after that byte here. Frames of 100 bytes end every 0.58 us, so the
pauses of consecutive expedited copies overlap. Ordinary picks happen only where a copy finds its queue still
holding the one before, is answered ordinary within 6 cycles and leaves a gap before the next decision. A
temporary monitor of link 1's pause and picks, not committed, showed the link paused for 83% of the stream's
core cycles, with 61 expedited and 73 ordinary picks while it lasted against the 172 cells of its copies, no
ordinary pick for the first 6.0 us and none for 11.4 us from 8.9 us on, and 38 ordinary picks after it. Class
3, the lightest weight, lost most of the few picks: of the 25 copies that left only after the stream had
stopped, 17 were of class 3, 7 of class 2 and one of class 0. The stream into one queue is not hit, because its
copies are ordinary and each pauses the link for 6 cycles of the 25 between decisions.

The pause as built therefore mends the stream into one queue and not the round robin of two-cell packets. The
case stays listed as a miss (README, known issue 31) until the pause lets a link's ordinary cells keep pace
with such a stream.

## Not checked

The cases run in the CI build only, not under Icarus or on the netlist. The round robin mix offers link 1 about
110% of its cells for 15 us, and its deadline follows the link's cell time, not the ingress. The deadline's
10 us is a choice of the case, not a figure of the specification, which bounds only first cells into empty
queues. No stream of two-cell packets into one queue, and no stream on a link with other ordinary traffic
waiting, was run.
