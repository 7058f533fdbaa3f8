#!/usr/bin/env python3
"""Hand-off views of a block"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

TOOL = "handoff"
CORNERS = ("slow", "typ", "fast")
SPEF_CORNERS = ("slow", "fast")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


# Take the capacitance scale of each corner from the flow, so the views and the flow's
# own timing use the same extremes.
def corner_scales():
    script = "source flow/stages/corner_spef.tcl\nputs $::corner_cap_scale\n"
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    words = done.stdout.split()
    if done.returncode or len(words) % 2:
        fail(f"no capacitance scales from flow/stages/corner_spef.tcl: {done.stderr.strip()}")
    return dict(zip(words[0::2], map(float, words[1::2])))


def setup_query(block, name):
    script = f"source flow/{block}/setup.tcl\nputs [join ${name} \" \"]\n"
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode:
        fail(f"flow/{block}/setup.tcl gives no {name}: {done.stderr.strip()}")
    return done.stdout.split("\n")[-2].split() if done.stdout.strip() else []


def copy(source, target):
    shutil.copyfile(require(source), target)
    say(f"{os.path.basename(target)} from {source}")


# Write the corner's SPEF from the nominal extraction, with only the capacitance unit
# scaled, as the flow's finish stage and sign-off read it.
def write_corner_spef(nominal, target, scale):
    line_found = False
    with open(require(nominal)) as source, open(target, "w") as out:
        for line in source:
            if not line_found and line.rstrip("\n") == "*C_UNIT 1 PF":
                line = f"*C_UNIT {scale} PF\n"
                line_found = True
            out.write(line)
    if not line_found:
        os.remove(target)
        fail(f"{nominal} has no '*C_UNIT 1 PF' line to scale")
    say(f"{os.path.basename(target)} from {nominal}, capacitance times {scale}")


def spefs(block, build, out, scales):
    nominal = os.path.join(build, "6_final.spef")
    for corner in SPEF_CORNERS:
        write_corner_spef(nominal, os.path.join(out, f"{block}.{corner}.spef"), scales[corner])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write a block's hand-off views from its final database")
    parser.add_argument("--block", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()
    block = options.block
    build = f"build/{block}"
    out = options.out or f"build/handoff/{block}"
    scales = corner_scales()
    for corner in SPEF_CORNERS:
        if corner not in scales:
            fail(f"no capacitance scale for corner {corner}")

    # empty the folder
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    say(f"{block} from {build}/6_final.odb into {out}")

    # copy the layout, abstract and timing views
    copy(f"{build}/6_final.gds", f"{out}/{block}.gds")
    copy(f"{build}/abstract/{block}.lef", f"{out}/{block}.lef")
    for corner in CORNERS:
        copy(f"{build}/abstract/{block}_{corner}.lib", f"{out}/{block}_{corner}.lib")

    # write the netlists and parasitics, each hardened block as a module of its own
    copy(f"{build}/6_final.v", f"{out}/{block}.v")
    spefs(block, build, out, scales)
    for hard in setup_query(block, "hard_blocks"):
        copy(f"build/{hard}/6_final.v", f"{out}/{hard}.v")
        spefs(hard, f"build/{hard}", out, scales)

    # copy the constraints of each mode
    for mode in ("func", "shift"):
        sdc = setup_query(block, f"sdc_{mode}")
        if len(sdc) != 1:
            fail(f"flow/{block}/setup.tcl gives {len(sdc)} files for sdc_{mode}")
        copy(sdc[0], f"{out}/{block}.{mode}.sdc")

    # Stamp the views so that a reader can tell them from another build.
    names = sorted(name for name in os.listdir(out))
    with open(f"{out}/manifest.sha256", "w") as handle:
        for name in names:
            handle.write(f"{sha256(os.path.join(out, name))}  {name}\n")
    say(f"{len(names)} views of {block} in {out}, checksums in manifest.sha256")


if __name__ == "__main__":
    main()
