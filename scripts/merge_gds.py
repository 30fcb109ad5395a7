#!/usr/bin/env python3
"""Stream the final DEF to GDS with KLayout and merge in the kit's cell layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell, the design's name")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options give the layer map, with pins on
    # datatype 251 and labels on 2. Its LEF paths are relative to the DEF's
    # folder, so they are replaced by the full paths given here; without
    # them the vias are lost with only a warning. Placement blockages and
    # regions would land on a layer of their own, which is no mask layer.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF reader draws each cell from its LEF abstract. Those drawings
    # are emptied and the kit's layouts read into the same cells by name.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            cell.clear()
            placed.add(cell.name)
    for path in args.gds:
        layout.read(path)

    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and name not in args.black_box)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {', '.join(empty[:10])}")

    # Only the design's own tree is written, without the kit's unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    if len(merged.top_cells()) != 1:
        sys.exit(f"{args.out} would have {len(merged.top_cells())} top cells")
    merged.write(args.out)
    print(f"{args.out}: {len(placed)} cell types, {merged.cells()} cells, black boxes {', '.join(args.black_box) or 'none'}")


if __name__ == "__main__":
    main()
