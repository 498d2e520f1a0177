#!/usr/bin/env python3
"""Write the manifest of a hand-off revision folder."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def commit_line():
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    return commit + (" with uncommitted changes" if changed else "")


def signoff_lines(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks") or {}
    names = sorted(checks) if isinstance(checks, dict) else []
    failed = [name for name in names if checks[name].get("status") not in ("pass", "n/a")]
    not_run = report.get("not_run") or []
    figures = report.get("figures") or {}
    words = [f"{len(names)} {'check' if len(names) == 1 else 'checks'} run"]
    if failed:
        words.append(f"failed: {', '.join(failed)}")
    if not_run:
        words.append(f"{len(not_run)} not run")
    lines = [f"  sign-off: {report.get('verdict', 'no verdict')} ({'; '.join(words)})"]
    slacks = [f"{key} {figures[key]}" for key in ("setup_slack_ns", "hold_slack_ns") if key in figures]
    if slacks:
        lines.append(f"  sign-off figures: {', '.join(slacks)}")
    return lines


def slack_lines(report, mode, log):
    """Worst slacks with the written SDC against sign-off's, at each corner, in ps."""
    with open(report) as handle:
        figures = json.load(handle).get("figures") or {}
    lines = []
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] != ["report:", "slack"] or len(words) != 7:
                continue
            corner, setup, hold = words[2], float(words[4]), float(words[6])
            signed = []
            for side, value in (("setup", setup), ("hold", hold)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                theirs = f"{figures[key] * 1000:.1f}" if key in figures else "none"
                signed.append(f"{side} {value:.1f} (sign-off {theirs})")
            lines.append(f"    {mode} {corner}: {', '.join(signed)}")
    if not lines:
        raise ValueError(f"{log} gives no slack")
    return lines


def source_lines(stamp):
    lines = []
    with open(stamp) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if len(parts) != 2 or len(parts[0]) != 64:
                continue
            path = parts[1].strip()
            real = os.path.realpath(path)
            shown = path if real == os.path.abspath(path) else f"{path} -> {real}"
            lines.append(f"    {parts[0]}  {shown}")
    if not lines:
        raise ValueError(f"{stamp} lists no sources")
    return lines


def folder_files(folder):
    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard(MANIFEST)
    return present


def compare(folder, expected):
    """Print and count the files that the folder lacks or has beyond the list."""
    present = folder_files(folder)
    problems = 0
    for name in sorted(expected - present):
        print(f"FAIL: {folder}/{name} is missing")
        problems += 1
    for name in sorted(present - expected):
        print(f"FAIL: {folder}/{name} is no part of the revision")
        problems += 1
    return problems


def check(folder):
    """Check a written folder against its manifest."""
    listed = {}
    try:
        with open(os.path.join(folder, MANIFEST)) as handle:
            for line in handle:
                parts = line.rstrip("\n").split("  ", 1)
                if len(parts) == 2 and len(parts[0]) == 64 and not line.startswith(" "):
                    listed[parts[1]] = parts[0]
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    if not listed:
        print(f"FAIL: {folder}/{MANIFEST} lists no files")
        return 1
    problems = compare(folder, set(listed))
    for name, digest in sorted(listed.items()):
        path = os.path.join(folder, name)
        if os.path.isfile(path) and file_digest(path) != digest:
            print(f"FAIL: {path} differs from the manifest")
            problems += 1
    if problems:
        return 1
    print(f"manifest: {len(listed)} files in {folder} match {MANIFEST}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="revision folder")
    parser.add_argument("--check", action="store_true", help="check the folder against its manifest and write nothing")
    parser.add_argument("--revision")
    parser.add_argument("--level", nargs=4, action="append", default=[],
                        metavar=("NAME", "SOURCES", "REPORT", "RUN"),
                        help="level name, its sources stamp, its sign-off report and the run's name")
    parser.add_argument("--slacks", nargs=3, action="append", default=[], metavar=("NAME", "MODE", "LOG"),
                        help="log of the session that wrote a level's SDC of the mode")
    parser.add_argument("--expect", nargs="+", help="files the folder must hold, relative to it")
    args = parser.parse_args()
    if args.check:
        return check(args.dir)
    if not args.revision or not args.expect:
        parser.error("a manifest needs --revision and --expect")

    expected = set(args.expect)
    if compare(args.dir, expected):
        return 1

    lines = [
        f"# Hand-off views, revision {args.revision}",
        "# Generated by scripts/views_manifest.py in make views. Do not edit: make views writes it again.",
        f"commit: {commit_line()}",
        f"written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
    ]
    try:
        for name, stamp, report, run in args.level:
            lines.append(f"level {name}")
            lines.append(f"  run: {run or 'not named'}")
            lines.extend(signoff_lines(report))
            logs = [(mode, log) for level, mode, log in args.slacks if level == name]
            if logs:
                lines.append("  worst slack in ps with the SDC of this folder:")
                for mode, log in logs:
                    lines.extend(slack_lines(report, mode, log))
            lines.append("  sources:")
            lines.extend(source_lines(stamp))
            lines.append("")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    lines.append("files (sha256sum -c reads these lines):")
    for name in sorted(expected):
        lines.append(f"{file_digest(os.path.join(args.dir, name))}  {name}")

    partial = os.path.join(args.dir, MANIFEST + ".part")
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, os.path.join(args.dir, MANIFEST))
    print(f"manifest: {len(expected)} files in {args.dir}/{MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
