#!/usr/bin/env python3
# ==============================================================================
# gds.py : GDS of the final DEF merged with the cell layouts
# ==============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def load_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # The LEF path in the kit's .lyt counts from the DEF's folder, and a DEF
    # read from anywhere else loses its vias without an error, so every LEF
    # is named here by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    # The cells' LEFs give their sizes, without which a flipped cell lands a
    # row off, but none of their shapes: the cell layouts come from the GDS.
    options.lefdef_config.macro_resolution_mode = 2
    return options


def cells_under(layout, top):
    return [layout.cell(index) for index in top.called_cells()]


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF with the cell layouts to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, one option each")
    parser.add_argument("--allow-empty", action="append", default=[], help="masters that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.lyt, args.lef))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    masters = {cell.name for cell in cells_under(layout, top)}

    for library in args.gds:
        layout.read(library)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in masters
                   if layout.cell(name).is_empty() and not any(fnmatch.fnmatch(name, pattern)
                                                               for pattern in args.allow_empty))
    if empty:
        sys.exit(f"{len(empty)} masters have no layout in the given GDS files: {', '.join(empty[:10])}")

    black_boxes = sorted(name for name in masters if layout.cell(name).is_empty())

    # The library and cell dates are written as zeros, so that the same DEF
    # always streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, top cell {top.name}, {len(masters)} masters, "
          f"{len(black_boxes)} without layout ({', '.join(black_boxes)})")


if __name__ == "__main__":
    main()
