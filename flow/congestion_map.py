#!/usr/bin/env python3
"""Draws a routing congestion heat map, in CSV from the GUI, as a PNG with the macros outlined."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import Design, Library, oriented_box  # noqa: E402

# usage in percent to colour: black, blue, green, yellow, red
STOPS = [(0, (0, 0, 0)), (40, (0, 0, 200)), (70, (0, 180, 0)), (90, (230, 230, 0)), (100, (230, 0, 0))]


def colour(value):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv_file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    design = Design(args.def_file)
    units = design.units
    die_width = (design.die[2] - design.die[0]) / units
    die_height = (design.die[3] - design.die[1]) / units
    width = int(die_width / args.pixel) + 1
    height = int(die_height / args.pixel) + 1
    grid = [[0.0] * width for _ in range(height)]
    cells = 0
    for row in csv.DictReader(open(args.csv_file)):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        value = float(row["value (%)"])
        cells += 1
        for y in range(int(y0 / args.pixel), min(height, int(y1 / args.pixel) + 1)):
            for x in range(int(x0 / args.pixel), min(width, int(x1 / args.pixel) + 1)):
                grid[y][x] = max(grid[y][x], value)
    if cells == 0:
        raise SystemExit("congestion_map: the heat map holds no cell")

    pixels = [[colour(value) for value in row] for row in grid]
    for component in design.components.values():
        master = library.macros.get(component.master)
        if master is None or not master.kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = (int(value / units / args.pixel) for value in oriented_box(component, master, units))

        # a macro blocks the lower layers, which the heat map counts as full
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[y][x] = (60, 60, 60)
        for x in range(max(0, x0), min(width, x1 + 1)):
            for y in (y0, y1):
                if 0 <= y < height:
                    pixels[y][x] = (255, 255, 255)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in (x0, x1):
                if 0 <= x < width:
                    pixels[y][x] = (255, 255, 255)
    write_png(args.out, width, height, list(reversed(pixels)))
    values = sorted(value for row, shown in zip(grid, pixels) for value, pixel in zip(row, shown) if pixel != (60, 60, 60))
    print(f"congestion_map: {cells} gcells, outside the macros highest {values[-1]:.1f}%, "
          f"{sum(1 for value in values if value >= 90)} of {len(values)} pixels at 90% or more, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
