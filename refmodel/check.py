#!/usr/bin/env python3
# Compares a top-level testbench log with the reference model's prediction

import argparse
import bisect
import json
import os
import signal
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from refmodel import formats as f  # noqa: E402
from refmodel.model import DEPARTURE_DRIFT, PAYLOAD_KEY, SYNC_NS, WORD_NS, Model, ScenarioError  # noqa: E402
from refmodel.stimulus import FormatError, parse_log_line, parse_stimulus  # noqa: E402

MAX_SHOWN = 40
SPI_READ_NS = 6800

# A latency is timed from the packet's last byte. The frame's two CRC words follow that byte, and the lanes
# of a working link end their bits within 20 bit times (50 ns) of each other, so the frame ends 20 to 70 ns
# after it.
FRAME_END_AFTER_BYTE_NS = (2 * WORD_NS, 2 * WORD_NS + 20 * WORD_NS / 4)


def latency_start_error(record):
    low, high = FRAME_END_AFTER_BYTE_NS
    if low <= record["frame_end"] <= high:
        return None
    return ("latency timed from %.0f ns before the frame's end, where the packet's last byte ends %d to %d ns "
            "before it" % (record["frame_end"], low, high))


def _cells(payload):
    return [payload[i:i + f.CELL_PAYLOAD] for i in range(0, len(payload), f.CELL_PAYLOAD)]


# A damaged copy is what a fabric receiver assembles when cells of the copy were
# lost: its first cell and then some of the others, in order.
def cell_subsequence(observed, expected, with_last):
    cells = _cells(expected)
    if with_last:
        tail = cells[-1]
        if not observed.endswith(tail) or len(observed) < len(tail):
            return False
        body = observed[:len(observed) - len(tail)]
        candidates = cells[:-1]
    else:
        body = observed
        candidates = cells[:-1]
    if len(body) % f.CELL_PAYLOAD:
        return False
    chunks = _cells(body)
    if with_last and not chunks:
        return len(cells) == 1
    if not chunks or chunks[0] != cells[0]:
        return False
    position = 1
    for chunk in chunks[1:]:
        while position < len(candidates) and candidates[position] != chunk:
            position += 1
        if position == len(candidates):
            return False
        position += 1
    return True


# Amounts held from `taken` (complete by `end`) until `freed` at the latest (None: never),
# each freed no earlier than the margin before it. Every count is a difference of prefix
# sums, because an amount is always freed after it is taken.
class Spans:
    def __init__(self, items):
        items = [item for item in items if item[3]]
        self.taken = sorted(item[0] for item in items)
        self.taken_sum = _prefix([amount for _, amount in sorted((item[0], item[3]) for item in items)])
        self.ends = sorted(item[1] for item in items)
        self.ends_sum = _prefix([amount for _, amount in sorted((item[1], item[3]) for item in items)])
        freed = sorted((item[2], item[1], item[3]) for item in items if item[2] is not None)
        self.freed = [item[0] for item in freed]
        self.freed_end = [item[1] for item in freed]
        self.freed_amount = [item[2] for item in freed]
        self.freed_sum = _prefix(self.freed_amount)

    # taken by `late` and not certainly freed before `early`
    def possible(self, early, late):
        return (self.taken_sum[bisect.bisect_right(self.taken, late)]
                - self.freed_sum[bisect.bisect_right(self.freed, early)])

    # complete by `before` and not freed by `after`
    def certain(self, before, after):
        low = bisect.bisect_right(self.freed, before)
        high = bisect.bisect_right(self.freed, after)
        gone = self.freed_sum[low] + sum(self.freed_amount[index] for index in range(low, high)
                                         if self.freed_end[index] <= before)
        return self.ends_sum[bisect.bisect_right(self.ends, before)] - gone


def _prefix(values):
    sums = [0]
    for value in values:
        sums.append(sums[-1] + value)
    return sums


class Checker:
    def __init__(self, expectation, synchronous=False):
        self.expectation = expectation
        self.synchronous = synchronous
        self.errors = []
        self.stats = {"copies": 0, "optional_present": 0, "optional_absent": 0,
                      "damaged": 0, "reads": 0, "latencies": 0, "occupancy": 0,
                      "read_waits": 0, "read_bounded": []}
        self.mark_times = {}
        self.by_payload = {}
        for queue, entries in expectation["queues"].items():
            for entry in entries:
                entry["bytes"] = bytes.fromhex(entry["payload"])
                self.by_payload.setdefault(entry["bytes"], []).append((int(queue), entry))

    def error(self, text):
        self.errors.append(text)

    def run(self, text):
        records = []
        lines = text.split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines:
            self.error("log is empty")
            return self
        for number, line in enumerate(lines, 1):
            try:
                kind, record = parse_log_line(line)
            except FormatError as error:
                self.error("log line %d not understood (%s): %.80s" % (number, error, line))
                continue
            record["line"] = number
            records.append((kind, record))

        done = [record for kind, record in records if kind == "done"]
        if not done:
            self.error("no done line: the testbench did not finish normally")
        elif len(done) > 1 or records[-1][0] != "done":
            self.error("done must be the last line, once")

        last_time = 0.0
        for kind, record in records:
            if "time" in record:
                if record["time"] < last_time:
                    self.error("line %d: time goes back to %.1f ns" % (record["line"], record["time"]))
                last_time = max(last_time, record["time"])
            if kind == "tb_error":
                self.error("line %d: testbench error: %s" % (record["line"], record["text"]))

        self._marks([record for kind, record in records if kind == "mark"])
        self._cell_errors([record for kind, record in records if kind == "cell_error"])
        self._copies([(kind, record) for kind, record in records
                      if kind in ("packet", "partial", "resumed")])
        self._reads([record for kind, record in records if kind == "read"])
        self._latencies([record for kind, record in records if kind == "latency"],
                        [record for kind, record in records if kind == "sram_read"])
        self._injections([record for kind, record in records if kind == "inject"],
                         [record for kind, record in records if kind == "inject_pop"])
        self._occupancy([record for kind, record in records if kind == "sample"])
        return self

    # Every write that the log shows taking an ECC_INJECT flip belongs to an injection the model took
    def _injections(self, records, pops):
        used = self.expectation.get("injections_used", 0)
        if len(records) != used:
            self.error("the log shows %d writes that took an ECC_INJECT flip, the injections of the "
                       "stimulus explain %d" % (len(records), used))
        used = self.expectation.get("pops_used", 0)
        if len(pops) != used:
            self.error("the log shows %d pops of flipped free-structure words, the injections explain %d"
                       % (len(pops), used))

    # A sampled FREE_PAGES, FREE_DESCRIPTORS or POOL_FREE must lie between the counts that the
    # holdings allow at some instant of its SPI read: pages are held from the frame's start
    # and descriptors from its end, each until the last copy's packet line at the latest and
    # no earlier than the margin before it; a pool entry from the frame's end to its copy's line.
    def _occupancy(self, records):
        holdings = self.expectation.get("holdings")
        names = {0x0108: "FREE_PAGES", 0x0109: "FREE_DESCRIPTORS", 0x010B: "POOL_FREE"}
        records = [record for record in records if record["address"] in names]
        self.stats["occupancy"] = 0
        if not holdings or not records:
            return
        margin = holdings["margin"]
        packets = holdings["packets"]
        spans = {
            "FREE_PAGES": (holdings["pages"], Spans([(packet[0], packet[1], packet[3], packet[2])
                                                     for packet in packets])),
            # a dropped frame holds pages and no descriptor, marked by a fifth field of 0
            "FREE_DESCRIPTORS": (holdings["descriptors"], Spans([(packet[1], packet[1], packet[3],
                                                                  packet[4] if len(packet) > 4 else 1)
                                                                 for packet in packets])),
            "POOL_FREE": (holdings["pool"], Spans([(taken, taken, left, 1)
                                                   for taken, left in holdings["entries"]])),
        }
        for record in records:
            name = names[record["address"]]
            size, span = spans[name]
            late = record["time"]
            early = late - SPI_READ_NS
            possible = span.possible(early, late)
            certain = span.certain(early - margin, late + margin)
            self.stats["occupancy"] += 1
            if not size - possible <= record["data"] <= size - certain:
                self.error("line %d: %s sampled %d, the holdings allow %d to %d"
                           % (record["line"], name, record["data"], size - possible, size - certain))

    def _marks(self, records):
        names = [record["name"] for record in records]
        expected = self.expectation["marks"]
        if names != expected:
            self.error("marks %s, expected %s" % (" ".join(names) or "none", " ".join(expected) or "none"))
        for index, record in enumerate(records):
            if index < len(expected) and record["name"] == expected[index]:
                self.mark_times[index] = record["time"]
                # departures from the log are compared with the model's frame times, which
                # must then be the testbench's own
                model_time = self.expectation["mark_times"][index]
                slack = SYNC_NS + DEPARTURE_DRIFT * model_time
                if self.synchronous and not model_time <= record["time"] <= model_time + slack:
                    self.error("line %d: mark %s at %.0f ns, the model has it at %.0f ns"
                               % (record["line"], record["name"], record["time"], model_time))

    # A link reset may cut the cell on the wire, which then fails its checks. A cell without a first
    # cell belongs to a copy that went on after losing its first cells, which no reset allows.
    def _cell_errors(self, records):
        for record in records:
            tolerated = False
            windows = [] if "without a first cell" in record["text"] else self.expectation["tolerances"]
            for window in windows:
                start = self.mark_times.get(window["from"])
                stop = float("inf") if window["to"] is None else self.mark_times.get(window["to"])
                if window["link"] == record["link"] and start is not None and stop is not None \
                        and start <= record["time"] <= stop:
                    tolerated = True
            if not tolerated:
                self.error("line %d: cell error on link %d: %s"
                           % (record["line"], record["link"], record["text"]))

    # copies

    # A resumed line takes back the partial line that the queue's link restart wrote, and the
    # queue's next line holds the whole copy, the cells before the restart and after it.
    def _copies(self, records):
        observed = {}
        resumed = set()
        for kind, record in records:
            queue = record["queue"]
            if not 0 <= queue < f.QUEUE_COUNT or record["link"] != (queue >> 2) & 3:
                self.error("line %d: queue %d does not belong to link %d"
                           % (record["line"], queue, record["link"]))
                continue
            rows = observed.setdefault(queue, [])
            if kind == "resumed":
                if not rows or rows[-1][0] != "partial" or queue in resumed:
                    self.error("line %d: queue %d resumed without a partial copy before it"
                               % (record["line"], queue))
                else:
                    rows.pop()
                    resumed.add(queue)
                continue
            if queue in resumed:
                record["resumed"] = True
                resumed.discard(queue)
            rows.append((kind, record))
        present = set()
        for queue in sorted(set(observed) | {int(q) for q in self.expectation["queues"]}):
            expected = self.expectation["queues"].get(str(queue), [])
            present |= self._queue(queue, expected, observed.get(queue, []))
        self._alternatives(present)

    def _match(self, kind, record, entry):
        cut = entry.get("cut")
        if cut is not None:
            # exactly the cells before the bad link, and the copy never ends
            if kind == "partial" and record["cells"] == cut \
                    and record["payload"] == entry["bytes"][:cut * f.CELL_PAYLOAD]:
                return "damaged"
            return None
        if kind == "packet":
            if record["payload"] == entry["bytes"] and record["error"] == entry["error"]:
                return "exact"
            if entry["damage"] and not entry.get("prefix") \
                    and cell_subsequence(record["payload"], entry["bytes"], True):
                return "damaged"
            return None
        if entry.get("prefix"):
            # cut by a link reset: the copy's first cells and nothing after them
            cells = record["cells"]
            if 0 < cells < len(_cells(entry["bytes"])) \
                    and record["payload"] == entry["bytes"][:cells * f.CELL_PAYLOAD]:
                return "damaged"
            return None
        if entry["damage"] and cell_subsequence(record["payload"], entry["bytes"], False) \
                and record["cells"] == len(_cells(record["payload"])):
            return "damaged"
        return None

    def _queue(self, queue, expected, observed):
        present = set()
        matched = [False] * len(expected)
        position = 0
        for kind, record in observed:
            found = None
            for index in range(position, len(expected)):
                how = self._match(kind, record, expected[index])
                if how:
                    found = index, how
                    break
            if found is None:
                self._unexpected(queue, kind, record, expected, matched, position)
                continue
            index, how = found
            for skipped in range(position, index):
                entry = expected[skipped]
                if entry["required"]:
                    self.error("queue %d: copy of frame %d (%d bytes) missing before line %d"
                               % (queue, entry["frame"], entry["length"], record["line"]))
                else:
                    self.stats["optional_absent"] += 1
            entry = expected[index]
            matched[index] = True
            position = index + 1
            self.stats["copies"] += 1
            if how == "exact":
                present.add(entry["copy"])
                if not entry["required"]:
                    self.stats["optional_present"] += 1
            else:
                self.stats["damaged"] += 1
            deadline = entry.get("deadline")
            if deadline is not None:
                start = self.mark_times.get(deadline["mark"])
                if start is not None and record["time"] > start + deadline["ns"]:
                    self.error("queue %d: copy of frame %d left at %.0f ns, %.0f ns after mark %s, "
                               "limit %d ns" % (queue, entry["frame"], record["time"],
                                                record["time"] - start,
                                                self.expectation["marks"][deadline["mark"]],
                                                deadline["ns"]))
        for index in range(position, len(expected)):
            entry = expected[index]
            if entry["required"]:
                self.error("queue %d: copy of frame %d (%d bytes) missing"
                           % (queue, entry["frame"], entry["length"]))
            else:
                self.stats["optional_absent"] += 1
        return present

    def _unexpected(self, queue, kind, record, expected, matched, position):
        line = record["line"]
        what = "partial copy" if kind == "partial" else "copy"
        if record.get("resumed"):
            what += " resumed after a link restart"
        for index, entry in enumerate(expected):
            if entry["bytes"] == record["payload"]:
                if kind == "packet" and record["error"] != entry["error"]:
                    self.error("line %d: queue %d: copy of frame %d has error flag %d, expected %d"
                               % (line, queue, entry["frame"], record["error"], entry["error"]))
                elif matched[index]:
                    self.error("line %d: queue %d: copy of frame %d duplicated"
                               % (line, queue, entry["frame"]))
                else:
                    self.error("line %d: queue %d: copy of frame %d out of order"
                               % (line, queue, entry["frame"]))
                return
        for other, entry in self.by_payload.get(record["payload"], []):
            self.error("line %d: copy of frame %d for queue %d arrived in queue %d"
                       % (line, entry["frame"], other, queue))
            return
        for entry in expected[position:] + expected[:position]:
            if entry["bytes"][:4] == record["payload"][:4]:
                first = next((i for i, (a, b) in enumerate(zip(entry["bytes"], record["payload"]))
                              if a != b), min(len(entry["bytes"]), len(record["payload"])))
                self.error("line %d: queue %d: %s of frame %d has wrong content (%d bytes, "
                           "expected %d, first difference at byte %d)"
                           % (line, queue, what, entry["frame"], len(record["payload"]),
                              entry["length"], first))
                return
        self.error("line %d: queue %d: unexpected %s of %d bytes"
                   % (line, queue, what, len(record["payload"])))

    def _alternatives(self, present):
        choices = {}
        for serial, frame in self.expectation["frames"].items():
            copies = {alternative: set(ids) for alternative, ids in frame["copies"].items()}
            seen = {ident for ids in copies.values() for ident in ids} & present
            fitting = [index for index, alternative in enumerate(frame["alternatives"])
                       if copies[alternative] == seen]
            if not fitting:
                self.error("frame %s: the copies that arrived fit none of its outcomes (%s)"
                           % (serial, ", ".join(frame["alternatives"])))
            choices[int(serial)] = fitting
        for window in self.expectation["windows"]:
            level = 0
            for serial in window:
                fitting = [index for index in choices.get(serial, []) if index >= level]
                if not fitting and choices.get(serial):
                    self.error("frame %d: outcome out of order with the frames before it" % serial)
                    break
                if fitting:
                    level = fitting[0]

    # reads and latencies

    def _reads(self, records):
        expected = self.expectation["reads"]
        if len(records) != len(expected):
            self.error("%d read lines, the stimulus logs %d reads" % (len(records), len(expected)))
        values = {}
        for index, (record, entry) in enumerate(zip(records, expected)):
            self.stats["reads"] += 1
            values[index] = record["data"]
            if record["address"] != entry["address"]:
                self.error("line %d: read of %04x, expected a read of %s"
                           % (record["line"], record["address"], entry["name"]))
                continue
            value = record["data"] & entry["mask"]
            low, high = entry["lo"], entry["hi"]
            if (low is not None and value < low) or (high is not None and value > high):
                self.error("line %d: %s = %08x (masked %08x), expected %s"
                           % (record["line"], entry["name"], record["data"], value,
                              _range(low, high, entry["mask"])))
            if entry["delta_from"] is not None and entry["delta_from"] in values:
                delta = (record["data"] - values[entry["delta_from"]]) & 0xFFFFFFFF
                low, high = entry["delta_lo"], entry["delta_hi"]
                if (low is not None and delta < low) or (high is not None and delta > high):
                    self.error("line %d: %s rose by %d since read %d, expected %s"
                               % (record["line"], entry["name"], delta, entry["delta_from"] + 1,
                                  _range(low, high, None)))

    # Every measurement of the stimulus has one latency line, found by its number. A line that is judged
    # against a bound must time the first cell of the measured copy itself: in its queue, with the
    # sequence number that the copies ahead of it in that queue leave it, and closed, not open at the
    # end of the run.
    def _latencies(self, records, reads):
        expected = self.expectation["latencies"]
        self.bounded = []
        self.judged = []
        lines = {}
        for record in records:
            error = latency_start_error(record)
            if error:
                self.error("line %d: %s" % (record["line"], error))
            number = record["measurement"]
            if not 0 <= number < len(expected):
                self.error("line %d: latency of measurement %d, the stimulus makes %d"
                           % (record["line"], number, len(expected)))
            elif number in lines:
                self.error("line %d: a second latency line for measurement %d" % (record["line"], number))
            else:
                lines[number] = record
        conditional = [entry for entry in expected if "copies" in entry and not entry.get("unread")]
        if any("copies" in entry for entry in expected) and not reads:
            self.error("probes wait on the SRAM reads of the copies ahead of them, and the log shows no "
                       "sram_read line (+log_sram_reads=1)")
        times = {}
        for read in reads:
            times.setdefault(read["address"], []).append(read["time"])
        met = 0
        self.stats["unread_waits"] = 0
        for number, entry in enumerate(expected):
            bound = entry["bound"]
            if entry.get("unread"):
                # the copy ahead was enqueued in a pause of its link, so it waits for the run
                bound = None
                self.stats["unread_waits"] += 1
                if _read_in_time(entry, times):
                    self.error("measurement %d (frame %d, queue %d): the copies ahead of the probe were read by "
                               "its last payload byte, though they were enqueued while their link was paused"
                               % (number, entry["frame"], entry["queue"]))
            elif "copies" in entry:
                if _read_in_time(entry, times):
                    met += 1
                else:
                    bound = None
            record = lines.get(number)
            if record is None:
                self.error("no latency line for measurement %d (frame %d, queue %d)"
                           % (number, entry["frame"], entry["queue"]))
                continue
            self.stats["latencies"] += 1
            if record["queue"] != entry["queue"]:
                self.error("line %d: measurement %d timed a cell of queue %d, its copy goes to queue %d"
                           % (record["line"], number, record["queue"], entry["queue"]))
                continue
            sequence = first_sequence(self.expectation, entry)
            if record["sequence"] is not None and sequence is not None and record["sequence"] != sequence:
                self.error("line %d: measurement %d timed the cell of sequence %d in queue %d, the copy's "
                           "first cell has %d" % (record["line"], number, record["sequence"], entry["queue"],
                                                  sequence))
                continue
            if bound is None:
                continue
            if record["open"]:
                self.error("line %d: measurement %d is open, at least %.0f ns, where its latency is judged "
                           "against %d ns" % (record["line"], number, record["ns"], bound))
                continue
            self.bounded.append(record["ns"])
            self.judged.append((record["ns"], bound))
            if "copies" in entry:
                self.stats["read_bounded"].append((record["ns"], bound))
            if record["ns"] > bound:
                self.error("line %d: latency %.0f ns above %d ns" % (record["line"], record["ns"], bound))
        # a case whose probes mostly find the copies ahead still unread no longer tests an empty queue
        if reads and 2 * met < len(conditional):
            self.error("only %d of %d probes behind copies of their queue found every word of those "
                       "copies read by their last payload byte" % (met, len(conditional)))
        self.stats["read_waits"] = len(conditional)


# Every word of the packets ahead of a probe read at the SRAM once for each copy of the packet, since
# its frame began and by the probe's last payload byte
def _read_in_time(condition, times):
    for start, words, *copies in condition["copies"]:
        needed = copies[0] if copies else 1
        for address in words:
            if sum(1 for time in times.get(address, ()) if start <= time <= condition["read_by"]) < needed:
                return False
    return True


# The sequence number of a measured copy's first cell: the cells of the copies ahead of it in its queue,
# modulo 4,096, where every one of them is certain to have been sent whole
def first_sequence(expectation, entry):
    cells = 0
    for ahead in expectation["queues"].get(str(entry["queue"]), []):
        if ahead["frame"] == entry["frame"]:
            return cells % 4096
        if not ahead["required"] or ahead["damage"]:
            return None
        cells += f.cells_per_packet(ahead["length"])
    return None


def _range(low, high, mask):
    if low == high and low is not None:
        text = "%08x" % low if mask not in (None, 0xFFFFFFFF) else str(low)
        return text + ("" if mask in (None, 0xFFFFFFFF) else " under mask %08x" % mask)
    return "%s..%s" % ("0" if low is None else low, "any" if high is None else high)


# A log that a correct engine and testbench could write for this prediction: every
# optional copy arrives whole and every frame takes its last outcome.
def example_log(expectation):
    lines = []
    marks = expectation["marks"]
    for index, name in enumerate(marks):
        lines.append("mark %d %s" % (1000 * (index + 1), name))
    chosen = {int(serial): frame["alternatives"][-1] for serial, frame in expectation["frames"].items()}
    copies = []
    for queue, entries in expectation["queues"].items():
        for entry in entries:
            alternatives = entry["alternatives"]
            if alternatives is not None and chosen.get(entry["frame"]) not in alternatives:
                continue
            copies.append((entry["copy"], int(queue), entry))
    time = 1000 * (len(marks) + 1)
    for _, queue, entry in sorted(copies):
        time += 1
        if entry.get("cut") is not None:
            cells = entry["cut"]
            lines.append("partial %d %d %d %d %s" % (time, (queue >> 2) & 3, queue, cells,
                                                     entry["payload"][:2 * cells * f.CELL_PAYLOAD]))
            continue
        lines.append("packet %d %d %d %d %d %s" % (time, (queue >> 2) & 3, queue, entry["length"],
                                                   entry["error"], entry["payload"]))
    values = []
    for entry in expectation["reads"]:
        value = entry["lo"] if entry["lo"] is not None else 0
        if entry["delta_from"] is not None and entry["delta_lo"] is not None:
            stepped = values[entry["delta_from"]] + entry["delta_lo"]
            if (entry["lo"] is None or stepped >= entry["lo"]) and \
                    (entry["hi"] is None or stepped <= entry["hi"]):
                value = stepped
        values.append(value)
        lines.append("read %04x %08x" % (entry["address"], value))
    reads = []
    for number, entry in enumerate(expectation["latencies"]):
        # the copies ahead of a probe that waits are read after its last byte
        read_at = int(entry.get("read_by", 0)) + (1000 if entry.get("unread") else 0)
        for _, words, *copies in entry.get("copies", ()):
            reads += [(read_at, address) for address in words] * (copies[0] if copies else 1)
        lines.append("latency %d %d %d %d %d" % ((entry["bound"] or 2000) // 2, FRAME_END_AFTER_BYTE_NS[0],
                                                 number, entry["queue"], first_sequence(expectation, entry) or 0))
    for time, address in sorted(reads):
        lines.append("sram_read %d %05x" % (time, address))
    lines.append("done")
    return "\n".join(lines) + "\n"


def expectation_for(stimulus_text, departures=None, injections=None, model=None):
    model = model or Model(departures=departures, injections=injections)
    return model.run(parse_stimulus(stimulus_text)).expectation()


class TimeLimit(Exception):
    pass


def _time_limit(signum, frame):
    raise TimeLimit()


# A copy that the log never shows blocks its queue in the model, which then runs slower and slower,
# so a check past its time limit names the oldest copies still at a queue's head.
def stuck_heads(model, count=5):
    heads = [queue.pending[0] for queue in model.queues if queue.pending]
    heads.sort(key=lambda copy: copy.packet.start)
    return ["frame %d (group %d, class %d, %d bytes, ended at %.0f ns) to queue %d, %s"
            % (copy.packet.serial, copy.packet.group, copy.packet.klass, copy.packet.length, copy.packet.end,
               copy.queue, "no packet line in the log" if copy.departure is None
               else "packet line at %.0f ns" % copy.departure)
            for copy in heads[:count]]


# The log's records of one kind, in order. Lines that do not parse are left to the checker, which
# reports them.
def _log_records(text, kind):
    for line in text.split("\n"):
        if not line.startswith(kind + " "):
            continue
        try:
            _, record = parse_log_line(line)
        except FormatError:
            continue
        yield record


# The inject lines of the log by memory, in order: which write took each ECC_INJECT flip
def injections_from_log(text):
    injections = {}
    for record in _log_records(text, "inject"):
        injections.setdefault(record["memory"], []).append(record)
    pops = {}
    for record in _log_records(text, "inject_pop"):
        pops.setdefault(record["memory"], []).append(record)
    injections["pops"] = pops
    return injections


# Time of the first packet line of every copy, keyed by queue and leading payload bytes. A copy
# cut by a bad link has no packet line; its partial line, written when the next copy of its queue
# starts, comes after it has left.
def departures_from_log(text):
    departures = {}
    for record in _log_records(text, "packet"):
        departures.setdefault((record["queue"], record["payload"][:PAYLOAD_KEY]), record["time"])
    for record in _log_records(text, "partial"):
        departures.setdefault((record["queue"], record["payload"][:PAYLOAD_KEY]), record["time"])
    return departures


def main(argv=None):
    parser = argparse.ArgumentParser(description="check a top-level testbench log")
    parser.add_argument("stimulus", help="tests/cases/<name>.stim")
    parser.add_argument("log", help="output log of the testbench")
    parser.add_argument("--expectation", help="also write the prediction to this JSON file")
    parser.add_argument("--example", action="store_true",
                        help="write a passing example log to the log path instead of checking")
    parser.add_argument("--from-log", action="store_true",
                        help="take each copy as gone from its queue once its packet line is in the "
                             "log (runs without drains)")
    parser.add_argument("--time-limit", type=int, default=0,
                        help="fail a check that runs longer than this (seconds, default none)")
    args = parser.parse_args(argv)

    name = os.path.basename(args.stimulus)
    departures = None
    injections = None
    if not args.example:
        try:
            with open(args.log) as handle:
                text = handle.read()
        except OSError as error:
            print("%s: FAIL, log not readable: %s" % (name, error))
            return 1
        injections = injections_from_log(text)
        if args.from_log:
            departures = departures_from_log(text)
    model = Model(departures=departures, injections=injections)
    if args.time_limit:
        signal.signal(signal.SIGALRM, _time_limit)
        signal.alarm(args.time_limit)
    try:
        with open(args.stimulus) as handle:
            expectation = expectation_for(handle.read(), model=model)
        signal.alarm(0)
    except TimeLimit:
        print("%s: FAIL, the model ran past the time limit of %d s at %.0f ns of %d frames; "
              "the oldest queue heads:" % (name, args.time_limit, model.now, len(model.packets)))
        for text in stuck_heads(model):
            print("  " + text)
        return 1
    except (OSError, FormatError, ScenarioError) as error:
        signal.alarm(0)
        print("%s: FAIL, no prediction: %s" % (name, error))
        return 1
    if args.expectation:
        with open(args.expectation, "w") as handle:
            json.dump(expectation, handle, indent=1)
    if args.example:
        with open(args.log, "w") as handle:
            handle.write(example_log(expectation))
        return 0
    checker = Checker(expectation, synchronous=args.from_log).run(text)
    stats = checker.stats
    verdict = "FAIL" if checker.errors else "PASS"
    print("%s: %s, %d copies (%d optional present, %d optional absent, %d damaged), "
          "%d reads, %d latencies, %d errors"
          % (name, verdict, stats["copies"], stats["optional_present"], stats["optional_absent"],
             stats["damaged"], stats["reads"], stats["latencies"], len(checker.errors)))
    if args.from_log:
        resolved = expectation["resolved"]
        print("%s: admissions the timing bounds left open, taken from the log: %d accepted, %d refused; "
              "frames without a copy that the splitter's backlog may have refused: %d; "
              "probes into a queue not known to be empty (latency not bounded): %d; "
              "sampled free counts checked: %s"
              % (name, resolved["admitted"], resolved["refused"], resolved["backlog"], resolved["busy_probes"],
                 stats["occupancy"] if expectation["holdings"] else
                 "none (resets, outcomes open or frames off the testbench's time line)"))
        bounded = sorted(getattr(checker, "bounded", []))
        if bounded:
            count = len(bounded)
            print("%s: bounded latencies %d, from the packet's last byte: min %.0f, median %.0f, "
                  "99th percentile %.0f, max %.0f ns"
                  % (name, count, bounded[0], bounded[count // 2],
                     bounded[min(count - 1, 99 * count // 100)], bounded[-1]))
            bins = {}
            for value in bounded:
                bins[int(value // 250) * 250] = bins.get(int(value // 250) * 250, 0) + 1
            print("%s: bounded latencies by 250 ns: %s" % (name, ", ".join(
                "%d-%d %d" % (low, low + 250, number) for low, number in sorted(bins.items()))))
    judged = getattr(checker, "judged", [])
    if judged:
        print("%s: latencies judged against their bound %d, above it %d, from %.0f to %.0f ns"
              % (name, len(judged), sum(1 for value, bound in judged if value > bound), min(judged)[0],
                 max(judged)[0]))
    if stats["read_waits"]:
        bounded = stats["read_bounded"]
        print("%s: probes behind copies of their queue: %d of %d bounded, the copies ahead read by the "
              "probe's last payload byte%s"
              % (name, len(bounded), stats["read_waits"],
                 ", latency %.0f to %.0f ns, %d above the bound"
                 % (min(bounded)[0], max(bounded)[0], sum(1 for value, bound in bounded if value > bound))
                 if bounded else ""))
    if stats.get("unread_waits"):
        print("%s: probes behind copies enqueued in a pause of their link, not bounded: %d"
              % (name, stats["unread_waits"]))
    for text in checker.errors[:MAX_SHOWN]:
        print("  " + text)
    if len(checker.errors) > MAX_SHOWN:
        print("  ... %d more" % (len(checker.errors) - MAX_SHOWN))
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())
