#!/usr/bin/env python3
"""Channels between the slices and strips to the block's edges, from the top's DEF."""

import argparse
import sys

from layout_files import Def, Lef, LayoutError, fail


def slice_boxes(layout, lef, master, count):
    width, height = lef.size(master)
    boxes = []
    for name, component in layout.components.items():
        if component["master"] != master:
            continue
        if component["x"] is None:
            raise LayoutError(f"{name} is not placed")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            raise LayoutError(f"{name} is turned ({component['orient']}), so the row has no fixed width")
        boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
    if len(boxes) != count:
        raise LayoutError(f"{len(boxes)} instances of {master}, expected {count}")
    return sorted(boxes, key=lambda box: box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the slice's abstract")
    parser.add_argument("--master", default="mee_slice")
    parser.add_argument("--count", type=int, required=True, help="number of slices")
    parser.add_argument("--channel", type=float, required=True, help="planned channel in um")
    parser.add_argument("--channel-max", type=float, required=True, help="widest channel allowed in um")
    parser.add_argument("--west", type=float, required=True, help="west region for the top's logic and pins in um")
    parser.add_argument("--north", type=float, required=True, help="north strip in um")
    parser.add_argument("--south", type=float, required=True, help="south strip in um")
    parser.add_argument("def_file", help="the top's DEF")
    args = parser.parse_args()

    failures = []

    def expect(condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    try:
        print(f"reading {args.def_file}")
        layout = Def(args.def_file)
        lef = Lef(args.lef)
        boxes = slice_boxes(layout, lef, args.master, args.count)
    except (LayoutError, KeyError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
    x0, y0, x1, y1 = layout.die

    # Check the row itself
    print("row")
    names = [box[0] for box in boxes]
    expect(names == sorted(names, key=lambda name: (len(name), name)),
           f"slices west to east in name order: {' '.join(names)}")
    bottoms = {round(box[2], 3) for box in boxes}
    expect(len(bottoms) == 1, f"slices on one line, y {sorted(bottoms)}")

    # Measure each channel
    print("channels")
    widths = []
    for west, east in zip(boxes, boxes[1:]):
        width = east[1] - west[3]
        widths.append(width)
        expect(0 < width <= args.channel_max + 1e-6,
               f"{west[0]} to {east[0]}: {width:.3f} um (planned {args.channel}, at most {args.channel_max})")

    # Measure the strips to the die's edges
    print("edges")
    west_gap = boxes[0][1] - x0
    east_gap = x1 - boxes[-1][3]
    north_gap = y1 - max(box[4] for box in boxes)
    south_gap = min(box[2] for box in boxes) - y0
    expect(west_gap >= args.west - 1e-6, f"west region {west_gap:.3f} um, at least {args.west}")
    expect(north_gap >= args.north - 1e-6, f"north strip {north_gap:.3f} um, at least {args.north}")
    expect(south_gap >= args.south - 1e-6, f"south strip {south_gap:.3f} um, at least {args.south}")
    print(f"  note east margin {east_gap:.3f} um (the specification gives none)")

    # Compare the outline with the planned one
    slice_width, slice_height = lef.size(args.master)
    planned_width = args.west + args.count * slice_width + (args.count - 1) * args.channel
    planned_height = args.north + slice_height + args.south
    print(f"  note block {x1 - x0:.3f} x {y1 - y0:.3f} um, planned {planned_width:.3f} x {planned_height:.3f} um "
          f"for a {slice_width} x {slice_height} um slice")

    print(f"channel_min_um {min(widths):.3f} channel_max_um {max(widths):.3f} west_um {west_gap:.3f} "
          f"north_um {north_gap:.3f} south_um {south_gap:.3f} east_um {east_gap:.3f}")
    if failures:
        sys.stdout.flush()
        fail(f"{len(failures)} channel or strip targets missed")
    print("PASS: channels and strips meet the floorplan")


if __name__ == "__main__":
    sys.exit(main())
