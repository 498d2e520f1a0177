#!/usr/bin/env python3
"""Draw a global route's crowded places."""

import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)")


def die_area(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
    values = [float(value) / units for value in re.findall(r"-?\d+", points)]
    return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report with one box a crowded place")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = die_area(args.def_file)
    with open(args.report) as handle:
        boxes = [tuple(float(value) for value in match.groups()) for match in BOX.finditer(handle.read())]
    if not boxes:
        sys.exit(f"congestion: no boxes in {args.report}")
    width = max(1, int((x1 - x0) * args.scale))
    height = max(1, int((y1 - y0) * args.scale))

    # Count the boxes over each pixel
    counts = [[0] * width for _ in range(height)]
    for bx0, by0, bx1, by1 in boxes:
        left = max(0, int((min(bx0, bx1) - x0) * args.scale))
        right = min(width, int((max(bx0, bx1) - x0) * args.scale) + 1)
        bottom = max(0, int((min(by0, by1) - y0) * args.scale))
        top = min(height, int((max(by0, by1) - y0) * args.scale) + 1)
        for y in range(bottom, top):
            row = counts[y]
            for x in range(left, right):
                row[x] += 1

    # Shade from white to red, with the die outline in black
    peak = max(max(row) for row in counts)
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            if x in (0, width - 1) or y in (0, height - 1):
                row += [0, 0, 0]
                continue
            share = counts[y][x] / peak
            fade = int(255 * (1 - share))
            row += [255, fade, fade]
        rows.append(row)
    write_png(args.output, width, height, rows)
    print(f"congestion: {len(boxes)} crowded places, at most {peak} on one spot, drawn in {args.output}")


if __name__ == "__main__":
    main()
