import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel import check  # noqa: E402
from refmodel.check import Checker, cell_subsequence, example_log, expectation_for  # noqa: E402
from refmodel.model import ScenarioError  # noqa: E402
from refmodel.tests.builders import frame, group, payload, stimulus, with_takes  # noqa: E402

BASIC = stimulus(group(1, [0, 1]), group(2, [2]),
                 frame(1, 0, 100, 0), frame(2, 1, 64, 1), frame(1, 0, 300, 2), frame(1, 0, 57, 3),
                 frame(2, 1, 40, 4), "expect_latency 2000 11", frame(2, 3, 64, 5), "drain 100000",
                 "spi_read_log 0118", "spi_read_log 0108", "mark tail")


def errors(text, stim=BASIC):
    return Checker(expectation_for(stim)).run(text).errors


def lines(stim=BASIC):
    return example_log(expectation_for(stim)).splitlines()


def join(rows):
    return "\n".join(rows) + "\n"


def packet_rows(rows, queue):
    return [index for index, row in enumerate(rows)
            if row.startswith("packet") and int(row.split()[3]) == queue]


class GoodLogTest(unittest.TestCase):
    def test_example_passes(self):
        self.assertEqual(errors(join(lines())), [])

    def test_queues_may_interleave(self):
        rows = lines()
        places = [index for index, row in enumerate(rows) if row.startswith("packet")]
        packets = sorted((rows[index].split(None, 2) for index in places), key=lambda f: -int(f[2].split()[1]))
        for index, fields in zip(places, packets):
            rows[index] = " ".join([fields[0], rows[index].split()[1], fields[2]])
        self.assertNotEqual(rows, lines())
        self.assertEqual(errors(join(rows)), [])

    def test_main_exit_codes(self):
        with tempfile.TemporaryDirectory() as folder:
            stim = os.path.join(folder, "case.stim")
            log = os.path.join(folder, "case.log")
            with open(stim, "w") as handle:
                handle.write(BASIC)
            with redirect_stdout(io.StringIO()) as output:
                self.assertEqual(check.main([stim, log, "--example"]), 0)
                self.assertEqual(check.main([stim, log]), 0)
                self.assertIn("PASS", output.getvalue())
            with open(log, "a") as handle:
                handle.write("surprise\n")
            with redirect_stdout(io.StringIO()) as output:
                self.assertEqual(check.main([stim, log]), 1)
                self.assertIn("FAIL", output.getvalue())
            with redirect_stdout(io.StringIO()):
                self.assertEqual(check.main([stim, os.path.join(folder, "missing.log")]), 1)
                self.assertEqual(check.main([os.path.join(folder, "missing.stim"), log]), 1)


class BadLogTest(unittest.TestCase):
    def assertFails(self, rows, text):
        found = errors(join(rows) if isinstance(rows, list) else rows)
        self.assertTrue(found, "log passed")
        self.assertTrue(any(text in error for error in found), found)

    def test_reordered_in_queue(self):
        rows = lines()
        first, second = packet_rows(rows, 0)[:2]
        rows[first], rows[second] = rows[second], rows[first]
        self.assertFails(rows, "out of order")

    def test_missing_copy(self):
        rows = lines()
        del rows[packet_rows(rows, 4)[1]]
        self.assertFails(rows, "missing")

    def test_duplicated_copy(self):
        rows = lines()
        index = packet_rows(rows, 0)[1]
        rows.insert(index + 1, rows[index])
        self.assertFails(rows, "duplicated")

    def test_wrong_payload(self):
        rows = lines()
        index = packet_rows(rows, 0)[2]
        fields = rows[index].split()
        data = bytearray(bytes.fromhex(fields[6]))
        data[50] ^= 1
        fields[6] = data.hex()
        rows[index] = " ".join(fields)
        self.assertFails(rows, "wrong content")

    def test_wrong_error_flag(self):
        rows = lines()
        index = packet_rows(rows, 9)[0]
        fields = rows[index].split()
        fields[5] = "1"
        rows[index] = " ".join(fields)
        self.assertFails(rows, "error flag")

    def test_wrong_queue_and_link(self):
        rows = lines()
        index = packet_rows(rows, 0)[0]
        fields = rows[index].split()
        fields[2:4] = ["2", "8"]
        rows[index] = " ".join(fields)
        self.assertFails(rows, "arrived in queue 8")
        fields[2] = "1"
        rows[index] = " ".join(fields)
        self.assertFails(rows, "does not belong to link")

    def test_missing_done(self):
        self.assertFails(lines()[:-1], "no done line")
        self.assertFails(lines() + ["mark 999999 tail"], "done must be the last line")

    def test_unparsed_line(self):
        rows = lines()
        rows.insert(3, "packet 5 0 0 this is not a packet")
        self.assertFails(rows, "not understood")
        rows = lines()
        rows.insert(1, "")
        self.assertFails(rows, "not understood")

    def test_empty_log(self):
        self.assertFails("", "log is empty")

    def test_injected_write_that_nothing_armed(self):
        rows = lines()
        rows.insert(2, "inject 150000 0 00040 1")
        self.assertFails(rows, "writes that took an ECC_INJECT flip")
        rows = lines()
        rows.insert(2, "inject 150000 2 1 0 0")
        self.assertFails(rows, "not understood")

    def test_main_takes_the_victim_from_the_log(self):
        stim = stimulus(group(1, [0]), "spi_write_background 0008 80001010", frame(1, 0, 100, 0),
                        "drain 100000", "spi_read_log 0201")
        expectation = expectation_for(stim, injections={0: [{"memory": 0, "address": 3, "take": 0, "time": 0.0}]})
        log = example_log(expectation).splitlines()
        with tempfile.TemporaryDirectory() as folder:
            paths = [os.path.join(folder, name) for name in ("case.stim", "case.log")]
            with open(paths[0], "w") as handle:
                handle.write(stim)
            for rows, status in ((log, 1), (log[:1] + ["inject 150000 0 00003 0"] + log[1:], 0)):
                with open(paths[1], "w") as handle:
                    handle.write(join(rows))
                with redirect_stdout(io.StringIO()):
                    self.assertEqual(check.main(paths), status)

    def test_counter_mismatch(self):
        rows = lines()
        index = next(i for i, row in enumerate(rows) if row.startswith("read 0118"))
        rows[index] = "read 0118 0000000a"
        self.assertFails(rows, "COPIES_ENQUEUED")

    def test_missing_read(self):
        rows = [row for row in lines() if not row.startswith("read 0108")]
        self.assertFails(rows, "read lines")

    def test_cell_error_and_tb_error(self):
        rows = lines()
        rows.insert(-1, "cell_error 999999 1 bad CRC")
        self.assertFails(rows, "cell error on link 1")
        rows = lines()
        rows.insert(-1, "tb_error SRAM model saw a write collision")
        self.assertFails(rows, "testbench error")

    def test_latency(self):
        rows = [row for row in lines() if not row.startswith("latency")]
        self.assertFails(rows, "no latency line for measurement 0 (frame 5, queue 11)")
        rows = [("latency 2500 20 0 11 0" if row.startswith("latency") else row) for row in lines()]
        self.assertFails(rows, "above 2000")

    def test_latency_from_the_last_byte(self):
        for frame_end in (20, 25, 70):
            rows = [("latency 1980 %d 0 11 0" % frame_end if row.startswith("latency") else row)
                    for row in lines()]
            self.assertEqual(errors(join(rows)), [], frame_end)
        for frame_end in (0, 19, 71):
            rows = [("latency 1980 %d 0 11 0" % frame_end if row.startswith("latency") else row)
                    for row in lines()]
            self.assertFails(rows, "latency timed from %d ns before the frame's end" % frame_end)
        for text in ("latency 1980 20", "latency 1980 20 0 11", "latency 1980 20 0 11 closed"):
            rows = [(text if row.startswith("latency") else row) for row in lines()]
            self.assertFails(rows, "not understood")

    # A judged measurement needs one closed line that times its own copy's first cell
    def test_latency_line_of_the_measured_copy(self):
        latency = [row for row in lines() if row.startswith("latency")]
        self.assertEqual(latency, ["latency 1000 20 0 11 0"])
        for text, failure in (("latency 1300 20 0 11 open", "measurement 0 is open, at least 1300 ns, where its "
                                                            "latency is judged against 2000 ns"),
                              ("latency 1300 20 0 10 0", "measurement 0 timed a cell of queue 10, its copy goes "
                                                         "to queue 11"),
                              ("latency 1300 20 0 11 1", "measurement 0 timed the cell of sequence 1 in queue 11, "
                                                         "the copy's first cell has 0"),
                              ("latency 1300 20 1 11 0", "latency of measurement 1, the stimulus makes 1")):
            rows = [(text if row.startswith("latency") else row) for row in lines()]
            self.assertFails(rows, failure)
        rows = lines()
        rows.insert(-1, "latency 1300 20 0 11 0")
        self.assertFails(rows, "a second latency line for measurement 0")

    def test_marks(self):
        rows = [row for row in lines() if not row.startswith("mark")]
        self.assertFails(rows, "marks")

    def test_time_going_back(self):
        rows = lines()
        first, second = packet_rows(rows, 0)[0], packet_rows(rows, 9)[0]
        fields = rows[second].split()
        fields[1] = "1"
        rows[second] = " ".join(fields)
        self.assertFails(rows, "time goes back")


RESET = stimulus(group(1, [1]), group(2, [0]), "credit_window 0 0", "wait 20000",
                 frame(2, 0, 100, 0), frame(1, 0, 1500, 1), "mark busy",
                 "spi_write 0003 00000021", "wait 2000", "spi_write 0003 00000000",
                 frame(1, 0, 64, 2), "wait 40000", "mark back 100000", "credit_window 0 1024",
                 frame(1, 0, 80, 3), "wait 20000", "drain 100000")


class ToleranceTest(unittest.TestCase):
    def test_optional_copies_may_be_absent(self):
        rows = lines(RESET)
        kept = [row for row in rows if not (row.startswith("packet") and bytes.fromhex(row.split()[6])[:2] in (b"\x00\x01", b"\x00\x02"))]
        self.assertEqual(errors(join(kept), RESET), [])

    def test_dropped_copy_must_not_appear(self):
        rows = lines(RESET)
        data = payload(100, 0)
        rows.insert(2, "packet 1500 0 0 100 0 " + data.hex())
        self.assertTrue(errors(join(rows), RESET))

    def test_cut_copy(self):
        rows = lines(RESET)
        index = next(i for i, row in enumerate(rows) if row.startswith("packet") and row.split()[4] == "1500")
        data = payload(1500, 1)
        rows[index] = "partial %s 1 4 3 %s" % (rows[index].split()[1], data[:168].hex())
        self.assertEqual(errors(join(rows), RESET), [])
        rows[index] = "packet %s 1 4 1388 0 %s" % (rows[index].split()[1], (data[:56] + data[168:]).hex())
        self.assertEqual(errors(join(rows), RESET), [])
        rows[index] = "packet %s 1 4 1444 0 %s" % (rows[index].split()[1], data[56:].hex())
        self.assertTrue(errors(join(rows), RESET))

    def test_cell_error_inside_window(self):
        rows = lines(RESET)
        mark = next(row for row in rows if row.startswith("mark 1000"))
        self.assertIn("busy", mark)
        rows.insert(1, "cell_error 1500 1 bad CRC")
        self.assertEqual(errors(join(rows), RESET), [])
        rows[1] = "cell_error 1500 2 bad CRC"
        self.assertTrue(errors(join(rows), RESET))

    def test_late_copy(self):
        rows = lines(RESET)
        last = len(rows) - 1
        index = max(i for i, row in enumerate(rows) if row.startswith("packet"))
        fields = rows[index].split()
        fields[1] = "250000"
        rows[index] = " ".join(fields)
        found = errors(join(rows[:last] + rows[last:]), RESET)
        self.assertTrue(any("after mark back" in error for error in found), found)


LINK_RESET = stimulus(group(1, [1]), frame(1, 0, 1500, 0), "mark busy", "spi_write 0003 00000020",
                      "spi_write 0003 00000000", "wait 40000", "mark back", frame(1, 0, 80, 1),
                      "drain 100000", "mark after")


class LinkRestartTest(unittest.TestCase):
    def setUp(self):
        self.rows = lines(LINK_RESET)
        self.index = next(i for i, row in enumerate(self.rows) if row.startswith("packet") and row.split()[4] == "1500")
        self.time = self.rows[self.index].split()[1]
        self.data = payload(1500, 0)

    def errors(self, replacement):
        return errors(join(self.rows[:self.index] + replacement + self.rows[self.index + 1:]), LINK_RESET)

    def test_cut_copy_ends_with_its_first_cells(self):
        self.assertEqual(self.errors(["partial %s 1 4 3 %s" % (self.time, self.data[:168].hex())]), [])
        self.assertEqual(self.errors([]), [])

    def test_copy_with_cells_missing_fails(self):
        found = self.errors(["packet %s 1 4 1388 0 %s" % (self.time, (self.data[:56] + self.data[168:]).hex())])
        self.assertTrue(any("wrong content" in error for error in found), found)
        found = self.errors(["partial %s 1 4 2 %s" % (self.time, (self.data[:56] + self.data[112:168]).hex())])
        self.assertTrue(found)

    def test_copy_resumed_whole_after_the_restart(self):
        partial = "partial %s 1 4 3 %s" % (self.time, self.data[:168].hex())
        self.assertEqual(self.errors([partial, "resumed %s 1 4" % self.time, self.rows[self.index]]), [])
        joined = "packet %s 1 4 1388 0 %s" % (self.time, (self.data[:56] + self.data[168:]).hex())
        found = self.errors([partial, "resumed %s 1 4" % self.time, joined])
        self.assertTrue(any("copy resumed after a link restart of frame 0 has wrong content" in error
                            for error in found), found)

    def test_resumed_without_a_partial_copy_fails(self):
        found = self.errors(["resumed %s 1 4" % self.time, self.rows[self.index]])
        self.assertTrue(any("resumed without a partial copy" in error for error in found), found)

    def test_cell_without_a_first_cell_fails_inside_the_window(self):
        self.rows.insert(1, "cell_error 1500 1 bad CRC 0000, expected e0c0")
        self.index += 1
        self.assertEqual(self.errors([]), [])
        self.rows.insert(2, "cell_error 1600 1 queue 4 sequence 27 without a first cell")
        self.index += 1
        found = self.errors([])
        self.assertTrue(any("without a first cell" in error for error in found), found)


WINDOW = stimulus(group(9, [0, 5]), "spi_write 0100 00000009", "spi_write 0101 00000000",
                  "spi_write_background 0102 00000001",
                  frame(9, 0, 60, 0), frame(9, 0, 60, 1), frame(9, 0, 60, 2),
                  "spi_read_log 0117", "drain 100000")


class AlternativeTest(unittest.TestCase):
    def rows(self, delivered):
        packets = []
        for serial in delivered:
            data = payload(60, serial).hex()
            packets += ["packet 10 0 0 60 0 " + data, "packet 10 1 20 60 0 " + data]
        return packets + [row for row in lines(WINDOW) if not row.startswith("packet")]

    def test_old_then_new(self):
        for delivered in ((), (0,), (0, 1), (0, 1, 2)):
            rows = self.rows(delivered)
            index = next(i for i, row in enumerate(rows) if row.startswith("read 0117"))
            rows[index] = "read 0117 %08x" % (3 - len(delivered))
            self.assertEqual(errors(join(rows), WINDOW), [], delivered)

    def test_new_then_old(self):
        self.assertTrue(any("out of order" in e for e in errors(join(self.rows((1,))), WINDOW)))

    def test_half_a_frame(self):
        rows = [row for row in self.rows((0,)) if not row.startswith("packet 10 1")]
        self.assertTrue(any("fit none" in e for e in errors(join(rows), WINDOW)))


class SubsequenceTest(unittest.TestCase):
    def test_cells(self):
        data = bytes(range(200))
        self.assertTrue(cell_subsequence(data, data, True))
        self.assertTrue(cell_subsequence(data[:56] + data[168:], data, True))
        self.assertTrue(cell_subsequence(data[:112], data, False))
        self.assertFalse(cell_subsequence(data[56:], data, True))
        self.assertFalse(cell_subsequence(data[:112], data, True))
        self.assertFalse(cell_subsequence(data[:56] + data[112:168] + data[56:112] + data[168:], data, True))
        self.assertFalse(cell_subsequence(data[:60], data, False))


class CutCopyTest(unittest.TestCase):
    # a copy cut by a bad first link must arrive as a partial copy of exactly its first page's cells
    def setUp(self):
        stim = stimulus(group(1, [0]), "credit_window all 0", "wait 30000", "spi_write_background 0008 8000F054",
                        frame(1, 0, 1500, 0), "credit_window all 1024", "wait 20000", "drain 200000")
        self.expectation = expectation_for(stim, injections={4: [{"memory": 4, "page": 0, "next": 1, "take": 0,
                                                                  "next_take": 1, "time": 0.0}]})
        self.data = payload(1500, 0)

    def errors(self, line):
        return Checker(self.expectation).run(join(["inject 150000 4 0 1 0 1", line, "done"])).errors

    def test_first_page_only(self):
        self.assertEqual(self.errors("partial 900000 0 0 9 %s" % self.data[:9 * 56].hex()), [])

    def test_more_or_fewer_cells_or_whole_fail(self):
        self.assertTrue(self.errors("partial 900000 0 0 10 %s" % self.data[:10 * 56].hex()))
        self.assertTrue(self.errors("partial 900000 0 0 8 %s" % self.data[:8 * 56].hex()))
        self.assertTrue(self.errors("packet 900000 0 0 1500 0 %s" % self.data.hex()))
        missing = Checker(self.expectation).run(join(["inject 150000 4 0 1 0 1", "done"])).errors
        self.assertTrue(any("missing" in text for text in missing), missing)


# Queues, scheduling and credits: a copy leaves its queue once its last cell has been picked, and
# its words are read after that pick, so a probe behind copies of its queue is bounded only when
# the log shows their words read by its last payload byte
PAIRS = stimulus(group(1, [0]), "at 300000", frame(1, 0, 100, 0), "probe 2000 0", frame(1, 0, 40, 1, gap=300),
                 frame(1, 0, 100, 2, gap=300), "probe 2000 0", frame(1, 0, 40, 3, gap=300), "drain 100000")


class ProbeBehindCopiesTest(unittest.TestCase):
    def rows(self, latencies, read_times):
        expectation = expectation_for(PAIRS)
        rows = [row for row in example_log(expectation).splitlines()
                if not row.startswith(("latency", "sram_read"))]
        # the probes follow two and five cells of their queue
        rows = rows[:-1] + ["latency %d 20 %d 0 %d" % (value, number, (2, 5)[number])
                            for number, value in enumerate(latencies)]
        # frames 0 to 3 take pages 0 to 3
        words = {0: list(range(13)), 1: [64 + word for word in range(5)], 2: [128 + word for word in range(13)]}
        reads = sorted((read_times[serial], address) for serial in read_times for address in words[serial])
        rows += ["sram_read %d %05x" % read for read in reads] + ["done"]
        return expectation, join(rows)

    def errors(self, latencies, read_times):
        expectation, text = self.rows(latencies, read_times)
        return Checker(expectation).run(text).errors

    def test_condition(self):
        bounds = expectation_for(PAIRS)["latencies"]
        self.assertEqual([len(bound["copies"]) for bound in bounds], [1, 3])
        self.assertEqual(bounds[0]["copies"][0][1], list(range(13)))
        # the first probe's last payload byte, 20 ns before its frame ends, less the first frame's gap,
        # which the testbench does not wait for after a quiet wire
        self.assertAlmostEqual(bounds[0]["read_by"], 300000 + 10 * (56 + 300 + 26) - 20, delta=1)

    def test_example_passes(self):
        expectation = expectation_for(PAIRS)
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])

    def test_bounded_once_the_copies_ahead_are_read(self):
        self.assertEqual(self.errors([1500, 1500], {0: 301000, 1: 305000, 2: 308000}), [])
        errors = self.errors([2100, 1500], {0: 301000, 1: 305000, 2: 308000})
        self.assertEqual(len(errors), 1)
        self.assertIn("above 2000", errors[0])

    def test_not_bounded_while_a_word_ahead_is_unread(self):
        # frame 2's words are read after the second probe's last byte
        self.assertEqual(self.errors([1500, 3000], {0: 301000, 1: 305000, 2: 312000}), [])
        # a read before the frame began is no read of it
        errors = self.errors([1500, 1500], {0: 299000, 1: 305000, 2: 308000})
        self.assertTrue(any("only 0 of 2" in text for text in errors), errors)

    def test_a_log_without_reads_fails(self):
        errors = self.errors([1500, 1500], {})
        self.assertTrue(any("sram_read" in text for text in errors), errors)

    def test_stimuli_the_condition_cannot_judge(self):
        behind = stimulus(group(1, [0]), frame(1, 0, 100, 0), "probe 2000 0", frame(1, 0, 40, 1, gap=300))
        held = stimulus(group(1, [0, 5]), group(2, [0]), "credit_window 21 0", "at 300000", frame(1, 1, 100, 0),
                        "probe 2000 1", frame(2, 1, 40, 1, gap=300))
        waiting = stimulus(group(1, [0]), "at 300000", frame(1, 0, 100, 0), "expect_latency 2000 0",
                           frame(1, 0, 40, 1, gap=300))
        for text in (behind, held, waiting):
            with self.assertRaises(ScenarioError):
                expectation_for(text)

    # A fanout-two packet's words are read once for each copy, so the probe behind one of its copies is
    # bounded only after the second read of every word
    def test_behind_a_fanout_two_copy(self):
        text = stimulus(group(1, [0, 5]), group(2, [0]), "at 300000", frame(1, 0, 100, 0), "probe 2000 0",
                        frame(2, 0, 40, 1, gap=300))
        expectation = expectation_for(text)
        self.assertEqual(expectation["latencies"][0]["copies"], [[300020, list(range(13)), 2]])
        rows = [row for row in example_log(expectation).splitlines() if not row.startswith(("latency", "sram_read"))]
        rows = rows[:-1] + ["latency 2100 20 0 0 2"]
        once = ["sram_read 301000 %05x" % word for word in range(13)]
        self.assertEqual(Checker(expectation).run(join(rows + once + ["done"])).errors,
                         ["only 0 of 1 probes behind copies of their queue found every word of those copies read "
                          "by their last payload byte"])
        errors = Checker(expectation).run(join(rows + once + once + ["done"])).errors
        self.assertEqual(errors, ["line %d: latency 2100 ns above 2000 ns" % len(rows)])

    # A probe that waits follows a copy enqueued while its link was paused for a run: it is never
    # bounded, and a read of the copy ahead by its last byte is an error
    def test_probe_that_waits(self):
        text = stimulus(group(1, [0, 5]), group(2, [0]), "at 300000", frame(1, 0, 100, 0), "probe 2000 0 1",
                        frame(2, 0, 40, 1, gap=300))
        expectation = expectation_for(text)
        self.assertTrue(expectation["latencies"][0]["unread"])
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])
        rows = [row for row in example_log(expectation).splitlines() if not row.startswith(("latency", "sram_read"))]
        rows = rows[:-1] + ["latency 5000 20 0 0 2"]
        late = ["sram_read 304000 %05x" % word for word in range(13)]
        self.assertEqual(Checker(expectation).run(join(rows + late + late + ["done"])).errors, [])
        early = ["sram_read 301000 %05x" % word for word in range(13)]
        errors = Checker(expectation).run(join(rows + early + early + ["done"])).errors
        self.assertEqual(len(errors), 1)
        self.assertIn("though they were enqueued while their link was paused", errors[0])
        with self.assertRaises(ScenarioError):
            expectation_for(stimulus(group(1, [0]), "at 300000", "probe 2000 0 1", frame(1, 0, 40, 1)))


if __name__ == "__main__":
    unittest.main()
