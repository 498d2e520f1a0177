#!/usr/bin/env python3
"""Slice abstract with exact metal along its edges.

Inside a band along each edge the slice's metal stands as drawn; inside the
band's inner border the closed obstruction stands. Drawn metal on a signal
pin's layer that overlaps or touches the pin, directly or through other such
metal, is the pin's own net: it goes into the pin's port, clipped to the
band, and not into the obstruction. As an obstruction it would stand for
another net's metal against every top wire that ends on the pin.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
METAL = re.compile(r"^(M|V)\d+$")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")


def split(lines, path):
    """Head up to OBS, the OBS rectangles by layer, and the tail after them."""
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        sys.exit(f"FAIL: {path} has no OBS section")
    rects = {}
    order = []
    layer = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.strip() == "END":
            return lines[:start], order, rects, lines[index:]
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            if layer not in rects:
                rects[layer] = []
                order.append(layer)
            continue
        match = RECT.match(line)
        if not match or layer is None:
            sys.exit(f"FAIL: {path} line {index + 1} is no OBS rectangle: {line.strip()}")
        rects[layer].append(tuple(float(value) for value in match.groups()))
    sys.exit(f"FAIL: {path} has an OBS section without END")


def touch(a, b):
    """Two rectangles overlap or share an edge or a corner."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pins(lines, path):
    """Signal pins' port rectangles by layer: {pin: {layer: [rect]}}, and the line where each port ends."""
    found = {}
    ends = {}
    name = use = layer = None
    in_port = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name, use, layer, in_port = words[1], None, None, False
            found[name] = {}
        elif name is None:
            continue
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words == ["PORT"]:
            in_port = True
        elif in_port and words[:1] == ["LAYER"]:
            layer = words[1]
            found[name].setdefault(layer, [])
        elif in_port and words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match or layer is None:
                sys.exit(f"FAIL: {path} line {index + 1} is no port rectangle: {line.strip()}")
            found[name][layer].append(tuple(float(value) for value in match.groups()))
        elif in_port and words == ["END"]:
            in_port = False
            if use == "SIGNAL":
                ends.setdefault(name, index)
        elif words == ["END", name]:
            if use != "SIGNAL":
                del found[name]
            name = None
    return found, ends


def size(lines, path):
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
    sys.exit(f"FAIL: {path} has no SIZE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--closed", required=True, help="abstract whose obstructions are grown and merged")
    parser.add_argument("--exact", required=True, help="abstract of the same block with its shapes as drawn")
    parser.add_argument("--band", type=float, required=True, help="width of the exact edge band in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    closed_lines = read(args.closed)
    exact_lines = read(args.exact)
    width, height = size(closed_lines, args.closed)
    if size(exact_lines, args.exact) != (width, height):
        sys.exit("FAIL: the two abstracts differ in size")
    head, order, closed, tail = split(closed_lines, args.closed)
    _, exact_order, exact, _ = split(exact_lines, args.exact)
    band = args.band
    inner = (band, band, width - band, height - band)
    print(f"abstract: {width} x {height} um, exact within {band} um of each edge")
    signal, port_ends = pins(head, args.closed)
    if not signal:
        sys.exit(f"FAIL: {args.closed} has no signal pin")

    def in_band(rect):
        return rect[0] < inner[0] or rect[1] < inner[1] or rect[2] > inner[2] or rect[3] > inner[3]

    def band_parts(rect):
        """The parts of a rectangle that lie outside the inner box."""
        x0, y0, x1, y1 = rect
        parts = []
        if x0 < inner[0]:
            parts.append((x0, y0, min(x1, inner[0]), y1))
        if x1 > inner[2]:
            parts.append((max(x0, inner[2]), y0, x1, y1))
        mx0, mx1 = max(x0, inner[0]), min(x1, inner[2])
        if mx0 < mx1:
            if y0 < inner[1]:
                parts.append((mx0, y0, mx1, min(y1, inner[1])))
            if y1 > inner[3]:
                parts.append((mx0, max(y0, inner[3]), mx1, y1))
        return parts

    # Drawn metal joined to a signal pin on its own layer
    # Rectangles are binned by their lower x on a coarse grid, so that the
    # search for touching ones looks at near neighbours only.
    joined = {}
    taken = {}
    for layer in exact_order:
        if not METAL.match(layer) or layer.startswith("V"):
            continue
        candidates = [rect for rect in exact.get(layer, []) if in_band(rect)]
        width_max = max((rect[2] - rect[0] for rect in candidates), default=0.0)
        bins = {}
        step = 1.0
        for number, rect in enumerate(candidates):
            bins.setdefault(int(rect[0] // step), []).append(number)
        used = set()
        for pin, layers in signal.items():
            frontier = list(layers.get(layer, []))
            while frontier:
                shape = frontier.pop()
                low = int((shape[0] - width_max) // step) - 1
                high = int(shape[2] // step) + 1
                for key in range(low, high + 1):
                    for number in bins.get(key, []):
                        if number in used or not touch(shape, candidates[number]):
                            continue
                        used.add(number)
                        frontier.append(candidates[number])
                        joined.setdefault(pin, {}).setdefault(layer, []).extend(band_parts(candidates[number]))
        taken[layer] = {candidates[number] for number in used}
        print(f"abstract: {layer} {len(used)} drawn rectangles joined to signal pins")

    # Clip the closed metal to the inner box and add the drawn metal along the edges
    layers = order + [layer for layer in exact_order if layer not in order]
    merged = {}
    for layer in layers:
        if not METAL.match(layer):
            merged[layer] = closed.get(layer, [])
            continue
        kept = []
        for x0, y0, x1, y1 in closed.get(layer, []):
            cx0, cy0 = max(x0, inner[0]), max(y0, inner[1])
            cx1, cy1 = min(x1, inner[2]), min(y1, inner[3])
            if cx0 < cx1 and cy0 < cy1:
                kept.append((cx0, cy0, cx1, cy1))
        inside = len(kept)
        for rect in exact.get(layer, []):
            if in_band(rect) and rect not in taken.get(layer, set()):
                kept.append(rect)
        merged[layer] = kept
        print(f"abstract: {layer} {inside} closed and {len(kept) - inside} drawn rectangles")

    # Each joined pin's port gains its metal, layer by layer
    extra = {}
    for pin, pin_layers in joined.items():
        port = []
        for layer, rects in pin_layers.items():
            port.append(f"      LAYER {layer} ;")
            port.extend(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rects)
        extra[port_ends[pin]] = port
    grown = []
    for index, line in enumerate(head):
        grown.extend(extra.get(index, []))
        grown.append(line)
    head = grown
    print(f"abstract: {len(joined)} of {len(signal)} signal pins gained drawn metal")

    out = head + ["  OBS"]
    for layer in layers:
        if not merged[layer]:
            continue
        out.append(f"    LAYER {layer} ;")
        out.extend(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in merged[layer])
    out += tail
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"abstract: wrote {args.output}")


if __name__ == "__main__":
    main()
