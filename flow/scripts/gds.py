#!/usr/bin/env python3
"""GDS of a routed DEF, merged with the cells' own layouts."""
import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes are drawn as wire too
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20
# A layer that an abstract from LEF never holds, so a cell with shapes on it has its real layout
LOCAL_INTERCONNECT = (67, 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--cells", action="append", required=True, help="GDS file of standard cells or macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the DEF with the LEF files by absolute path
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
    # loses its vias with only a warning, so the list is replaced here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    print(f"gds: read {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA")}
    print(f"gds: {len(masters)} masters placed")

    # Replace the abstracts with the cells' layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        print(f"gds: merge {path}")
        layout.read(path, merge)
    check_layer = layout.find_layer(*LOCAL_INTERCONNECT)
    missing = sorted(name for name in masters
                     if check_layer is None or layout.cell(name).bbox_per_layer(check_layer).empty())
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout, such as {', '.join(missing[:5])}")

    # Drop the library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Draw the pin shapes as metal
    # The DEF's pins come only on the pin datatype, and wires that end on them would stop short in the metal.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing layers")

    layout.write(args.output)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
