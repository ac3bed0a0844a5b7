#!/usr/bin/env python3
# Waiting places of the group splitter: the full_rate mix through a splitter of fixed packet times

import argparse
import collections
import json
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_NS = 1000 / 90
WORD_NS = 10.0


def packet_cycles(fanout, slow_from, slow_copy, slow_packet):
    if fanout >= slow_from:
        return slow_copy * fanout + slow_packet
    return fanout + 8


def replay(frames, fanouts, places, times):
    now = 0.0
    free_at = 0.0
    waiting = collections.deque()
    refused = 0
    deepest = 0
    for group, length, gap in frames:
        now += (6 + (length + 1) // 2 + gap) * WORD_NS
        while waiting and free_at <= now:
            free_at += waiting.popleft()
        fanout = fanouts[group]
        if fanout == 1:
            continue
        work = packet_cycles(fanout, *times) * CORE_NS
        if free_at <= now and not waiting:
            free_at = now + work
        elif len(waiting) >= places:
            refused += 1
        else:
            waiting.append(work)
            deepest = max(deepest, len(waiting))
    return refused, deepest


def main(argv=None):
    parser = argparse.ArgumentParser(description="refusals of the splitter's backlog by number of waiting places")
    parser.add_argument("--scenario", default=os.path.join(ROOT, "tests", "cases", "full_rate.json"))
    parser.add_argument("--packets", type=int, default=3000000)
    parser.add_argument("--places", type=int, nargs="+", default=[3, 4, 5, 6, 8, 12])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    with open(args.scenario) as handle:
        steps = json.load(handle)["steps"]
    table = [step for step in steps if step.get("op") == "groups"]
    stream = [step for step in steps if step.get("op") == "stream"]
    if len(table) != 1 or len(stream) != 1:
        print("splitter_backlog: %s needs one groups step and one stream step" % args.scenario)
        return 1
    fanouts = {int(group): len(destinations) for group, destinations in table[0]["groups"].items()}
    groups = [int(group) for group, count in stream[0]["groups"].items() for _ in range(count)]
    lengths = [int(length) for length, count in stream[0]["lengths"].items() for _ in range(count)]
    gap = stream[0].get("gap", 2)

    # shuffled decks of groups and lengths, as the scenario generator deals them
    generator = random.Random(args.seed)
    frames = []
    group_deck, length_deck = [], []
    while len(frames) < args.packets:
        if not group_deck:
            group_deck = groups[:]
            generator.shuffle(group_deck)
        if not length_deck:
            length_deck = lengths[:]
            generator.shuffle(length_deck)
        frames.append((group_deck.pop(), length_deck.pop(), gap))

    # fanouts of 16 and more at the slowest seen in full_rate, and the fast times
    print("| places | refused, slow large fanouts | most waiting | refused, fast | most waiting |")
    print("|---|---|---|---|---|")
    for places in args.places:
        slow = replay(frames, fanouts, places, (16, 2.7, 47))
        fast = replay(frames, fanouts, places, (99, 1, 8))
        print("| %d | %d | %d | %d | %d |" % (places, slow[0], slow[1], fast[0], fast[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
