#!/usr/bin/env python3
# Figures of a full-length run from its testbench log

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from refmodel.check import latency_start_error  # noqa: E402
from refmodel.model import NAMES, REGISTERS  # noqa: E402
from refmodel.stimulus import FormatError, parse_log_line  # noqa: E402

CELL_NS = 256.0
SRAM_HZ = 150e6
SIZES = {"FREE_PAGES": 16384, "FREE_DESCRIPTORS": 8192, "POOL_FREE": 16256}
DROPS = ["DROP_CRC", "DROP_LENGTH", "DROP_TRUNCATED", "DROP_PARITY", "DROP_NO_PAGE",
         "DROP_NO_DESCRIPTOR", "DROP_FANOUT_ZERO", "DROP_BACKLOG", "COPIES_REFUSED"]
PARTS = 4


def read_log(path, copies=None, marks=None):
    cells, samples, reads, latencies, errors = [], {}, [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("packet "):
                if copies is not None:
                    fields = line.split(" ", 5)
                    copies.append((float(fields[1]), int(fields[3]), int(fields[4])))
                continue
            if line.startswith("partial "):
                continue
            try:
                kind, record = parse_log_line(line)
            except FormatError as error:
                errors.append("line %d: %s" % (number, error))
                continue
            if kind == "cells":
                cells.append((record["time"], record["cells"]))
            elif kind == "sample":
                name = NAMES.get(record["address"], "%04x" % record["address"])
                samples.setdefault(name, []).append((record["time"], record["data"]))
            elif kind == "read":
                reads.append((NAMES.get(record["address"], "%04x" % record["address"]),
                              record["data"]))
            elif kind == "latency":
                error = latency_start_error(record)
                if error:
                    errors.append("line %d: %s" % (number, error))
                latencies.append((record["ns"], record["frame_end"]))
            elif kind == "mark" and marks is not None:
                marks.append((record["time"], record["name"]))
            elif kind in ("tb_error", "cell_error"):
                errors.append(line)
    return cells, samples, reads, latencies, errors


# Link time that each destination's copies took in every stream of the run, from the packet lines
def destination_table(copies, marks):
    streams = []
    for time, name in marks:
        if name == "stream":
            streams.append([time, None])
        elif name == "stream_end" and streams and streams[-1][1] is None:
            streams[-1][1] = time
    streams = [(start, stop) for start, stop in streams if stop is not None and stop > start]
    if not streams:
        print("no stream marks in the log for the destination table")
        return False
    used = sorted({queue >> 2 for _, queue, _ in copies})
    share = {}
    for time, queue, length in copies:
        for index, (start, stop) in enumerate(streams):
            if start <= time < stop:
                key = (queue >> 2, index)
                share[key] = share.get(key, 0) + -(-length // 56) * CELL_NS / (stop - start)
    print()
    print("| destination | " + " | ".join("%.0f to %.0f us" % (start / 1000, stop / 1000)
                                         for start, stop in streams) + " |")
    print("|---|" + "---|" * len(streams))
    for destination in used:
        print("| %d | " % destination + " | ".join("%.1f%%" % (100 * share.get((destination, index), 0))
                                                  for index in range(len(streams))) + " |")
    return True


def at(series, time):
    """Last sample at or before time, else the first one."""
    best = series[0]
    for point in series:
        if point[0] <= time:
            best = point
    return best


def rate(series, start, stop):
    first, last = at(series, start), at(series, stop)
    if last[0] <= first[0]:
        return None
    return ((last[1] - first[1]) & 0xFFFFFFFF) / ((last[0] - first[0]) * 1e-9)


def link_rates(cells, start, stop):
    first, last = at(cells, start), at(cells, stop)
    span = last[0] - first[0]
    if span <= 0:
        return None
    return [(b - a) * CELL_NS / span for a, b in zip(first[1], last[1])]


def mean_level(series, start, stop):
    values = [value for time, value in series if start <= time <= stop]
    return statistics.mean(values) if values else None


def main(argv=None):
    parser = argparse.ArgumentParser(description="figures of a full-length run")
    parser.add_argument("log")
    parser.add_argument("--from-us", type=float,
                        help="start of the steady window (default: a third into the sampled span)")
    parser.add_argument("--destinations", action="store_true",
                        help="also the share of a link that each destination's copies took in every stream")
    parser.add_argument("--lossless", action="store_true",
                        help="fail unless every drop and refusal counter is read at the end and is zero")
    args = parser.parse_args(argv)

    copies = [] if args.destinations else None
    marks = [] if args.destinations else None
    cells, samples, reads, latencies, errors = read_log(args.log, copies, marks)
    if args.destinations and not destination_table(copies, marks):
        return 1
    if not cells:
        print("%s: no sampling in this run, so no steady-state figures" % args.log)
        report_latencies(latencies)
        if args.lossless:
            print("Loss: FAIL, a lossless run must sample")
            return 1
        return report_errors(errors)
    if len(cells) < 2 * PARTS:
        print("%s: too few samples (%d cells lines) to judge a steady state" % (args.log, len(cells)))
        return 1
    begin, end = cells[0][0], cells[-1][0]
    start = begin + (end - begin) / 3 if args.from_us is None else 1000 * args.from_us
    if not begin <= start < end:
        print("%s: steady window start %.0f us outside the sampled span" % (args.log, start / 1000))
        return 1
    print("Sampled span %.0f to %.0f us, steady window %.0f to %.0f us (%.0f us)"
          % (begin / 1000, end / 1000, start / 1000, end / 1000, (end - start) / 1000))

    # per-part link utilization and occupancy
    bounds = [start + (end - start) * part / PARTS for part in range(PARTS + 1)]
    print()
    print("| window (us) | link 0 | link 1 | link 2 | link 3 | "
          + " | ".join("mean %s" % name for name in SIZES if name in samples) + " |")
    print("|---|---|---|---|---|" + "---|" * sum(name in samples for name in SIZES))
    spreads = {}
    rows = []
    for low, high in zip(bounds, bounds[1:]):
        links = link_rates(cells, low, high)
        levels = [mean_level(samples[name], low, high) for name in SIZES if name in samples]
        rows.append((links, levels))
        print("| %.0f to %.0f | " % (low / 1000, high / 1000)
              + " | ".join("%.1f%%" % (100 * value) for value in links) + " | "
              + " | ".join("-" if value is None else "%.0f" % value for value in levels) + " |")
    for link in range(4):
        values = [row[0][link] for row in rows]
        spreads["link %d" % link] = 100 * (max(values) - min(values))
    for index, name in enumerate(name for name in SIZES if name in samples):
        values = [row[1][index] for row in rows if row[1][index] is not None]
        if values:
            spreads[name] = 100 * (max(values) - min(values)) / SIZES[name]
    whole = link_rates(cells, start, end)
    print()
    print("Link utilization over the steady window: "
          + ", ".join("link %d %.1f%%" % (link, 100 * value) for link, value in enumerate(whole)))
    print("Spread between the %d parts: " % PARTS
          + ", ".join("%s %.2f points" % (name, value) for name, value in spreads.items()))

    # SRAM efficiency from the controller's counters, each counter over its own sample times
    names = ["SRAM_WORDS_WRITTEN", "SRAM_WORDS_READ", "SRAM_TURNAROUNDS", "SRAM_CYCLES_BUSY"]
    if all(name in samples for name in names):
        written, read, turnarounds, busy = [rate(samples[name], start, end) for name in names]
        data = written + read
        print()
        print("SRAM over the steady window: %.1f M words/s written, %.1f M read, %.2f M turnarounds/s, "
              "%.1f M busy cycles/s (%.1f%% of the clock)"
              % (written / 1e6, read / 1e6, turnarounds / 1e6, busy / 1e6, 100 * busy / SRAM_HZ))
        print("SRAM efficiency: %.1f%% data over busy cycles, %.1f%% data over data plus turnarounds, "
              "%.1f%% of the clock carries data" % (100 * data / busy, 100 * data / (data + turnarounds),
                                                    100 * data / SRAM_HZ))
    else:
        print("SRAM counters not sampled: %s" % ", ".join(name for name in names if name not in samples))

    # ingress and copies
    for name, unit in (("FRAMES_GOOD", "frames"), ("COPIES_ENQUEUED", "copies")):
        if name in samples:
            print("%s over the steady window: %.3f M %s/s" % (name, rate(samples[name], start, end) / 1e6,
                                                              unit))

    # occupancy extremes over the whole sampled span
    print()
    for name in SIZES:
        if name in samples:
            values = [value for _, value in samples[name]]
            print("%s: lowest %d, highest %d of %d" % (name, min(values), max(values), SIZES[name]))

    # drops and refusals: sampled counters over the steady window, final reads over the run
    print()
    final = {}
    for name, value in reads:
        final[name] = value
    for name in DROPS:
        parts = []
        if name in samples:
            first, last = at(samples[name], start), at(samples[name], end)
            parts.append("%d in the steady window" % ((last[1] - first[1]) & 0xFFFFFFFF))
        if name in final:
            parts.append("%d at the end" % final[name])
        if parts:
            print("%s: %s" % (name, ", ".join(parts)))
    lost = []
    if args.lossless:
        lost = ["%s %s" % (name, "not read" if name not in final else final[name])
                for name in DROPS if final.get(name) != 0]
        print()
        print("Loss: %s" % ("none, every drop and refusal counter reads 0 at the end" if not lost
                            else "FAIL, " + ", ".join(lost)))

    report_latencies(latencies)
    return report_errors(errors) or (1 if lost else 0)


def report_latencies(latencies):
    if latencies:
        ordered = sorted(ns for ns, _ in latencies)
        ends = [frame_end for _, frame_end in latencies]
        count = len(ordered)
        print()
        print("Latency lines %d, from the packet's last byte to the first bit of its first cell, open and "
              "unbounded probes included (the checker bounds the rest): "
              "min %.0f, median %.0f, 99th percentile %.0f, max %.0f ns"
              % (count, ordered[0], ordered[count // 2], ordered[min(count - 1, (99 * count) // 100)],
                 ordered[-1]))
        print("The frame ended %s ns after its last byte" % ("%.0f" % ends[0] if min(ends) == max(ends)
                                                            else "%.0f to %.0f" % (min(ends), max(ends))))
        print()
        print("| latency (ns) | samples |")
        print("|---|---|")
        step = 250
        for low in range(0, int(ordered[-1]) + step, step):
            number = sum(1 for value in ordered if low <= value < low + step)
            if number:
                print("| %d to %d | %d |" % (low, low + step, number))


def report_errors(errors):
    if errors:
        print()
        print("%d error lines in the log, the first: %s" % (len(errors), errors[0]))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
