#!/usr/bin/env python3
"""Engine unit test: scenarios against the golden arithmetic."""

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import engine_golden  # noqa: E402

sys.path.insert(0, ROOT)
from model.fbc_model import engine as model_engine  # noqa: E402


def package_value(name, package):
    text = open(package).read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    return int(match.group(1))


def build(build_dir, package, threads):
    sources = [package, "rtl/fbc_cmac.sv", "rtl/fbc_divider.sv", "rtl/fbc_engine.sv", "tests/engine/tb_fbc_engine.sv"]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", "tb_fbc_engine", "--Mdir", build_dir, "-o", "tb",
    ] + sources
    print("building testbench in", build_dir, flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(build_dir, "tb")


class Scenario:
    def __init__(self, name, engine, first, count, frames, gaps, seed, freeze_pairs=(), fresh_frames=(),
                 step=0x1000, regularization=0x100, amplitude=6000):
        self.name = name
        self.engine = engine
        self.first = first
        self.count = count
        self.frames = frames
        self.gaps = gaps
        self.seed = seed
        self.freeze_pairs = set(freeze_pairs)
        self.fresh_frames = set(fresh_frames)
        self.step = step
        self.regularization = regularization
        self.amplitude = amplitude


def make_history(scenario, bands):
    rng = random.Random(scenario.seed)
    x = {}
    d = {}
    for band in bands:
        taps = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(3)]
        xs = []
        ds = []
        for f in range(scenario.frames):
            a = scenario.amplitude
            xs.append((rng.randint(-a, a), rng.randint(-a, a)))
            re = 0
            im = 0
            for k, h in enumerate(taps):
                if f - k >= 0:
                    re += (h[0] * xs[f - k][0] - h[1] * xs[f - k][1]) >> 15
                    im += (h[0] * xs[f - k][1] + h[1] * xs[f - k][0]) >> 15
            re += rng.randint(-200, 200)
            im += rng.randint(-200, 200)
            ds.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
        x[band] = xs
        d[band] = ds
    return x, d


def run(scenario, binary, work, taps):
    period = 2 * taps + 7
    slots = [s for s in range(3) if 3 * scenario.engine + s < scenario.count]
    bands = {s: (scenario.first + 3 * scenario.engine + s) % 16 for s in slots}
    x, d = make_history(scenario, list(bands.values()))

    state = {band: engine_golden.Band(taps) for band in bands.values()}
    seen = set()
    expected_residuals = {band: [] for band in bands.values()}
    expected_writes = {}
    events = []
    tasks = []
    memory = {band: [0] * (taps + 2) for band in bands.values()}
    model_state = model_engine.EngineState()
    model_mismatches = []
    start = 20
    for f in range(scenario.frames):
        if f > 0:
            start += 3 * period + scenario.gaps[f % len(scenario.gaps)]
        index = f % 32
        for band in bands.values():
            local = band >> 2
            events.append((start - 3, "H %d %d %d %08x" % (start - 3, band % 4, 8 * index + 2 * local + 1, engine_golden.pack16(x[band][f]))))
            events.append((start - 3, "H %d %d %d %08x" % (start - 3, band % 4, 8 * index + 2 * local, engine_golden.pack16(d[band][f]))))
        phase = f & 1
        freeze = (f >> 1) in scenario.freeze_pairs
        for s in slots:
            band = bands[s]
            fresh = band not in seen or f in scenario.fresh_frames
            zero = band not in seen
            seen.add(band)
            when = start + s * period
            events.append((when, "T %d %d %d %d %d %d %d %d %d %d %d" % (
                when, band, band % 4, s, index, phase, int(fresh), int(zero), scenario.step, scenario.regularization, int(freeze))))
            tasks.append((when, band, f, phase))

            def x_of(k, band=band, f=f):
                return x[band][f - k] if f - k >= 0 else (0, 0)

            # reference model of the project, checked against the local golden
            words_before = memory[band]
            history_words = [engine_golden.pack16(d[band][f])] + [engine_golden.pack16(x_of(k)) for k in range(taps + 2)]
            task = model_engine.Task(subband=band, slot=s, hist_index=index, phase=phase, fresh=fresh, zero=zero,
                                     step=scenario.step, reg=scenario.regularization, freeze=freeze)
            e, model_state, written = model_engine.engine_slot(model_state, task, words_before, history_words, taps)
            memory[band] = [word for _, word in written]
            golden_e = engine_golden.run_task(state[band], x_of, d[band][f], phase, fresh, zero, freeze,
                                              scenario.step, scenario.regularization)
            if golden_e != tuple(e) or state[band].words() != memory[band]:
                model_mismatches.append("frame %d band %d: model and local golden differ" % (f, band))
            expected_residuals[band].append(tuple(e))
            base = 16 * (band >> 2)
            for address, word in written:
                expected_writes.setdefault((band % 4, address), []).append(word)
    end = start + 6 * period + 40
    events.sort(key=lambda item: item[0])
    stimulus = os.path.join(work, scenario.name + ".stim")
    log = os.path.join(work, scenario.name + ".log")
    with open(stimulus, "w") as handle:
        handle.write("N %d\n" % end)
        for _, line in events:
            handle.write(line + "\n")
    result = subprocess.run([binary, "+stimulus=" + stimulus, "+log=" + log], capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]

    got_residuals = {band: [] for band in bands.values()}
    residual_times = []
    got_writes = {}
    with open(log) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "R":
                band = int(parts[2])
                got_residuals[band].append(engine_golden.unpack16(int(parts[3], 16)))
                residual_times.append((int(parts[1]), band))
            elif parts[0] == "W":
                got_writes.setdefault((int(parts[2]), int(parts[3])), []).append(int(parts[4], 16))

    failures = list(errors[:5]) + model_mismatches[:3]
    for band in bands.values():
        if got_residuals[band] != expected_residuals[band]:
            for i, (g, e) in enumerate(zip(got_residuals[band], expected_residuals[band])):
                if g != e:
                    failures.append("band %d residual %d: got %s expected %s" % (band, i, g, e))
                    break
            if len(got_residuals[band]) != len(expected_residuals[band]):
                failures.append("band %d: %d residuals, expected %d" % (band, len(got_residuals[band]), len(expected_residuals[band])))
    for key, words in expected_writes.items():
        if got_writes.get(key) != words:
            got = got_writes.get(key, [])
            for i, (g, e) in enumerate(zip(got, words)):
                if g != e:
                    failures.append("bank %d address %d write %d: got %016x expected %016x" % (key[0], key[1], i, g, e))
                    break
            if len(got) != len(words):
                failures.append("bank %d address %d: %d writes, expected %d" % (key[0], key[1], len(got), len(words)))

    # latency of each residual from its task
    latency = {0: 0, 1: 0}
    pending = list(tasks)
    for when, band in residual_times:
        for i, task in enumerate(pending):
            if task[1] == band:
                latency[task[3]] = max(latency[task[3]], when - task[0])
                del pending[i]
                break
    return failures, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/fbc_pkg.sv")
    parser.add_argument("--build", default="build/engine/tb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", default=None)
    args = parser.parse_args()
    package = os.path.join(ROOT, args.package)
    taps = package_value("TAPS", package)
    build_dir = os.path.join(ROOT, args.build)
    os.makedirs(build_dir, exist_ok=True)
    binary = build(build_dir, package, args.threads)
    rng = random.Random(7)
    scenarios = [
        Scenario("single_band", 3, 0, 10, 24, [12], 1),
        Scenario("three_slots_typical", 0, 0, 12, 40, [12], 2),
        Scenario("back_to_back", 1, 0, 12, 40, [0], 3),
        Scenario("random_gaps", 2, 5, 12, 60, [rng.choice([0, 1, 2, 3, 5, 8, 13, 21, 40]) for _ in range(60)], 4),
        Scenario("freeze_and_refresh", 0, 3, 9, 40, [5], 5, freeze_pairs=(4, 5, 6), fresh_frames=(20,)),
        Scenario("wrap_history", 1, 14, 8, 80, [1, 0, 7], 6),
        Scenario("loud_inputs", 0, 0, 12, 30, [0, 2], 7, step=0xffff, regularization=0, amplitude=32767),
        Scenario("small_step", 2, 9, 7, 30, [4], 8, step=0x0010, regularization=0xffff),
    ]
    passed = 0
    failed = 0
    for scenario in scenarios:
        if args.only and args.only != scenario.name:
            continue
        print("running", scenario.name, flush=True)
        failures, latency = run(scenario, binary, build_dir, taps)
        print("  residual latency from task: update frames %d, next frames %d cycles (bound %d)" % (
            latency[0], latency[1], 2 * taps + 12))
        if failures:
            failed += 1
            for line in failures[:8]:
                print("  FAIL", line)
        else:
            passed += 1
            print("  pass")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
