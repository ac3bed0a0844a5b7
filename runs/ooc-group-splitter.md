# Group splitter, out of context

`flow/ooc.sh group_splitter 120 OUT SEED rtl/core/group_splitter.v rtl/common/*.v`, seeds 1 to 3 side by
side, full size (4K groups).

A trial place and route of the whole design put the core clock at 80 MHz (seed 1), and its worst path was
in the splitter: the group table's EBR output register, the 32-bit SECDED decode, the fanout popcount and
the count request register, 3.42 ns of logic and 9.07 ns of routing. The decoded bitmap and its count now
have a register stage each. The first version of that change took the count from one table read and the
bitmap from the next, which held the host read-back address; the top-level smoke case showed no copies on
links 1 and 3, and the splitter's unit test, written afterwards, fails 11 of its 22 checks on that
version.

| Seed | Fmax, placed (MHz) | Fmax, routed (MHz) | Target |
|---|---|---|---|
| 1 | 152.74 | 147.65 | 120, met |
| 2 | 145.71 | 137.95 | 120, met |
| 3 | 157.48 | 150.83 | 120, met |

```
Info: 	              DP16KD:      10/    208     4%
Info: 	          TRELLIS_FF:     367/  83640     0%
Info: 	        TRELLIS_COMB:     736/  83640     0%
```

The table takes 10 block RAMs (4K x 39 bits), as the review's finding R10 expects. Hold timing was not
checked.

## With the front stage and the backlog bound

Commit 296e94e, the same command, seeds 1 to 3 one after the other. The splitter now looks packets up in a
front stage, passes single copies and holds up to three packets behind the one being split
(specification, Expedited first cells). A first version decided in the cycle that the bitmap left the
count stage, with the 32-bit conflict test, the bitmap select and the destination encoder in one path,
and routed at 105.84 MHz on seed 1 (front_state to the issue stage's queue register, 2.48 ns of logic and
6.97 ns of routing). The conflict is now registered a cycle ahead and the count stage keeps the one-copy
and empty flags and the destination.

| Seed | Fmax, placed (MHz) | Fmax, routed (MHz) | Target |
|---|---|---|---|
| 1 | 135.89 | 128.27 | 120, met |
| 2 | 136.22 | 134.72 | 120, met |
| 3 | 137.04 | 130.51 | 120, met |

```
Info: 	              DP16KD:      10/    208     4%
Info: 	          TRELLIS_FF:     653/  83640     0%
Info: 	        TRELLIS_COMB:    1230/  83640     1%
```

The routed margin over 120 MHz fell from 15 to 26% to 7 to 12%, and the unit grew by 286 flip-flops and
494 LUTs (the three waiting packets, the issue stage and the two records of passing copies). Hold timing
was not checked, and the whole design was not placed and routed again with this version.

## Twelve waiting places

The splitter now holds up to twelve packets behind the one being split (specification, Expedited first
cells; run record full-rate-backlog). With the front packet compared directly against twelve bitmaps, a
working-tree run before 8919c53 met 120 MHz on one seed of three (111.7, 120.9 and 113.8 MHz). The
waiting packets are now compared through a registered union of their bitmaps by class, and on the working
tree of 8919c53 the unit routed at 128.88, 127.57 and 126.15 MHz.

The release run of 85b2fd1 (`make ooc` from a clean checkout, runs/release-1.0.md), whose only change to
the unit since 8919c53 gives the union's store loop a variable of its own, routed it at 123.59, 122.17
and 110.69 MHz. Seed 3 misses 120 MHz on the count stage's lowest-set-bit encoder, a chain of twelve LUTs
from `decoded_bitmap` to `counted_destination` (2.38 ns of logic, 6.66 ns of routing).

A trial on a scratch copy of 48749e5, not committed, computed the encoder as an OR tree over the isolated
lowest bit and the one-copy flag as a power-of-two test instead of a population count. The count stage
then left the worst paths, but the unit routed at 124.42, 118.26 and 119.09 MHz, with the worst paths now
in the main stage (`remaining` to `in_flight` and to `main_state`) and in the load enables of the twelve
places (`decoding` to `wait_bitmap`). The unit's margin at 120 MHz is therefore thin across several paths,
not one; in the whole design the core clock's 90 MHz is met on all four seeds of the release run.
Hold timing was not checked.
