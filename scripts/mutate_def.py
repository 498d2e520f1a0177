#!/usr/bin/env python3
"""Write a copy of a DEF with one instance or pin moved, for the checks' self-tests."""

import argparse
import re
import sys

from layout_files import LayoutError, fail


def move(text, pattern, dx, dy, dbu):
    def shift(match):
        x = int(match.group(2)) + round(dx * dbu)
        y = int(match.group(3)) + round(dy * dbu)
        return f"{match.group(1)}( {x} {y} )"

    changed, count = re.subn(pattern, shift, text, count=1, flags=re.M)
    if count != 1:
        raise LayoutError(f"nothing matched {pattern}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="a component to move")
    target.add_argument("--pin", help="a block pin to move")
    parser.add_argument("--dx", type=float, default=0.0, help="um east")
    parser.add_argument("--dy", type=float, default=0.0, help="um north")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise LayoutError(f"{args.def_file} gives no units")
        dbu = int(units.group(1))
        if args.instance:
            name = re.escape(args.instance)
            pattern = rf"^(\s*-\s+{name}\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        else:
            name = re.escape(args.pin)
            pattern = rf"^(\s*-\s+{name}\s+\+\s+NET\s[^;]*?\+\s+(?:PLACED|FIXED)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        text = move(text, pattern, args.dx, args.dy, dbu)
        with open(args.output, "w") as handle:
            handle.write(text)
    except (OSError, LayoutError) as error:
        fail(str(error))
    print(f"moved {args.instance or args.pin} by ({args.dx}, {args.dy}) um into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
