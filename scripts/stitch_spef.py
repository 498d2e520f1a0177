#!/usr/bin/env python3
"""Parasitics of a top and its hardened blocks, stitched at the block pins."""

import argparse
import re
import sys

NODE_PIN = re.compile(r"^(\S+):(\S+)$")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_nets(path):
    """Header lines, name map, and the D_NET sections as lists of lines."""
    header = []
    names = {}
    nets = []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*D_NET"):
                section = "net"
                nets.append([line])
                continue
            if section == "net":
                nets[-1].append(line)
                if line.startswith("*END"):
                    section = "between"
                continue
            if section == "between":
                if line.strip():
                    fail(f"{path}: unexpected line between nets: {line.strip()}")
                continue
            header.append(line)
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) != 2:
                    fail(f"{path}: unexpected name map line: {line.strip()}")
                names[words[0]] = words[1]
    if section == "net":
        fail(f"{path}: the last net has no *END")
    if not nets:
        fail(f"{path} has no nets")
    return header, names, nets


def parts(lines, path):
    """A net's name, total capacitance, and its CONN, CAP and RES lines."""
    words = lines[0].split()
    if len(words) != 3:
        fail(f"{path}: unexpected net line: {lines[0].strip()}")
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in lines[1:-1]:
        key = line.split()[0] if line.strip() else ""
        if key in found:
            current = found[key]
        elif current is None:
            fail(f"{path}: net {words[1]} has a line outside its sections: {line.strip()}")
        elif line.strip():
            current.append(line.split())
    return words[1], float(words[2]), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the block's SPEF")
    parser.add_argument("--block-cell", required=True, help="the block's cell name in the top")
    parser.add_argument("--out-top", required=True, help="the top's SPEF with the block pins' nets completed")
    parser.add_argument("--out-block", required=True, help="the block's SPEF without its port nets")
    args = parser.parse_args()

    # Block port nets
    print(f"stitch: reading {args.block}")
    block_header, block_names, block_nets = read_nets(args.block)
    port_nets = {}
    ports_of = {}
    with open(args.out_block, "w") as out:
        out.writelines(block_header)
        for lines in block_nets:
            name, total, found = parts(lines, args.block)
            ports = [entry[1] for entry in found["*CONN"] if entry[0] == "*P"]
            if len(ports) > 1:
                fail(f"{args.block}: net {name} reaches {len(ports)} ports")
            if ports:
                port_nets[ports[0]] = (name, total, found)
                ports_of[name] = set(ports)
            else:
                out.writelines(lines)
                out.write("\n")
    print(f"stitch: {len(port_nets)} block port nets of {len(block_nets)} nets")

    def block_node(node, instance, net, conn_pins, junction, offset):
        """A block node's name in the top's scope, and whether it is on this net."""
        match = NODE_PIN.match(node)
        if not match:
            if node in ports_of[net]:
                return junction, True
            if node in port_nets:
                return f"{instance}/{node}", False
            fail(f"{args.block}: node {node} has no delimiter")
        owner, pin = match.groups()
        if owner == net:
            if not pin.isdigit():
                fail(f"{args.block}: internal node {node} has no number")
            return f"{junction.split(':')[0]}:{offset + int(pin)}", True
        return f"{instance}/{block_names.get(owner, owner)}:{pin}", node in conn_pins

    # Top nets that reach a block pin
    print(f"stitch: reading {args.top}")
    top_header, top_names, top_nets = read_nets(args.top)
    stitched = 0
    unmatched = []
    with open(args.out_top, "w") as out:
        out.writelines(top_header)
        for lines in top_nets:
            name, total, found = parts(lines, args.top)
            block_pins = [entry for entry in found["*CONN"] if entry[0] == "*I" and entry[-1] == args.block_cell]
            if not block_pins:
                out.writelines(lines)
                out.write("\n")
                continue
            renamed = {}
            conns = [entry for entry in found["*CONN"] if entry not in block_pins]
            caps = found["*CAP"]
            resistors = found["*RES"]
            for index, entry in enumerate(block_pins):
                match = NODE_PIN.match(entry[1])
                if not match:
                    fail(f"{args.top}: net {name} has an unexpected pin {entry[1]}")
                instance = top_names.get(match.group(1), match.group(1))
                port_name = match.group(2)
                if port_name not in port_nets:
                    unmatched.append(f"{instance}/{port_name}")
                    conns.append(entry)
                    continue
                # Number the block's inner nodes apart from the top's and from other blocks'
                offset = 10000000 * (index + 1)
                junction = f"{name}:{offset - 1}"
                renamed[entry[1]] = junction
                block_net, block_total, block_found = port_nets[port_name]
                total += block_total
                conn_pins = {conn[1] for conn in block_found["*CONN"]}

                def local(node):
                    return block_node(node, instance, block_net, conn_pins, junction, offset)

                for conn in block_found["*CONN"]:
                    if conn[0] != "*P":
                        conns.append([conn[0], local(conn[1])[0]] + conn[2:])
                # Ground a coupling capacitance at this net's node, as the timer does by default
                for cap in block_found["*CAP"]:
                    nodes = [local(node) for node in cap[1:-1]]
                    own = [node for node, on_net in nodes if on_net]
                    if not own:
                        fail(f"{args.block}: net {block_net} has a capacitance off its nodes: {' '.join(cap)}")
                    caps.append([cap[0], own[0], cap[-1]])
                for resistor in block_found["*RES"]:
                    resistors.append([resistor[0], local(resistor[1])[0], local(resistor[2])[0], resistor[3]])
            if renamed:
                stitched += 1
            out.write(f"*D_NET {name} {total:.6g}\n")
            for title, entries in (("*CONN", conns), ("*CAP", caps), ("*RES", resistors)):
                out.write(f"{title}\n")
                for number, entry in enumerate(entries, 1):
                    if title == "*CONN":
                        words = [entry[0], renamed.get(entry[1], entry[1])] + entry[2:]
                    else:
                        words = [str(number)] + [renamed.get(word, word) for word in entry[1:]]
                    out.write(" ".join(words) + "\n")
            out.write("*END\n\n")
    print(f"stitch: {stitched} top nets completed with their block parts")
    for pin in unmatched:
        print(f"stitch: block pin {pin} has no net inside the block")
    print(f"stitch: wrote {args.out_top} and {args.out_block}")


if __name__ == "__main__":
    main()
