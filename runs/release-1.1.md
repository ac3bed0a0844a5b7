# Release 1.1: the full-size results of commit 90c4a21

The release run was made from a clean checkout of 90c4a21 (`git clone`, build/ an empty folder under
/var/cache) with `make release`. It ended with status 0 after 1 h 20 min: `make test`, then place and route on
four seeds, the 17 full-length runs, the netlist smoke test, the protocol models and every unit out of
context side by side. Every part passed. Release 1.1 mends six defects of release 1.0 found at the pins
(runs/pin-defects.md).

## Attempt before it

| Commit | Where it stopped | Cause | Fix |
|---|---|---|---|
| 3ba0304 | `make ooc`: the queue manager missed 120 MHz on every seed (102.11, 105.59 and 110.40 MHz); place and route missed the core clock on seed 2 (81.82 MHz) and met every clock on seeds 1, 3 and 4. The run was stopped after the netlist smoke test (24 cases) and 14 full-length runs had passed | the new pick-pause term ran from flush_target through queue_ready and a 128-wide AND and OR into expedite_waiting; on seed 2 the completion FIFO's read_valid took the new two-flop reset through a LUT and a 3.1 ns route into the count port, the splitter and the queue manager's enqueue ready | 90c4a21: the FIFO's hold and flush flags are flip-flops of their own, and the pickable expedited heads are registered before their OR |

## Results

| Part | Result |
|---|---|
| `make test` | 10 of 10 checks: 20 unit testbenches; 29 planted-fault rows, 28 live caught (3 by time-out), 1 marked equivalent; 26 of 26 short cases at the pins; line coverage 3,318 of 3,525 (94.1%); synthesis and packing with the crossing and reset checks of the netlist; four-state run |
| Synthesis and packing | 40,050 of 83,640 LUT4 slots, 19,727 FF, 163 of 208 DP16KD, 142 I/O |
| Place and route | every clock met on all four seeds, no hold violation reported; crossing, reset and I/O checks pass and ecppack writes the bitstream on every seed |
| Full-length runs | 17 of 17 pass against the reference model |
| Netlist smoke test | ECP5 model self-test, the splitter's netlist unit test (45 of 45) and 24 short cases pass |
| Protocol models | every run passes, every bug variant is caught |
| Units out of context | every unit meets its target on at least one seed |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 95.90 | 101.49 | 99.56 | 96.16 |
| clock_sram | 150 | 180.51 | 165.45 | 184.03 | 189.11 |
| clock_fabric_right | 125 | 144.05 | 168.41 | 140.25 | 176.27 |
| clock_fabric_left | 125 | 178.25 | 171.41 | 168.01 | 172.89 |
| clock_ingress | 100 | 116.52 | 119.43 | 114.88 | 125.63 |
| clock_credit | 100 | 119.62 | 125.80 | 109.63 | 129.72 |
| clock_management | 50 | 88.95 | 87.44 | 86.88 | 87.00 |
| nextpnr wall time (s) | | 748 | 803 | 777 | 698 |

| Unit out of context | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| queue_manager | 120 | 122.68 | 117.79 (missed) | 121.60 |
| group_splitter | 120 | 127.00 | 122.32 | 121.79 |
| scheduler | 120 | 132.38 | 133.44 | 135.23 |
| ingress_receiver | 133 | 131.84 (missed) | 133.21 | 127.89 (missed) |

The other ten units meet their targets on all three seeds.

| Full-length run | Figures |
|---|---|
| full_rate | PASS, 308,423 copies; links 72.5, 74.0, 72.9 and 74.2% over the steady window; SRAM efficiency 94.4%; loss none (DROP_BACKLOG 0, COPIES_REFUSED 0) |
| full_latency | PASS, 1,267 bounded latencies from the packet's last byte: median 1,218 ns, 99th percentile 1,482 ns, largest 1,760 ns |
| full_latency_backlog | PASS, 1,109 probes: median 1,194 ns, 99th percentile 1,342 ns, largest 1,434 ns |
| full_latency_burst | PASS, 8 latencies, largest 1,258 ns |
| the other 13 | PASS against the reference model (lengths, starvation, exhaustion, errors, lost pages) |

## What failed or went unchecked

- The attempt above stopped on its timing; the fix is in the table.
- The queue manager misses 120 MHz out of context on one seed of three, and the ingress receiver on two.
- Hold is reported only as nextpnr models it, and the I/O timing rests on the assumed figures of the budgets.
- No case drives a run of fanout-one packets into the empty queues of one link (README, known issue 7).
