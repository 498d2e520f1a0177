#!/usr/bin/env python3
"""Scan chain map for the shift testbench."""

import argparse
import fnmatch
import re
import sys

CHAINS = 8
SCAN_CELL = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
HEADER = re.compile(r"^chain (\d+) length (\d+) inverting ([01])$")
ENTRY = re.compile(r"^(\d+) (\d+) (\S+)$")

# Registers that a shift must never unload, as the interface lists them
KEY_MATERIAL = [
    "u_slice_regs.*key*",
    "u_aes_pad.*",
    "u_line_hash.*",
    "*.u_line.*",
    "*tag_mask*",
    "*check_mask*",
    "*result_mask*",
    "u_reenc_seq.snapshot*",
    "*.u_hash_feed.g_entry*.hash_input_*",
]

# Slot 0 as the slice holds it, word 0 in the top bits
SLOT0 = re.compile(r"^u_slice_regs\.g_slot\[0\]\.key_material\[(\d+)\]")


def fail(message):
    print(f"chain_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_chains(path, expected=range(CHAINS)):
    chains = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            entry = ENTRY.match(line)
            if header:
                chain, length, inverting = (int(field) for field in header.groups())
                if chain in chains:
                    fail(f"{path}:{number}: chain {chain} listed twice")
                chains[chain] = {"length": length, "inverting": inverting, "cells": []}
                current = chain
            elif entry:
                chain, index, name = entry.groups()
                chain, index = int(chain), int(index)
                if chain != current or index != len(chains[chain]["cells"]):
                    fail(f"{path}:{number}: cell out of order: {line}")
                chains[chain]["cells"].append(plain(name))
            else:
                fail(f"{path}:{number}: cannot read: {line}")
    if sorted(chains) != list(expected):
        fail(f"{path}: expected chains {list(expected)}, found {sorted(chains)}")
    for chain, record in chains.items():
        if len(record["cells"]) != record["length"]:
            fail(f"{path}: chain {chain} lists {len(record['cells'])} cells for length {record['length']}")
    return chains


def read_scan_cells(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = [plain(name) for _, name in SCAN_CELL.findall(text)]
    if not cells:
        fail(f"{path}: no scan cells found")
    return set(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    scan_cells = read_scan_cells(args.netlist)

    # Match the chain list against the netlist's scan cells
    listed = [name for chain in range(CHAINS) for name in chains[chain]["cells"]]
    if len(set(listed)) != len(listed):
        fail("a cell is listed in more than one place")
    missing = [name for name in listed if name not in scan_cells]
    unlisted = scan_cells - set(listed)
    if missing:
        fail(f"{len(missing)} listed cells are not scan cells of the netlist, such as {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan cells of the netlist are on no chain, such as {sorted(unlisted)[0]}")

    # Write one line a chain, then one line a cell: kind, cleared value, slot 0 bit, name
    key_count = 0
    slot0_bits = set()
    with open(args.output, "w") as output:
        output.write(f"{CHAINS}\n")
        for chain in range(CHAINS):
            record = chains[chain]
            output.write(f"{record['length']} {record['inverting']}\n")
            for name in record["cells"]:
                key = any(fnmatch.fnmatchcase(name, pattern) for pattern in KEY_MATERIAL)
                register = name.split("$")[0]
                cleared = 1 if re.search(r"_inverse(\[\d+\])?$", register) else 0
                slot0 = SLOT0.match(name)
                bit = int(slot0.group(1)) if slot0 else -1
                if bit >= 0:
                    slot0_bits.add(bit)
                key_count += key
                output.write(f"{int(key)} {cleared} {bit} {name}\n")

    if slot0_bits != set(range(192)):
        fail(f"found {len(slot0_bits)} of the 192 bits of key slot 0")
    lengths = " ".join(str(chains[chain]["length"]) for chain in range(CHAINS))
    print(f"chain_map: {len(listed)} scan cells, lengths {lengths}, {key_count} hold key material")


if __name__ == "__main__":
    main()
