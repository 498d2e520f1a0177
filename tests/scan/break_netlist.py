#!/usr/bin/env python3
"""Faulty copies of a netlist for the scan and reset testbenches' own tests."""

import argparse
import re
import sys


def fail(message):
    print(f"break_netlist: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def chain_cells(path, chain):
    cells = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == str(chain):
                cells.append(fields[2].replace("\\", ""))
    if not cells:
        fail(f"{path}: chain {chain} has no cells")
    return cells


def instance_span(text, name):
    """Start and end of an instance statement, found by its plain name."""
    escaped = "\\" + name if re.search(r"[^\w]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        fail(f"instance {name} not found")
    return match.start(), match.end()


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        fail(f"pin {pin} not found in {text[span[0]:span[1]].split('(')[0].strip()}")
    return match.group(1).strip(), span[0] + match.start(1), span[0] + match.end(1)


# Feed one cell from the cell two places up, so that the cell between drops out
def move_scan_input(text, chains, chain, index):
    cells = chain_cells(chains, chain)
    if not 2 <= index < len(cells):
        fail(f"index {index} is outside 2 to {len(cells) - 1}")
    skipped = cells[index - 1]
    source, _, _ = pin_net(text, instance_span(text, skipped), "SI")
    target = instance_span(text, cells[index])
    old, start, end = pin_net(text, target, "SI")
    print(f"break_netlist: {cells[index]} SI moved from {old} to {source}, skipping {skipped}")
    return text[:start] + source + text[end:]


def driver_of(text, net):
    """Instance name, master and output pin that drive a net."""
    escaped = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
    pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:(?!\);).)*?\.(Y|QN|Q)\(\s*" + re.escape(escaped.strip()) + r"\s*\))"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"no driver of net {net}")
    return match.group(2).lstrip("\\"), match.group(1), match.group(4)


def first_cell(path, pattern):
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit():
                name = fields[2].replace("\\", "")
                if re.search(pattern, name):
                    return name
    fail(f"{path}: no cell matches {pattern}")


# Drive the delayed enable of one key cell from the port, at the flop that
# delays it, so that every cell on that enable takes scan_en. Buffers and
# inverters between the flop and the cell are walked through and counted.
def plain_enable_of(text, chains, pattern):
    cell = first_cell(chains, pattern)
    net, _, _ = pin_net(text, instance_span(text, cell), "SE")
    net = net.lstrip("\\").strip()
    inversions = 0
    for _ in range(64):
        name, master, pin = driver_of(text, net)
        if not (master.startswith("BUF") or master.startswith("INV")):
            break
        inversions += master.startswith("INV")
        net, _, _ = pin_net(text, instance_span(text, name), "A")
        net = net.lstrip("\\").strip()
    if not master.startswith("DFF"):
        fail(f"the enable of {cell} comes from {master} {name}, not from a flop")
    span = instance_span(text, name)
    old, start, end = pin_net(text, span, pin)
    text = text[:start] + "scan_en_delayed_open" + text[end:]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + " wire scan_en_delayed_open;\n" + text[first_wire:]
    tail = text.rindex("endmodule")
    target = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
    source = "~scan_en" if inversions % 2 else "scan_en"
    print(f"break_netlist: {old} ({name} {pin}) now driven by {source}, {inversions} inversions before the enable of {cell}")
    return text[:tail] + f" assign {target} = {source};\n" + text[tail:]


# Leave every load of a net undriven, so that it reads X
def float_net(text, net):
    open_net = re.sub(r"\W", "_", net) + "_open"
    pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")
    text, count = pattern.subn(r"\g<1>" + open_net + r"\g<2>", text)
    if count == 0:
        fail(f"no pin takes net {net}")
    first_wire = text.index("\n wire ") + 1
    print(f"break_netlist: {count} loads of {net} left undriven")
    return text[:first_wire] + f" wire {open_net};\n" + text[first_wire:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["move-scan-input", "plain-enable-of", "float-net"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list, for move-scan-input and plain-enable-of")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--index", type=int, default=900)
    parser.add_argument("--cell", help="expression for the key cell, for plain-enable-of")
    parser.add_argument("--net", help="net, for float-net")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.fault == "move-scan-input":
        if not args.chains:
            fail("move-scan-input needs --chains")
        text = move_scan_input(text, args.chains, args.chain, args.index)
    elif args.fault == "plain-enable-of":
        if not args.cell or not args.chains:
            fail("plain-enable-of needs --cell and --chains")
        text = plain_enable_of(text, args.chains, args.cell)
    else:
        if not args.net:
            fail("float-net needs --net")
        text = float_net(text, args.net)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
