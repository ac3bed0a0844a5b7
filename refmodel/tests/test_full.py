import contextlib
import io
import json
import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from refmodel.check import Checker, departures_from_log, example_log  # noqa: E402
from refmodel.model import PAYLOAD_KEY, Model, ScenarioError  # noqa: E402
from refmodel.scenario import Builder  # noqa: E402
from refmodel.stimulus import format_command, parse_log_line, parse_stimulus  # noqa: E402
from refmodel.tests.builders import frame, group, payload, stimulus  # noqa: E402

import full_summary  # noqa: E402

LIMITS = ["spi_write 0105 00000002", "spi_write 0106 00000004"]
COUNTERS = ["spi_read_log 0118", "spi_read_log 0119", "spi_read_log 0405"]


def burst(count, length=200):
    # back to back into queue 1 (destination 0, class 1), each frame about 1.2 us
    return [line for serial in range(count) for line in frame(7, 1, length, serial)]


def leave(model_text, times):
    """A log that shows the copies of the given frames at the given times."""
    model = Model(open_admission=True).run(parse_stimulus(model_text))
    lines = []
    for copy in model.copies:
        serial = copy.packet.serial
        if serial in times:
            lines.append((times[serial], "packet %d %d %d %d 0 %s" % (
                times[serial], (copy.queue >> 2) & 3, copy.queue, copy.packet.length,
                copy.packet.payload.hex())))
    return [line for _, line in sorted(lines)]


def frame_ends(text):
    model = Model(open_admission=True).run(parse_stimulus(text))
    return [packet.end for packet in model.packets]


def check(text, log_lines, reads):
    log = "\n".join(log_lines + ["read %s %08x" % item for item in reads] + ["done"]) + "\n"
    expectation = Model(departures=departures_from_log(log)).run(parse_stimulus(text)).expectation()
    return expectation, Checker(expectation).run(log).errors


class DepartureTest(unittest.TestCase):
    def setUp(self):
        self.text = stimulus(group(7, [0]), LIMITS, "at 200000", burst(6), "drain 100000", COUNTERS)
        self.ends = frame_ends(self.text)

    def test_without_a_log_the_admission_is_open(self):
        with self.assertRaises(ScenarioError):
            Model().run(parse_stimulus(self.text))

    def test_copies_that_left_free_their_place(self):
        times = {serial: end + 300 for serial, end in enumerate(self.ends)}
        expectation, errors = check(self.text, leave(self.text, times),
                                    [("0118", 6), ("0119", 0), ("0405", 0)])
        self.assertEqual(errors, [])
        self.assertEqual(expectation["resolved"]["admitted"] + expectation["resolved"]["refused"], 0)

    def test_copies_that_stay_refuse_later_ones(self):
        late = self.ends[-1] + 1000000
        times = {serial: late + serial for serial in range(4)}
        expectation, errors = check(self.text, leave(self.text, times),
                                    [("0118", 4), ("0119", 2), ("0405", 2)])
        self.assertEqual(errors, [])
        self.assertEqual(expectation["resolved"]["refused"], 0)

        # a copy the limit must refuse fails when it arrives, and so does a wrong count
        times[4] = late + 4
        _, errors = check(self.text, leave(self.text, times), [("0118", 4), ("0119", 2), ("0405", 2)])
        self.assertTrue(errors)
        times.pop(4)
        _, errors = check(self.text, leave(self.text, times), [("0118", 4), ("0119", 1), ("0405", 2)])
        self.assertTrue(errors)

    def test_open_admission_takes_the_log(self):
        # the first four copies leave within the margin of the fifth frame's end, so its
        # admission is open and the log decides it
        times = {serial: self.ends[5] + 1000 + serial for serial in range(4)}
        late = self.ends[-1] + 1000000
        times[4] = late
        expectation, errors = check(self.text, leave(self.text, times),
                                    [("0118", 5), ("0119", 1), ("0405", 1)])
        self.assertEqual(errors, [])
        self.assertGreaterEqual(expectation["resolved"]["admitted"], 1)
        self.assertGreaterEqual(expectation["resolved"]["refused"], 1)

    def test_sampled_free_counts(self):
        times = {serial: end + 300 for serial, end in enumerate(self.ends)}
        log = leave(self.text, times)
        quiet = self.ends[-1] + 20000
        for sample, failing in (("sample %d 0108 00004000" % quiet, False),
                                ("sample %d 010b %08x" % (quiet, 16256), False),
                                ("sample %d 0108 00003fff" % quiet, True)):
            lines = sorted(log + [sample], key=lambda line: float(line.split()[1]))
            expectation, errors = check(self.text, lines, [("0118", 6), ("0119", 0), ("0405", 0)])
            self.assertEqual(bool(errors), failing, (sample, errors))
        self.assertIsNotNone(expectation["holdings"])

        # four copies held for 30 us hold four descriptors; the two refused hold none
        times = {serial: self.ends[serial] + 30000 for serial in range(4)}
        log = leave(self.text, times)
        busy = self.ends[-1] + 12000
        for sample, failing in (("sample %d 0109 00001ffc" % busy, False),
                                ("sample %d 0109 00001ffd" % busy, True),
                                ("sample %d 010b %08x" % (busy, 16252), False),
                                ("sample %d 010b %08x" % (busy, 16256), True)):
            lines = sorted(log + [sample], key=lambda line: float(line.split()[1]))
            _, errors = check(self.text, lines, [("0118", 4), ("0119", 2), ("0405", 2)])
            self.assertEqual(bool(errors), failing, (sample, errors))

    def test_missing_copy_fails(self):
        times = {serial: end + 300 for serial, end in enumerate(self.ends)}
        times.pop(2)
        _, errors = check(self.text, leave(self.text, times), [("0118", 6), ("0119", 0), ("0405", 0)])
        self.assertTrue(any("missing" in error for error in errors))

    def test_key_is_queue_and_payload_head(self):
        log = "packet 500 0 1 200 0 %s\n" % payload(200, 3).hex()
        self.assertEqual(departures_from_log(log), {(1, payload(200, 3)[:PAYLOAD_KEY]): 500.0})


class SyncTest(unittest.TestCase):
    def test_late_mark_fails_against_the_log(self):
        text = stimulus(group(7, [0]), "at 200000", "mark stream", frame(7, 1, 64, 0), "drain 100000")
        expectation = Model(departures={}).run(parse_stimulus(text)).expectation()
        copy = expectation["queues"]["1"][0]
        for when, failing in ((200000, False), (200900, False), (241000, True)):
            log = "mark %d stream\npacket %d 0 1 64 0 %s\ndone\n" % (when, when + 3000, copy["payload"])
            errors = Checker(expectation, synchronous=True).run(log).errors
            self.assertEqual(bool(errors), failing, errors)
            self.assertEqual(Checker(expectation).run(log).errors, [])


class ProbeTest(unittest.TestCase):
    def test_busy_queue_leaves_latency_unbounded(self):
        text = stimulus(group(7, [0]), frame(7, 1, 1500, 0), "probe 2000 1", frame(7, 1, 64, 1))
        ends = frame_ends(text)
        times = {0: ends[1] + 20000, 1: ends[1] + 21000}
        expectation = Model(departures=departures_from_log("\n".join(leave(text, times)))).run(
            parse_stimulus(text)).expectation()
        self.assertEqual(expectation["latencies"], [{"bound": None, "queue": 1, "frame": 1}])
        self.assertEqual(expectation["resolved"]["busy_probes"], 1)

    def test_empty_queue_keeps_the_bound(self):
        text = stimulus(group(7, [0]), frame(7, 1, 1500, 0), "wait 20000", "probe 2000 1", frame(7, 1, 64, 1))
        ends = frame_ends(text)
        times = {0: ends[0] + 5000, 1: ends[1] + 1500}
        log = leave(text, times) + ["latency 2500 20 0 1 27", "done"]
        expectation = Model(departures=departures_from_log("\n".join(log))).run(
            parse_stimulus(text)).expectation()
        self.assertEqual(expectation["latencies"], [{"bound": 2000, "queue": 1, "frame": 1}])
        self.assertTrue(any("above" in error for error in Checker(expectation).run("\n".join(log) + "\n").errors))


class StreamTest(unittest.TestCase):
    def spec(self, probe=None):
        stream = {"op": "stream", "duration_us": 300, "groups": {"1": 1, "2": 3},
                  "lengths": {"64": 1, "100": 1}, "classes": [0, 1, 2, 3]}
        if probe:
            stream["probe"] = probe
        return {"title": "stream", "seed": 4, "steps": [
            {"op": "groups", "groups": {"1": [0, 1, 2, 3, 4, 5, 6], "2": [8, 9, 10], "9": [31]}},
            {"op": "sample", "period_us": 50, "registers": ["POOL_FREE", "SRAM_WORDS_READ"]},
            stream, {"op": "sample_stop"}, {"op": "finish"}]}

    def test_deck_gives_the_exact_mix(self):
        builder = Builder("stream", self.spec(), open_admission=True).build()
        packets = builder.model.packets
        rounds = len(packets) // 4 * 4
        fanouts = [len(packet.copies) for packet in packets[:rounds]]
        self.assertEqual(sum(fanouts) * 4, rounds * (7 + 3 * 3))
        self.assertGreater(len(packets), 200)
        self.assertTrue(all(len(packet.payload) == packet.length for packet in packets))
        self.assertEqual(packets[300].payload[:2], (300).to_bytes(2, "big"))

    def test_probes_and_sampling_are_in_the_stimulus(self):
        probe = {"every_us": 20, "groups": [9], "classes": [0, 1, 2, 3], "lengths": [40], "bound": 2000}
        text = Builder("stream", self.spec(probe), open_admission=True).build().text()
        lines = text.splitlines()
        self.assertEqual(sum(line.startswith("probe 2000") for line in lines), 14)
        self.assertIn("sample 50000 010b 0203", lines)
        self.assertIn("sample_stop", lines)
        commands = parse_stimulus(text)
        self.assertEqual(format_command("sample", commands[[c.name for c in commands].index("sample")].args),
                         "sample 50000 010b 0203")

    def test_frames_are_back_to_back(self):
        builder = Builder("stream", self.spec(), open_admission=True).build()
        packets = builder.model.packets
        for before, after in zip(packets, packets[1:]):
            self.assertAlmostEqual(after.start - before.end, 20, delta=1)


class LogLineTest(unittest.TestCase):
    def test_sample_and_cells(self):
        self.assertEqual(parse_log_line("sample 1200 010b 00003f80"),
                         ("sample", {"time": 1200.0, "address": 0x10B, "data": 0x3F80}))
        self.assertEqual(parse_log_line("cells 1200 1 2 3 4")[1]["cells"], [1, 2, 3, 4])
        self.assertEqual(parse_log_line("latency 9000 25 3 17 open")[1],
                         {"ns": 9000.0, "frame_end": 25.0, "measurement": 3, "queue": 17, "open": True,
                          "sequence": None})
        self.assertEqual(parse_log_line("latency 1200 20 4 17 12")[1]["sequence"], 12)
        with self.assertRaises(Exception):
            parse_log_line("latency 9000 25 3 17 closed")
        with self.assertRaises(Exception):
            parse_log_line("latency 9000 25 open")
        with self.assertRaises(Exception):
            parse_log_line("cells 1200 1 2 3")

    def test_checker_accepts_sampling_lines(self):
        text = stimulus(group(7, [0]), frame(7, 0, 100, 0), "drain 100000")
        expectation = Model().run(parse_stimulus(text)).expectation()
        log = example_log(expectation).replace("done\n", "cells 5000 0 0 0 2\nsample 5100 010b 00003f80\ndone\n")
        self.assertEqual(Checker(expectation).run(log).errors, [])


class SummaryTest(unittest.TestCase):
    def log(self, cells_per_window=900, window=250000, count=12):
        lines = []
        for index in range(count):
            time = 200000 + index * window
            lines.append("cells %d %d %d %d %d" % (time, *(index * cells_per_window,) * 4))
            for name, address, step in (("written", 0x202, 6000), ("read", 0x203, 18000),
                                        ("turnarounds", 0x204, 600), ("busy", 0x205, 30000)):
                lines.append("sample %d %04x %08x" % (time + 100, address, index * step))
            lines.append("sample %d 010b %08x" % (time + 200, 16000 - index % 2))
        lines += ["latency 1100 20 0 4 0", "latency 1300 25 1 4 1", "done"]
        return "\n".join(lines) + "\n"

    def summary(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "run.log")
            with open(path, "w") as handle:
                handle.write(text)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = full_summary.main([path])
        return status, output.getvalue()

    def test_figures(self):
        status, text = self.summary(self.log())
        self.assertEqual(status, 0, text)
        self.assertIn("link 0 92.2%", text)
        self.assertIn("80.0% data over busy cycles", text)
        self.assertIn("Latency lines 2", text)

    def test_error_lines_and_short_logs_fail(self):
        status, _ = self.summary(self.log().replace("done", "tb_error something\ndone"))
        self.assertEqual(status, 1)
        status, _ = self.summary(self.log(count=3))
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main()


class ExhaustionTest(unittest.TestCase):
    def test_shared_entries_run_out_inside_one_packet(self):
        # reserve 1, a pool of 128 sentinels, 128 reserves and 5 shared entries: the third
        # fanout-four packet finds one shared entry left for its first copy
        text = stimulus(group(5, [0, 1, 2, 3]), ["spi_write 0105 00000001"],
                        [line for serial in range(4) for line in frame(5, 0, 40, serial)],
                        ["spi_read_log 0118", "spi_read_log 0119", "spi_read_log 010b"], window=0)
        model = Model(pool_entries=128 + 128 + 5).run(parse_stimulus(text))
        self.assertEqual([len(packet.copies) for packet in model.packets], [4, 4, 1, 0])
        values = [(read["lo"], read["hi"]) for read in model.expectation()["reads"]]
        self.assertEqual(values, [(9, 9), (7, 7), (124, 124)])

    def test_dropped_frame_holds_its_pages_for_the_sampled_count(self):
        # three pages, a two-page frame held, then a two-page frame that finds one and drops
        text = stimulus(group(5, [0]), "at 200000", frame(5, 0, 505, 0), frame(5, 0, 505, 1), window=0)
        model = Model(page_count=3, departures={}).run(parse_stimulus(text))
        self.assertEqual(model.packets[1].fates, {"only": "no_page"})
        held = model.holdings()["packets"]
        self.assertEqual([entry[2] for entry in held], [2, 1])
        self.assertEqual(held[1][4], 0)
        start, end = model.packets[1].start, model.packets[1].end
        log = "sample %d 0108 00000000\nsample %d 0109 00001fff\ndone\n" % (end, end)
        self.assertEqual(Checker(model.expectation()).run(log).errors, [])
        log = "sample %d 0109 00001ffe\ndone\n" % end
        self.assertEqual(len(Checker(model.expectation()).run(log).errors), 1)
        self.assertLess(start, end)

    def test_frames_after_spi_commands_leave_the_counts_unchecked(self):
        text = stimulus(group(5, [0]), frame(5, 0, 505, 0), window=0)
        self.assertIsNone(Model(departures={}).run(parse_stimulus(text)).holdings())
        text = stimulus(group(5, [0]), "at 200000", frame(5, 0, 505, 0), "spi_read_log 0108",
                        frame(5, 0, 505, 1), window=0)
        self.assertIsNone(Model(departures={}).run(parse_stimulus(text)).holdings())


class FollowTest(unittest.TestCase):
    def spec(self, between):
        stream = {"op": "stream", "duration_us": 40, "groups": {"1": 1}, "lengths": {"64": 1}}
        return {"title": "follow", "seed": 4, "steps": [
            {"op": "groups", "groups": {"1": [0, 1, 2]}}, stream] + between
            + [dict(stream, follow=True), {"op": "finish"}]}

    def test_a_following_stream_goes_on_at_once(self):
        builder = Builder("follow", self.spec([{"op": "window", "queues": [0], "cells": 0}]),
                          open_admission=True).build()
        packets = builder.model.packets
        gaps = [after.start - before.end for before, after in zip(packets, packets[1:])]
        self.assertLess(max(gaps), 25)

    def test_an_spi_access_between_streams_is_refused(self):
        with self.assertRaises(ScenarioError):
            Builder("follow", self.spec([{"op": "read", "registers": ["POOL_FREE"]}]),
                    open_admission=True).build()
