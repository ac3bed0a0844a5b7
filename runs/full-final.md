# Full-length runs on the final RTL

The full-length runs of the other records were made on earlier commits, before the last RTL changes (the SRAM
controller's idle cycle at write-to-read turns, the pipelining of the scheduler, SRAM queues and host block,
the ingress slip recovery and eye training, and the queue manager's latency fix). Eight of them were run again
on commit 12d256c, whose RTL is that of 9d15294, from a clean `git archive` under /var/cache:

```
make full FULL="full_rate full_starvation full_exhaust_pages full_exhaust_descriptors full_exhaust_pool \
               full_lost_pages full_length_57 full_length_64" FULL_JOBS=8
```

Eight runs side by side, with a CI run and a place and route on the same 15 cores for part of the time, so the
wall times are long. full_latency and full_latency_burst were first run on 36eebfc, whose RTL is also that of
9d15294 (runs/full-latency.md).

full_rate did not finish in that session. It was run to the end alone on 68433b8 (RTL of 9d15294), from a
clean clone, `make full FULL=full_rate FULL_JOBS=1`, and the remaining length and latency runs and the new
errors run on 822f4c1 (RTL of 9d15294), each from a clean clone:

```
make full FULL="full_length_56 full_length_60 full_length_61 full_length_1500 full_latency \
               full_latency_burst" FULL_JOBS=6
make full FULL=full_errors FULL_JOBS=1
```

These ran side by side with each other and with up to two more simulations. full_errors was made again
with its final scenario on 75da9f2, with full_lost_pages beside it:
`make full FULL="full_errors full_lost_pages" FULL_JOBS=2`.

| Run | Simulated, wall time | Check against the reference model | Figures (earlier record) |
|---|---|---|---|
| full_length_64 | 10,972 us, 815 s | PASS, 75,009 copies, 123 sampled free counts | links 96.0% in every part of the steady window, SRAM efficiency 91.6%, nothing refused or dropped (as on ec64373) |
| full_length_57 | 11,848 us, 869 s | PASS, 78,564 copies, 625 admissions accepted and 992 refused as the log shows, 123 sampled free counts | links 100.0%, 2,526 copies refused, no drop at the ingress, SRAM efficiency 91.9% (ec64373: 2,527 refused, 92.2%) |
| full_starvation | 18,200 us, 1,276 s | PASS, 75,058 copies, 152 reads, 183 sampled free counts | COPIES_REFUSED 1,992, only in the held queues; no drop; the held destinations 0.0% of a link while held and about 24% just after, the others 9.4 to 13.2%; every free count back to idle (the run on b341a44 was not checked) |
| full_exhaust_descriptors | 5,434 us, 382 s | PASS, 8,332 copies | DROP_NO_DESCRIPTOR and recovery as on b341a44, every free count back to idle |
| full_exhaust_pool | 4,237 us, 321 s | PASS, 16,396 copies | COPIES_REFUSED per queue as predicted, back to idle |
| full_lost_pages | 5,376 us, 372 s | PASS | LOST_PAGES and recovery after a core reset as on 5a24c3a |
| full_exhaust_pages | 30,436 us, 2,122 s | PASS, 8,201 copies, 39 reads | at exhaustion FREE_PAGES 1, DROP_NO_PAGE 100, FRAMES_GOOD 8,061, FREE_DESCRIPTORS 131, POOL_FREE 8,195, as predicted; traffic after the drain flows and every free count is back to idle (the run on b341a44 stopped in the drain) |
| full_rate (68433b8) | 62,281 us, 5,035 s | PASS, 308,423 copies, 723 sampled free counts | over the steady window (22 to 62 ms) links 72.5, 74.0, 72.9 and 74.2%, SRAM efficiency 94.4%, 1.714 M frames/s, no drop and nothing refused, at most 1,574 copies waiting (POOL_FREE 14,682); the link and efficiency figures of 016d13f |
| full_length_56 (822f4c1) | 10,972 us, 836 s | PASS, 83,343 copies, 123 sampled free counts | links 53.3%, SRAM efficiency 96.6%, nothing refused or dropped |
| full_length_60 (822f4c1) | 17,848 us, 1,340 s | PASS, 125,328 copies, 375 admissions accepted and 432 refused as the log shows, 195 sampled free counts | links 100.0%, 1,002 copies refused (839 in the steady window), no drop at the ingress, SRAM efficiency 91.8% |
| full_length_61 (822f4c1) | 10,972 us, 837 s | PASS, 76,932 copies, 123 sampled free counts | links 98.5%, SRAM efficiency 91.7%, nothing refused or dropped |
| full_length_1500 (822f4c1) | 10,972 us, 851 s | PASS, 3,960 copies, 123 sampled free counts | links 68.2 to 68.5%, SRAM efficiency 96.5%, nothing refused or dropped |
| full_latency (822f4c1) | 14,402 us, 1,093 s | PASS, 58,714 copies, 1,297 latency lines | 1,266 bounded: median 1,200 ns, 99th percentile 1,460 ns, largest 1,764 ns, as on 36eebfc; 31 probes into a queue not known to be empty |
| full_latency_burst (822f4c1) | 274 us, 21 s | PASS, 159 copies | 8 latencies, largest 1,238 ns, as on 36eebfc |
| full_errors (822f4c1) | 9,019 us, 691 s | PASS, 33,542 copies, 30 reads | twelve injections; see runs/full-errors.md |
| full_errors (75da9f2) | 9,976 us, 722 s | PASS, 38,438 copies, 30 reads | fourteen injections, the group table among them; see runs/full-errors.md |
| full_errors (9ed8de0) | 9,983 us, 637 s | PASS, 38,438 copies, 31 reads | the same with ECC_INJECT read at the end, bit 31 clear as predicted |
| full_errors (9b2fa7e) | 10,908 us, 767 s | PASS, 42,590 copies, 31 reads | seventeen injections, three of them with every queue running; see runs/full-errors.md |
| full_lost_pages (75da9f2) | 5,376 us, 324 s | PASS, 23 reads | repeated with the testbench's inject line, which the model now requires to be the splice it expects |

Each check was seen to fail once on a planted wrong input in the earlier records (a deleted frame or copy, a
moved free-count sample). In the exhaustion runs the sampled free counts are not checked, because the model's
time runs ahead of the testbench's after SPI commands and drains (runs/full-exhaust-descriptors.md).
