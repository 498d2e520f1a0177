#!/usr/bin/env python3
"""Utilization of a placed DEF: cells, taps and macros over the core."""

import argparse
import sys

from layout_files import Def, Lef, LayoutError, fail


def measure(layout, lef):
    if not layout.rows:
        raise LayoutError(f"{layout.path} has no rows, so its core is unknown")
    height = {row["site"]: lef.sites.get(row["site"], (0, 0))[1] for row in layout.rows}
    x0 = min(row["x"] for row in layout.rows)
    y0 = min(row["y"] for row in layout.rows)
    x1 = max(row["x"] + row["width"] for row in layout.rows)
    y1 = max(row["y"] + height[row["site"]] for row in layout.rows)
    core = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    count = 0
    for component in layout.components.values():
        master = component["master"]
        width, tall = lef.size(master)
        if lef.classes.get(master, "").startswith("CORE SPACER"):
            continue
        if lef.is_block(master):
            macros += width * tall
        else:
            cells += width * tall
            count += 1
    if core <= 0:
        raise LayoutError(f"{layout.path} has an empty core")
    return {
        "utilization_pct": 100.0 * (cells + macros) / core,
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "core_area_um2": core,
        "cells": count,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, help="fail above this utilization in percent")
    parser.add_argument("--min", type=float, help="fail below this utilization in percent")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        figures = measure(Def(args.def_file), Lef(args.lef))
    except LayoutError as error:
        fail(str(error))
    print(" ".join(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}"
                   for key, value in figures.items()))
    value = figures["utilization_pct"]
    if args.max is not None and value > args.max:
        fail(f"utilization {value:.1f}% is over {args.max}%")
    if args.min is not None and value < args.min:
        fail(f"utilization {value:.1f}% is under {args.min}%")


if __name__ == "__main__":
    sys.exit(main())
