#!/usr/bin/env python3
"""Idle power ratio of fbc_top"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flat_timing import (CheckError, add_input_arguments, finish, number, read_session_log, require_files,  # noqa: E402
                         run_parallel, run_session, say, show_inputs, stage_inputs)

TOOL = "idle_power"
BENCH = "tests/power/fbc_power_tb.sv"
WINDOWS = ("full", "idle")
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
FLOP = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")


# simulation

# The activity belongs to the netlists only if the RTL is the one they were synthesized from.
def changed_since_synthesis(stamps):
    changed = []
    for stamp in stamps:
        if not os.path.isfile(stamp):
            raise CheckError(f"synthesis stamp {stamp} is missing, so the netlist's RTL is unknown")
        with open(stamp) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2 or not words[1].startswith("rtl/"):
                    continue
                digest = words[0]
                path = words[1]
                current = hashlib.sha256(open(path, "rb").read()).hexdigest() if os.path.isfile(path) else "absent"
                if current != digest:
                    changed.append(f"{path} (since {stamp})")
    return changed


def design_sources():
    with open("designs/fbc_top.json") as handle:
        design = json.load(handle)
    return design["files"]


def build_bench(out):
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sources = design_sources() + [BENCH] + [os.path.join(sram, name) for name in SRAM_MODELS]
    sources += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    require_files([("bench source", path) for path in sources])
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--trace-saif", "--trace-max-array", "4096", "--trace-max-width", "4096",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--top-module", "fbc_power_tb", "-Mdir", os.path.join(out, "obj"), "-o", "bench"] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(out, "bench.sha256")
    binary = os.path.join(out, "obj", "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(TOOL, f"bench is up to date in {binary}")
        return binary
    say(TOOL, f"building the bench with Verilator ({len(sources)} sources)")
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"Verilator build failed, see {out}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


WINDOW_LINE = re.compile(r"^WINDOW (full|idle) (open|close) cycle (\d+) time_ps (\d+)$")


def run_window(binary, out, window, stop):
    saif = os.path.join(out, f"{window}.{stop}.saif")
    log_path = os.path.join(out, f"{window}.{stop}.log")
    command = [binary, f"+window={window}", f"+stop={stop}", f"+saif={saif}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    edges = {}
    passed = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = WINDOW_LINE.match(line)
            if match:
                edges[match.group(2)] = (int(match.group(3)), int(match.group(4)))
            elif line.startswith("power bench: PASS"):
                passed = True
            elif line.startswith("power bench:") and "ERROR" in line:
                say(TOOL, line)
    if result.returncode != 0 or not passed or stop not in edges:
        raise CheckError(f"bench run {window} to window {stop} failed, see {log_path}")
    say(TOOL, f"bench {window}: stopped at the window's {stop}, cycle {edges[stop][0]}")
    return saif, edges


# SAIF from the simulator

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|PROGRAM_NAME "[^"]*"\)|DIVIDER \S* ?\)|TIMESCALE 1ps\))$')


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """Return the duration in ps and {dotted path below scope: (T1, TX, TC)}."""
    nets = {}
    duration = None
    stack = []
    in_net = False
    with open(path) as handle:
        for number_, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            match = SAIF_NET.match(line)
            if match and in_net:
                if stack[:len(scope)] == scope:
                    key = ".".join(stack[len(scope):] + [unescape(match.group(1))])
                    nets[key] = (int(match.group(3)), int(match.group(5)), int(match.group(7)))
                continue
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split()[1]))
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = re.match(r"^\(DURATION (\d+)\)$", line)
            if match:
                duration = int(match.group(1))
                continue
            if SAIF_HEADER.match(line):
                continue
            raise CheckError(f"{path}:{number_}: SAIF line not understood: '{line}'")
    if duration is None:
        raise CheckError(f"{path}: no DURATION")
    if not nets:
        raise CheckError(f"{path}: nothing below {'/'.join(scope)}")
    return duration, nets


def window_activity(open_path, close_path, scope):
    open_duration, open_nets = read_saif(open_path, scope)
    close_duration, close_nets = read_saif(close_path, scope)
    if set(open_nets) != set(close_nets):
        raise CheckError(f"{open_path} and {close_path} hold different nets")
    duration = close_duration - open_duration
    if duration <= 0:
        raise CheckError(f"window of {duration} ps between {open_path} and {close_path}")
    activity = {}
    for key, (high, unknown, toggles) in close_nets.items():
        before = open_nets[key]
        activity[key] = (high - before[0], unknown - before[1], toggles - before[2])
    return duration, activity


# netlist instances

def register_names(instances):
    return {register_key(name) for master, name in instances if FLOP.match(master)}


# The share of a netlist's registers that the synthesized netlist names too.
def same_registers(level, synthesized, module):
    require_files([("synthesized netlist", synthesized)])
    names = register_names(level[1])
    if not names:
        raise CheckError(f"no registers in the {module} netlist")
    return len(names & register_names(read_netlist(synthesized, module)[1])) / len(names)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")


def read_netlist(path, module):
    """Return (ports, [(master, instance name)]) of one module."""
    ports = []
    instances = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = re.match(r"^module\s+(\S+?)\s*\(", line).group(1) == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = PORT.match(line)
            if match:
                if match.group(2) is None:
                    ports.append(match.group(4))
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append(f"{match.group(4)}[{bit}]")
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise CheckError(f"{path}: no instances of module {module}")
    return ports, instances


INDEXED = re.compile(r"^(.*?)((?:\[\d+\])+)$")


def split_indices(key):
    match = INDEXED.match(key)
    if not match:
        return key, ()
    return match.group(1), tuple(int(index) for index in re.findall(r"\d+", match.group(2)))


class ActivityIndex:
    """Simulator nets by register name, with the shapes of arrays."""

    def __init__(self, activity):
        self.activity = activity
        self.shapes = {}
        for key in activity:
            base, indices = split_indices(key)
            if indices:
                shape = self.shapes.setdefault(base, [0] * len(indices))
                if len(shape) == len(indices):
                    for position, index in enumerate(indices):
                        shape[position] = max(shape[position], index + 1)

    # Synthesis packs trailing dimensions of an unpacked array into one index, with the
    # first element in the most significant bits, as SystemVerilog packs them. A memory of
    # one word can also keep a leading [0].
    def lookup(self, key):
        if key in self.activity:
            return key
        base, indices = split_indices(key)
        shape = self.shapes.get(base)
        if not indices or not shape:
            return None
        while True:
            found = self.unpack(base, indices, shape)
            if found is not None or len(indices) < 2 or indices[0] != 0:
                return found
            indices = indices[1:]

    def unpack(self, base, indices, shape):
        direct = base + "".join(f"[{index}]" for index in indices)
        if direct in self.activity:
            return direct
        if len(indices) >= len(shape):
            return None
        kept = list(indices[:-1])
        packed = shape[len(kept):]
        flat = indices[-1]
        size = 1
        for length in packed:
            size *= length
        if flat >= size:
            return None
        unpacked = []
        remainder = flat
        for position, length in enumerate(packed):
            size //= length
            digit = remainder // size
            remainder %= size
            unpacked.append(digit if position == len(packed) - 1 else length - 1 - digit)
        candidate = base + "".join(f"[{index}]" for index in kept + unpacked)
        return candidate if candidate in self.activity else None


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def saif_name(name):
    return name.replace("(", "\\(").replace(")", "\\)").replace(" ", "\\ ")


def saif_entry(pin, duration, high, unknown, toggles):
    low = max(0, duration - high - unknown)
    return f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))"


def annotate_level(index, prefix, instances, duration, lines, depth, counts):
    """Write the register and clock gate outputs of one level as SAIF instances."""
    pad = " " * depth
    for master, name in instances:
        if FLOP.match(master):
            counts["registers"] += 1
            found = index.lookup(prefix + register_key(name))
            if found is None:
                counts["registers_unmatched"] += 1
                counts["unmatched"].append(prefix + name)
                continue
            high, unknown, toggles = index.activity[found]
            lines.append(f"{pad}(INSTANCE {saif_name(name)}")
            lines.append(f"{pad} (NET")
            lines.append(f"{pad}  {saif_entry('Q', duration, high, unknown, toggles)}")
            lines.append(f"{pad}  {saif_entry('Q_N', duration, max(0, duration - high - unknown), unknown, toggles)}")
            lines.append(f"{pad} )")
            lines.append(f"{pad})")
            counts["registers_annotated"] += 1
        elif CLOCK_GATE.match(master):
            counts["clock_gates"] += 1
            key = prefix + name + ".GCLK"
            if key in index.activity:
                high, unknown, toggles = index.activity[key]
                lines.append(f"{pad}(INSTANCE {saif_name(name)}")
                lines.append(f"{pad} (NET")
                lines.append(f"{pad}  {saif_entry('GCLK', duration, high, unknown, toggles)}")
                lines.append(f"{pad} )")
                lines.append(f"{pad})")
                counts["clock_gates_annotated"] += 1


def write_netlist_saif(path, duration, activity, top, engine):
    index = ActivityIndex(activity)
    counts = {"registers": 0, "registers_annotated": 0, "registers_unmatched": 0,
              "clock_gates": 0, "clock_gates_annotated": 0, "ports_annotated": 0, "unmatched": []}
    top_ports, top_instances = top
    engine_ports, engine_instances = engine
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", " (INSTANCE fbc_top", "  (NET"]
    for port in top_ports:
        if port in activity:
            high, unknown, toggles = activity[port]
            lines.append("   " + saif_entry(port, duration, high, unknown, toggles))
            counts["ports_annotated"] += 1
    lines.append("  )")
    annotate_level(index, "", top_instances, duration, lines, 2, counts)
    for master, name in top_instances:
        if master == "fbc_engine":
            lines.append(f"  (INSTANCE {name}")
            annotate_level(index, name + ".", engine_instances, duration, lines, 3, counts)
            lines.append("  )")
    lines += [" )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts


# power sessions

def power_session(args, out, window, saif):
    environment = {
        "POWER_CORNER": args.corner,
        "POWER_WINDOW": window,
        "POWER_SAIF": saif,
        "POWER_BOUND": str(args.bound),
        "POWER_TOP_NETLIST": args.top_netlist,
        "POWER_ENGINE_NETLIST": args.engine_netlist,
        "POWER_TOP_SPEF": args.top_spef,
        "POWER_ENGINE_SPEF": args.engine_spef,
    }
    log = os.path.join(out, f"power_{window}.log")
    code = run_session(TOOL, window, "scripts/idle_power.tcl", environment, log, args.timeout)
    return read_session_log(log, window, code)


def group_powers(results, tag):
    powers = {}
    for group in GROUPS:
        key = f"power_{group}"
        if key not in results:
            raise CheckError(f"{tag}: no power row {group}")
        words = results[key].split()
        if len(words) != 4:
            raise CheckError(f"{tag}: power row {group} '{results[key]}' not understood")
        try:
            powers[group] = [float(word) for word in words]
        except ValueError:
            raise CheckError(f"{tag}: power row {group} '{results[key]}' not understood")
    return powers


def standard_cell_power(powers):
    return powers["total"][3] - powers["macro"][3] - powers["pad"][3]


def judge(full, idle, limit):
    ratio = idle / full if full > 0 else float("inf")
    return ratio, ([] if ratio <= limit else [f"idle power is {100 * ratio:.1f}% of full load, above {100 * limit:.0f}%"])


def check(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    inputs = [("top netlist", args.top_netlist), ("engine netlist", args.engine_netlist),
              ("top SPEF", args.top_spef), ("engine SPEF", args.engine_spef), ("bench", BENCH)]
    require_files(inputs)
    show_inputs(TOOL, inputs)

    # activity windows
    changed = changed_since_synthesis(args.synthesis_stamps.split(","))
    if changed and not args.accept_rtl_change:
        raise CheckError("RTL changed since synthesis of the netlists: " + ", ".join(changed))
    if changed:
        say(TOOL, "NOTE the activity comes from RTL newer than the netlists' synthesis, in " + ", ".join(changed))
    else:
        say(TOOL, f"RTL matches the synthesis stamps {args.synthesis_stamps}")
    binary = build_bench(out)
    saifs = {}
    for window in WINDOWS:
        paths = {}
        edges = {}
        for stop in ("open", "close"):
            paths[stop], found = run_window(binary, out, window, stop)
            edges.update(found)
        saifs[window] = (paths, edges)

    say(TOOL, f"reading the netlists {args.top_netlist} and {args.engine_netlist}")
    top = read_netlist(args.top_netlist, "fbc_top")
    engine = read_netlist(args.engine_netlist, "fbc_engine")
    engines = [name for master, name in top[1] if master == "fbc_engine"]
    if sorted(engines) != ENGINES:
        raise CheckError(f"top netlist has engine instances {engines}")

    for label, level, synthesized in (("top", top, "build/synth/fbc_top.v"), ("engine", engine, "build/synth/fbc_engine.v")):
        share = same_registers(level, synthesized, "fbc_top" if label == "top" else "fbc_engine")
        say(TOOL, f"{label}: {100 * share:.2f}% of the netlist's registers are named in {synthesized}")
        if share < args.min_synthesis_share:
            raise CheckError(f"{label} netlist is not from the current synthesis ({synthesized}): only {100 * share:.1f}% "
                             f"of its registers are found there")

    netlist_saifs = {}
    windows = {}
    for window in WINDOWS:
        paths, edges = saifs[window]
        duration, activity = window_activity(paths["open"], paths["close"], ["fbc_power_tb", "dut"])
        cycles = edges["close"][0] - edges["open"][0]
        expected = edges["close"][1] - edges["open"][1]
        if abs(duration - expected) > args.period_ps:
            raise CheckError(f"{window}: SAIF window of {duration} ps against {expected} ps from the bench")
        path = os.path.join(out, f"{window}.netlist.saif")
        counts = write_netlist_saif(path, duration, activity, top, engine)
        say(TOOL, f"{window}: window of {cycles} cycles ({duration / 1e6:.3f} us); annotated {counts['registers_annotated']} "
                  f"of {counts['registers']} registers, {counts['clock_gates_annotated']} of {counts['clock_gates']} clock gates "
                  f"and {counts['ports_annotated']} ports from the RTL simulation; the rest is propagated")
        unmatched = os.path.join(out, f"{window}.unmatched.txt")
        with open(unmatched, "w") as handle:
            handle.write("\n".join(counts["unmatched"]) + "\n")
        for example in counts["unmatched"][:5]:
            say(TOOL, f"{window}: register without a simulated net, e.g. {example}")
        say(TOOL, f"{window}: all {len(counts['unmatched'])} such registers are listed in {unmatched}")
        share = counts["registers_annotated"] / max(1, counts["registers"])
        if share < args.min_register_share:
            raise CheckError(f"{window}: only {100 * share:.1f}% of the registers matched the simulation, "
                             f"below {100 * args.min_register_share:.0f}%")
        netlist_saifs[window] = path
        windows[window] = (cycles, duration, counts)

    # power at the chosen corner, both windows side by side
    jobs = [lambda window=window: power_session(args, out, window, netlist_saifs[window]) for window in WINDOWS]
    sessions = run_parallel(jobs, args.jobs)
    problems = []
    for found in sessions:
        problems += found[1]
    if problems:
        return problems

    table = []
    powers = {}
    for window, (results, _) in zip(WINDOWS, sessions):
        groups = group_powers(results, window)
        cells = standard_cell_power(groups)
        powers[window] = cells
        engines_power = [number(results, f"engine_power_{name}", window) for name in ENGINES]
        annotated = {key[len("activity_"):]: value for key, value in results.items() if key.startswith("activity_")}
        table.append(f"{window}: standard cells {1e3 * cells:.3f} mW (sequential {1e3 * groups['sequential'][3]:.3f}, "
                     f"combinational {1e3 * groups['combinational'][3]:.3f}, clock {1e3 * groups['clock'][3]:.3f}), "
                     f"memories {1e3 * groups['macro'][3]:.3f} mW, leakage {1e3 * (groups['total'][2] - groups['macro'][2]):.4f} mW; "
                     f"engines {', '.join(f'{1e3 * value:.3f}' for value in engines_power)} mW; "
                     f"pins by origin {', '.join(f'{key} {value}' for key, value in sorted(annotated.items()))}")
    ratio, verdict = judge(powers["full"], powers["idle"], args.limit)
    table.append(f"idle / full standard-cell power at the {args.corner} corner: {1e3 * powers['idle']:.3f} / "
                 f"{1e3 * powers['full']:.3f} mW = {100 * ratio:.2f}% (limit {100 * args.limit:.0f}%)")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for line in table:
        say(TOOL, line)
    return verdict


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

    def write(name, text):
        path = os.path.join(out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    good_saif = ('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {d})\n'
                 ' (INSTANCE fbc_power_tb\n  (INSTANCE dut\n   (NET\n    (x (T0 0) (T1 {h}) (TZ 0) (TX 0) (TB 0) (TC {t}))\n   )\n  )\n )\n)\n')
    opened = write("open.saif", good_saif.format(d=1000, h=500, t=3))
    closed = write("close.saif", good_saif.format(d=3000, h=1500, t=9))
    duration, activity = window_activity(opened, closed, ["fbc_power_tb", "dut"])
    if duration != 2000 or activity["x"] != (1000, 0, 6):
        return [f"self-test: window arithmetic gave {duration} ps and {activity['x']}"]
    say(TOOL, "self-test: window arithmetic of two SAIF files is right")

    expect_failure("RTL changed since synthesis",
                   lambda: changed_since_synthesis([write("synth.sha256", "0" * 64 + "  rtl/fbc_top.sv\n")]))
    def foreign_netlist():
        current = write("current.v", "module fbc_engine(clk);\n  sg13g2_dfrbpq_1 \\a[0]$_DFF_P_  (.CLK(clk));\nendmodule\n")
        older = write("older.v", "module fbc_engine(clk);\n  sg13g2_dfrbpq_1 \\b[0]$_DFF_P_  (.CLK(clk));\nendmodule\n")
        share = same_registers(read_netlist(older, "fbc_engine"), current, "fbc_engine")
        return [f"{100 * share:.0f}% of the registers in the current synthesis"] if share < args.min_synthesis_share else []
    expect_failure("netlist from an older synthesis", foreign_netlist)
    expect_failure("missing netlist", lambda: require_files([("top netlist", os.path.join(out, "absent.v"))]))
    expect_failure("SAIF line not understood", lambda: read_saif(write("bad.saif", good_saif.format(d=1, h=1, t=1).replace("(TB 0) ", "")),
                                                                 ["fbc_power_tb", "dut"]))
    expect_failure("window that runs backwards", lambda: window_activity(closed, opened, ["fbc_power_tb", "dut"]))
    expect_failure("power row missing", lambda: group_powers({"power_total": "1 2 3 4"}, "case"))
    expect_failure("power row not understood", lambda: group_powers({group: "1 2 x 4" for group in
                                                                    [f"power_{name}" for name in GROUPS]}, "case"))
    expect_failure("idle at 20% of full", lambda: judge(1.0, 0.2, args.limit)[1])
    expect_failure("session without its DONE line", lambda: read_session_log(write("case.log", "RESULT power_total 1 2 3 4\n"),
                                                                             "case", 0)[1])

    # A squelch window without the squelch write must fail in the bench itself.
    def unsquelched():
        binary = build_bench(args.out)
        log_path = os.path.join(out, "unsquelched.log")
        with open(log_path, "w") as log:
            result = subprocess.run([binary, "+window=idle", "+stop=close", "+idle_at_frame=1000",
                                     f"+saif={os.path.join(out, 'unsquelched.saif')}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        with open(log_path) as log:
            text = log.read()
        return [f"bench exit code {result.returncode}"] if result.returncode != 0 and "nonzero residual samples while squelched" in text else []
    expect_failure("idle window with no squelch write", unsquelched)

    # flattened array lookup, first element in the most significant bits
    index = ActivityIndex({"a[0][0]": 1, "a[0][1]": 1, "a[1][0]": 1, "a[1][1]": 1, "a[2][0]": 1, "a[2][1]": 1})
    if (index.lookup("a[0]") != "a[2][0]" or index.lookup("a[5]") != "a[0][1]" or index.lookup("a[6]") is not None
            or index.lookup("a[0][5]") != "a[0][1]"):
        return ["self-test: flattened array lookup is wrong"]
    say(TOOL, "self-test: flattened array lookup is right")

    say(TOOL, f"self-test: {refused} of {cases} bad inputs refused")
    return [] if refused == cases else [f"self-test: {cases - refused} bad inputs were not refused"]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of fbc_top, idle against full load")
    add_input_arguments(parser, "build/checks/idle_power")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--min-register-share", type=float, default=0.9)
    parser.add_argument("--period-ps", type=int, default=7500)
    parser.add_argument("--min-synthesis-share", type=float, default=0.99)
    parser.add_argument("--accept-rtl-change", action="store_true", help="only note RTL edited since synthesis")
    parser.add_argument("--synthesis-stamps", default="build/fbc_engine/stamps/synth.sha256,build/fbc_top/stamps/synth.sha256")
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
