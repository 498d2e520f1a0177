#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"eqcheck_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of cell names")
    parser.add_argument("--tie-low", action="append", default=[], help="net whose flop driver is replaced by 0")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Turn each removed output into a plain wire
    for name in args.remove_port:
        if name not in ports:
            fail(f"{args.top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
        if count != 1:
            fail(f"found {count} output declarations of {name}")

    # Drop physical-only cells, which have no logic
    dropped = 0
    if args.drop_cells:
        instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((?:[^;]*?)\)\s*;\s*\n", re.M | re.S)

        def keep(match):
            nonlocal dropped
            if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cells):
                dropped += 1
                return ""
            return match.group(0)

        body = instance.sub(keep, body)

    # Replace the flop that drives each tied net by a constant 0
    # The delayed scan enable is scan_en one cycle late, so it is 0 whenever the
    # check holds scan_en at 0; its flop exists only in the scan netlist.
    for net in args.tie_low:
        driver = re.compile(r"^\s*\S+\s+\S+\s*\((?:[^;]*?)\.QN?\(" + re.escape(net) + r"\)(?:[^;]*?)\)\s*;\s*\n", re.M | re.S)
        body, count = driver.subn("", body)
        if count != 1:
            fail(f"found {count} flops driving {net}")
        body = body + f"  assign {net} = 1'b0;\n"

    head = text[:header.start()] + f"module {args.top}(" + ", ".join(ports) + ");"
    with open(args.copy, "w") as handle:
        handle.write(head + body + text[end:])
    print(f"eqcheck_netlist: {args.copy}: removed {len(args.remove_port)} ports, dropped {dropped} physical cells, "
          f"tied {len(args.tie_low)} nets low")


if __name__ == "__main__":
    main()
