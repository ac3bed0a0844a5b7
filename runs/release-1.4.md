# Release 1.4: the full-size results of commit 3157c01

The release run was made from a clean checkout of 3157c01 (`git clone`, build/ an empty folder under
/var/cache) with `make release`. It ended with status 0 after 48 min 29 s: `make test`, then place and route
on four seeds, the 17 full-length runs, the netlist smoke test, the protocol models and every unit out of
context side by side. Release 1.4 gives expedited first cells a barrier (runs/expedite-barriers.md) on the
pinout of release 1.1. The project keeps no patches of an earlier layout, so the place and route is new on
every seed.

## Results

| Part | Result |
|---|---|
| `make test` | 10 of 10 checks: 20 unit testbenches, three of them with listed misses (README, known issues 8 and 21); 40 planted-fault rows, 35 caught and 3 by time-out, 2 marked equivalent; 29 of 29 short cases at the pins, fanout_one_ordinary_ahead among them; line coverage 3,465 of 3,674 (94.3%); synthesis and packing with the crossing and reset checks of the netlist; four-state run |
| Synthesis and packing | 41,992 of 83,640 LUT4 cells, 21,383 FF, 163 of 208 DP16KD, 142 I/O |
| Place and route | every clock met on seeds 1 and 2; seed 3 misses the SRAM clock and seed 4 the ingress clock, so `pnr_seeds.sh` passes on the committed seed and one other; no hold violation reported; crossing, reset and I/O checks pass on every seed (142 port bits, 133 I/O logic cells) and ecppack writes the bitstream on every seed |
| Full-length runs | 17 of 17 pass against the reference model |
| Netlist smoke test | ECP5 model self-test, the splitter's netlist unit test (45 of 45) and 27 short cases pass, fanout_one_ordinary_ahead among them; queue_flush and group_readback_errors are left out because they arm an on-chip ECC injection |
| Protocol models | the models of the tree at 3157c01 pass and their bug variants are caught; that tree does not yet hold the barrier model (below) |
| Units out of context | every unit meets its target on at least one seed |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 98.01 | 99.77 | 95.31 | 91.97 |
| clock_sram | 150 | 162.55 | 163.77 | 136.46 (missed) | 167.64 |
| clock_fabric_right | 125 | 144.80 | 150.06 | 137.95 | 147.06 |
| clock_fabric_left | 125 | 147.62 | 156.79 | 141.82 | 135.37 |
| clock_ingress | 100 | 117.22 | 116.75 | 127.47 | 98.31 (missed) |
| clock_credit | 100 | 130.87 | 122.26 | 124.95 | 101.46 |
| clock_management | 50 | 90.91 | 91.01 | 80.93 | 68.74 |
| nextpnr wall time (s) | | 510 | 544 | 562 | 541 |

Worst core paths: seed 1 into the queue manager's flush quiet flag, seeds 2 and 3 into a link's candidate
index in the scheduler, seed 4 into the queue manager's count of outstanding loads. The fabric clocks' worst
paths are the cell buffer's sent flags and ring position on every seed. Seed 3's SRAM miss ends in the SRAM
controller's ordinary room (5.67 ns of routing), seed 4's ingress miss in the training state (7.98 ns of
routing); neither unit's logic on those paths changed.

| Expedite crossings, seed 1 | First flops | Worst delay (ns) | Bound (ns) |
|---|---|---|---|
| Expedite barriers, links 0 and 1 | 96 | 1.14 | 16.0 |
| Expedite barriers, links 2 and 3 | 96 | 1.17 | 16.0 |
| SRAM flush, links 0 and 1 | 1 | 0.91 | 6.67 |
| SRAM flush, links 2 and 3 | 1 | 0.92 | 6.67 |

Synthesis merges the two links' identical flush synchronizers on each side, so each row finds one first flop.

| Unit out of context | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| scheduler | 120 | 118.33 (missed) | 122.37 | 123.38 |
| queue_manager | 120 | 121.65 | 121.67 | 120.00 |
| ingress_receiver | 133 | 131.84 (missed) | 133.21 | 127.89 (missed) |
| group_splitter | 120 | 127.00 | 122.32 | 121.79 |
| sram_controller | 200 | 198.89 (missed) | 213.86 | 223.86 |
| cell_buffer | 167 | 190.04 | 188.96 | 195.69 |
| fabric_transmitter | 167 | 276.63 | 318.88 | 312.40 |

The other seven units meet their targets on all three seeds. The scheduler synthesizes to 9,342 LUT4 slots
alone (8,558 LUT4 and 392 carry cells), against 10,399 at release 1.3.

| Full-length run | Figures |
|---|---|
| full_rate | PASS, 308,423 copies; links 72.5, 74.0, 72.9 and 74.2% over the steady window; SRAM efficiency 94.4%; loss none (DROP_BACKLOG 0, COPIES_REFUSED 0) |
| full_latency | PASS, 1,267 bounded latencies from the packet's last byte: median 1,214 ns, 99th percentile 1,408 ns, largest 1,486 ns (1,764 ns at release 1.3) |
| full_latency_backlog | PASS, 1,109 probes: median 1,194 ns, 99th percentile 1,342 ns, largest 1,434 ns |
| full_latency_burst | PASS, 8 latencies, largest 1,288 ns |
| the other 13 | PASS against the reference model (lengths, starvation, exhaustion, errors, lost pages) |

| Latency case at the pins | Judged lines | Range |
|---|---|---|
| fanout_one_ordinary_ahead | 583, none above 2 µs | 1,036 to 1,580 ns |
| fanout_one_run | 327, none above | 1,032 to 1,415 ns |
| latency_after_last_pick | 36, none above | 1,042 to 1,296 ns |

## What failed or went unchecked

- Seeds 3 and 4 each miss one clock. The release rule (the committed seed and one other) is met by seeds 1
  and 2, but release 1.3 met every clock on all four seeds.
- The fabric clocks lost about a fifth of their margin to the barrier logic (8.3% on seed 4's left clock,
  21.8% at least in release 1.3), and the core clock has 2.2% on seed 4.
- Out of context the scheduler misses 120 MHz on seed 1 and the SRAM controller 200 MHz on seed 1.
- The models were run from the tree of 3157c01, whose copy-lifecycle model is the one of release 1.3. The
  barrier model was merged after this run (47aa5fc) and its `make model` run is recorded in
  runs/model-copy-lifecycle.md.
- MISO reaches its pin about 7.95 ns after its edge on seed 4 with the assumed 2.0 ns output buffer, the top
  of the SPI read budget.
- Hold is reported only as nextpnr models it, and the I/O timing rests on the assumed figures of the budgets.
- Barrier cells into a run are met only where the specification derives it (README, known issue 7).
