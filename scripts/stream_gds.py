#!/usr/bin/env python3
"""Stream a routed DEF to GDS."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

# The kit's SRAM views have no layout. They stay as the abstracts that the
# DEF reader builds from their LEF, which holds their pins.
EMPTY_ALLOWED = ["fakeram*"]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--log", help="stage log that gets a report line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here in full, or the vias would go missing.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Regions and placement blockages are no mask layers
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"stream: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: top cell {top.name}, {top.child_instances()} instances", flush=True)

    # Replace each cell's abstract with its layout
    macros = lef_macros(args.lef[1:])
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    replaced, missing, empty = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = next((lib.cell(cell.name) for lib in libraries if lib.has_cell(cell.name)), None)
        if source is None:
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_ALLOWED):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    print(f"stream: {replaced} cells from the kit's layouts, {len(empty)} kept as abstracts: {', '.join(sorted(empty))}")

    # Copy the block's pin shapes onto the drawn metal
    # The DEF reader puts them on the pin datatype alone, where the top's
    # wires would end short of any metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"stream: {copied} pin shapes copied to drawn metal")

    # Drop the unused cells that the libraries brought along
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.output, save)
    box = top.dbbox()
    summary = (f"stage gds instances {top.child_instances()} cells {layout.cells()} "
               f"width_um {box.width():.3f} height_um {box.height():.3f} abstracts {len(empty)}")
    print(f"report: {summary}")
    if args.log:
        with open(args.log, "a") as handle:
            handle.write(summary + "\n")


if __name__ == "__main__":
    main()
