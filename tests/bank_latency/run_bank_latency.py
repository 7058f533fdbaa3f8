#!/usr/bin/env python3
"""Bank latency test of the crossbar and the four banks."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
ENGINES = 4
BANKS = 4
LIMIT = 7

RTL = ["fbc_pkg.sv", "fbc_sram_sp64x64.sv", "fbc_sram_tp256x32.sv", "fbc_bank.sv", "fbc_crossbar.sv"]
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]


def sources():
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [sram / name for name in SRAM_MODELS] + [ROOT / "rtl" / name for name in RTL]
    files.append(HERE / "bank_latency_tb.sv")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit("bank latency: missing " + ", ".join(missing))
    return files


def build(build_dir):
    build_dir.mkdir(parents=True, exist_ok=True)
    print(f"bank latency: building in {build_dir}", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--top-module", "bank_latency_tb", "--Mdir", str(build_dir / "obj"),
               "-o", "bench", *map(str, sources())]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build_dir / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        print(done.stdout[-3000:] + done.stderr[-3000:])
        sys.exit(f"bank latency: build failed, see {build_dir / 'build.log'}")
    return [str(build_dir / "obj" / "bench")]


def run(program, extra_stage, build_dir, label, more=()):
    arguments = [f"+extra_stage={extra_stage}"] if extra_stage else []
    arguments += list(more)
    print(f"bank latency: run {label}", flush=True)
    done = subprocess.run(program + arguments, cwd=ROOT, capture_output=True, text=True)
    (build_dir / f"run_{label}.log").write_text(done.stdout + done.stderr)
    return done.stdout + done.stderr


def judge(output, expect):
    """Print the table and return the list of failures."""
    pairs = {(int(e), int(b)): int(n) for e, b, n in re.findall(r"^PAIR (\d+) (\d+) (\d+)", output, re.M)}
    slots = [(int(s), int(e), int(n)) for s, e, n in re.findall(r"^SLOT (\d+) (\d+) (\d+)", output, re.M)]
    failures = [line for line in output.splitlines() if line.startswith("ERROR")]
    done = re.search(r"^DONE (\d+) errors", output, re.M)
    if not done:
        failures.append("the bench did not finish")

    # table of request to data cycles
    print("cycles from the engine request register to the engine input register")
    print("engine  " + "".join(f"bank{bank:<4}" for bank in range(BANKS)))
    for engine in range(ENGINES):
        row = "".join(f"{pairs.get((engine, bank), '-')!s:<8}" for bank in range(BANKS))
        print(f"{engine:<8}{row}")

    if len(pairs) != ENGINES * BANKS:
        failures.append(f"{len(pairs)} of {ENGINES * BANKS} pairs measured")
    values = set(pairs.values())
    if len(values) > 1:
        failures.append(f"pairs differ: {sorted(values)}")
    if any(value > LIMIT for value in values):
        failures.append(f"latency {max(values)} is above the limit of {LIMIT}")
    if expect is not None and values != {expect}:
        failures.append(f"latency {sorted(values)} is not the expected {expect}")
    slot_values = {value for _, _, value in slots}
    if len(slots) != ENGINES * BANKS or (values and slot_values != values):
        failures.append(f"four engines at once gave {sorted(slot_values)} against {sorted(values)} alone")
    return failures


def check_conflict(program, build_dir):
    """Two engines on one bank: the lower engine is served, the other dropped, and conflict pulses."""
    more = ["+conflict", "+verilator+error+limit+100"]
    output = run(program, None, build_dir, "conflict", more)
    failures = [line for line in output.splitlines() if line.startswith("ERROR")]
    result = re.search(r"^conflict: .*", output, re.M)
    if not re.search(r"^DONE 0 errors", output, re.M) or not result:
        failures.append("the conflict run did not finish cleanly")
    if result:
        print(result[0])
    for failure in failures:
        print(f"  failed: {failure}")
    print(f"bank latency conflict: {'FAIL' if failures else 'PASS'}", flush=True)
    return not failures


def check(program, build_dir, extra_stage, expect, label):
    failures = judge(run(program, extra_stage, build_dir, label), expect)
    for failure in failures:
        print(f"  failed: {failure}")
    print(f"bank latency {label}: {'FAIL' if failures else 'PASS'}", flush=True)
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extra-stage", metavar="EB", help="add a test-only stage to engine E and bank B, e.g. 21")
    parser.add_argument("--expect", type=int, help="require exactly this latency on every pair")
    parser.add_argument("--self-test", action="store_true", help="also show that an unequal pair and a wrong expectation fail")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "tb" / "bank_latency")
    options = parser.parse_args()

    program = build(options.build_dir)
    passed = check(program, options.build_dir, options.extra_stage, options.expect, "measure")
    passed &= check_conflict(program, options.build_dir)
    if not options.self_test:
        return 0 if passed else 1

    # Each bad input below must fail, or the test itself is broken.
    caught_stage = not check(program, options.build_dir, "21", None, "extra_stage_21")
    caught_expect = not check(program, options.build_dir, None, 5, "expect_5")
    print(f"self-test: extra stage caught {caught_stage}, wrong expectation caught {caught_expect}")
    return 0 if passed and caught_stage and caught_expect else 1


if __name__ == "__main__":
    sys.exit(main())
