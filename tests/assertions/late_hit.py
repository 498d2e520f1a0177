#!/usr/bin/env python3
"""Copy of the counter cache whose hits take one cycle more, for the assertion check's own test."""

import argparse
import sys

# Put a SETTLE state between SELECT and DELIVER
EDITS = [
    ("    DELIVER,\n", "    SETTLE,\n    DELIVER,\n"),
    ("        SELECT: begin\n          state <= DELIVER;\n        end\n",
     "        SELECT: begin\n          state <= SETTLE;\n        end\n"
     "        SETTLE: begin\n          state <= DELIVER;\n        end\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="ctr_cache.sv")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            print(f"late_hit: FAIL: {args.source} holds {text.count(old)} copies of {old.splitlines()[0].strip()!r}",
                  file=sys.stderr)
            sys.exit(1)
        text = text.replace(old, new)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"late_hit: {args.output} delivers a hit one cycle later")


if __name__ == "__main__":
    main()
