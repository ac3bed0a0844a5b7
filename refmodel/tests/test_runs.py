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

    def test_bad_runs(self):
        two_links = dict(LINK_1, **{"8": [30], "9": [13, 22]})
        for run, groups, text in (
                (dict(RUN, count=32), None, "a run of 32 needs as many queues"),
                (dict(RUN, behind=[dict(RUN["behind"][0], position=10)]), None, "do not fit a run of 12"),
                (RUN, dict(LINK_1, **{"9": [12, 22]}), "group 9 must hold two destinations"),
                (RUN, two_links, "a run takes the groups of one link"),
                (dict(RUN, groups=[1, 2, 9]), None, "group 9 does not hold exactly one destination")):
            with self.assertRaisesRegex(ScenarioError, text):
                build(run, groups)


if __name__ == "__main__":
    unittest.main()
