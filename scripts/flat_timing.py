#!/usr/bin/env python3
"""Flat timing across the engine boundary"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time


class CheckError(Exception):
    pass


def say(tool, message):
    print(f"{tool}: {message}", flush=True)


def require_files(paths):
    for label, path in paths:
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{label}: {path} is missing or empty")


def show_inputs(tool, paths):
    for label, path in paths:
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
        say(tool, f"{label}: {path} ({stamp})")


# Run one session, echo its progress lines and keep the whole output in its log.
def run_session(tool, tag, script, environment, log_path, timeout):
    env = dict(os.environ)
    env.update(environment)
    command = ["sta", "-no_init", "-no_splash", "-exit", script]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
        expired = threading.Event()

        def stop():
            expired.set()
            process.kill()
        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(("PROGRESS ", "FAIL ", "DONE ")):
                    say(tool, f"[{tag}] {line.rstrip()}")
            process.wait()
        finally:
            timer.cancel()
        if expired.is_set():
            log.write(f"FAIL session stopped after its time-out of {timeout} s\n")
    return process.returncode


RESULT = re.compile(r"^RESULT (\S+) (.+)$")


# Read a session log: its RESULT lines, and every failure it shows.
def read_session_log(log_path, tag, returncode):
    results = {}
    problems = []
    done = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("RESULT"):
                match = RESULT.match(line)
                if not match:
                    problems.append(f"{tag}: unparsed line '{line}'")
                    continue
                results[match.group(1)] = match.group(2)
            elif line.startswith("FAIL "):
                problems.append(f"{tag}: {line[5:]}")
            elif line.startswith("DONE "):
                done = line == f"DONE {tag}"
            elif re.match(r"^(Error|\[ERROR)", line):
                problems.append(f"{tag}: {line}")
    if returncode != 0:
        problems.append(f"{tag}: session ended with code {returncode}")
    if not done and not problems:
        problems.append(f"{tag}: session ended before its DONE line")
    return results, problems


def number(results, key, tag):
    if key not in results:
        raise CheckError(f"{tag}: no RESULT {key}")
    try:
        return float(results[key])
    except ValueError:
        raise CheckError(f"{tag}: RESULT {key} '{results[key]}' is not a number")


def read_checks(path):
    """Return the path ends of a report_checks -format json file, slack in ns."""
    if not os.path.isfile(path):
        raise CheckError(f"report {path} is missing")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except ValueError as error:
        raise CheckError(f"report {path} is not JSON: {error}")
    if not isinstance(data, dict) or "checks" not in data:
        raise CheckError(f"report {path} has no checks list")
    ends = []
    for check in data["checks"]:
        for field in ("startpoint", "endpoint", "slack", "path_group"):
            if field not in check:
                raise CheckError(f"report {path}: a check has no {field}")
        ends.append({
            "start": check["startpoint"],
            "end": check["endpoint"],
            "group": check["path_group"],
            "slack": float(check["slack"]) * 1e9,
        })
    ends.sort(key=lambda end: end["slack"])
    return ends


# Replace a level's final netlist and SPEF by those of an earlier database, with parasitics
# estimated from placement.
def stage_inputs(tool, args, out):
    for block, level, stage in (("fbc_engine", "engine", args.engine_stage), ("fbc_top", "top", args.top_stage)):
        if not stage:
            continue
        database = f"build/{block}/{stage}.odb"
        require_files([(f"{level} database", database)])
        folder = os.path.join(os.path.dirname(os.path.normpath(out)), "stages", f"{level}_{stage}")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, f"{block}.v")
        spef = os.path.join(folder, f"{block}.spef")
        fresh = all(os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(database) for path in (netlist, spef))
        if not fresh:
            say(tool, f"writing the netlist and estimated parasitics of {database}")
            log = os.path.join(folder, "write.log")
            environment = {"FLAT_BLOCK": block, "FLAT_DATABASE": database, "FLAT_STAGE_OUT": folder}
            env = dict(os.environ)
            env.update(environment)
            with open(log, "w") as handle:
                code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                       "scripts/flat_timing.odb.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                      env=env, timeout=args.timeout).returncode
            problems = read_session_log(log, block, code)[1]
            if problems:
                raise CheckError("; ".join(problems))
        say(tool, f"{level}: {database} (parasitics estimated from placement, so figures are estimates)")
        setattr(args, f"{level}_netlist", netlist)
        setattr(args, f"{level}_spef", spef)
        setattr(args, f"{level}_source", database)


def note_stale_views(tool, args, views):
    source = getattr(args, "engine_source", None) or args.engine_netlist
    for label, path in views:
        if os.path.getmtime(path) < os.path.getmtime(source):
            say(tool, f"NOTE {label} {path} is older than the engine's {source}")


def add_input_arguments(parser, out):
    parser.add_argument("--top-netlist", default="build/fbc_top/6_final.v")
    parser.add_argument("--engine-netlist", default="build/fbc_engine/6_final.v")
    parser.add_argument("--top-spef", default="build/fbc_top/6_final.spef")
    parser.add_argument("--engine-spef", default="build/fbc_engine/6_final.spef")
    parser.add_argument("--engine-views", default="build/fbc_engine/abstract")
    parser.add_argument("--top-stage", help="take the top from build/fbc_top/STAGE.odb instead")
    parser.add_argument("--engine-stage", help="take the engine from build/fbc_engine/STAGE.odb instead")
    parser.add_argument("--bound", type=int, default=100, help="most loaded drivers without full parasitics")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default=out)
    parser.add_argument("--self-test", action="store_true")


def run_parallel(jobs, count):
    """Run callables at most count at a time; return their results in order."""
    results = [None] * len(jobs)
    lock = threading.Lock()
    queue = list(enumerate(jobs))

    def worker():
        while True:
            with lock:
                if not queue:
                    return
                index, job = queue.pop(0)
            results[index] = job()

    threads = [threading.Thread(target=worker) for _ in range(max(1, count))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def finish(tool, problems):
    if problems:
        for problem in problems:
            say(tool, f"FAIL {problem}")
        say(tool, f"FAIL ({len(problems)} problems)")
        sys.exit(1)
    say(tool, "PASS")


ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
TOOL = "flat_timing"


def session_jobs(args, modes, corners, out):
    jobs = []
    tags = []
    for mode in modes:
        for corner in corners:
            for view in ("flat", "view"):
                tag = f"{view}.{mode}.{corner}"
                environment = {
                    "FLAT_VIEW": view,
                    "FLAT_MODE": mode,
                    "FLAT_CORNER": corner,
                    "FLAT_OUT": out,
                    "FLAT_BOUND": str(args.bound),
                    "FLAT_TOP_NETLIST": args.top_netlist,
                    "FLAT_ENGINE_NETLIST": args.engine_netlist,
                    "FLAT_TOP_SPEF": args.top_spef,
                    "FLAT_ENGINE_SPEF": args.engine_spef,
                    "FLAT_ENGINE_VIEW": os.path.join(args.engine_views, f"fbc_engine_{corner}.lib"),
                }
                log = os.path.join(out, f"{tag}.log")
                tags.append((tag, log))
                jobs.append(lambda tag=tag, environment=environment, log=log:
                            run_session(TOOL, tag, "scripts/flat_timing.tcl", environment, log, args.timeout))
    return tags, jobs


def boundary_slacks(out, tag):
    """Worst slack and path of each engine, direction and side."""
    found = {}
    for engine in ENGINES:
        for direction in ("in", "out"):
            for side in ("max", "min"):
                ends = read_checks(os.path.join(out, f"{tag}.{engine}.{direction}.{side}.json"))
                if not ends:
                    raise CheckError(f"{tag}: no path {direction} of {engine} ({side})")
                found[(engine, direction, side)] = ends
    return found


def check(args):
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    out = args.out
    os.makedirs(out, exist_ok=True)
    inputs = [("top netlist", args.top_netlist), ("engine netlist", args.engine_netlist),
              ("top SPEF", args.top_spef), ("engine SPEF", args.engine_spef)]
    views = [(f"engine view {corner}", os.path.join(args.engine_views, f"fbc_engine_{corner}.lib")) for corner in corners]
    inputs += views
    require_files(inputs)
    show_inputs(TOOL, inputs)
    note_stale_views(TOOL, args, views)

    tags, jobs = session_jobs(args, modes, corners, out)
    say(TOOL, f"{len(jobs)} sessions, {args.jobs} at a time, logs in {out}")
    codes = run_parallel(jobs, args.jobs)

    problems = []
    results = {}
    for (tag, log), code in zip(tags, codes):
        values, found = read_session_log(log, tag, code)
        problems += found
        results[tag] = values
    if problems:
        return problems

    lines = []
    violations = []
    for mode in modes:
        for corner in corners:
            flat = f"flat.{mode}.{corner}"
            view = f"view.{mode}.{corner}"
            figures = {}
            for tag in (flat, view):
                for key in ("wns_max", "tns_max", "wns_min", "tns_min", "missing_parasitics", "unloaded_unannotated_drivers",
                            "partially_annotated_drivers", "unannotated_bound"):
                    figures[(tag, key)] = number(results[tag], key, tag)
            lines.append(f"{mode} {corner}: flat setup WNS {figures[(flat, 'wns_max')]:.3f} ns TNS {figures[(flat, 'tns_max')]:.3f} ns, "
                         f"hold WNS {figures[(flat, 'wns_min')]:.3f} ns TNS {figures[(flat, 'tns_min')]:.3f} ns; "
                         f"on engine views setup WNS {figures[(view, 'wns_max')]:.3f} ns, hold WNS {figures[(view, 'wns_min')]:.3f} ns; "
                         f"{figures[(flat, 'missing_parasitics')]:.0f} loaded drivers without full parasitics "
                         f"({figures[(flat, 'partially_annotated_drivers')]:.0f} of them partial, bound {figures[(flat, 'unannotated_bound')]:.0f}), "
                         f"{figures[(flat, 'unloaded_unannotated_drivers')]:.0f} unloaded")
            for side, name in (("max", "setup"), ("min", "hold")):
                if figures[(flat, f"wns_{side}")] < 0:
                    violations.append(f"{mode} {corner}: flat {name} WNS {figures[(flat, f'wns_{side}')]:.3f} ns")

            flat_paths = boundary_slacks(out, flat)
            view_paths = boundary_slacks(out, view)
            for engine in ENGINES:
                for direction, label in (("in", "top to engine"), ("out", "engine to top")):
                    for side, name in (("max", "setup"), ("min", "hold")):
                        worst = flat_paths[(engine, direction, side)][0]
                        other = view_paths[(engine, direction, side)][0]
                        lines.append(f"{mode} {corner}: {engine} {label} {name}: flat {worst['slack']:.3f} ns, "
                                     f"engine view {other['slack']:.3f} ns, difference {worst['slack'] - other['slack']:+.3f} ns; "
                                     f"flat worst {worst['start']} -> {worst['end']} ({worst['group']})")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(TOOL, line)
    return [f"timing not met: {violation}" for violation in violations]


# Each bad input must be refused.
def self_test(args):
    out = os.path.join(args.out, "self_test")
    os.makedirs(out, exist_ok=True)
    refused = 0
    cases = 0

    def expect_failure(label, action):
        nonlocal refused, cases
        cases += 1
        try:
            failures = action()
        except CheckError as error:
            failures = [str(error)]
        if failures:
            refused += 1
            say(TOOL, f"self-test: {label}: refused as expected ({failures[0]})")
        else:
            say(TOOL, f"self-test: {label}: NOT refused")

    def log_case(text, code=0):
        path = os.path.join(out, "case.log")
        with open(path, "w") as handle:
            handle.write(text)
        return read_session_log(path, "case", code)[1]

    expect_failure("missing input file", lambda: require_files([("top netlist", os.path.join(out, "absent.v"))]))
    expect_failure("session without its DONE line", lambda: log_case("RESULT wns_max 0.1\n"))
    expect_failure("unparsed RESULT line", lambda: log_case("RESULT wns_max\nDONE case\n"))
    expect_failure("session that printed FAIL", lambda: log_case("FAIL link: u_engine0 holds only 3 cells\nDONE case\n"))
    expect_failure("session that crashed", lambda: log_case("DONE case\n", code=139))
    expect_failure("non-numeric figure", lambda: number({"wns_max": "nan?"}, "wns_max", "case") and [])

    def bad_json():
        path = os.path.join(out, "bad.json")
        with open(path, "w") as handle:
            handle.write('{"checks": [{"startpoint": "a"}]}')
        read_checks(path)
        return []
    expect_failure("report without slack", bad_json)

    # A real session on an engine netlist that lacks the engine's cells, with the final top
    # netlist or else the synthesized one.
    top_netlist = args.top_netlist if os.path.isfile(args.top_netlist) else "build/fbc_top/1_synth.v"
    if os.path.isfile(top_netlist):
        def hollow_engine():
            netlist = os.path.join(out, "hollow_engine.v")
            with open(netlist, "w") as handle:
                handle.write("module fbc_engine(clk);\n  input clk;\nendmodule\n")
            environment = {"FLAT_VIEW": "flat", "FLAT_MODE": "func", "FLAT_CORNER": "slow", "FLAT_OUT": out,
                           "FLAT_BOUND": "0", "FLAT_TOP_NETLIST": top_netlist, "FLAT_ENGINE_NETLIST": netlist,
                           "FLAT_TOP_SPEF": args.top_spef, "FLAT_ENGINE_SPEF": args.engine_spef}
            log = os.path.join(out, "hollow.log")
            code = run_session(TOOL, "self-test", "scripts/flat_timing.tcl", environment, log, args.timeout)
            return read_session_log(log, "flat.func.slow", code)[1]
        expect_failure("engine netlist without the engine", hollow_engine)
    else:
        say(TOOL, f"self-test: no {top_netlist}, so the session case cannot run")
        cases += 1

    say(TOOL, f"self-test: {refused} of {cases} bad inputs refused")
    return [] if refused == cases else [f"self-test: {cases - refused} bad inputs were not refused"]


def main():
    parser = argparse.ArgumentParser(description="Flat timing of fbc_top with the engine netlists linked in")
    add_input_arguments(parser, "build/checks/flat_timing")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()
    try:
        if not args.self_test:
            stage_inputs(TOOL, args, args.out)
        problems = self_test(args) if args.self_test else check(args)
    except CheckError as error:
        problems = [str(error)]
    finish(TOOL, problems)


if __name__ == "__main__":
    main()
