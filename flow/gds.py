#!/usr/bin/env python3
# ============================================================================
# flow/gds.py
# Final DEF to GDS with the kit's layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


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
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    # Every LEF macro is taken from its GDS (FOREIGN), never drawn from LEF.
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.layouts

    layout = db.Layout()
    layout.read(args.def_file, options)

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
