import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel import check  # noqa: E402
from refmodel.check import Checker, example_log  # noqa: E402
from refmodel.model import Model, ScenarioError  # noqa: E402
from refmodel.stimulus import parse_stimulus  # noqa: E402
from refmodel.tests.builders import frame, group, payload, stimulus, with_takes  # noqa: E402

# sizes and addresses from the specification and the interfaces document
PAGES = 16384
DESCRIPTORS = 8192
ENTRIES = 16384 - 128
SHORT = 100    # two cells in one page, 13 words
LONG = 1500    # 27 cells in three pages, 188 words
ADDRESSES = {
    "INTERRUPT_STATUS": 0x0004, "ECC_INJECT": 0x0008, "FREE_PAGES": 0x0108,
    "FREE_DESCRIPTORS": 0x0109, "QUARANTINED": 0x010A, "POOL_FREE": 0x010B,
    "COPIES_ENQUEUED": 0x0118, "COPIES_REFUSED": 0x0119, "COPIES_COMPLETED": 0x011A,
    "CELLS_PICKED": 0x011B, "ECC_CORRECTED": 0x011C, "ECC_UNCORRECTABLE": 0x011D,
    "LOST_PAGES": 0x0123, "SRAM_CORRECTED": 0x0200, "SRAM_UNCORRECTABLE": 0x0201,
}
for _queue in (0, 4, 8, 12):
    for _k, _suffix in enumerate(("ENQUEUED", "REFUSED", "PICKED")):
        ADDRESSES["QUEUE%d_%s" % (_queue, _suffix)] = 0x0400 + 4 * _queue + _k

ERRORS = ("ECC_CORRECTED", "ECC_UNCORRECTABLE", "SRAM_CORRECTED", "SRAM_UNCORRECTABLE", "QUARANTINED",
          "LOST_PAGES")
HOLDINGS = ("FREE_PAGES", "FREE_DESCRIPTORS", "POOL_FREE")
TRAFFIC = ("COPIES_ENQUEUED", "COPIES_REFUSED", "COPIES_COMPLETED", "CELLS_PICKED")
EVERYTHING = ERRORS + HOLDINGS + TRAFFIC + ("INTERRUPT_STATUS",)


def inject(memory, first, second=None):
    value = 1 << 31 | memory | first << 5
    if second is not None:
        value |= 1 << 4 | second << 12
    return value


def flipped(data, *bits):
    # packet byte b sits in bits [8k+7:8k] of its word, k = b mod 8
    data = bytearray(data)
    for cell, word, bit in bits:
        data[56 * cell + 8 * word + bit // 8] ^= 1 << bit % 8
    return bytes(data)


# frames to group 1 with every queue held, reads kept under labels
class Case:
    def __init__(self, destinations=(0, 1, 2), hold=True):
        self.parts = [group(1, list(destinations))]
        if hold:
            self.parts += ["credit_window all 0", "wait 30000"]
        self.labels = []
        self.serials = 0

    def frame(self, length=SHORT, number=1):
        self.parts += frame(number, 0, length, self.serials)
        self.serials += 1
        return self

    def arm(self, memory, first, second=None):
        self.parts.append("spi_write_background 0008 %08x" % inject(memory, first, second))
        return self

    def add(self, *lines):
        self.parts += list(lines)
        return self

    def open(self, queues="all"):
        self.parts.append("credit_window %s 1024" % queues)
        return self

    def drain(self):
        self.parts += ["wait 20000", "drain 200000"]
        return self

    def read(self, label, *names):
        for name in names:
            self.parts.append("spi_read_log %04x" % ADDRESSES[name])
            self.labels.append((label, name))
        return self

    def run(self, *records, **options):
        injections = {}
        for record in records:
            injections.setdefault(record["memory"], []).append(with_takes(dict(record, time=0.0)))
        model = Model(injections=injections, **options)
        model.run(parse_stimulus(stimulus(*self.parts)))
        return Result(model, self.labels)


class Result:
    def __init__(self, model, labels):
        self.expectation = model.expectation()
        self.values = {}
        for label, read in zip(labels, self.expectation["reads"]):
            if label[1] in ("INTERRUPT_STATUS", "ECC_INJECT"):
                self.values[label] = (read["mask"], read["lo"])
            else:
                self.values[label] = (read["lo"], read["hi"])

    def __getitem__(self, label):
        return self.values[label]

    # 1 or 0 for a bit the prediction fixes, None for one it leaves open
    def interrupt(self, label, bit):
        mask, value = self.values[(label, "INTERRUPT_STATUS")]
        return value >> bit & 1 if mask >> bit & 1 else None

    def frames(self, queue):
        return [entry["frame"] for entry in self.expectation["queues"].get(str(queue), [])]

    def entry(self, queue, serial):
        return next(entry for entry in self.expectation["queues"][str(queue)] if entry["frame"] == serial)


def exact(value):
    return (value, value)


# a log that a correct engine could write, with the given inject lines first
def logged(expectation, *injects):
    return "".join(line + "\n" for line in injects) + example_log(expectation)


# frame 0 queued ahead, the victim frame 1 after the arm, frame 2 behind it
def three_frames(memory, first, second=None, destinations=(0, 1, 2)):
    case = Case(destinations).frame(SHORT).arm(memory, first, second).frame(LONG).frame(SHORT)
    return case.read("held", *EVERYTHING).open().drain().read("after", *EVERYTHING)


class InjectionCase(unittest.TestCase):
    def assertWithin(self, pair, value, msg=None):
        low, high = pair
        self.assertTrue(low is not None and low <= value and (high is None or value <= high),
                        msg or "%d outside %s" % (value, pair))


# frames 0, 1 and 2 take pages 0, 1 to 3 and 4, one copy each in queues 0, 4 and 8
NORMAL = {"COPIES_ENQUEUED": 9, "COPIES_REFUSED": 0, "COPIES_COMPLETED": 9, "CELLS_PICKED": 3 * (2 + 27 + 2),
          "FREE_PAGES": PAGES, "FREE_DESCRIPTORS": DESCRIPTORS, "POOL_FREE": ENTRIES}


class SramInjectionTest(InjectionCase):
    def test_single_data_error_is_corrected_on_every_copy_read(self):
        result = three_frames(0, 3).run({"memory": 0, "address": 1 << 6 | 7})
        self.assertEqual(result["held", "SRAM_CORRECTED"], exact(0))
        self.assertEqual(result["after", "SRAM_CORRECTED"], exact(3))
        for name in ("SRAM_UNCORRECTABLE", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "QUARANTINED"):
            self.assertEqual(result["after", name], exact(0), name)
        for name, value in NORMAL.items():
            self.assertEqual(result["after", name], exact(value), name)
        for queue in (0, 4, 8):
            entry = result.entry(queue, 1)
            self.assertEqual((entry["payload"], entry["error"], entry["required"]),
                             (payload(LONG, 1).hex(), 0, True))
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3, 4)], [0, 0, 0])

    def test_double_data_error_reaches_the_fabric_with_data_error(self):
        # bits 3 and 12 of word 0 of cell 1: bytes 56 and 57
        result = three_frames(0, 3, 12).run({"memory": 0, "address": 1 << 6 | 7})
        self.assertEqual(result["held", "SRAM_UNCORRECTABLE"], exact(0))
        self.assertEqual(result["after", "SRAM_UNCORRECTABLE"], exact(3))
        self.assertEqual(result["after", "SRAM_CORRECTED"], exact(0))
        for name in ("ECC_UNCORRECTABLE", "QUARANTINED"):
            self.assertEqual(result["after", name], exact(0), name)
        for name, value in NORMAL.items():
            self.assertEqual(result["after", name], exact(value), name)
        expected = flipped(payload(LONG, 1), (1, 0, 3), (1, 0, 12))
        for queue in (0, 4, 8):
            entry = result.entry(queue, 1)
            self.assertEqual((entry["payload"], entry["error"], entry["required"]), (expected.hex(), 1, True))
            self.assertEqual(result.entry(queue, 0)["error"], 0)
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3, 4)], [0, 0, 1])

    def test_check_bits(self):
        # cell 26, the last, is slot 8 of page 3
        address = 3 << 6 | 56
        result = three_frames(0, 66).run({"memory": 0, "address": address})
        self.assertEqual(result["after", "SRAM_CORRECTED"], exact(3))
        self.assertEqual(result.entry(4, 1)["payload"], payload(LONG, 1).hex())
        result = three_frames(0, 64, 71).run({"memory": 0, "address": address})
        self.assertEqual(result["after", "SRAM_UNCORRECTABLE"], exact(3))
        self.assertEqual((result.entry(4, 1)["payload"], result.entry(4, 1)["error"]),
                         (payload(LONG, 1).hex(), 1))

    def test_one_data_and_one_check_bit(self):
        result = three_frames(0, 63, 70).run({"memory": 0, "address": 2 << 6 | 14})
        # page 2 slot 2 is cell 11, word 0
        self.assertEqual(result.entry(8, 1)["payload"], flipped(payload(LONG, 1), (11, 0, 63)).hex())
        self.assertEqual(result["after", "SRAM_UNCORRECTABLE"], exact(3))

    def test_single_error_beyond_the_packet_in_a_read_word_is_counted(self):
        # the last cell holds 44 bytes in six words; word 5 holds bytes 40 to 43 and four unused ones
        result = three_frames(0, 50).run({"memory": 0, "address": 3 << 6 | 61})
        self.assertEqual(result["after", "SRAM_CORRECTED"], exact(3))

    def test_counts_while_copies_may_be_leaving_are_ranges(self):
        case = Case().frame(SHORT).arm(0, 3, 12).frame(LONG).frame(SHORT).open().add("wait 1000")
        case.read("leaving", "SRAM_UNCORRECTABLE", "INTERRUPT_STATUS").drain()
        case.read("after", "SRAM_UNCORRECTABLE", "INTERRUPT_STATUS")
        result = case.run({"memory": 0, "address": 1 << 6 | 7})
        low, high = result["leaving", "SRAM_UNCORRECTABLE"]
        self.assertEqual((low, high), (0, 3))
        self.assertIsNone(result.interrupt("leaving", 4))
        self.assertEqual(result["after", "SRAM_UNCORRECTABLE"], exact(3))
        self.assertEqual(result.interrupt("after", 4), 1)

    def test_word_of_no_frame_after_the_arm_is_refused(self):
        with self.assertRaises(ScenarioError):
            three_frames(0, 3).run({"memory": 0, "address": 0 << 6 | 7})
        with self.assertRaises(ScenarioError):
            three_frames(0, 3).run({"memory": 0, "address": 1 << 6 | 63})


class BodyInjectionTest(InjectionCase):
    def record(self, page=1, push=0):
        return {"memory": 2, "index": 1, "push": push, "page": page}

    def test_single_error_counts_every_load_and_the_free(self):
        result = three_frames(2, 30).run(self.record())
        self.assertEqual(result["after", "ECC_CORRECTED"], exact(3 + 1))
        for name in ("ECC_UNCORRECTABLE", "QUARANTINED", "LOST_PAGES"):
            self.assertEqual(result["after", name], exact(0), name)
        for name, value in NORMAL.items():
            self.assertEqual(result["after", name], exact(value), name)
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [0, 1, 2])
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3)], [0, 0])

    def test_double_error_behind_a_queued_copy(self):
        result = three_frames(2, 30, 50).run(self.record())
        self.assertWithin(result["held", "ECC_UNCORRECTABLE"], 0)
        after = {name: result["after", name] for name in ERRORS + HOLDINGS + TRAFFIC}
        self.assertEqual(after, {
            "ECC_CORRECTED": exact(0), "ECC_UNCORRECTABLE": exact(3), "SRAM_CORRECTED": exact(0),
            "SRAM_UNCORRECTABLE": exact(0), "QUARANTINED": exact(1), "LOST_PAGES": exact(0),
            "FREE_PAGES": exact(PAGES - 3), "FREE_DESCRIPTORS": exact(DESCRIPTORS - 1),
            "POOL_FREE": exact(ENTRIES), "COPIES_ENQUEUED": exact(9), "COPIES_REFUSED": exact(0),
            "COPIES_COMPLETED": exact(6), "CELLS_PICKED": exact(12)})
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [0, 2])
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3, 4)], [1, 1, 0])

    def test_double_error_with_the_victim_in_empty_queues(self):
        case = Case().arm(2, 0, 50).frame(LONG).frame(SHORT)
        case.open().drain().read("after", *EVERYTHING)
        result = case.run(self.record(page=0))
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"], exact(3))
        self.assertEqual(result["after", "QUARANTINED"], exact(1))
        self.assertEqual(result["after", "FREE_PAGES"], exact(PAGES - 3))
        self.assertEqual(result["after", "FREE_DESCRIPTORS"], exact(DESCRIPTORS - 1))
        self.assertEqual(result["after", "POOL_FREE"], exact(ENTRIES))
        self.assertEqual(result["after", "COPIES_COMPLETED"], exact(3))
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [1])

    # Memories and error protection: a skipped copy leaves its queue at its load, and a copy
    # behind a held one cannot load, so its pool entry stays taken until the credit returns
    def test_skipped_copies_keep_their_entries_until_their_load(self):
        result = three_frames(2, 30, 50).run(self.record())
        low, high = result["held", "POOL_FREE"]
        self.assertLessEqual(low, ENTRIES - 9)
        self.assertGreaterEqual(high, ENTRIES - 9)

    # Expedited first cells: a copy enqueued into an empty queue is loaded at once (a pool read
    # and a body read), with or without credit, so a read well after it counts that load and not
    # yet the free
    def test_a_load_into_an_empty_queue_is_counted_before_the_credit_returns(self):
        case = Case(destinations=(0,)).arm(2, 30).frame(SHORT).add("wait 10000")
        result = case.read("held", "ECC_CORRECTED").run(self.record(page=0))
        self.assertEqual(result["held", "ECC_CORRECTED"], exact(1))

    # The descriptor body no longer holds a free list, so a logged free-list push into it, or a
    # body write of another frame, is refused
    def test_free_list_push_and_other_frames_are_refused(self):
        for record in (self.record(push=1), self.record(page=2)):
            with self.assertRaises(ScenarioError, msg=record):
                three_frames(2, 30).run(record)


class CountInjectionTest(InjectionCase):
    def record(self, count=3, page=1):
        return {"memory": 3, "index": 1, "count": count, "page": page}

    def test_single_error_counts_at_the_first_decrement(self):
        result = three_frames(3, 2).run(self.record())
        self.assertWithin(result["held", "ECC_CORRECTED"], 0)
        self.assertEqual(result["after", "ECC_CORRECTED"], exact(1))
        for name, value in NORMAL.items():
            self.assertEqual(result["after", name], exact(value), name)
        self.assertEqual(result["after", "QUARANTINED"], exact(0))

    def test_double_error_quarantines_and_delivers(self):
        result = three_frames(3, 2, 9).run(self.record())
        self.assertWithin(result["held", "ECC_UNCORRECTABLE"], 0)
        after = {name: result["after", name] for name in ERRORS + HOLDINGS + TRAFFIC}
        self.assertEqual(after, {
            "ECC_CORRECTED": exact(0), "ECC_UNCORRECTABLE": exact(1), "SRAM_CORRECTED": exact(0),
            "SRAM_UNCORRECTABLE": exact(0), "QUARANTINED": exact(1), "LOST_PAGES": exact(0),
            "FREE_PAGES": exact(PAGES - 3), "FREE_DESCRIPTORS": exact(DESCRIPTORS - 1),
            "POOL_FREE": exact(ENTRIES), "COPIES_ENQUEUED": exact(9), "COPIES_REFUSED": exact(0),
            "COPIES_COMPLETED": exact(9), "CELLS_PICKED": exact(93)})
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [0, 1, 2])
            self.assertTrue(result.entry(queue, 1)["required"])
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3)], [1, 1])

    def test_write_other_than_the_init_is_refused(self):
        for count in (2, 1, 0):
            with self.assertRaises(ScenarioError, msg=count):
                three_frames(3, 2).run(self.record(count=count))

    def test_init_of_a_packet_with_a_refused_copy_is_refused(self):
        # with a limit of one copy, frame 1's copy for queue 0 is refused behind frame 0's
        case = Case(destinations=(0,)).add("spi_write 0105 00000000", "spi_write 0106 00000001")
        case.add(group(2, [0, 3])).frame(SHORT).arm(3, 2).frame(SHORT, number=2)
        case.open().drain()
        with self.assertRaises(ScenarioError):
            case.run(self.record(count=2, page=1))

    def test_queues_must_be_held(self):
        case = Case(hold=False).arm(3, 2).frame(SHORT).drain()
        with self.assertRaises(ScenarioError):
            case.run(self.record(page=0))


class LinkInjectionTest(InjectionCase):
    def record(self, page=1, next_page=2):
        return {"memory": 4, "page": page, "next": next_page}

    # each copy reads the link as it enters that page, and the free walk reads it once more
    def test_single_error_counts_once_per_copy_and_once_at_the_free(self):
        for page in (1, 2):
            result = three_frames(4, 7).run(self.record(page, page + 1))
            self.assertEqual(result["after", "ECC_CORRECTED"], exact(3 + 1), page)
            for name, value in NORMAL.items():
                self.assertEqual(result["after", name], exact(value), name)
            self.assertEqual(result["after", "LOST_PAGES"], exact(0))
            for queue in (0, 4, 8):
                self.assertTrue(result.entry(queue, 1)["required"])

    def test_double_error_in_the_first_link_behind_a_queued_copy(self):
        result = three_frames(4, 7, 15).run(self.record())
        after = {name: result["after", name] for name in ERRORS + HOLDINGS + TRAFFIC}
        # every copy of frame 1 sends its first page (nine cells) and ends, the queues go on with
        # frame 2, and the free walk writes off the two pages behind the bad link
        self.assertEqual(after, {
            "ECC_CORRECTED": exact(0), "ECC_UNCORRECTABLE": exact(3 + 1), "SRAM_CORRECTED": exact(0),
            "SRAM_UNCORRECTABLE": exact(0), "QUARANTINED": exact(0), "LOST_PAGES": exact(2),
            "FREE_PAGES": exact(PAGES - 2), "FREE_DESCRIPTORS": exact(DESCRIPTORS),
            "POOL_FREE": exact(ENTRIES), "COPIES_ENQUEUED": exact(9), "COPIES_REFUSED": exact(0),
            "COPIES_COMPLETED": exact(6), "CELLS_PICKED": exact(3 * 2 + 3 * 9 + 3 * 2)})
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [0, 1, 2])
            self.assertTrue(result.entry(queue, 0)["required"])
            self.assertTrue(result.entry(queue, 1)["damage"])
            self.assertEqual(result.entry(queue, 1)["cut"], 9)
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3)], [1, 0])

    def test_double_error_in_a_later_link(self):
        result = three_frames(4, 7, 15).run(self.record(2, 3))
        self.assertEqual(result["after", "LOST_PAGES"], exact(1))
        self.assertEqual(result["after", "CELLS_PICKED"], exact(3 * 2 + 3 * 18 + 3 * 2))
        for queue in (0, 4, 8):
            self.assertEqual(result.entry(queue, 1)["cut"], 18)

    def test_queues_take_later_frames(self):
        case = Case().arm(4, 7, 15).frame(LONG).open().drain().read("after", *EVERYTHING)
        case.add("wait 100000").frame(SHORT).drain().read("later", *EVERYTHING)
        result = case.run(self.record(page=0, next_page=1))
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"], exact(4))
        self.assertEqual(result["after", "CELLS_PICKED"], exact(27))
        self.assertEqual(result["later", "COPIES_REFUSED"], exact(0))
        self.assertEqual(result["later", "COPIES_ENQUEUED"], exact(6))
        self.assertEqual(result["later", "FREE_PAGES"], exact(PAGES - 2))
        self.assertEqual(result["later", "POOL_FREE"], exact(ENTRIES))
        for queue in (0, 4, 8):
            self.assertEqual(result.frames(queue), [0, 1])

    def test_a_write_that_is_no_link_of_the_frame_is_refused(self):
        for record in (self.record(1, 3), self.record(3, 4)):
            with self.assertRaises(ScenarioError, msg=record):
                three_frames(4, 7, 15).run(dict(record, next_take=record["page"] + 2)
                                           if record["next"] == 3 and record["page"] == 1 else record)


class PoolInjectionTest(InjectionCase):
    def record(self, queue=4, page=1, push=0):
        return {"memory": 5, "entry": 200, "push": push, "queue": queue, "page": page}

    # the pool word and its mirror both bad (memory 9), the only pool error that freezes a queue
    def frozen(self, queue=4, page=1, push=0):
        return dict(self.record(queue, page, push), memory=9)

    def test_single_error_counts_at_the_load(self):
        result = three_frames(5, 11).run(self.record())
        self.assertEqual(result["after", "ECC_CORRECTED"], exact(1))
        for name, value in NORMAL.items():
            self.assertEqual(result["after", name], exact(value), name)

    def test_double_error_behind_a_queued_copy(self):
        result = three_frames(9, 11, 20).run(self.frozen())
        after = {name: result["after", name] for name in ERRORS + HOLDINGS + TRAFFIC}
        # queue 4 sends frame 0 and freezes in front of frame 1, with frame 2 stuck behind it
        self.assertEqual(after, {
            "ECC_CORRECTED": exact(0), "ECC_UNCORRECTABLE": exact(2), "SRAM_CORRECTED": exact(0),
            "SRAM_UNCORRECTABLE": exact(0), "QUARANTINED": exact(0), "LOST_PAGES": exact(0),
            "FREE_PAGES": exact(PAGES - 4), "FREE_DESCRIPTORS": exact(DESCRIPTORS - 2),
            "POOL_FREE": exact(ENTRIES - 2), "COPIES_ENQUEUED": exact(9), "COPIES_REFUSED": exact(0),
            "COPIES_COMPLETED": exact(7), "CELLS_PICKED": exact(3 * 2 + 2 * 27 + 2 * 2)})
        self.assertEqual(result.frames(4), [0])
        self.assertEqual(result.frames(0), [0, 1, 2])
        self.assertEqual(result.frames(8), [0, 1, 2])
        self.assertEqual([result.interrupt("after", bit) for bit in (0, 3)], [1, 0])

    def test_double_error_in_an_empty_queue_refuses_the_next_frames(self):
        case = Case().arm(9, 11, 20).frame(SHORT).frame(LONG).frame(SHORT)
        case.open().drain().read("after", *EVERYTHING).read("after", "QUEUE4_REFUSED", "QUEUE4_ENQUEUED")
        result = case.run(self.frozen(page=0))
        self.assertEqual(result["after", "COPIES_REFUSED"], exact(2))
        self.assertEqual(result["after", "QUEUE4_REFUSED"], exact(2))
        self.assertEqual(result["after", "QUEUE4_ENQUEUED"], exact(1))
        self.assertEqual(result["after", "COPIES_ENQUEUED"], exact(7))
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"], exact(2))
        self.assertEqual(result["after", "FREE_PAGES"], exact(PAGES - 1))
        self.assertEqual(result["after", "FREE_DESCRIPTORS"], exact(DESCRIPTORS - 1))
        self.assertEqual(result["after", "POOL_FREE"], exact(ENTRIES - 1))
        self.assertEqual(result.frames(4), [])
        self.assertEqual(result.frames(0), [0, 1, 2])

    def test_frozen_queue_refuses_long_after_the_freeze(self):
        case = Case().arm(9, 11, 20).frame(SHORT).open().drain()
        case.add("credit_window all 0", "wait 200000").frame(LONG).frame(SHORT)
        case.open().drain().read("after", *EVERYTHING).read("after", "QUEUE4_REFUSED", "QUEUE4_PICKED")
        result = case.run(self.frozen(page=0))
        self.assertEqual(result["after", "COPIES_REFUSED"], exact(2))
        self.assertEqual(result["after", "QUEUE4_REFUSED"], exact(2))
        self.assertEqual(result["after", "QUEUE4_PICKED"], exact(0))
        self.assertEqual(result["after", "CELLS_PICKED"], exact(2 * (2 + 27 + 2)))
        self.assertEqual(result["after", "FREE_PAGES"], exact(PAGES - 1))
        self.assertEqual(result.frames(8), [0, 1, 2])

    def test_queue_frozen_behind_a_copy_refuses_once_the_log_shows_it_left(self):
        case = Case().frame(SHORT).arm(9, 11, 20).frame(LONG).frame(SHORT).open().add("mark open")
        case.drain().add("wait 100000").frame(SHORT).drain().read("later", "COPIES_REFUSED", "QUEUE4_REFUSED")
        left = case.run(self.frozen()).expectation["mark_times"][0] + 20000
        departures = {(queue, payload(SHORT, 0)[:64]): left for queue in (0, 4, 8)}
        result = case.run(self.frozen(), departures=departures)
        self.assertEqual(result["later", "COPIES_REFUSED"], exact(1))
        self.assertEqual(result["later", "QUEUE4_REFUSED"], exact(1))

    def test_counts_while_copies_may_be_leaving_are_ranges(self):
        case = Case().frame(SHORT).arm(9, 11, 20).frame(LONG).open().add("wait 1000")
        case.read("leaving", *EVERYTHING).drain().read("after", *EVERYTHING)
        result = case.run(self.frozen())
        for name, low, high in (("ECC_UNCORRECTABLE", 0, 2), ("COPIES_COMPLETED", 0, 5),
                                ("CELLS_PICKED", 0, 3 * 2 + 2 * 27), ("FREE_PAGES", PAGES - 4, PAGES - 3)):
            self.assertWithin(result["leaving", name], low, name)
            self.assertWithin(result["leaving", name], high, name)
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"], exact(2))
        self.assertEqual(result["after", "COPIES_COMPLETED"], exact(5))
        self.assertEqual(result["after", "FREE_PAGES"], exact(PAGES - 3))
        self.assertEqual(result.interrupt("after", 0), 1)

    # Memories and error protection: the queue froze at its copy's load, which the drain made
    # certain once frame 0 had left ahead of it, so a frame long after the drain is refused
    def test_queue_frozen_behind_a_copy_refuses_after_the_drain(self):
        case = three_frames(9, 11, 20).add("wait 100000").frame(SHORT).drain()
        result = case.read("later", "COPIES_REFUSED", "QUEUE4_REFUSED").run(self.frozen())
        self.assertEqual(result["later", "COPIES_REFUSED"], exact(1))
        self.assertEqual(result["later", "QUEUE4_REFUSED"], exact(1))

    # Memories and error protection: a pool entry is counted at its copy's load, and a copy
    # behind a held one cannot load, whatever the other queues do
    def test_error_behind_a_copy_that_is_still_held_is_not_counted(self):
        case = Case().frame(SHORT).arm(5, 11, 30).frame(LONG)
        case.open(0).open(8).drain().read("after", "ECC_UNCORRECTABLE", "INTERRUPT_STATUS")
        result = case.run(self.record())
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"][0], 0)
        self.assertNotEqual(result.interrupt("after", 0), 1)

    # Memories and error protection: a frozen queue stays frozen until a core reset clears the
    # queue manager, so after one it takes copies again
    def test_core_reset_clears_the_frozen_queue(self):
        case = Case().arm(9, 11, 20).frame(SHORT).open().drain()
        case.add("spi_write 0003 00000001", "wait 2000", "spi_write 0003 00000000", "wait 60000")
        case.frame(SHORT).drain().read("after", "COPIES_REFUSED", "FREE_PAGES")
        result = case.run(self.frozen(page=0))
        self.assertEqual(result["after", "COPIES_REFUSED"], exact(0))
        self.assertEqual(result.frames(4), [1])

    # a push onto the pool's free list has no victim frame; it counts only at its pop, which this
    # log does not show, while a write into a queue that the frame never reached is refused
    def test_free_list_push_counts_nothing_unpopped_and_other_queues_are_refused(self):
        result = three_frames(5, 11, 30).run(self.record(push=1))
        self.assertEqual(result["after", "ECC_UNCORRECTABLE"], exact(0))
        self.assertEqual(result.frames(4), [0, 1, 2])
        with self.assertRaises(ScenarioError):
            three_frames(5, 11, 30).run(self.record(queue=12))


class HeldVictimTest(InjectionCase):
    # Memories and error protection: a body, a link and a pool entry are read at a copy's load or
    # walk and a count at the next decrement, none of which a copy behind a held one can reach,
    # so while frame 0 is held ahead of the victim nothing is counted and no interrupt is raised
    def test_nothing_is_counted_while_the_victim_waits_behind_a_held_copy(self):
        for memory, second, record in (
                (2, 50, {"memory": 2, "index": 1, "push": 0, "page": 1}),
                (3, 9, {"memory": 3, "index": 1, "count": 3, "page": 1}),
                (4, 15, {"memory": 4, "page": 1, "next": 2, "splice": 0}),
                (5, 30, {"memory": 5, "entry": 200, "push": 0, "queue": 4, "page": 1})):
            for double in (False, True):
                result = three_frames(memory, 7, second if double else None).run(record)
                for name in ERRORS:
                    self.assertEqual(result["held", name], exact(0), (memory, double, name))
                self.assertEqual([result.interrupt("held", bit) for bit in (0, 3)], [0, 0])


# Where requests meet, ECC_INJECT for the SRAM: an injection pending when the SRAM domain resets is
# acknowledged unused and its arm bit clears, so no write after the reset takes it
class SramResetTest(InjectionCase):
    def case(self, reset="00000002"):
        case = Case(destinations=(0, 1), hold=False).arm(0, 51)
        case.add("spi_write 0003 %s" % reset, "wait 4000", "spi_write 0003 00000000", "wait 50000")
        case.read("reset", "ECC_INJECT", "SRAM_CORRECTED").frame(SHORT).drain()
        return case.read("after", "ECC_INJECT", "SRAM_CORRECTED")

    def test_pending_injection_is_dropped_and_disarmed(self):
        case = self.case()
        # with a log that shows no write taking it, and without a log as when generating
        unlogged = Result(Model().run(parse_stimulus(stimulus(*case.parts))), case.labels)
        for result in (unlogged, case.run()):
            self.assertEqual(result["reset", "ECC_INJECT"], (0xFFFFFFFF, inject(0, 51) & 0x7FFFFFFF))
            self.assertEqual(result["after", "ECC_INJECT"], (0xFFFFFFFF, inject(0, 51) & 0x7FFFFFFF))
            self.assertEqual(result.entry(0, 0)["payload"], payload(SHORT, 0).hex())
        read = result.expectation["reads"][3]
        self.assertEqual((read["delta_from"], read["delta_lo"], read["delta_hi"]), (1, 0, 0))
        self.assertEqual(Checker(result.expectation).run(logged(result.expectation)).errors, [])

    def test_write_that_takes_it_after_the_reset_fails_the_check(self):
        result = self.case().run({"memory": 0, "address": 0 << 6 | 3})
        self.assertEqual(result.entry(4, 0)["payload"], payload(SHORT, 0).hex())
        errors = Checker(result.expectation).run(logged(result.expectation, "inject 500 0 00003 0")).errors
        self.assertEqual(len(errors), 1)
        self.assertIn("ECC_INJECT", errors[0])

    def test_core_reset_alone_is_not_modelled(self):
        with self.assertRaises(ScenarioError):
            self.case(reset="00000001").run({"memory": 0, "address": 0 << 6 | 3})


class ArmAndLogTest(InjectionCase):
    def test_arm_without_a_logged_write_is_refused(self):
        with self.assertRaises(ScenarioError):
            three_frames(2, 30).run()
        with self.assertRaises(ScenarioError):
            three_frames(2, 30).run({"memory": 5, "entry": 200, "push": 0, "queue": 4, "page": 1})

    def test_logged_write_that_nothing_armed_fails_the_check(self):
        result = three_frames(0, 3).run({"memory": 0, "address": 1 << 6 | 7})
        rows = logged(result.expectation, "inject 500 0 00047 1")
        self.assertEqual(Checker(result.expectation).run(rows).errors, [])
        for extra in ("inject 500 2 1 0 4 4", "inject 500 0 00048 1"):
            errors = Checker(result.expectation).run(extra + "\n" + rows).errors
            self.assertEqual(len(errors), 1, extra)
            self.assertIn("ECC_INJECT", errors[0])

    def test_main_fails_an_unarmed_write_and_an_unlogged_arm(self):
        plain = stimulus(group(1, [0]), frame(1, 0, SHORT, 0), "drain 100000", "spi_read_log 011c")
        plain_log = logged(Model().run(parse_stimulus(plain)).expectation())
        case = Case(destinations=(0,)).arm(2, 30).frame(SHORT).open().drain().read("after", "ECC_CORRECTED")
        armed_log = logged(case.run({"memory": 2, "index": 0, "push": 0, "page": 0}).expectation)
        armed = stimulus(*case.parts)
        with tempfile.TemporaryDirectory() as folder:
            paths = [os.path.join(folder, name) for name in ("case.stim", "case.log")]
            for text, log, status, words in (
                    (plain, plain_log, 0, "PASS"),
                    (plain, "inject 500 3 0 1 0 0\n" + plain_log, 1, "ECC_INJECT"),
                    (armed, "inject 500 2 0 0 0 0\n" + armed_log, 0, "PASS"),
                    (armed, armed_log, 1, "no prediction")):
                for path, content in zip(paths, (text, log)):
                    with open(path, "w") as handle:
                        handle.write(content)
                with redirect_stdout(io.StringIO()) as output:
                    self.assertEqual(check.main(paths), status, output.getvalue())
                self.assertIn(words, output.getvalue())

    # ECC_INJECT: the arm bit clears once the flip has been applied, and a read while the memory
    # field holds 1 to 5 returns the core copy, so a read after the logged write shows the
    # setting without bit 31
    def test_ecc_inject_reads_back_disarmed(self):
        case = three_frames(2, 30).read("after", "ECC_INJECT")
        result = case.run({"memory": 2, "index": 1, "push": 0, "page": 1})
        mask, value = result["after", "ECC_INJECT"]
        self.assertEqual(mask & 0x8007FFFF, 0x8007FFFF)
        self.assertEqual(value & 0x8007FFFF, inject(2, 30) & 0x7FFFFFFF)

    # Memories and error protection: the cut copy sends the cells before the bad link and no
    # more, so a log that shows it whole must fail even without a counter read
    def test_cut_copy_that_arrives_whole_fails_the_check(self):
        case = Case().frame(SHORT).arm(4, 7, 15).frame(LONG).open().drain()
        result = case.run({"memory": 4, "page": 1, "next": 2})
        cut = logged(result.expectation, "inject 500 4 1 2 1 2")
        self.assertEqual(Checker(result.expectation).run(cut).errors, [])
        whole = "\n".join("packet %s 1500 0 %s" % (" ".join(row.split()[1:4]), payload(LONG, 1).hex())
                          if row.startswith("partial") else row for row in cut.splitlines()) + "\n"
        self.assertIn(payload(LONG, 1).hex(), whole)
        self.assertNotEqual(Checker(result.expectation).run(whole).errors, [])

    # Resets and loss of a clock: a core reset restarts the free lists, which makes the
    # quarantined descriptor free again, and no descriptor can be free and quarantined at once
    def test_core_reset_leaves_no_descriptor_both_free_and_quarantined(self):
        case = three_frames(2, 30, 50)
        case.add("spi_write 0003 00000001", "wait 2000", "spi_write 0003 00000000", "wait 60000")
        case.read("reset", "FREE_DESCRIPTORS", "QUARANTINED")
        result = case.run({"memory": 2, "index": 1, "push": 0, "page": 1})
        self.assertEqual(result["reset", "FREE_DESCRIPTORS"], exact(DESCRIPTORS))
        self.assertLessEqual(result["reset", "QUARANTINED"][0], 0)


if __name__ == "__main__":
    unittest.main()
