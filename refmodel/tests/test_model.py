import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel import formats as f  # noqa: E402
from refmodel.model import Model, ScenarioError  # noqa: E402
from refmodel.stimulus import parse_stimulus  # noqa: E402
from refmodel.tests.builders import frame, group, payload, stimulus, with_takes  # noqa: E402


def run(text, **sizes):
    return Model(**sizes).run(parse_stimulus(text))


def reads(model):
    return [(read["name"], read["lo"], read["hi"]) for read in model.expectation()["reads"]]


class SplitTest(unittest.TestCase):
    def test_copies_go_to_destination_and_class(self):
        model = run(stimulus(group(3, [0, 5, 31]), frame(3, 2, 100, 1), "drain 100000"))
        queues = model.expectation()["queues"]
        self.assertEqual(sorted(int(q) for q in queues), [2, 22, 126])
        for entries in queues.values():
            self.assertEqual(len(entries), 1)
            self.assertEqual(entries[0]["payload"], payload(100, 1).hex())
            self.assertTrue(entries[0]["required"])

    def test_order_within_each_queue(self):
        parts = [group(1, [0, 1]), group(2, [1, 2])]
        for serial in range(6):
            parts.append(frame(1 + serial % 2, 0, 40 + serial, serial))
        model = run(stimulus(*parts, "drain 100000"))
        queues = model.expectation()["queues"]
        self.assertEqual([e["frame"] for e in queues["0"]], [0, 2, 4])
        self.assertEqual([e["frame"] for e in queues["4"]], [0, 1, 2, 3, 4, 5])
        self.assertEqual([e["frame"] for e in queues["8"]], [1, 3, 5])

    def test_counters(self):
        model = run(stimulus(group(1, [0, 1, 2]), frame(1, 1, 200, 0), frame(1, 3, 57, 1),
                             "drain 100000", "spi_read_log 0118", "spi_read_log 011b",
                             "spi_read_log 0202", "spi_read_log 0203", "spi_read_log 0404",
                             "spi_read_log 0406", "spi_read_log 0301"))
        self.assertEqual(reads(model), [
            ("COPIES_ENQUEUED", 6, 6), ("CELLS_PICKED", 18, 18),
            ("SRAM_WORDS_WRITTEN", 25 + 8, 25 + 8), ("SRAM_WORDS_READ", 99, 99),
            ("QUEUE1_ENQUEUED", 1, 1), ("QUEUE1_PICKED", 4, 4), ("LINK_CELLS_SENT1", 6, 6)])


class LostChainTest(unittest.TestCase):
    # a double error in a link of a 19-page packet: the copies end before the bad link and the free
    # walk writes off the pages behind it
    def lines(self, link=4, fanout=2, extra=()):
        return stimulus(group(1, list(range(fanout))), "spi_write_background 0008 8000f054", frame(1, 0, 9216, 0),
                        "wait 20000", "drain 400000", "spi_read_log 0123", "spi_read_log 0108",
                        "spi_read_log 011d", "spi_read_log 0129", "spi_read_log 0004", *extra)

    def model(self, link=4, fanout=2, extra=()):
        record = {"memory": 4, "page": link, "next": link + 1, "time": 0.0}
        return run(self.lines(link, fanout, extra), injections={4: [with_takes(record)]})

    def test_pages_behind_the_bad_link_are_written_off(self):
        model = self.model()
        self.assertEqual(reads(model)[:4], [("LOST_PAGES", 14, 14), ("FREE_PAGES", 16384 - 14, 16384 - 14),
                                            ("ECC_UNCORRECTABLE", 3, 3), ("COPIES_TRUNCATED", 2, 2)])
        status = model.expectation()["reads"][4]
        self.assertEqual((status["lo"] & status["mask"]) & 1, 1)
        entries = model.expectation()["queues"]["0"]
        self.assertEqual([(entry["cut"], entry["required"]) for entry in entries], [(45, True)])

    def test_the_loss_is_at_most_the_rest_of_one_chain(self):
        for link in range(18):
            with self.subTest(link=link):
                self.assertEqual(reads(self.model(link, fanout=1))[0], ("LOST_PAGES", 18 - link, 18 - link))

    def test_a_core_reset_gives_the_pages_back_and_keeps_the_count(self):
        model = self.model(extra=("spi_write 0003 00000001", "wait 2000", "spi_write 0003 00000000",
                                  "wait 40000", "spi_read_log 0108", "spi_read_log 0123"))
        self.assertEqual(reads(model)[-2:], [("FREE_PAGES", 16384, 16384), ("LOST_PAGES", 14, 14)])

    def test_a_link_write_that_is_no_chain_link_is_refused(self):
        record = {"memory": 4, "page": 4, "next": 5, "next_take": 9, "time": 0.0}
        with self.assertRaises(ScenarioError):
            run(self.lines(), injections={4: [with_takes(record)]})

    def test_a_foreground_link_injection_is_not_modelled(self):
        with self.assertRaises(ScenarioError):
            run(stimulus(group(1, [0]), "spi_write 0008 8000f054", frame(1, 0, 9216, 0)))

    def test_a_repeated_frame_counts_as_many_frames(self):
        data = payload(40, 1).hex()
        model = run(stimulus("frame_repeat 5 9 0 40 0 2 %s" % data, "spi_read_log 0110",
                             "spi_read_log 0117"))
        self.assertEqual(reads(model), [("FRAMES_GOOD", 5, 5), ("DROP_FANOUT_ZERO", 5, 5)])


class PageTest(unittest.TestCase):
    def test_pages_in_order_while_nothing_is_freed(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 504, 0), frame(1, 0, 505, 1),
                             frame(1, 0, 9216, 2), "spi_read_log 0108", window=0))
        pages = [packet.pages for packet in model.packets]
        self.assertEqual(pages, [[0], [1, 2], list(range(3, 22))])
        self.assertEqual(reads(model), [("FREE_PAGES", 16384 - 22, 16384 - 22)])

    # the allocator hands out every page once from its high-water index before it pops a freed one
    def test_pages_known_after_a_free_until_every_page_was_handed_out(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), frame(1, 0, 100, 1, bad_crc=1),
                             frame(1, 0, 100, 2), frame(1, 0, 600, 3), frame(1, 0, 100, 4), window=0),
                    page_count=5)
        self.assertEqual([packet.pages for packet in model.packets[:4]], [[0], [1], [2], [3, 4]])
        self.assertIsNone(model.packets[4].pages)

    def test_pages_unknown_after_a_take_of_unknown_size(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), "frame_cut 1 0 100 20 2 " + payload(100, 1).hex(),
                             "ingress_clock 1", "ingress_train 40000", "wait 60000", frame(1, 0, 100, 2),
                             window=0))
        self.assertEqual(model.packets[0].pages, [0])
        self.assertIsNone(model.packets[2].pages)

    def test_core_reset_restarts_the_allocator(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), "drain 100000",
                             "spi_write 0003 00000001", "spi_write 0003 00000000",
                             "credit_window all 0", "wait 60000", frame(1, 0, 600, 1)))
        self.assertEqual(model.packets[1].pages, [0, 1])

    # a freed page is handed out again once the free-page FIFO holds REUSE_PAGES pages
    def test_pages_known_while_fewer_than_the_reuse_distance_are_freed(self):
        data = payload(40, 1).hex()
        model = run(stimulus(group(1, [0]), "frame_repeat 1000 9 0 40 0 2 " + data, frame(1, 0, 100, 1),
                             "frame_repeat 100 9 0 40 0 2 " + data, frame(1, 0, 100, 2), window=0))
        self.assertEqual(model.packets[1000].pages, [1000])
        self.assertIsNone(model.packets[-1].pages)
        self.assertEqual(model.packets[-1].first_take, 1101)

    def test_no_page_and_no_descriptor(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 9216, 0), frame(1, 0, 9216, 1),
                             frame(1, 0, 100, 2), "spi_read_log 0115", "spi_read_log 0116",
                             window=0), page_count=30, descriptor_count=2)
        self.assertEqual([p.fates["only"] for p in model.packets],
                         ["committed", "no_page", "committed"])
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), frame(1, 0, 100, 1), window=0),
                    descriptor_count=1)
        self.assertEqual(model.packets[1].fates["only"], "no_descriptor")


class DropTest(unittest.TestCase):
    def test_reasons(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0, bad_crc=1), frame(1, 0, 39, 1),
                             frame(1, 0, 9217, 2, data=bytes([0x55]) * 9217), frame(2, 0, 64, 3),
                             "drain 100000",
                             *["spi_read_log %04x" % a for a in (0x110, 0x111, 0x112, 0x117, 0x108, 0x109)]))
        self.assertEqual(reads(model), [
            ("FRAMES_GOOD", 1, 1), ("DROP_CRC", 1, 1), ("DROP_LENGTH", 2, 2),
            ("DROP_FANOUT_ZERO", 1, 1), ("FREE_PAGES", 16384, 16384), ("FREE_DESCRIPTORS", 8192, 8192)])
        self.assertEqual(model.expectation()["queues"], {})

    def test_length_error_payload_must_not_hold_a_delimiter(self):
        data = bytes([0xCC, 0xCC, 0xCC, 0xCC, 0x5A, 0xFB, 0x3C, 0xC3]) + bytes(16)
        with self.assertRaises(ScenarioError):
            run(stimulus(frame(1, 0, 24, 0, data=data)))
        run(stimulus(frame(1, 0, 24, 0, data=data[2:] + bytes(2))))

    def test_bad_frames_in_a_row_keep_the_link(self):
        parts = [frame(1, 0, 50, serial, bad_crc=1) for serial in range(20)]
        model = run(stimulus(group(1, [0]), *parts, "spi_read_log 0111", "spi_read_log 0308"))
        self.assertEqual(reads(model)[0], ("DROP_CRC", 20, 20))
        realigns = model.expectation()["reads"][1]
        self.assertEqual((realigns["delta_from"], realigns["delta_lo"], realigns["delta_hi"]), (None, None, None))

    def test_cut_frame(self):
        model = run(stimulus(group(1, [0]), "frame_cut 1 0 1500 300 2 " + payload(1500, 0).hex(),
                             "wait 20000", "ingress_clock 1", "wait 70000", frame(1, 0, 60, 1),
                             "drain 100000", "spi_read_log 0113", "spi_read_log 0202"))
        self.assertEqual(reads(model), [("DROP_TRUNCATED", 1, 1), ("SRAM_WORDS_WRITTEN", 8, 8 + 74)])


class RefusalTest(unittest.TestCase):
    def test_held_queue(self):
        parts = [group(5, [8]), group(6, [8, 9]), "spi_write 0105 00000001", "spi_write 0106 00000002",
                 "credit_window 32 0", "wait 20000"]
        parts += [frame(5, 0, 60, serial) for serial in range(4)]
        parts += [frame(6, 0, 60, 4), frame(5, 0, 60, 5)]
        parts += ["spi_read_log 0119", "spi_read_log 0481", "spi_read_log 0118", "spi_read_log 010b"]
        model = run(stimulus(*parts))
        self.assertEqual(reads(model), [("COPIES_REFUSED", 4, 4), ("QUEUE32_REFUSED", 4, 4),
                                        ("COPIES_ENQUEUED", 3, 3), ("POOL_FREE", 16253, 16254)])
        self.assertEqual([p.refused["only"] for p in model.packets], [[], [], [32], [32], [32], [32]])

    def test_refusal_that_depends_on_timing(self):
        parts = [group(5, [8]), "spi_write 0105 00000001", "spi_write 0106 00000002"]
        parts += [frame(5, 0, 60, serial) for serial in range(3)]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts))


class SramErrorTest(unittest.TestCase):
    def build(self, *flips, fanout=(0,)):
        parts = [group(1, list(fanout)), frame(1, 0, 200, 0), "wait 5000"]
        parts += ["sram_flip %05x %s" % (address, " ".join(map(str, bits))) for address, bits in flips]
        parts += ["credit_window all 1024", "wait 20000", "drain 100000",
                  "spi_read_log 0200", "spi_read_log 0201"]
        return run(stimulus(*parts, window=0))

    def test_single_bits(self):
        model = self.build((0, [3]), (7 * 3 + 3, [70]), fanout=(0, 1))
        self.assertEqual(reads(model), [("SRAM_CORRECTED", 4, 4), ("SRAM_UNCORRECTABLE", 0, 0)])
        for entries in model.expectation()["queues"].values():
            self.assertEqual(entries[0]["payload"], payload(200, 0).hex())
            self.assertEqual(entries[0]["error"], 0)

    def test_double_bits(self):
        model = self.build((7 + 2, [0, 63]))
        self.assertEqual(reads(model), [("SRAM_CORRECTED", 0, 0), ("SRAM_UNCORRECTABLE", 1, 1)])
        entry = model.expectation()["queues"]["0"][0]
        expected = bytearray(payload(200, 0))
        expected[56 + 16] ^= 1
        expected[56 + 16 + 7] ^= 0x80
        self.assertEqual((entry["payload"], entry["error"]), (bytes(expected).hex(), 1))

    def test_words_never_read(self):
        model = self.build((63, [1, 2]), (7 * 3 + 4, [1, 2]), (64 * 40, [5]))
        self.assertEqual(reads(model), [("SRAM_CORRECTED", 0, 0), ("SRAM_UNCORRECTABLE", 0, 0)])

    def test_flip_needs_a_known_page(self):
        parts = [group(1, [0]), frame(1, 0, 100, 0), "drain 100000", frame(1, 0, 100, 1),
                 frame(1, 0, 100, 2), "wait 5000", "sram_flip 00000 3"]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts), page_count=2)


class ResetTest(unittest.TestCase):
    def test_core_reset(self):
        parts = [group(1, [0]), group(2, [1]), "credit_window 0 0", "wait 20000",
                 frame(1, 0, 100, 0), frame(2, 0, 1500, 1), "mark before",
                 "spi_write 0003 00000001", "wait 2000", "spi_write 0003 00000000",
                 frame(2, 0, 64, 2), "wait 40000", "credit_window 0 1024", frame(1, 0, 80, 3),
                 "wait 20000", "drain 100000"]
        expectation = run(stimulus(*parts)).expectation()
        self.assertEqual([e["frame"] for e in expectation["queues"]["0"]], [3])
        first, second = expectation["queues"]["4"]
        self.assertEqual((first["frame"], first["required"], first["damage"]), (1, False, True))
        self.assertEqual((second["frame"], second["alternatives"]), (2, ["only"]))
        self.assertEqual(expectation["frames"]["2"]["alternatives"], ["drop", "only"])

    def test_fabric_reset_with_cells_in_flight(self):
        parts = [group(1, [1]), frame(1, 0, 1500, 0), "mark busy", "spi_write 0003 00000020",
                 "spi_write 0003 00000000", "wait 40000", "mark back", "drain 100000", "mark after"]
        expectation = run(stimulus(*parts)).expectation()
        self.assertEqual(expectation["tolerances"], [{"link": 1, "from": 0, "to": 2}])
        self.assertTrue(expectation["queues"]["4"][0]["damage"])
        self.assertTrue(expectation["queues"]["4"][0]["prefix"])

    def test_fabric_reset_may_cut_the_head_copy(self):
        parts = [group(1, [1]), frame(1, 0, 1500, 0), "mark busy", "spi_write 0003 00000020",
                 "spi_write 0003 00000000", "wait 40000", "mark back", "drain 100000", "mark after",
                 "spi_read_log 011a", "spi_read_log 0129", "spi_read_log 011b", "spi_read_log 0412"]
        cells = f.cells_per_packet(1500)
        self.assertEqual(reads(run(stimulus(*parts))), [
            ("COPIES_COMPLETED", 0, 1), ("COPIES_TRUNCATED", 0, 1), ("CELLS_PICKED", 1, cells),
            ("QUEUE4_PICKED", 1, cells)])


class CreditTest(unittest.TestCase):
    def test_pause_holds_then_delivers(self):
        parts = [group(1, [2]), "credit_pause 1", "wait 5000", frame(1, 1, 300, 0),
                 "wait 30000", "spi_read_log 010b", "credit_pause 0", "mark back 100000",
                 "wait 40000", "drain 100000", "spi_read_log 0309"]
        model = run(stimulus(*parts))
        expectation = model.expectation()
        entry = expectation["queues"]["9"][0]
        self.assertTrue(entry["required"])
        self.assertEqual(entry["deadline"], {"mark": 0, "ns": 100000 + 6 * 256})
        self.assertEqual(reads(model)[0], ("POOL_FREE", 16255, 16255))
        self.assertEqual(reads(model)[1][:2], ("CREDIT_REALIGNS", 1))

    def test_drain_too_early_leaves_copies_open(self):
        parts = [group(1, [2]), "credit_pause 1", "wait 5000", frame(1, 1, 300, 0),
                 "credit_pause 0", "drain 100000"]
        entry = run(stimulus(*parts)).expectation()["queues"]["9"][0]
        self.assertFalse(entry["required"])

    def test_latency_needs_a_fanout_one_frame(self):
        with self.assertRaises(ScenarioError):
            run(stimulus(group(1, [0, 1]), "wait 20000", "expect_latency 2000 0", frame(1, 0, 64, 0)))
        model = run(stimulus(group(1, [0]), "wait 20000", "expect_latency 2000 0", frame(1, 0, 64, 0)))
        self.assertEqual(model.expectation()["latencies"], [{"bound": 2000, "queue": 0, "frame": 0}])

    # the queue a measurement names is its frame's, and every measurement has its frame
    def test_latency_names_its_queue(self):
        with self.assertRaisesRegex(ScenarioError, "names queue 4, its frame's copy goes to queue 0"):
            run(stimulus(group(1, [0]), "wait 20000", "expect_latency 2000 4", frame(1, 0, 64, 0)))
        with self.assertRaisesRegex(ScenarioError, "without its frame"):
            run(stimulus(group(1, [0]), "probe 2000 0", "probe 2000 0", frame(1, 0, 64, 0)))


class DeltaTest(unittest.TestCase):
    def test_delta_between_reads(self):
        parts = [group(1, [0]), frame(1, 0, 100, 0), "drain 100000", "spi_read_log 0309",
                 "spi_read_log 011a", frame(1, 0, 100, 1), "drain 100000", "spi_read_log 0309",
                 "spi_read_log 011a"]
        expectation = run(stimulus(*parts)).expectation()
        realigns = expectation["reads"][2]
        self.assertEqual((realigns["lo"], realigns["hi"]), (0, None))
        self.assertEqual((realigns["delta_from"], realigns["delta_lo"], realigns["delta_hi"]), (0, 0, 0))
        completed = expectation["reads"][3]
        self.assertEqual((completed["lo"], completed["delta_lo"], completed["delta_hi"]), (2, 1, 1))

    def test_layout_agrees_with_formats(self):
        self.assertEqual(f.pages_per_packet(9216), 19)


class QueueFlushTest(unittest.TestCase):
    # queue_flush with its victim, the first frame after the ECC_INJECT write, as the log would name it
    def expectation(self):
        path = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "queue_flush.stim")
        with open(path) as handle:
            text = handle.read()
        lines = text.splitlines()
        armed = next(index for index, line in enumerate(lines) if line.startswith("spi_write_background 0008"))
        victim = sum(1 for line in lines[:armed] if line.startswith("frame "))
        take = Model().run(parse_stimulus(text)).packets[victim].first_take
        record = {"memory": 9, "entry": 300, "push": 0, "queue": 20, "page": 0, "take": take, "ahead": 0,
                  "time": 0.0}
        return Model(injections={9: [record]}).run(parse_stimulus(text)).expectation()

    def test_the_frozen_queue_is_named_flushed_and_back_in_service(self):
        reads = [(read["name"], read["lo"], read["hi"], read["mask"]) for read in self.expectation()["reads"]]
        after_freeze = reads[5:13]
        self.assertEqual(after_freeze[0], ("FROZEN_QUEUES_0", 1 << 20, 1 << 20, 0xFFFFFFFF))
        self.assertEqual(after_freeze[2][1] & 0x21, 0x21)
        self.assertEqual(after_freeze[3][:3], ("QUEUES_FROZEN", 1, 1))
        after_flush = {read[0]: read[1:3] for read in reads[15:24]}
        self.assertEqual(after_flush["QUEUE_FLUSH"], (20, 20))
        self.assertEqual(after_flush["FROZEN_QUEUES_0"], (0, 0))
        self.assertEqual(after_flush["COPIES_UNREACHED"], (2, 2))
        self.assertEqual(after_flush["LOST_POOL_ENTRIES"], (2, 2))
        self.assertEqual(after_flush["ECC_UNCORRECTABLE"], (4, 4))
        self.assertEqual(after_flush["FREE_PAGES"], (f.PAGE_COUNT - 2, f.PAGE_COUNT - 2))

    def test_a_flush_releases_copies_without_credit(self):
        reads = {}
        for read in self.expectation()["reads"]:
            reads.setdefault(read["name"], []).append((read["lo"], read["hi"]))
        self.assertEqual(reads["COPIES_FLUSHED"][-3:], [(8, 8), (8, 8), (8, 8)])
        self.assertEqual(reads["QUEUE_FLUSH"], [(20, 20), (36, 36), (100, 100), (100, 100)])
        self.assertEqual(reads["FREE_DESCRIPTORS"][-1], (f.DESCRIPTOR_COUNT, f.DESCRIPTOR_COUNT))

    def test_a_copy_while_the_flush_may_run_is_not_modelled(self):
        parts = [group(1, [5]), "credit_window 20 0", "wait 30000", frame(1, 0, 100, 0),
                 "spi_write 0107 80000014", frame(1, 0, 100, 1)]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts))

    def test_a_flush_of_a_queue_whose_copies_may_be_on_the_wire_is_not_modelled(self):
        parts = [group(1, [5]), frame(1, 0, 100, 0), "spi_write 0107 80000014"]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts))


if __name__ == "__main__":
    unittest.main()


class SlipTest(unittest.TestCase):
    def frames(self, first, count, length=1500):
        return [frame(1, 0, length, first + serial) for serial in range(count)]

    def test_frames_in_the_recovery_window_are_optional(self):
        # 1,500-byte frames take 7.6 us each: the slip lands in frame 2, and frames whose
        # delimiter ends less than 92.3 us after it (up to frame 14) may be lost
        model = run(stimulus(group(1, [0]), *self.frames(0, 2), "ingress_slip 2 1 3000",
                             *self.frames(2, 20), "drain 200000", "spi_read_log 0308", "spi_read_log 030a"))
        required = [entry["required"] for entry in model.expectation()["queues"]["0"]]
        self.assertEqual(required[:2], [True, True])
        self.assertEqual(required[-7:], [True] * 7)
        self.assertFalse(any(required[2:14]))
        names = [(read["name"], read["delta_lo"], read["delta_hi"]) for read in model.expectation()["reads"]]
        self.assertEqual(names[0][0], "INGRESS_REALIGNS")

    def test_realign_counted_once_and_status_unknown_until_a_good_frame(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), "spi_read_log 0308",
                             "ingress_slip all 1 0", "spi_read_log 0002", *self.frames(1, 15),
                             "drain 100000", "spi_read_log 0308", "spi_read_log 0002"))
        realigns = [read for read in model.expectation()["reads"] if read["name"] == "INGRESS_REALIGNS"]
        self.assertEqual((realigns[1]["delta_lo"], realigns[1]["delta_hi"]), (1, 1))
        status = [read for read in model.expectation()["reads"] if read["name"] == "STATUS"]
        self.assertEqual(status[0]["mask"] & 1, 0)
        self.assertEqual(status[1]["mask"] & 1, 1)

    def test_four_bits_on_every_lane_may_count_nothing(self):
        model = run(stimulus(group(1, [0]), frame(1, 0, 100, 0), "spi_read_log 0308",
                             "ingress_slip all -4 0", *self.frames(1, 15), "drain 100000", "spi_read_log 0308"))
        realigns = model.expectation()["reads"][1]
        self.assertEqual((realigns["delta_lo"], realigns["delta_hi"]), (0, 1))

    def test_slip_limits(self):
        for command in ("ingress_slip 0 9 0", "ingress_slip 1 0 0"):
            with self.assertRaises(ScenarioError):
                run(stimulus(group(1, [0]), frame(1, 0, 100, 0), command))
        with self.assertRaises(ScenarioError):
            run(stimulus(group(1, [0]), frame(1, 0, 100, 0), "ingress_slip 3 5 0", "ingress_slip all 4 0"))


class InjectionUnderLoadTest(unittest.TestCase):
    # ECC_INJECT written in the background; the victim comes from the log's inject line
    def build(self, value, record, frames=3, extra=(), window=1024, page_count=f.PAGE_COUNT, after=()):
        parts = [group(1, [0, 1, 2])]
        if window == 0:
            parts += ["credit_window all 0", "wait 30000"]
        parts.append("spi_write_background 0008 %08x" % value)
        for serial in range(frames):
            parts.append(frame(1, 0, 1500 if serial == 1 else 100, serial))
        parts += list(extra)
        if window == 0:
            parts.append("credit_window all 1024")
        parts += ["wait 20000", "drain 200000"] + list(after) + [
            "spi_read_log 011c", "spi_read_log 011d", "spi_read_log 0200", "spi_read_log 0201",
            "spi_read_log 010a", "spi_read_log 0108", "spi_read_log 0109", "spi_read_log 0119",
            "spi_read_log 010b", "spi_read_log 011b", "spi_read_log 0411"]
        injections = {record["memory"]: [with_takes(dict(record, time=0.0))]}
        return run(stimulus(*parts), injections=injections, page_count=page_count)

    def values(self, model):
        return {name: (lo, hi) for name, lo, hi in reads(model)}

    def test_sram_double_error_in_the_logged_word(self):
        # frame 1 takes pages 1 to 3; address 1*64 + 7 is word 0 of its second cell
        model = self.build(0x80001010, {"memory": 0, "address": 64 + 7})
        values = self.values(model)
        self.assertEqual(values["SRAM_UNCORRECTABLE"], (3, 3))
        self.assertEqual(values["SRAM_CORRECTED"], (0, 0))
        entry = [e for e in model.expectation()["queues"]["0"] if e["frame"] == 1][0]
        expected = bytearray(payload(1500, 1))
        expected[56] ^= 3
        self.assertEqual((entry["payload"], entry["error"]), (bytes(expected).hex(), 1))

    def test_body_single_error_counts_each_load_and_the_free(self):
        model = self.build(0x80000142, {"memory": 2, "index": 1, "push": 0, "page": 1}, window=0)
        values = self.values(model)
        self.assertEqual(values["ECC_CORRECTED"], (4, 4))
        self.assertEqual(values["QUARANTINED"], (0, 0))
        self.assertEqual(len(model.expectation()["queues"]["0"]), 3)

    def test_body_double_error_skips_every_copy_and_keeps_the_descriptor(self):
        model = self.build(0x80028072, {"memory": 2, "index": 1, "push": 0, "page": 1}, window=0)
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (3, 3))
        self.assertEqual(values["QUARANTINED"], (1, 1))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT - 3, f.PAGE_COUNT - 3))
        self.assertEqual(values["FREE_DESCRIPTORS"], (f.DESCRIPTOR_COUNT - 1, f.DESCRIPTOR_COUNT - 1))
        for queue in ("0", "4", "8"):
            self.assertEqual([e["frame"] for e in model.expectation()["queues"][queue]], [0, 2])

    def test_count_double_error_quarantines_but_delivers(self):
        model = self.build(0x80009013, {"memory": 3, "index": 0, "count": 3, "page": 0}, window=0)
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (1, 1))
        self.assertEqual(values["QUARANTINED"], (1, 1))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT - 1, f.PAGE_COUNT - 1))
        self.assertEqual([e["frame"] for e in model.expectation()["queues"]["0"]], [0, 1, 2])

    def test_count_injection_must_hit_an_init(self):
        with self.assertRaises(ScenarioError):
            self.build(0x80000043, {"memory": 3, "index": 0, "count": 2, "page": 0}, window=0)

    def test_count_injection_needs_held_queues(self):
        with self.assertRaises(ScenarioError):
            self.build(0x80000043, {"memory": 3, "index": 0, "count": 3, "page": 0})

    def test_link_single_error_counts_each_copy_and_the_free_walk(self):
        model = self.build(0x800000E4, {"memory": 4, "page": 2, "next": 3}, window=0)
        self.assertEqual(self.values(model)["ECC_CORRECTED"], (4, 4))

    def test_a_link_of_another_frame_is_refused(self):
        with self.assertRaises(ScenarioError):
            self.build(0x8000F054, {"memory": 4, "page": 3, "next": 4}, window=0)

    def test_pool_single_error(self):
        model = self.build(0x80000285, {"memory": 5, "entry": 7, "push": 0, "queue": 4, "page": 0},
                           window=0)
        self.assertEqual(self.values(model)["ECC_CORRECTED"], (1, 1))

    def test_pool_injection_into_another_queue_is_refused(self):
        with self.assertRaises(ScenarioError):
            self.build(0x80000285, {"memory": 5, "entry": 7, "push": 0, "queue": 5, "page": 0}, window=0)

    def test_arm_without_a_logged_write(self):
        with self.assertRaises(ScenarioError):
            self.build(0x80000142, {"memory": 3, "index": 0, "count": 3, "page": 0}, window=0)

    def test_logged_write_that_no_frame_meets(self):
        with self.assertRaises(ScenarioError):
            self.build(0x80000060, {"memory": 0, "address": 64 * 100})

    # a load into an empty queue is counted at once, with or without credit, and the free, which
    # needs the copy to leave, stays open until the drain
    def test_before_the_drain_only_the_free_is_open(self):
        for window, counted in ((0, (1, 1)), (1024, (1, 2))):
            parts = [group(1, [0]), "credit_window all %d" % window, "wait 30000",
                     "spi_write_background 0008 80000142", frame(1, 0, 100, 0), "wait 10000",
                     "spi_read_log 011c"]
            model = run(stimulus(*parts), injections={2: [with_takes({"memory": 2, "index": 0, "push": 0,
                                                                       "page": 0, "time": 0.0})]})
            self.assertEqual(reads(model), [("ECC_CORRECTED",) + counted], window)

    def test_pool_and_mirror_double_error_freezes_the_queue(self):
        # queue 4 was empty, so its victim loads at once and the later frames are refused there
        model = self.build(0x80014099, {"memory": 9, "entry": 7, "push": 0, "queue": 4, "page": 0},
                           window=0, after=["spi_read_log 0124", "spi_read_log 010c", "spi_read_log 0004"])
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (2, 2))
        self.assertEqual(values["COPIES_REFUSED"], (2, 2))
        self.assertEqual(values["QUEUE4_REFUSED"], (2, 2))
        self.assertEqual(values["QUEUES_FROZEN"], (1, 1))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT - 1, f.PAGE_COUNT - 1))
        self.assertEqual(values["POOL_FREE"], (f.POOL_ENTRIES - 128 - 1, f.POOL_ENTRIES - 128 - 1))
        frozen = [read for read in model.expectation()["reads"] if read["name"] == "FROZEN_QUEUES_0"][0]
        self.assertEqual((frozen["mask"], frozen["lo"]), (0xFFFFFFFF, 1 << 4))
        status = [read for read in model.expectation()["reads"] if read["name"] == "INTERRUPT_STATUS"][0]
        self.assertEqual(status["lo"] & status["mask"] & 0x21, 0x21)
        queues = model.expectation()["queues"]
        self.assertNotIn("4", queues)
        self.assertEqual([e["frame"] for e in queues["0"]], [0, 1, 2])

    def test_pool_word_double_error_skips_its_copy_and_holds_its_packet(self):
        model = self.build(0x8001E095, {"memory": 5, "entry": 7, "push": 0, "queue": 4, "page": 0},
                           window=0, after=["spi_read_log 0125", "spi_read_log 0124"])
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (1, 1))
        self.assertEqual(values["COPIES_SKIPPED"], (1, 1))
        self.assertEqual(values["QUEUES_FROZEN"], (0, 0))
        self.assertEqual(values["COPIES_REFUSED"], (0, 0))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT - 1, f.PAGE_COUNT - 1))
        self.assertEqual(values["FREE_DESCRIPTORS"], (f.DESCRIPTOR_COUNT - 1, f.DESCRIPTOR_COUNT - 1))
        self.assertEqual(values["POOL_FREE"], (f.POOL_ENTRIES - 128, f.POOL_ENTRIES - 128))
        queues = model.expectation()["queues"]
        self.assertEqual([e["frame"] for e in queues["4"]], [1, 2])
        self.assertEqual([e["frame"] for e in queues["0"]], [0, 1, 2])

    def test_mirror_double_error_alone_costs_nothing(self):
        model = self.build(0x80014098, {"memory": 8, "entry": 7, "push": 0, "queue": 4, "page": 0}, window=0)
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (1, 1))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT, f.PAGE_COUNT))
        self.assertEqual([e["frame"] for e in model.expectation()["queues"]["4"]], [0, 1, 2])

    def test_link_double_error_cuts_every_copy_and_writes_off_the_rest_of_the_chain(self):
        # frame 1 holds pages 1 to 3; the link of its first page is bad
        model = self.build(0x8000F054, {"memory": 4, "page": 1, "next": 2}, window=0,
                           after=["spi_read_log 0129", "spi_read_log 0123"])
        values = self.values(model)
        self.assertEqual(values["ECC_UNCORRECTABLE"], (4, 4))
        self.assertEqual(values["COPIES_REFUSED"], (0, 0))
        self.assertEqual(values["COPIES_TRUNCATED"], (3, 3))
        self.assertEqual(values["LOST_PAGES"], (2, 2))
        self.assertEqual(values["CELLS_PICKED"], (3 * 2 * 2 + 3 * 9, 3 * 2 * 2 + 3 * 9))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT - 2, f.PAGE_COUNT - 2))
        self.assertEqual(values["FREE_DESCRIPTORS"], (f.DESCRIPTOR_COUNT, f.DESCRIPTOR_COUNT))
        entries = model.expectation()["queues"]["4"]
        self.assertEqual([(e["frame"], e["required"], e["damage"]) for e in entries],
                         [(0, True, False), (1, True, True), (2, True, False)])
        self.assertEqual(entries[1]["cut"], 9)

    def test_link_double_error_after_the_first_page(self):
        model = self.build(0x8000F054, {"memory": 4, "page": 2, "next": 3}, window=0,
                           after=["spi_read_log 0123"])
        values = self.values(model)
        self.assertEqual(values["LOST_PAGES"], (1, 1))
        self.assertEqual(model.expectation()["queues"]["0"][1]["cut"], 18)

    def test_copies_near_the_freeze_are_open(self):
        # queue 4 empty: the victim loads at once, so a frame ending within the margin may meet
        # the queue before or after its freeze
        parts = [group(1, [1]), "credit_window all 0", "wait 30000", "spi_write_background 0008 80014099",
                 frame(1, 0, 100, 0), frame(1, 0, 100, 1), "wait 20000", frame(1, 0, 100, 2),
                 "credit_window all 1024", "wait 20000", "drain 200000", "spi_read_log 0118",
                 "spi_read_log 0119"]
        injections = {9: [with_takes({"memory": 9, "entry": 7, "push": 0, "queue": 4, "page": 0, "time": 0.0})]}
        model = run(stimulus(*parts), injections=injections)
        self.assertEqual(reads(model), [("COPIES_ENQUEUED", 1, 2), ("COPIES_REFUSED", 1, 2)])

    def test_a_frozen_queue_held_again_still_refuses(self):
        # frame 0 is held ahead of the victim in queue 4; after the reopen and its packet line the
        # queue is frozen for certain, also while every queue is held again
        parts = [group(1, [1]), "credit_window all 0", "wait 30000", frame(1, 0, 100, 0),
                 "spi_write_background 0008 80014099", frame(1, 0, 100, 1), frame(1, 0, 100, 2),
                 "wait 10000", "credit_window all 1024", "wait 60000", "credit_window all 0", "wait 30000",
                 frame(1, 0, 100, 3), "credit_window all 1024", "wait 20000", "drain 200000",
                 "spi_read_log 0118", "spi_read_log 0119"]
        injections = {9: [with_takes({"memory": 9, "entry": 7, "push": 0, "queue": 4, "page": 1, "time": 0.0})]}
        departures = {(4, payload(100, 0)[:64]): 200000.0}
        model = run(stimulus(*parts), injections=injections, departures=departures)
        self.assertEqual(reads(model), [("COPIES_ENQUEUED", 3, 3), ("COPIES_REFUSED", 1, 1)])
        self.assertEqual([copy.state for copy in model.copies], ["delivered", "stuck", "stuck"])


class GroupTableInjectionTest(unittest.TestCase):
    # the next group table write after an ECC_INJECT of memory 1 is the host's GROUP_COMMAND 1
    def frames(self, first, count):
        return [frame(5, 0, 100, serial) for serial in range(first, first + count)]

    def test_single_error_counts_every_lookup(self):
        parts = ["spi_write 0008 80000181"] + group(5, [0, 1]) + self.frames(0, 3) + [
            "drain 100000", "spi_read_log 011c", "spi_read_log 011d", "spi_read_log 0117"]
        model = run(stimulus(*parts))
        self.assertEqual(reads(model), [("ECC_CORRECTED", 3, 3), ("ECC_UNCORRECTABLE", 0, 0),
                                        ("DROP_FANOUT_ZERO", 0, 0)])
        self.assertEqual(len(model.expectation()["queues"]["0"]), 3)

    def test_double_error_drops_until_the_entry_is_written_again(self):
        parts = ["spi_write 0008 80023031"] + group(5, [0, 1]) + self.frames(0, 2) + group(5, [0, 1]) + \
            self.frames(2, 1) + ["drain 100000", "spi_read_log 011d", "spi_read_log 0117",
                                 "spi_read_log 0110", "spi_read_log 0004", "spi_read_log 0108"]
        model = run(stimulus(*parts))
        values = {name: (lo, hi) for name, lo, hi in reads(model)}
        self.assertEqual(values["ECC_UNCORRECTABLE"], (2, 2))
        self.assertEqual(values["DROP_FANOUT_ZERO"], (2, 2))
        self.assertEqual(values["FRAMES_GOOD"], (3, 3))
        self.assertEqual(values["FREE_PAGES"], (f.PAGE_COUNT, f.PAGE_COUNT))
        self.assertEqual([e["frame"] for e in model.expectation()["queues"]["0"]], [2])
        status = [read for read in model.expectation()["reads"] if read["name"] == "INTERRUPT_STATUS"][0]
        self.assertEqual((status["lo"] & status["mask"]) & 1, 1)

    def test_background_write_gives_a_range_in_its_window(self):
        parts = group(5, [0, 1]) + ["credit_window all 0", "wait 30000", "spi_write_background 0008 80000181",
                                    "spi_write_background 0100 00000005", "spi_write_background 0101 00000003",
                                    "spi_write_background 0102 00000001"] + self.frames(0, 2) + \
            ["spi_read_log 011c"] + self.frames(2, 1) + ["credit_window all 1024", "wait 20000",
                                                         "drain 100000", "spi_read_log 011c"]
        model = run(stimulus(*parts))
        # the two frames of the write's window may or may not see the new entry, the one after it does
        self.assertEqual(reads(model), [("ECC_CORRECTED", 0, 2), ("ECC_CORRECTED", 1, 3)])

    def test_background_double_error_must_keep_the_bitmap(self):
        parts = group(5, [0, 1]) + ["spi_write_background 0008 80023031", "spi_write_background 0100 00000005",
                                    "spi_write_background 0101 00000001", "spi_write_background 0102 00000001"]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts))

    # Memories and error protection: every read of a bad on-chip word is counted, a host read-back
    # too; a single error is corrected, a double one returned as read with interrupt bit 0
    def readbacks(self, inject, destinations, count=3):
        parts = ["spi_write 0008 %08x" % inject] + group(5, destinations)
        parts += ["spi_write 0102 00000002", "spi_read_log 0101"] * count
        parts += ["spi_read_log 011c", "spi_read_log 011d", "spi_read_log 0004"]
        model = run(stimulus(*parts))
        bitmaps = [read["lo"] for read in model.expectation()["reads"][:count]]
        status = model.expectation()["reads"][-1]
        return bitmaps, reads(model)[count:count + 2], (status["mask"] & 1, status["lo"] & 1)

    def test_read_back_of_a_single_error_is_corrected_and_counted(self):
        # codeword bit 12, a bitmap bit
        bitmaps, counts, interrupt = self.readbacks(0x80000181, [0, 12])
        self.assertEqual(bitmaps, [0x1001] * 3)
        self.assertEqual(counts, [("ECC_CORRECTED", 3, 3), ("ECC_UNCORRECTABLE", 0, 0)])
        self.assertEqual(interrupt, (1, 0))

    def test_read_back_of_a_double_error_returns_the_entry_as_read(self):
        # codeword bits 12 and 0, both bitmap bits
        bitmaps, counts, interrupt = self.readbacks(0x80000191, [0, 12, 20], count=2)
        self.assertEqual(bitmaps, [1 << 20] * 2)
        self.assertEqual(counts, [("ECC_CORRECTED", 0, 0), ("ECC_UNCORRECTABLE", 2, 2)])
        self.assertEqual(interrupt, (1, 1))
        # codeword bits 1 and 35, a bitmap bit and a check bit
        bitmaps, counts, _ = self.readbacks(0x80023031, [0, 1], count=1)
        self.assertEqual(bitmaps, [1])
        self.assertEqual(counts, [("ECC_CORRECTED", 0, 0), ("ECC_UNCORRECTABLE", 1, 1)])

    def test_read_backs_and_lookups_both_count_until_the_entry_is_written_again(self):
        parts = ["spi_write 0008 80000181"] + group(5, [0, 12]) + self.frames(0, 2) + [
            "spi_write 0102 00000002", "drain 100000", "spi_read_log 011c"] + group(5, [0, 12]) + [
            "spi_write 0102 00000002", "spi_read_log 0101", "spi_read_log 011c"]
        model = run(stimulus(*parts))
        self.assertEqual(reads(model), [("ECC_CORRECTED", 3, 3), ("GROUP_BITMAP", 0x1001, 0x1001),
                                        ("ECC_CORRECTED", 3, 3)])

    def test_a_frame_well_after_a_background_group_write_sees_the_new_entry(self):
        parts = group(5, [0]) + ["spi_write_background 0101 00000002", "spi_write_background 0102 00000001",
                                 frame(5, 0, 100, 0)[0], "wait 30000", frame(5, 0, 100, 1)[0], "drain 100000"]
        model = run(stimulus(*parts))
        self.assertEqual(model.packets[0].alternatives, ["old", "new"])
        self.assertEqual(model.packets[1].alternatives, ["only"])
        self.assertEqual([e["frame"] for e in model.expectation()["queues"]["4"]], [0, 1])

    def test_ecc_inject_reads_armed_until_the_logged_write(self):
        parts = [group(1, [0]), "credit_window all 0", "wait 30000", "spi_write_background 0008 80000142",
                 "spi_read_log 0008", frame(1, 0, 100, 0)[0], "wait 30000", "spi_read_log 0008",
                 "spi_write 0008 0000000e", "spi_read_log 0008"]
        injections = {2: [with_takes({"memory": 2, "index": 0, "push": 0, "page": 0, "time": 160000.0})]}
        reads = Model(injections=injections).run(parse_stimulus(stimulus(*parts))).expectation()["reads"]
        self.assertEqual([(read["mask"], read["lo"]) for read in reads],
                         [(0x7FFFFFFF, 0x142), (0xFFFFFFFF, 0x142), (0xFFFFFFFF, 0x0E)])


class FreeListInjectionTest(unittest.TestCase):
    # a word pushed into a free structure counts when the log shows it popped
    def run_with(self, value, record, popped=None, reads_after=("011c", "011d")):
        parts = [group(1, [0]), "spi_write_background 0008 %08x" % value, frame(1, 0, 100, 0)[0],
                 "drain 100000"] + ["spi_read_log %s" % address for address in reads_after]
        injections = {record["memory"]: [with_takes(dict(record, time=0.0))]}
        if popped is not None:
            item = record.get("page") if record["memory"] == 6 else record.get("index", record.get("entry"))
            injections["pops"] = {record["memory"]: [{"memory": record["memory"], "time": popped, "item": item}]}
        return run(stimulus(*parts), injections=injections)

    def test_single_errors_count_at_their_pop(self):
        cases = ((0x80000146, {"memory": 6, "page": 3}, 1),
                 (0x80000147, {"memory": 7, "index": 5}, 1),
                 (0x80000285, {"memory": 5, "entry": 7, "push": 1, "queue": 0, "page": 0}, 1),
                 (0x80000288, {"memory": 8, "entry": 7, "push": 1, "queue": 0, "page": 0}, 1),
                 (0x80000289, {"memory": 9, "entry": 7, "push": 1, "queue": 0, "page": 0}, 2))
        for value, record, corrected in cases:
            with self.subTest(memory=record["memory"]):
                self.assertEqual(reads(self.run_with(value, record, popped=120000.0)),
                                 [("ECC_CORRECTED", corrected, corrected), ("ECC_UNCORRECTABLE", 0, 0)])
                self.assertEqual(reads(self.run_with(value, record)),
                                 [("ECC_CORRECTED", 0, 0), ("ECC_UNCORRECTABLE", 0, 0)])

    def test_a_pop_later_than_the_read_leaves_a_range(self):
        model = self.run_with(0x80000146, {"memory": 6, "page": 3}, popped=1e9)
        self.assertEqual(reads(model), [("ECC_CORRECTED", 0, 1), ("ECC_UNCORRECTABLE", 0, 0)])

    def test_double_error_in_a_free_page_loses_that_page(self):
        model = self.run_with(0x8000A076, {"memory": 6, "page": 3}, popped=120000.0,
                              reads_after=("011d", "0123", "0108", "0004"))
        self.assertEqual(reads(model)[:3], [("ECC_UNCORRECTABLE", 1, 1), ("LOST_PAGES", 1, 1),
                                            ("FREE_PAGES", 16383, 16383)])
        status = model.expectation()["reads"][3]
        self.assertEqual(status["lo"] & status["mask"] & 1, 1)

    def test_double_error_in_a_free_descriptor_quarantines_it(self):
        model = self.run_with(0x8000A077, {"memory": 7, "index": 5}, popped=120000.0,
                              reads_after=("011d", "010a", "0109", "0004"))
        self.assertEqual(reads(model)[:3], [("ECC_UNCORRECTABLE", 1, 1), ("QUARANTINED", 1, 1),
                                            ("FREE_DESCRIPTORS", 8191, 8191)])
        status = model.expectation()["reads"][3]
        self.assertEqual(status["lo"] & status["mask"] & 9, 9)

    def test_double_errors_on_the_pool_free_list(self):
        entries = f.POOL_ENTRIES - 128
        for value, memory, uncorrectable, lost in ((0x80014095, 5, 1, 0), (0x80014098, 8, 1, 0),
                                                   (0x80014099, 9, 2, 40)):
            record = {"memory": memory, "entry": 7, "push": 1, "queue": 0, "page": 0, "ahead": 40}
            with self.subTest(memory=memory):
                model = self.run_with(value, record, popped=120000.0, reads_after=("011d", "0128", "010b"))
                self.assertEqual(reads(model), [("ECC_UNCORRECTABLE", uncorrectable, uncorrectable),
                                                ("LOST_POOL_ENTRIES", lost, lost),
                                                ("POOL_FREE", entries - lost, entries - lost)])

    # two flipped words may wait at once; each pop line names its word, so the pool list's pops,
    # which come newest first, still go to the right injection
    def test_pops_are_paired_by_the_word_they_name(self):
        parts = [group(1, [0]), "spi_write_background 0008 80000285", frame(1, 0, 100, 0)[0], "wait 20000",
                 "spi_write_background 0008 80014099", frame(1, 0, 100, 1)[0], "drain 100000",
                 "spi_read_log 011c", "spi_read_log 011d", "spi_read_log 0128"]
        records = [{"memory": 5, "entry": 7, "push": 1, "queue": 0, "page": 0, "time": 110000.0},
                   {"memory": 9, "entry": 9, "push": 1, "queue": 0, "page": 0, "ahead": 3, "time": 120000.0}]
        pops = {5: [{"memory": 5, "time": 130000.0, "item": 7}], 9: [{"memory": 9, "time": 125000.0, "item": 9}]}
        injections = {5: [with_takes(records[0])], 9: [with_takes(records[1])], "pops": pops}
        model = run(stimulus(*parts), injections=injections)
        self.assertEqual(reads(model), [("ECC_CORRECTED", 1, 1), ("ECC_UNCORRECTABLE", 2, 2),
                                        ("LOST_POOL_ENTRIES", 3, 3)])
        pops = {5: [{"memory": 5, "time": 130000.0, "item": 7}], 9: [{"memory": 9, "time": 125000.0, "item": 8}]}
        model = run(stimulus(*parts), injections={5: [with_takes(records[0])], 9: [with_takes(records[1])],
                                                  "pops": pops})
        self.assertEqual(model.expectation()["pops_used"], 1)

    def test_a_free_list_push_into_the_body_is_refused(self):
        with self.assertRaises(ScenarioError):
            self.run_with(0x80000142, {"memory": 2, "index": 5, "push": 1, "page": 3})

    def test_an_unexplained_pop_fails_the_check(self):
        from refmodel.check import Checker, example_log
        expectation = self.run_with(0x80000146, {"memory": 6, "page": 3}, popped=120000.0).expectation()
        log = example_log(expectation).replace("done", "inject 100000 6 3\ninject_pop 120000 6 3\ninject_pop 130000 6 3\ndone")
        errors = Checker(expectation).run(log).errors
        self.assertTrue(any("pops of flipped" in error for error in errors), errors)


class FlushWithLinkResetTest(unittest.TestCase):
    # queue 5 (destination 1, class 1) on link 1, its copies free to leave until the link's reset
    PARTS = [group(1, [1]), frame(1, 1, 1500, 0), frame(1, 1, 2000, 1), "mark busy", "spi_write 0003 00000020",
             "wait 2000", "spi_write 0107 80000005"]

    def test_copies_on_the_wire_left_before_the_reset_or_are_flushed(self):
        parts = self.PARTS + ["spi_poll 0107 00000005 ffffffff 10000", "spi_read_log 0126", "spi_read_log 0108",
                              "spi_write 0003 00000000", "wait 40000", "mark back", frame(1, 1, 100, 2),
                              "drain 100000", "mark after", "spi_read_log 0126"]
        expectation = run(stimulus(*parts)).expectation()
        entries = expectation["queues"]["5"]
        self.assertEqual([(e["frame"], e["required"], e["damage"], e["prefix"]) for e in entries],
                         [(0, False, True, False), (1, False, True, False), (2, True, False, False)])
        found = {}
        for read in expectation["reads"]:
            found.setdefault(read["name"], []).append((read["lo"], read["hi"]))
        self.assertEqual(found["COPIES_FLUSHED"], [(0, 2), (0, 2)])
        self.assertEqual(found["FREE_PAGES"], [(f.PAGE_COUNT, f.PAGE_COUNT)])

    def test_a_flush_without_the_reset_is_still_not_modelled(self):
        parts = [part for part in self.PARTS if part != "spi_write 0003 00000020"]
        with self.assertRaises(ScenarioError):
            run(stimulus(*parts))


class PollTest(unittest.TestCase):
    PARTS = [group(1, [5]), "credit_window 21 0", "wait 30000", frame(1, 1, 100, 0), "spi_write 0107 80000015"]

    def test_the_flush_bound(self):
        run(stimulus(*self.PARTS, "spi_poll 0107 00000015 ffffffff 10000"))
        run(stimulus(*self.PARTS, "spi_poll 0107 00000015 80000000 10000"))
        with self.assertRaises(ScenarioError):
            run(stimulus(*self.PARTS, "spi_poll 0107 00000015 ffffffff 9000"))
        with self.assertRaises(ScenarioError):
            run(stimulus(*self.PARTS, "spi_poll 0107 00000016 ffffffff 10000"))

    def test_one_read_of_time(self):
        model = run(stimulus(*self.PARTS))
        before = model.now
        model.step(parse_stimulus("spi_poll 0107 00000015 ffffffff 10000\nend\n")[0])
        self.assertEqual(model.now - before, 6400)

    def test_counters_are_not_polled(self):
        with self.assertRaises(ScenarioError):
            run(stimulus(*self.PARTS, "spi_poll 0126 00000001 ffffffff 10000"))


if __name__ == "__main__":
    unittest.main()
