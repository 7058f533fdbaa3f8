"""Test case files in $readmemh format."""

import os

FILES = ("rx.hex", "ref.hex", "out.hex", "counts.hex")


def tagged(tag, last, data):
    return "%09x" % ((tag << 33) | (last << 32) | (data & 0xFFFFFFFF))


def untag(text):
    value = int(text, 16)
    return (value >> 33) & 1, (value >> 32) & 1, value & 0xFFFFFFFF


def write_case(folder, rx_words, ref_words, out_words):
    """Write the four files of one case."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "rx.hex"), "w") as handle:
        for tag, last, data in rx_words:
            handle.write(tagged(tag, last, data) + "\n")
    with open(os.path.join(folder, "ref.hex"), "w") as handle:
        for data in ref_words:
            handle.write("%08x\n" % (data & 0xFFFFFFFF))
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        for tag, last, data in out_words:
            handle.write(tagged(tag, last, data) + "\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(rx_words), len(ref_words), len(out_words)))


def _lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_case(folder):
    """Return (rx_words, ref_words, out_words) of one case."""
    rx_words = [untag(line) for line in _lines(os.path.join(folder, "rx.hex"))]
    ref_words = [int(line, 16) for line in _lines(os.path.join(folder, "ref.hex"))]
    out_words = [untag(line) for line in _lines(os.path.join(folder, "out.hex"))]
    counts = [int(line, 16) for line in _lines(os.path.join(folder, "counts.hex"))]
    if counts != [len(rx_words), len(ref_words), len(out_words)]:
        raise RuntimeError("counts.hex of %s does not match its files" % folder)
    return rx_words, ref_words, out_words
