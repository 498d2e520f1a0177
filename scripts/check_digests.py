#!/usr/bin/env python3
"""Check that files are the ones a content stamp or a sign-off report lists."""

import argparse
import hashlib
import json
import os
import re
import sys

DIGEST_LINE = re.compile(r"^([0-9a-f]{64})\s+\*?(.+)$")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_digests(path):
    """Return {digest: listed path} from a report.json or a sha256sum listing."""
    if path.endswith(".json"):
        with open(path) as handle:
            report = json.load(handle)
        inputs = report.get("inputs")
        if not isinstance(inputs, dict) or not inputs:
            raise ValueError("the report lists no inputs")
        return {digest: name for name, digest in inputs.items()}
    found = {}
    with open(path) as handle:
        for line in handle:
            match = DIGEST_LINE.match(line.rstrip("\n"))
            if match:
                found[match.group(1)] = match.group(2)
    if not found:
        raise ValueError("no digest lines")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="report.json of a sign-off run, or a stamp of sha256sum lines")
    parser.add_argument("files", nargs="+", help="files whose digest the listing must hold")
    args = parser.parse_args()

    try:
        listed = listed_digests(args.listing)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.listing}: {error}")
        return 1

    failed = 0
    for path in args.files:
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            failed += 1
            continue
        digest = file_digest(path)
        if digest in listed:
            print(f"check: {path} is {listed[digest]} of {args.listing}")
            continue
        same_name = [name for name in listed.values() if os.path.basename(name) == os.path.basename(path)]
        hint = f", which holds another {same_name[0]}" if same_name else ""
        print(f"FAIL: {path} (sha256 {digest[:12]}) is not in {args.listing}{hint}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
