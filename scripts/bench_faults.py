#!/usr/bin/env python3
"""One-line RTL faults that the testbench must catch.

The list holds one block a fault, blocks apart by a blank line:

    fault   NAME
    file    RTL file, from the repository's root
    line    line number in that file
    old     the line's text, without its indentation
    new     the faulty text, which keeps the line's indentation
    run     the testbench run's plusargs
    expect  text of the report that must end the run

prepare LIST OUT
    Writes OUT/NAME/rtl/ (every RTL file, the one line replaced),
    OUT/NAME/rtl.txt (those files, sorted) and OUT/NAME/run.txt (the
    plusargs). Fails on a line that does not read as the list says, so a
    fault never lands on moved code.

judge LIST OUT
    Reads OUT/NAME/status (the run's exit code) and OUT/NAME/run.log. A fault
    is caught when its run fails, as a testbench run fails (an exit code
    other than 0, a last line other than BENCH PASS, or a failure line), and
    the log holds the expected text. Fails on a fault that survives, on a run
    that fails for another reason, and on a missing status or log.

selftest
    Feeds prepare and judge bad inputs and fails unless each is refused.
"""

import os
import shutil
import sys
import tempfile

KEYS = ("fault", "file", "line", "old", "new", "run", "expect")


class Refused(Exception):
    pass


def read_list(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    faults = []
    block = {}
    for number, raw in enumerate(text.splitlines() + [""], 1):
        line = raw.strip()
        if line.startswith("#"):
            continue
        if not line:
            if block:
                missing = [key for key in KEYS if key not in block]
                if missing:
                    raise Refused(f"{path}: fault ending at line {number - 1} lacks {', '.join(missing)}")
                faults.append(block)
                block = {}
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key not in KEYS or not value:
            raise Refused(f"{path}:{number}: cannot read '{raw}'")
        if key in block:
            raise Refused(f"{path}:{number}: second '{key}' in one fault")
        block[key] = value
    if not faults:
        raise Refused(f"{path}: no fault")
    names = [fault["fault"] for fault in faults]
    if len(set(names)) != len(names):
        raise Refused(f"{path}: a fault name is used twice")
    for fault in faults:
        if not fault["line"].isdigit():
            raise Refused(f"{path}: fault {fault['fault']}: line '{fault['line']}' is not a number")
        if not fault["file"].endswith(".sv") or os.path.dirname(fault["file"]) != "rtl":
            raise Refused(f"{path}: fault {fault['fault']}: {fault['file']} is not an RTL file")
    return faults


def prepare(list_path, out, root="."):
    for fault in read_list(list_path):
        target = os.path.join(root, fault["file"])
        try:
            with open(target) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise Refused(f"fault {fault['fault']}: cannot read {target}: {error.strerror}")
        index = int(fault["line"]) - 1
        if index >= len(lines) or lines[index].strip() != fault["old"]:
            found = lines[index].strip() if index < len(lines) else "(past the end)"
            raise Refused(f"fault {fault['fault']}: line {fault['line']} of {fault['file']} reads '{found}', "
                          f"not '{fault['old']}'")
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + fault["new"]

        folder = os.path.join(out, fault["fault"])
        rtl = os.path.join(folder, "rtl")
        os.makedirs(rtl, exist_ok=True)
        sources = sorted(name for name in os.listdir(os.path.join(root, "rtl")) if name.endswith(".sv"))
        for name in sources:
            shutil.copyfile(os.path.join(root, "rtl", name), os.path.join(rtl, name))
        with open(os.path.join(rtl, os.path.basename(fault["file"])), "w") as handle:
            handle.write("\n".join(lines))
        with open(os.path.join(folder, "rtl.txt"), "w") as handle:
            handle.write("\n".join(os.path.join(rtl, name) for name in sources) + "\n")
        with open(os.path.join(folder, "run.txt"), "w") as handle:
            handle.write(fault["run"] + "\n")
        print(f"prepared {fault['fault']}: {fault['file']}:{fault['line']} '{fault['old']}' -> '{fault['new']}'")


def judge(list_path, out):
    survivors = 0
    for fault in read_list(list_path):
        folder = os.path.join(out, fault["fault"])
        try:
            with open(os.path.join(folder, "status")) as handle:
                status = handle.read().strip()
            with open(os.path.join(folder, "run.log"), errors="replace") as handle:
                log = handle.read().splitlines()
        except OSError as error:
            raise Refused(f"fault {fault['fault']}: {error.filename}: {error.strerror}")
        if not status.isdigit():
            raise Refused(f"fault {fault['fault']}: exit status '{status}' is not a number")
        kept = [line for line in log if not line.startswith("- ")]
        failures = [line for line in log if "FAIL" in line or "%Error" in line or "%Fatal" in line]
        failed = status != "0" or not kept or kept[-1] != "BENCH PASS" or failures
        hits = [line for line in log if fault["expect"] in line]
        if not failed:
            print(f"SURVIVED {fault['fault']}: run '{fault['run']}' passes")
            survivors += 1
        elif not hits:
            first = failures[0] if failures else (kept[-1] if kept else "(empty log)")
            print(f"SURVIVED {fault['fault']}: run '{fault['run']}' fails, but not with '{fault['expect']}': {first}")
            survivors += 1
        else:
            print(f"CAUGHT   {fault['fault']}: {hits[0].strip()}")
    if survivors:
        raise Refused(f"{survivors} fault(s) not caught as listed")


def selftest():
    """Each bad input must be refused; the good one must pass."""
    work = tempfile.mkdtemp(prefix="bench_faults_")
    try:
        os.makedirs(os.path.join(work, "rtl"))
        with open(os.path.join(work, "rtl", "unit.sv"), "w") as handle:
            handle.write("module unit;\n  assign a = 1'b0;\nendmodule\n")
        good = "fault f\nfile rtl/unit.sv\nline 2\nold assign a = 1'b0;\nnew assign a = 1'b1;\nrun +test=x\nexpect bad a\n"
        cases = {
            "moved line": ("prepare", good.replace("line 2", "line 1"), None, None),
            "missing key": ("prepare", good.replace("expect bad a\n", ""), None, None),
            "unknown key": ("prepare", good + "note x\n", None, None),
            "not RTL": ("prepare", good.replace("rtl/unit.sv", "tb/unit.sv"), None, None),
            "survivor": ("judge", good, "0", "[tb] run\nBENCH PASS\n"),
            "other failure": ("judge", good, "1", "[tb] FAIL other\nBENCH FAIL\n"),
            "no status": ("judge", good, None, "[tb] FAIL bad a\nBENCH FAIL\n"),
            "no log": ("judge", good, "1", None),
        }
        results = []
        for name, (step, text, status, log) in cases.items():
            results.append((name, run_case(work, step, text, status, log), False))
        results.append(("caught", run_case(work, "judge", good, "1", "[tb] FAIL: bad a\nBENCH FAIL\n"), True))
        wrong = [name for name, passed, want in results if passed != want]
        for name, passed, want in results:
            print(f"selftest {name}: {'accepted' if passed else 'refused'}")
        if wrong:
            raise Refused(f"self-test: wrong verdict on {', '.join(wrong)}")
        print("selftest: every bad input refused, the caught fault accepted")
    finally:
        shutil.rmtree(work)


def run_case(work, step, text, status, log):
    list_path = os.path.join(work, "faults.txt")
    out = os.path.join(work, "out")
    shutil.rmtree(out, ignore_errors=True)
    with open(list_path, "w") as handle:
        handle.write(text)
    folder = os.path.join(out, "f")
    os.makedirs(folder)
    if status is not None:
        with open(os.path.join(folder, "status"), "w") as handle:
            handle.write(status + "\n")
    if log is not None:
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(log)
    try:
        if step == "prepare":
            prepare(list_path, out, root=work)
        else:
            judge(list_path, out)
    except Refused as error:
        print(f"  ({error})")
        return False
    return True


def main(argv):
    try:
        if argv[1:2] == ["selftest"] and len(argv) == 2:
            selftest()
        elif len(argv) == 4 and argv[1] == "prepare":
            prepare(argv[2], argv[3])
        elif len(argv) == 4 and argv[1] == "judge":
            judge(argv[2], argv[3])
        else:
            print("usage: bench_faults.py prepare|judge LIST OUT | selftest")
            return 2
    except Refused as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
