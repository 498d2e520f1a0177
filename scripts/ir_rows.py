#!/usr/bin/env python3
"""Static drop by row band, from sign-off's voltage files of one or more runs."""

import argparse
import csv
import math
import os
import re
import sys


def read_drops(path, net, supply):
    """Instance terminals of one rail as (instance, x, y, drop in mV)."""
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} is missing")
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, skipinitialspace=True):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1000))
    if not points:
        sys.exit(f"FAIL: {path} holds no terminals")
    return points


def summary(points):
    if not points:
        return "", ""
    drops = [point[3] for point in points]
    return f"{max(drops):.1f}", f"{sum(drops) / len(drops):.1f}"


def bands(rails, args):
    """Row bands as (label, test on a terminal), outermost rails first."""
    north = [y for y in rails if y > args.north_strip - 1e-3]
    south = [y for y in rails if y < args.south_strip + 1e-3]
    found = []
    for y in sorted(north, reverse=True)[:args.edge_rails]:
        found.append((f"rail y {y:.2f}", lambda point, y=y: math.isclose(point[2], y, abs_tol=1e-3)))
    inner_north = sorted(north, reverse=True)[args.edge_rails:]
    if inner_north:
        low, high = min(inner_north), max(inner_north)
        found.append((f"north strip y {low:.2f} to {high:.2f}",
                      lambda point, low=low, high=high: low - 1e-3 <= point[2] <= high + 1e-3))
        found.append((f"same, x {args.window[0]:g} to {args.window[1]:g}",
                      lambda point, low=low, high=high: low - 1e-3 <= point[2] <= high + 1e-3
                      and args.window[0] <= point[1] <= args.window[1]))
    inner_south = sorted(south)[args.edge_rails:]
    if inner_south:
        low, high = min(inner_south), max(inner_south)
        found.append((f"south strip y {low:.2f} to {high:.2f}",
                      lambda point, low=low, high=high: low - 1e-3 <= point[2] <= high + 1e-3))
    for y in sorted(south)[:args.edge_rails][::-1]:
        found.append((f"rail y {y:.2f}", lambda point, y=y: math.isclose(point[2], y, abs_tol=1e-3)))
    found.append(("slices", lambda point: re.fullmatch(args.blocks, point[0]) is not None))
    found.append(("whole block", lambda point: True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--north-strip", type=float, required=True, help="lowest rail of the north strip in um")
    parser.add_argument("--south-strip", type=float, required=True, help="highest rail of the south strip in um")
    parser.add_argument("--edge-rails", type=int, default=2, help="rails of each net shown alone at each edge")
    parser.add_argument("--window", type=float, nargs=2, default=(440.0, 520.0), help="x range in um")
    parser.add_argument("--blocks", default=r"u_slice\d+", help="instance names of the hardened blocks")
    parser.add_argument("--worst", type=int, default=3, help="worst terminals listed for each run")
    parser.add_argument("runs", nargs="+", metavar="NAME=DIR", help="a run's name and its ir folder")
    args = parser.parse_args()

    runs = []
    for run in args.runs:
        name, _, folder = run.partition("=")
        if not folder:
            sys.exit(f"FAIL: '{run}' is not NAME=DIR")
        runs.append((name, folder))

    for net in ("VDD", "VSS"):
        drops = {}
        for name, folder in runs:
            path = os.path.join(folder, f"{net}.voltage.csv")
            print(f"ir rows: reading {name} {net} from {path}", flush=True)
            drops[name] = read_drops(path, net, args.supply)

        # Tabulate the bands
        rails = sorted({point[2] for points in drops.values() for point in points
                        if not re.fullmatch(args.blocks, point[0])})
        header = ["band"] + [f"{name} {what}" for name, _ in runs for what in ("worst", "mean")]
        table = [header]
        for label, test in bands(rails, args):
            line = [label]
            for name, _ in runs:
                line.extend(summary([point for point in drops[name] if test(point)]))
            table.append(line)
        widths = [max(len(line[column]) for line in table) for column in range(len(header))]
        print(f"\n{net} drop in mV ({args.supply * 1000:.0f} mV supply)")
        for line in table:
            print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                            for column, (cell, width) in enumerate(zip(line, widths))))

        # List the worst terminals
        for name, _ in runs:
            print(f"{name} {net} worst:")
            for instance, x, y, drop in sorted(drops[name], key=lambda point: -point[3])[:args.worst]:
                print(f"  {drop:6.2f} mV {100 * drop / 1000 / args.supply:5.2f}%  {instance} ({x:.3f}, {y:.3f})")
        print()


if __name__ == "__main__":
    main()
