#!/usr/bin/env python3
"""Engine port comparison over random scenarios"""

import argparse
import filecmp
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import run_engine_test  # noqa: E402
from run_engine_test import Scenario  # noqa: E402

GAPS = [0, 0, 0, 0, 1, 1, 2, 3, 4, 6, 9, 13, 21, 40]
STEPS = [0x0010, 0x1000, 0x6000, 0xffff]
REGULARIZATIONS = [0, 0x0100, 0xffff]


# A task stream with the scheduler's timing: slots T apart, any gap between
# frames, and quiet, fresh and freeze frames as in the unit scenarios.
def random_scenario(rng, number):
    frames = rng.randint(20, 64)
    engine = rng.randint(0, 3)
    count = 12 if rng.random() < 0.7 else rng.randint(3 * engine + 1, 12)
    gaps = [rng.choice(GAPS) for _ in range(frames)]
    quiet = tuple(f for f in range(2, frames) if rng.random() < 0.06)
    fresh = tuple(f for f in range(2, frames) if rng.random() < 0.04)
    freeze = tuple(p for p in range(frames // 2) if rng.random() < 0.1)
    return Scenario("random_%d" % number, engine, rng.randint(0, 15), count, frames, gaps, rng.randint(1, 10 ** 6),
                    freeze_pairs=freeze, fresh_frames=fresh, quiet_frames=quiet,
                    step=rng.choice(STEPS), regularization=rng.choice(REGULARIZATIONS))


def first_difference(left, right):
    with open(left) as a, open(right) as b:
        for number, (x, y) in enumerate(zip(a, b), 1):
            if x != y:
                return "line %d: %s | %s" % (number, x.strip(), y.strip())
    return "one log is longer"


def main():
    parser = argparse.ArgumentParser(description="Run the same random engine scenarios on rtl/fbc_engine.sv and on "
                                     "another engine source, and compare the port logs cycle by cycle.")
    parser.add_argument("other", help="engine source to compare, relative to the repository root")
    parser.add_argument("--package", default="rtl/fbc_pkg.sv")
    parser.add_argument("--build", default="build/engine/compare")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--scenarios", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    package = os.path.join(ROOT, args.package)
    taps = run_engine_test.package_value("TAPS", package)

    # build both testbenches
    folders = {}
    binaries = {}
    for side, engine in (("rtl", "rtl/fbc_engine.sv"), ("other", args.other)):
        folders[side] = os.path.join(ROOT, args.build, side)
        os.makedirs(folders[side], exist_ok=True)
        binaries[side] = run_engine_test.build(folders[side], package, args.threads, engine)

    # run each stream on both and compare
    rng = random.Random(args.seed)
    same = 0
    differ = 0
    for number in range(args.scenarios):
        scenario = random_scenario(rng, number)
        for side in ("rtl", "other"):
            run_engine_test.run(scenario, binaries[side], folders[side], taps)
        left = os.path.join(folders["rtl"], scenario.name + ".log")
        right = os.path.join(folders["other"], scenario.name + ".log")
        if filecmp.cmp(left, right, shallow=False):
            same += 1
        else:
            differ += 1
            print("  %s differs (engine %d, first %d, count %d, %d frames): %s"
                  % (scenario.name, scenario.engine, scenario.first, scenario.count, scenario.frames,
                     first_difference(left, right)), flush=True)
        if (number + 1) % 50 == 0:
            print("compared %d of %d scenarios, %d differ" % (number + 1, args.scenarios, differ), flush=True)
    print("%d passed, %d failed" % (same, differ))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
