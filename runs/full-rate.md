# Full-length run: 1.6 Gb/s at a mean fanout of three

Commit 016d13f, `make full FULL=full_rate FULL_JOBS=1`, with the latency runs beside it. The scenario is
`tests/cases/full_rate.json`; its stimulus was generated into `build/full/` and run on the optimized
Verilator build, and the log was checked with `check.py --from-log`. Simulated 62,281 us in 3,249 s of
wall time; the check took about 2.5 min.

The run sends 102,796 frames back to back for 60 ms, with the minimum gap of two IDLE words, so the
ingress link carries 1.6 Gb/s throughout. Every class is used in turn. The groups cover every fanout
from 1 to 32 and are drawn from a deck of 546 packets whose fanouts average exactly three: one packet of
each fanout from 5 to 32, and 168, 112, 224 and 14 packets of fanout 1, 2, 3 and 4. Fanouts up to 28 take
consecutive destinations among 0 to 27, so every link gets the same share. The specification gives no
weights for its rate table, so the lengths are the table's sustained rows (40, 56, 61, 64, 112, 113,
256, 1,500 and 9,216 bytes) in counts that give each row the same ingress time, 710 packets a round.
That offers 74.7% of the fabric on average. Every queue has a window of 1,024 cells.

| figure | result |
|---|---|
| reference model check | PASS: 308,423 copies, each once and in per-queue order, 22 reads |
| ingress | 102,796 frames committed, 1.714 M frames/s in the steady window (1.713 offered), no drop of any kind |
| credit | no cell beyond its grant and no bad cell on any link (no `cell_error`), no refusal |
| pages and descriptors | 723 samples of FREE_PAGES, FREE_DESCRIPTORS and POOL_FREE within the holdings of the log; all 16,384 pages, 8,192 descriptors and 16,256 pool entries free at the end |
| link utilization, 22 to 62 ms | 72.5%, 74.0%, 72.9%, 74.2%; 75.0% over the whole stream |
| SRAM efficiency (data over busy cycles) | 94.4% (21.8 M words/s written, 63.9 M read, 5.11 M turnarounds/s, 60.6% of the clock busy) |
| largest backlog | 1,570 copies (POOL_FREE 14,686), 646 pages, 601 descriptors, at 6.8 ms |

"Every cell within its credit" is checked by the fabric receivers against the grants that the credit
source had sent, but a window of 1,024 cells never binds here; credit at full load is left to the credit
starvation run.

The traffic is bursty by construction, and that decides how long the run must be. A 9,216-byte packet to
a group of 28 destinations is 4,620 cells, 300 us of every link, and arrives in 46 us. Around 5 to 8 ms
such packets pushed all four links to 96 to 100% for about 2 ms and 1,570 copies waited; by 8.3 ms only
6 copies waited. We judged steady state over the last two thirds of the run, in four parts of 10 ms:

| part (ms) | link 0 | link 1 | link 2 | link 3 | mean POOL_FREE |
|---|---|---|---|---|---|
| 22 to 32 | 72.6% | 73.3% | 70.3% | 73.7% | 16,222 |
| 32 to 42 | 73.8% | 74.3% | 75.2% | 75.4% | 16,202 |
| 42 to 52 | 72.4% | 75.0% | 74.4% | 74.7% | 16,212 |
| 52 to 62 | 71.2% | 73.3% | 71.7% | 73.0% | 16,220 |

Per-link utilization moves by at most 4.9 points between parts, and the mean POOL_FREE by 20 entries
(0.12% of the pool), with no trend in either. The first attempt ran the same traffic for 20 ms (commit
ec64373, beside the other runs; PASS with 102,853 copies and 243 free-count samples, SRAM 94.5%). Its
parts of 3.3 ms differed by up to 8.2 points because single packets of that kind dominate so short a
part, so the scenario was lengthened to 60 ms:

| run | parts | largest spread of a link | spread of mean POOL_FREE |
|---|---|---|---|
| 20 ms (ec64373) | 4 of 3.3 ms | 8.2 points | 0.65% of the pool |
| 60 ms (016d13f) | 4 of 10 ms | 4.9 points | 0.12% of the pool |

    full_rate.stim: PASS, 308423 copies (0 optional present, 0 optional absent, 0 damaged), 22 reads, 0 latencies, 0 errors
    full_rate.stim: admissions the timing bounds left open, taken from the log: 0 accepted, 0 refused; ...; sampled free counts checked: 723
    SRAM efficiency: 94.4% data over busy cycles, 94.4% data over data plus turnarounds, 57.1% of the clock carries data
    POOL_FREE: lowest 14686, highest 16256 of 16256

Nothing failed.

## Release 1.0

On 703e352 this run lost every copy of six packets at the splitter's three waiting places, which neither
its summary nor its unfinished check showed (run record full-rate-backlog). On the release run of 85b2fd1,
with twelve places:

    full_rate.stim: PASS, 308423 copies (0 optional present, 0 optional absent, 0 damaged), 23 reads, 0 latencies, 0 errors
    Link utilization over the steady window: link 0 72.5%, link 1 74.0%, link 2 72.9%, link 3 74.2%
    SRAM efficiency: 94.4% data over busy cycles, 94.4% data over data plus turnarounds, 57.1% of the clock carries data
    POOL_FREE: lowest 14686, highest 16256 of 16256
    DROP_BACKLOG: 0 at the end
    Loss: none, every drop and refusal counter reads 0 at the end
