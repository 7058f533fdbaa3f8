#!/usr/bin/env python3
"""Clock insertion budgets and routing state"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from clock_skew import read_arrivals, session, stats  # noqa: E402
from flat_timing import (CheckError, add_input_arguments, finish, number, require_files, say, show_inputs,  # noqa: E402
                         stage_inputs)

TOOL = "budgets"
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
CORNER = "slow"

# insertion budgets of the Specification of feldspar-fbc, section "Clocking and scan"
TRUNK_NS = 0.7
ENGINE_TREE_NS = 2.4
BALANCE_NS = 0.25

# Each routing stage with its database, the database it starts from, its log, the line
# that ends its log when it saved, and its router report. The report is written only by a
# stage that routed, so a report counts for its stage only if it was written between
# that stage's input and its database.
STAGES = [
    ("route", "6_route.odb", "5_grt.odb", "6_route.log", r"route: saved \S*/6_route\.odb", "6_route.drc.rpt"),
    ("route_eco", "6_route_eco.odb", "6_route.odb", "6_route_eco.log", r"route_eco: saved \S*/6_route_eco\.odb",
     "6_route_eco.drc.rpt"),
    ("antenna", "6_antenna.odb", "6_route_eco.odb", "6_antenna.log", r"antenna: saved \S*/6_antenna\.odb",
     "6_antenna.drc.rpt"),
    ("eco", "6_eco.odb", "6_antenna.odb", "6_eco.log", r"eco: saved \S*/6_eco\.odb", "6_eco.drc.rpt"),
    ("finish", "6_final.odb", "6_eco.odb", "6_final.log", r"finish: saved \S*/6_final\.odb", None),
    ("gds", "6_final.gds", "6_final.odb", "6_gds.log", r"gds: wrote \S*/6_final\.gds", None),
]
VIEW_CORNERS = ("slow", "typ", "fast")


# clock insertion

# The engine's insertion counts from the first cell on its clk net, where the top's trunk
# ends, so that the two add up to the flat arrival; the wire from the engine's clk pin to
# that cell is counted in the trunk.
def engine_insertion(sinks):
    registers = sinks["REG"]
    if not registers:
        raise CheckError("no register arrivals in the engine")
    if not sinks["ENGINE_CLK"]:
        raise CheckError("no arrival where the clock enters the engine")
    entry = stats(late for early, late in sinks["ENGINE_CLK"].values())[1]
    insertion = {pin: late - entry for pin, (early, late) in registers.items()}
    low, mean, high = stats(insertion.values())
    latest = max(insertion, key=insertion.get)
    over = sum(1 for value in insertion.values() if value > ENGINE_TREE_NS)
    lines = [f"engine: the clock enters at {entry:.3f} ns",
             f"engine: own insertion {low:.3f}/{mean:.3f}/{high:.3f} ns min/mean/max over {len(insertion)} registers, "
             f"latest {latest}",
             f"engine: {over} registers over {ENGINE_TREE_NS} ns"]
    problems = []
    if high > ENGINE_TREE_NS:
        problems.append(f"engine insertion {high:.3f} ns at {latest}, over the budget of {ENGINE_TREE_NS} ns "
                        f"({over} of {len(insertion)} registers over)")
    return lines, problems


def top_trunk(sinks):
    """The trunk to each engine's clock entry, and the top's clock sinks against the engine registers' mean."""
    lines = []
    problems = []
    for engine in ENGINES:
        entry = [late for pin, (early, late) in sinks["ENGINE_CLK"].items() if pin.startswith(engine + "/")]
        if not entry:
            raise CheckError(f"no arrival where the clock enters {engine}")
        trunk = stats(entry)[1]
        lines.append(f"top: trunk to {engine} {trunk:.3f} ns")
        if trunk > TRUNK_NS:
            problems.append(f"trunk to {engine} {trunk:.3f} ns, over the budget of {TRUNK_NS} ns")

    inside = [late for pin, (early, late) in sinks["REG"].items() if pin.split("/")[0] in ENGINES]
    if not inside:
        raise CheckError("no engine register arrivals in the top")
    target = stats(inside)[1]
    top = {pin: late for pin, (early, late) in sinks["REG"].items() if pin.split("/")[0] not in ENGINES}
    if not top:
        raise CheckError("no top register arrivals")
    if not sinks["MEM"]:
        raise CheckError("no memory clock arrivals")
    top.update({pin: late for pin, (early, late) in sinks["MEM"].items()})
    offsets = {pin: late - target for pin, late in top.items()}
    outside = [pin for pin, offset in offsets.items() if abs(offset) > BALANCE_NS]
    farthest = max(offsets, key=lambda pin: abs(offsets[pin]))
    lines.append(f"top: engine registers' mean arrival {target:.3f} ns over {len(inside)} registers")
    lines.append(f"top: {len(top) - len(outside)} of {len(top)} top register and memory clock pins within "
                 f"{BALANCE_NS} ns of it, farthest {farthest} at {offsets[farthest]:+.3f} ns")
    if outside:
        problems.append(f"{len(outside)} of {len(top)} top clock pins more than {BALANCE_NS} ns from the engine "
                        f"registers' mean, farthest {farthest} at {offsets[farthest]:+.3f} ns")
    return lines, problems


def measure(args, level):
    out = args.out
    os.makedirs(out, exist_ok=True)
    inputs = [("engine netlist", args.engine_netlist), ("engine SPEF", args.engine_spef)]
    if level == "top":
        inputs += [("top netlist", args.top_netlist), ("top SPEF", args.top_spef)]
    require_files(inputs)
    show_inputs(TOOL, inputs)
    say(TOOL, f"{level} session at the {CORNER} corner, log in {out}")
    tag = f"{level}.{CORNER}"
    results, problems = session(args, level, CORNER, out)
    if problems:
        return None, problems
    sinks, _ = read_arrivals(os.path.join(out, f"{tag}.arrivals"))
    if number(results, "registers", tag) != len(sinks["REG"]):
        raise CheckError(f"{tag}: {len(sinks['REG'])} register arrivals against RESULT registers {results['registers']}")
    return sinks, []


# routing state

def report_violations(path):
    """The violation count of a router report, read by the flow's own reader."""
    script = f"set ::stage {TOOL}\nsource flow/stages/drt_report.tcl\nputs [lindex [drt_report_nets {{{path}}}] 0]\n"
    try:
        done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{path}: the report reader did not run ({error})")
    words = done.stdout.split()
    if done.returncode != 0 or len(words) != 1 or not words[0].isdigit():
        message = (done.stderr.strip() or done.stdout.strip()).splitlines()
        raise CheckError(f"{path}: not read ({message[0] if message else f'code {done.returncode}'})")
    return int(words[0])


def saved(log, pattern):
    if not os.path.isfile(log):
        return False
    with open(log, errors="replace") as handle:
        return any(re.match(pattern + r"\b", line) for line in handle)


def route_state(build):
    """The last stage of a build that holds, and the violations that routing left there."""
    reached = None
    violations = None
    source = None
    lines = []
    for stage, database, before, log, done, report in STAGES:
        path = os.path.join(build, database)
        start = os.path.join(build, before)
        if not os.path.isfile(path):
            lines.append(f"{stage}: no {path}")
            break
        if not os.path.isfile(start):
            raise CheckError(f"{stage}: {start} is missing, so {path} can't be placed in the flow")
        if os.path.getmtime(path) < os.path.getmtime(start):
            lines.append(f"{stage}: {path} is older than {start}, so it is stale")
            break
        if not saved(os.path.join(build, "logs", log), done):
            lines.append(f"{stage}: {os.path.join(build, 'logs', log)} does not show {path} written, "
                         f"so the stage's last run did not end")
            break

        # Detailed routing always writes its report, and route_eco does whenever routing left
        # violations. Another stage's report counts only if it routed since its input.
        if report:
            report_path = os.path.join(build, "reports", report)
            needed = stage == "route" or (stage == "route_eco" and violations > 0)
            written = os.path.isfile(report_path)
            if written and os.path.getmtime(report_path) > os.path.getmtime(path):
                raise CheckError(f"{report_path} is newer than {path}, so a later run of {stage} did not save")
            current = written and os.path.getmtime(report_path) >= os.path.getmtime(start)
            if needed and not current:
                raise CheckError(f"{stage}: {report_path} is missing or older than {start}")
            if current:
                violations = report_violations(report_path)
                source = report_path
        reached = stage
        lines.append(f"{stage}: {path}" + (f", {violations} violations by {source}" if report else ""))
    return reached, violations, source, lines


def views_state(engine_build, top_build):
    """Whether the top's eco stage read views written from the engine's final database."""
    final = os.path.join(engine_build, "6_final.odb")
    eco = os.path.join(top_build, "6_eco.odb")
    require_files([("engine database", final), ("top eco database", eco)])
    lines = []
    problems = []
    views = [os.path.join(engine_build, "abstract", "fbc_engine.lef")]
    views += [os.path.join(engine_build, "abstract", f"fbc_engine_{corner}.lib") for corner in VIEW_CORNERS]
    require_files([("engine view", view) for view in views])
    for corner in VIEW_CORNERS:
        log = os.path.join(engine_build, "logs", f"abstract_{corner}.log")
        if not saved(log, rf"abstract: wrote \S*/fbc_engine_{corner}\.lib from 6_final"):
            problems.append(f"{log} does not show the {corner} view written from 6_final")
    for view in views:
        if os.path.getmtime(view) < os.path.getmtime(final):
            problems.append(f"{view} is older than {final}")
        if os.path.getmtime(view) > os.path.getmtime(eco):
            problems.append(f"{view} is newer than {eco}, so the top's eco stage read other views")
    if not problems:
        lines.append(f"views: the top's eco stage read the engine's views from {final}")
    return lines, problems


def judge_route(block, reached, violations, source):
    problems = []
    if reached != "gds":
        problems.append(f"{block}: the flow reached {reached or 'no routing stage'}, not the GDS")
    if violations is None:
        problems.append(f"{block}: no router report")
    elif violations > 0:
        problems.append(f"{block}: routing left {violations} violations ({source}), at most 0")
    return problems


def check_route(block, build, engine_build=None):
    say(TOOL, f"{block}: routing stages in {build}")
    reached, violations, source, lines = route_state(build)
    for line in lines:
        say(TOOL, f"{block}: {line}")
    say(TOOL, f"{block}: stage reached {reached or 'none'}, routing left "
              f"{'an unknown number of' if violations is None else violations} violations")
    problems = judge_route(block, reached, violations, source)
    if engine_build is not None and reached in ("finish", "gds"):
        view_lines, view_problems = views_state(engine_build, build)
        for line in view_lines:
            say(TOOL, f"{block}: {line}")
        problems += view_problems
    return problems


# steps

def run(args):
    if args.key in ("engine_insertion", "top_trunk"):
        stage_inputs(TOOL, args, args.out)
    if args.key == "engine_insertion":
        sinks, problems = measure(args, "engine")
        judge = engine_insertion
    elif args.key == "top_trunk":
        sinks, problems = measure(args, "top")
        judge = top_trunk
    elif args.key == "engine_route":
        return check_route("fbc_engine", args.engine_build)
    elif args.key == "top_route":
        return check_route("fbc_top", args.top_build, args.engine_build)
    else:
        raise CheckError(f"no step {args.key}")
    if problems:
        return problems
    lines, problems = judge(sinks)
    for line in lines:
        say(TOOL, line)
    return problems


# Each bad input must fail its judge, and good ones must pass.
def self_test(args):
    out = os.path.join(args.out, "self_test")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    failed = []
    cases = 0

    def expect(label, action, fails):
        nonlocal cases
        cases += 1
        try:
            problems = action()
        except CheckError as error:
            problems = [str(error)]
        if bool(problems) != fails:
            failed.append(label)
            say(TOOL, f"self-test: {label}: {'passed' if fails else 'failed'} against expectation {problems}")
        else:
            say(TOOL, f"self-test: {label}: {'failed as it must (' + problems[0] + ')' if fails else 'passed'}")

    def arrivals(name, text):
        path = os.path.join(out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return read_arrivals(path)[0]

    engine_text = ("ENGINE_CLK clkbuf_0_clk/A 0.080 0.100\n"
                   "REG r0/CLK 2.000 2.300\nREG r1/CLK 2.100 2.450\n")
    top_lines = []
    for index, engine in enumerate(ENGINES):
        top_lines.append(f"ENGINE_CLK {engine}/clkbuf_0_clk/A 0.5 0.{60 + index}")
        top_lines.append(f"REG {engine}/r0/CLK 2.9 3.10")
    top_lines += ["REG t0/CLK 2.9 3.20", "MEM m0/A_CLK 2.9 3.05", ""]
    top_text = "\n".join(top_lines)

    expect("engine insertion 2.350 ns", lambda: engine_insertion(arrivals("engine_good.arrivals", engine_text))[1], False)
    expect("engine insertion 2.410 ns, over 2.4 ns",
           lambda: engine_insertion(arrivals("engine_over.arrivals", engine_text.replace("2.450", "2.510")))[1], True)
    expect("engine without its clock entry",
           lambda: engine_insertion(arrivals("engine_entry.arrivals", engine_text.split("\n", 1)[1]))[1], True)
    expect("trunk 0.63 ns and top within 0.1 ns", lambda: top_trunk(arrivals("top_good.arrivals", top_text))[1], False)
    expect("trunk 0.75 ns, over 0.7 ns",
           lambda: top_trunk(arrivals("top_trunk.arrivals", top_text.replace("0.5 0.63", "0.5 0.75")))[1], True)
    expect("top register 0.26 ns late",
           lambda: top_trunk(arrivals("top_late.arrivals", top_text.replace("t0/CLK 2.9 3.20", "t0/CLK 2.9 3.36")))[1],
           True)
    expect("memory 0.26 ns early",
           lambda: top_trunk(arrivals("top_early.arrivals", top_text.replace("m0/A_CLK 2.9 3.05", "m0/A_CLK 2.5 2.84")))[1],
           True)
    expect("top without memory clock pins",
           lambda: top_trunk(arrivals("top_memory.arrivals", top_text.replace("MEM m0/A_CLK 2.9 3.05\n", "")))[1], True)

    class Inputs:
        pass
    missing = Inputs()
    missing.out = os.path.join(out, "missing")
    missing.engine_netlist = os.path.join(out, "absent.v")
    missing.engine_spef = os.path.join(out, "absent.spef")
    expect("engine netlist missing", lambda: measure(missing, "engine")[1], True)

    # a build folder that reaches the GDS clean, then one fault at a time
    violation = ("violation type: Short\n  srcs: net:n1 net:n2 \n  comment: on track\n"
                 "  bbox = ( 10.1, 20.2 ) - ( 10.3, 20.4 ) on Layer Metal2\n")

    def build(name, reports=None, skip=(), stale=(), unfinished=(), late_report=None, clock=1_000_000.0):
        root = tempfile.mkdtemp(prefix=name + "_", dir=out)
        os.makedirs(os.path.join(root, "logs"))
        os.makedirs(os.path.join(root, "reports"))
        reports = {"6_route.drc.rpt": ""} if reports is None else reports

        def write(path, text, when):
            with open(path, "w") as handle:
                handle.write(text)
            os.utime(path, (when, when))

        write(os.path.join(root, "5_grt.odb"), "db", clock)
        for stage, database, before, log, done, report in STAGES:
            if stage in skip:
                break
            clock += 10
            if report in reports:
                write(os.path.join(root, "reports", report), reports[report], clock + 1)
            when = clock + 2 if stage not in stale else 1.0
            write(os.path.join(root, database), "db", when)
            line = done.replace(r"\S*", root).replace("\\", "")
            write(os.path.join(root, "logs", log), f"{stage}: start\n" + ("" if stage in unfinished else line + "\n"),
                  clock + 3)
        if late_report:
            write(os.path.join(root, "reports", late_report), "", clock + 100)
        return root

    def route(root):
        return judge_route("case", *route_state(root)[:3])

    expect("clean route to the GDS", lambda: route(build("clean")), False)
    expect("router report with one violation",
           lambda: route(build("short", {"6_route.drc.rpt": violation, "6_route_eco.drc.rpt": violation})), True)
    expect("route_eco clears what routing left",
           lambda: route(build("cleared", {"6_route.drc.rpt": violation, "6_route_eco.drc.rpt": ""})), False)
    expect("eco reroute leaves a violation",
           lambda: route(build("eco", {"6_route.drc.rpt": "", "6_eco.drc.rpt": violation})), True)
    expect("route report missing", lambda: route(build("noreport", {})), True)
    expect("route_eco report missing after violations", lambda: route(build("noeco", {"6_route.drc.rpt": violation})),
           True)
    expect("report not understood",
           lambda: route(build("unread", {"6_route.drc.rpt": "violation type: Short\nsomething else\n"})), True)
    expect("stopped before the finish stage", lambda: route(build("eco_only", skip=("finish",))), True)
    expect("no routed database", lambda: route(build("unrouted", skip=("route",))), True)
    expect("stale eco database", lambda: route(build("stale", stale=("eco",))), True)
    expect("last eco run did not end", lambda: route(build("killed", unfinished=("eco",))), True)
    expect("antenna report newer than its database", lambda: route(build("late", late_report="6_antenna.drc.rpt")),
           True)

    # the top's eco stage on the engine's final views
    def engine_views(name, source="6_final", late=False):
        engine = build(name + "_engine")
        top = build(name + "_top", clock=2_000_000.0)
        os.makedirs(os.path.join(engine, "abstract"))
        base = os.path.getmtime(os.path.join(engine, "6_final.odb"))
        eco = os.path.getmtime(os.path.join(top, "6_eco.odb"))
        when = eco + 50 if late else base + 1
        for corner in VIEW_CORNERS:
            for path in (os.path.join(engine, "abstract", f"fbc_engine_{corner}.lib"),
                         os.path.join(engine, "logs", f"abstract_{corner}.log")):
                with open(path, "w") as handle:
                    handle.write(f"abstract: wrote {engine}/abstract/fbc_engine_{corner}.lib from {source}\n")
                os.utime(path, (when, when))
        lef = os.path.join(engine, "abstract", "fbc_engine.lef")
        with open(lef, "w") as handle:
            handle.write("VERSION 5.8 ;\n")
        os.utime(lef, (when, when))
        return views_state(engine, top)[1]

    expect("top on the engine's final views", lambda: engine_views("views"), False)
    expect("top on views from the engine's route", lambda: engine_views("route_views", source="6_route"), True)
    expect("engine views newer than the top's eco stage", lambda: engine_views("new_views", late=True), True)

    say(TOOL, f"self-test: {cases - len(failed)} of {cases} cases as expected")
    return [f"self-test: {label} not as expected" for label in failed]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion budgets and routing state of both levels")
    parser.add_argument("key", nargs="?", choices=["engine_insertion", "top_trunk", "engine_route", "top_route"])
    add_input_arguments(parser, None)
    parser.add_argument("--engine-build", default="build/fbc_engine")
    parser.add_argument("--top-build", default="build/fbc_top")
    args = parser.parse_args()
    if args.out is None:
        args.out = os.path.join("build/checks/budgets", args.key or "")
    try:
        if args.self_test:
            problems = self_test(args)
        elif args.key is None:
            problems = ["give a step: engine_insertion, top_trunk, engine_route or top_route"]
        else:
            problems = run(args)
    except CheckError as error:
        problems = [str(error)]
    finish(TOOL, problems)


if __name__ == "__main__":
    main()
