# Release 1.0: the full-size results of commit 85b2fd1

The release run was made from a clean checkout of 85b2fd1 (`git clone`, build/ an empty folder under
/var/cache) on the 15-core machine, with nothing else running beside it but a 34-second trial of two planted
faults and the reading of its outputs.

```
make release            # make test, then pnr-seeds, full, netlist-smoke, model and ooc side by side
```

`make release` ended with status 0 after 1 h 0 min 58 s: 13 min 18 s for the CI checks (`make test`), then
47 min 41 s for place and route on four seeds, the 17 full-length runs (6 at a time, the longest, full_rate,
simulated in 2,467 s), the netlist smoke test, the protocol models and every unit out of context side by
side. Every part passed.

## Attempts before it

Three release runs of earlier commits stopped on a failure, each followed by a fix. The earlier release of
703e352 is recorded in runs/release-candidate-703e352.md; its full_rate run lost copies at the group
splitter's backlog (runs/full-rate-backlog.md), which the splitter's twelve places fix.

| Commit | Where it stopped | Cause | Fix |
|---|---|---|---|
| d84a29c | `make test`, four-state run after 11 min: 4 of 18 copies delivered, every free count short | the cell buffer's started counters, now counting a registered pulse, added it with an adder, so under Icarus an unknown pulse before the first reset would leave the counters unknown for good, as they have no reset; this was reasoned from the change and confirmed by the fix, not traced in a waveform | bb6c744: the counters count under an `if`, as before; four_state passes under Icarus |
| bb6c744 | `make netlist-smoke`, 7 min into the side-by-side part (the rest was stopped) | the group splitter's netlist unit test named the number of places as `splitter.WAITING`, which a netlist has no longer; Yosys also found two drivers on the loop variable shared by the union's two processes | 48749e5: the testbench names the number itself (a netlist of eight places fails it, 39 of 41), and the store loop has a variable of its own |
| 48749e5 | `make full`: full_latency_backlog failed its check with 12,975 errors, all 16 other runs passed; every other part passed | the reference model decided a copy's admission as certain when the queue's head copies had left less than 5 us after the frame's end, but behind twelve waiting packets of fanout 32 a frame's copies are enqueued up to about 7 us later, so copies that had left still counted | f2c51ac: the margin grows by three times the frame's wait in the model's splitter; the 17 logs of that run all pass the new model's check |

After 48749e5, f2c51ac changes the reference model's margin and 85b2fd1 adds the interface-path report
(scripts/interface_paths.py) to `flow/pnr.sh`; neither changes RTL, testbenches or stimulus. The synthesized
netlist, the four routed configurations, the 17 stimulus files and simulation logs and the 42 out-of-context
figures of this run are byte for byte or figure for figure the same as those of the 48749e5 run; only wall
times differ, and full_latency_backlog now passes its check.

## CI checks (`make test`)

| Check | Result |
|---|---|
| lint | pass |
| unit tests | 20 of 20 units, among them the seven written from the documents (the queue flush test with its three listed misses) |
| reference-model tests, pins, flow | pass (201 reference-model tests) |
| planted faults | 22 rows, 21 live caught (3 by time-out), 1 marked equivalent |
| top-level cases | 21 of 21, no known misses |
| line coverage | 3,257 of 3,483 lines, 93.5% |
| synthesis and packing | 39,055 of 83,640 LUT4 slots, 19,439 FF, 163 of 208 DP16KD, 142 I/O; crossing check on the netlist: 0 problems |
| four-state run (Icarus) | pass, no unknown output after reset |

## Place and route, seeds 1 to 4

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 103.81 | 96.80 | 96.97 | 98.53 |
| clock_sram | 150 | 163.72 | 177.68 | 177.43 | 163.43 |
| clock_fabric_right | 125 | 186.36 | 169.15 | 183.08 | 171.29 |
| clock_fabric_left | 125 | 169.12 | 178.60 | 171.67 | 172.83 |
| clock_ingress | 100 | 124.75 | 112.17 | 112.22 | 119.67 |
| clock_credit | 100 | 132.70 | 130.33 | 121.46 | 139.10 |
| clock_management | 50 | 90.96 | 80.93 | 86.27 | 90.79 |
| nextpnr wall time (s) | | 565 | 661 | 581 | 642 |

Every clock is met on all four seeds. The right fabric clock, which missed on seed 2 of the 703e352 run
(114.69 MHz), now has 35% or more: the link's started counters count from a flip-flop at the take logic. The
core clock's worst paths end in the queue manager (seed 1), run from the count port through the splitter
into the queue manager's enqueue ready (seed 2), or end in the scheduler and the core registers (seeds 3
and 4):

```
- clock 'clock_core': 2.41 + 7.22 ns, core.queues.loads_outstanding_TRELLIS_FF_Q_4.DI   (seed 1)
- clock 'clock_core': 2.19 + 8.14 ns, core.splitter.issue_enqueue_TRELLIS_FF_Q.DI       (seed 2)
- clock 'clock_core': 2.02 + 8.30 ns, core.picker.link[1].index_TRELLIS_FF_Q_2.DI       (seed 3)
- clock 'clock_core': 2.02 + 8.13 ns, core.registers.selected_TRELLIS_FF_Q_1.DI         (seed 4)
```

No hold violation was reported on any seed. On every seed the crossing check found every bounded crossing met,
the I/O check found 142 port bits and 133 I/O logic cells as planned, and ecppack wrote the bitstream. The
placement picture of seed 1 is runs/placement.png, and doc/floorplan.rst is drawn from this run, with the
routed delays of the interface paths from `scripts/interface_paths.py` on each seed.

## Netlist smoke test

`scripts/netlist_sim.sh --short` on the synthesized netlist: the ECP5 model self-test and the group
splitter's netlist unit test (41 of 41) pass, then all 20 short cases pass, smoke among them. queue_flush is
left out because it arms an on-chip ECC injection, whose check needs the testbench's monitor.

## Protocol models

| Run | States | Time |
|---|---|---|
| copy_lifecycle base | 859,101 | 45 s |
| copy_lifecycle core-reset | 1,845,311 | 102 s |
| copy_lifecycle credit-loss | 1,102,819 | 48 s |
| copy_lifecycle fabric-restart | 1,306,814 | 53 s |
| copy_lifecycle wire-loss | 648,663 | 32 s |
| copy_lifecycle link-reset | 2,067,877 | 113 s |
| copy_lifecycle flush | 1,781,382 | 106 s |
| refcount_pipeline two-banks | 713,572 | 4 s |
| refcount_pipeline three-descriptors | 4,808,260 | 44 s |

The three bug variants (next pointer followed before it was written, no history, a flush that also
releases a copy whose last cell was requested) are caught.

## Every unit out of context

| Unit | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| descriptor_manager | 120 | 153.07 | 147.58 | 149.21 |
| page_allocator | 120 | 158.86 | 145.96 | 151.35 |
| queue_manager | 120 | 126.84 | 127.53 | 124.10 |
| scheduler | 120 | 135.12 | 129.77 | 133.23 |
| group_splitter | 120 | 123.59 | 122.17 | 110.69 (missed) |
| packet_writer | 120 | 141.44 | 154.08 | 149.12 |
| core_registers | 120 | 133.89 | 130.34 | 137.85 |
| sram_controller | 200 | 236.74 | 231.48 | 221.53 |
| fabric_transmitter | 167 | 295.25 | 295.51 | 277.24 |
| cell_buffer (fabric side) | 167 | 197.01 | 189.57 | 195.85 |
| ingress_receiver | 133 | 136.44 | 127.83 (missed) | 121.91 (missed) |
| credit_receiver | 133 | 167.22 | 167.45 | 170.42 |
| host_registers | 67 | 136.54 | 131.37 | 120.31 |
| spi_target | 67 | 85.63 | 100.50 | 95.11 |

Every unit meets its target on at least one seed, which is what `make ooc` requires. The group splitter,
grown by its twelve waiting places, misses on seed 3 in the count stage's lowest-set-bit encoder; a trial of
a faster encoder moved the worst path to the main stage and the places' load enables without meeting
120 MHz on every seed (runs/ooc-group-splitter.md). The ingress receiver's RTL has not changed since it met on
all three (runs/ooc-ingress-receiver.md). In the whole design the core clock runs at 96.80 to 103.81 MHz
against 90 and the ingress clock at 112.17 to 124.75 MHz against 100.

## Full-length runs

| Run | Simulated, wall time | Check against the reference model | Figures |
|---|---|---|---|
| full_rate | 62,288 us, 2,467 s | PASS, 308,423 copies, 23 reads | links 72.5, 74.0, 72.9 and 74.2% over the steady window (22 to 62 ms), SRAM efficiency 94.4%, 1.714 M frames/s, loss none (DROP_BACKLOG 0), at most 1,570 copies waiting |
| full_length_56 | 10,979 us, 470 s | PASS, 83,343 copies, 23 reads | links 53.3%, SRAM efficiency 96.6%, loss none |
| full_length_57 | 11,855 us, 459 s | PASS, 78,564 copies, 151 reads | links 100.0%, 2,526 copies refused and counted, no drop at the ingress, SRAM efficiency 92.0% |
| full_length_60 | 17,855 us, 745 s | PASS, 125,330 copies, 151 reads | links 100.0%, 1,000 copies refused and counted, no drop at the ingress, SRAM efficiency 91.7% |
| full_length_61 | 10,979 us, 418 s | PASS, 76,932 copies, 23 reads | links 98.5%, SRAM efficiency 91.5%, loss none |
| full_length_64 | 10,979 us, 407 s | PASS, 75,009 copies, 23 reads | links 96.0%, SRAM efficiency 91.5%, loss none |
| full_length_1500 | 10,979 us, 462 s | PASS, 3,960 copies, 23 reads | links 68.2 to 68.5%, SRAM efficiency 96.5%, loss none |
| full_latency | 14,409 us, 603 s | PASS, 58,714 copies, 23 reads | 1,267 bounded latencies: median 1,198 ns, 99th percentile 1,430 ns, largest 1,740 ns; loss none |
| full_latency_backlog | 7,266 us, 265 s | PASS, 52,533 copies, 24 reads | 1,109 probes: median 1,174 ns, 99th percentile 1,318 ns, largest 1,410 ns; links 100%; DROP_BACKLOG 544, each among the frames the model allows to be refused |
| full_latency_burst | 274 us, 8 s | PASS, 159 copies, 4 reads | 8 latencies, largest 1,238 ns |
| full_starvation | 18,206 us, 767 s | PASS, 75,058 copies, 153 reads | COPIES_REFUSED 1,992, only in the held queues; no drop; links 70.9 to 74.2% over the steady window |
| full_exhaust_descriptors | 5,440 us, 182 s | PASS, 8,332 copies, 40 reads | 100 frames in DROP_NO_DESCRIPTOR, every free count back to idle |
| full_exhaust_pool | 4,243 us, 155 s | PASS, 16,396 copies, 45 reads | COPIES_REFUSED 1,500 in the queues the model predicts, POOL_FREE down to 40 in the samples, back to idle |
| full_exhaust_pages | 30,443 us, 1,132 s | PASS, 8,201 copies, 40 reads | FREE_PAGES 1 and DROP_NO_PAGE 100 at exhaustion, back to idle after the drain |
| full_errors | 10,943 us, 375 s | PASS, 43,281 copies, 36 reads | ECC_CORRECTED 102, ECC_UNCORRECTABLE 14, SRAM_CORRECTED 4, SRAM_UNCORRECTABLE 5, QUARANTINED 2, COPIES_SKIPPED 2, COPIES_TRUNCATED 3, LOST_PAGES 2, no queue frozen |
| full_errors_free | 9,706 us, 360 s | PASS, 32,860 copies, 40 reads | LOST_PAGES 17, QUARANTINED 1, COPIES_SKIPPED 1, COPIES_TRUNCATED 3, QUEUES_FROZEN 1, LOST_POOL_ENTRIES 0, FREE_PAGES 16,365, FREE_DESCRIPTORS 8,189, POOL_FREE 16,255 |
| full_lost_pages | 1,049 us, 44 s | PASS, 84 copies, 25 reads | both copies cut at the bad link (COPIES_TRUNCATED 2), LOST_PAGES 16, FREE_PAGES back to 16,384 after a core reset |

Every check compares each copy (order, payload, error flag), every admission and every register read with
the reference model's prediction from the same stimulus, taking each copy's departure from the log. The
injection runs take each victim from the testbench's monitor of the injected writes (README, known issue 6).
The rate runs (full_rate, full_latency and the fanout-three length runs of 56, 61, 64 and 1,500 bytes) also
fail their summary on any drop or refusal counter that is not zero or was not read.

## What failed or went unchecked

- The three attempts above stopped on failures; each fix is in the table, and this run passed every part.
- The group splitter misses its out-of-context target on one seed of three and the ingress receiver on two.
- Hold is reported only as nextpnr models it (README, known issue 1), and the I/O timing rests on the assumed
  figures of the budgets.
