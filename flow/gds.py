#!/usr/bin/env python3
# ============================================================================
# flow/gds.py
# Final DEF to GDS with the kit's layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def merge_copies(layout):
    copies = {}
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if match and layout.has_cell(match.group(1)):
            original = layout.cell(match.group(1))
            if cell.bbox() != original.bbox():
                sys.exit(f"{cell.name} differs from {original.name}")
            copies[cell.cell_index()] = original.cell_index()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index in copies:
                instance.cell_index = copies[instance.cell_index]
    for index in copies:
        layout.delete_cell(index)


def main():
    parser = argparse.ArgumentParser(description="Final DEF to GDS with the kit's layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layouts", action="append", required=True,
                        help="GDS of every cell and macro that the DEF places")
    parser.add_argument("--map", required=True, help="LEF/DEF to GDS layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, so every path
    # is made absolute first.
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    # Every LEF macro is taken from its GDS (FOREIGN), never drawn from LEF.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.layouts]

    layout = db.Layout()
    layout.read(args.def_file, options)

    # A hardened partition's GDS holds its own copy of the kit's cells, which
    # the reader keeps apart under a suffix (sg13g2_inv_1$1). Each copy is
    # merged back into the cell of the same name, so that every instance
    # refers to one layout of each kit cell.
    merge_copies(layout)

    # A placed cell without a layout would reach the decks as an empty box.
    # Only cells placed by the DEF are checked, because the SRAM's own layout
    # holds a few empty placeholder cells.
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit("cells without a layout: " + ", ".join(sorted(empty)[:20]))
    if len(layout.top_cells()) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit("expected one top cell, found " + names)

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
