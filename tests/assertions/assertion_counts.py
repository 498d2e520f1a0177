#!/usr/bin/env python3
"""Failures and cover hits of the listed assertions over the bench's runs."""

import argparse
import glob
import os
import re
import sys

FAILURE = re.compile(r"%Error: (\S+?\.sv):(\d+): Assertion failed in (\S+?):")
COMPILED = re.compile(r"%%Error: (\S+?\.sv):(\d+): Assertion failed in %N(\S+?):")


def fail(message):
    print(f"assertion_counts: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_points(path, rtl):
    points = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|", 3)]
            if len(fields) != 4 or fields[0] not in ("assert", "cover"):
                fail(f"{path}:{number}: cannot read: {line.rstrip()}")
            kind, name, title, text = fields
            source = os.path.join(rtl, name)
            try:
                with open(source) as rtl_lines:
                    found = [index for index, rtl_line in enumerate(rtl_lines, 1)
                             if text in rtl_line and f"{kind} property" in rtl_line]
            except OSError as error:
                fail(f"{path}:{number}: {error}")
            if len(found) != 1:
                fail(f"{path}:{number}: '{text}' is on {len(found)} {kind} lines of {source}")
            points.append({"kind": kind, "file": name, "line": found[0], "title": title})
    if not points:
        fail(f"{path}: no points")
    return points


# Coverage file records: key and value pairs split by \x01 and \x02, then the count
def read_coverage(path):
    counts = {}
    with open(path, encoding="latin-1") as lines:
        for line in lines:
            match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if "f" not in fields or "l" not in fields:
                continue
            key = (os.path.basename(fields["f"]), int(fields["l"]))
            counts[key] = counts.get(key, 0) + int(match.group(2))
    return counts


def compiled_instances(build):
    instances = {}
    sources = glob.glob(os.path.join(build, "*.cpp"))
    if not sources:
        fail(f"no generated sources in {build}")
    for source in sources:
        with open(source, encoding="latin-1") as text:
            for name, line, scope in COMPILED.findall(text.read()):
                instances.setdefault((name, int(line)), set()).add(scope)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the RTL that was built")
    parser.add_argument("--build", required=True, help="the model's build folder")
    parser.add_argument("--logs", required=True, help="folder with NAME.log and NAME.dat of every run")
    parser.add_argument("--runs", required=True, help="run list, one plusargs line a run")
    args = parser.parse_args()

    points = read_points(args.points, args.rtl)
    instances = compiled_instances(args.build)
    with open(args.runs) as lines:
        runs = [re.sub(r" \+", ",", line.strip().lstrip("+")) for line in lines if line.strip()]
    if not runs:
        fail(f"{args.runs}: no runs")

    errors = 0
    failures = {}
    hits = {}
    for run in runs:
        log = os.path.join(args.logs, f"{run}.log")
        data = os.path.join(args.logs, f"{run}.dat")
        if not os.path.exists(log) or not os.path.exists(data):
            print(f"assertion_counts: {run}: no log or no coverage file")
            errors += 1
            continue
        with open(log, encoding="latin-1") as text:
            for name, line, scope in FAILURE.findall(text.read()):
                failures.setdefault((name, int(line)), []).append((run, scope))
        counts = read_coverage(data)
        for point in points:
            key = (point["file"], point["line"])
            if point["kind"] == "cover":
                if key not in counts:
                    print(f"assertion_counts: {run}: no count for cover {key[0]}:{key[1]}")
                    errors += 1
                    continue
                hits[key] = hits.get(key, 0) + counts[key]

    # One count line a point
    for point in points:
        key = (point["file"], point["line"])
        where = f"{key[0]}:{key[1]}"
        if point["kind"] == "assert":
            built = len(instances.get(key, ()))
            failed = len(failures.get(key, ()))
            verdict = "held" if built and not failed else "FAILED"
            print(f"assert {where:<18} {point['title']:<46} {built} instances, {failed} failures in {len(runs)} runs: {verdict}")
            for run, scope in failures.get(key, [])[:3]:
                print(f"  failed in {scope} ({run})")
            errors += verdict != "held"
        else:
            count = hits.get(key, 0)
            verdict = "hit" if count else "NOT HIT"
            print(f"cover  {where:<18} {point['title']:<46} {count} hits in {len(runs)} runs: {verdict}")
            errors += not count

    # Failures of assertions that are not listed fail the check as well
    listed = {(point["file"], point["line"]) for point in points}
    for key, found in sorted(failures.items()):
        if key not in listed:
            print(f"assert {key[0]}:{key[1]} (not listed) {len(found)} failures, first in {found[0][1]} ({found[0][0]})")
            errors += 1

    if errors:
        print(f"ASSERTIONS FAIL: {errors} errors")
        sys.exit(1)
    print("ASSERTIONS PASS")


if __name__ == "__main__":
    main()
