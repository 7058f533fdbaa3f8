#!/usr/bin/env python3
"""Clock insertion delay and skew of both levels"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flat_timing import (CheckError, add_input_arguments, finish, note_stale_views, number, read_session_log,  # noqa: E402
                         require_files, run_parallel, run_session, say, show_inputs, stage_inputs)

TOOL = "clock_skew"
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
TRANSPARENT = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# netlist connectivity

INSTANCE_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Level:
    """Drivers and connections of one module of a netlist."""

    def __init__(self, path, module):
        self.connections = {}
        self.masters = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = set()
        inside = False
        pending = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    inside = re.match(r"^module\s+(\S+?)\s*\(", line).group(1) == module
                    continue
                if not inside:
                    continue
                if line.startswith("endmodule"):
                    break
                if pending is not None:
                    pending[2].append(line)
                    if ");" in line:
                        self.add(*pending)
                        pending = None
                    continue
                match = re.match(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", line)
                if match:
                    self.ports.add(match.group(2))
                    continue
                match = ASSIGN.match(line)
                if match:
                    self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                    continue
                match = INSTANCE_START.match(line)
                if match and match.group(1) not in KEYWORDS:
                    pending = (match.group(1), net_name(match.group(2)), [line[match.end():]])
                    if ");" in line:
                        self.add(*pending)
                        pending = None
        if not self.masters:
            raise CheckError(f"{path}: no instances of module {module}")

    def add(self, master, name, lines):
        pins = {}
        for pin, net in CONNECTION.findall("".join(lines)):
            pins[pin] = net_name(net)
        self.masters[name] = master
        self.connections[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, master)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class GateGroups:
    """The nearest clock gate above each clock pin, through buffers and inverters."""

    def __init__(self, engine, top=None):
        self.engine = engine
        self.top = top
        self.cache = {}

    def trace(self, level, net, prefix):
        key = (prefix, net)
        if key in self.cache:
            return self.cache[key]
        steps = 0
        group = None
        while group is None:
            steps += 1
            if steps > 200:
                raise CheckError(f"clock trace from {prefix}{net} does not end")
            net = level.resolve(net)
            driver = level.drivers.get(net)
            if driver is None:
                if level is self.engine and self.top is not None and net == "clk":
                    engine = prefix.rstrip("/")
                    outer = self.top.connections[engine].get("clk")
                    if outer is None:
                        raise CheckError(f"{engine} has no clk connection in the top netlist")
                    group = self.trace(self.top, outer, "")
                elif net in level.ports:
                    group = "clock root"
                else:
                    group = f"undriven net {prefix}{net}"
                break
            name, master = driver
            if CLOCK_GATE.match(master):
                group = prefix + name
            elif TRANSPARENT.match(master):
                net = level.connections[name].get("A")
                if net is None:
                    raise CheckError(f"{prefix}{name} ({master}) has no input A")
            else:
                group = f"{prefix}{name} ({master})"
        self.cache[key] = group
        return group

    def group_of(self, pin):
        parts = pin.split("/")
        if len(parts) == 3 and self.top is not None and parts[0] in ENGINES:
            level, prefix = self.engine, parts[0] + "/"
        elif len(parts) == 2:
            level, prefix = (self.top, "") if self.top is not None else (self.engine, "")
        else:
            raise CheckError(f"clock pin {pin} is not at a known level")
        instance, pin_name = parts[-2], parts[-1]
        if instance not in level.connections:
            raise CheckError(f"clock pin {pin}: instance not in the netlist")
        net = level.connections[instance].get(pin_name)
        if net is None:
            raise CheckError(f"clock pin {pin}: pin not connected in the netlist")
        return self.trace(level, net, prefix)


# session output

def read_arrivals(path):
    sinks = defaultdict(dict)
    ports = {"PORT_IN": set(), "PORT_OUT": set()}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 4 and words[0] in ("REG", "MEM", "ENGINE_CLK"):
                try:
                    sinks[words[0]][words[1]] = (float(words[2]), float(words[3]))
                except ValueError:
                    raise CheckError(f"{path}:{number_}: arrival not a number: '{line.strip()}'")
            elif len(words) == 2 and words[0] in ports:
                ports[words[0]].add(words[1])
            else:
                raise CheckError(f"{path}:{number_}: line not understood: '{line.strip()}'")
    if not sinks["REG"]:
        raise CheckError(f"{path}: no register clock pins")
    return sinks, ports


def stats(values):
    values = list(values)
    if not values:
        raise CheckError("no arrivals to summarize")
    return min(values), sum(values) / len(values), max(values)


def describe(label, arrivals):
    late = [late for early, late in arrivals]
    early = [early for early, late in arrivals]
    low, mean, high = stats(late)
    return (f"{label}: {len(late)} pins, insertion min/mean/max {low:.3f}/{mean:.3f}/{high:.3f} ns, "
            f"skew {high - low:.3f} ns (early arrivals {min(early):.3f} to {max(early):.3f} ns)")


LIB_TREE = re.compile(r'timing_type\s*:\s*"?(min|max)_clock_tree_path"?')


def view_insertion(path):
    """The clock tree path delays a Liberty view gives, if any, as {kind: [values]}."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    for match in LIB_TREE.finditer(text):
        block = text[match.end():match.end() + 4000]
        values = re.search(r'values\s*\(\s*"([^"]*)"', block)
        if values:
            numbers = [float(value) for value in values.group(1).split(",")]
            found.setdefault(match.group(1), []).extend(numbers)
    return found


def session(args, level, corner, out):
    tag = f"{level}.{corner}"
    environment = {"SKEW_LEVEL": level, "SKEW_CORNER": corner, "SKEW_OUT": out, "SKEW_BOUND": str(args.bound),
                   "SKEW_TOP_NETLIST": args.top_netlist, "SKEW_ENGINE_NETLIST": args.engine_netlist,
                   "SKEW_TOP_SPEF": args.top_spef, "SKEW_ENGINE_SPEF": args.engine_spef}
    log = os.path.join(out, f"{tag}.log")
    code = run_session(TOOL, tag, "scripts/clock_skew.tcl", environment, log, args.timeout)
    return read_session_log(log, tag, code)


def gate_lines(label, groups, arrivals, count):
    members = defaultdict(list)
    for pin, times in arrivals.items():
        members[groups.group_of(pin)].append(times[1])
    spreads = sorted(((max(values) - min(values), name, len(values), sum(values) / len(values))
                      for name, values in members.items()), reverse=True)
    lines = [f"{label}: {len(members)} clock-gate groups, widest spread {spreads[0][0]:.3f} ns "
             f"({spreads[0][1]}, {spreads[0][2]} registers)"]
    for spread, name, size, mean in spreads[:count]:
        lines.append(f"{label}:   group {name}: {size} registers, mean {mean:.3f} ns, skew {spread:.3f} ns")
    odd = [name for name in members if name.startswith("undriven")]
    if odd:
        raise CheckError(f"{label}: clock pins traced to undriven nets, e.g. {odd[0]}")
    return lines


def check(args):
    corners = args.corners.split(",")
    out = args.out
    os.makedirs(out, exist_ok=True)
    views = [(f"engine view {corner}", os.path.join(args.engine_views, f"fbc_engine_{corner}.lib")) for corner in corners]
    levels = args.levels.split(",")
    if not levels or any(level not in ("engine", "top") for level in levels) or "engine" not in levels:
        raise CheckError(f"--levels {args.levels}: give engine, or engine,top")
    inputs = [("engine netlist", args.engine_netlist), ("engine SPEF", args.engine_spef)] + views
    if "top" in levels:
        inputs += [("top netlist", args.top_netlist), ("top SPEF", args.top_spef)]
    require_files(inputs)
    show_inputs(TOOL, inputs)
    note_stale_views(TOOL, args, views)

    jobs = []
    tags = []
    for level in levels:
        for corner in corners:
            tags.append((level, corner))
            jobs.append(lambda level=level, corner=corner: session(args, level, corner, out))
    say(TOOL, f"{len(jobs)} sessions, {args.jobs} at a time, logs in {out}")
    results = run_parallel(jobs, args.jobs)
    problems = [problem for _, found in results for problem in found]
    if problems:
        return problems

    say(TOOL, "tracing clock pins to their clock gates in the netlists")
    engine_level = Level(args.engine_netlist, "fbc_engine")
    engine_groups = GateGroups(engine_level)
    if "top" in levels:
        flat_groups = GateGroups(engine_level, Level(args.top_netlist, "fbc_top"))

    lines = []
    internal = {}
    engine_ports = {}
    view_trees = {}
    for (level, corner), (values, _) in zip(tags, results):
        tag = f"{level}.{corner}"
        sinks, ports = read_arrivals(os.path.join(out, f"{tag}.arrivals"))
        registers = sinks["REG"]
        if number(values, "registers", tag) != len(registers):
            raise CheckError(f"{tag}: {len(registers)} register arrivals against RESULT registers {values['registers']}")
        skew_figures = f"report_clock_skew setup {values['report_clock_skew_setup']} ns, hold {values['report_clock_skew_hold']} ns"
        if level == "engine":
            lines.append(describe(f"engine {corner} registers", registers.values()))
            if not sinks["ENGINE_CLK"]:
                raise CheckError(f"{tag}: no arrival where the clock enters")
            entry = stats(late for early, late in sinks["ENGINE_CLK"].values())[1]
            internal[corner] = stats(late - entry for early, late in registers.values())
            lines.append(f"engine {corner}: the clock enters at {entry:.3f} ns (the SDC's driving cell on clk), so the "
                         f"engine's own insertion is {internal[corner][0]:.3f}/{internal[corner][1]:.3f}/"
                         f"{internal[corner][2]:.3f} ns min/mean/max")
            engine_ports[corner] = ports
            lines += gate_lines(f"engine {corner}", engine_groups, registers, args.groups)
            for kind, label in (("PORT_IN", "input"), ("PORT_OUT", "output")):
                found = [registers[name + "/CLK"] for name in ports[kind] if name + "/CLK" in registers]
                if not found:
                    raise CheckError(f"{tag}: no {label} port registers")
                lines.append(describe(f"engine {corner} {label} port registers", found))
            lines.append(f"engine {corner}: {skew_figures} (with uncertainty, for comparison only)")
            view = view_insertion(os.path.join(args.engine_views, f"fbc_engine_{corner}.lib"))
            view_trees[corner] = view
            if view:
                lines.append(f"engine {corner} view: clock tree path delays " +
                             ", ".join(f"{kind} {min(v):.3f} to {max(v):.3f} ns" for kind, v in sorted(view.items())))
            else:
                lines.append(f"engine {corner} view: no clock tree path in the Liberty view, so the engine's insertion "
                             f"comes from the engine-level session above")
            continue

        top_registers = {pin: times for pin, times in registers.items() if pin.split("/")[0] not in ENGINES}
        lines.append(describe(f"top {corner} all registers", registers.values()))
        lines.append(describe(f"top {corner} top registers", top_registers.values()))
        if sinks["MEM"]:
            lines.append(describe(f"top {corner} memory clock pins", sinks["MEM"].values()))
        else:
            raise CheckError(f"{tag}: no memory clock pins")
        for engine in ENGINES:
            inside = [times for pin, times in registers.items() if pin.startswith(engine + "/")]
            entry = [times for pin, times in sinks["ENGINE_CLK"].items() if pin.startswith(engine + "/")]
            if not inside or not entry:
                raise CheckError(f"{tag}: no arrivals for {engine}")
            lines.append(describe(f"top {corner} {engine} registers", inside))
            entry_late = stats(late for early, late in entry)
            expected = entry_late[1] + internal[corner][1]
            measured = stats(late for early, late in inside)[1]
            lines.append(f"top {corner} {engine}: clock enters at {entry_late[1]:.3f} ns; with the engine's own mean "
                         f"insertion of {internal[corner][1]:.3f} ns that gives {expected:.3f} ns, measured flat "
                         f"{measured:.3f} ns (difference {measured - expected:+.3f} ns)")
            if "max" in view_trees[corner]:
                from_view = entry_late[1] + max(view_trees[corner]["max"])
                lines.append(f"top {corner} {engine}: with the view's longest clock tree path that gives {from_view:.3f} ns "
                             f"(difference to flat {measured - from_view:+.3f} ns)")
            port_pins = [f"{engine}/{name}/CLK" for kind in ("PORT_IN", "PORT_OUT") for name in engine_ports[corner][kind]]
            found = [registers[pin] for pin in port_pins if pin in registers]
            if not found:
                raise CheckError(f"{tag}: no port registers of {engine}")
            lines.append(describe(f"top {corner} {engine} port registers", found))
        lines += gate_lines(f"top {corner}", flat_groups, registers, args.groups)
        lines.append(f"top {corner}: {skew_figures} (with uncertainty, for comparison only)")

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(TOOL, line)
    return []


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
            action()
            say(TOOL, f"self-test: {label}: NOT refused")
        except CheckError as error:
            refused += 1
            say(TOOL, f"self-test: {label}: refused as expected ({error})")

    def write(name, text):
        path = os.path.join(out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    netlist = write("case.v", "module fbc_engine(clk, d, q);\n  input clk;\n  input d;\n  output q;\n"
                              "  sg13g2_buf_4 root (.A(clk), .X(n1));\n"
                              "  sg13g2_slgcp_1 gate (.CLK(n1), .GATE(d), .SCE(d), .GCLK(n2));\n"
                              "  sg13g2_buf_1 leaf (.A(n2), .X(n3));\n"
                              "  sg13g2_dfrbpq_1 \\r[0]$_DFF_P_  (.CLK(n3), .D(d), .Q(q), .RESET_B(d));\n"
                              "  sg13g2_dfrbpq_1 free (.CLK(n1), .D(d), .Q(q2), .RESET_B(d));\n"
                              "  sg13g2_dfrbpq_1 lost (.CLK(n9), .D(d), .Q(q3), .RESET_B(d));\n"
                              "endmodule\n")
    groups = GateGroups(Level(netlist, "fbc_engine"))
    if groups.group_of("r[0]$_DFF_P_/CLK") != "gate" or groups.group_of("free/CLK") != "clock root":
        return ["self-test: clock-gate tracing is wrong"]
    say(TOOL, "self-test: clock-gate tracing is right")

    expect_failure("missing netlist", lambda: require_files([("top netlist", os.path.join(out, "absent.v"))]))
    expect_failure("clock pin on an undriven net",
                   lambda: gate_lines("case", groups, {"lost/CLK": (0.1, 0.2), "free/CLK": (0.1, 0.2)}, 1))
    expect_failure("arrival line not understood", lambda: read_arrivals(write("bad.arrivals", "REG a/CLK 0.1 x\n")))
    expect_failure("no register arrivals", lambda: read_arrivals(write("empty.arrivals", "MEM m/A_CLK 0.1 0.2\n")))

    def failed_session():
        problems = read_session_log(write("case.log", "FAIL no clock arrival at x\nDONE case\n"), "case", 0)[1]
        if problems:
            raise CheckError(problems[0])
    expect_failure("session that printed FAIL", failed_session)
    say(TOOL, f"self-test: {refused} of {cases} bad inputs refused")
    return [] if refused == cases else [f"self-test: {cases - refused} bad inputs were not refused"]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at the engine and the top")
    add_input_arguments(parser, "build/checks/clock_skew")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--levels", default="engine,top", help="engine alone while the top has no placement")
    parser.add_argument("--groups", type=int, default=5, help="clock-gate groups listed, widest first")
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
