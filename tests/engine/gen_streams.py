#!/usr/bin/env python3
"""Engine task streams for the stream testbench"""

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
STREAMS = os.path.join(HERE, "streams")
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import engine_golden  # noqa: E402
import run_engine_test  # noqa: E402
from model.fbc_model import engine as model_engine  # noqa: E402

# record kinds, in bits 127:124 of a record
KIND_COUNT = 0
KIND_HISTORY = 1
KIND_START = 2
KIND_TASK = 3
KIND_RESIDUAL = 4
KIND_WRITE = 5

# the first task starts this many cycles after the reset is released
FIRST_START = 20


class Stream:
    """Bands of each slot by frame, with the frame where the map changes."""

    def __init__(self, name, before, after, move, frames, gaps, seed, step, regularization):
        self.name = name
        self.before = before
        self.after = after
        self.move = move
        self.frames = frames
        self.gaps = gaps
        self.seed = seed
        self.step = step
        self.regularization = regularization

    def slot_bands(self, frame):
        return self.before if frame < self.move else self.after


# A slot that takes another band without a fresh frame must still read that
# band's Gram words from its bank. The move is at an update frame, so no pair
# of columns is split, and every band goes to the same or a later slot, so its
# last words are written before the new slot reads them.
STREAMS_LIST = [
    Stream("band_move", {0: 1, 1: 6}, {1: 1, 2: 6}, 12, 28, [0], 31, 0x6000, 0x0100),
    Stream("band_move_gaps", {0: 14, 1: 3, 2: 9}, {1: 14, 2: 3}, 10, 24, [3, 0, 11, 1], 32, 0x4001, 0x0040),
]


def record(kind, cycle, payload):
    return (kind << 124) | (cycle << 104) | payload


def build(stream, taps):
    period = 2 * taps + 7
    bands = sorted(set(stream.before.values()) | set(stream.after.values()))
    history_scenario = run_engine_test.Scenario(stream.name, 0, 0, 12, stream.frames, stream.gaps, stream.seed)
    x, d = run_engine_test.make_history(history_scenario, bands)

    memory = {band: [0] * (taps + 2) for band in bands}
    seen = set()
    state = model_engine.EngineState()
    events = []
    residuals = []
    slot_starts = []
    pending_writes = []
    start = FIRST_START
    for f in range(stream.frames + 1):
        if f > 0:
            start += 3 * period + stream.gaps[f % len(stream.gaps)]

        # the extra frame only pulses task_start so that the last words are written
        if f == stream.frames:
            for s in range(3):
                slot_starts.append(start + s * period)
                events.append(record(KIND_START, start + s * period, 0))
            break

        # history words of the frame, three cycles ahead of its first slot
        index = f % 32
        for band in bands:
            local = band >> 2
            for stream_bit, value in ((1, x[band][f]), (0, d[band][f])):
                address = 8 * index + 2 * local + stream_bit
                payload = ((band % 4) << 96) | (address << 88) | engine_golden.pack16(value)
                events.append(record(KIND_HISTORY, start - 3, payload))

        phase = f & 1
        slot_bands = stream.slot_bands(f)
        for s in range(3):
            when = start + s * period
            slot_starts.append(when)
            if s not in slot_bands:
                events.append(record(KIND_START, when, 0))
                continue
            band = slot_bands[s]
            fresh = band not in seen
            zero = band not in seen
            seen.add(band)
            payload = ((band << 96) | ((band % 4) << 94) | (s << 92) | (index << 87) | (phase << 86)
                       | (int(fresh) << 85) | (int(zero) << 84) | (stream.step << 64) | (stream.regularization << 48))
            events.append(record(KIND_TASK, when, payload))

            # reference model of the project on the band's stored words
            history_words = [engine_golden.pack16(d[band][f])]
            history_words += [engine_golden.pack16(x[band][f - k] if f - k >= 0 else (0, 0)) for k in range(taps + 2)]
            task = model_engine.Task(subband=band, slot=s, hist_index=index, phase=phase, fresh=fresh, zero=zero,
                                     step=stream.step, reg=stream.regularization)
            error, state, written = model_engine.engine_slot(state, task, memory[band], history_words, taps)
            memory[band] = [word for _, word in written]
            residuals.append(record(KIND_RESIDUAL, 0, (band << 96) | engine_golden.pack16(tuple(error))))

            # words of this slot go out in the second slot started after it
            target = len(slot_starts) + 1
            for i, (address, word) in enumerate(written):
                pending_writes.append((target, i, band % 4, address, word))

    writes = []
    for target, i, bank, address, word in pending_writes:
        cycle = slot_starts[target] + run_engine_test.REQUEST_LAG + taps + 3 + i
        writes.append(record(KIND_WRITE, cycle, (bank << 96) | (address << 88) | word))
    end = start + 3 * period + 40
    body = sorted(events, key=lambda value: (value >> 104) & 0xfffff) + residuals + writes
    count = record(KIND_COUNT, end, len(body) + 1)
    return [count] + body, len(residuals), len(writes), end


def write_streams(folder, taps):
    os.makedirs(folder, exist_ok=True)
    for stream in STREAMS_LIST:
        records, residual_count, write_count, end = build(stream, taps)
        path = os.path.join(folder, stream.name + ".hex")
        with open(path, "w") as handle:
            for value in records:
                handle.write("%032x\n" % value)
        print("%s: %d records, %d residuals, %d writes, %d cycles" % (stream.name, len(records), residual_count,
                                                                      write_count, end), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/fbc_pkg.sv")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    taps = run_engine_test.package_value("TAPS", os.path.join(ROOT, arguments.package))
    if not arguments.check:
        write_streams(STREAMS, taps)
        return 0

    # compare a fresh copy with the committed streams
    folder = tempfile.mkdtemp()
    try:
        write_streams(folder, taps)
        differ = [name for name in sorted(os.listdir(folder))
                  if not os.path.exists(os.path.join(STREAMS, name))
                  or not filecmp.cmp(os.path.join(folder, name), os.path.join(STREAMS, name), shallow=False)]
    finally:
        shutil.rmtree(folder)
    for name in differ:
        print("differs from the committed stream:", name)
    print("streams %s" % ("differ" if differ else "match"))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
