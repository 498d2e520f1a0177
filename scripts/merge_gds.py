#!/usr/bin/env python3
"""Merge a hardened block's layout into the streamed top."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

# The kit's SRAMs have no layout, and stay empty cells in the block's stream
EMPTY_ALLOWED = ["fakeram*"]


def signature(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        drawn = sorted(str(shape) for shape in cell.shapes(index).each())
        if drawn:
            shapes.append((info.layer, info.datatype, tuple(drawn)))
    instances = sorted(f"{inst.cell.name} {inst.cell_inst}" for inst in cell.each_inst())
    return tuple(shapes), tuple(instances)


def instance_count(cell, name):
    count = 0
    for inst in cell.each_inst():
        if inst.cell.name == name:
            count += inst.size()
    return count


def merge(args):
    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    if abs(top.dbu - block.dbu) > 1e-12:
        sys.exit(f"merge: database units differ, {top.dbu} in the top and {block.dbu} in the block")
    roots = block.top_cells()
    if len(roots) != 1:
        sys.exit(f"merge: the block's layout has {len(roots)} top cells, expected one")
    name = roots[0].name
    top_cell = top.top_cell()
    target = top.cell(name)
    if target is None:
        sys.exit(f"merge: the top has no cell {name} to fill")
    print(f"merge: {instance_count(top_cell, name)} instances of {name} in {top_cell.name}", flush=True)

    # Share the cells that both layouts hold alike, and rename the block's
    # own where a name is taken by a different cell
    top_cells = {cell.name: cell for cell in top.each_cell()}
    shared, renamed = set(), []
    for cell in list(block.each_cell()):
        if cell.name == name or cell.name not in top_cells:
            continue
        if signature(block, cell) == signature(top, top_cells[cell.name]):
            shared.add(cell.name)
            continue
        new_name = f"{name}_{cell.name}"
        while top.has_cell(new_name) or block.has_cell(new_name):
            new_name = f"{name}_{new_name}"
        renamed.append((cell.name, new_name))
        block.rename_cell(cell.cell_index(), new_name)
    for old, new in renamed:
        print(f"merge: block cell {old} differs from the top's, renamed {new}")

    # Copy the block's cells under the top's empty one
    target.clear()
    mapping = {}
    for cell in block.each_cell():
        if cell.name == name:
            mapping[cell.cell_index()] = target.cell_index()
        elif cell.name in shared:
            mapping[cell.cell_index()] = top_cells[cell.name].cell_index()
        else:
            mapping[cell.cell_index()] = top.add_cell(cell.name)
    layers = {index: top.layer(block.get_info(index)) for index in block.layer_indexes()}
    copied = 0
    for cell in block.each_cell():
        if cell.name in shared:
            continue
        destination = top.cell(mapping[cell.cell_index()])
        for index, layer in layers.items():
            destination.shapes(layer).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            destination.insert(array)
        copied += 1
    print(f"merge: {copied} cells copied from the block, {len(shared)} shared, {len(renamed)} renamed", flush=True)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    top.write(args.output, save)
    problems = check(args.output, name, args.block_count)
    if problems:
        sys.exit("merge: the merged layout fails its check")
    box = top_cell.dbbox()
    summary = (f"stage gds block {name} block_instances {args.block_count} cells {top.cells()} "
               f"shared_cells {len(shared)} renamed_cells {len(renamed)} "
               f"width_um {box.width():.3f} height_um {box.height():.3f}")
    print(f"report: {summary}")
    if args.log:
        with open(args.log, "a") as handle:
            handle.write(summary + "\n")


def check(path, name, count):
    layout = db.Layout()
    layout.read(path)
    problems = []
    roots = layout.top_cells()
    if len(roots) != 1:
        problems.append(f"{len(roots)} top cells")
    block = layout.cell(name)
    if block is None:
        problems.append(f"no cell {name}")
    else:
        if block.child_instances() == 0 or block.bbox().empty():
            problems.append(f"cell {name} has no layout of its own")
        found = sum(instance_count(root, name) for root in roots)
        if found != count:
            problems.append(f"{found} instances of {name}, expected {count}")
    clashes = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if clashes:
        problems.append(f"cell names renamed on a clash: {', '.join(sorted(clashes)[:5])}")
    empty = [cell.name for cell in layout.each_cell()
             if cell.child_instances() == 0 and cell.bbox().empty() and cell.parent_cells() > 0
             and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_ALLOWED)]
    if empty:
        problems.append(f"empty cells in use: {', '.join(sorted(empty)[:5])}")
    for problem in problems:
        print(f"check: {path}: {problem}")
    if not problems:
        print(f"check: {path}: {count} instances of {name}, one top cell, no clashing names")
    return problems


def make_bad(args):
    folder = os.path.dirname(os.path.abspath(args.output))
    layout = db.Layout()
    layout.read(args.make_bad)
    name = args.block_name
    layout.cell(name).clear()
    layout.write(os.path.join(folder, "bad_unmerged.gds"))
    layout = db.Layout()
    layout.read(args.make_bad)
    top = layout.top_cell()
    for inst in top.each_inst():
        if inst.cell.name == name:
            inst.delete()
            break
    layout.write(os.path.join(folder, "bad_seven.gds"))
    print(f"selftest: wrote bad_unmerged.gds and bad_seven.gds in {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="streamed top layout, with the block's cell empty")
    parser.add_argument("--block", help="the block's own layout")
    parser.add_argument("--block-name", default="mee_slice")
    parser.add_argument("--block-count", type=int, default=8)
    parser.add_argument("--check", help="check a merged layout and merge nothing")
    parser.add_argument("--make-bad", help="write broken copies of a merged layout for the selftest")
    parser.add_argument("--log", help="stage log that gets a report line")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    if args.check:
        sys.exit(1 if check(args.check, args.block_name, args.block_count) else 0)
    if args.make_bad:
        make_bad(args)
        return
    if not (args.top and args.block and args.output):
        parser.error("--top, --block and -o are needed to merge")
    merge(args)


if __name__ == "__main__":
    main()
