import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from refmodel.check import Checker, departures_from_log  # noqa: E402
from refmodel.model import Model  # noqa: E402
from refmodel.stimulus import parse_stimulus  # noqa: E402
from refmodel.tests.builders import frame, group, stimulus  # noqa: E402

EVERY = list(range(32))
COUNTERS = ["spi_read_log 0110", "spi_read_log 0118", "spi_read_log 0119"]


def flood(count, klass=3, length=40, first=0):
    return [line for serial in range(first, first + count) for line in frame(9, klass, length, serial)]


def optional(model):
    return [packet.serial for packet in model.packets if "backlog" in packet.alternatives]


def log_of(model, serials):
    lines = []
    for copy in model.copies:
        if copy.packet.serial in serials:
            time = copy.packet.end + 20000 + copy.ident
            lines.append((time, "packet %d %d %d %d 0 %s" % (time, (copy.queue >> 2) & 3, copy.queue,
                                                              copy.packet.length, copy.packet.payload.hex())))
    return [line for _, line in sorted(lines)]


class BacklogTest(unittest.TestCase):
    def test_back_to_back_large_fanouts_may_be_refused(self):
        model = Model().run(parse_stimulus(stimulus(group(9, EVERY), "at 200000", flood(29))))
        self.assertEqual(optional(model), [25, 26, 27, 28])

    def test_spaced_or_small_fanouts_are_not(self):
        lines = [line for serial in range(8) for line in frame(9, 3, 40, serial) + ["wait 1000"]]
        model = Model().run(parse_stimulus(stimulus(group(9, EVERY), "at 200000", lines)))
        self.assertEqual(optional(model), [])
        model = Model().run(parse_stimulus(stimulus(group(9, [0, 1, 2, 3]), "at 200000", flood(29))))
        self.assertEqual(optional(model), [])

    def test_a_single_copy_is_refused_only_behind_its_own_queue(self):
        # destination 5 of class 3 is held by the packets in front; class 0 passes them
        lines = group(9, EVERY) + group(20, [5]) + ["at 200000"] + flood(26)
        held = Model().run(parse_stimulus(stimulus(lines, frame(20, 3, 64, 50))))
        passing = Model().run(parse_stimulus(stimulus(lines, frame(20, 0, 64, 50))))
        self.assertIn(26, optional(held))
        self.assertNotIn(26, optional(passing))

    def test_counters_take_both_outcomes(self):
        # queues of one entry that never drain: every copy after the first frame is refused, so a
        # frame that may also be refused whole counts 0 or 32 refused copies
        text = stimulus(group(9, EVERY), "spi_write 0105 00000001", "spi_write 0106 00000001", "at 200000",
                        flood(28), "wait 100000", COUNTERS, window=0)
        model = Model(departures={}).run(parse_stimulus(text))
        self.assertEqual(optional(model), [25, 26, 27])
        for good, enqueued, refused, failing in ((28, 32, 768, False), (28, 32, 864, False), (28, 32, 800, False),
                                                 (28, 32, 760, True), (27, 32, 768, True), (28, 64, 768, True)):
            log = "read 0110 %08x\nread 0118 %08x\nread 0119 %08x\ndone\n" % (good, enqueued, refused)
            errors = Checker(model.expectation()).run(log).errors
            self.assertEqual(bool(errors), failing, (good, enqueued, refused, errors))

    def test_log_decides(self):
        text = stimulus(group(9, EVERY), "at 200000", flood(27), "drain 200000", COUNTERS)
        every = Model(open_admission=True).run(parse_stimulus(text))
        for shown, failing in ((set(range(27)) - {25}, False), (set(range(27)) - {1}, True)):
            lines = log_of(every, shown) + ["read 0110 0000001b", "read 0118 %08x" % (26 * 32),
                                            "read 0119 00000000", "done"]
            log = "\n".join(lines) + "\n"
            model = Model(departures=departures_from_log(log)).run(parse_stimulus(text))
            # every queue had room, so frame 25 can only have been refused whole
            self.assertEqual(optional(model), [])
            self.assertEqual(model.packets[25].fates["only"], "committed" if failing else "backlog")
            errors = Checker(model.expectation()).run(log).errors
            self.assertEqual(bool(errors), failing, errors)
            if failing:
                self.assertTrue(any("missing" in error for error in errors), errors)

if __name__ == "__main__":
    unittest.main()
