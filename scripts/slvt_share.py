#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF or a gate-level netlist."""

import argparse
import re
import sys

from layout_files import Def, LayoutError, fail

CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    if path.endswith(".def"):
        return [component["master"] for component in Def(path).components.values()]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if "module" not in text:
        raise LayoutError(f"{path} is neither a DEF nor a Verilog netlist")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--report-only", action="store_true", help="print the share without judging it")
    parser.add_argument("layout", help="a .def, or a .v netlist")
    args = parser.parse_args()
    try:
        masters = masters_of(args.layout)
    except LayoutError as error:
        fail(str(error))
    counts = {}
    for master in masters:
        match = CELL.search(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{args.layout} holds no standard cells")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"slvt_pct {share:.1f} slvt_cells {counts.get('SL', 0)} logic_cells {total}")
    if not args.report_only and share > args.limit:
        fail(f"SLVT share {share:.1f}% is over {args.limit}%")
    if not args.report_only:
        print(f"PASS: SLVT share {share:.1f}% within {args.limit}%")


if __name__ == "__main__":
    sys.exit(main())
