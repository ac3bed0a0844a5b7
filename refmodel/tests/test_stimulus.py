import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel.stimulus import FormatError, format_command, parse_command, parse_log_line, parse_stimulus  # noqa: E402


class StimulusTest(unittest.TestCase):
    def test_round_trip(self):
        for text in ("spi_write 0101 0000ffff", "frame 12 3 2 0 2 abcd", "credit_window all 16",
                     "credit_window 17 0", "sram_flip 0003f 64 71", "mark back 100000", "frame_repeat 3 12 1 2 0 2 abcd",
                     "spi_poll 0107 00000014 80000000 10000", "end"):
            command = parse_command(text)
            self.assertEqual(format_command(command.name, command.args), text)

    def test_rejects(self):
        for text in ("frame 1 0 3 0 2 abcd", "frame 1 0 2 2 2 abcd", "spi_write 01g0 1",
                     "sram_flip 00000 72", "credit_pause", "bogus 1", "mark bad/name",
                     "frame_repeat 0 12 1 2 0 2 abcd", "frame_repeat 2 12 1 3 0 2 abcd",
                     "spi_poll 0107 00000014 80000000"):
            with self.assertRaises(FormatError, msg=text):
                parse_command(text)

    def test_needs_end(self):
        with self.assertRaises(FormatError):
            parse_stimulus("at 10\n")
        self.assertEqual(len(parse_stimulus("# comment\nat 10  # wait\n\nend\n")), 2)

    def test_log_lines(self):
        kind, record = parse_log_line("packet 1234.5 1 5 2 0 abcd")
        self.assertEqual((kind, record["queue"], record["payload"]), ("packet", 5, b"\xab\xcd"))
        kind, record = parse_log_line("resumed 2500 2 26")
        self.assertEqual((kind, record["time"], record["link"], record["queue"]), ("resumed", 2500.0, 2, 26))
        for text in ("packet 1 1 5 3 0 abcd", "read 0108", "done now", "latency", "hello", "", "resumed 2500 2"):
            with self.assertRaises(FormatError, msg=text):
                parse_log_line(text)


    def test_injection_lines(self):
        kind, record = parse_log_line("inject 500.5 4 17 18 40 41")
        self.assertEqual((kind, record["take"], record["next_take"]), ("inject", 40, 41))
        kind, record = parse_log_line("inject 500 9 300 1 0 0 -1 12")
        self.assertEqual((record["memory"], record["push"], record["ahead"]), (9, 1, 12))
        kind, record = parse_log_line("inject_pop 900.25 6 3")
        self.assertEqual((kind, record["memory"], record["time"], record["item"]), ("inject_pop", 6, 900.25, 3))
        for text in ("inject 500 4 17 18 0", "inject 500 6 3 1", "inject 500 10 1", "inject_pop 900 3 1",
                     "inject_pop 900 6"):
            with self.assertRaises(FormatError, msg=text):
                parse_log_line(text)

    def test_sram_read_lines(self):
        kind, record = parse_log_line("sram_read 303791 0c03f")
        self.assertEqual((kind, record["time"], record["address"]), ("sram_read", 303791.0, 0xC03F))
        for text in ("sram_read 303791", "sram_read 303791 0c03g", "sram_read x 0c03f 1"):
            with self.assertRaises(FormatError, msg=text):
                parse_log_line(text)


if __name__ == "__main__":
    unittest.main()
