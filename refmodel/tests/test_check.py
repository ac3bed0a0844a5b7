import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel import check  # noqa: E402
from refmodel.check import Checker, cell_subsequence, example_log, expectation_for  # noqa: E402
from refmodel.tests.builders import frame, group, payload, stimulus, with_takes  # noqa: E402

BASIC = stimulus(group(1, [0, 1]), group(2, [2]),
                 frame(1, 0, 100, 0), frame(2, 1, 64, 1), frame(1, 0, 300, 2), frame(1, 0, 57, 3),
                 frame(2, 1, 40, 4), "expect_latency 2000", frame(2, 3, 64, 5), "drain 100000",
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
        self.assertFails(lines() + ["latency 10"], "done must be the last line")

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

    # an SRAM injection pending at an SRAM reset is dropped: a write that took it after the reset, or
    # its arm bit still set, fails
    def test_sram_injection_dropped_by_a_reset(self):
        stim = stimulus(group(1, [0]), "spi_write_background 0008 80000660", "wait 10000",
                        "spi_write 0003 00000002", "wait 2000", "spi_write 0003 00000000", "wait 60000",
                        frame(1, 0, 100, 0), "drain 100000", "spi_read_log 0008")
        expectation = expectation_for(stim, injections={})
        rows = example_log(expectation).splitlines()
        self.assertEqual(Checker(expectation).run(join(rows)).errors, [])
        armed = [row.replace("read 0008 00000660", "read 0008 80000660") for row in rows]
        self.assertNotEqual(armed, rows)
        errors = Checker(expectation).run(join(armed)).errors
        self.assertTrue(any("ECC_INJECT" in error for error in errors), errors)
        late = rows[:1] + ["inject 150000 0 00003 0"] + rows[1:]
        record = {"memory": 0, "address": 3, "take": 0, "time": 150000.0}
        errors = Checker(expectation_for(stim, injections={0: [record]})).run(join(late)).errors
        self.assertTrue(any("writes that took an ECC_INJECT flip" in error for error in errors), errors)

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
        self.assertFails(rows, "latency lines")
        rows = [("latency 2500" if row.startswith("latency") else row) for row in lines()]
        self.assertFails(rows, "above 2000")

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


if __name__ == "__main__":
    unittest.main()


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
