# Release 1.2: the full-size results of commit 9c372cf

The release run was made from a clean checkout of 9c372cf (`git clone`, build/ an empty folder under
/var/cache) with `make release`. It ended with status 0 after 1 h 33 min: `make test`, then place and
route on four seeds, the 17 full-length runs, the netlist smoke test, the protocol models and every unit out
of context side by side. Release 1.2 adds the requirements' later change, drop thresholds by class
(runs/drop-thresholds.md), on the pinout of release 1.1.

## Results

| Part | Result |
|---|---|
| `make test` | 10 of 10 checks: 20 unit testbenches; 31 planted-fault rows, 30 live caught (3 by time-out), 1 marked equivalent; 27 of 27 short cases at the pins, drop_thresholds among them; line coverage 3,353 of 3,560 (94.2%); synthesis and packing with the crossing and reset checks of the netlist; four-state run |
| Synthesis and packing | 40,623 of 83,640 LUT4 slots, 20,112 FF, 163 of 208 DP16KD, 142 I/O |
| Place and route | every clock met on all four seeds, no hold violation reported; crossing, reset and I/O checks pass and ecppack writes the bitstream on every seed; the pin constraints are those of release 1.1 |
| Full-length runs | 17 of 17 pass against the reference model |
| Netlist smoke test | ECP5 model self-test, the splitter's netlist unit test (45 of 45) and 25 short cases pass; queue_flush and group_readback_errors are left out because they arm an on-chip ECC injection |
| Protocol models | all nine runs pass, every bug variant is caught |
| Units out of context | every unit meets its target on at least one seed |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 102.08 | 97.49 | 103.02 | 92.63 |
| clock_sram | 150 | 172.86 | 165.29 | 166.09 | 153.85 |
| clock_fabric_right | 125 | 190.01 | 180.54 | 174.52 | 150.04 |
| clock_fabric_left | 125 | 168.75 | 183.42 | 174.76 | 163.96 |
| clock_ingress | 100 | 125.52 | 125.88 | 111.50 | 126.81 |
| clock_credit | 100 | 123.53 | 101.96 | 132.82 | 134.21 |
| clock_management | 50 | 91.39 | 93.30 | 97.92 | 98.41 |
| nextpnr wall time (s) | | 907 | 855 | 806 | 878 |

| Unit out of context | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| queue_manager | 120 | 123.85 | 117.99 (missed) | 123.81 |
| core_registers | 120 | 160.28 | 160.38 | 149.30 |
| group_splitter | 120 | 127.00 | 122.32 | 121.79 |
| scheduler | 120 | 132.38 | 133.44 | 135.23 |
| ingress_receiver | 133 | 131.84 (missed) | 133.21 | 127.89 (missed) |

The other nine units meet their targets on all three seeds.

| Full-length run | Figures |
|---|---|
| full_rate | PASS, 308,423 copies; links 72.5, 74.0, 72.9 and 74.2% over the steady window; SRAM efficiency 94.4%; loss none (DROP_BACKLOG 0, COPIES_REFUSED 0) |
| full_latency | PASS, 1,267 bounded latencies from the packet's last byte: median 1,218 ns, 99th percentile 1,482 ns, largest 1,760 ns |
| full_latency_backlog | PASS, 1,109 probes: median 1,194 ns, 99th percentile 1,342 ns, largest 1,434 ns |
| full_latency_burst | PASS, 8 latencies, largest 1,258 ns |
| the other 13 | PASS against the reference model (lengths, starvation, exhaustion, errors, lost pages) |

The full-length figures equal those of release 1.1, since no run writes a drop threshold and the thresholds
reset above the pool.

## What failed or went unchecked

- The queue manager misses 120 MHz out of context on one seed of three, and the ingress receiver on two.
- The core clock has 2.9% margin on seed 4 (92.63 MHz, its worst path into the queue manager's
  loads_outstanding), the SRAM clock 2.6% on seed 4 (153.85 MHz) and the credit clock 2.0% on seed 2
  (101.96 MHz, into the credit FIFO's write data enable); all are met.
- MISO's flip-flop was placed at X 91 on seed 2, 6.49 ns of route from its pad, so with the assumed 2.0 ns
  output buffer MISO leaves the pin about 8.9 ns after its edge, beyond the 2 to 8 ns of the SPI read budget.
- doc/floorplan.rst and runs/placement.png were not redrawn from this run.
- Hold is reported only as nextpnr models it, and the I/O timing rests on the assumed figures of the budgets.
- No case drives a run of fanout-one packets into the empty queues of one link (README, known issue 7).
- The top-level checker takes a latency line flagged open (a lower bound, closed at the next probe) as a
  measurement. In this run the 19 open lines, all in full_latency and all above 7 µs, belong to probes whose
  queue was not known to be empty, which are not judged, so no figure above rests on one.
