# Drop thresholds by class

The requirements' later change adds per-queue drop thresholds by class. The specification and the
interfaces document were written first (5ebdf3b), broken from the requirements and the change alone (design
review, rows T1 to T8) and corrected (f9d831d): four registers DROP_THRESHOLD_0 to _3 (reset 32,767), a copy
above its queue's reserve admitted only below both QUEUE_LIMIT and its class's threshold, and four counters
THRESHOLD_DROPS_0 to _3. The RTL (04b8716 to f8101a5) and the tests and reference model (b920c30, ec8dac4,
fbb14f7) were written side by side from those documents and merged in 762a73b and b661e2d; 9c372cf sets the
reset value that f9d831d gave.

## Checks before and after

| Check | On the RTL without thresholds (5ebdf3b) | On 9c372cf |
|---|---|---|
| Top-level case drop_thresholds | FAIL, 93 differences: every read of 0x0130 to 0x0137 returns 0xDEADBEEF, COPIES_REFUSED reads 0 against 36, and the copies above each threshold arrive as unexpected copies | PASS, 84 copies, 43 reads |
| Queue manager test from the documents, threshold build | does not build (the unit has no threshold ports) | 405,074 checks pass |
| Queue manager writer's test | - | 77 passed; twelve planted faults each failed it (a wrong class bit for the bound or the event, the reserve or frozen term dropped from the event, the bound one cycle late, the write applied two cycles late or five early, among them) |
| Core register unit test | - | 50 passed; a swapped counter class, a shifted write bit and thresholds cleared by the core reset each failed it |
| Reference-model tests | - | 232 pass; a log whose THRESHOLD_DROPS_1 read was changed from 3 to 0 fails |
| Reset check of the netlist (`make pack`) | - | failed on the first RTL of the change (the core reset reached the next value of the kept thresholds), passes from f8101a5 |

The reference model judges a copy whose frame ends within 1 µs after a threshold write by both values and
stops with a scenario error where they differ, so no case writes a threshold under traffic at the pins. The
1 µs and the 20 µs look-back of the model are its own bounds, not measured.

## Size and timing

Each unit synthesized alone (`synth_ecp5 -nowidelut`, `stat`), a carry cell counted as two LUT4 slots:

| Unit | LUT4 slots at 90c4a21 | at 9c372cf | Growth | FF at 90c4a21 | at 9c372cf |
|---|---|---|---|---|---|
| queue_manager | 8,497 | 8,739 | 2.8% | 3,198 | 3,363 |
| core_registers | 3,169 | 3,559 | 12.3% | 2,041 | 2,271 |

The queue manager stays under a tenth. The core register block grows by more than a tenth, mostly for the
four 32-bit counters and the read select that is now decoded a cycle early.

Out of context at 120 MHz, three seeds:

| Unit, commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| queue_manager, 90c4a21 | 122.68 | 117.79 (missed) | 121.60 |
| queue_manager, 04b8716 | 123.85 | 117.99 (missed) | 123.81 |
| core_registers, 04b8716 | 111.99 (missed) | 119.69 (missed) | 115.39 (missed) |
| core_registers, f8101a5 | 160.28 | 160.38 | 149.30 |

The first core register RTL missed on every seed, its worst path from the bus address through the longer
read select. The read ranges and then the single registers are now selected a cycle ahead of the answer
(ddb8755, 298fabf), which the access sequence allows. The queue manager's seed-2 path now runs from
pick_busy through the cut priority logic, which the change did not touch.

## Not checked

No unit test or case freezes a queue that is at its threshold (review row T6). No case writes a threshold
while copies of its class arrive. The two planted-fault rows of this change (M032, M033) were drawn at random from the
two files and do not fall on the threshold lines.
