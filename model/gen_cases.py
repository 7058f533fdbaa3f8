#!/usr/bin/env python3
"""Test case generator"""

import argparse
import filecmp
import math
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import top, vectors  # noqa: E402
from fbc_model.arith import rs, unpack  # noqa: E402
from fbc_model.config import CONTROL, PLAN, REGULARIZE, STATUS, STEP, ID, header  # noqa: E402
from fbc_model.stimulus import CaseBuilder  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# adaptation settings of the cases that cancel
STEP_SIZE = 0x6000
REGULARIZATION = 0x0100


def plan(first, count):
    return (count << 8) | first


def workload():
    case = CaseBuilder(seed=101, bands=(0, 12))
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(300)
    return case


def narrow():
    case = CaseBuilder(seed=202, tones=[0.27, 0.305, 0.34, 0.41, 0.47, 0.52, 0.58])
    case.write(PLAN, [plan(4, 3), STEP_SIZE, REGULARIZATION])
    case.frames(100)
    case.write(PLAN, [plan(4, 6)])
    case.frames(96)
    case.read(PLAN, 1)
    case.frames(4)
    return case


def plan_change():
    case = CaseBuilder(seed=303)
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(40)

    # move first by 2, in the middle of a frame
    case.samples(3)
    case.write(PLAN, [plan(2, 12)])
    case.frames(30)

    # move first by 5, right after a phase-0 frame
    case.to_frame(2 * (case.frame // 2) + 1)
    case.write(PLAN, [plan(7, 12)])
    case.frames(30)

    # move first by 11 and narrow to 6 subbands for 24 frames
    case.to_frame(2 * ((case.frame + 1) // 2))
    case.write(PLAN, [plan(2, 6)])
    case.frames(24)

    # return to 12, then lower to 9
    case.write(PLAN, [plan(2, 12)])
    case.frames(30)
    case.samples(5)
    case.write(PLAN, [plan(2, 9)])
    case.frames(30)
    return case


def malformed(case, words, last_index=None):
    """Send a bad packet, read STATUS, clear packet_error and read again."""
    case.raw(words, last_index)
    case.samples(5)
    case.read(STATUS, 1)
    case.frames(1)
    case.write(STATUS, [0x2])
    case.read(STATUS, 1)
    case.frames(2)


def packets():
    case = CaseBuilder(seed=404)
    case.frames(4)

    # read every register, one at a time and together
    for address in range(6):
        case.read(address, 1)
        case.samples(3)
    case.read(CONTROL, 6)
    case.frames(2)

    # write, then read back before and after the values are taken
    case.write(STEP, [0x2000, 0x0080])
    case.read(STEP, 2)
    case.frames(3)
    case.write(CONTROL, [0x0, plan(1, 10), 0x3000, 0x0200, 0x0])
    case.read(CONTROL, 6)
    case.frames(4)

    # send a second write right after the frame that takes the first
    case.to_frame(2 * (case.frame // 2) + 2)
    case.write(STEP, [0x4001])
    case.frames(1)
    case.write(PLAN, [plan(3, 12)])
    case.read(PLAN, 2)
    case.frames(4)

    # send malformed packets
    malformed(case, [header(0, CONTROL, 1)])
    malformed(case, [header(3, CONTROL, 1)])
    malformed(case, [header(2, CONTROL, 0)])
    malformed(case, [header(1, CONTROL, 9)] + [0] * 9)
    malformed(case, [header(2, 6, 1)])
    malformed(case, [header(2, STATUS, 3)])
    malformed(case, [header(1, ID, 1), 0x12345678])
    malformed(case, [header(1, PLAN, 1), plan(0, 0)])
    malformed(case, [header(1, PLAN, 1), plan(0, 13)])
    malformed(case, [header(1, STEP, 2), 0x1111, 0x0040], last_index=1)
    malformed(case, [header(1, STEP, 1), 0x1111, 0x0040])
    malformed(case, [header(2, CONTROL, 1), 0x0])

    # leave out rx_last, so the next sample ends the packet
    malformed(case, [header(1, STEP, 1), 0x0800], last_index=-1)

    # truncate a read
    malformed(case, [header(2, CONTROL, 6)], last_index=-1)

    # write 0, which leaves packet_error set
    case.raw([header(2, 7, 1)])
    case.samples(2)
    case.write(STATUS, [0x0])
    case.read(STATUS, 1)
    case.frames(2)
    case.write(STATUS, [0x3])
    case.read(CONTROL, 6)
    case.frames(30)
    return case


def squelch_freeze():
    case = CaseBuilder(seed=505, bands=(0, 12))
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(40)

    # turn squelch on and off, then refill
    case.write(CONTROL, [0x1])
    case.frames(10)
    case.write(CONTROL, [0x0])
    case.frames(54)

    # turn freeze on and off
    case.write(CONTROL, [0x2])
    case.frames(20)
    case.write(CONTROL, [0x0])
    case.frames(20)

    # squelch and lower the count right after a full frame
    case.write(CONTROL, [0x1, plan(0, 9)])
    case.frames(10)
    case.write(CONTROL, [0x0, plan(0, 12)])
    case.frames(40)
    return case


def burst():
    case = CaseBuilder(seed=606, bands=(2, 12))
    case.write(PLAN, [plan(2, 12), STEP_SIZE, REGULARIZATION])
    case.frames(60)

    # drop four subbands for six frames with a burst of 14 dB in the gap
    case.write(PLAN, [plan(2, 8)])
    case.frames(6, gain=5, near_gain=30)
    case.write(PLAN, [plan(2, 12)])
    case.frames(60)
    return case


def reset_a():
    case = CaseBuilder(seed=707)
    case.write(PLAN, [plan(5, 7), 0x3000, 0x0200])
    case.frames(40)
    case.write(CONTROL, [0x2])
    case.read(CONTROL, 6)
    case.frames(40)
    return case


def reset_b():
    case = CaseBuilder(seed=808)
    case.read(CONTROL, 6)
    case.frames(60)
    case.read(STATUS, 1)
    case.frames(2)
    return case


def late_ref():
    case = CaseBuilder(seed=909, bands=(0, 12))
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(120)
    return case


def back_to_back():
    case = CaseBuilder(seed=1010, bands=(3, 9))
    case.write(PLAN, [plan(3, 9), STEP_SIZE, REGULARIZATION])
    case.frames(10)

    # write behind write, merged into one change, then a read behind both
    case.write(STEP, [0x5000])
    case.write(REGULARIZE, [0x0180])
    case.read(STEP, 2)
    case.frames(6)

    # a write and reads right behind a read, so their words wait behind its header
    case.read(CONTROL, 6)
    case.write(STEP, [0x6000, 0x0100])
    case.read(ID, 1)
    case.read(STATUS, 1)
    case.frames(6)

    # two changes pending at once, the second one merged from two packets
    case.to_frame(2 * ((case.frame + 1) // 2))
    case.samples(3)
    case.write(PLAN, [plan(5, 7)])
    case.samples(16)
    case.write(PLAN, [plan(9, 11)])
    case.write(STEP, [0x4000])
    case.read(PLAN, 2)
    case.frames(8)

    # every count from 1 to 12, with first moving round the bands
    for first, count in [(0, 1), (15, 2), (6, 3), (6, 4), (11, 5), (1, 7), (8, 8), (13, 10), (4, 11), (10, 12)]:
        case.write(PLAN, [plan(first, count)])
        case.frames(6)

    # freeze and a full write of every register, STATUS cleared with it
    case.write(CONTROL, [0x2, plan(2, 12), 0x7000, 0x0300, 0x3])
    case.read(CONTROL, 6)
    case.frames(8)
    case.write(CONTROL, [0x0])
    case.frames(12)
    return case


class DirectEcho(CaseBuilder):
    """RX is the reference times one complex gain, with no delay, plus the near-end noise."""

    def __init__(self, seed, gain=(-29491, 11469), **options):
        super().__init__(seed, **options)
        self.gain = gain

    def _echo(self):
        value = self.history[-1]
        return (rs(self.gain[0] * value[0] - self.gain[1] * value[1], 14),
                rs(self.gain[0] * value[1] + self.gain[1] * value[0], 14))


class Pattern:
    """Reference that repeats a fixed run of eight samples."""

    def __init__(self, values):
        self.values = values
        self.index = 0

    def sample(self):
        value = self.values[self.index % len(self.values)]
        self.index += 1
        return value


# Eight-sample patterns whose band 6 rounds within a few units of a half LSB in the
# analysis, so that an error in the low product bits shows in every frame.
PATTERNS = [
    [(4356, -968), (-1653, -4086), (5631, -4144), (-1944, 47), (1075, -3175), (-1276, -5539), (-4000, -5896), (2656, 3746)],
    [(-308, 1328), (-1283, -2626), (-505, 5895), (-153, -3240), (-3372, -3160), (239, 4971), (-5079, -5913), (-2822, -2644)],
    [(-58, 3657), (-4834, 2052), (5305, 4125), (-1445, 5055), (1748, 879), (-4788, 2480), (-4049, 260), (-5664, -4371)],
]


def loud_echo():
    case = DirectEcho(seed=1212, reference_level=-24.0)
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(200)

    # hold each pattern long enough to fill the 64-sample delay lines
    noise = case.reference
    for values in PATTERNS:
        case.reference = Pattern(values)
        case.frames(16)
    case.reference = noise
    case.frames(20)

    # clip both streams, so the filterbanks and the engines saturate
    case.frames(12, gain=20, near_gain=3000)
    case.frames(10)

    # squelch inside a clipped stretch, then refill
    case.write(CONTROL, [0x1])
    case.frames(6, gain=20, near_gain=3000)
    case.write(CONTROL, [0x0])
    case.frames(40)
    case.frames(4, gain=50, near_gain=5000)
    case.frames(10)
    return case


def refill_plan():
    case = CaseBuilder(seed=1313, bands=(0, 12))
    case.write(PLAN, [plan(0, 12), STEP_SIZE, REGULARIZATION])
    case.frames(30)

    # narrow the plan, squelch, then clear the squelch with the full plan, so bands 6 to 11
    # keep their old coefficients through the refill and restart from zero after it
    case.write(PLAN, [plan(0, 6)])
    case.frames(10)
    case.write(CONTROL, [0x1])
    case.frames(6)
    case.write(CONTROL, [0x0, plan(0, 12)])
    case.frames(40)
    return case


def squelch_add():
    case = DirectEcho(seed=1414, gain=(14746, 0), reference_level=-12.0, near_level=-60.0)
    case.write(PLAN, [plan(4, 3), 0x4000])
    case.frames(150)

    # move the plan away, so bands 4 to 6 keep the coefficients of an echo gain of 0.9
    case.write(PLAN, [plan(10, 3)])
    case.gain = (819, 0)
    case.frames(20)

    # squelch, take bands 4 to 6 back at a squelched frame and clear the squelch four frames
    # later, so G is frame 179 and G+24 is frame 203
    case.write(CONTROL, [0x1])
    case.frames(4)
    case.write(PLAN, [plan(4, 3)])
    case.frames(4)
    case.write(CONTROL, [0x0])
    case.frames(41)
    return case


def refill_quiet():
    case = CaseBuilder(seed=1515, bands=(0, 12))
    case.write(PLAN, [plan(0, 4), STEP_SIZE, REGULARIZATION])
    case.frames(40)
    case.write(PLAN, [plan(8, 4)])
    case.frames(36)

    # squelch frames 77 to 86, so G is frame 87, then take bands 0 to 3 back at refill frame 90
    case.write(CONTROL, [0x1])
    case.frames(10)
    case.write(CONTROL, [0x0])
    case.frames(4)
    case.write(PLAN, [plan(0, 4)])
    case.frames(40)
    return case


def refill_squelch():
    case = CaseBuilder(seed=1616, bands=(0, 12))
    case.write(PLAN, [plan(0, 4), STEP_SIZE, REGULARIZATION])
    case.frames(40)

    # squelch and move to bands 8 to 11 at a squelched frame, so G is frame 47
    case.write(CONTROL, [0x1])
    case.frames(4)
    case.write(PLAN, [plan(8, 4)])
    case.frames(2)
    case.write(CONTROL, [0x0])
    case.frames(6)

    # squelch again inside the refill and take bands 0 to 3 back, so G is frame 59
    case.write(CONTROL, [0x1])
    case.frames(4)
    case.write(PLAN, [plan(0, 4)])
    case.frames(2)
    case.write(CONTROL, [0x0])
    case.frames(40)
    return case


CASE_LIST = [
    ("workload", workload),
    ("narrow", narrow),
    ("plan_change", plan_change),
    ("packets", packets),
    ("squelch_freeze", squelch_freeze),
    ("burst", burst),
    ("reset_a", reset_a),
    ("reset_b", reset_b),
    ("late_ref", late_ref),
    ("back_to_back", back_to_back),
    ("loud_echo", loud_echo),
    ("refill_plan", refill_plan),
    ("squelch_add", squelch_add),
    ("refill_quiet", refill_quiet),
    ("refill_squelch", refill_squelch),
]


def power_db(samples):
    if not samples:
        return float("nan")
    total = sum(i * i + q * q for i, q in samples) / len(samples)
    return 10.0 * math.log10(max(total, 1e-3) / 32768.0 ** 2)


def summary(name, case, model):
    """Print sizes and the residual power in steps of 50 frames."""
    outputs = [unpack(word.data) for word in model.output if word.tag == 0]
    replies = sum(1 for word in model.output if word.tag == 1 and word.last)
    frames = len(model.records)
    print("  %s: %d rx words, %d ref words, %d out words, %d frames, %d replies, status 0x%x"
          % (name, len(case.rx_words), len(case.ref_words), len(model.output), frames, replies,
             model.registers.status))
    received = [unpack(data) for tag, last, data in case.rx_words if tag == 0]
    line = []
    for start in range(0, frames, 50):
        stop = min(frames, start + 50)
        line.append("%d-%d: rx %.1f out %.1f" % (start, stop - 1, power_db(received[8 * start:8 * stop]),
                                                 power_db(outputs[8 * start:8 * stop])))
    print("    power in dBFS per 50 frames: " + ", ".join(line))
    determinants = [value for record in model.records for value in record.determinants]
    if determinants:
        print("    %d solves, smallest regularized determinant %d" % (len(determinants), min(determinants)))
    return determinants


def generate(folder):
    """Write every case; return the names of cases with a determinant below 1."""
    failed = []
    for name, function in CASE_LIST:
        case = function()
        case.finish()
        model = top.run(case.rx_words, case.ref_words)
        if len(case.rx_words) - sum(word[0] for word in case.rx_words) != len(case.ref_words):
            raise RuntimeError("%s: RX and reference sample counts differ" % name)
        out_words = [(word.tag, word.last, word.data) for word in model.output]
        vectors.write_case(os.path.join(folder, name), case.rx_words, case.ref_words, out_words)
        determinants = summary(name, case, model)
        if determinants and min(determinants) < 1:
            failed.append(name)
    return failed


def compare(expected, produced):
    problems = []
    for name, _ in CASE_LIST:
        for file_name in vectors.FILES:
            left = os.path.join(expected, name, file_name)
            right = os.path.join(produced, name, file_name)
            if not os.path.exists(left):
                problems.append("missing " + left)
            elif not filecmp.cmp(left, right, shallow=False):
                problems.append("differs " + left)
    known = set(name for name, _ in CASE_LIST)
    if os.path.isdir(expected):
        for entry in sorted(os.listdir(expected)):
            if os.path.isdir(os.path.join(expected, entry)) and entry not in known:
                problems.append("unknown case folder " + entry)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of feldspar-fbc into tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASES, help="folder to write the cases into")
    arguments = parser.parse_args()

    if arguments.check:
        scratch = tempfile.mkdtemp(prefix="fbc_cases_")
        try:
            print("regenerating into %s" % scratch)
            problems = ["determinant below 1 in " + name for name in generate(scratch)]
            problems += compare(CASES, scratch)
        finally:
            shutil.rmtree(scratch)
        for problem in problems:
            print("FAIL: " + problem)
        if problems:
            return 1
        print("all %d cases match" % len(CASE_LIST))
        return 0

    print("writing cases into %s" % arguments.output)
    failed = generate(arguments.output)
    for name in failed:
        print("FAIL: regularized determinant below 1 in " + name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
