#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the cells' layouts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"gds: read {path}, {layout.cells()} cells")

    # Read the DEF with the kit's layer map, taking each cell from its layout
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = cell_layouts
    top = db.Layout()
    top.read(args.def_file, options)
    print(f"gds: read {args.def_file}")

    # Leave macros without a layout as empty cells, so that they stay black boxes
    for name in args.empty:
        cell = top.cell(name)
        if cell is None:
            continue
        cell.clear()
        print(f"gds: {name} has no layout and is left empty")

    # Every placed cell must have come from a layout or be listed as empty
    top_cell = top.cell(args.top)
    if top_cell is None:
        fail(f"no cell {args.top} in {args.def_file}")
    empty = set(args.empty)
    missing = []
    for index in top_cell.each_child_cell():
        child = top.cell(index)
        if child.name in empty:
            continue
        if child.is_empty() or child.is_ghost_cell():
            missing.append(child.name)
    if missing:
        fail(f"{len(missing)} cells without a layout, such as {', '.join(sorted(missing)[:5])}")

    # Drop cells that nothing places and write the stream
    for index in list(top.each_top_cell()):
        if index != top_cell.cell_index():
            top.delete_cell_rec(index)
    top.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
