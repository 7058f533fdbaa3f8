#!/usr/bin/env python3
# Top layout and congestion pictures

import csv
import os
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(percent):
    # blue (empty) to green (half) to yellow (full) to red (over capacity)
    stops = [(0.0, (20, 30, 90)), (50.0, (30, 150, 60)), (90.0, (230, 220, 40)), (100.0, (240, 120, 20)), (130.0, (200, 0, 0))]
    if percent <= stops[0][0]:
        return stops[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            t = (percent - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def congestion(heatmap, macros, out, scale=1.5):
    cells = []
    with open(heatmap) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
    die_x = max(c[2] for c in cells)
    die_y = max(c[3] for c in cells)
    width = int(die_x / scale) + 1
    height = int(die_y / scale) + 1
    image = [[0, 0, 0] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, rgb):
        for y in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
            row = image[height - 1 - y]
            for x in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
                row[3 * x:3 * x + 3] = rgb

    for x0, y0, x1, y1, value in cells:
        paint(x0, y0, x1, y1, colour(value))

    # outline the macros in white
    with open(macros) as handle:
        for line in handle:
            name, x0, y0, x1, y1 = line.split()
            x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
            for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
                paint(*edge, (255, 255, 255))

    # legend: 0 to 130% along the bottom left
    for i in range(130):
        paint(20 + i * 3, 2, 23 + i * 3, 12, colour(i))
    write_png(out, width, height, image)
    print(f"pictures: congestion map {width} x {height} px, {len(cells)} routing cells, written to {out}")


def layout(def_file, lef_files, out):
    import klayout.db as db
    import klayout.lay as lay

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1600, 1000)
    print(f"pictures: layout of {def_file} written to {out}")


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "congestion":
        congestion(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) >= 5 and sys.argv[1] == "layout":
        layout(sys.argv[2], [os.path.abspath(f) for f in sys.argv[4:]], sys.argv[3])
    else:
        sys.exit("usage: pictures.py congestion HEATMAP MACROS OUT | layout DEF OUT LEF...")
