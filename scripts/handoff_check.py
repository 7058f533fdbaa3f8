#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import CheckError, read_session_log, require_files, run_parallel, run_session  # noqa: E402

TOOL = "handoff_check"
CORNERS = ("slow", "typ", "fast")
# Largest difference between a Liberty arc of the view and the same path timed flat.
ARC_TOLERANCE_NS = 0.05
LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
PORT_LINE = re.compile(r"^PORT (\S+) (input|output) (max|min) (?:(none)|(\S+) (\S+) (\S+))$")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def view_files(block, views):
    names = {"gds": f"{block}.gds", "lef": f"{block}.lef", "netlist": f"{block}.v", "func": f"{block}.func.sdc"}
    for corner in CORNERS:
        names[f"lib_{corner}"] = f"{block}_{corner}.lib"
    for corner in ("slow", "fast"):
        names[f"spef_{corner}"] = f"{block}.{corner}.spef"
    return {key: os.path.join(views, name) for key, name in names.items()}


# Liberty against flat timing

def spef_for_corner(files, corner, out):
    """The slow SPEF, or a copy with the corner's capacitance unit for the typical corner."""
    if corner in ("slow", "fast"):
        return files[f"spef_{corner}"]
    target = os.path.join(out, "typ.spef")
    found = False
    with open(files["spef_slow"]) as source, open(target, "w") as handle:
        for line in source:
            if not found and line.startswith("*C_UNIT "):
                line = "*C_UNIT 1.0 PF\n"
                found = True
            handle.write(line)
    if not found:
        raise CheckError(f"{files['spef_slow']} has no *C_UNIT line")
    return target


def write_wrapper(netlist, path):
    """A module with the engine's ports and one instance of the view's cell."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*(wire|assign|sg13g2_|endmodule)", line):
                break
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if len(declarations) < 10:
        raise CheckError(f"{netlist}: only {len(declarations)} port declarations found")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module fbc_engine_view ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  fbc_engine u_view (\n    {connections}\n  );\nendmodule\n")
    return len(names)


def read_ports(log_path, tag):
    ports = {}
    with open(log_path) as log:
        for line in log:
            if not line.startswith("PORT"):
                continue
            match = PORT_LINE.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"{tag}: unparsed line '{line.rstrip()}'")
            name, direction, side, none, slack, start, end = match.groups()
            entry = ports.setdefault(name, {"direction": direction})
            entry[side] = None if none else (float(slack), float(start), float(end))
    if not ports:
        raise CheckError(f"{tag}: no PORT lines")
    return ports


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def arc_figures(entry, period):
    """Clock-to-output (max, min) of an output; setup and hold time of an input, in ns."""
    maximum, minimum = entry.get("max"), entry.get("min")
    if entry["direction"] == "output":
        return {"clock_to_output_max": maximum and maximum[2], "clock_to_output_min": minimum and minimum[2]}
    # The latest allowed arrival at the port is its arrival plus the setup slack, the
    # earliest its arrival less the hold slack; both include the SDC's uncertainty and
    # input driver.
    return {"setup": maximum and period - (maximum[1] + maximum[0]),
            "hold": minimum and minimum[1] - minimum[0]}


def timing_check(args, files, out):
    say(f"timing: each port's arcs in {os.path.basename(files['lib_slow'])} and the other corners against the flat netlist "
        f"with its SPEF, tolerance {ARC_TOLERANCE_NS} ns")
    wrapper = os.path.join(out, "fbc_engine_view.v")
    count = write_wrapper(files["netlist"], wrapper)
    say(f"timing: wrapper of {count} port declarations for the view")
    jobs, tags = [], []
    for corner in CORNERS:
        for view in ("flat", "view"):
            tag = f"{view}.{corner}"
            environment = {"HANDOFF_VIEW": view, "HANDOFF_CORNER": corner, "HANDOFF_OUT": out,
                           "HANDOFF_NETLIST": files["netlist"], "HANDOFF_LIBERTY": files[f"lib_{corner}"],
                           "HANDOFF_WRAPPER": wrapper, "HANDOFF_SDC": files["func"],
                           "HANDOFF_SPEF": spef_for_corner(files, corner, out) if view == "flat" else "",
                           "HANDOFF_BOUND": str(args.bound)}
            log = os.path.join(out, f"{tag}.log")
            tags.append((tag, log))
            jobs.append(lambda tag=tag, environment=environment, log=log:
                        run_session(TOOL, tag, "scripts/handoff_check.tcl", environment, log, args.timeout))
    say(f"timing: {len(jobs)} sessions, {args.jobs} at a time, logs in {out}")
    codes = run_parallel(jobs, args.jobs)

    problems = []
    logs = {}
    for (tag, log), code in zip(tags, codes):
        results, found = read_session_log(log, tag, code)
        problems += found
        logs[tag] = (log, results)
    if problems:
        return problems

    period = read_period(files["func"])
    lines = []
    insertions = []
    for corner in CORNERS:
        flat = read_ports(logs[f"flat.{corner}"][0], f"flat.{corner}")
        view = read_ports(logs[f"view.{corner}"][0], f"view.{corner}")
        if set(flat) != set(view):
            problems.append(f"{corner}: ports differ, flat only {sorted(set(flat) - set(view))[:5]}, "
                            f"view only {sorted(set(view) - set(flat))[:5]}")
            continue
        results = logs[f"flat.{corner}"][1]
        insertion = [float(results[key]) for key in ("insertion_min", "insertion_mean", "insertion_max")]
        tree = liberty_clock_tree(files[f"lib_{corner}"])
        say(f"timing: {corner}: clock insertion flat min {insertion[0]:.3f}, mean {insertion[1]:.3f}, max {insertion[2]:.3f} ns; "
            f"view clock-tree arcs min {tree['min']:.3f}, max {tree['max']:.3f} ns")
        lines.append(f"insertion {corner} {insertion[0]:.3f} {insertion[1]:.3f} {insertion[2]:.3f} {tree['min']:.3f} {tree['max']:.3f}")
        insertions.append((corner, *insertion, tree["min"], tree["max"]))

        # find each port group's worst figure and largest difference
        groups = {}
        for name in sorted(flat):
            flat_figures = arc_figures(flat[name], period)
            view_figures = arc_figures(view[name], period)
            for figure, value in flat_figures.items():
                other = view_figures[figure]
                group = groups.setdefault((port_group(name), figure), {"ports": 0, "flat": None, "view": None, "worst": 0.0, "at": None})
                group["ports"] += 1
                if (value is None) != (other is None):
                    problems.append(f"{corner}: {name} {figure}: a path only {'flat' if other is None else 'on the view'}")
                    continue
                if value is None:
                    continue
                high = figure != "clock_to_output_min"
                group["flat"] = value if group["flat"] is None else (max if high else min)(group["flat"], value)
                group["view"] = other if group["view"] is None else (max if high else min)(group["view"], other)
                if abs(other - value) > abs(group["worst"]):
                    group["worst"], group["at"] = other - value, name
        for (name, figure), group in sorted(groups.items()):
            if group["flat"] is None:
                say(f"timing: {corner}: {name} ({group['ports']}) {figure}: no path, flat or on the view")
                continue
            verdict = "ok" if abs(group["worst"]) <= ARC_TOLERANCE_NS else "MISMATCH"
            say(f"timing: {corner}: {name} ({group['ports']}) {figure}: flat {group['flat']:.3f} ns, view {group['view']:.3f} ns, "
                f"largest difference {group['worst']:+.3f} ns at {group['at']} {verdict}")
            lines.append(f"arc {corner} {name} {group['ports']} {figure} {group['flat']:.3f} {group['view']:.3f} {group['worst']:+.3f} {group['at']}")
            if verdict != "ok":
                problems.append(f"{corner}: {name} {figure} differs by {group['worst']:+.3f} ns at {group['at']} "
                                f"(view against flat, tolerance {ARC_TOLERANCE_NS} ns)")
    with open(os.path.join(out, "timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.doc and len(insertions) == len(CORNERS):
        write_insertion_table(args, files, insertions)
    return problems


DOC_BEGIN = ".. clock-insertion begin: generated by scripts/handoff_check.py from the engine's hand-off views, do not edit by hand"
DOC_END = ".. clock-insertion end"


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def write_insertion_table(args, files, insertions):
    header = ("Corner", "Minimum", "Mean", "Maximum", "View, minimum", "View, maximum")
    rows = [(corner, *(f"{value:.3f} ns" for value in values)) for corner, *values in insertions]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(header)).rstrip(), rule]
    table += ["  ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(row)).rstrip() for row in rows]
    table.append(rule)
    block = [DOC_BEGIN, "",
             f"Measured by the hand-off check (``make handoff-check``) on {files['netlist']} (sha256 "
             f"{file_sha256(files['netlist'])[:12]}) with its SPEF at each corner.", ""] + table + ["", DOC_END]
    with open(args.doc) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(DOC_BEGIN) + r".*?" + re.escape(DOC_END), re.S)
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"{args.doc} needs exactly one pair of clock-insertion markers")
    with open(args.doc, "w") as handle:
        handle.write(pattern.sub(lambda _: "\n".join(block), text))
    say(f"timing: clock insertion table written into {args.doc}")


def read_period(sdc):
    with open(sdc) as handle:
        match = re.search(r"^set period ([0-9.]+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"{sdc}: no 'set period' line")
    return float(match.group(1))


def liberty_clock_tree(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for side in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.eE+-]+)\"\)" % side, text)
        if not match:
            raise CheckError(f"{path}: no {side}_clock_tree_path arc")
        found[side] = float(match.group(1))
    return found


# LEF pins against the database

def database_dump(args, database, out):
    log = os.path.join(out, "pins.log")
    environment = {"HANDOFF_DATABASE": database}
    env = dict(os.environ)
    env.update(environment)
    say(f"lef: reading the pins of {database}")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/handoff_pins.tcl"],
                                  stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"pins session stopped after its time-out of {args.timeout} s")
    problems = read_session_log(log, "pins", code)[1]
    if problems:
        raise CheckError("; ".join(problems))
    die, pins, masters = None, {}, {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIE":
                die = [int(word) for word in words[1:]]
            elif words[0] == "PIN":
                name, _, _, layer = words[1:5]
                pins.setdefault(name, set()).add((layer, *map(int, words[5:9])))
            elif words[0] == "MASTER":
                masters[words[1]] = int(words[2])
    if not die or not pins:
        raise CheckError(f"{log}: no DIE or PIN lines")
    return die, pins, masters


def read_lef(path, block):
    """Size, and the rectangles of each pin by layer, in um."""
    size, pins = None, {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro == block:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro == block:
                pin = words[1]
                pins.setdefault(pin, set())
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].add((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO {block} with a SIZE")
    return size, pins


def lef_check(args, lef, database_pins, die):
    units, x0, y0, x1, y1 = die
    size, lef_pins = read_lef(lef, args.block)
    say(f"lef: {lef}: size {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins; database: "
        f"{(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, {len(database_pins)} pins")
    problems = []
    if abs(size[0] * units - (x1 - x0)) > 1 or abs(size[1] * units - (y1 - y0)) > 1:
        problems.append(f"lef: size {size[0]} x {size[1]} um is not the die's")
    missing = sorted(set(database_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(database_pins))
    if missing:
        problems.append(f"lef: {len(missing)} database pins not in the LEF, first {missing[:3]}")
    if extra:
        problems.append(f"lef: {len(extra)} LEF pins not in the database, first {extra[:3]}")
    moved = []
    for name in sorted(set(database_pins) & set(lef_pins)):
        shapes = {(layer, round(a * units) + x0, round(b * units) + y0, round(c * units) + x0, round(d * units) + y0)
                  for layer, a, b, c, d in lef_pins[name]}
        if shapes != database_pins[name]:
            moved.append(name)
            if len(moved) <= 3:
                only_lef = sorted(shapes - database_pins[name])[:1]
                only_database = sorted(database_pins[name] - shapes)[:1]
                say(f"lef: {name}: LEF {only_lef} against database {only_database} (database units)")
    if moved:
        problems.append(f"lef: {len(moved)} pins differ in layer or rectangle from the database, first {moved[:3]}")
    rectangles = sum(len(shapes) for shapes in database_pins.values())
    layers = sorted({shape[0] for shapes in database_pins.values() for shape in shapes})
    say(f"lef: {len(set(database_pins) & set(lef_pins))} pins compared, {rectangles} database rectangles on {', '.join(layers)}; "
        f"{'ok' if not problems else 'MISMATCH'}")
    return problems


# GDS top cell, layers and cells

def kit_layers():
    require_files([("kit layer table", LAYER_TABLE)])
    with open(LAYER_TABLE) as handle:
        found = set(re.findall(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", handle.read()))
    if len(found) < 50:
        raise CheckError(f"{LAYER_TABLE}: only {len(found)} layers read")
    return {(int(layer), int(datatype)) for layer, datatype in found}


def cell_signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    box = cell.bbox()
    return {"box": (box.left, box.bottom, box.right, box.top), "shapes": shapes, "children": children}


def gds_check(args, gds, masters, die, engine_gds=None):
    import klayout.db as kdb
    say(f"gds: reading {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    say(f"gds: top cells {tops}, {layout.cells()} cells, database unit {layout.dbu} um")
    if tops != [args.block]:
        problems.append(f"gds: top cells {tops}, expected only {args.block}")
        return problems
    top = layout.cell(args.block)

    # check the layers
    allowed = kit_layers()
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.begin_shapes(top, index).at_end():
            used.add((info.layer, info.datatype))
    foreign = sorted(used - allowed)
    say(f"gds: {len(used)} layers in use, {len(foreign)} not in the kit's table {os.path.basename(LAYER_TABLE)}")
    if foreign:
        problems.append(f"gds: layers not in the kit's table: {', '.join(f'{a}/{b}' for a, b in foreign[:8])}")

    # check the outline
    box = top.dbbox()
    units, x0, y0, x1, y1 = die
    outline = [x0 / units, y0 / units, x1 / units, y1 / units]
    if box.left < outline[0] - 0.01 or box.bottom < outline[1] - 0.01 or box.right > outline[2] + 0.01 or box.top > outline[3] + 0.01:
        problems.append(f"gds: the top cell's box {box} reaches outside the die {outline}")

    # compare the placed cells with the database
    placed = cell_signature(layout, top)["children"]
    empty = []
    for master, count in sorted(masters.items()):
        if not layout.has_cell(master):
            problems.append(f"gds: master {master} ({count} instances) has no cell")
            continue
        cell = layout.cell(master)
        if cell.bbox().empty():
            empty.append(master)
        if placed.get(master, 0) != count:
            problems.append(f"gds: {master}: {placed.get(master, 0)} instances in the top cell, {count} in the database")
    if empty:
        problems.append(f"gds: {len(empty)} cells placed but empty, first {empty[:3]}")
    # The stream-out writes the routing's vias as cells of their own.
    vias = sorted(name for name in set(placed) - set(masters) if name.startswith("VIA_"))
    empty_vias = [name for name in vias if layout.cell(name).bbox().empty()]
    if empty_vias:
        problems.append(f"gds: {len(empty_vias)} via cells are empty, first {empty_vias[:3]}")
    unknown = sorted(set(placed) - set(masters) - set(vias))
    if unknown:
        problems.append(f"gds: the top cell places {len(unknown)} cells that the database lacks, first {unknown[:3]}")
    say(f"gds: {len(masters)} masters, {sum(masters.values())} instances in the database; "
        f"{len(placed) - len(vias)} cells and {len(vias)} via cells placed in the top cell")

    # A top carries each hardened block's own GDS unchanged.
    if engine_gds:
        other = kdb.Layout()
        other.read(engine_gds)
        names = [cell.name for cell in other.top_cells()]
        if names != ["fbc_engine"] or not layout.has_cell("fbc_engine"):
            problems.append(f"gds: {engine_gds} has top cells {names}, or the top has no fbc_engine cell")
        else:
            inside = cell_signature(layout, layout.cell("fbc_engine"))
            own = cell_signature(other, other.cell("fbc_engine"))
            same = inside == own
            say(f"gds: fbc_engine inside the top against {engine_gds}: box {inside['box']} and {own['box']}, "
                f"{sum(inside['shapes'].values())} and {sum(own['shapes'].values())} shapes, "
                f"{sum(inside['children'].values())} and {sum(own['children'].values())} instances; {'same' if same else 'DIFFERENT'}")
            if not same:
                problems.append(f"gds: the fbc_engine cell inside the top is not that of {engine_gds}")
    say(f"gds: {'ok' if not problems else 'MISMATCH'}")
    return problems


# whole check

def check(args, views, out):
    files = view_files(args.block, views)
    needed = [("GDS", files["gds"]), ("LEF", files["lef"]), ("netlist", files["netlist"]), ("func SDC", files["func"])]
    if args.block == "fbc_engine":
        needed += [(f"Liberty {corner}", files[f"lib_{corner}"]) for corner in CORNERS]
        needed += [(f"SPEF {corner}", files[f"spef_{corner}"]) for corner in ("slow", "fast")]
    require_files(needed + [("database", args.database)])
    for label, path in needed:
        say(f"{label}: {path}")
    os.makedirs(out, exist_ok=True)

    problems = []
    die, pins, masters = database_dump(args, args.database, out)
    problems += lef_check(args, files["lef"], pins, die)
    engine_gds = args.engine_gds if args.block == "fbc_top" else None
    if engine_gds:
        require_files([("engine GDS", engine_gds)])
    problems += gds_check(args, files["gds"], masters, die, engine_gds)
    if args.block == "fbc_engine" and not args.skip_timing:
        problems += timing_check(args, files, out)
    elif args.block != "fbc_engine":
        say("timing: the top's Liberty is not compared here; flat timing of both levels is the flat-timing check")
    else:
        say("timing: NOT CHECKED (--skip-timing)")
    return problems


# Each bad input must fail the check.
def self_test(args):
    import klayout.db as kdb
    out = os.path.join(args.out, "self_test")
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    files = view_files(args.block, args.views)
    caught, cases = 0, 0

    def bad_copy(label, change):
        folder = os.path.join(out, label.replace(" ", "_"))
        os.makedirs(folder)
        for path in files.values():
            if os.path.isfile(path):
                os.symlink(os.path.abspath(path), os.path.join(folder, os.path.basename(path)))
        change(folder)
        return folder

    # A case counts only when a problem names its own fault, since the good views may
    # fail on their own.
    def expect_failure(label, change, marker, skip_timing=True):
        nonlocal caught, cases
        cases += 1
        say(f"self-test: {label}")
        folder = bad_copy(label, change)
        saved = args.skip_timing
        args.skip_timing = skip_timing
        try:
            problems = check(args, folder, os.path.join(folder, "check"))
        except CheckError as error:
            problems = [str(error)]
        args.skip_timing = saved
        own = [problem for problem in problems if re.search(marker, problem)]
        if own:
            caught += 1
            say(f"self-test: {label}: FAILED as it must ({own[0]})")
        else:
            say(f"self-test: {label}: NOT caught ({len(problems)} other problems)")

    def replace(folder, key, text):
        path = os.path.join(folder, os.path.basename(files[key]))
        os.remove(path)
        with open(path, "w") as handle:
            handle.write(text)

    def move_pin(folder):
        with open(files["lef"]) as handle:
            text = handle.read()
        # Move the first signal pin's rectangles two tracks north.
        match = re.search(r"  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?  END \1\n", text, re.S)
        pin = match.group(0)
        moved = re.sub(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)",
                       lambda m: f"RECT  {m[1]} {float(m[2]) + 0.84:.3f} {m[3]} {float(m[4]) + 0.84:.3f}", pin)
        if moved == pin:
            raise CheckError(f"self-test: no rectangle of pin {match.group(1)} to move")
        say(f"self-test: pin {match.group(1)} moved 0.84 um north in the LEF copy")
        replace(folder, "lef", text.replace(pin, moved))

    def rename_top(folder):
        layout = kdb.Layout()
        layout.read(files["gds"])
        layout.top_cell().name = args.block + "_copy"
        os.remove(os.path.join(folder, os.path.basename(files["gds"])))
        layout.write(os.path.join(folder, os.path.basename(files["gds"])))

    def foreign_layer(folder):
        layout = kdb.Layout()
        layout.read(files["gds"])
        layout.top_cell().shapes(layout.layer(255, 0)).insert(kdb.Box(0, 0, 1000, 1000))
        os.remove(os.path.join(folder, os.path.basename(files["gds"])))
        layout.write(os.path.join(folder, os.path.basename(files["gds"])))

    def slow_as_fast(folder):
        with open(files["lib_slow"]) as handle:
            replace(folder, "lib_fast", handle.read().replace("fbc_engine_slow", "fbc_engine_fast"))

    expect_failure("LEF with a moved pin", move_pin, r"^lef: 1 pins differ")
    expect_failure("GDS with another top cell name", rename_top, r"^gds: top cells")
    expect_failure("GDS with a layer outside the kit", foreign_layer, r"^gds: layers not in the kit's table: 255/0")
    if args.block == "fbc_engine":
        # The hazard of a session with several corners loaded: the fast view gets slow arcs.
        expect_failure("fast Liberty with the slow arcs", slow_as_fast, r"^fast: \S+ clock_to_output_max", skip_timing=False)
    say(f"self-test: {caught} of {cases} bad inputs failed the check")
    return [] if caught == cases else [f"self-test: {cases - caught} bad inputs passed"]


def main():
    parser = argparse.ArgumentParser(description="Check a block's hand-off views against its database and flat timing")
    parser.add_argument("--block", default="fbc_engine", choices=("fbc_engine", "fbc_top"))
    parser.add_argument("--views", help="hand-off folder, default build/handoff/BLOCK")
    parser.add_argument("--database", help="default build/BLOCK/6_final.odb")
    parser.add_argument("--engine-gds", default="build/handoff/fbc_engine/fbc_engine.gds")
    parser.add_argument("--out")
    parser.add_argument("--bound", type=int, default=0, help="most loaded drivers without full parasitics")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--skip-timing", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--doc", help="write the engine's clock insertion into this document")
    args = parser.parse_args()
    args.views = args.views or f"build/handoff/{args.block}"
    args.database = args.database or f"build/{args.block}/6_final.odb"
    args.out = args.out or f"build/checks/handoff/{args.block}"
    try:
        problems = self_test(args) if args.self_test else check(args, args.views, args.out)
    except CheckError as error:
        problems = [str(error)]
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL ({len(problems)} problems)")
        sys.exit(1)
    say("PASS, Liberty not checked" if args.skip_timing and not args.self_test else "PASS")


if __name__ == "__main__":
    main()
