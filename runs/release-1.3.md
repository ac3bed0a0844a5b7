# Release 1.3: the full-size results of commit c868f56

The release run was made from a clean checkout of c868f56 (`git clone`, build/ an empty folder under
/var/cache) with `make release`. It ended with status 0 after 54 min 44 s: `make test`, then place and route
on four seeds, the 17 full-length runs, the netlist smoke test, the protocol models and every unit out of
context side by side. Release 1.3 mends runs of back-to-back fanout-one packets into the empty queues of one
link (runs/fanout-one-runs.md) on the pinout of release 1.1. The project keeps no patches of an earlier
layout, so the place and route is new on every seed.

## Results

| Part | Result |
|---|---|
| `make test` | 10 of 10 checks: 20 unit testbenches, two of them with listed misses (README, known issue 8); 31 planted-fault rows, 26 caught and 3 by time-out, 1 marked equivalent and M025 reported as `line gone`; 28 of 28 short cases at the pins, fanout_one_run among them; line coverage 3,416 of 3,625 (94.2%); synthesis and packing with the crossing and reset checks of the netlist; four-state run |
| Synthesis and packing | 41,868 of 83,640 LUT4 slots, 20,811 FF, 163 of 208 DP16KD, 142 I/O |
| Place and route | every clock met on all four seeds, no hold violation reported; crossing, reset and I/O checks pass (142 port bits, 133 I/O logic cells) and ecppack writes the bitstream on every seed |
| Full-length runs | 17 of 17 pass against the reference model, timed by the testbench that follows every measurement to its own first cell |
| Netlist smoke test | ECP5 model self-test, the splitter's netlist unit test (45 of 45) and 26 short cases pass, fanout_one_run among them; queue_flush and group_readback_errors are left out because they arm an on-chip ECC injection |
| Protocol models | the nine runs and three bug variants of the models at c868f56 pass and are caught |
| Units out of context | every unit meets its target on at least one seed |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 96.62 | 100.32 | 97.55 | 98.93 |
| clock_sram | 150 | 171.85 | 179.95 | 173.55 | 170.50 |
| clock_fabric_right | 125 | 180.41 | 173.97 | 152.30 | 159.82 |
| clock_fabric_left | 125 | 185.87 | 157.65 | 184.74 | 178.25 |
| clock_ingress | 100 | 117.80 | 124.67 | 122.85 | 120.64 |
| clock_credit | 100 | 124.08 | 130.40 | 135.74 | 136.78 |
| clock_management | 50 | 91.38 | 80.72 | 85.60 | 91.32 |
| nextpnr wall time (s) | | 762 | 741 | 674 | 729 |

Worst core paths: seed 1 into the queue manager's cut priority (`cut_group_lowest`), seed 2 into the
splitter's count, seed 3 into the write data of link 3's expedited-head FIFO in the scheduler, seed 4 into the
scheduler's candidate index of link 3.

| Unit out of context | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| scheduler | 120 | 117.77 (missed) | 126.47 | 117.77 (missed) |
| queue_manager | 120 | 121.11 | 120.29 | 118.67 (missed) |
| ingress_receiver | 133 | 131.84 (missed) | 133.21 | 127.89 (missed) |
| group_splitter | 120 | 127.00 | 122.32 | 121.79 |
| cell_buffer | 167 | 189.32 | 196.46 | 195.69 |
| fabric_transmitter | 167 | 275.41 | 320.00 | 305.16 |
| sram_controller | 200 | 221.53 | 224.37 | 221.93 |

The other seven units meet their targets on all three seeds.

| Full-length run | Figures |
|---|---|
| full_rate | PASS, 308,423 copies; links 72.5, 74.0, 72.9 and 74.2% over the steady window; SRAM efficiency 94.4%; loss none (DROP_BACKLOG 0, COPIES_REFUSED 0) |
| full_latency | PASS, 1,267 bounded latencies from the packet's last byte: median 1,214 ns, 99th percentile 1,424 ns, largest 1,764 ns |
| full_latency_backlog | PASS, 1,109 probes: median 1,194 ns, 99th percentile 1,342 ns, largest 1,434 ns |
| full_latency_burst | PASS, 8 latencies, largest 1,288 ns |
| the other 13 | PASS against the reference model (lengths, starvation, exhaustion, errors, lost pages) |

In full_latency, 30 probes went into a queue that was not known to be empty at their last byte and are not
judged. With the new testbench their lines are measurements, not lower bounds, and the largest is 168 µs,
a probe behind a backlog of its own queue.

## What failed or went unchecked

- The scheduler misses 120 MHz out of context on two seeds of three (117.77 MHz), where release 1.2 made
  132 to 135 MHz, and the queue manager and the ingress receiver miss on one and two seeds as before.
- The core clock has 7.4% margin on seed 1; every other clock has at least 13.7% on every seed.
- The models were run from the tree of c868f56, whose copy-lifecycle model still has one expedite slot. The
  model for three places (two in the model) was merged after this run and passed `make model` on a36a176,
  whose model files are those merged (runs/model-copy-lifecycle.md).
- The table of planted faults of c868f56 has no row from the units changed for the runs; the rows drawn for
  them after this run, and the removal of M025, are in runs/mutants.md and were checked by the CI run of the
  final tree.
- MISO reaches its pin about 8.0 ns after its edge on seed 1 with the assumed 2.0 ns output buffer, the top
  of the SPI read budget.
- Hold is reported only as nextpnr models it, and the I/O timing rests on the assumed figures of the budgets.
- A previous ordinary cell waiting behind a run is met only in the cases that the specification derives, and
  no case drives the others (README, known issue 7).
