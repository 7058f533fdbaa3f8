#!/usr/bin/env python3
"""Scan shift simulation of the fbc_engine and fbc_top netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "scan")
ENGINE_CHAINS = 2
TOP_CHAINS = 12
ENGINE_BITS = 8
BUILD_TIMEOUT = 7200
RUN_TIMEOUT = 3600


def say(message):
    print(f"scan_shift: {message}", flush=True)


class CheckFailed(Exception):
    pass


# views of the cells

def kit_liberty(name):
    candidates = [
        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib", f"{name}_typ_1p20V_25C.lib"),
        os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", f"{name}_typ_1p20V_25C.lib"),
        os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"),
    ]
    for path in candidates:
        if os.path.isfile(path):
            return path
    raise CheckFailed(f"no typical Liberty found for {name}")


def cell_models(build):
    """Write Verilog models of the standard cells from the kit's Liberty into the build folder."""
    liberty = kit_liberty("sg13g2_stdcell")
    models = os.path.join(build, "sg13g2_cells_from_liberty.v")
    if not os.path.isfile(models) or os.path.getmtime(models) < os.path.getmtime(liberty):
        say(f"writing cell models from {liberty}")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
            os.path.join(build, "cell_models.log"), 600)
    return liberty, models


def macro_stubs(build, names):
    """Empty modules with the ports of the SRAMs, whose contents play no part in shifting."""
    stubs = os.path.join(build, "sram_stubs.v")
    reads = "; ".join(f"read_liberty -lib {kit_liberty(name)}" for name in sorted(names))
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {stubs}"],
        os.path.join(build, "sram_stubs.log"), 600)
    return stubs


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        for line in tail:
            print("  " + line)
        raise CheckFailed(f"{command[0]} failed with code {result.returncode}, see {log}")


# structure

def read_module(path, name):
    if not os.path.isfile(path):
        raise CheckFailed(f"netlist {path} does not exist")
    say(f"reading {path}")
    start = time.time()
    try:
        modules = scan_netlist.read_netlist(path)
    except scan_netlist.NetlistError as error:
        raise CheckFailed(str(error))
    if name not in modules:
        raise CheckFailed(f"{path} has no module {name}")
    module = modules[name]
    say(f"{name}: {len(module.instances)} instances read in {time.time() - start:.0f} s")
    return module


def macro_views(module, engine_module):
    views = {}
    for cell, _ in module.instances.values():
        if cell.startswith("RM_IHPSG13") and cell not in views:
            library = scan_netlist.read_liberty(kit_liberty(cell))
            views[cell] = library[cell]["pins"]
    if engine_module is not None:
        pins = {}
        for port, direction in engine_module.directions.items():
            if port in engine_module.widths:
                msb, lsb = engine_module.widths[port]
                pins[port] = (direction, abs(msb - lsb) + 1)
            else:
                pins[port] = direction
        views["fbc_engine"] = pins
    return views


def check_structure(design, chains, engine_chains=None):
    """Trace every chain and check its ends, enables and coverage. Return (chains, problems, scan flops)."""
    problems = []
    traced = {}
    for bit in range(chains):
        start = f"scan_in[{bit}]"
        try:
            chain = scan_netlist.trace_chain(design, start, engine_chains)
        except scan_netlist.NetlistError as error:
            problems.append(str(error))
            continue
        if chain["end"] != f"scan_out[{bit}]":
            problems.append(f"chain from {start} ends at {chain['end']}")
        traced[bit] = chain

    # enables
    wrong_enable = []
    members = [name for chain in traced.values() for name in chain["members"]]
    for name in members:
        source = scan_netlist.enable_source(design, name)
        if source != ("scan_en", 0):
            wrong_enable.append((name, source))
    if wrong_enable:
        name, source = wrong_enable[0]
        problems.append(f"{len(wrong_enable)} chained flops have SCE from elsewhere than scan_en, first {name} from {source}")

    # coverage
    flops = set(design.scan_flops())
    on_chains = set(members)
    if len(members) != len(on_chains):
        problems.append(f"{len(members) - len(on_chains)} flops sit on more than one chain")
    missing = sorted(flops - on_chains)
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, first {missing[0]}")
    plain = design.plain_flops()
    if plain:
        say(f"note: {len(plain)} flops without scan in the netlist, first {plain[0]}")
    return traced, problems, len(flops)


def report_structure(level, traced, problems, flops):
    say(f"{level}: {flops} scan flops in the netlist")
    for bit, chain in sorted(traced.items()):
        inside = "".join(f", {length} in {instance} chain {engine_bit}" for instance, engine_bit, length in chain["segments"])
        ends = f", first {chain['members'][0]}, last {chain['members'][-1]}" if chain["members"] else ""
        say(f"{level}: chain {bit}: {chain['start']} to {chain['end']}, {chain['length']} flops "
            f"({len(chain['members'])} here{inside}), {chain['buffers']} buffers and inverters between them"
            f"{', inverting' if chain['inverting'] else ''}{ends}")
    for problem in problems:
        say(f"{level}: STRUCTURE: {problem}")


# simulation

def build_simulation(build, level, sources, top):
    folder = os.path.join(build, f"obj_{level}")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    say(f"{level}: building the Verilator model of {len(sources)} files")
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-PINMISSING", "-Wno-UNDRIVEN", f"-I{HERE}", "--top-module", top, "-Mdir", folder] + sources
    run(command, os.path.join(build, f"{level}_verilator.log"), BUILD_TIMEOUT)
    binary = os.path.join(folder, f"V{top}")
    if not os.path.isfile(binary):
        raise CheckFailed(f"{level}: Verilator wrote no {binary}")
    say(f"{level}: model built in {time.time() - start:.0f} s")
    return binary


def simulate(build, level, binary, cycles, seed):
    log = os.path.join(build, f"{level}_shift.txt")
    if os.path.exists(log):
        os.remove(log)
    say(f"{level}: shifting {cycles} cycles")
    start = time.time()
    output = os.path.join(build, f"{level}_run.log")
    run([binary, f"+log={log}", f"+cycles={cycles}", f"+seed={seed}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], output, RUN_TIMEOUT)
    if "SCAN-SHIFT DONE" not in open(output).read():
        raise CheckFailed(f"{level}: the simulation did not finish, see {output}")
    say(f"{level}: shifted in {time.time() - start:.0f} s")
    return log


def read_shift_log(path, chains, cycles):
    inputs = []
    outputs = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains or not re.fullmatch(r"[01]+", fields[0] + fields[1]):
            raise CheckFailed(f"{path} line {number} not understood: {line.strip()[:60]}")
        inputs.append([int(bit) for bit in reversed(fields[0])])
        outputs.append([int(bit) for bit in reversed(fields[1])])
    if len(inputs) != cycles:
        raise CheckFailed(f"{path} has {len(inputs)} cycles, {cycles} were shifted")
    return numpy.array(inputs, dtype=numpy.uint8).T, numpy.array(outputs, dtype=numpy.uint8).T


def shift_length(pattern_in, pattern_out, inverting, minimum_bits):
    """Smallest delay L with out[t] == in[t - L] for every t >= L, or None, and the best partial match."""
    cycles = len(pattern_in)
    expected = pattern_in ^ (1 if inverting else 0)
    best = (0.0, None)
    for delay in range(0, cycles - minimum_bits + 1):
        agree = pattern_out[delay:] == expected[:cycles - delay]
        if agree.all():
            return delay, (1.0, delay)
        share = agree.mean()
        if share > best[0]:
            best = (share, delay)
    return None, best


def check_shift(level, log, chains, cycles, traced, margin):
    pattern_in, pattern_out = read_shift_log(log, chains, cycles)
    failures = 0
    rows = []
    for bit in range(chains):
        chain = traced.get(bit)
        expected = chain["length"] if chain else None
        inverting = chain["inverting"] if chain else False
        measured, (share, best) = shift_length(pattern_in[bit], pattern_out[bit], inverting, margin)
        if measured is None:
            verdict = f"FAIL, no shift length passes the pattern (best {share:.1%} of bits at {best})"
        elif expected is None:
            verdict = "FAIL, the netlist chain could not be traced"
        elif measured != expected:
            verdict = f"FAIL, {measured} cycles against {expected} flops"
        else:
            verdict = "pass"
        if verdict != "pass":
            failures += 1
        compared = cycles - measured if measured is not None else 0
        rows.append((bit, expected, measured, compared, verdict))
        say(f"{level}: chain {bit}: {expected if expected is not None else '-'} flops, "
            f"shift length {measured if measured is not None else '-'}, {compared} pattern bits out intact: {verdict}")
    return failures, rows


# levels

def run_engine(build, netlist, cells, models, seed, margin, label="engine"):
    module = read_module(netlist, "fbc_engine")
    design = scan_netlist.Design(module, cells, {})
    traced, problems, flops = check_structure(design, ENGINE_CHAINS)
    report_structure(label, traced, problems, flops)
    # Without every chain traced, shift long enough for all flops on one chain.
    longest = max(chain["length"] for chain in traced.values()) if len(traced) == ENGINE_CHAINS else flops
    cycles = longest + margin
    sources = [os.path.join(HERE, "scan_shift_engine_tb.sv"), netlist, models,
               os.path.join(HERE, "clock_gate_models.v")]
    binary = build_simulation(build, label, sources, "scan_shift_engine_tb")
    log = simulate(build, label, binary, cycles, seed)
    failures, _ = check_shift(label, log, ENGINE_CHAINS, cycles, traced, margin)
    return module, traced, len(problems) + failures


def run_top(build, netlist, engine_netlist, engine_module, engine_traced, cells, models, seed, margin):
    module = read_module(netlist, "fbc_top")
    instances = sorted(name for name, (cell, _) in module.instances.items() if cell == "fbc_engine")
    say(f"top: engine instances {', '.join(instances)}")
    views = macro_views(module, engine_module)
    design = scan_netlist.Design(module, cells, views)
    traced, problems, flops = check_structure(design, TOP_CHAINS, engine_traced)

    # bits 2e+1 and 2e must run through engine e, the upper bits through the top alone
    for bit, chain in traced.items():
        through = [(instance, engine_bit) for instance, engine_bit, _ in chain["segments"]]
        wanted = [(f"u_engine{bit // 2}", bit % 2)] if bit < ENGINE_BITS else []
        if through != wanted:
            problems.append(f"chain {bit} runs through {through or 'no engine'}, it should run through {wanted or 'no engine'}")
    report_structure("top", traced, problems, flops)

    if len(traced) == TOP_CHAINS:
        longest = max(chain["length"] for chain in traced.values())
    else:
        longest = flops + sum(chain["length"] for chain in engine_traced.values()) * len(instances)
    cycles = longest + margin
    sources = [os.path.join(HERE, "scan_shift_top_tb.sv"), netlist, engine_netlist, models,
               os.path.join(HERE, "clock_gate_models.v")]
    macros = {cell for cell, _ in module.instances.values() if cell.startswith("RM_IHPSG13")}
    if macros:
        sources.append(macro_stubs(build, macros))
    binary = build_simulation(build, "top", sources, "scan_shift_top_tb")
    log = simulate(build, "top", binary, cycles, seed)
    failures, _ = check_shift("top", log, TOP_CHAINS, cycles, traced, margin)
    return len(problems) + failures


# self-test

def mutate(netlist, copy, instance, pin):
    text = open(netlist).read()
    header = re.search(r"\n(\s*sg13g2_sdf\w+\s+" + re.escape(instance) + r"\s*\()", text)
    if header is None:
        raise CheckFailed(f"{instance} not found in {netlist}")
    end = text.index(";", header.end())
    body = text[header.end():end]
    changed, count = re.subn(r"\." + pin + r"\s*\(([^()]*)\)", f".{pin}(1'b0)", body)
    if count != 1:
        raise CheckFailed(f"{instance} has no single {pin} pin")
    with open(copy, "w") as handle:
        handle.write(text[:header.end()] + changed + text[end:])


def run_self_test(build, netlist, traced, cells, models, seed, margin):
    """Cut chain 0 in the middle, then tie one flop's scan enable low: both must fail."""
    if 0 not in traced or len(traced[0]["members"]) < 3:
        raise CheckFailed("self-test needs a traced engine chain 0 of three flops or more")
    members = traced[0]["members"]
    victim = members[len(members) // 2]
    folder = os.path.join(build, "selftest")
    os.makedirs(folder, exist_ok=True)
    caught = 0
    cases = [("cut", "SCD", f"SCD of {victim} tied low, so chain 0 is cut at flop {len(members) // 2 + 1}"),
             ("enable", "SCE", f"SCE of {victim} tied low, so that flop captures D while shifting")]
    for label, pin, description in cases:
        copy = os.path.join(folder, f"fbc_engine_{label}.v")
        mutate(netlist, copy, victim, pin)
        say(f"self-test {label}: {description}")
        try:
            _, _, failures = run_engine(folder, copy, cells, models, seed, margin, label=f"selftest_{label}")
        except CheckFailed as error:
            say(f"self-test {label}: check stopped: {error}")
            failures = 1
        if failures:
            say(f"self-test {label}: caught ({failures} failures)")
            caught += 1
        else:
            say(f"self-test {label}: NOT CAUGHT")
    return caught, len(cases)


def main():
    global JOBS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", default=os.path.join(ROOT, "build", "fbc_engine", "6_final.v"),
                        help="engine netlist (default build/fbc_engine/6_final.v)")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "fbc_top", "6_final.v"),
                        help="top netlist (default build/fbc_top/6_final.v)")
    parser.add_argument("--level", choices=("engine", "top", "both"), default="both")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--margin", type=int, default=256, help="pattern bits that must come out of every chain")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--self-test", action="store_true",
                        help="also run the engine with a chain cut and with a scan enable tied low; both must fail")
    options = parser.parse_args()
    JOBS = options.jobs

    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    failures = 0
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckFailed(f"{tool} is not on PATH")
        engine_netlist = os.path.abspath(options.engine)
        top_netlist = os.path.abspath(options.top)
        for path in [engine_netlist] + ([top_netlist] if options.level != "engine" else []):
            if not os.path.isfile(path):
                raise CheckFailed(f"netlist {path} does not exist")
        say(f"engine netlist {engine_netlist}")
        if options.level != "engine":
            say(f"top netlist {top_netlist}")
        liberty, models = cell_models(build)
        cells = scan_netlist.read_liberty(liberty)

        engine_module, engine_traced, engine_failures = run_engine(build, engine_netlist, cells, models, options.seed, options.margin)
        failures += engine_failures
        say(f"engine: {'PASS' if engine_failures == 0 else 'FAIL'}")
        if options.level != "engine":
            if len(engine_traced) != ENGINE_CHAINS:
                say("top: the engine chains are not all traced, so the top's engine chains have no expected length")
            top_failures = run_top(build, top_netlist, engine_netlist, engine_module, engine_traced, cells, models,
                                   options.seed, options.margin)
            failures += top_failures
            say(f"top: {'PASS' if top_failures == 0 else 'FAIL'}")
        if options.self_test:
            caught, total = run_self_test(build, engine_netlist, engine_traced, cells, models, options.seed, options.margin)
            say(f"self-test: {caught} of {total} faults caught")
            say("SELF-TEST PASS" if caught == total else "SELF-TEST FAIL")
            if caught != total:
                failures += 1
    except CheckFailed as error:
        say(f"ERROR: {error}")
        failures += 1
    say("PASS" if failures == 0 else f"FAIL ({failures} failures)")
    return 0 if failures == 0 else 1


JOBS = 2

if __name__ == "__main__":
    sys.exit(main())
