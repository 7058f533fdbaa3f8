#!/usr/bin/env python3
"""Filterbank unit tests against the reference model"""

import argparse
import math
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fbc_model import filterbank  # noqa: E402
from fbc_model.arith import pack, sat  # noqa: E402

BUILD = os.path.join(ROOT, "build", "filterbank")
PDK_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                        "sg13g2_sram", "verilog")

RTL = ["fbc_pkg.sv", "fbc_prototype_pkg.sv", "fbc_sram_sp64x64.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# name, frames, input mode (0 paced, 1 random gaps, 2 saturated), bin ready %, command gap,
# command delay, discard pattern, reset frame
ANALYSIS_CASES = [
    ("analysis_paced", 48, 0, 100, 0, 0, "random", 0),
    ("analysis_backpressure", 48, 1, 55, 0, 6, "random", 30),
    ("analysis_saturated", 40, 2, 100, 57, 0, "none", 0),
    ("analysis_squelch", 40, 2, 100, 0, 2, "burst", 0),
]

# name, frames, write mode (0 in order, 1 shuffled with stale values), out ready %,
# start gap, mode pattern, reset frame
SYNTHESIS_CASES = [
    ("synthesis_normal", 48, 0, 100, 0, "normal", 0),
    ("synthesis_modes", 64, 1, 50, 0, "mixed", 40),
    ("synthesis_saturated", 40, 0, 100, 57, "normal", 0),
]


def random_value(rng, kind, index):
    """One complex sample of a given amplitude class."""
    if kind == "full":
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    if kind == "medium":
        return (rng.randint(-4096, 4095), rng.randint(-4096, 4095))
    if kind == "small":
        return (rng.randint(-64, 63), rng.randint(-64, 63))
    if kind == "extreme":
        return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    angle = 2.0 * math.pi * 0.0731 * index
    return (sat(int(round(20000 * math.cos(angle))) + rng.randint(-100, 100), 16),
            sat(int(round(20000 * math.sin(angle))) + rng.randint(-100, 100), 16))


def frame_values(rng, count, index):
    kind = rng.choice(["full", "full", "medium", "small", "tone", "extreme"])
    return [random_value(rng, kind, index * count + position) for position in range(count)]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def analysis_case(name, frames, input_mode, ready, gap, delay, pattern, reset_frame, seed):
    rng = random.Random(seed)
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    samples = []
    discards = []
    expected = []
    state = filterbank.analysis_reset_state()
    for frame in range(frames):
        if reset_frame and frame == reset_frame:
            state = filterbank.analysis_reset_state()
        values = frame_values(rng, 8, frame)
        samples.extend(pack(value) for value in values)
        if pattern == "random":
            discard = rng.random() < 0.2
        elif pattern == "burst":
            discard = 10 <= frame < 20 or frame % 7 == 3
        else:
            discard = False
        discards.append(1 if discard else 0)
        if discard:
            expected.extend([0] * 16)
            continue
        bins, state = filterbank.analysis_frame(state, values)
        expected.extend(pack(value) for value in bins)
    write_hex(os.path.join(directory, "samples.hex"), samples)
    write_hex(os.path.join(directory, "discards.hex"), discards)
    write_hex(os.path.join(directory, "expected.hex"), expected)
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        handle.write("%d %d %d %d %d %d %d\n" % (frames, input_mode, ready, gap, delay, reset_frame, seed))
    return directory


def synthesis_case(name, frames, write_mode, ready, gap, pattern, reset_frame, seed):
    rng = random.Random(seed)
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    modes = []
    values = []
    expected = []
    state = filterbank.synthesis_reset_state()
    mode = 0
    for frame in range(frames):
        if reset_frame and frame == reset_frame:
            state = filterbank.synthesis_reset_state()
        bins = frame_values(rng, 16, frame)
        values.extend(pack(value) for value in bins)
        if pattern == "mixed" and rng.random() < 0.3:
            mode = rng.choice([0, 0, 1, 2, 3])
        modes.append(mode)
        if mode == 0:
            block, state = filterbank.synthesis_frame(state, bins)
        elif mode == 1:
            _, state = filterbank.synthesis_frame(state, bins)
            block = [(0, 0)] * 8
        else:
            block = [(0, 0)] * 8
        expected.extend(pack(value) for value in block)
    write_hex(os.path.join(directory, "modes.hex"), modes)
    write_hex(os.path.join(directory, "values.hex"), values)
    write_hex(os.path.join(directory, "expected.hex"), expected)
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        handle.write("%d %d %d %d %d %d\n" % (frames, write_mode, ready, gap, reset_frame, seed))
    return directory


def build(top, unit, jobs):
    directory = os.path.join(BUILD, "obj_" + top)
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources += [os.path.join(PDK_SRAM, name) for name in SRAM_MODELS]
    sources += [os.path.join(ROOT, "rtl", unit + ".sv"), os.path.join(HERE, top + ".sv")]
    for source in sources:
        if not os.path.exists(source):
            raise RuntimeError("missing source " + source)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", top, "-Mdir", directory, "-o", "simulation"] + sources
    print("building %s" % top, flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        raise RuntimeError("verilator failed for " + top)
    return os.path.join(directory, "simulation")


def simulate(binary, directory, seed):
    command = [binary, "+case=" + directory, "+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(directory, "simulation.log")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("ERROR") and lines.index(line) < 20:
            print("    " + line)
        if "%Error" in line:
            print("    " + line)
    for line in lines:
        if line.startswith("latency") or line.startswith("longest"):
            print("    " + line)
    verdict = [line for line in lines if line.startswith("TB RESULT:")]
    if not verdict:
        print("    no result line, see %s" % log)
        return False
    print("    " + verdict[-1])
    return verdict[-1].startswith("TB RESULT: PASS")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2, help="build threads")
    parser.add_argument("--seed", type=int, default=1, help="base seed")
    parser.add_argument("--only", default="", help="run the cases whose name contains this")
    parser.add_argument("--build", default=BUILD, help="build and case folder")
    arguments = parser.parse_args()

    BUILD = os.path.abspath(arguments.build)

    os.makedirs(BUILD, exist_ok=True)
    passed = 0
    failed = 0
    binaries = {}
    for unit, top in (("fbc_analysis", "tb_analysis"), ("fbc_synthesis", "tb_synthesis")):
        try:
            binaries[top] = build(top, unit, arguments.jobs)
        except RuntimeError as error:
            print("FAIL build: %s" % error)
            binaries[top] = None

    for number, case in enumerate(ANALYSIS_CASES):
        if arguments.only not in case[0]:
            continue
        seed = arguments.seed * 1000 + number
        print("case %s (seed %d)" % (case[0], seed), flush=True)
        directory = analysis_case(*case, seed)
        if binaries["tb_analysis"] and simulate(binaries["tb_analysis"], directory, seed):
            passed += 1
        else:
            failed += 1

    for number, case in enumerate(SYNTHESIS_CASES):
        if arguments.only not in case[0]:
            continue
        seed = arguments.seed * 1000 + 100 + number
        print("case %s (seed %d)" % (case[0], seed), flush=True)
        directory = synthesis_case(*case, seed)
        if binaries["tb_synthesis"] and simulate(binaries["tb_synthesis"], directory, seed):
            passed += 1
        else:
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
