#!/usr/bin/env python3
"""Four-state reset simulation of fbc_top and fbc_engine in Icarus Verilog."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "reset_x")
TOP_TIMEOUT = 900
ENGINE_TIMEOUT = 300

# fault runs of the self-test and the message each must produce
SELF_TESTS = [
    ("top", "no_reset", ["+reset_cycles=0"], r"reset_x: cycle \d+: rx_ready is x"),
    ("top", "control_x", ["+fault=control"], r"reset_x: cycle \d+: rx_ready is x"),
    ("top", "data_x", ["+fault=data"], r"out_data is \S+ while out_valid is high"),
    ("engine", "no_reset", ["+reset_cycles=0"], r"reset_x: cycle \d+: task_busy is x"),
    ("engine", "control_x", ["+fault=control"], r"reset_x: cycle \d+: res_valid is x"),
    ("engine", "data_x", ["+fault=data"], r"res_data is \S+ with res_valid high"),
]


def say(message):
    print(f"reset_x: {message}", flush=True)


def rtl_files(design):
    with open(os.path.join(ROOT, "designs", f"{design}.json")) as handle:
        return [os.path.join(ROOT, name) for name in json.load(handle)["files"]]


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("reset_x: PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [
        os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
    ]
    for model in models:
        if not os.path.isfile(model):
            raise SystemExit(f"reset_x: kit model {model} is missing")
    return models


def compile_bench(build, level):
    if level == "top":
        sources = kit_models() + rtl_files("fbc_top") + [
            os.path.join(HERE, "fbc_top_fault.sv"), os.path.join(HERE, "reset_x_top_tb.sv")]
        top = "reset_x_top_tb"
    else:
        sources = rtl_files("fbc_engine") + [
            os.path.join(HERE, "fbc_engine_fault.sv"), os.path.join(HERE, "reset_x_engine_tb.sv")]
        top = "reset_x_engine_tb"
    image = os.path.join(build, f"{level}.vvp")
    log = os.path.join(build, f"{level}_build.log")
    say(f"building the {level} bench")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", top] + sources
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I) and "System task" not in line]
    sorry = sorted({line.split(": sorry:")[0] for line in text.splitlines() if ": sorry:" in line})
    if result.returncode != 0 or errors or not os.path.isfile(image):
        for line in (errors or text.splitlines())[:20]:
            print(line)
        raise SystemExit(f"reset_x: {level} bench does not build, see {log}")
    say(f"{level} bench built, Icarus left {len(sorry)} 'sorry' notes (over-sensitive always_* processes), see {log}")
    return image


def simulate(build, level, name, arguments, trace):
    """Run one bench. Only the top's own reset run writes the engine trace, and every engine run reads it."""
    image = os.path.join(build, f"{level}.vvp")
    log = os.path.join(build, f"{level}_{name}.log")
    command = ["vvp", "-n", image] + arguments
    if level == "engine" or name == "reset":
        command.append(f"+trace={trace}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=TOP_TIMEOUT if level == "top" else ENGINE_TIMEOUT)
        timed_out = False
    except subprocess.TimeoutExpired:
        timed_out = True
    text = open(log).read()
    return text, log, time.time() - start, timed_out


def verdict(text, timed_out):
    lines = [line for line in text.splitlines() if line.strip()]
    passed = any(line == "RESET-X PASS" for line in lines)
    failed = any(line == "RESET-X FAIL" for line in lines)
    assertions = [line for line in lines if line.startswith("ERROR:")]
    if timed_out:
        return "FAIL", "timed out"
    if passed and not failed and not assertions:
        return "PASS", ""
    if passed and assertions:
        return "FAIL", f"{len(assertions)} RTL assertions fired"
    if failed:
        return "FAIL", ""
    return "FAIL", "no verdict line"


def run_good(build, trace):
    results = {}
    for level in ("top", "engine"):
        say(f"running the {level} from an all-X start")
        text, log, seconds, timed_out = simulate(build, level, "reset", [], trace)
        for line in text.splitlines():
            if line.startswith("reset_x:") or line.startswith("ERROR:"):
                print("  " + line, flush=True)
        state, reason = verdict(text, timed_out)
        say(f"{level}: {state} in {seconds:.0f} s{', ' + reason if reason else ''} (log {log})")
        results[level] = state
        if level == "top" and not os.path.isfile(trace):
            say("top run wrote no engine trace, so the engine cannot run")
            results["engine"] = "FAIL"
            break
    return results


def run_self_test(build, trace):
    say("self-test: each fault run must fail with its message")
    caught = 0

    def one(entry):
        level, name, arguments, pattern = entry
        text, log, seconds, timed_out = simulate(build, level, f"selftest_{name}", arguments, trace)
        state, _ = verdict(text, timed_out)
        hit = re.search(pattern, text) is not None
        return entry, state, hit, log, seconds, timed_out

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for entry, state, hit, log, seconds, timed_out in pool.map(one, SELF_TESTS):
            level, name, arguments, pattern = entry
            ok = state == "FAIL" and hit and not timed_out
            caught += ok
            say(f"self-test {level} {name} ({' '.join(arguments)}): check {state}, "
                f"{'expected message seen' if hit else 'expected message MISSING'}, "
                f"{'caught' if ok else 'NOT CAUGHT'} ({seconds:.0f} s, log {log})")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset_x"))
    parser.add_argument("--self-test", action="store_true",
                        help="also run the fault cases, each of which must fail")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"reset_x: {tool} is not on PATH")
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    trace = os.path.join(build, "engine0.trace")
    if os.path.exists(trace):
        os.remove(trace)

    compile_bench(build, "top")
    compile_bench(build, "engine")
    results = run_good(build, trace)
    good = all(results.get(level) == "PASS" for level in ("top", "engine"))
    say(f"top {results.get('top', 'not run')}, engine {results.get('engine', 'not run')}")

    if options.self_test:
        if not os.path.isfile(trace):
            say("self-test needs the engine trace of the top run")
            return 1
        caught = run_self_test(build, trace)
        say(f"self-test: {caught} of {len(SELF_TESTS)} faults caught")
        if caught != len(SELF_TESTS):
            say("SELF-TEST FAIL")
            return 1
        say("SELF-TEST PASS")

    say("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
