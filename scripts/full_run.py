#!/usr/bin/env python3
# Full-length runs: generate each stimulus into build/, run them side by side, check and summarize

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stream_us(path):
    with open(path) as handle:
        steps = json.load(handle).get("steps", [])
    return sum(step.get("duration_us", 0) for step in steps if isinstance(step, dict))


def main(argv=None):
    parser = argparse.ArgumentParser(description="run tests/cases/full_*.json under Verilator")
    parser.add_argument("names", nargs="*", help="full_<name> or tests/cases/full_<name>.json (default: all)")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FULL_JOBS", "4")))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("FULL_TIMEOUT", "10800")),
                        help="seconds for each simulation")
    args = parser.parse_args(argv)

    build = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
    stimuli = os.path.join(build, "full")
    if args.names:
        paths = []
        for name in args.names:
            base = os.path.basename(name)
            base = base[:-5] if base.endswith(".json") else base
            paths.append(os.path.join(ROOT, "tests", "cases", base + ".json"))
    else:
        # longest first, so the longest run does not start last
        paths = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "full_*.json")),
                       key=lambda path: (-stream_us(path), path))
    missing = [path for path in paths if not os.path.isfile(path)]
    if not paths or missing:
        print("full_run: no scenario %s" % (" ".join(missing) or "tests/cases/full_*.json"))
        return 1

    # stimulus, generated afresh every time
    status = subprocess.call([sys.executable, "-m", "refmodel.scenario", "--out", stimuli] + paths, cwd=ROOT)
    if status != 0:
        print("full_run: stimulus generation failed")
        return 1
    names = [os.path.basename(path)[:-5] for path in paths]

    # simulate and check against the reference model, taking departures from each log
    environment = dict(os.environ, TB_FAST="1", TB_JOBS=str(args.jobs), TB_TIMEOUT=str(args.timeout),
                       TB_CHECK_ARGS="--from-log --time-limit 1800", BUILD=build)
    status = subprocess.call([os.path.join(ROOT, "tb", "top", "run.sh")]
                             + [os.path.join(stimuli, name + ".stim") for name in names],
                             cwd=ROOT, env=environment)

    # figures; a known miss fails its own figures too, which does not fail the run
    known_path = os.path.join(ROOT, "tests", "cases", "known_failures.txt")
    known = set()
    if os.path.isfile(known_path):
        with open(known_path) as handle:
            known = {line.split()[0] for line in handle if line.strip()}
    failed = status != 0
    for name in names:
        log = os.path.join(build, "tb_top_fast", name + ".log")
        summary = os.path.join(stimuli, name + ".summary")
        # a scenario may ask for more figures ("summary": options of full_summary.py)
        with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
            options = json.load(handle).get("summary", [])
        with open(summary, "w") as handle:
            result = subprocess.call([sys.executable, os.path.join(ROOT, "scripts", "full_summary.py"), log]
                                     + options,
                                     stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        print("%s: figures in %s%s" % (name, summary, "" if result == 0 else " (summary failed)"))
        failed = failed or (result != 0 and name not in known)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
