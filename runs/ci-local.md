# CI runs on a clean clone

`bash .ci/run` in a fresh `git clone` of commit df43d02 under /var/cache, with `env -i`, PATH only,
HOME set to an empty folder and CI=true, on the 15-core machine, while a place-and-route run used four
further cores.

The first attempt, on the commit before, stopped at once with exit 141: `iverilog -V | head -n 1` under
`set -o pipefail` took the SIGPIPE of the closed pipe as a failure. The version lines now go through
`sed -n 1p`, which reads to the end.

```
=== lint: PASS in 9 s
units: 12 passed, 0 failed
=== unit: PASS in 105 s
=== refmodel: PASS in 3 s
=== pins: PASS in 69 s
=== flow: PASS in 0 s
mutants: 8 rows, 8 caught
=== mutants: PASS in 86 s
15 passed, 0 failed, 0 known misses
=== sim: PASS in 142 s
TRELLIS_COMB     30978 /   83640   37.0%
DP16KD             112 /     208   53.8%
=== synth and pack: PASS, waited 0 s
8 passed, 0 failed
real	6m55.226s
```

Synthesis and packing ran beside the other checks and had finished when they did. The top-level cases
simulated 9.5 ms in all under Verilator, eight cases side by side; fanout-one latencies in
fanout_one_latency were 1,004 to 1,192 ns.

The same command on commit 922cbdd, after the SRAM controller and packet writer timing fixes, while a
four-seed place and route ran beside it: every check passed again, `8 passed, 0 failed`, in 7 min 45 s
(unit 104 s, pins 82 s, mutants 92 s, sim 174 s, 15 of 15 cases).

Once more on commit fafff38 (documents and run records only since 922cbdd): `8 passed, 0 failed` in
7 min 30 s.

On commit c7298d3, after two refactors that share the SECDED write encoder and the gearbox start-up
sequence: `8 passed, 0 failed` in 7 min 53 s, 15 of 15 cases. Packing reported 30,929 TRELLIS_COMB and
16,403 TRELLIS_FF, against 30,873 and 16,403 on 922cbdd; this commit was not placed and routed.

## After the full-length runs, the slip recovery and the timing work

The checks grew: the unit stage now also runs the four unit tests written from the documents and the ECP5
primitive model tests, `sim` builds with line coverage and `coverage` checks 90% of the RTL's lines, and the
four-state run under Icarus runs beside the other checks like synthesis. Planted faults run eight at a time.

On commit 9d15294 (the last RTL change), with a four-seed place and route and other jobs beside it:
`10 passed, 0 failed` in 16 min 24 s; mutants reported M013's line as gone (the deframer was rewritten), so
that row was replaced. On commit b6ff142, with eight full-length runs beside it:

```
=== lint: PASS in 10 s
units: 17 passed, 0 failed
=== unit: PASS in 192 s
=== refmodel: PASS in 4 s
=== pins: PASS in 91 s
=== flow: PASS in 0 s
mutants: 14 rows, 12 caught, 1 caught (time-out)
=== mutants: PASS in 354 s
20 passed, 0 failed, 0 known misses
=== sim: PASS in 329 s
coverage: RTL lines hit 2845 of 3107, 91.6% (minimum 90.0%)
=== coverage: PASS in 1 s
TRELLIS_COMB     32942 /   83640   39.4%
TRELLIS_FF       17376 /   83640   20.8%
=== synth and pack: PASS, waited 0 s
=== four-state run: PASS, waited 0 s
10 passed, 0 failed
real	16m20.803s
```

An earlier run on 3bed85d failed only its four-state run: the testbench declared a counter after its first
use, which Verilator accepts and Icarus does not. The declaration was moved (commit "Top-level testbench:
the open-probe count is declared before its first use").

The four unit tests written from the documents then moved onto their shared known-miss script, which an
earlier commit had added without the run scripts. The same command on commit 1befa7b, with three
out-of-context runs beside it for the first five minutes: `10 passed, 0 failed` in 16 min 20 s (unit 199 s,
pins 75 s, mutants 354 s with every live row caught, sim 339 s with 20 of 20 cases, coverage 91.6%).

On commit 2601d29, where the CI script reports its two background checks through one function, with nothing
else on the machine: `10 passed, 0 failed` in 14 min 59 s, 20 of 20 cases, coverage 91.6%, every live
planted fault caught.

On commit 7300af0, after the monitor of ECC-injected writes joined the top-level testbench and the
reference model took injections under load (the unit, reference-model and four-state checks compile and
run the new code), with nothing else on the machine: `10 passed, 0 failed` in 15 min 10 s (unit 125 s,
pins 75 s, mutants 351 s with every live row caught, sim 349 s with 20 of 20 cases, coverage 91.6%,
four-state 300 s). Two runs on the way, on b15f9ee and 6532b3e beside full-length runs, passed the same
way in 16 min 8 s and 14 min 53 s.

On commit 1ab0601, with the reference model's free-list and ECC_INJECT predictions, nothing else on the
machine: `10 passed, 0 failed` in 15 min 34 s (unit 152 s, pins 74 s, mutants 347 s with every live row
caught, sim 345 s with 20 of 20 cases, coverage 91.6%). The commits after it change documents only.

On commit 8cf5545, after the reference model's injection bookkeeping went through its existing event
helper (the prediction for the final full_errors log is identical before and after): `10 passed, 0
failed` in 17 min 2 s (unit 166 s, pins 99 s, mutants 361 s with every live row caught, 20 of 20 cases,
coverage 91.6%).

Two runs on the core with the free-structure FIFOs, the pool mirror and the queue flush. A run on a clean
clone of e91e4c6 was stopped during its planted-fault step, once a separate four-state run of the same tree
had failed: the testbench's new injection monitor used an `automatic` declaration that Icarus rejects, and
under Icarus the queue manager's flush target, which had no reset, made every queue's ready bit unknown. Both
were fixed in 195e50a. On a clean clone of 9030893 (the RTL of the
release commit 703e352, with the four new planted-fault rows), `.ci/run` with an empty HOME, beside the
release's full-length runs on the same 15 cores: `10 passed, 0 failed` in 21 min 58 s (unit 296 s with 20
units, pins 95 s, mutants 542 s with 22 rows and every live row caught, sim 357 s with 21 of 21 cases,
coverage 93.5%).

The queue manager's simulation checks (the scheduler contract that the flush relies on, the early finish
decode, and the queue FIFOs' overflow) printed their messages only to a simulator's output, which only the
queue manager's unit test read. tb/top/run.sh now fails a top-level or full-length case whose output holds
one of them. The outputs of every case of the release run (the 21 CI cases with coverage and the 17
full-length runs of 703e352) hold none. The new rule was seen to fail once: with the stage-overlap check made
to fire on every write-stage operation in a scratch copy, `four_state` fails with "an RTL simulation check
fired"; on 24366df plus the change, four_state and queue_flush pass.

Release 1.0. On a clean clone of d6228cc (the release commit 85b2fd1 with its records and the two new
planted-fault rows), `env -i PATH=$PATH HOME=/tmp/emptyhome CI=true TMPDIR=/tmp .ci/run` with nothing else
running: `10 passed, 0 failed` in 13 min 18 s (unit 123 s with 20 units, pins 55 s, mutants 411 s with 24
rows, 23 live rows caught, 3 of them by time-out, sim 194 s with 21 of 21 cases, coverage 93.5%). The
commits after it change the README and the release record only.

Release 1.1. On a clean clone of 41e86b9, the same command with nothing else running: `10 passed, 0 failed`
in 18 min 30 s. On the replacement machine (Debian 13), a clean clone of ca5736a passed in 19 min 38 s with
four other builds running beside it.

Release 1.2. On a clean clone of 98cce94 (the release commit 9c372cf with its records), the same command
with nothing else running: `10 passed, 0 failed` in 19 min 10 s (unit 197 s, pins 65 s, mutants 568 s with 31
rows, 30 live rows caught, 3 of them by time-out, sim 299 s with 27 of 27 cases, coverage 94.2%). The commits
after it change documents and records only.

Release 1.3. On a clean clone of 14918c3 (the release commit c868f56 with its records, the merged
copy-lifecycle model and the planted-fault rows of the expedite change), the same command with nothing else
running: `10 passed, 0 failed` in 12 min 45 s (unit 116 s, pins 44 s, mutants 396 s with 36 rows, 34 live rows
caught, 3 of them by time-out, two marked equivalent, sim 195 s with 28 of 28 cases, coverage 94.2%). The
commits after it change records only.

On a clean clone of 744a883, which rewrites the scheduler in form only (runs/fanout-one-runs.md), the same
command with nothing else running: `10 passed, 0 failed` in 12 min 1 s (unit 117 s, pins 35 s, mutants 383 s
with 36 rows, sim 172 s with 28 of 28 cases, coverage 3,417 of 3,626 lines, 94.2%). The commits after it
change records only.

Release 1.4. On a clean clone of f9fbb62 (the release commit 3157c01 with its records, the barrier model and
the floorplan of its run), with an empty HOME and `make model` running beside it: `10 passed, 0 failed` in
11 min 42 s (unit 102 s, pins 33 s, mutants 375 s with 40 rows, 35 live rows caught and 3 by time-out, two
marked equivalent, sim 178 s with 29 of 29 cases, coverage 3,465 of 3,674 lines, 94.3%). The commits after it
change records only.

Release 1.5. On a clean clone of cff2498 (the release commit 1de9f14 with its records and the floorplan of
its run), with an empty HOME and nothing else running: `10 passed, 0 failed` in 20 min 5 s (unit 161 s, pins
44 s, mutants 681 s with 43 rows, 37 live rows caught and 4 by time-out, two marked equivalent, sim 297 s with
31 of 32 cases and fanout_one_stream_round_robin a listed miss, coverage 3,488 of 3,700 lines, 94.3%). The
commits after it change records and documents only.

On a clean clone of 92ad0bd, which simplifies the testbench's pause monitor and makes more than 64 open
decisions on a link an error, the same command with an empty HOME and nothing else running: `10 passed, 0
failed` in 20 min 20 s (unit 159 s, pins 55 s, mutants 676 s, sim 302 s with 31 of 32 cases and
fanout_one_stream_round_robin a listed miss, coverage 94.3%). The new error was seen to fire once, in
fanout_one_barrier_cells with the queue manager's answers tied low. The commits after it change records only.
