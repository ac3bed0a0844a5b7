import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel.model import Model, ScenarioError  # noqa: E402
from refmodel.stimulus import parse_stimulus  # noqa: E402
from refmodel.tests.builders import frame, group, stimulus  # noqa: E402


def run(text):
    return Model().run(parse_stimulus(text))


def reads(model):
    return {read["name"]: (read["lo"], read["hi"]) for read in model.expectation()["reads"]}


# destination 2 held without credit, reserve 2, class 0 left at its reset threshold, 5, 3 and 1 for classes 1 to 3
def held(*parts):
    setup = ["spi_write 0105 00000002", "spi_write 0131 00000005", "spi_write 0132 00000003",
             "spi_write 0133 00000001"] + group(1, [2])
    setup += ["credit_window %d 0" % (8 + klass) for klass in range(4)] + ["wait 20000"]
    return stimulus(setup, *parts)


def fill(count):
    lines = []
    for klass in range(4):
        for serial in range(count):
            lines += frame(1, klass, 60, 100 * klass + serial)
    return lines


class ThresholdTest(unittest.TestCase):
    def test_registers_after_reset_and_write(self):
        model = run(stimulus("spi_read_log 0130", "spi_write 0132 00000040", "spi_read_log 0132",
                             "spi_write 0133 0000ffff", "spi_read_log 0133"))
        got = reads(model)
        self.assertEqual(got["DROP_THRESHOLD_0"], (0x7FFF, 0x7FFF))
        self.assertEqual(got["DROP_THRESHOLD_2"], (64, 64))
        self.assertEqual(got["DROP_THRESHOLD_3"], (0x7FFF, 0x7FFF))

    def test_each_class_stops_at_its_bound(self):
        model = run(held(fill(8), "spi_read_log 0119", "spi_read_log 0134", "spi_read_log 0135",
                         "spi_read_log 0136", "spi_read_log 0137", "spi_read_log 0421",
                         "spi_read_log 0425", "spi_read_log 0429", "spi_read_log 042d"))
        got = reads(model)
        # class 0 is held by nothing but the limit, class 3's threshold is below the reserve
        held_copies = [8, 5, 3, 2]
        for klass in range(4):
            self.assertEqual(len(model.queues[8 + klass].pending), held_copies[klass])
            self.assertEqual(got["QUEUE%d_REFUSED" % (8 + klass)], (8 - held_copies[klass],) * 2)
        self.assertEqual(got["THRESHOLD_DROPS_0"], (0, 0))
        self.assertEqual(got["THRESHOLD_DROPS_1"], (3, 3))
        self.assertEqual(got["THRESHOLD_DROPS_2"], (5, 5))
        self.assertEqual(got["THRESHOLD_DROPS_3"], (6, 6))
        self.assertEqual(got["COPIES_REFUSED"], (14, 14))

    def test_limit_refusals_below_threshold_are_not_drops(self):
        model = run(held("spi_write 0106 00000004", fill(6), "spi_read_log 0134", "spi_read_log 0135",
                         "spi_read_log 0119"))
        got = reads(model)
        # class 1 stops at the limit of 4, below its threshold of 5
        self.assertEqual(got["THRESHOLD_DROPS_1"], (0, 0))
        self.assertEqual(got["THRESHOLD_DROPS_0"], (0, 0))
        self.assertEqual(got["COPIES_REFUSED"], (2 + 2 + 3 + 4, 2 + 2 + 3 + 4))

    def test_lowered_threshold_removes_nothing(self):
        model = run(held(fill(4), "wait 20000", "spi_write 0130 00000002", "wait 2000", fill(2),
                         "spi_read_log 0134", "spi_read_log 0421"))
        got = reads(model)
        self.assertEqual(len(model.queues[8].pending), 4)
        self.assertEqual(got["THRESHOLD_DROPS_0"], (2, 2))
        self.assertEqual(got["QUEUE8_REFUSED"], (2, 2))

    def test_write_meeting_a_late_admission_is_refused(self):
        # the frame just before the write may still be decided after it, and the new threshold would
        # refuse what the old one admitted
        with self.assertRaisesRegex(ScenarioError, "may meet the admission of frame"):
            run(held(fill(4), "spi_write 0130 00000002"))

    def test_admission_right_after_the_write_takes_either_value(self):
        with self.assertRaisesRegex(ScenarioError, "depends on timing"):
            run(held(fill(3), "wait 20000", "spi_write 0130 00000002", frame(1, 0, 40, 999)))

    def test_core_reset_keeps_thresholds_and_drops(self):
        model = run(held(fill(8), "spi_write 0003 00000001", "wait 2000", "spi_write 0003 00000000",
                         "wait 60000", "spi_read_log 0131", "spi_read_log 0135"))
        got = reads(model)
        self.assertEqual(got["DROP_THRESHOLD_1"], (5, 5))
        self.assertEqual(got["THRESHOLD_DROPS_1"], (3, 3))


if __name__ == "__main__":
    unittest.main()
