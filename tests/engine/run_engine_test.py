#!/usr/bin/env python3
"""Engine unit test: scenarios against the golden arithmetic."""

import argparse
import glob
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


def build(build_dir, package, threads, engine="rtl/fbc_engine.sv"):
    engine_sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "fbc_engine_*.sv")))
    sources = [package, "rtl/fbc_cmac.sv", "rtl/fbc_divider.sv"] + engine_sources + [engine, "tests/engine/tb_fbc_engine.sv"]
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
                 step=0x1000, regularization=0x100, amplitude=6000, quiet_frames=()):
        self.name = name
        self.engine = engine
        self.first = first
        self.count = count
        self.frames = frames
        self.gaps = gaps
        self.seed = seed
        self.freeze_pairs = set(freeze_pairs)
        self.fresh_frames = set(fresh_frames)
        self.quiet_frames = set(quiet_frames)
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


# cycles from task_start on the port to slot cycle 0 at the request port
REQUEST_LAG = 2


def run(scenario, binary, work, taps):
    period = 2 * taps + 7
    slots = [s for s in range(3) if 3 * scenario.engine + s < scenario.count]
    bands = {s: (scenario.first + 3 * scenario.engine + s) % 16 for s in slots}
    x, d = make_history(scenario, list(bands.values()))

    state = {band: engine_golden.Band(taps) for band in bands.values()}
    seen = set()
    expected_residuals = {band: [] for band in bands.values()}
    expected_writes = []
    events = []
    frame_starts = []
    slot_starts = []
    memory = {band: [0] * (taps + 2) for band in bands.values()}
    model_state = model_engine.EngineState()
    model_mismatches = []
    pending_writes = []
    start = 20
    after_quiet = False
    for f in range(scenario.frames + 1):
        if f > 0:
            start += 3 * period + scenario.gaps[f % len(scenario.gaps)]
        frame_starts.append(start)
        # the extra frame only pulses task_start so that the last words are written
        if f == scenario.frames:
            for s in range(3):
                events.append((start + s * period, "S %d" % (start + s * period)))
                slot_starts.append(start + s * period)
            break
        index = f % 32
        for band in bands.values():
            local = band >> 2
            events.append((start - 3, "H %d %d %d %08x" % (start - 3, band % 4, 8 * index + 2 * local + 1, engine_golden.pack16(x[band][f]))))
            events.append((start - 3, "H %d %d %d %08x" % (start - 3, band % 4, 8 * index + 2 * local, engine_golden.pack16(d[band][f]))))
        phase = f & 1
        freeze = (f >> 1) in scenario.freeze_pairs
        quiet = f in scenario.quiet_frames
        for s in range(3):
            when = start + s * period
            slot_starts.append(when)
            if s not in slots:
                events.append((when, "S %d" % when))
                continue
            band = bands[s]
            fresh = band not in seen or f in scenario.fresh_frames or after_quiet
            zero = band not in seen
            seen.add(band)
            events.append((when, "T %d %d %d %d %d %d %d %d %d %d %d %d" % (
                when, band, band % 4, s, index, phase, int(fresh), int(zero), scenario.step, scenario.regularization,
                int(freeze), int(quiet))))

            def x_of(k, band=band, f=f):
                return x[band][f - k] if f - k >= 0 else (0, 0)

            # reference model of the project, checked against the local golden
            words_before = memory[band]
            history_words = [engine_golden.pack16(d[band][f])] + [engine_golden.pack16(x_of(k)) for k in range(taps + 2)]
            task = model_engine.Task(subband=band, slot=s, hist_index=index, phase=phase, fresh=fresh, zero=zero,
                                     step=scenario.step, reg=scenario.regularization, freeze=freeze, quiet=quiet)
            e, model_state, written = model_engine.engine_slot(model_state, task, words_before, history_words, taps)
            if written:
                memory[band] = [word for _, word in written]
            golden_e = engine_golden.run_task(state[band], x_of, d[band][f], phase, fresh, zero, freeze,
                                              scenario.step, scenario.regularization, quiet)
            if golden_e != tuple(e) or state[band].words() != memory[band]:
                model_mismatches.append("frame %d band %d: model and local golden differ" % (f, band))
            expected_residuals[band].append(tuple(e))
            # words of this slot go out in the second slot started after it
            target = len(slot_starts) + 1
            for i, (address, word) in enumerate(written):
                pending_writes.append((target, i, band % 4, address, word))
        after_quiet = quiet
    for target, i, bank, address, word in pending_writes:
        cycle = slot_starts[target] + REQUEST_LAG + taps + 3 + i
        expected_writes.append((cycle, bank, address, word))
    end = start + 3 * period + 40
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
    got_writes = []
    busy_at_end = None
    with open(log) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "R":
                band = int(parts[2])
                got_residuals[band].append(engine_golden.unpack16(int(parts[3], 16)))
                residual_times.append(int(parts[1]))
            elif parts[0] == "W":
                got_writes.append((int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4], 16)))
            elif parts[0] == "E":
                busy_at_end = int(parts[2])

    failures = list(errors[:5]) + model_mismatches[:3]
    for band in bands.values():
        if got_residuals[band] != expected_residuals[band]:
            for i, (g, e) in enumerate(zip(got_residuals[band], expected_residuals[band])):
                if g != e:
                    failures.append("band %d residual %d: got %s expected %s" % (band, i, g, e))
                    break
            if len(got_residuals[band]) != len(expected_residuals[band]):
                failures.append("band %d: %d residuals, expected %d" % (band, len(got_residuals[band]), len(expected_residuals[band])))
    expected_set = sorted(expected_writes)
    got_set = sorted(got_writes)
    if expected_set != got_set:
        missing = [w for w in expected_set if w not in got_set]
        extra = [w for w in got_set if w not in expected_set]
        for w in missing[:3]:
            failures.append("missing write cycle %d bank %d address %d word %016x" % w)
        for w in extra[:3]:
            failures.append("unexpected write cycle %d bank %d address %d word %016x" % w)
        failures.append("%d writes missing or wrong, %d unexpected" % (len(missing), len(extra)))
    if busy_at_end != 0:
        failures.append("task_busy still high at the end")

    # last residual of each frame against its slot 0 start
    bound = 2 * period + 2 * taps + 12
    worst = 0
    per_frame = len(slots)
    times = sorted(residual_times)
    for f in range(scenario.frames):
        chunk = times[f * per_frame:(f + 1) * per_frame]
        if len(chunk) == per_frame:
            worst = max(worst, chunk[-1] - frame_starts[f])
    if worst > bound:
        failures.append("last residual of a frame %d cycles after its slot 0, bound %d" % (worst, bound))
    return failures, worst, bound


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
        Scenario("quiet_frames", 0, 2, 12, 40, [0, 3, 0, 9], 9, quiet_frames=(10, 24, 26)),
        Scenario("gap_sweep", 0, 0, 12, 64, list(range(0, 32)), 10, step=0xffff, regularization=0, amplitude=32767),
    ]
    passed = 0
    failed = 0
    for scenario in scenarios:
        if args.only and args.only != scenario.name:
            continue
        print("running", scenario.name, flush=True)
        failures, worst, bound = run(scenario, binary, build_dir, taps)
        print("  last residual of a frame: %d cycles after slot 0 (bound %d)" % (worst, bound), flush=True)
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
