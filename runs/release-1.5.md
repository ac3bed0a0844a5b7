# Release 1.5: the full-size results of commit 1de9f14

The release run was made from a clean checkout of 1de9f14 (`git clone`, build/ an empty folder under
/var/cache) with `make release`. It ended with status 0 after 67 min 14 s: `make test`, then place and route
on four seeds, the 17 full-length runs, the netlist smoke test, the protocol models and every unit out of
context side by side. Release 1.5 adds the link pause for runs of fanout-one packets (runs/link-pause.md) on
the pinout of release 1.1. The project keeps no patches of an earlier layout, so the place and route is new on
every seed.

A first release run, of 56ec6f0, was stopped after its place and route, netlist smoke test and units out of
context had finished, because full_errors failed on the testbench's pause monitor: an expedited copy whose
credit the case had withdrawn for 30 us was picked 4,170 core cycles after its decision, and the monitor
left out only copies whose link or queue was held. The monitor now also leaves out a copy whose credit was
withdrawn before its pick (1de9f14, which changes the testbench and the specification only). The place and
route of 56ec6f0 and of 1de9f14 gave the same figures on every seed.

## Results

| Part | Result |
|---|---|
| `make test` | 10 of 10 checks in 28 min: 20 unit testbenches, three of them with listed misses (README, known issues 8 and 21); 43 planted-fault rows, 37 caught and 4 by time-out, 2 marked equivalent (680 s with 8 jobs); 31 of 32 short cases at the pins and fanout_one_stream_round_robin a listed miss (README, known issue 31); line coverage 3,488 of 3,700 (94.3%); synthesis and packing with the crossing and reset checks of the netlist; four-state run |
| Synthesis and packing | 41,682 of 83,640 LUT4 cells, 21,694 FF, 163 of 208 DP16KD, 142 I/O |
| Place and route | every clock met on seeds 1, 2 and 4; seed 3 misses the core and the ingress clock, so `pnr_seeds.sh` passes on the committed seed and two others; no hold violation reported; all 47 bounded crossing rows met, reset and I/O checks pass on every seed (142 port bits, 133 I/O logic cells) and ecppack writes the bitstream on every seed |
| Full-length runs | 17 of 17 pass against the reference model |
| Netlist smoke test | ECP5 model self-test, the splitter's netlist unit test (108 of 108) and 29 short cases pass, and fanout_one_stream_round_robin is the listed miss it is at the RTL; queue_flush and group_readback_errors are left out because they arm an on-chip ECC injection |
| Protocol models | ten copy-lifecycle and two reference-count runs pass, the longest 199 s, and eight bug variants are caught |
| Units out of context | every unit meets its target on at least one seed |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 90 | 93.54 | 102.65 | 89.77 (missed) | 96.99 |
| clock_sram | 150 | 158.98 | 197.71 | 172.92 | 183.49 |
| clock_fabric_right | 125 | 139.78 | 138.99 | 149.03 | 149.05 |
| clock_fabric_left | 125 | 159.74 | 149.63 | 151.31 | 137.55 |
| clock_ingress | 100 | 116.88 | 108.40 | 84.65 (missed) | 112.26 |
| clock_credit | 100 | 132.93 | 123.08 | 126.84 | 130.28 |
| clock_management | 50 | 95.40 | 90.99 | 83.44 | 89.77 |
| nextpnr wall time (s) | | 771 | 864 | 803 | 891 |

The core clock's worst path ends in the group splitter on every seed (its main state on seed 1, its count
owner on seeds 2 and 3, its count value on seed 4), from the completion FIFO through the descriptor count
arbitration, with 7.55 to 8.94 ns of routing. Seed 3's ingress miss ends in the training state (9.62 ns of
routing), as seed 4's did in release 1.4. The SRAM clock's worst path is the SRAM controller's room flag only
on seed 4.

| Unit out of context | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| scheduler | 120 | 124.07 | 126.12 | 126.10 |
| group_splitter | 120 | 126.17 | 121.80 | 119.27 (missed) |
| queue_manager | 120 | 127.53 | 128.27 | 122.67 |
| sram_controller | 200 | 244.50 | 237.87 | 219.44 |
| ingress_receiver | 133 | 131.84 (missed) | 133.21 | 127.89 (missed) |

The other units meet their targets on all three seeds, as in release 1.4.

| Full-length run | Figures |
|---|---|
| full_rate | PASS, 308,423 copies; links 72.5, 74.0, 72.9 and 74.2% over the steady window; SRAM efficiency 94.4%; loss none (DROP_BACKLOG 0, COPIES_REFUSED 0) |
| full_latency | PASS, 1,268 bounded latencies from the packet's last byte: median 1,212 ns, 99th percentile 1,420 ns, largest 1,478 ns (1,486 ns at release 1.4) |
| full_latency_backlog | PASS, 1,109 probes: median 1,186 ns, 99th percentile 1,330 ns, largest 1,370 ns (1,434 ns at release 1.4) |
| full_latency_burst | PASS, 8 latencies, largest 1,288 ns |
| the other 13 | PASS against the reference model (lengths, starvation, exhaustion, errors, lost pages) |

The testbench's pause monitor found every expedited pick of the full-length runs paused without a break since
its copy's decision (25,664 picks checked in full_rate, 6,442 in full_latency); it left out 3 picks in all
whose link, queue or credit was disturbed meanwhile. The waits it saw were 6 to 56 core cycles from decision to
answer and at most 84 from decision to expedited pick, both in full_rate, against the pause's limit of 192.

| Latency case at the pins | Judged lines | Range |
|---|---|---|
| fanout_one_barrier_cells | 619, none above 2 µs | 1,044 to 1,335 ns |
| fanout_one_ordinary_ahead | 550, none above | 1,036 to 1,347 ns |
| fanout_one_run | 311, none above; its 17 probes behind copies enqueued during a run found those copies unread | 1,032 to 1,365 ns |
| latency_after_last_pick | 40, none above | 1,042 to 1,296 ns |
| fanout_one_stream | 2 first frames | 1,078 and 1,258 ns |

## What failed or went unchecked

- Seed 3 misses the core clock by 0.3% and the ingress clock by 15%. The release rule (the committed seed and
  one other) is met by seeds 1, 2 and 4. The core clock's margin on seed 1 fell to 3.9% (8.9% in release 1.4).
- fanout_one_stream_round_robin stays a listed miss: the second cells of two-cell fanout-one copies wait for a
  stream of them (README, known issue 31).
- `make test` took 28 min as the release's first stage; alone, on a clean clone, it took 20 min 5 s (runs/ci-local.md).
- Hold is not shown beyond nextpnr's model (README, known issue 1).
