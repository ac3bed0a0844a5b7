import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from refmodel.check import Checker, example_log  # noqa: E402
from refmodel.model import ScenarioError  # noqa: E402
from refmodel.scenario import Builder  # noqa: E402
from refmodel.stimulus import parse_stimulus  # noqa: E402

LINK_1 = {str(k + 1): [4 * k + 1] for k in range(8)}


def spec(run, groups=None):
    groups = dict(LINK_1, **{"9": [13, 22]}) if groups is None else groups
    return {"title": "run", "seed": 5, "steps": [
        {"op": "groups", "groups": groups}, dict({"op": "fanout_one_run"}, **run), {"op": "drain"},
        {"op": "finish"}]}


def build(run, groups=None):
    return Builder("run", spec(run, groups)).build()


RUN = {"groups": list(range(1, 9)), "count": 12, "lengths": [40, 56], "bound": 2000,
       "behind": [{"group": 9, "class": 2, "lengths": [40, 112], "position": 4, "after": 3}]}


class FanoutOneRunTest(unittest.TestCase):
    def commands(self, builder):
        return parse_stimulus(builder.text())

    def test_run_of_one_link(self):
        builder = build(RUN)
        commands = self.commands(builder)
        names = [command.name for command in commands]
        start = names.index("mark")
        run = commands[start + 1:names.index("mark", start + 1)]
        frames = [command for command in run if command.name == "frame"]
        self.assertEqual(len(frames), 14)
        self.assertTrue(all(command.args[4] == 2 and 40 <= command.args[2] <= 112 for command in frames))

        # every measured frame into its own queue of link 1, the probe into the fanout-two copy's
        queues = [command.args[1] for command in run if command.name in ("expect_latency", "probe")]
        self.assertEqual(len(set(queues)), 13)
        self.assertTrue(all((queue >> 2) & 3 == 1 for queue in queues))
        kinds = [command.name for command in run if command.name != "frame"]
        self.assertEqual(kinds.count("probe"), 1)
        fanout_two = next(index for index, command in enumerate(run) if command.name == "frame"
                          and command.args[0] == 9)
        probe = next(index for index, command in enumerate(run) if command.name == "probe")
        self.assertEqual(run[probe].args[1], 4 * 13 + 2)
        self.assertEqual([command.name for command in run[fanout_two + 1:probe]].count("frame"), 3)

        # the probe waits on both reads of the fanout-two packet; a passing log exists
        expectation = builder.model.expectation()
        condition = [entry for entry in expectation["latencies"] if "copies" in entry]
        self.assertEqual(len(condition), 1)
        self.assertEqual(condition[0]["copies"][0][2], 2)
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])

    def test_fixed_start(self):
        behind = [dict(RUN["behind"][0], position=1, after=2)]
        builder = build(dict(RUN, order=[7, 37, 21], sizes=[44, 55, 40, 41, 42], behind=behind))
        commands = self.commands(builder)
        measured = [(command, commands[index + 1]) for index, command in enumerate(commands)
                    if command.name in ("expect_latency", "probe")]
        self.assertEqual([command.args[1] for command, _ in measured[:3]], [7, 37, 21])
        self.assertEqual([frame.args[2] for _, frame in measured[:5]], [44, 55, 40, 41, 42])

        # the probe keeps its place among the fixed frames, and the rest of the run is drawn
        self.assertEqual([command.name for command, _ in measured].index("probe"), 3)
        self.assertEqual(measured[3][0].args[1], 4 * 13 + 2)
        queues = [command.args[1] for command, _ in measured if command.name == "expect_latency"]
        self.assertEqual(len(set(queues)), 12)
        expectation = builder.model.expectation()
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])

    def test_bad_runs(self):
        two_links = dict(LINK_1, **{"8": [30], "9": [13, 22]})
        for run, groups, text in (
                (dict(RUN, count=32), None, "a run of 32 needs as many queues"),
                (dict(RUN, behind=[dict(RUN["behind"][0], position=10)]), None, "do not fit a run of 12"),
                (RUN, dict(LINK_1, **{"9": [12, 22]}), "group 9 must hold two destinations"),
                (RUN, two_links, "a run takes the groups of one link"),
                (dict(RUN, groups=[1, 2, 9]), None, "group 9 does not hold exactly one destination"),
                (dict(RUN, order=[54]), None, r"first queues \[54\] are not free queues of link 1"),
                (dict(RUN, order=[8]), None, "are not free queues"),
                (dict(RUN, order=[5, 5]), None, "are not free queues")):
            with self.assertRaisesRegex(ScenarioError, text):
                build(run, groups)


LINK_0 = dict({str(k + 1): [4 * k] for k in range(8)}, **{"9": [4, 20], "10": [24, 25], "11": [16, 18]})
AHEAD = {"op": "ordinary_ahead_runs", "groups": list(range(1, 9)), "runs": 3, "count": [10, 12],
         "lengths": [40, 56], "bound": 2000, "load": {"group": 9, "class": 2, "length": 1500, "cells": 240},
         "pairs": [{"group": 10, "class": 3, "lengths": [40, 56], "after": [3, 7]},
                   {"group": 11, "class": 3, "lengths": [40, 56], "after": [5, 9], "every": 2}]}


def build_ahead(step, groups=LINK_0):
    return Builder("ahead", {"title": "ahead", "seed": 3, "steps": [
        {"op": "groups", "groups": groups}, step, {"op": "finish"}]}).build()


class OrdinaryAheadRunsTest(unittest.TestCase):
    def test_runs_behind_ordinary_copies(self):
        builder = build_ahead(AHEAD)
        commands = parse_stimulus(builder.text())
        names = [command.name for command in commands]

        # one catch-up after the group writes, none between runs, so every frame time is exact
        first = names.index("at", 1)
        self.assertNotIn("at", names[first + 1:])
        last = len(names) - 1 - names[::-1].index("mark")
        self.assertFalse(any(name.startswith("spi") or name == "drain" for name in names[first:last]))

        # the load fills link 0 before the first run and is topped up between runs
        runs = []
        load = []
        for index, command in enumerate(commands[first:], first):
            if command.name == "mark" and command.args[0] == "run":
                runs.append(commands[index + 1:names.index("mark", index + 1)])
                load.append(0)
            elif command.name == "frame" and command.args[0] == 9 and runs:
                load[-1] += 1
        before = [command for command in commands[first:names.index("mark", first)] if command.name == "frame"]
        self.assertEqual(len(runs), 3)
        self.assertGreaterEqual(len(before), 5)
        self.assertTrue(all(tuple(command.args[:3]) == (9, 2, 1500) for command in before))
        self.assertGreaterEqual(sum(load), 1)

        seen = set()
        for number, run in enumerate(runs):
            frames = [command for command in run if command.name == "frame"]
            pairs = [10, 11] if number % 2 == 0 else [10]
            self.assertEqual([command.args[0] for command in frames[:len(pairs)]], pairs)
            self.assertEqual([command.args[0] for command in frames if command.args[0] in (10, 11)], pairs)
            self.assertTrue(all(command.args[4] == 2 and 40 <= command.args[2] <= 56 for command in frames))
            self.assertTrue(10 + len(pairs) * 2 <= len(frames) <= 12 + len(pairs) * 2)

            # a probe into each pair's queue of link 0, after 3 to 7 and 5 to 9 frames of the run
            measured = [command for command in run if command.name in ("expect_latency", "probe")]
            queues = [command.args[1] for command in measured]
            for queue, low, high in [(99, 3, 7), (67, 5, 9)][:len(pairs)]:
                place = queues.index(queue)
                self.assertEqual(measured[place].name, "probe")
                self.assertTrue(low <= len([queue for queue in queues[:place] if queue not in (99, 67)]) <= high)
            run_queues = [queue for queue in queues if queue not in (99, 67)]
            self.assertEqual(len(set(run_queues)), len(run_queues))
            self.assertTrue(all((queue >> 2) & 3 == 0 for queue in run_queues))
            self.assertFalse(set(run_queues) & {18, 82, 99, 67})

            # a queue that an earlier run used holds its copies for the model, so it is a probe
            for command in measured:
                if command.args[1] in run_queues:
                    self.assertEqual(command.name, "probe" if command.args[1] in seen else "expect_latency")
            seen |= set(run_queues)

        # every probe waits on reads, and a passing log exists
        expectation = builder.model.expectation()
        conditional = [entry for entry in expectation["latencies"] if "copies" in entry]
        self.assertGreater(len(conditional), 3)
        pair = [entry for entry in conditional if entry["queue"] == 99][0]
        self.assertEqual(pair["copies"][-1][2], 2)
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])

    # P0 copies of up to three cells of drawn classes, each later P1 zero to two run frames after the one
    # before, and a third pair in every second run
    def test_pairs_that_follow(self):
        groups = dict(LINK_0, **{"10": [28, 30], "11": [12, 14], "12": [20, 22]})
        step = dict(AHEAD, runs=4, count=[12, 14], pairs=[
            {"group": 10, "class": 0, "lengths": [113, 168], "after": [3, 4]},
            {"group": 11, "classes": [1, 3], "lengths": [40, 56], "follow": [0, 2]},
            {"group": 12, "classes": [0, 2], "lengths": [40, 56], "follow": [1, 1], "every": 2}])
        step["load"] = dict(step["load"], group=9)
        builder = build_ahead(step, groups)
        commands = parse_stimulus(builder.text())
        names = [command.name for command in commands]
        runs = [commands[index + 1:names.index("mark", index + 1)] for index, command in enumerate(commands)
                if command.name == "mark" and command.args[0] == "run"]
        self.assertEqual(len(runs), 4)
        for number, run in enumerate(runs):
            frames = [command for command in run if command.name == "frame"]
            pairs = [10, 11, 12] if number % 2 == 0 else [10, 11]
            self.assertEqual([command.args[0] for command in frames[:len(pairs)]], pairs)
            self.assertTrue(113 <= frames[0].args[2] <= 168)
            classes = [command.args[1] for command in frames[:len(pairs)]]
            self.assertEqual(classes[0], 0)
            self.assertIn(classes[1], (1, 3))
            if len(pairs) == 3:
                self.assertIn(classes[2], (0, 2))

            # each probe's place counted in run frames, the pair queues left out of the run
            pair_queues = [4 * destination + klass for destination, klass in zip((28, 12, 20), classes)]
            places = {}
            count = 0
            for index, command in enumerate(run):
                if command.name == "probe" and command.args[1] in pair_queues:
                    places[command.args[1]] = count
                elif command.name in ("expect_latency", "probe"):
                    count += 1
            self.assertEqual(sorted(places), sorted(pair_queues))
            first, second = places[pair_queues[0]], places[pair_queues[1]]
            self.assertIn(first, (3, 4))
            self.assertTrue(first <= second <= first + 2)
            if len(pairs) == 3:
                self.assertEqual(places[pair_queues[2]], second + 1)

        expectation = builder.model.expectation()
        self.assertEqual(Checker(expectation).run(example_log(expectation)).errors, [])

    def test_first_pair_needs_after(self):
        step = dict(AHEAD, pairs=[dict(AHEAD["pairs"][0], follow=[0, 2])])
        del step["pairs"][0]["after"]
        with self.assertRaisesRegex(ScenarioError, "first pair of a run needs its `after`"):
            build_ahead(step)

    def test_fixed_runs(self):
        step = dict(AHEAD, runs=2, count=[14, 14], order=[17, 83, 35], sizes=[44, 55, 44, 40])
        commands = parse_stimulus(build_ahead(step).text())
        names = [command.name for command in commands]
        runs = [commands[index + 1:names.index("mark", index + 1)] for index, command in enumerate(commands)
                if command.name == "mark" and command.args[0] == "run"]
        for run in runs:
            measured = [(command, run[index + 1]) for index, command in enumerate(run)
                        if command.name in ("expect_latency", "probe")]
            self.assertEqual([command.args[1] for command, _ in measured[:3]], [17, 83, 35])
            self.assertEqual([frame.args[2] for _, frame in measured[:4]], [44, 55, 44, 40])

    def test_bad_load(self):
        for groups, text in ((dict(LINK_0, **{"9": [4, 21]}), "must hold destinations of link 0 only"),
                             (dict(LINK_0, **{"10": [24, 28]}), "group 10 must hold two destinations")):
            with self.assertRaisesRegex(ScenarioError, text):
                build_ahead(AHEAD, groups)


if __name__ == "__main__":
    unittest.main()
