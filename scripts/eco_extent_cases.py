#!/usr/bin/env python3
"""Faulty ECO results for the extent check's self-test"""

import argparse
import os
import re
import sys

from eco_extent import STANDARD_CELL, is_clock_name, is_physical

POINT = re.compile(rb"\( (-?\d+) (-?\d+) \)")


def find_targets(path):
    targets = {}
    section = None
    signal = False
    with open(path, "rb") as handle:
        for number, line in enumerate(handle):
            words = line.split()
            if not words:
                continue
            if words[0] in (b"COMPONENTS", b"PINS", b"SPECIALNETS"):
                section = words[0]
                targets.setdefault(section, number)
            elif words[0] == b"END" and section and words[1:2] == [section]:
                targets.setdefault(b"END " + section, number)
                section = None
            elif section == b"COMPONENTS" and words[0] == b"-" and (b"PLACED" in words or b"FIXED" in words):
                name, master = words[1].decode(), words[2].decode()
                if is_physical(master):
                    continue
                if not STANDARD_CELL.search(master):
                    targets.setdefault("macro", number)
                elif is_clock_name(name):
                    targets.setdefault("clock", number)
                else:
                    targets.setdefault("cell", (number, line))
            elif section == b"PINS" and words[0] == b"-":
                signal = b"SPECIAL" not in words
            elif section == b"PINS" and signal and words[:2] in ([b"+", b"FIXED"], [b"+", b"PLACED"]):
                targets.setdefault("pin", number)
            elif section == b"SPECIALNETS" and words[0] == b"NEW" and POINT.search(line):
                targets.setdefault("grid", number)
    missing = [key for key in ("macro", "clock", "cell", "pin", "grid", b"END COMPONENTS") if key not in targets]
    if missing:
        sys.exit(f"FAIL: {path} has no {missing[0]} to edit")
    return targets


def shift(line, dx):
    # Move the first point of a line east by dx database units
    return POINT.sub(lambda match: b"( %d %s )" % (int(match.group(1)) + dx, match.group(2)), line, count=1)


def added_cells(template, count):
    words = template.split()
    lines = []
    for index in range(count):
        words[1] = b"eco_added_%d" % index
        lines.append(b"    " + b" ".join(words) + b"\n")
    return b"".join(lines)


def write_case(source, output, edits, stop=None):
    with open(source, "rb") as reader, open(output, "wb") as writer:
        if stop is not None:
            writer.write(reader.read(stop))
            return
        for number, line in enumerate(reader):
            writer.write(edits.get(number, lambda text: text)(line))


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"FAIL: no DEF at {args.def_file}")
    os.makedirs(args.out_dir, exist_ok=True)

    # Find one line of each kind to edit
    targets = find_targets(args.def_file)
    cell_line = targets["cell"][1]
    components = targets[b"COMPONENTS"]
    end = targets[b"END COMPONENTS"]

    def recount(extra):
        return lambda line: re.sub(rb"\d+", lambda match: b"%d" % (int(match.group()) + extra), line, count=1)

    def insert(extra):
        return lambda line: added_cells(cell_line, extra) + line

    cases = {
        "unchanged": {},
        "moved_macro": {targets["macro"]: lambda line: shift(line, 1000)},
        "moved_pin": {targets["pin"]: lambda line: shift(line, -144)},
        "grid_shape": {targets["grid"]: lambda line: shift(line, 54)},
        "moved_clock_buffer": {targets["clock"]: lambda line: shift(line, 216)},
        "added_300": {components: recount(300), end: insert(300)},
        "added_301": {components: recount(301), end: insert(301)},
    }
    for name, edits in cases.items():
        output = os.path.join(args.out_dir, f"{name}.def")
        write_case(args.def_file, output, edits)
        print(f"eco_extent_cases: wrote {output}, {len(edits)} lines edited")

    # Cut the file in the middle and leave one empty
    output = os.path.join(args.out_dir, "truncated.def")
    write_case(args.def_file, output, {}, stop=os.path.getsize(args.def_file) // 2)
    print(f"eco_extent_cases: wrote {output}, first half only")
    open(os.path.join(args.out_dir, "empty.def"), "wb").close()
    print(f"eco_extent_cases: wrote {os.path.join(args.out_dir, 'empty.def')}")


if __name__ == "__main__":
    sys.exit(main())
