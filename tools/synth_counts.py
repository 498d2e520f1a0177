#!/usr/bin/env python3
"""Cell counts of a synthesized netlist"""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")
TOTAL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+cells\s*$")
MODULE = re.compile(r"^=== (\S+) ===$")


def fail(message):
    print(f"synth_counts: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="flat cell usage report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-suffix", required=True)
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="summary to write")
    args = parser.parse_args()

    # Read the rows of the top module
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    modules = [MODULE.match(line).group(1) for line in lines if MODULE.match(line)]
    if modules != [args.top]:
        fail(f"expected one flat module {args.top}, found {modules or 'none'}")
    total = None
    cells = {}
    for line in lines:
        match = TOTAL.match(line)
        if match:
            total = (int(match.group(1)), float(match.group(2)))
            continue
        match = ROW.match(line)
        if match and total is not None:
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if total is None or not cells:
        fail(f"no cell table in {args.report}")

    # Check the table against its own total
    count = sum(number for number, _ in cells.values())
    area = sum(size for _, size in cells.values())
    if count != total[0] or abs(area - total[1]) > 0.01 * max(total[1], 1.0):
        fail(f"rows give {count} cells and {area:.3f} um2, the total line {total[0]} and {total[1]:.3f}")

    # Sort the cells into kinds
    macros = sum(number for name, (number, _) in cells.items() if name in args.macros)
    macro_area = sum(size for name, (_, size) in cells.items() if name in args.macros)
    standard = count - macros
    buffers = sum(number for name, (number, _) in cells.items() if re.match(r"(BUF|HB\d|TIE)", name))
    slvt = sum(number for name, (number, _) in cells.items() if name.endswith(args.slvt_suffix))
    slvt_pct = 100.0 * slvt / standard if standard else 0.0

    summary = [
        ("cells", f"{count}"),
        ("cells_without_buffers_and_ties", f"{count - buffers}"),
        ("standard_cells", f"{standard}"),
        ("macros", f"{macros}"),
        ("area_um2", f"{area:.1f}"),
        ("standard_cell_area_um2", f"{area - macro_area:.1f}"),
        ("slvt_cells", f"{slvt}"),
        ("slvt_pct", f"{slvt_pct:.1f}"),
    ]
    with open(args.out, "w") as handle:
        for key, value in summary:
            handle.write(f"{key} {value}\n")
    for key, value in summary:
        print(f"{args.top}: {key} {value}")

    if slvt_pct > args.slvt_max_pct:
        fail(f"SLVT cells are {slvt_pct:.1f}% of the standard cells, over {args.slvt_max_pct}%")


if __name__ == "__main__":
    main()
