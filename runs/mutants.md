# Planted faults, first table

The table in `tests/mutants.tsv` was drawn before any run, with four draws:

```
python3 scripts/mutants.py draw --seed 1 --count 3 --files 'rtl/common/*.v'
python3 scripts/mutants.py draw --seed 2 --count 1 --files 'rtl/host/*.v'
python3 scripts/mutants.py draw --seed 3 --count 2 --files constraints/mcast.lpf
python3 scripts/mutants.py draw --seed 4 --count 2 --files Makefile 'flow/*.sh'
```

The first draw skipped `rtl/common/lowest_set_bit.v` and `rtl/common/reset_sync.v`, because no unit test
compiles them. The table was then run three times, unchanged, with
`python3 scripts/mutants.py run --jobs 4 --uncommitted --work <scratch folder>`. The table was not yet
committed at that point, so `--uncommitted` was needed. Without it the script refuses to run, which is the
rule that CI relies on.

## Result

| id | file:line | operator | check | result |
|---|---|---|---|---|
| M001 | rtl/common/async_fifo.v:64 | nba_negate | unit:common | missed |
| M002 | rtl/common/async_fifo.v:129 | logic_swap | unit:common | caught (async_fifo: 7 failed) |
| M003 | rtl/common/secded_decode.v:36 | logic_swap | unit:common | caught (secded at every width) |
| M004 | rtl/host/clock_monitor.v:83 | if_invert | unit:host | caught (clock_monitor: 6 failed, host: 1 failed) |
| M005 | constraints/mcast.lpf:141 | pin_move | pins | caught by `pin_table.py --check` only |
| M006 | constraints/mcast.lpf:298 | io_type_change | pins | caught by `check_pins.py` and `pin_table.py --check` |
| M007 | Makefile:9 | device_change | flow | caught by `check_flow.py` |
| M008 | Makefile:42 | allow_unconstrained | flow | caught by `check_flow.py` |

All three runs gave the same result. They took 116 s, 116 s and 107 s with 4 jobs. The unit:host test alone
takes 103 to 112 s, and it runs at the same time as its baseline, so it sets the time. The run fails, as it should, because of M001:

```
M001 rtl/common/async_fifo.v:64 nba_negate [unit:common]: MISSED in 3 s
mutants: 8 rows, 1 MISSED, 7 caught; 116 s with 4 jobs
mutants: FAIL: M001: the check unit:common passes with the fault in place
```

## The missed fault

M001 changes `writer_resetting <= 1'b1` to `writer_resetting <= ~(1'b1)` in the write-side reset of
`async_fifo`. With it, the FIFO keeps accepting writes while `write_reset` is high, and `read_writer_reset`
never rises, so the reader is never told that the writer was reset. Both break the reset rules of the
specification: no port may accept a transfer while the logic behind it is in reset, and the core aborts a
frame in progress only when it sees the ingress FIFO's writer enter reset. The fault is not equivalent. A small probe testbench, run by hand outside the repository,
held `write_valid` and `read_ready` high and pulsed `write_reset`. The unmodified FIFO accepted 0 writes in
reset and raised `read_writer_reset`. The mutant accepted 20 writes in reset and never raised it.

`tb/unit/common/tb_async_fifo.v` only checks that values leave in increasing order, and a FIFO that ignores a
writer reset still passes that. The test needs two more checks: a failure whenever `write_ready` is high in a
write-clock cycle in which `write_reset` is high, and a failure when `read_writer_reset` has not risen within
a few read-clock cycles after a write reset starts (and the same for `write_reader_reset` after a read
reset). Until the common library's test has them, `make mutants` fails on M001. The row stays in the table.

## What was not checked

M005 moves `sram_clock_enable_n` from K20 (bank 2) to the free pin L4 in bank 6. `check_pins.py` accepts that,
because its rules allow any free 2.5 V pin. Only the pin list in `doc/pinout.rst` catches it, so the pins
check runs `pin_table.py --check` as well, as `make pins` does through its unit test. The flow check expands
only `make pack` (the flow step CI runs) and reads the nextpnr-ecp5 lines in `flow/*.sh`, `scripts/*.sh` and
`.ci/run`. `make pnr` and `make pnr-seeds` call `flow/pnr.sh` and `flow/pnr_seeds.sh`, which do not exist yet,
so those targets were not checked. No row has been marked equivalent, and none was found to be gone or not
to build.

## Second draw: the main path

Five rows were added to the table (commit "Planted-fault table: five rows drawn from the core, SRAM, fabric and
ingress units"), one draw per folder so that each of them gets at least one:

```
python3 scripts/mutants.py draw --seed 5 --count 2 --files 'rtl/core/*.v'
python3 scripts/mutants.py draw --seed 6 --count 1 --files 'rtl/sram/*.v'
python3 scripts/mutants.py draw --seed 7 --count 1 --files 'rtl/fabric/*.v'
python3 scripts/mutants.py draw --seed 8 --count 1 --files 'rtl/ingress/*.v'
```

`group_splitter.v` and `mcast_core.v` were skipped because no unit test in the map compiles them. The run
(`python3 scripts/mutants.py run --jobs 4`, committed table) caught every new row but M010:

| id | file:line | operator | check | result |
|---|---|---|---|---|
| M009 | rtl/core/packet_writer_input.v:66 | nba_negate | unit:packet_writer | caught |
| M010 | rtl/core/queue_manager.v:451 | nba_negate | unit:queue_manager | missed, then marked equivalent |
| M011 | rtl/sram/sram_controller.v:707 | nba_negate | unit:sram_controller | caught |
| M012 | rtl/fabric/cell_buffer.v:174 | nba_negate | unit:fabric_transmitter | caught |
| M013 | rtl/ingress/ingress_deframer.v:134 | nba_negate | unit:ingress_receiver | caught |
| M014 | rtl/core/queue_manager.v:1010 | if_invert | unit:queue_manager | caught (time-out, 302 s) |

M010 sets the reset value of `enqueue_accepted` to 1. Every reader of that output qualifies it with
`enqueue_done` (the group splitter's refusal count and its outstanding-copy bookkeeping), and `enqueue_done` is
low in reset and in the first cycle after it, the cycle in which both registers are loaded again. So no
behaviour changes and the fault is equivalent. It stays listed as such, and M014 was drawn in its place with
`draw --seed 9 --replace M010`. The second run of the whole table caught all 13 live rows in 484 s with 4 jobs;
the queue manager's test (134 s alone) sets the time, and M014 holds the reset inverted so its test runs into
the time-out.

## A row whose line is gone

The reset handshake of `async_fifo` was rewritten after a test of back-to-back writer resets failed
(runs/async-fifo-resets.md), and the line of M002 (`reader_stopped <= writer_resetting_sync &&
!reader_resetting;`) no longer exists. The row was removed by hand, as the table's header allows, and M015 was
drawn from the same file in its place with `draw --seed 11 --count 1 --files rtl/common/async_fifo.v`.

The slip recovery rewrote the ingress deframer, and the line of M013 is gone too (the CI run of 9d15294
reported it as `line gone`). Its row was removed by hand and M016 drawn from the ingress receiver in its
place with `draw --seed 12 --count 1 --files 'rtl/ingress/*.v'`.

M016 (`first_plus_stage <= 0` in the ingress training) was missed at first: with it, a lane whose longest
passing run is cut off at the top of the delay range is set at the run's centre again instead of 40 taps
past its first tap, and no test of the receiver built such an eye. The receiver's unit test now trains on a
bit edge at tap 50, which leaves a longer run from tap 64 to the end of the range, and requires every lane
1,300 ps or more after that edge. It fails with the fault in place (every lane at tap 94, 1,100 ps after the
edge) and passes without it (tap 104, 1,350 ps).

## The page allocator's row

When the page allocator was rebuilt around a free-page FIFO and a walker, M017 was drawn from it with
`draw --seed 13 --count 1 --files rtl/core/page_allocator.v`. It inverts the walker's step to its last page,
so the walk reads links it should not read and never finishes. The whole table was then run on b42b67a with
`python3 scripts/mutants.py run --jobs 3`:

```
M017 rtl/core/page_allocator.v:173 if_invert [unit:page_allocator]: caught (time-out) by tb/unit/page_allocator/run.sh in 301 s
mutants: 15 rows, 12 caught, 2 caught (time-out); 791 s with 3 jobs
mutants: every live row is caught
```

The row is caught only by the time-out, like M014. The common test now also runs the SECDED FIFO at full size
(about 45 s), so M001 and M015 took 204 and 207 s.

## The descriptor manager's row

When the descriptor manager's free descriptors moved into a SECDED FIFO, a row was drawn from it with
`draw --seed 17 --count 1 --files rtl/core/descriptor_manager.v`. It was numbered M017 when drawn and became
M018 when the page allocator's M017 was merged in front of it. It turns the prefetch's FIFO pop
`recycled_valid && ready_count != 2'd2 && !reset` into `... || !reset`, so the prefetch pops whenever the core
is out of reset, overfills and hands out the high-water index twice. The first whole-table run on 0151d7c
caught it only by the time-out (302 s), because the unit test ran on to its own time-out. The unit test now
stops at its thousandth error, and the whole table was run again on 4ba73ae with
`python3 scripts/mutants.py run --jobs 3`:

```
M018 rtl/core/descriptor_manager.v:360 logic_swap [unit:descriptor_manager]: caught by tb/unit/descriptor_manager/run.sh in 6 s
mutants: 16 rows, 13 caught, 2 caught (time-out); 781 s with 3 jobs
mutants: every live row is caught
```

Each run stops in its first test, on the testbench's monitor of FIFO pops ("FIFO pop with nothing pushed")
and its check of the free count against the descriptors held in every cycle.

## Rows from every unit of the free-structure and queue-flush change

The change touched the page allocator (M017), the descriptor manager (M018), the register block (M019) and
the queue manager (M020), and also the group splitter, the SPI target, the SRAM controller and the new SECDED
FIFO. The group splitter and the FIFO had no entry in the table of checks, so `scripts/mutants.py` now maps
them to their unit tests, and one row was drawn from each of the four:
`draw --seed 21 --files rtl/core/group_splitter.v`, `--seed 22 --files rtl/host/spi_target.v`,
`--seed 24 --files rtl/sram/sram_controller.v` and `--seed 25 --files rtl/common/secded_fifo.v`. They were
run alone on a scratch table of the four rows (`run --uncommitted --jobs 2`), on the tree of 8dafb22:

```
M021 rtl/core/group_splitter.v:237 logic_swap [unit:group_splitter]: caught (time-out) by tb/unit/group_splitter/run.sh in 302 s
M022 rtl/host/spi_target.v:81 nba_negate [unit:host]: caught by tb/unit/host/run.sh in 88 s
M023 rtl/sram/sram_controller.v:676 if_invert [unit:sram_controller]: caught by tb/unit/sram_controller/run.sh in 159 s
M024 rtl/common/secded_fifo.v:142 compare_flip [unit:common]: caught by tb/unit/common/run.sh in 68 s
```

The scratch table's overall FAIL line only says that it held no constraint or flow row. The whole table runs
in CI.

## Rows from the units changed for release 1.0

The release changed the cell buffer (started counters from a registered pulse) and the group splitter
(twelve waiting places and the registered union of their bitmaps). One row was drawn from each:
`draw --seed 26 --files rtl/fabric/cell_buffer.v` and `draw --seed 27 --files rtl/core/group_splitter.v`.
A random draw from the file does not aim at the changed lines, and neither row falls on them. They were
run alone on a scratch table of the two rows (`run --uncommitted --jobs 2`) on the tree of 85b2fd1:

```
M025 rtl/fabric/cell_buffer.v:123 nba_negate [unit:fabric_transmitter]: caught by tb/unit/fabric_transmitter/run.sh in 4 s
M026 rtl/core/group_splitter.v:455 logic_swap [unit:group_splitter]: caught by tb/unit/group_splitter/run.sh in 29 s
```

The scratch table's two FAIL lines only say that it held fewer than three rows and no constraint or flow
row. The whole table of 24 rows runs in CI (runs/ci-local.md).

## Rows from the units changed for runs of fanout-one packets

The change touched the scheduler, the cell buffer, the fabric transmitter and the SRAM controller, and one
row was drawn from each (`draw --seed 31219` to `31222`, one file each): M034 to M037. Run with the whole
table (`run --jobs 4`) on the tree of b5d9e9a, M035 to M037 were caught and M034 was missed. M034 negates the
reset value of the scheduler's registered hold_all, which the first cycle after reset reloads, and every term
it gates is off in that cycle without it, so it was marked equivalent and M038 drawn in its place (`draw
--replace M034 --seed 31223`).

The same run, and the release run of c868f56, reported M025 as `line gone`: the change realigned the cell
buffer's release synchronizer, so the row's text no longer matches. Its row was removed by hand and M039 drawn
from the cell buffer in its place (`draw --seed 31224 --count 1 --files rtl/fabric/cell_buffer.v`).

## Rows from the units changed for the expedite barriers

The barrier rewrote the cell buffer's ordinary ring, so the lines of M012 (the release pointer's step) and
M039 (the ordinary start pulse) are gone; both rows were removed by hand. The change touched the cell buffer,
the scheduler, the fabric transmitter, the SRAM controller and the queue manager, and rows were drawn from each,
two from the cell buffer (`draw --seed 31225` to `31230`, one file each). The draw numbered its first row M039
again after the removal, so the six rows were renumbered M040 to M045 by hand to keep every id once. Run with
the whole table (`make mutants`, 8 jobs) on b33e952, every live row was caught: M040 to M043 by the
transmitter and scheduler tests in 18 to 39 s, M044 by the SRAM controller test and M045 by the queue
manager test (40 rows, 35 caught and 3 by time-out, two equivalent, 370 s). The release run of 3157c01
passed the same table.

## Rows from the units changed for the link pause

The pause changed the scheduler and the group splitter. The whole table was first run unchanged on 32045e7
(`run --jobs 4`) to look for rows whose lines the change removed. None was gone, and every live row was
caught (40 rows, 35 caught and 3 by time-out, two equivalent, 697 s). One row was then drawn from each unit,
`draw --seed 31231 --files rtl/core/scheduler.v` and `draw --seed 31232 --files rtl/core/group_splitter.v`, as
M046 and M047.

M046 (the presented pick's queue and sequence loaded when no pick moves up) was caught by the scheduler's
test at once. M047 was missed at first. It sends the main state to idle instead of to the wait for its
SUBTRACT, and a packet waiting behind then overwrites the SUBTRACT with its own INIT, unless the count port
takes the SUBTRACT in the cycle it is set. In every case of the splitter's test the port was free at that
point, so the fault never showed, but it is not equivalent: the descriptor of a packet with refused copies
is never freed. The test now stops the count port for 150 cycles with a fanout-zero packet's INIT held in it
while a fanout-32 packet with 10 refused copies ends and a fanout-16 packet waits (5c043d7), and M047 fails
it.

The pause was then reworked to end at the queue manager's answer, and the queue manager gained the
fanout_one_answered and fanout_one_expedited outputs. On this branch no row's line is gone: M046 moved to
scheduler.v:758 and M047 to group_splitter.v:530, and no scheduler row sits on the pause's lines. One row was
drawn from the queue manager (`draw --seed 31233 --files rtl/core/queue_manager.v`) as M048. It landed on
line 1033, outside the new outputs, so it keeps the queue manager's own test as its check. It inverts the
clear of the dequeue side's event_waiting, so the wake-ups stop and the test's drain never ends. The whole
table was run on 6665199 with `run --jobs 5`:

```
M046 rtl/core/scheduler.v:738 if_invert [unit:scheduler]: caught by tb/unit/scheduler/run.sh in 74 s (line moved from 738 to 758)
M047 rtl/core/group_splitter.v:537 nba_zero [unit:group_splitter]: caught by tb/unit/group_splitter/run.sh in 41 s (line moved from 537 to 530)
M048 rtl/core/queue_manager.v:1033 if_invert [unit:queue_manager]: caught (time-out) by tb/unit/queue_manager/run.sh in 301 s
mutants: 43 rows, 37 caught, 4 caught (time-out); 862 s with 5 jobs
mutants: every live row is caught
```

The table maps scheduler.v and queue_manager.v to the older tests, which do not drive the pause inputs or
read the answer outputs. A row drawn later on those lines needs its check set by hand to
unit:scheduler_spec or unit:queue_manager_spec, the tests that cover them. The faults planted by hand in the
pause, the splitter's pulse and the queue manager's answer are in runs/link-pause-tests.md.
