# Kept state stepped by an asynchronously asserted reset

Every domain reset leaves reset_sync asynchronously. Flip-flops that no reset clears, such as FIFO and cell
buffer pointers, gray copies, handshake levels and counts that cross, took their enable or data through logic
from such a reset or from a flag that it sets asynchronously. The reset can then fall inside the setup window
of some of them and not of others, so a pointer steps in some bits only, or write_pointer steps and write_gray
does not. A zero-delay simulation cannot show it, so the test is a structural check of the synthesized netlist,
`scripts/check_resets.py` (test plan, Reset check of the netlist).

## The check on the old and the new netlist

| Netlist | RTL | Command | Kept registers stepped by a reset | In the exception table | Result |
|---|---|---|---|---|---|
| build/old/synth (`make synth BUILD=build/old` at 175558c) | 175558c | `python3 scripts/check_resets.py build/old/synth/mcast_top.json` at fb8ae62 | 128 | 36 | fail, 92 problems |
| build/synth (`make pack` at fb8ae62) | 7774351 | the same on build/synth/mcast_top.json, run by `make pack` | 36 | 36 | pass |

Both netlists have 23 asynchronous reset inputs, about 6,760 kept flip-flops and 857 first flops of the
crossing table. The 92 registers that fail on 175558c, by unit:

| Unit | Registers | Stepped through |
|---|---|---|
| async_fifo, all six | write_pointer, write_gray, stop_request; read_pointer, read_gray, stop_acknowledge | writer_resetting and write_state; reader_resetting; reset_sram through the SRAM controller's read_ready; reset_core through the descriptor pipeline's decrement_ready |
| cell_buffer, four links | start_pointer, start_toggle, release_pointer, release_gray, release_toggle | reset_link, which selects the walk |
| fabric_transmitter, four links | cells_sent | reset_link |
| credit_receiver | realign_count, good_count, bad_count | reset_credit |
| register_bridge | handshake_request and its three fields; handshake_acknowledge, handshake_read_data, handshake_rejected | reset_management; reset_core |
| host_registers | sram_inject_request and its three fields | reset_management |
| sram_controller | flush_acknowledge, inject_applied | reset_sram |
| ingress_training, four lanes | tap, target, run_start, window_mixed | reset_ingress |

Three units that hold state across resets are not among them. secded_fifo's head buffer (slot_single,
slot_double) is stepped by reset_core through pop_ready, but head_count, which the reset clears, counts only slots
written since, so it is in the exception table. counter_sync takes its gray copy from the counter's flip-flops
only, so it is not stepped; the counts that feed it are (cells_sent, the credit counts). keep_register drives the
SRAM lane enables from `reset || !write_valid_3`, which the reset sets to one, so it counts as cleared.

## Mends

Each mend makes the kept state take the reset through two flip-flops of its own clock, or stop through state that
the reset clears, and leaves the asynchronous flag to the other side of the crossing only (commit 7774351 lists
them). The stat of `make synth` gives 19,702 TRELLIS_FF and 27,615 LUT4 for the whole design, against 19,688 and 27,557
on 175558c.

The FIFOs keep their protocol. A writer in reset still raises its flag at once, so the reader stops within two or
three of its cycles, and the reader flushes only after the writer's request, sent after the release. A reader in
reset flushes for its reset and four cycles after it, and its flag falls in the cycle the flush ends, so the writer
starts again only after the reader stopped taking its pointer. What changed is that each side's own pointers see
the reset two edges late, so a writer may take, and a reader present, a word in the first two cycles of a reset.
The FIFOs rely on reset_sync holding a reset over at least two edges of its clock.

## Tests run

| Command (tree) | Result |
|---|---|
| `make lint` (7774351) | no warning |
| every `tb/unit/*/run.sh`, one or two at a time, which `make unit` runs side by side (7774351) | all pass; common 11 of 11 with `async_fifo: 3459 passed` and `async_fifo resets: 3584 passed`, host 49 of 49, descriptor_count_pipeline_spec 74 of 74, descriptor_manager 64 of 64 |
| the FIFO reset test on 175558c's async_fifo | 3,584 passed: the old FIFO stopped at once |
| the FIFO reset test with a third flip-flop on the writer's reset (planted) | 2,122 of 3,584 failed, `word taken from the third edge of a write reset` |
| `TB_JOBS=2 tb/top/run.sh resets clock_loss first_cycle credit_resync smoke` (7774351) | 5 passed: resets 73 copies, clock_loss 41, first_cycle 86, credit_resync 192, smoke 338 |
| `make four-state` (7774351) | pass, 272 us in 209 s, 18 copies |
| `make flow` (fb8ae62) | 54 tests pass, among them the 11 of tests/test_check_resets.py |
| `make pack` (fb8ae62) | crossing check 43 crossings, 0 problems; reset check as above; packing done |
| `scripts/mutants.py run` on the planted faults M001, M012, M015, M023 and M025, whose lines the mends moved | 5 of 5 caught |

## Not checked

- A register that samples an asynchronously asserted reset directly, as every synchronously reset register does,
  can go metastable at the edge where the reset asserts. The check follows combinational paths only, so kept state
  behind such a register (cells_sent behind position, the credit counts behind state) passes.
- A kept value spread over two registers that feed each other, such as a FIFO's stop_request and
  request_answered, is taken only where one of them launches a crossing.
- Memory writes are not checked; an entry is read only where a pointer points.
- The mended design has not been placed and routed, and the full-length runs were not repeated on it.
