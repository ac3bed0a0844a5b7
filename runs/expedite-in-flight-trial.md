# Several expedited cells in flight on one link: a trial not taken in

A run of back-to-back fanout-one packets into the empty queues of one link misses the 2 µs budget (README,
known issue 7). The next expedited cell of a link is picked only once the scheduler has seen the one before
start, about 0.11 µs after that start, and it reaches the expedite slot about 0.54 µs after that start. It
therefore misses the next slot boundary 0.256 µs later, so the link sends one expedited cell every two cell
times (0.51 µs) while 40-byte frames end every 0.28 µs.

## The trial

On a branch of 5ebdf3b the rule was changed to three expedited cells between pick and start per link, kept
in pick order in the scheduler, with four expedite slots in the cell buffer (3-bit gray commit and release
pointers in place of the toggles) and the expedite slot assigned by the SRAM controller at the pick. The
copy-lifecycle model was extended to two expedited cells in flight on its link, and the scheduler and
transmitter unit tests to runs, bursts and link resets with several cells in flight.

| Run on that branch | Before | After |
|---|---|---|
| 32 back-to-back 40-byte packets to the 32 queues of link 1, idle engine (a trial outside the project's cases) | 26 of 32 over 2 µs, the fifth 2.09 µs, the worst 10.28 µs | none over 2 µs, 1.03 to 1.28 µs |
| 24 such packets behind 1,500-byte backlogs on link 1 and the others | not run | 1.06 to 1.33 µs |
| `make model`, both models and every bug variant | pass | pass |
| scheduler unit test; fabric transmitter and cell buffer unit test | pass | 26 and 18 pass; depth 1 or 4, a dropped ordinary hold and a pop of the newest entry each fail them |

## Why it was not taken in

The trial stopped before its checks were complete. The SRAM controller's two unit tests still drove the old
expedite buses, the scheduler test written from the documents was changed but not rerun, none of the top-level
cases was run on it, and neither synthesis nor the out-of-context timing of the scheduler, cell buffer and
fabric transmitter was made. A review of its plan also found two faults that it does not mend:

| Row | Failing case | Severity |
|---|---|---|
| E1 | The expedited heads of a link are picked in round-robin order, not in arrival order. A packet whose load waits behind 15 others can be passed by the next packet of the run and lose a slot, 2.09 µs (2.22 µs with the full waits under load) | high |
| E2 | A run takes 91% of the link's slots, so the ordinary cells of that link get one slot in eleven. A fanout-one copy whose queue's previous last cell still waits among them can wait about 4.4 µs, 12 µs with three ordinary cells ahead, where the design today bounds that case at 1.90 µs | high |
| E3 | The copy-lifecycle model has two queues, so the limit of three never binds in it | medium |
| E4 | No case of the testbench drives such a run | medium |

The design therefore keeps one expedited cell in flight per link, and known issue 7 stays open. A mend must
pick a link's expedited heads in arrival order and bound the ordinary cells behind a run before it can meet
both cases.
