#!/usr/bin/env python3
"""Marks cells on a layout picture and halves its size.

The picture is the router's image of the whole die, centred, at a known resolution. Cells whose
names match a pattern are drawn as open squares at their DEF places.
"""
import argparse
import fnmatch
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                pick = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    (up if distances[1] <= distances[2] else corner)
                line[i] = (line[i] + pick) & 255
        rows.append([tuple(line[x * channels:x * channels + 3]) for x in range(width)])
        previous = line
    return rows


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_def(path, patterns):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for match in re.finditer(r"- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", section):
        name = match.group(1).replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            places.append((name, int(match.group(3)) / units, int(match.group(4)) / units))
    return die[2] / units, die[3] / units, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mark", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel of the picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_png(args.png)
    height, width = len(rows), len(rows[0])
    die_x, die_y, places = read_def(args.def_path, args.mark)
    if not places:
        sys.exit("picture_marks: no cell matches the patterns")
    left = (width - die_x / args.resolution) / 2
    bottom = height - (height - die_y / args.resolution) / 2
    half = 5
    for name, x, y in places:
        column = int(left + x / args.resolution)
        row = int(bottom - y / args.resolution)
        for step in range(-half, half + 1):
            for dx, dy in ((step, -half), (step, half), (-half, step), (half, step)):
                for thick in (0, 1):
                    r = row + dy + (thick if abs(dy) == half and dy > 0 else -thick if abs(dy) == half else 0)
                    c = column + dx + (thick if abs(dx) == half and dx > 0 else -thick if abs(dx) == half else 0)
                    if 0 <= r < height and 0 <= c < width:
                        rows[r][c] = (255, 255, 255)

    # half size, each pixel the mean of four
    small = []
    for r in range(0, height - 1, 2):
        line = []
        for c in range(0, width - 1, 2):
            four = (rows[r][c], rows[r][c + 1], rows[r + 1][c], rows[r + 1][c + 1])
            line.append(tuple(sum(p[i] for p in four) // 4 for i in range(3)))
        small.append(line)
    write_png(args.out, small)
    print(f"picture_marks: {len(places)} cells marked in {args.out}")


if __name__ == "__main__":
    main()
