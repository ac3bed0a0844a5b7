"""Full-length summary: the loss verdict, and latency figures timed from the packet's last byte."""

import contextlib
import io
import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import full_summary  # noqa: E402
from refmodel.model import REGISTERS  # noqa: E402


def write_log(folder, finals, latencies=()):
    lines = ["cells %d %d %d %d %d" % (1000 * step, 3 * step, 3 * step, 3 * step, 3 * step) for step in range(12)]
    lines += ["read %04x %08x" % (REGISTERS[name], value) for name, value in finals.items()]
    lines += ["latency %s" % fields for fields in latencies]
    lines.append("done")
    path = os.path.join(folder, "run.log")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


class LosslessTest(unittest.TestCase):

    def run_summary(self, finals):
        with tempfile.TemporaryDirectory() as folder:
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = full_summary.main([write_log(folder, finals), "--lossless"])
        return status, output.getvalue()

    def test_zero_counters_pass(self):
        status, output = self.run_summary({name: 0 for name in full_summary.DROPS})
        self.assertEqual(status, 0, output)
        self.assertIn("Loss: none", output)

    def test_backlog_refusal_fails(self):
        finals = {name: 0 for name in full_summary.DROPS}
        finals["DROP_BACKLOG"] = 6
        status, output = self.run_summary(finals)
        self.assertEqual(status, 1)
        self.assertIn("DROP_BACKLOG 6", output)

    def test_counter_not_read_fails(self):
        finals = {name: 0 for name in full_summary.DROPS if name != "DROP_PARITY"}
        status, output = self.run_summary(finals)
        self.assertEqual(status, 1)
        self.assertIn("DROP_PARITY not read", output)


class LatencyTest(unittest.TestCase):

    def run_summary(self, latencies):
        with tempfile.TemporaryDirectory() as folder:
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = full_summary.main([write_log(folder, {}, latencies)])
        return status, output.getvalue()

    def test_figures_from_the_last_byte(self):
        latencies = ["%d 20 %d 4 %d" % (1400 + 10 * index, index, index) for index in range(100)] + ["2600 25 100 4 open"]
        status, output = self.run_summary(latencies)
        self.assertEqual(status, 0, output)
        self.assertIn("Latency lines 101, from the packet's last byte", output)
        self.assertIn("min 1400, median 1900, 99th percentile 2390, max 2600 ns", output)
        self.assertIn("The frame ended 20 to 25 ns after its last byte", output)

    def test_frame_end_start_fails(self):
        status, output = self.run_summary(["1400 20 0 4 0", "1380 0 1 4 1"])
        self.assertEqual(status, 1)
        self.assertIn("line 14: latency timed from 0 ns before the frame's end", output)

    def test_line_without_the_frame_end_fails(self):
        status, output = self.run_summary(["1400 20 0 4 0", "1380 1 4 1"])
        self.assertEqual(status, 1)
        self.assertIn("line 14: latency takes a time, the frame's end", output)


if __name__ == "__main__":
    unittest.main()
