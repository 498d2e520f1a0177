#!/usr/bin/env python3
"""Scan chain map of the top, with every slice in place, for the top shift testbench."""

import argparse
import fnmatch
import re
import sys

from chain_map import KEY_MATERIAL, SLOT0, plain, read_chains

SLICE_CHAINS = 8
TOP_CHAINS = (8, 9)
SLICE_MASTER = "mee_slice"
SCAN_MASTER = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_MASTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

# Top registers that a shift must never unload. The loader's control
# registers share the delayed enable but hold no key and keep their state in
# the first shift cycle, so they are left out.
TOP_KEY_MATERIAL = [
    "u_regs.*key*",
    "u_regs.*wdata*",
    "u_loader.key_word*",
    "u_bridge.*key*",
    "u_bridge.*wdata*",
]

# Slot 0 of the top's key table, word 0 in the top bits
TOP_SLOT0 = re.compile(r"^u_regs\.key_table\[([0-5])\]\[(\d+)\]")
KEY_BITS = 192

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
CELL_OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SLICE_OUTPUTS = re.compile(r"^(fab_req_ready|fab_rsp_\w+|ctl_req_\w+|ctl_rsp_ready|reg_rvalid|reg_rdata|reenc_req|scan_out)(\[\d+\])?$")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")


def fail(message):
    print(f"top_chain_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    return plain(text.strip())


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as netlist:
                text = netlist.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+mee_top\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            fail(f"{path}: no module mee_top")

        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        for statement in body.group(1).split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                fail(f"{path}: cannot read statement: {statement[:120]}")
            master, name, pins = instance.groups()
            name = plain(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.connect(name, f"{pin}[{index}]", bit)
                elif net:
                    self.connect(name, pin, net_name(net))

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if self.masters[instance] == SLICE_MASTER:
            output = SLICE_OUTPUTS.match(pin)
        else:
            output = pin in CELL_OUTPUTS
        if not output:
            self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def instances_of(self, pattern):
        return sorted(name for name, master in self.masters.items() if pattern.match(master))


# Follow one chain from its scan-in port through buffers, inverters and slices
def trace_slice_chain(netlist, chain):
    out_port = netlist.resolve(f"scan_out[{chain}]")
    net = f"scan_in[{chain}]"
    order = []
    inversions = [0]
    for _ in range(100000):
        if net == out_port:
            return order, inversions
        loads = netlist.loads.get(net, [])
        if len(loads) != 1:
            fail(f"chain {chain}: net {net} has {len(loads)} loads, expected one on the chain")
        instance, pin = loads[0]
        master = netlist.masters[instance]
        if master == SLICE_MASTER:
            if pin != f"scan_in[{chain}]":
                fail(f"chain {chain}: net {net} reaches {instance} at {pin}")
            if instance in order:
                fail(f"chain {chain}: passes {instance} twice")
            order.append(instance)
            inversions.append(0)
            output = f"scan_out[{chain}]"
        elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            inversions[-1] += bool(INVERTER_MASTER.match(master))
            output = "Y"
        else:
            fail(f"chain {chain}: net {net} reaches {master} {instance}, which is neither a buffer nor a slice")
        net = netlist.pins[instance].get(output)
        if net is None:
            fail(f"chain {chain}: {instance} has no {output} connection")
        net = netlist.resolve(net)
    fail(f"chain {chain}: no end found")


def listed_slice_order(chains, chain):
    """Slice order that the top's chain list gives, if it lists the chain."""
    if chain not in chains:
        return None
    order = []
    for name in chains[chain]["cells"]:
        instance = re.split(r"[./]", name, maxsplit=1)[0]
        if not order or order[-1] != instance:
            order.append(instance)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("chains", help="the top's chain list")
    parser.add_argument("slice_chains", help="the slice's chain list")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    slice_chains = read_chains(args.slice_chains)

    # The top's list holds chains 8 and 9, and may hold the chains through the slices
    with open(args.chains) as lines:
        listed = sorted({int(line.split()[1]) for line in lines if line.startswith("chain ")})
    if not set(TOP_CHAINS) <= set(listed) or not set(listed) <= set(TOP_CHAINS) | set(range(SLICE_CHAINS)):
        fail(f"{args.chains}: lists chains {listed}")
    top_chains = read_chains(args.chains, listed)

    slices = netlist.instances_of(re.compile(f"^{SLICE_MASTER}$"))
    if len(slices) != 8:
        fail(f"{args.netlist}: {len(slices)} slices")

    # Match the top's own chains against its scan cells
    scan_cells = set(netlist.instances_of(SCAN_MASTER))
    own = [name for chain in TOP_CHAINS for name in top_chains[chain]["cells"]]
    if len(set(own)) != len(own):
        fail("a top cell is listed in more than one place")
    missing = [name for name in own if name not in scan_cells]
    if missing:
        fail(f"{len(missing)} listed cells are not scan cells of the top, such as {missing[0]}")
    unlisted = scan_cells - set(own)
    if unlisted:
        fail(f"{len(unlisted)} scan cells of the top are on no chain, such as {sorted(unlisted)[0]}")

    records = {}
    orders = {}
    inverting = {}

    # Chains through the slices, in the order of the netlist's connections
    for chain in range(SLICE_CHAINS):
        order, inversions = trace_slice_chain(netlist, chain)
        if sorted(order) != slices:
            fail(f"chain {chain} passes {order}, not every slice once")
        listed_order = listed_slice_order(top_chains, chain)
        if listed_order is not None and listed_order != order:
            fail(f"chain {chain}: the chain list gives {listed_order}, the netlist {order}")
        orders[chain] = order
        record = slice_chains[chain]
        if record["inverting"] != record["length"] % 2:
            fail(f"slice chain {chain} inverts apart from its cells, at no known place")
        inverting[chain] = (len(order) * record["length"] + sum(inversions)) % 2
        cells = []
        for position, instance in enumerate(order):
            for name in slice_chains[chain]["cells"]:
                cells.append((f"{instance}.{name}", instance, name, sum(inversions[position + 1:])))
        records[chain] = cells

    for chain in TOP_CHAINS:
        records[chain] = [(name, None, name, 0) for name in top_chains[chain]["cells"]]
        inverting[chain] = top_chains[chain]["inverting"]

    # Write one line a chain, then one line a cell: kind, cleared value,
    # parity to scan_out, key bit (copy * 192 + bit, copy 8 the top's table), name
    key_count = 0
    copies = {}
    with open(args.output, "w") as output:
        output.write(f"{SLICE_CHAINS + len(TOP_CHAINS)}\n")
        for chain in sorted(records):
            cells = records[chain]
            output.write(f"{len(cells)} {inverting[chain]}\n")
            for index, (name, instance, local, inverters_after) in enumerate(cells):
                patterns = KEY_MATERIAL if instance else TOP_KEY_MATERIAL
                key = any(fnmatch.fnmatchcase(local, pattern) for pattern in patterns)
                register = local.split("$")[0]
                cleared = 1 if re.search(r"_inverse(\[\d+\])?$", register) else 0
                parity = (len(cells) - 1 - index + inverters_after) % 2
                bit = -1
                if instance:
                    slot0 = SLOT0.match(local)
                    if slot0:
                        copy = int(instance.removeprefix("u_slice"))
                        bit = copy * KEY_BITS + int(slot0.group(1))
                else:
                    slot0 = TOP_SLOT0.match(local)
                    if slot0:
                        copy = 8
                        bit = copy * KEY_BITS + (5 - int(slot0.group(1))) * 32 + int(slot0.group(2))
                if bit >= 0:
                    copies.setdefault(copy, set()).add(bit % KEY_BITS)
                key_count += key
                output.write(f"{int(key)} {cleared} {parity} {bit} {name}\n")

    for copy in range(9):
        if copies.get(copy) != set(range(KEY_BITS)):
            fail(f"found {len(copies.get(copy, ()))} of the {KEY_BITS} bits of key slot 0 in copy {copy}")
    lengths = " ".join(str(len(records[chain])) for chain in sorted(records))
    print(f"top_chain_map: slice order {' '.join(orders[0])}")
    print(f"top_chain_map: lengths {lengths}, {key_count} cells hold key material")


if __name__ == "__main__":
    main()
