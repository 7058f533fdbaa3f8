#!/usr/bin/env python3
"""Model runner"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import top, vectors  # noqa: E402
from fbc_model.arith import pack, unpack  # noqa: E402


def describe(record):
    settings = record.settings
    flags = []
    for engine, task in record.tasks:
        mark = ""
        if task.fresh:
            mark += "f"
        if task.zero:
            mark += "z"
        if task.freeze:
            mark += "h"
        if task.quiet:
            mark += "q"
        flags.append("%d/e%ds%d%s" % (task.subband, engine, task.slot, mark))
    mode = record.mode + (" quiet" if record.quiet else "")
    return "frame %4d phase %d %-13s plan %2d+%-2d step 0x%04x reg 0x%04x  %s" % (
        record.frame, record.frame % 2, mode, settings.first, settings.count, settings.step,
        settings.regularization, " ".join(flags))


def write_tasks(path, model):
    """One line per slot task, in frame, slot and engine order."""
    with open(path, "w") as handle:
        handle.write("# frame engine subband slot hist_index phase fresh zero step reg freeze"
                     " quiet | coefficient words | history words | residual | write-backs address:word\n")
        for record in model.records:
            for engine, task, reads, error, written in record.traffic:
                fields = "%d %d %d %d %d %d %d %d %04x %04x %d %d" % (
                    record.frame, engine, task.subband, task.slot, task.hist_index, task.phase, int(task.fresh),
                    int(task.zero), task.step, task.reg, int(task.freeze), int(task.quiet))
                coefficient = " ".join("%016x" % word for word in reads[0])
                history = " ".join("%08x" % word for word in reads[1])
                writes = " ".join("%02x:%016x" % item for item in written)
                handle.write("%s | %s | %s | %08x | %s\n" % (fields, coefficient, history, pack(error), writes))


def split(words):
    samples = [word for word in words if word[0] == 0]
    status = [word for word in words if word[0] == 1]
    return samples, status


def main():
    parser = argparse.ArgumentParser(description="Run the frame-level model on a test case folder.")
    parser.add_argument("case", help="folder with rx.hex and ref.hex")
    parser.add_argument("--write", help="write the model's out.hex here instead of comparing")
    parser.add_argument("--frames", action="store_true", help="list every frame with its tasks")
    parser.add_argument("--replies", action="store_true", help="list the status packets")
    parser.add_argument("--tasks", help="write every slot task with its reads, residual and write-backs here")
    arguments = parser.parse_args()

    print("reading %s" % arguments.case)
    rx_words, ref_words, expected = vectors.read_case(arguments.case)
    model = top.run(rx_words, ref_words)
    produced = [(word.tag, word.last, word.data) for word in model.output]
    print("%d frames, %d output words" % (len(model.records), len(produced)))

    if arguments.frames:
        for record in model.records:
            print(describe(record))
    if arguments.replies:
        for tag, last, data in produced:
            if tag:
                print("  status %08x%s" % (data, " last" if last else ""))

    if arguments.tasks:
        write_tasks(arguments.tasks, model)
        print("wrote %s" % arguments.tasks)

    if arguments.write:
        with open(arguments.write, "w") as handle:
            for tag, last, data in produced:
                handle.write(vectors.tagged(tag, last, data) + "\n")
        print("wrote %s" % arguments.write)
        return 0

    failures = 0
    for kind, left, right in (("sample", split(expected)[0], split(produced)[0]),
                              ("status", split(expected)[1], split(produced)[1])):
        if len(left) != len(right):
            print("FAIL: %d expected %s words, model gives %d" % (len(left), kind, len(right)))
            failures += 1
        for index, (want, got) in enumerate(zip(left, right)):
            if want != got:
                failures += 1
                if failures <= 10:
                    print("FAIL: %s word %d expected %s, model %s (I, Q %s)"
                          % (kind, index, vectors.tagged(*want), vectors.tagged(*got), unpack(got[2])))
    if failures:
        print("FAIL: %d differences" % failures)
        return 1
    print("PASS: the model reproduces out.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
