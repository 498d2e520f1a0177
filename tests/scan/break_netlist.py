#!/usr/bin/env python3
"""Faulty copies of the slice netlist for the scan testbench's own test."""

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


# Drive the delayed scan enable net from the port, so that every key cell takes scan_en
def plain_key_enable(text):
    span = instance_span(text, "scan_en_delayed_reg")
    net, start, end = pin_net(text, span, "QN")
    if net != "scan_en_delayed":
        fail(f"scan_en_delayed drives {net}")
    text = text[:start] + "scan_en_delayed_open" + text[end:]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + " wire scan_en_delayed_open;\n" + text[first_wire:]
    tail = text.rindex("endmodule")
    print("break_netlist: scan_en_delayed net now driven by scan_en")
    return text[:tail] + " assign scan_en_delayed = scan_en;\n" + text[tail:]


def driver_of(text, net):
    """Instance name, master and output pin that drive a net."""
    escaped = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
    pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:(?!\);).)*?\.(Y|QN|Q)\(\s*" + re.escape(escaped.strip()) + r"\s*\))"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"no driver of net {net}")
    return match.group(2).lstrip("\\"), match.group(1), match.group(4)


# Drive the enable of one key cell from the port at the root of its buffer
# tree, so that every cell on that enable takes scan_en
def plain_enable_of(text, cell):
    net, _, _ = pin_net(text, instance_span(text, cell), "SE")
    net = net.lstrip("\\").strip()
    for _ in range(64):
        name, master, pin = driver_of(text, net)
        if not master.startswith("BUF"):
            break
        net, _, _ = pin_net(text, instance_span(text, name), "A")
        net = net.lstrip("\\").strip()
    if net in ("scan_en", "scan_en_buffered") or master.startswith("BUF"):
        fail(f"{cell} takes no delayed enable")
    span = instance_span(text, name)
    old, start, end = pin_net(text, span, pin)
    text = text[:start] + "scan_en_delayed_open" + text[end:]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + " wire scan_en_delayed_open;\n" + text[first_wire:]
    tail = text.rindex("endmodule")
    target = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
    print(f"break_netlist: {old} ({name} {pin}) now driven by scan_en, the enable of {cell}")
    return text[:tail] + f" assign {target} = scan_en;\n" + text[tail:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["move-scan-input", "plain-key-enable", "plain-enable-of"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list, for move-scan-input")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--index", type=int, default=900)
    parser.add_argument("--cell", help="key cell, for plain-enable-of")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.fault == "move-scan-input":
        if not args.chains:
            fail("move-scan-input needs --chains")
        text = move_scan_input(text, args.chains, args.chain, args.index)
    elif args.fault == "plain-enable-of":
        if not args.cell:
            fail("plain-enable-of needs --cell")
        text = plain_enable_of(text, args.cell)
    else:
        text = plain_key_enable(text)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
