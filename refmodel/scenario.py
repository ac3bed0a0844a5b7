#!/usr/bin/env python3
# Turns tests/cases/<name>.json into tests/cases/<name>.stim

import argparse
import json
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from refmodel import formats as f  # noqa: E402
from refmodel.model import (CELL_NS, CONTROL_BITS, ID_VALUE, QUEUE_COUNTERS, REGISTERS,  # noqa: E402
                            VERSION_VALUE, Model, ScenarioError)
from refmodel.stimulus import Command, format_command, parse_stimulus  # noqa: E402

R = REGISTERS
COUNTER_SET = ["FRAMES_GOOD", "DROP_CRC", "DROP_LENGTH", "DROP_TRUNCATED", "DROP_FANOUT_ZERO",
               "DROP_BACKLOG", "COPIES_ENQUEUED", "COPIES_REFUSED", "COPIES_COMPLETED", "CELLS_PICKED",
               "SRAM_WORDS_WRITTEN", "SRAM_WORDS_READ"]
STATE_SET = ["FREE_PAGES", "FREE_DESCRIPTORS", "POOL_FREE", "QUARANTINED"]
DEFAULT_WINDOW = 1024
EXACT_TIMES = ("frame ", "sram_flip ", "credit_window ", "spi_write_background 0008 ",
               "spi_write_background 0100 ", "spi_write_background 0101 ", "spi_write_background 0102 ", "#")
START_NS = 100000


class Builder:
    def __init__(self, name, spec, open_admission=False):
        self.name = name
        self.spec = spec
        self.model = Model(open_admission=open_admission)
        self.lines = []
        self.rng = random.Random(spec.get("seed", 1))
        self.labels = {}
        self.op = None
        self.stream_end = None

    def emit(self, name, *args):
        command = Command(name, args, len(self.lines) + 1)
        try:
            self.model.step(command)
        except ScenarioError as error:
            raise ScenarioError("%s, step %s: %s" % (self.name, self.op, error)) from None
        self.lines.append(format_command(name, args))

    def comment(self, text):
        self.lines.append("# " + text)

    # steps

    def build(self):
        self.start()
        for index, step in enumerate(self.spec["steps"]):
            self.op = "%d (%s)" % (index + 1, step["op"])
            if "comment" in step:
                self.comment(step["comment"])
            handler = getattr(self, "op_" + step["op"], None)
            if handler is None:
                raise ScenarioError("%s: unknown op %r" % (self.name, step["op"]))
            arguments = {key: value for key, value in step.items() if key not in ("op", "comment")}
            if "class" in arguments:
                arguments["klass"] = arguments.pop("class")
            handler(**arguments)
        if not self.lines or self.lines[-1] != "end":
            raise ScenarioError("%s: the steps must end with finish" % self.name)
        return self

    def start(self):
        self.emit("at", self.spec.get("start_ns", START_NS))
        self.emit("spi_read", R["ID"], ID_VALUE, 0xFFFFFFFF)
        self.emit("spi_read", R["VERSION"], VERSION_VALUE, 0xFFFFFFFF)
        self.emit("spi_read", R["STATUS"], 0x1FF, 0x1FF)
        self.emit("spi_write", R["INTERRUPT_STATUS"], 0x1F)
        self.emit("credit_window", "all", self.spec.get("window", DEFAULT_WINDOW))

    def op_groups(self, groups):
        for group, destinations in groups.items():
            self.op_group(int(group), destinations)

    def op_group(self, group, destinations):
        bitmap = 0
        for destination in destinations:
            bitmap |= 1 << destination
        self.emit("spi_write", R["GROUP_INDEX"], group)
        self.emit("spi_write", R["GROUP_BITMAP"], bitmap)
        self.emit("spi_write", R["GROUP_COMMAND"], 1)

    def op_group_readback(self, group):
        self.emit("spi_write", R["GROUP_INDEX"], group)
        self.emit("spi_write", R["GROUP_COMMAND"], 2)
        self.emit("spi_read", R["GROUP_BITMAP"], self.model.group_bitmap, 0xFFFFFFFF)

    def _payload(self, kind, length):
        serial = len(self.model.packets)
        if kind == "idle":
            return bytes([0xCC]) * length
        if kind == "zero":
            return bytes(length)
        tag = serial.to_bytes(2, "big")
        return (tag + bytes(self.rng.getrandbits(8) for _ in range(max(0, length - 2))))[:length]

    def _length(self, index, length, length_range, lengths):
        if lengths is not None:
            return lengths[index % len(lengths)]
        if length_range is not None:
            return self.rng.randint(*length_range)
        return length

    def op_frames(self, group=None, klass=0, count=1, length=None, length_range=None, lengths=None,
                  gap=2, bad_crc=0, payload=None, label=None, latency=None, cut_words=None,
                  classes=None, groups=None):
        for index in range(count):
            this_group = groups[index % len(groups)] if groups else group
            this_class = classes[index % len(classes)] if classes else klass
            size = self._length(index, length, length_range, lengths)
            bad_length = not f.MIN_LENGTH <= size <= f.MAX_LENGTH
            data = self._payload(payload or ("idle" if bad_length else "random"), size)
            if label is not None:
                self.labels[label if count == 1 else "%s%d" % (label, index)] = len(self.model.packets)
            if latency is not None:
                self.emit("expect_latency", latency, self._queue_of(this_group, this_class))
            if cut_words is not None:
                self.emit("frame_cut", this_group, this_class, size, cut_words, gap, data)
            else:
                self.emit("frame", this_group, this_class, size, bad_crc, gap, data)

    # one frame sent count times with the same payload, as one stimulus line
    def op_repeat_frames(self, group, count, length, klass=0, gap=2):
        self.emit("frame_repeat", count, group, klass, length, 0, gap, self._payload("random", length))

    def op_frame(self, **arguments):
        arguments.setdefault("count", 1)
        self.op_frames(**arguments)

    # Back-to-back frames for a stretch of time. Groups and lengths come from decks that hold
    # each entry as often as its count and are shuffled afresh every round, so the mix is
    # exact over every round. Probes are fanout-one frames with a latency bound, each a probe
    # period after the previous one, taken in turn from their own groups, classes and lengths.
    def op_stream(self, duration_us, groups, lengths, classes=(0, 1, 2, 3), gap=2, probe=None,
                  follow=False):
        group_deck = self._deck(groups)
        length_deck = self._deck(lengths)

        # The model's SPI times are lower bounds, so the stream starts at an absolute time with
        # room for the testbench to catch up; the checker holds the mark to the model's time.
        # A stream that follows another with only frames, flips, window changes and background
        # writes of ECC_INJECT and the group registers between them goes on at once, because frame
        # times are exact.
        if follow:
            if self.stream_end is None or any(not line.startswith(EXACT_TIMES)
                                              for line in self.lines[self.stream_end:]):
                raise ScenarioError("%s: a following stream must come after a stream, with only frames, "
                                    "flips, window changes and background writes of ECC_INJECT and the "
                                    "group registers between" % self.name)
        else:
            self.emit("at", -(-int(self.model.now * 1.1 + 20000) // 1000) * 1000)
        self.emit("mark", "stream")
        end = self.model.now + 1000 * duration_us
        next_probe = None if probe is None else self.model.now + 1000 * probe["every_us"]
        probes = 0
        index = 0
        while self.model.now < end:
            if next_probe is not None and self.model.now >= next_probe:
                size = probe["lengths"][probes % len(probe["lengths"])]
                probe_group = probe["groups"][probes % len(probe["groups"])]
                probe_class = probe["classes"][probes % len(probe["classes"])]
                self.emit("probe", probe.get("bound", 2000), self._queue_of(probe_group, probe_class))
                self.emit("frame", probe_group, probe_class, size, 0, gap, self._stream_payload(size))
                probes += 1
                next_probe = self.model.now + 1000 * probe["every_us"]
                continue
            size = next(length_deck)
            self.emit("frame", next(group_deck), classes[index % len(classes)], size, 0, gap,
                      self._stream_payload(size))
            index += 1
        self.emit("mark", "stream_end")
        self.stream_end = len(self.lines)

    # Pairs of fanout-one frames for one queue: the first, then after a random gap of IDLE words the
    # second as a probe, with `quiet` IDLE words before every pair. Filler frames of the same class keep
    # the queue's link busy, `count` of them before the first pair and one more after every `every`
    # pairs. The pairs start at an absolute time, as a stream does, so that the model's frame times
    # are the testbench's.
    def op_probe_pairs(self, count, group, klass, first_lengths, second_lengths, gaps, quiet, filler,
                       bound=2000):
        self.emit("at", -(-int(self.model.now * 1.1 + 20000) // 1000) * 1000)
        self.emit("mark", "pairs")
        for _ in range(filler["count"]):
            self.emit("frame", filler["group"], klass, filler["length"], 0, 2,
                      self._payload("random", filler["length"]))
        for pair in range(count):
            if pair and pair % filler["every"] == 0:
                self.emit("frame", filler["group"], klass, filler["length"], 0, quiet,
                          self._payload("random", filler["length"]))
            size = self.rng.randint(*first_lengths)
            self.emit("frame", group, klass, size, 0, quiet, self._payload("random", size))
            size = self.rng.randint(*second_lengths)
            gap = self.rng.randint(*gaps)
            self.emit("probe", bound, self._queue_of(group, klass))
            self.emit("frame", group, klass, size, 0, gap, self._payload("random", size))
        self.emit("mark", "pairs_end")

    # A run of back-to-back fanout-one frames, two IDLE words apart, each into its own queue of one link,
    # drawn from every destination of `groups` and every class but the queues in `skip`, and each timed
    # against `bound`. A `behind` item puts a frame of a fanout-two group before frame `position` of the
    # run and, `after` frames of the run later, a probe into the same queue, which the checker bounds only
    # where the log shows that queue empty at its last payload byte. A frame of the run into a queue that
    # still holds copies of earlier runs, with no drain since, is such a probe too. Such a run starts at an
    # absolute time, as probe pairs do, so that the model's frame times are the testbench's. `order` fixes
    # the first queues of the run and `sizes` the lengths of its first frames, probes counted, so that a
    # run seen elsewhere can be replayed.
    def op_fanout_one_run(self, groups, count, lengths, bound=2000, behind=(), skip=(), order=(), sizes=()):
        destinations = {}
        for number in groups:
            destinations[self._destination_of(number)] = number
        links = {destination % f.LINKS for destination in destinations}
        if len(links) != 1:
            raise ScenarioError("%s: a run takes the groups of one link" % self.name)
        link = links.pop()

        # queues of the run, less those that the probes behind take
        places = []
        for item in behind:
            bitmap = self.model.table.get(item["group"], 0)
            mine = [destination for destination in destinations if bitmap >> destination & 1]
            if bin(bitmap).count("1") != 2 or len(mine) != 1:
                raise ScenarioError("%s: group %d must hold two destinations, one of them on link %d"
                                    % (self.name, item["group"], link))
            places.append((mine[0], item["class"]))
        queues = [(destination, klass) for destination in sorted(destinations) for klass in range(f.CLASSES)
                  if (destination, klass) not in places and 4 * destination + klass not in skip]
        if len(set(places)) != len(places) or count > len(queues):
            raise ScenarioError("%s: a run of %d needs as many queues of its own" % (self.name, count))
        leading = [(queue >> 2, queue & 3) for queue in order]
        if len(set(leading)) != len(leading) or len(leading) > count \
                or any(queue not in queues for queue in leading):
            raise ScenarioError("%s: the run's first queues %s are not free queues of link %d"
                                % (self.name, list(order), link))
        queues = [queue for queue in queues if queue not in leading]
        self.rng.shuffle(queues)
        queues = leading + queues

        # run order, each behind item's two frames in their places
        inserts = [[] for _ in range(count + 1)]
        for item, place in zip(behind, places):
            if not 0 <= item["position"] < item["position"] + item["after"] <= count:
                raise ScenarioError("%s: a fanout-two frame before frame %d and its probe %d frames later do "
                                    "not fit a run of %d" % (self.name, item["position"], item["after"], count))
            inserts[item["position"]].append(("behind", item["group"], item["class"], item["lengths"]))
            inserts[item["position"] + item["after"]].append(("waits" if item.get("waits") else "probe",) + place)
        run = []
        for index in range(count + 1):
            run += inserts[index]
            if index < count:
                run.append(("run",) + queues[index])

        reused = any(self.model.queues[4 * destination + klass].pending
                     for destination, klass in queues[:count])
        if (behind or reused) and self.model.behind:
            self.emit("at", -(-int(self.model.now * 1.1 + 20000) // 1000) * 1000)
        self.emit("mark", "run")
        measured = 0
        for entry in run:
            if entry[0] == "behind":
                _, number, klass, span = entry
                size = self.rng.randint(*span)
                self.emit("frame", number, klass, size, 0, 2, self._payload("random", size))
                continue
            kind, destination, klass = entry
            size = sizes[measured] if measured < len(sizes) else self.rng.randint(*lengths)
            measured += 1
            queue = 4 * destination + klass
            if kind == "run" and not self.model.queues[queue].pending:
                self.emit("expect_latency", bound, queue)
            elif kind == "waits":
                self.emit("probe", bound, queue, 1)
            else:
                self.emit("probe", bound, queue)
            self.emit("frame", destinations[destination], klass, size, 0, 2, self._payload("random", size))
        self.emit("mark", "run_end")

    # Runs of fanout-one frames on a link whose ordinary cells never run out. Frames of `load` (a group of
    # destinations of that link) keep about `cells` cells waiting for the link. Each run takes `count`
    # frames (a range) as fanout_one_run does, and at its front a frame of each `pairs` item that is due
    # (every `every` runs): a fanout-two copy into a queue of the link, with a probe into that queue
    # before run frame `after` (a range), or `follow` run frames (a range) after the probe of the pair
    # before it in the run. A pair takes its `class`, or one drawn from its `classes`. `settle_ns` after
    # a run, time for its cells to leave, the load is topped up, and the next run starts `quiet_ns` later.
    # The backlog is an estimate that counts one cell a slot from the first load frame on. `order` and
    # `sizes` go to every run, as in fanout_one_run.
    def op_ordinary_ahead_runs(self, groups, runs, count, lengths, load, pairs, bound=2000, settle_ns=3000,
                               quiet_ns=5000, order=(), sizes=()):
        link = self._destination_of(groups[0]) % f.LINKS
        bitmap = self.model.table.get(load["group"], 0)
        loaded = [destination for destination in range(f.DESTINATIONS) if bitmap >> destination & 1]
        if not loaded or any(destination % f.LINKS != link for destination in loaded):
            raise ScenarioError("%s: the load's group %d must hold destinations of link %d only"
                                % (self.name, load["group"], link))
        skip = [4 * destination + load["class"] for destination in loaded]
        load_cells = len(loaded) * f.cells_per_packet(load["length"])

        def add(cells):
            backlog["cells"] = max(0.0, backlog["cells"] - (self.model.now - backlog["at"]) / CELL_NS) + cells
            backlog["at"] = self.model.now

        def top_up():
            add(0)
            while backlog["cells"] < load["cells"]:
                size = load["length"]
                self.emit("frame", load["group"], load["class"], size, 0, 2, self._payload("random", size))
                add(load_cells)

        if self.model.behind:
            self.emit("at", -(-int(self.model.now * 1.1 + 20000) // 1000) * 1000)
        backlog = {"cells": 0.0, "at": self.model.now}
        top_up()
        self.emit("wait", quiet_ns)
        for number in range(runs):
            size = self.rng.randint(*count)
            behind = []
            for item in pairs:
                if number % item.get("every", 1):
                    continue
                klass = item["class"] if "class" in item else self.rng.choice(item["classes"])
                if "follow" in item and behind:
                    after = behind[-1]["after"] + self.rng.randint(*item["follow"])
                elif "after" in item:
                    after = self.rng.randint(*item["after"])
                else:
                    raise ScenarioError("%s: the first pair of a run needs its `after`" % self.name)
                behind.append({"group": item["group"], "class": klass, "lengths": item["lengths"],
                               "position": 0, "after": after})
            add(0)
            self.op_fanout_one_run(groups, size, lengths, bound, behind, skip, order, sizes)
            add(size + len(behind) * 2)
            self.emit("wait", settle_ns)
            top_up()
            self.emit("wait", quiet_ns)

    def _destination_of(self, group):
        bitmap = self.model.table.get(group, 0)
        if bin(bitmap).count("1") != 1:
            raise ScenarioError("%s: group %d does not hold exactly one destination" % (self.name, group))
        return bitmap.bit_length() - 1

    def _queue_of(self, group, klass):
        return 4 * self._destination_of(group) + klass

    def _deck(self, counts):
        entries = [int(key) for key, count in counts.items() for _ in range(count)]
        while True:
            self.rng.shuffle(entries)
            yield from entries

    def _stream_payload(self, length):
        serial = len(self.model.packets) % 65536
        return serial.to_bytes(2, "big") + self.rng.randbytes(length - 2)

    def op_sample(self, period_us, registers):
        self.emit("sample", 1000 * period_us, *[self._address(register) for register in registers])

    def op_sample_stop(self):
        self.emit("sample_stop")

    def op_race_sweep(self, first, second, gaps, classes=(0,)):
        start, stop, step = gaps
        for trial, gap in enumerate(range(start, stop, step)):
            link = trial % f.LINKS
            klass = classes[(trial // f.LINKS) % len(classes)]
            for part, wait in ((first, 2), (second, gap)):
                size = part["length"]
                self.emit("frame", part["groups"][link], klass, size, 0, wait,
                          self._payload("random", size))

    def _queues(self, queues):
        if queues == "all":
            return ["all"]
        if isinstance(queues, dict):
            return [4 * destination + klass for destination in queues["destinations"]
                    for klass in queues.get("classes", range(f.CLASSES))]
        return list(queues)

    def op_window(self, queues, cells):
        for queue in self._queues(queues):
            self.emit("credit_window", queue, cells)

    def op_credit_pause(self, value):
        self.emit("credit_pause", value)

    def op_credit_clock(self, value):
        self.emit("credit_clock", value)

    def op_credit_corrupt(self, count):
        self.emit("credit_corrupt", count)

    def op_ingress_clock(self, value):
        self.emit("ingress_clock", value)

    def op_ingress_train(self, ns):
        self.emit("ingress_train", ns)

    def op_ingress_slip(self, lane, bits, after_ns=0):
        self.emit("ingress_slip", lane, bits, after_ns)

    def op_ppm(self, ingress=None, credit=None):
        if ingress is not None:
            self.emit("ingress_ppm", ingress)
        if credit is not None:
            self.emit("credit_ppm", credit)

    def op_wait(self, ns):
        self.emit("wait", ns)

    def op_mark(self, name, deadline_ns=None):
        if deadline_ns is None:
            self.emit("mark", name)
        else:
            self.emit("mark", name, deadline_ns)

    # A drain may take as long as the longest backlog of a link, plus the recovery
    # of whatever was reset before it.
    def op_drain(self, ns=None):
        if ns is None:
            backlog = [0] * f.LINKS
            for queue in self.model.queues:
                for copy in queue.pending:
                    backlog[queue.link] += copy.packet.cells
            ns = 200000 + 400 * max(backlog)
        self.emit("drain", ns)

    def _address(self, register):
        if isinstance(register, int):
            return register
        if register in R:
            return R[register]
        if register.startswith("QUEUE"):
            queue, kind = register[5:].split("_")
            return QUEUE_COUNTERS + 4 * int(queue) + ("ENQUEUED", "REFUSED", "PICKED").index(kind)
        return int(register, 16)

    def _value(self, value):
        return int(value, 16) if isinstance(value, str) else value

    def op_write(self, register, value, background=False):
        self.emit("spi_write_background" if background else "spi_write",
                  self._address(register), self._value(value))

    def op_check(self, register, value, mask=0xFFFFFFFF):
        self.emit("spi_read", self._address(register), self._value(value), self._value(mask))

    def op_poll(self, register, value, limit_ns, mask=0xFFFFFFFF):
        self.emit("spi_poll", self._address(register), self._value(value), self._value(mask), limit_ns)

    def op_read(self, registers):
        names = []
        for register in registers:
            if register == "counters":
                names += COUNTER_SET
            elif register == "state":
                names += STATE_SET
            else:
                names.append(register)
        for register in names:
            self.emit("spi_read_log", self._address(register))

    def op_reset(self, domain, hold_ns=2000, background=False, mark=None):
        bit = 1 << CONTROL_BITS[domain]
        if mark is not None:
            self.emit("mark", mark)
        self.emit("spi_write", R["CONTROL"], self.model.control | bit)
        self.emit("wait", hold_ns)
        self.emit("spi_write_background" if background else "spi_write", R["CONTROL"],
                  self.model.control & ~bit)

    def op_flip(self, bits, label=None, cell=0, word=0, address=None):
        if address is None:
            packet = self.model.packets[self.labels[label]]
            if packet.pages is None:
                raise ScenarioError("%s: pages of %s are not predictable" % (self.name, label))
            address = f.cell_address(packet.pages, cell) + word
        else:
            address = self._value(address)
        self.emit("sram_flip", address, *bits)

    def op_finish(self, registers=(), window=DEFAULT_WINDOW):
        self.emit("credit_window", "all", window)
        self.emit("wait", 20000)
        self.op_drain()
        self.op_read(list(registers) + ["state"])
        self.emit("end")

    # output

    def text(self):
        header = [
            "# %s: %s" % (self.name, self.spec.get("title", "")),
            "# Generated by python3 -m refmodel.scenario%s tests/cases/%s.json; do not edit."
            % (" --out DIR" if self.model.open_admission else "", self.name),
        ]
        return "\n".join(header + self.lines) + "\n"

    def summary(self):
        model = self.model
        frames = len(model.packets)
        copies = sum(1 for copy in model.copies if copy.state != "dropped")
        loose = [read["name"] for read in model.reads
                 if read["lo"] != read["hi"] and read["address"] < QUEUE_COUNTERS
                 and read["name"] not in ("CREDIT_GOOD", "RESYNCS", "SRAM_TURNAROUNDS",
                                          "SRAM_CYCLES_BUSY", "INGRESS_REALIGNS",
                                          "CREDIT_REALIGNS", "CREDIT_BAD", "STALE_COMPLETIONS")]
        text = "%s: %d frames, %d copies, %d reads, at least %.0f us simulated" % (
            self.name, frames, copies, len(model.reads), model.now / 1000)
        if loose:
            text += "; reads given as a range: " + " ".join(sorted(set(loose)))
        return text


def generate(path, open_admission=False):
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        spec = json.load(handle)
    return Builder(name, spec, open_admission).build()


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate stimulus files from scenario files")
    parser.add_argument("cases", nargs="+", help="tests/cases/<name>.json")
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed .stim differs from the generated one")
    parser.add_argument("--expectation", metavar="DIR",
                        help="also write each prediction to DIR/<name>.expect.json")
    parser.add_argument("--out", metavar="DIR",
                        help="write DIR/<name>.stim for a run checked later from its log "
                             "(full-length runs); admissions are not predicted here")
    args = parser.parse_args(argv)

    failed = 0
    for path in args.cases:
        try:
            builder = generate(path, open_admission=args.out is not None)
        except (ScenarioError, KeyError, TypeError, ValueError) as error:
            print("%s: %s" % (path, error))
            failed += 1
            continue
        text = builder.text()
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, builder.name + ".stim"), "w") as handle:
                handle.write(text)
            print(builder.summary())
            continue
        target = os.path.splitext(path)[0] + ".stim"
        if args.check:
            try:
                with open(target) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                print("%s: out of date, regenerate it" % target)
                failed += 1
                continue
        else:
            with open(target, "w") as handle:
                handle.write(text)
        # the prediction from the written file must equal the one made while generating
        replay = Model().run(parse_stimulus(text)).expectation()
        if replay != builder.model.expectation():
            print("%s: prediction from the stimulus differs from the generator's" % path)
            failed += 1
            continue
        if args.expectation:
            os.makedirs(args.expectation, exist_ok=True)
            with open(os.path.join(args.expectation, builder.name + ".expect.json"), "w") as handle:
                json.dump(replay, handle, indent=1)
        print(builder.summary())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
